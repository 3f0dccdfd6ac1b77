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
`scripts/handoff_figures.py` from the sixth pass (8428c5d), with the SRAMs
on views scaled from their typical one to ss and ff by the standard-cell
corner ratio (1.722, 0.675) and a 10% derate on top.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      -0.694         -1.368         0.674                     3 (-1.928)
tt      +2.820         +2.677         0.143                     0 (0.000)
ff      +4.026         +3.942         0.084                     0 (0.000)
======  =============  =============  ========================  ================================

The binding path is the same in both modes at each corner, as listed
below. At ss it runs inside the ingest unit, from `slot_q[1]` to the
`e_above_rgb` registers. In sign-off at ss in `aged` its data path takes
11.97 ns, of which 5.94 ns are in one `a221oi_1` and one `o21ai_0`, whose
nets the router took about 400 um around the clock cells of the hub. The
`a221oi_1` output reaches a slew of 4.12 ns on 82 fF. Aging takes 0.67 ns
of slack on this path, half of it in those two cells. At tt and ff the
binding path is the union-find hop from the port 0 read of `u_parents`.

====  ======  ================================  =====================================
Mode  Corner  Startpoint                        Endpoint
====  ======  ================================  =====================================
func  ss      u_ingest/slot_q[1]$_DFFE_PN1P_/Q  u_ingest/e_above_rgb[4]$_DFFE_PP_/D
func  tt      u_parents/u_macro/dout0[14]       u_union_find/node_q[0][0]$_DFFE_PP_/D
func  ff      u_parents/u_macro/dout0[14]       u_union_find/node_q[0][0]$_DFFE_PP_/D
aged  ss      u_ingest/slot_q[1]$_DFFE_PN1P_/Q  u_ingest/e_above_rgb[4]$_DFFE_PP_/D
aged  tt      u_parents/u_macro/dout0[14]       u_union_find/node_q[0][0]$_DFFE_PP_/D
aged  ff      u_parents/u_macro/dout0[14]       u_union_find/node_q[0][0]$_DFFE_PP_/D
====  ======  ================================  =====================================

Sign-off of the sixth pass (8428c5d), with its own extraction, gave
-0.722 ns in `func` and -1.395 ns in `aged` at ss on the same path, with 1
and 5 endpoints failing. The ECO round meant to repair it did not converge
in detailed route and was stopped, so the miss stands. The figures that
include SRAM arcs are estimates, because they rest on views scaled from the
macro's typical one.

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
clk_core  5                     44                  44 clkbuf_16                                        0
clk_core  6                     161                 82 clkbuf_4, 41 sdlclkp_4, 34 clkbuf_16, 4 other    322
clk_core  7                     200                 66 clkbuf_4, 53 sdlclkp_4, 50 clkbuf_16, 31 other   667
clk_core  8                     388                 150 clkbuf_4, 101 sdlclkp_4, 92 clkbuf_8, 45 other  1592
clk_core  9                     480                 222 clkbuf_4, 145 clkbuf_8, 95 sdlclkp_4, 18 other  1973
clk_core  10                    342                 150 clkbuf_8, 102 sdlclkp_4, 72 clkbuf_4, 18 other  1393
clk_core  11                    221                 141 clkbuf_4, 46 clkbuf_8, 26 sdlclkp_4, 8 other    393
clk_core  12                    210                 203 sdlclkp_4, 6 clkbuf_8, 1 clkbuf_4               494
clk_core  13                    1                   1 clkbuf_8                                          4
clk_reg   1                     1                   1 clkbuf_16                                         0
clk_reg   2                     4                   4 clkbuf_16                                         0
clk_reg   3                     45                  45 clkbuf_16                                        320
========  ====================  ==================  ==================================================  ============

The `clk_core` sinks (6,838, with the 20 SRAM clock pins) sit 6 to 13
stages below the port. The `clk_reg` tree is three stages deep and drives
its 320 sinks from the third, with no delay toward `clk_core`.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below, for the sixth pass (8428c5d).
The runs off met3 and met4 are every run on a lower layer except pin
access, which the own clock check takes as a run of at most 3 um that
touches a pin of the net.

========  ==========  ===========================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)                  met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ===========================  =========  =========  =================  ======================
clk_core  1051        clock_trunk 1050, default 1  43,442     35,918     14,579 (15.5%)     2802
clk_reg   6           clock_trunk 5, default 1     1,039      909        233 (10.7%)        42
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
corner. Their figures for the sixth pass (8428c5d) are given below, with
parasitics extracted by OpenRCX with the flow's rules.

==========  ========  ==========  ============  =======  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)  ff (ns)
==========  ========  ==========  ============  =======  =======
skew        clk_core  0.6         0.743 (over)  0.398    0.265
skew        clk_reg   0.6         0.082         0.050    0.035
insertion   clk_core  3.5         3.300         1.870    1.288
insertion   clk_reg   3.5         1.261         0.734    0.510
transition  clk_core  0.6         0.536         0.361    0.284
transition  clk_reg   0.6         0.298         0.200    0.156
==========  ========  ==========  ============  =======  =======

The `clk_core` skew misses its target at ss and meets it at tt and ff.
Every insertion delay is within its target. Five approaches have been
tried, the last of them the tree built from planned taps in the sixth pass,
which took the skew at ss from 1.136 ns to 0.743 ns. They are recorded in
the run records of the clock design and of the sixth pass.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy, so the standard cells of the
synthesized netlist can be counted for each top-level unit. The counts of
the sixth pass (8428c5d) at `BUCKETS` = 32 are given below, before scan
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
planned total. The count of the sixth pass is 982 above the 46,708 of the
first synthesis. Of these, 376 came in the fifth pass, when arrays were
mapped to flip-flops before the memory passes of synthesis, and 606 came
with the RTL and flow changes of the sixth pass.
