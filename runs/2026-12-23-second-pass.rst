=================================
Run record: second full flow pass
=================================

1 Changes
=========

The misses of the first full pass pointed to five causes, each fixed in the
flow before the second pass. The pass was then made by ``make signoff`` in a
new clone of commit db344f5, with nothing carried over from earlier builds.

=============================  ==============================================  ==========================================
Miss of the first pass         Cause found                                     Change
=============================  ==============================================  ==========================================
``rtl``: 1,066 register next   Yosys's memory passes dropped the constant      Arrays are mapped to flip-flops ahead of
states, 2 outputs and 76       columns 14 to 11 of the output buffer and       the memory passes (flow/synth_memories.tcl),
macro inputs differ            renumbered bits 15 and 16 as 11 and 12. The     so each flip-flop keeps its RTL bit
                               check pairs registers by name, paired the
                               filled and last bits with constant ones, and
                               then left 241 merged registers unpaired
Setup -2.43 ns (func) in the   The divider was placed along the 33 um strip    Soft blockages over every strip narrower
divider                        under the south macro row, 2.2 mm long          than a channel between a macro and the
                                                                               core edge
Setup in the aggregation       The engine was split across the weights         Soft blockage between the register port's
engine                         column: table lookup, scaling and the           320 um strip and the column
                               accumulating adder west, accumulator and
                               result queue east
Hold -2.16 ns and removal      Shift clocks both domains in phase; the         clk_reg delayed at its root to clk_core's
-2.20 ns in shift              clk_reg tree arrived 2.5 ns before clk_core's   mean arrival; the flow keeps the hold
                               at ss, and the flow did not time hold between   check on the crossings
                               the domains
``electrical``: test_mode      The flow SDC held test_mode by case analysis,   A false path from test_mode instead
net unbuffered (25 ns slew)    which stopped repair on its net
``electrical``: SRAM dout      Routing detoured read-data nets to five times   A buffer just outside the halo on every
over 27.6 fF                   the pin limit                                   read-data net whose loads lie over
                                                                               100 um away (242 pins)
=============================  ==============================================  ==========================================

2 The rtl check
===============

A rerun of ``rtl`` on a fresh synthesis of the frozen RTL gave the same
points as the routed netlist, so the difference was already in synthesis.
The synthesized netlist shows the renumbering directly::

    sky130_fd_sc_hd__edfxtp_1 \buffer[0][11]$_DFFE_PP_  ( .CLK(clk), .D(\result[15] ), ...
    sky130_fd_sc_hd__edfxtp_1 \buffer[0][12]$_DFFE_PP_  ( .CLK(clk), .D(\result[16] ), ...

The netlist and the RTL do not differ in function. The results of the
check on netlists of the first pass and of the changed synthesis are listed
below.

==================================  ==================  ========================================================
Netlist                             Setting             ``rtl``
==================================  ==================  ========================================================
first pass, 6_final.v               none                FAIL, 2 outputs, 1,066 registers, 76 macro inputs
fresh stock synthesis               none                FAIL, the same points
synthesis with the arrays mapped    none                PASS in 285 s, 5 points left to the random runs
first                                                   (bucket bit 6, which 32 buckets never read)
==================================  ==================  ========================================================

``gatesim`` passed 24 of 24 on the changed synthesis. It adds 376 cells
(47,094) and 1,302 um2. ORFS's memory-size guard now sees no memory, so an
array inferred by mistake would no longer be reported there.

3 Placement trials
==================

Each trial ran synthesis, the floorplan and placement in a scratch folder.
Setup is the worst slack and its total at ss in the flow SDC (aged), with
ideal clocks and placement parasitics. The extents are the 10th to 90th
percentile of the unit's cell positions.

=====  ===============================================  ===============  ===========  ======================================
Trial  Change over the first pass                       Setup (ns)       TNS (ns)     Extents
=====  ===============================================  ===============  ===========  ======================================
1      edge strips closed, SRAM output buffers,         -0.77            -17.19       divider 494 x 93 um; aggregation
       test_mode by false path                                                        413 to 2200 um in x, scaling at 119
                                                                                      to 593
2      as 1 with the arrays mapped, and a fence of      stopped          stopped      the global placer diverged in the
       the aggregation engine east of the column                                      fence (GPL-0307)
       (density 0.55)
2b     as 2, fence at density 0.50, timing-driven       stopped          stopped      diverged again (GPL-0305)
       placement off
3      as 4, with the similarity table's 256            -0.14            -0.23        register port drawn out over 1.6 mm
       flip-flops fixed east of the column                                            in x after the table
4      as 1 with the arrays mapped, and the ground      -0.30            -4.21        aggregation 1513 to 2220 um in x,
       west of the column closed                                                      east of the column; divider 617 x 54
=====  ===============================================  ===============  ===========  ======================================

The fence in the global placer was not stable on this design in either
form, so it was dropped. Trial 3 was the best on the estimate, but it
pulled the register port's 2,087 cells after the fixed table, across the
die, and needed a placement hook that unfixes the cells after global
placement. Trial 4 was taken. Its worst path is within the union-find
engine (``result_valid_q`` to ``write_data_q``, -0.30 ns).

4 Global route
==============

The pass stopped at global route after its 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2           1057558        123887           11.71%             0 /  1 / 16
    met4            528349         13369            2.53%             0 /  1 /  7
    [ERROR GRT-0116] Global routing finished with congestion.

Every gcell of the congestion report held one net on an edge of no
capacity at the top edge of an SRAM (weights_1 and weights_0 mostly, also
sums_1 and pixels_1), on the read-data pins of the port that faces north::

    violation type: Vertical congestion
        srcs: net:u_weights_1/p1_rdata_raw[29]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1366.2000, 1421.4000) - (1373.1000, 1428.3000) on Layer -

The macro tops lie 0.8 um above a multiple of the 6.9 um gcell pitch, so
the gcell row that holds each top-edge pin is 0.8 um deep in the macro, and
the estimate blocks every vertical track out of that row over the macro.
The first pass had the same geometry and converged, with its read-data
nets leaving along that row to the macro's corner; there they reached five
times the pin's capacitance limit after routing. Scratch global routes of
the same database tried the causes in turn.

==================================================  ==========================
Trial                                               Overflow at the end
==================================================  ==========================
flow settings                                       23
SRAM output buffers removed                         22
100 extra iterations (stopped after 60)             13
no reserve on met2 to met4                          14
gcell grid origin moved by 0.6 or 0.8 um in y       23
==================================================  ==========================

None cleared it, so global route now ends with this overflow and
flow/route_overflow.tcl stops the flow on any overflow that is not one net
over an edge at a macro's top edge. It passed on the final report of the
stopped run (16 gcells) and failed on its fifth-iteration report, which had
gcells two nets over. This departs from routing only with no overflow: the
detailed router reaches these met4 pins upward on their own tracks, which
its result has to confirm. The stock script's incremental reroutes after
repair also stop on the same overflow, so they are given the same
allowance (commit f760ec0).

5 Clock tree
============

The scratch test of the clk_reg delay on the first pass's tree measured the
mean arrival at ss from 2.54 ns ahead to 0.06 ns behind clk_core with 14
clkbuf_8 stages, and at ff from 1.02 ns to 0.09 ns ahead. In the second
pass the same step put in 14 stages and left clk_reg 0.08 ns behind at ss.

A second change to the tree, flow/clock_leaves.tcl, was made on the placed
database of the first pass and came after the second pass had started. It
gives registers that hang on trunk nets a leaf buffer of their own, repairs
clock slew to 0.18 ns at register pins and 0.45 ns at tree-cell inputs at
ss, moves late leaves to an earlier ungated trunk net within 200 um, and
puts clkbuf_2 stages ahead of early leaves up to 0.1 ns below the mean. Its
figures on that database, with placement parasitics, are listed below.

=========================================  ==============  ==============  ==============
Figure                                     ss              tt              ff
=========================================  ==============  ==============  ==============
clk_core skew (ns), before and after       2.14 / 1.13     1.20 / 0.66     0.81 / 0.47
Largest arrival (ns)                       5.22 / 4.92     3.00 / 2.86     2.07 / 1.97
clk_reg mean against clk_core's (ns)       -2.54 / -0.07   -1.48 / -0.13   -1.02 / -0.13
Register pins over 150 ps                                  53 / 0
Registers on port paths over 0.5 ns       39 / 0          1 / 0           0 / 0
=========================================  ==============  ==============  ==============

The repair after it ended at +0.04 ns setup and +0.15 ns hold. It added about
1,050 delay stages and 130 copies of leaf drivers and clock gates, and put
the trunk rule on 1,420 nets. One delay stage drove two leaf drivers 340 um
apart at 0.80 ns at ss, over the 0.6 ns limit. The port-register set of that
count is every register on a path from or to a port (450), not the sign-off
check's 147.

6 Results
=========

The pass ran in a clone of db344f5 with ``make signoff`` (eight threads).
Synthesis, the floorplan, placement and the clock tree ran through. Global
route stopped three times, each time in a new step of the stock script, and
the clone was moved to the fixing commit and resumed from the saved tree.

=========  ===========================================  ==============================================
Commit     Where it stopped                             Cause
=========  ===========================================  ==============================================
db344f5    global route, 23 overflow (GRT-0116)          pin gcells at the SRAM top edges, section 4
179134e    first incremental reroute after repair        the reroute is called without the allowance
f760ec0    incremental reroute of the stock antenna      ``Routing congestion too high`` (GRT-0232)
           repair, after 227 diodes
=========  ===========================================  ==============================================

Before it stopped, the last run had repaired on global-route parasitics:
setup at ss in the flow SDC (aged) ended at -0.040 ns (TNS -0.1 ns over
13 endpoints) against -1.31 ns in the first pass, and hold at +0.15 ns.
The same global route on the tree of commit 0aa213d (leaf balancing) ended
with no overflow, and then stopped at the same antenna repair. No detailed
route, GDS or sign-off run was made on the second pass, so every sign-off
figure in the README and in the pending list is still the first pass's.

The own clock check on the tree of 0aa213d, second pass placement, with
placement parasitics, is listed below.

=====================  ==========  ==========  ==========
Check                  ss          tt          ff
=====================  ==========  ==========  ==========
clk_core skew (ns)     1.742       0.957       0.643
clk_core insertion     5.413       3.104       2.135
clk_reg skew           0.076       0.047       0.031
Clock transition       0.671       0.451       0.354
=====================  ==========  ==========  ==========

7 Not checked
=============

No detailed route, GDS or sign-off run of the second pass was made, so the
fixes for setup, shift hold, the test_mode net, the SRAM read-data
capacitance and the rtl check are not confirmed on a routed design. The
antenna repair of the stock script must be given the same allowance as the
reroutes, or run after a global route without overflow, before the next
pass. The clock leaf step was judged with placement parasitics only, and
its clock transition at ss (0.671 ns) is over the 0.6 ns limit.
