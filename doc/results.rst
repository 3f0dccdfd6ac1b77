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
`scripts/handoff_figures.py` from the release run of 91fab07, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.500         +0.195         0.305                     0 (0.000)
tt      +2.986         +2.828         0.158                     0 (0.000)
ff      +4.070         +3.980         0.090                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Every binding path starts at
the read data of `u_parents`, as listed below. At ss in both modes and in
`aged` at tt it is the union-find hop on port 0, from the read data back
to the address of the same macro, and at ff the same hop on port 1. In
`func` at tt the path from the read data of port 1 to the enable of a
union-find node register binds, with 3 ps less slack in sign-off than the
hop on port 0. Aging takes 0.305 ns of slack at ss and leaves 0.195 ns.

====  ======  ===========================  ======================================
Mode  Corner  Startpoint                   Endpoint
====  ======  ===========================  ======================================
func  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
func  tt      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][1]$_DFFE_PP_/DE
func  ff      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[5]
aged  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
aged  tt      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
aged  ff      u_parents/u_macro/dout1[30]  u_parents/u_macro/addr1[5]
====  ======  ===========================  ======================================

Sign-off of the release run of 91fab07, with its own extraction, gave
+0.499 ns in `func` and +0.195 ns in `aged` at ss, with no endpoint
failing, and binds on the same paths in both modes at every corner. Its
figures agree with the table above within 1 ps, because the hand-off
parasitics are extracted as sign-off extracts them. The hop is launched on
the falling edge and has half a cycle. In `aged` at ss its data path takes
5.44 ns from the macro's clock pin, as listed below, and the address pin
needs 0.18 ns of setup.

=========================================  ==========
Part of the data path, `aged` at ss        Delay (ns)
=========================================  ==========
macro read, clock to `dout0[30]`           0.79
read-data buffer (1 cell, fanout 2)        0.43
union-find logic (7 cells)                 2.77
buffers within that logic (3 cells)        1.11
address buffer at the macro and last wire  0.34
Total                                      5.44
=========================================  ==========

The path from `u_tile_control/traverse_buffer` to the `similarity_4`
registers of the aggregation engine, which bound `aged` at ss in the
release run of 61e4876 with +0.109 ns, follows in sign-off with +0.413 ns.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The flow's ECO round, which extracts as sign-off does, found no timing,
slew or capacitance miss on the routed design, with +0.195 ns of setup
slack, and left it as it was, so every figure here is from the routed
database. The figures that include SRAM arcs are estimates, because they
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
clk_core  5                     50                  50 clkbuf_16                                         0
clk_core  6                     212                 106 clkbuf_4, 62 sdlclkp_4, 41 clkbuf_16, 3 other    480
clk_core  7                     325                 138 clkbuf_4, 66 sdlclkp_4, 62 clkbuf_16, 59 other   869
clk_core  8                     610                 288 clkbuf_4, 158 sdlclkp_4, 137 clkbuf_8, 27 other  2429
clk_core  9                     511                 249 clkbuf_8, 132 sdlclkp_4, 104 clkbuf_4, 26 other  2269
clk_core  10                    341                 197 clkbuf_4, 91 sdlclkp_4, 49 clkbuf_8, 4 other     375
clk_core  11                    236                 227 sdlclkp_4, 8 clkbuf_8, 1 clkbuf_4                415
clk_core  12                    1                   1 clkbuf_8                                           1
clk_reg   1                     1                   1 clkbuf_16                                          0
clk_reg   2                     8                   8 clkbuf_16                                          1
clk_reg   3                     59                  59 clkbuf_16                                         319
========  ====================  ==================  ===================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 12
stages below the port. The `clk_reg` tree is three stages deep and drives
1 of its 320 sinks from the second stage and the other 319 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of 91fab07.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)       met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ================  =========  =========  =================  ======================
clk_core  1142        clock_trunk 1142  41,946     31,685     14,297 (16.3%)     2498
clk_reg   9           clock_trunk 9     1,457      980        400 (14.1%)        46
========  ==========  ================  =========  =========  =================  ======================

Every trunk net carries the rule, including the port stub of each clock
from the pin to the first buffer. The rule doubles the width and the
spacing of both trunk layers, as listed below. `clk_core` has 237 trunk
nets more than the 905 of the release run of 7143371, mostly because the
clock tree step delayed its early leaves by 834 buffer stages, against 608
there, and added 12 driver copies for the leaf drivers behind a macro
(section 2.3). Each of these cells adds one trunk net. The early taps took
70 stages in both runs. The runs off met3 and met4 rose with the trunk
nets, from 2,264 to 2,498 on `clk_core`.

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
corner. Their figures for the release run of 91fab07 are given below. The
parasitics of each corner were extracted by OpenRCX with the kit's rules of
that corner (maximum at ss, nominal at tt, minimum at ff), as sign-off
extracts.

==========  ========  ==========  =======  =======  =======
Figure      Clock     Limit (ns)  ss (ns)  tt (ns)  ff (ns)
==========  ========  ==========  =======  =======  =======
skew        clk_core  0.6         0.486    0.276    0.176
skew        clk_reg   0.6         0.411    0.233    0.160
insertion   clk_core  3.5         3.018    1.716    1.143
insertion   clk_reg   3.5         1.388    0.793    0.540
transition  clk_core  0.6         0.432    0.291    0.214
transition  clk_reg   0.6         0.289    0.188    0.141
==========  ========  ==========  =======  =======  =======

Every skew, insertion delay and transition is within its target at every
corner. The `clk_core` skew at ss is 0.486 ns, between
`u_union_find/complete_node_q[1][0]` at 2.532 ns and
`u_reg_core/working_table[156]` at 3.018 ns. The same check read 0.562 ns
of skew and 3.110 ns of insertion at ss in the release run of 7143371, and
0.738 ns and 3.309 ns on the final database of the release run of 61e4876,
where that run's own check, which timed every corner on one extraction
with the platform's rules, had reported 0.764 ns. The clocks check of
sign-off, which holds register clock pins to 150 ps at the typical corner,
reads 132 ps at `u_reg_core/working_table[156]`.

The skew item was closed by the seventh approach. The clock tree step
balances its taps and leaves on placement parasitics, and the platform's
clock wire estimate of 0.215 fF/um made the trunk wire of the far taps
look slower than it routes. In the release run of 61e4876 the balance
therefore saw 0.36 ns where the routed tree had 0.74 ns. The step now
estimates clock wires at 0.16 fF/um (Specification, section 8.1). In this
run it delayed 27 taps by 70 stages and 829 early leaves by 834 stages,
against 27 taps by 70 stages and 606 leaves by 608 stages in the release
run of 7143371, and 29 taps by 99 stages and 492 leaves by 493 stages in
the release run of 61e4876. The earlier approaches, among them the tree
built from planned taps in the sixth pass and a buffer stage ahead of each
early leaf in the ECO round, tried in the tenth pass and undone, are
recorded in the run records of the clock design and of the sixth, tenth
and twelfth passes.

The worst `clk_core` transition is 0.432 ns at ss, at the antenna diode
`ANTENNA_1172` on `clock_detour_1_net`. That net belongs to one of the
driver copies described below and reaches seven capture gates of
`u_weights_0` and `u_weights_1` round their macros. In the release run of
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
(Specification, section 8.1). In this run 12 copies drive 22 leaf drivers,
and the correction moved their arrivals by -0.11 to +0.26 ns. The gate copy
of the earlier miss hangs on a copy of its own (`clock_detour_8`).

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
release run of 91fab07 at `BUCKETS` = 32 are given below, before scan
replacement and before the buffers and clock cells of the layout.

======================================  ==============  =========  ===========
Unit                                    Standard cells  Share (%)  SRAM macros
======================================  ==============  =========  ===========
``u_aggregation``                       18,500          39.3
``u_ingest``                            7,005           14.9
``u_edge_sort``                         6,356           13.5
``u_tree_sequencer``                    3,935           8.4
``u_output_stage``                      3,434           7.3
``u_union_find``                        2,507           5.3
``u_reg_port``                          2,112           4.5
(top level)                             1,485           3.2
``u_reg_core``                          980             2.1
SRAM wrappers, ``u_<memory>`` (10)      624             1.3        10
``u_tile_control``                      133             0.3
reset synchronizers, ``u_reset_*`` (3)  27              0.1
Total                                   47,098          100.0      10
======================================  ==============  =========  ===========

The design needs 47,098 cells at 32 buckets, 31% more than the 36,000 of
the plan. The aggregation engine alone takes 18,500, about half of the
planned total. The count is 390 above the 46,708 of the first synthesis.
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
their RTL.
