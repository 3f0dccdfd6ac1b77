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
minimum (ff) rules. The tables of sections 1 to 3 are written by
`scripts/handoff_figures.py` from the release run of a10a1a2, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.433         +0.205         0.228                     0 (0.000)
tt      +2.793         +2.671         0.122                     0 (0.000)
ff      +4.046         +3.971         0.075                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Every binding path starts at a
read port of `u_parents`, as listed below. In `func` at each corner and in
`aged` at tt and ff it is the union-find hop from port 1 into
`node_q[1][0]`. In `aged` at ss it is the hop on port 0, from the read data
back to the address of the same macro, with 0.205 ns left. Aging takes
0.228 ns of slack at ss.

====  ======  ===========================  ======================================
Mode  Corner  Startpoint                   Endpoint
====  ======  ===========================  ======================================
func  ss      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/DE
func  tt      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/DE
func  ff      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/DE
aged  ss      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[0]
aged  tt      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/DE
aged  ff      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/DE
====  ======  ===========================  ======================================

Sign-off of the release run of a10a1a2, with its own extraction, gave
+0.407 ns in `func` and +0.142 ns in `aged` at ss, with no endpoint
failing. In `func` the binding path is the port 1 hop above. In `aged` it
is a path from `u_tile_control/traverse_buffer` to the `similarity_4`
registers of the aggregation engine. Its data path takes 10.74 ns, of
which 2.69 ns are in the buffer tree that fans the flag out from its
flip-flop and 1.92 ns in a second tree inside the aggregation engine, whose
last `buf_12` drives 55 loads and 415 fF. The path ends on a D pin with a
slew of 1.04 ns, which raises the setup time of that flip-flop to 0.84 ns.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The flow's ECO round in this run raised the capacitance misses from 4 to
7 and was undone, so every figure here is from the routed database before
that round. The figures that include SRAM arcs are estimates, because they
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
clk_core  5                     41                  41 clkbuf_16                                         0
clk_core  6                     124                 61 clkbuf_4, 38 clkbuf_16, 24 sdlclkp_4, 1 other     177
clk_core  7                     228                 92 clkbuf_4, 84 sdlclkp_4, 44 clkbuf_16, 8 other     617
clk_core  8                     361                 176 clkbuf_4, 90 clkbuf_8, 54 sdlclkp_4, 41 other    1011
clk_core  9                     474                 192 clkbuf_4, 126 clkbuf_8, 125 sdlclkp_4, 31 other  2229
clk_core  10                    429                 185 clkbuf_4, 154 clkbuf_8, 80 sdlclkp_4, 10 other   1601
clk_core  11                    246                 115 sdlclkp_4, 75 clkbuf_8, 32 clkbuf_4, 24 other    749
clk_core  12                    255                 222 clkbuf_4, 28 sdlclkp_4, 5 clkbuf_8               74
clk_core  13                    222                 215 sdlclkp_4, 7 clkbuf_8                            380
clk_reg   1                     1                   1 clkbuf_16                                          0
clk_reg   2                     8                   8 clkbuf_16                                          2
clk_reg   3                     58                  58 clkbuf_16                                         318
========  ====================  ==================  ===================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 13
stages below the port. The `clk_reg` tree is three stages deep and drives
2 of its 320 sinks from the second stage and the other 318 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of a10a1a2.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ===========================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)                  met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ===========================  =========  =========  =================  ======================
clk_core  1290        clock_trunk 1289, default 1  42,708     33,248     13,921 (15.5%)     2523
clk_reg   8           clock_trunk 7, default 1     1,132      1,208      353 (13.1%)        58
========  ==========  ===========================  =========  =========  =================  ======================

The rule doubles the width and the spacing of both trunk layers, as listed
below. The one net of each clock on the default rule is the port stub, from
the pin to the first buffer, which keeps the default rule because the router
left it open with the trunk rule in the third pass.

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
corner. Their figures for the release run of a10a1a2 are given below, with
parasitics extracted by OpenRCX with the flow's rules.

==========  ========  ==========  ============  =======  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)  ff (ns)
==========  ========  ==========  ============  =======  =======
skew        clk_core  0.6         0.795 (over)  0.429    0.297
skew        clk_reg   0.6         0.372         0.210    0.145
insertion   clk_core  3.5         3.289         1.878    1.296
insertion   clk_reg   3.5         1.336         0.777    0.541
transition  clk_core  0.6         0.531         0.363    0.289
transition  clk_reg   0.6         0.280         0.186    0.144
==========  ========  ==========  ============  =======  =======

The `clk_core` skew misses its target at ss and meets it at tt and ff.
Every insertion delay and every transition is within its target. Five
approaches have been tried, the last of them the tree built from planned
taps in the sixth pass, which took the skew at ss from 1.136 ns to
0.743 ns. In this run it is 0.795 ns, between `u_union_find` at 2.494 ns
and the read-data registers of `u_order` at 3.289 ns. The approaches are
recorded in the run records of the clock design and of the sixth pass.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy, so the standard cells of the
synthesized netlist can be counted for each top-level unit. The counts of
the release run of a10a1a2 at `BUCKETS` = 32 are given below, before scan
replacement and before the buffers and clock cells of the layout.

=================================================  ==============  =========  ===========
Unit                                               Standard cells  Share (%)  SRAM macros
=================================================  ==============  =========  ===========
``u_aggregation``                                  18,628          39.1
``u_ingest``                                       7,005           14.7
``u_edge_sort``                                    6,359           13.3
``u_tree_sequencer``                               4,174           8.8
``u_output_stage``                                 3,434           7.2
``u_union_find``                                   2,499           5.2
``u_reg_port``                                     2,112           4.4
memory port selects, ``u_<memory>_p<n>_mux`` (15)  1,350           2.8
``u_reg_core``                                     980             2.1
SRAM wrappers, ``u_<memory>`` (10)                 624             1.3        10
(top level)                                        365             0.8
``u_tile_control``                                 133             0.3
reset synchronizers, ``u_reset_*`` (3)             27              0.1
Total                                              47,690          100.0      10
=================================================  ==============  =========  ===========

The design needs 47,690 cells at 32 buckets, 32% more than the 36,000 of
the plan. The aggregation engine alone takes 18,628, about half of the
planned total. The count has not changed since the sixth pass and is 982
above the 46,708 of the first synthesis. Of these, 376 came in the fifth
pass, when arrays were mapped to flip-flops before the memory passes of
synthesis, and 606 came with the RTL and flow changes of the sixth pass.
