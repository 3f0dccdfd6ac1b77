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
`scripts/handoff_figures.py` from the release run of 7143371, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.453         +0.149         0.304                     0 (0.000)
tt      +2.959         +2.798         0.161                     0 (0.000)
ff      +4.099         +4.003         0.096                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Every binding path is the
union-find hop on port 0 of `u_parents`, from the read data back to the
address of the same macro, as listed below. Aging takes 0.304 ns of slack
at ss and leaves 0.149 ns.

====  ======  ===========================  ==========================
Mode  Corner  Startpoint                   Endpoint
====  ======  ===========================  ==========================
func  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
func  tt      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
func  ff      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
aged  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
aged  tt      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
aged  ff      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[3]
====  ======  ===========================  ==========================

Sign-off of the release run of 7143371, with its own extraction, gave
+0.453 ns in `func` and +0.148 ns in `aged` at ss, with no endpoint
failing, and binds on the same path in both modes at every corner. Its
figures agree with the table above within 1 ps, because the hand-off
parasitics are extracted as sign-off extracts them. The hop is launched on
the falling edge and has half a cycle. In `aged` at ss its data path takes
5.49 ns from the macro's clock pin, as listed below, and the address pin
needs 0.18 ns of setup.

=========================================  ==========
Part of the data path, `aged` at ss        Delay (ns)
=========================================  ==========
macro read, clock to `dout0[30]`           0.81
read-data buffer (1 cell, fanout 12)       0.30
union-find logic (7 cells)                 2.90
buffers within that logic (3 cells)        1.13
address buffer at the macro and last wire  0.35
Total                                      5.49
=========================================  ==========

The path from `u_tile_control/traverse_buffer` to the `similarity_4`
registers of the aggregation engine, which bound `aged` at ss in the
release run of 61e4876 with +0.109 ns, follows in sign-off with +0.340 ns.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The flow's ECO round, which extracts as sign-off does, found 27 slew misses
and no timing miss on the routed design. It resized 8 cells, rerouted 29
nets, left the setup slack at +0.149 ns and was kept, so every figure here
is from the database after that round. The figures that include SRAM arcs
are estimates, because they rest on views scaled from the macro's typical
one.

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
clk_core  5                     47                  47 clkbuf_16                                         0
clk_core  6                     210                 84 clkbuf_4, 81 sdlclkp_4, 39 clkbuf_16, 6 other     630
clk_core  7                     297                 103 clkbuf_4, 70 sdlclkp_4, 68 clkbuf_8, 56 other    1004
clk_core  8                     575                 201 clkbuf_4, 196 clkbuf_8, 151 sdlclkp_4, 27 other  2874
clk_core  9                     423                 191 clkbuf_8, 162 sdlclkp_4, 45 clkbuf_4, 25 other   1697
clk_core  10                    282                 175 clkbuf_4, 65 sdlclkp_4, 38 clkbuf_8, 4 other     277
clk_core  11                    214                 207 sdlclkp_4, 7 clkbuf_8                            356
clk_reg   1                     1                   1 clkbuf_16                                          0
clk_reg   2                     8                   8 clkbuf_16                                          1
clk_reg   3                     59                  59 clkbuf_16                                         319
========  ====================  ==================  ===================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 11
stages below the port. The `clk_reg` tree is three stages deep and drives
1 of its 320 sinks from the second stage and the other 319 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of 7143371.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ===============  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)      met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ===============  =========  =========  =================  ======================
clk_core  905         clock_trunk 905  42,021     31,955     12,647 (14.6%)     2264
clk_reg   9           clock_trunk 9    1,433      981        422 (14.9%)        54
========  ==========  ===============  =========  =========  =================  ======================

Every trunk net carries the rule, including the port stub of each clock
from the pin to the first buffer. The rule doubles the width and the
spacing of both trunk layers, as listed below. `clk_core` has 85 trunk
nets more than the 820 of the release run of 61e4876, mostly because the
clock tree step delayed its early leaves by 608 buffer stages, against 493
there, and its early taps by 70, against 99. Each of these stages adds one
trunk net.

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
corner. Their figures for the release run of 7143371 are given below. The
parasitics of each corner were extracted by OpenRCX with the kit's rules of
that corner (maximum at ss, nominal at tt, minimum at ff), as sign-off
extracts.

==========  ========  ==========  ============  =======  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)  ff (ns)
==========  ========  ==========  ============  =======  =======
skew        clk_core  0.6         0.562         0.300    0.201
skew        clk_reg   0.6         0.408         0.232    0.159
insertion   clk_core  3.5         3.110         1.750    1.174
insertion   clk_reg   3.5         1.382         0.789    0.537
transition  clk_core  0.6         0.604 (over)  0.395    0.290
transition  clk_reg   0.6         0.288         0.185    0.139
==========  ========  ==========  ============  =======  =======

Every skew and insertion delay is within its target at every corner. The
`clk_core` skew at ss is 0.562 ns, between
`u_union_find/complete_node_q[1][0]` at 2.548 ns and the read-data
registers of `u_sums_1` at 3.110 ns. The same check reads 0.738 ns of skew
and 3.309 ns of insertion at ss on the final database of the release run
of 61e4876, where that run's own check, which timed every corner on one
extraction with the platform's rules, had reported 0.764 ns.

The skew item was closed by the seventh approach. The clock tree step
balances its taps and leaves on placement parasitics, and the platform's
clock wire estimate of 0.215 fF/um made the trunk wire of the far taps
look slower than it routes. In the release run of 61e4876 the balance
therefore saw 0.36 ns where the routed tree had 0.74 ns. The step now
estimates clock wires at 0.16 fF/um (Specification, section 8.1). In this
run it delayed 27 taps by 70 stages and 606 early leaves by 608 stages,
against 29 taps by 99 stages and 492 leaves by 493 stages in the release
run of 61e4876. The earlier
approaches, among them the tree built from planned taps in the sixth pass
and a buffer stage ahead of each early leaf in the ECO round, tried in the
tenth pass and undone, are recorded in the run records of the clock
design and of the sixth, tenth and twelfth passes.

The `clk_core` transition misses its target at ss by 0.004 ns, at the
clock pin of the clock gate copy `u_order/u_p1_capture_gate/u_cell_copy_1`,
and meets it at tt and ff. It was 0.521 ns at ss on the database of the
release run of 61e4876 by the same check. The copy sits by the order macro
at the south edge, 513 um from the builder buffer that drives it, and no
net of its depth lies nearer, so the step that moves far leaf drivers left
it where it was. The slew check of the sign-off command passes in every
mode and corner. The item stays open with two attempts in scratch runs,
recorded in the run record of the twelfth pass. A buffer halfway along that
wire after global routing brought the transition to 0.510 ns, but it made
the gate's flip-flops the latest sinks and the skew 0.763 ns.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy of the units, so the standard
cells of the synthesized netlist can be counted for each top-level unit.
The port selection multiplexers of the memories are dissolved into the top
level before synthesis and are counted there. The counts of the
release run of 7143371 at `BUCKETS` = 32 are given below, before scan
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
