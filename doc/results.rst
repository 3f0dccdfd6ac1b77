===================
Sawatch-DPU Results
===================

1 Aging
=======

End of life is timed in the `aged` mode, with a 6% late derate on the
delay of every data-path cell on top of the 5% OCV derate. The
worst setup slack of the routed design in `func` and `aged` is given below
for each corner, with the slack that aging takes. Each corner was timed in
an openroad session of its own, with the parasitics extracted by OpenRCX
from the final database with the kit's maximum (ss), nominal (tt) and
minimum (ff) rules and with the rules' wire resistance, as sign-off
extracts. The tables of sections 1 to 3 are written by
`scripts/handoff_figures.py` from the release run of a5dd302, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.515         +0.217         0.298                     0 (0.000)
tt      +2.924         +2.772         0.152                     0 (0.000)
ff      +3.995         +3.901         0.094                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Every binding path is the
union-find hop of `u_parents`, from the read data back to the address of
the same macro, as listed below. It runs on port 0 at ss and on port 1 at
tt and ff, in both modes. In `func` at ss the hop on port 1 follows within
2 ps in sign-off. Aging takes 0.298 ns of slack at ss and leaves 0.217 ns.

====  ======  ===========================  ==========================
Mode  Corner  Startpoint                   Endpoint
====  ======  ===========================  ==========================
func  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[4]
func  tt      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[7]
func  ff      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[3]
aged  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[4]
aged  tt      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[7]
aged  ff      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[3]
====  ======  ===========================  ==========================

Sign-off of the release run of a5dd302, with its own extraction, gave
+0.515 ns in `func` and +0.216 ns in `aged` at ss, with no endpoint
failing, and binds on the same paths in both modes at every corner. Its
figures agree with the table above within 1 ps, because the hand-off
parasitics are extracted as sign-off extracts them. The hop is launched on
the falling edge and has half a cycle. In `aged` at ss its data path takes
5.48 ns from the macro's clock pin, as listed below, and the address pin
needs 0.18 ns of setup. Each part is rounded on its own, so the parts add
up to 0.02 ns more than the total.

=========================================  ==========
Part of the data path, `aged` at ss        Delay (ns)
=========================================  ==========
macro read, clock to `dout0[30]`           0.83
read-data buffer (1 cell, fanout 1)        0.31
union-find logic (8 cells)                 2.49
buffers within that logic (4 cells)        1.50
address buffer at the macro and last wire  0.37
Total                                      5.48
=========================================  ==========

The path from `u_tile_control/traverse_buffer` to the `similarity_4`
registers of the aggregation engine bound `aged` at ss in the release run
of 61e4876 with +0.109 ns. The engine now selects its traversal buffer by
a copy of that register (Specification, section 5.3), and in sign-off the
worst path to those registers starts at `u_aggregation/upward`, with
+0.649 ns.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The routed design of the release run of a5dd302 had six slew violations at
ss, on two nets of the node total in the aggregation engine (1.18 ns at
worst, against 1.0 ns), and no timing or capacitance miss. The flow's ECO
round, which extracts as sign-off does, repaired them with 12 new or
resized cells and left no slew or capacitance violation, with +0.217 ns of
setup slack at ss and +0.075 ns of hold slack at ff in the flow's own
figures. Every figure here is from the final database after that repair.
The figures that include SRAM arcs are estimates, because they
rest on views scaled from the macro's typical one.

2 Clock trunks
==============

2.1 Tree structure
------------------

Each clock is built as a tree from its port to the register and SRAM clock
pins. The stages below count the tree cells (buffers and clock gates) a
given number of cells below the port, and the sinks that each stage drives
directly. Runs of equal single-cell stages are given as one row.

========  ====================  ==================  ===================================================  ============
Clock     Stage below the port  Tree cells a stage  Cells                                                Sinks driven
========  ====================  ==================  ===================================================  ============
clk_core  1                     4                   4 clkbuf_16                                          0
clk_core  2 to 4                32                  32 clkbuf_16                                         0
clk_core  5                     51                  51 clkbuf_16                                         0
clk_core  6                     212                 118 clkbuf_4, 55 sdlclkp_4, 36 clkbuf_16, 3 other    397
clk_core  7                     294                 103 clkbuf_4, 82 sdlclkp_4, 59 clkbuf_16, 50 other   1011
clk_core  8                     566                 273 clkbuf_4, 143 sdlclkp_4, 113 clkbuf_8, 37 other  1910
clk_core  9                     561                 251 clkbuf_8, 150 sdlclkp_4, 136 clkbuf_4, 24 other  2545
clk_core  10                    365                 230 clkbuf_4, 68 clkbuf_8, 67 sdlclkp_4              512
clk_core  11                    230                 225 sdlclkp_4, 5 clkbuf_8                            439
clk_reg   1                     1                   1 clkbuf_16                                          0
clk_reg   2                     8                   8 clkbuf_16                                          2
clk_reg   3                     57                  57 clkbuf_16                                         318
========  ====================  ==================  ===================================================  ============

The `clk_core` sinks (6,814, with the 20 SRAM clock pins) sit 6 to 11
stages below the port. The `clk_reg` tree is three stages deep and drives
2 of its 320 sinks from the second stage and the other 318 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of a5dd302.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)       met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ================  =========  =========  =================  ======================
clk_core  1168        clock_trunk 1168  40,026     32,058     14,222 (16.5%)     2549
clk_reg   9           clock_trunk 9     1,230      1,356      318 (11.0%)        51
========  ==========  ================  =========  =========  =================  ======================

Every trunk net carries the rule, including the port stub of each clock
from the pin to the first buffer. The rule doubles the width and the
spacing of both trunk layers, as listed below. `clk_core` has 263 trunk
nets more than the 905 of the release run of 7143371, mostly because the
clock tree step delayed its early leaves by 860 buffer stages, against 608
there, and added 9 driver copies for the leaf drivers behind a macro
(section 2.3). Each of these cells adds one trunk net. The early taps took
70 stages in both runs. The runs off met3 and met4 rose with the trunk
nets, from 2,264 to 2,549 on `clk_core`.

===========  =====  ==========  ============
Rule         Layer  Width (um)  Spacing (um)
===========  =====  ==========  ============
clock_trunk  met3   0.60        0.60
clock_trunk  met4   0.60        0.60
===========  =====  ==========  ============

2.3 Skew, insertion delay and transition
----------------------------------------

The own clock checks measure skew and insertion delay over every flip-flop
and SRAM clock pin, and the worst transition on any clock net, at each
corner. Their figures for the release run of a5dd302 are given below. The
parasitics of each corner were extracted by OpenRCX with the kit's rules of
that corner (maximum at ss, nominal at tt, minimum at ff), as sign-off
extracts.

==========  ========  ==========  =======  =======  =======
Figure      Clock     Limit (ns)  ss (ns)  tt (ns)  ff (ns)
==========  ========  ==========  =======  =======  =======
skew        clk_core  0.6         0.464    0.265    0.162
skew        clk_reg   0.6         0.375    0.211    0.143
insertion   clk_core  3.5         2.988    1.698    1.133
insertion   clk_reg   3.5         1.393    0.794    0.539
transition  clk_core  0.6         0.461    0.307    0.224
transition  clk_reg   0.6         0.293    0.189    0.141
==========  ========  ==========  =======  =======  =======

Every skew, insertion delay and transition is within its target at every
corner. The `clk_core` skew at ss is 0.464 ns, between
`u_output_stage/u_divider/tag[3][7]` at 2.525 ns and
`u_sums_0/p1_rdata[18]` at 2.988 ns. The same check read 0.562 ns
of skew and 3.110 ns of insertion at ss in the release run of 7143371, and
0.738 ns and 3.309 ns on the final database of the release run of 61e4876,
where that run's own check, which timed every corner on one extraction
with the platform's rules, had reported 0.764 ns. The clocks check of
sign-off, which holds register clock pins to 150 ps at the typical corner,
reads 136 ps at `u_aggregation/queue[188]`.

The skew item was closed by the seventh approach. The clock tree step
balances its taps and leaves on placement parasitics, and the platform's
clock wire estimate of 0.215 fF/um made the trunk wire of the far taps
look slower than it routes. In the release run of 61e4876 the balance
therefore saw 0.36 ns where the routed tree had 0.74 ns. The step now
estimates clock wires at 0.16 fF/um (Specification, section 8.1). In this
run it delayed 27 taps by 70 stages and 844 early leaves by 860 stages,
against 27 taps by 70 stages and 606 leaves by 608 stages in the release
run of 7143371, and 29 taps by 99 stages and 492 leaves by 493 stages in
the release run of 61e4876. The earlier approaches, among them the tree
built from planned taps in the sixth pass and a buffer stage ahead of each
early leaf in the ECO round, tried in the tenth pass and undone, are
recorded in the run records of the clock design and of the sixth, tenth
and twelfth passes.

The worst `clk_core` transition is 0.461 ns at ss, at the clock pin of the
capture gate `u_weights_0/u_p1_capture_gate/u_cell` on
`clock_detour_0_net`. That net belongs to one of the driver copies
described below and reaches six capture gates of `u_weights_0` and
`u_weights_1` round their macros. In the release run of
7143371 the transition missed its target at ss by 0.004 ns, with 0.604 ns
at the clock pin of the clock gate copy
`u_order/u_p1_capture_gate/u_cell_copy_1`. That copy sat by the order
macro at the south edge, 513 um from its builder buffer in a straight line
and about 1,000 um from it round the macro. The same buffer drove 14 leaf
drivers beside it, and every pin of its net read about 0.60 ns at ss, so
the slew was set by the load of the buffer and not by the resistance of
the far wire. The placement parasitics of the balance draw that wire
straight across the macro. The first two attempts, a buffer halfway along
each far leaf wire in the clock tree step and a clock slew buffer after
global routing, are recorded in the run record of the twelfth pass. The
second brought the transition to 0.510 ns but made the gate's flip-flops
the latest sinks and the skew 0.763 ns.

The third attempt closed the item (run record of the thirteenth pass). The
clock tree step now gives every leaf driver behind a macro, whose route
from its builder buffer must pass a macro corner and is longer than 250 um
that way, a copy of that buffer, placed beside it at the same depth, so
that the detour loads no other leaf driver's net. The early-leaf balance
corrects the arrival of each of those leaves by a trial global route in
the clock tree step, by the difference between its global-route and
placement estimates beyond the median difference of the other leaves
(Specification, section 8.1). In this run 9 copies drive 16 leaf drivers,
and the correction moved their arrivals by -0.11 to +0.27 ns. The gate copy
of the earlier miss hangs on a copy of its own (`clock_detour_4`).

The slew check of the sign-off command passes in every mode and corner,
but it does not judge the clock nets against their target. The effective
SDC of every mode carries the clock-path limit of 0.6 ns, yet the check
holds clock pins to 1.0 ns only, as it holds data pins. The clock-net
transition is therefore judged by the own clock check alone, and the fault
stays listed as one of the sign-off command (run record of the thirteenth
pass, section 2).

3 Cells per unit
================

The flow's synthesis keeps the hierarchy of the units, so the standard
cells of the synthesized netlist can be counted for each top-level unit.
The port selection multiplexers of the memories are dissolved into the top
level before synthesis and are counted there. The counts of the
release run of a5dd302 at `BUCKETS` = 32 are given below, before scan
replacement and before the buffers and clock cells of the layout.

======================================  ==============  =========  ===========
Unit                                    Standard cells  Share (%)  SRAM macros
======================================  ==============  =========  ===========
``u_aggregation``                       18,534          39.2
``u_ingest``                            7,005           14.8
``u_edge_sort``                         6,356           13.5
``u_tree_sequencer``                    4,060           8.6
``u_output_stage``                      3,390           7.2
``u_union_find``                        2,446           5.2
``u_reg_port``                          2,123           4.5
(top level)                             1,575           3.3
``u_reg_core``                          980             2.1
SRAM wrappers, ``u_<memory>`` (10)      624             1.3        10
``u_tile_control``                      133             0.3
reset synchronizers, ``u_reset_*`` (3)  27              0.1
Total                                   47,253          100.0      10
======================================  ==============  =========  ===========

The design needs 47,253 cells at 32 buckets, 31% more than the 36,000 of
the plan. The aggregation engine alone takes 18,534, about half of the
planned total. The count is 545 above the 46,708 of the first synthesis.
The fifth pass added 376, when arrays were mapped to flip-flops before the
memory passes of synthesis, and the RTL and flow changes of the sixth pass
added 606. The ninth pass took 420 away. Its one change to synthesis
dissolves the port selection multiplexers into the top level, where their
constant requests fold (run record of the ninth pass, sections 1.1 and 2).
The top level with the multiplexers went from 1,715 cells to 1,485, and the
other units together from 45,975 to 45,785, most of it (157) in the tree
sequencer. The twelfth pass took 172 away. Its running-sum writes drop the
first-child condition from the group write of the aggregation engine,
which went from 18,638 cells to 18,500. The tree sequencer went from 4,017
to 3,935 and the union-find engine from 2,459 to 2,507, with no change to
their RTL. Release 1.5 has 155 cells more than release 1.4. Its RTL
change, the upward pass without read-ahead (Specification, section 5.3),
touches only the aggregation engine, which went from 18,500 cells to
18,534, and the top level, which went from 1,485 to 1,575. The tree
sequencer went from 3,935 to 4,060, the output stage from 3,434 to 3,390,
the union-find engine from 2,507 to 2,446 and the register port from 2,112
to 2,123, although their RTL is unchanged.
