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
`scripts/handoff_figures.py` from the release run of 3ab88d6, with the
SRAMs on views scaled from their typical one to ss and ff by the
standard-cell corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.404         +0.157         0.247                     0 (0.000)
tt      +2.924         +2.791         0.133                     0 (0.000)
ff      +4.084         +3.988         0.096                     0 (0.000)
======  =============  =============  ========================  ================================

Setup passes in both modes at every corner. Every binding path starts at a
read port of `u_parents`, as listed below. At ss and tt in both modes it is
the union-find hop from port 0 into `node_q[0][8]`, and in `func` at ff the
hop from port 1 into `node_q[1][0]`. In `aged` at ff it is the hop on
port 0 from the read data back to the address of the same macro. Aging
takes 0.247 ns of slack at ss and leaves 0.157 ns.

====  ======  ===========================  ======================================
Mode  Corner  Startpoint                   Endpoint
====  ======  ===========================  ======================================
func  ss      u_parents/u_macro/dout0[30]  u_union_find/node_q[0][8]$_DFFE_PP_/D
func  tt      u_parents/u_macro/dout0[30]  u_union_find/node_q[0][8]$_DFFE_PP_/DE
func  ff      u_parents/u_macro/dout1[30]  u_union_find/node_q[1][0]$_DFFE_PP_/D
aged  ss      u_parents/u_macro/dout0[30]  u_union_find/node_q[0][8]$_DFFE_PP_/D
aged  tt      u_parents/u_macro/dout0[30]  u_union_find/node_q[0][8]$_DFFE_PP_/DE
aged  ff      u_parents/u_macro/dout0[30]  u_parents/u_macro/addr0[4]
====  ======  ===========================  ======================================

Sign-off of the release run of 3ab88d6, with its own extraction, gave
+0.371 ns in `func` and +0.125 ns in `aged` at ss, with no endpoint
failing. In both modes the binding path is the port 0 hop into
`node_q[0][8]` above. It is launched on the falling edge and has half a
cycle. In `aged` its data path takes 4.46 ns from the macro's clock pin,
of which 0.84 ns are the macro's read, and the flip-flop at its end
(`sedfxtp_1`) needs 0.87 ns of setup. The path from
`u_tile_control/traverse_buffer` to the `similarity_4` registers of the
aggregation engine, which bound `aged` in sign-off of the release run of
a10a1a2, is no longer among the five worst paths of `clk_core` there.

The setup miss of the sixth pass inside the line buffer of `u_ingest` is
gone. The eighth pass lowered the placement density from 0.60 to 0.38. In
its trial at 0.38 no 50 um bin was filled beyond 78% after the clock tree,
against 102% in the line buffer at 0.60 (run record of the eighth pass).
The flow's ECO round found no slew or capacitance miss on the routed
design in this run and did not run. Every figure here is therefore from
the routed database. The figures that include SRAM arcs are estimates,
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
clk_core  6                     126                 44 sdlclkp_4, 41 clkbuf_16, 38 clkbuf_4, 3 other    336
clk_core  7                     239                 124 clkbuf_4, 64 sdlclkp_4, 40 clkbuf_16, 11 other  484
clk_core  8                     364                 123 clkbuf_8, 106 sdlclkp_4, 88 clkbuf_4, 47 other  1758
clk_core  9                     453                 250 clkbuf_4, 111 clkbuf_8, 69 sdlclkp_4, 23 other  1620
clk_core  10                    411                 182 clkbuf_8, 143 sdlclkp_4, 76 clkbuf_4, 10 other  1725
clk_core  11                    137                 60 clkbuf_8, 43 sdlclkp_4, 24 clkbuf_16, 10 other   459
clk_core  12                    234                 170 sdlclkp_4, 64 clkbuf_4                          378
clk_core  13                    64                  57 sdlclkp_4, 7 clkbuf_8                            78
clk_reg   1                     1                   1 clkbuf_16                                         0
clk_reg   2                     8                   8 clkbuf_16                                         1
clk_reg   3                     58                  58 clkbuf_16                                        319
========  ====================  ==================  ==================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 13
stages below the port. The `clk_reg` tree is three stages deep and drives
1 of its 320 sinks from the second stage and the other 319 from the third,
with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the release run of 3ab88d6.
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ==========================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)                 met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ==========================  =========  =========  =================  ======================
clk_core  977         clock_trunk 976, default 1  41,937     31,604     11,983 (14.0%)     2111
clk_reg   9           clock_trunk 8, default 1    1,172      1,188      336 (12.5%)        47
========  ==========  ==========================  =========  =========  =================  ======================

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
corner. Their figures for the release run of 3ab88d6 are given below, with
parasitics extracted by OpenRCX with the flow's rules.

==========  ========  ==========  ============  =======  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)  ff (ns)
==========  ========  ==========  ============  =======  =======
skew        clk_core  0.6         0.747 (over)  0.376    0.253
skew        clk_reg   0.6         0.348         0.197    0.135
insertion   clk_core  3.5         3.239         1.818    1.246
insertion   clk_reg   3.5         1.358         0.792    0.553
transition  clk_core  0.6         0.499         0.344    0.275
transition  clk_reg   0.6         0.287         0.190    0.148
==========  ========  ==========  ============  =======  =======

The `clk_core` skew misses its target at ss and meets it at tt and ff.
Every insertion delay and every transition is within its target. Five
approaches have been tried, the last of them the tree built from planned
taps in the sixth pass, which took the skew at ss from 1.136 ns to
0.743 ns. In this run it is 0.747 ns, between `u_union_find` at 2.492 ns
and the line buffer of `u_ingest` at 3.239 ns. The approaches are recorded
in the run records of the clock design and of the sixth pass.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy of the units, so the standard
cells of the synthesized netlist can be counted for each top-level unit.
The port selection multiplexers of the memories are dissolved into the top
level before synthesis and are counted there. The counts of the
release run of 3ab88d6 at `BUCKETS` = 32 are given below, before scan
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
