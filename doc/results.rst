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
`scripts/handoff_figures.py` from the release run of 61e4876, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.402         +0.109         0.293                     0 (0.000)
tt      +3.009         +2.884         0.125                     0 (0.000)
ff      +4.105         +4.019         0.086                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Five of the six binding paths
start at a read port of `u_parents`, as listed below. In `func` at ss it is
the union-find hop from port 0 into `node_q[0][8]`, at tt in both modes the
same hop into `node_q[0][2]`, and in `func` at ff the hop from port 1 into
`node_q[1][0]`. In `aged` at ff it is the hop on port 0 from the read data
back to the address of the same macro. In `aged` at ss the binding path
runs from `u_tile_control/traverse_buffer` to the `similarity_4` registers
of the aggregation engine. Aging takes 0.293 ns of slack at ss and leaves
0.109 ns.

====  ======  ============================================  =======================================
Mode  Corner  Startpoint                                    Endpoint
====  ======  ============================================  =======================================
func  ss      u_parents/u_macro/dout0[30]                   u_union_find/node_q[0][8]$_DFFE_PP_/D
func  tt      u_parents/u_macro/dout0[30]                   u_union_find/node_q[0][2]$_DFFE_PP_/DE
func  ff      u_parents/u_macro/dout1[30]                   u_union_find/node_q[1][0]$_DFFE_PP_/D
aged  ss      u_tile_control/traverse_buffer$_DFFE_PN0P_/Q  u_aggregation/similarity_4[5]$_DFF_P_/D
aged  tt      u_parents/u_macro/dout0[30]                   u_union_find/node_q[0][2]$_DFFE_PP_/DE
aged  ff      u_parents/u_macro/dout0[30]                   u_parents/u_macro/addr0[0]
====  ======  ============================================  =======================================

Sign-off of the release run of 61e4876, with its own extraction, gave
+0.402 ns in `func` and +0.109 ns in `aged` at ss, with no endpoint
failing. These equal the figures at ss above, because the hand-off
parasitics are now extracted as sign-off extracts them. Sign-off binds on
the same paths as the table. The port 0 hop into `node_q[0][8]` is
launched on the falling edge and has half a cycle. In `aged` it follows
the binding path with +0.156 ns. Its data path takes 4.43 ns from the
macro's clock pin, of which 0.83 ns are the macro's read, and the
flip-flop at its end (`sedfxtp_1`) needs 0.87 ns of setup.

The binding path of `aged` at ss also bound `aged` in sign-off of the
release run of a10a1a2, but was not among the five worst paths of
`clk_core` in sign-off of the release run of 3ab88d6. It is launched on
the rising edge and has a full cycle. In sign-off its data path takes
11.36 ns from the clock pin of `traverse_buffer` (`sdfrtp_4`), as listed
below, and the flip-flop at its end (`sdfxtp_2`) needs 0.58 ns of setup.

==============================================  ==========
Part of the data path, `aged` at ss             Delay (ns)
==============================================  ==========
`traverse_buffer`, clock to output into 106 fF  1.24
fanout buffers after the flip-flop (3 cells)    1.90
logic into the engine (4 cells)                 1.77
fanout tree in the engine (5 cells)             3.22
select logic (4 cells)                          1.68
wire repeaters to the endpoint (4 cells)        1.34
last wire                                       0.21
Total                                           11.36
==============================================  ==========

Before the ECO round the same endpoint missed by 0.004 ns, on a path from
the port 1 read-data register of `u_weights_0`. After the round's repair
the endpoint met timing with +0.109 ns.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The flow's ECO round, which extracts as sign-off does, found one slew miss
and the setup miss above on the routed design. It resized or added 8 cells,
rerouted 22 nets and was kept, so every figure here is from the database
after that round. The figures that include SRAM arcs are estimates,
because they rest on views scaled from the macro's typical one.

2 Clock trunks
==============

2.1 Tree structure
------------------

Each clock is built as a tree from its port to the register and SRAM clock
pins. The stages below count the tree cells (buffers and clock gates) a
given number of cells below the port, and the sinks that each stage drives
directly. Runs of equal single-cell stages are given as one row.

========  ====================  ==================  ==================================================  ============
Clock     Stage below the port  Tree cells a stage  Cells                                               Sinks driven
========  ====================  ==================  ==================================================  ============
clk_core  1                     4                   4 clkbuf_16                                         0
clk_core  2 to 4                32                  32 clkbuf_16                                        0
clk_core  5                     41                  41 clkbuf_16                                        0
clk_core  6                     119                 51 sdlclkp_4, 41 clkbuf_16, 24 clkbuf_4, 3 other    407
clk_core  7                     222                 102 clkbuf_4, 56 sdlclkp_4, 40 clkbuf_16, 24 other  571
clk_core  8                     345                 119 clkbuf_8, 111 sdlclkp_4, 71 clkbuf_4, 44 other  1778
clk_core  9                     402                 192 clkbuf_4, 115 clkbuf_8, 68 sdlclkp_4, 27 other  1638
clk_core  10                    395                 170 clkbuf_8, 138 sdlclkp_4, 77 clkbuf_4, 10 other  1519
clk_core  11                    138                 63 clkbuf_8, 50 sdlclkp_4, 24 clkbuf_16, 1 other    484
clk_core  12                    225                 199 sdlclkp_4, 26 clkbuf_4                          412
clk_core  13                    26                  21 sdlclkp_4, 5 clkbuf_8                            29
clk_reg   1                     1                   1 clkbuf_16                                         0
clk_reg   2                     8                   8 clkbuf_16                                         2
clk_reg   3                     56                  56 clkbuf_16                                        318
========  ====================  ==================  ==================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 13
stages below the port. The `clk_reg` tree is three stages deep and drives
2 of its 320 sinks from the second stage and the other 318 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of 61e4876.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ===============  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)      met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ===============  =========  =========  =================  ======================
clk_core  820         clock_trunk 820  41,451     30,992     11,788 (14.0%)     1939
clk_reg   8           clock_trunk 8    1,129      1,055      225 (9.3%)         35
========  ==========  ===============  =========  =========  =================  ======================

Every trunk net carries the rule, including the port stub of each clock
from the pin to the first buffer. The rule doubles the width and the
spacing of both trunk layers, as listed below. `clk_core` has 157 trunk
nets fewer than in the release run of 3ab88d6, because the clock tree step
delayed its early leaves by 493 buffer stages, against 650 there, and each
stage adds one trunk net.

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
corner. Their figures for the release run of 61e4876 are given below, with
parasitics extracted by OpenRCX with the flow's rules.

==========  ========  ==========  ============  =======  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)  ff (ns)
==========  ========  ==========  ============  =======  =======
skew        clk_core  0.6         0.764 (over)  0.402    0.277
skew        clk_reg   0.6         0.374         0.212    0.146
insertion   clk_core  3.5         3.225         1.833    1.259
insertion   clk_reg   3.5         1.351         0.788    0.551
transition  clk_core  0.6         0.478         0.335    0.272
transition  clk_reg   0.6         0.276         0.182    0.141
==========  ========  ==========  ============  =======  =======

The `clk_core` skew misses its target at ss and meets it at tt and ff.
Every insertion delay and every transition is within its target. Six
approaches have been tried. The tree built from planned taps in the sixth
pass took the skew at ss from 1.136 ns to 0.743 ns. The last, a buffer
stage ahead of each early leaf in the ECO round, was tried in the tenth
pass and undone, because hold at ff fell to -0.078 ns. In this run the
skew is 0.764 ns, between `u_edge_sort` at 2.460 ns and the read-data
registers of `u_order` at 3.225 ns. The approaches are recorded in the run
records of the clock design, of the sixth pass and of the tenth pass.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy of the units, so the standard
cells of the synthesized netlist can be counted for each top-level unit.
The port selection multiplexers of the memories are dissolved into the top
level before synthesis and are counted there. The counts of the
release run of 61e4876 at `BUCKETS` = 32 are given below, before scan
replacement and before the buffers and clock cells of the layout.

======================================  ==============  =========  ===========
Unit                                    Standard cells  Share (%)  SRAM macros
======================================  ==============  =========  ===========
``u_aggregation``                       18,638          39.4
``u_ingest``                            7,005           14.8
``u_edge_sort``                         6,356           13.4
``u_tree_sequencer``                    4,017           8.5
``u_output_stage``                      3,434           7.3
``u_union_find``                        2,459           5.2
``u_reg_port``                          2,112           4.5
(top level)                             1,485           3.1
``u_reg_core``                          980             2.1
SRAM wrappers, ``u_<memory>`` (10)      624             1.3        10
``u_tile_control``                      133             0.3
reset synchronizers, ``u_reset_*`` (3)  27              0.1
Total                                   47,270          100.0      10
======================================  ==============  =========  ===========

The design needs 47,270 cells at 32 buckets, 31% more than the 36,000 of
the plan. The aggregation engine alone takes 18,638, about half of the
planned total. The count is 562 above the 46,708 of the first synthesis.
The fifth pass added 376, when arrays were mapped to flip-flops before the
memory passes of synthesis, and the RTL and flow changes of the sixth pass
added 606. The ninth pass took 420 away. Its one change to synthesis
dissolves the port selection multiplexers into the top level, where their
constant requests fold (run record of the ninth pass, sections 1.1 and 2).
The top level with the multiplexers went from 1,715 cells to 1,485, and the
other units together from 45,975 to 45,785, most of it (157) in the tree
sequencer.
