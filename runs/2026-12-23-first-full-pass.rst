================================
Run record: first full flow pass
================================

1 Runs
======

The flow was taken from synthesis to GDS with scan stitching, the clock
tree of the clock-tree record, global and detailed routing on met1 to met4,
antenna repair, filler cells and the GDS (``make final``, eight threads).
Three attempts decided something.

=========  ==========  ===============================================  ===========================================
Run        Commit      Change                                           Outcome
=========  ==========  ===============================================  ===========================================
full-1     ccfacd8     first pass with scan and the clock tree          global route did not converge, stopped
full-2     5138323     south row mirrored, west channel for             global route converged; repair after it
                       ``sorted_edges_0``, 10% route reserve on met2     stalled at -1.31 ns, stopped
                       to met4
full-3     8a4f43b     repair after global route on the worst 5%        routed to GDS
                       of failing endpoints, trunk rule restored
=========  ==========  ===============================================  ===========================================

2 Global route
==============

The first global route after the tree ended its 30 extra iterations with
716 overflow at 13% mean usage and then began to drop the trunk rule from
clock nets to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_2_0_clk_core

A scratch global route of the same database with a congestion report put
the overflow in two places. Most of it lay in the 34 um strip between the
south macro row and the core edge and at the corners of that row, where the
port-0 nets of ``sums_0``, ``sums_1`` and ``order`` (write data, read data,
mask and address, about 70 pins each) left the south face. Smaller amounts
lay on the west edge below ``sorted_edges_0``, whose port-1 control pins
faced the die edge because the macro was mirrored about y and flush with
the core edge. The south row is now mirrored, so port 0 faces the
aggregation engine, and ``sorted_edges_0`` keeps a 60 um west channel.
With the stock 20% reserve lowered to 10% on met2 to met4 the same scratch
route fell from 716 to 500 overflow before the floorplan changes.

In full-2 and full-3 global routing converged to zero overflow. It still
dropped the rule from two clock nets during its iterations (GRT-0273); the
rule stays assigned on the nets in the database, and the check after
global routing found no trunk net without it.

3 Timing at global route
========================

The repair after the tree ended at +0.06 ns setup and +0.15 ns hold with
placement parasitics. With global-route parasitics the same database had
-1.54 ns at ss in the flow SDC (aged), on paths of the aggregation engine
from its accumulator to its result register::

     0.276  1.278  1.155   5.518 ^ u_aggregation/_8045_/X (sky130_fd_sc_hd__or2_4)
     0.052  0.126  0.747   6.265 ^ u_aggregation/u_accumulate/u_align/place12464/X (sky130_fd_sc_hd__buf_12)
    ...
    -1.538   slack (VIOLATED)

The or2_4 sits east of the ``weights_0`` and ``weights_1`` column and its
load 911 um to the west of it, on the same row, so the net runs around the
macros. The aggregation engine is split across the column. The stock
repair worked on all 185 failing endpoints and stood at -1.31 ns after 1,400
iterations, so it now works on the worst 5% and stops sooner; it still ends
at -1.31 ns. Holding the aggregation engine on one side of the column is
the fix that this points to; it was not tried in this pass.

4 Results
=========

Detailed routing of full-3 ended with no violation after six iterations
(38,455 after the first), and five rounds of antenna repair left two nets
over the ratio. The stock final step then stopped on the notch obstructions
(ODB-1111) and was rerun with flow/final_report.tcl. The sign-off command
was run on the routed design in groups (``--only``), and the own checks
after it. Their lines are below::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  antenna      0 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed   (139.6 mW, 101.7 mW of it in the SRAMs)
    PASS  ir           2 of 2 items passed   (0.60%, 9.7 mV)
    PASS  lvs          11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    FAIL  rtl          3 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  structure    4 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed
    FAIL  clocks       17 of 24 items passed
      fail port_skew/func/ss_100C_1v60/clk_core: 1.0697 ns (at most 0.5) ... 74 of 147 port registers over
      fail slew/func/tt_025C_1v80: 325.74 ps (at most 150) ... 51 of 7177 pins over
    FAIL  electrical   10 of 28 items passed
    FAIL  slack        64 of 72 items passed
      fail setup/func/ss_100C_1v60: -2.4311 ns ... u_output_stage/u_divider/dividend[2][10]$_DFF_P_/Q
           to u_output_stage/u_divider/remainder[3][12]$_DFF_P_/D; 77 of 16775 endpoints miss
      fail setup/aged/ss_100C_1v60: -3.1329 ns, same path; 80 of 16775 endpoints miss
      fail removal/shift/ss_100C_1v60: -2.2043 ns, rst_reg_n to u_reg_core/u_sync_commit_req/meta$_DFF_PN0_/RESET_B
      fail hold/shift/ss_100C_1v60: -2.1591 ns, u_reg_port/loaded_table[248]$_DFFE_PN0P_/Q
           to u_reg_core/working_table[248]$_DFF_P_/D

    FAIL  skew clk_core ss_100C_1v60           1.932 ns, limit 0.600
    FAIL  insertion clk_core ss_100C_1v60      4.434 ns, limit 3.500
    PASS  transition clk_core ss_100C_1v60     0.588 ns, limit 0.600
    PASS  trunk rule clk_core                  247 of 247 trunk nets carry twice the minimum width and spacing
    FAIL  trunk layers clk_core                62370.0 um on met3 and met4, 1530.5 um of pin access, 1015 runs elsewhere
    PASS  aged derate data cell                ratio 1.0600 median
    FLOORPLAN CHECK PASSED
    SCAN SHIFT PASS   (8 chains, 512 bits compared on each)
    fourstate: PASS, 6_final.v, ... 1024 output pixels, 0 unknown values, 0 errors

The causes, as read from the reports:

* Setup. The worst paths are in the divider and in the aggregation engine,
  whose logic lies on both sides of the weights column. Hold in ``func``
  and ``aged`` is met at every corner.
* Shift. The two clocks are timed in phase in ``shift``, and the
  ``clk_core`` tree is about 3 ns longer than the ``clk_reg`` tree, so the
  functional D paths between the domains and the raw ``rst_reg_n`` paths
  miss hold and removal. The flow's SDC bounds those paths as crossings and
  repairs no hold on them.
* Electrical. The flow SDC holds ``test_mode`` constant, so repair never
  buffered its net, and the test enables of the clock gates see 25 ns
  slews at ss. Timing it through a false path instead keeps its net under
  repair. The ``dout1`` pins of ``weights_1`` drive up to 150 fF against
  the 27.6 fF of the macro's view.
* Structure. The constant ``out_data[14:11]`` and the unread
  ``reg_wdata[31:8]`` are as specified. They were listed under
  ``[[allow]]`` after this run, and the structure check then passed
  (7 of 7 items).
* RTL match. Equivalence with the synthesized netlist passed, and the
  bench passed on both netlists from random and all-ones starts (gatesim,
  24 of 24 items). The RTL match failed: ``out_data[12:11]`` and 1,066
  register next states differ over the random runs, and 241 RTL registers
  found no partner. The cause has not been examined.
* Clock tree. Skew and insertion delay are missed at ss, as in the trials,
  and sign-off's port-register skew follows from the same spread: the
  ingest start counters behind their clock gates arrive 1.07 ns after the
  mean of the port registers. 51 clock pins exceed 150 ps at typical. The
  trunk lies on met3 and met4 but for short jogs at the cell pins.

5 Not checked
=============

The fence for the aggregation engine and an ECO on the routed database were
not tried. The overflow figure of 500 was taken from a scratch global route
with ten iterations, not from the flow. No whole sign-off run
(``make signoff``) was made.

The sign-off check drc had not reported when this record was first written.
It was run again to the end on the same GDS of full-3 (``signoff run
signoff/sawatch_dpu.toml -j 6 --only drc``) and passed::

    PASS  drc          3 of 3 items passed, 2458 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
