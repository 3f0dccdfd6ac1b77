===================
Sawatch-DPU Results
===================

1 Aging
=======

The block is closed for end of life with a 6% late derate on the delay of
every data-path cell, on top of the 5% OCV derate, in the `aged` mode. The
worst setup slack of the routed design in `func` and `aged` is given below
for each corner, with the slack that aging takes. Each corner was timed in
an openroad session of its own, with the parasitics extracted by OpenRCX
from the final database with the kit's maximum (ss), nominal (tt) and
minimum (ff) rules. The tables of sections 1 to 3 are written by
`scripts/handoff_figures.py` from the fifth pass (8e36904), with the SRAMs
on their typical view at every corner and a 10% derate.

======  =============  =============  ========================  ================================
Corner  func WNS (ns)  aged WNS (ns)  Slack lost to aging (ns)  aged endpoints failing (TNS, ns)
======  =============  =============  ========================  ================================
ss      +0.358         +0.046         0.312                     0 (0.000)
tt      +2.707         +2.527         0.180                     0 (0.000)
ff      +3.626         +3.499         0.127                     0 (0.000)
======  =============  =============  ========================  ================================

The binding path is the same in both modes and at every corner, as listed
below. It is the read of `weights_1` on port 1 into the register behind the
macro, launched at the falling edge, so it has half a cycle. At ss in
`aged` the macro takes 0.62 ns of it and the read-data net 4.90 ns, through
five `clkdlybuf4s15_1` that repair placed as fanout buffers and eight wire
buffers. Aging takes 0.31 ns of slack on this path, almost all of it in
those buffers (0.04 ns in the macro).

====  ======  =============================  ==================================
Mode  Corner  Startpoint                     Endpoint
====  ======  =============================  ==================================
func  ss      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
func  tt      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
func  ff      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
aged  ss      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
aged  tt      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
aged  ff      u_weights_1/u_macro/dout1[25]  u_weights_1/p1_rdata[25]$_DFF_P_/D
====  ======  =============================  ==================================

Sign-off, with its own extraction, gave +0.351 ns in `func` and +0.040 ns
in `aged` at ss on the same path. The SRAM figures are estimates, because
they rest on the macro's typical view.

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
clk_core  1                     1                   1 clkbuf_16                                          0
clk_core  2 to 3                2                   2 clkbuf_16                                          0
clk_core  4                     4                   3 clkbuf_16, 1 buf_16                                0
clk_core  5                     7                   6 clkbuf_16, 1 buf_12                                0
clk_core  6                     15                  12 clkbuf_16, 2 buf_16, 1 sdlclkp_2                  0
clk_core  7                     46                  41 clkbuf_16, 3 sdlclkp_2, 2 buf_12                  0
clk_core  8                     434                 347 clkbuf_2, 42 sdlclkp_2, 41 clkbuf_16, 4 other    0
clk_core  9                     667                 372 clkbuf_2, 254 clkbuf_16, 24 sdlclkp_4, 17 other  1601
clk_core  10                    760                 450 clkbuf_16, 210 sdlclkp_4, 58 clkbuf_2, 42 other  4507
clk_core  11                    84                  74 clkbuf_16, 4 sdlclkp_4, 4 clkbuf_8, 2 other       466
clk_core  12                    39                  28 clkbuf_16, 6 buf_16, 4 clkbuf_8, 1 other          285
clk_core  13                    1                   1 buf_16                                             3
clk_reg   1 to 14               1                   1 clkbuf_8                                           0
clk_reg   15                    1                   1 clkbuf_16                                          0
clk_reg   16                    4                   4 clkbuf_16                                          0
clk_reg   17                    53                  53 clkbuf_16                                         320
========  ====================  ==================  ===================================================  ============

The `clk_core` sinks (6,862, with the 20 SRAM clock pins) sit 9 to 13
stages below the port. The chain of fourteen `clkbuf_8` at the root of
`clk_reg` delays the register clock to the arrival of the core tree.

2.2 Trunk nets
--------------

A trunk net is a clock net that drives tree cells and no sink, from the
root down to the level above the leaf drivers. The trunk nets, their rule
and their wire by layer are given below. The runs off met3 and met4 are
those longer than the 3 um that the own clock check allows for pin access.

========  ==========  ===========================  =========  =========  =================  ======================
Clock     Trunk nets  Rule (nets)                  met3 (um)  met4 (um)  Other layers (um)  Runs off met3 and met4
========  ==========  ===========================  =========  =========  =================  ======================
clk_core  1053        clock_trunk 1052, default 1  53,631     46,598     9,726 (8.8%)       1638
clk_reg   20          clock_trunk 19, default 1    942        942        316 (14.4%)        52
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
corner. Their figures for the fifth pass (8e36904) are given below, with
parasitics extracted by OpenRCX with the flow's rules.

==========  ========  ==========  ============  ============  =======
Figure      Clock     Limit (ns)  ss (ns)       tt (ns)       ff (ns)
==========  ========  ==========  ============  ============  =======
skew        clk_core  0.6         1.136 (over)  0.644 (over)  0.436
skew        clk_reg   0.6         0.113         0.068         0.047
insertion   clk_core  3.5         4.369 (over)  2.518         1.737
insertion   clk_reg   3.5         3.908 (over)  2.174         1.470
transition  clk_core  0.6         0.536         0.376         0.320
transition  clk_reg   0.6         0.340         0.228         0.178
==========  ========  ==========  ============  ============  =======

The `clk_core` skew and insertion delay miss their targets at ss, and the
skew also at tt. The depth comes from the tree's reach across the die, and
the four approaches tried so far are recorded in the run records of the
fourth and fifth passes.

3 Cells per unit
================

The flow's synthesis keeps the hierarchy, so the standard cells of the
synthesized netlist can be counted for each top-level unit. The counts at
`BUCKETS` = 32 are given below, before scan replacement and before the
buffers and clock cells of the layout.

=================================================  ==============  =========  ===========
Unit                                               Standard cells  Share (%)  SRAM macros
=================================================  ==============  =========  ===========
``u_aggregation``                                  18,330          38.9
``u_ingest``                                       7,005           14.9
``u_edge_sort``                                    6,359           13.5
``u_tree_sequencer``                               3,943           8.4
``u_output_stage``                                 3,457           7.3
``u_union_find``                                   2,460           5.2
``u_reg_port``                                     2,097           4.5
memory port selects, ``u_<memory>_p<n>_mux`` (15)  1,350           2.9
``u_reg_core``                                     934             2.0
SRAM wrappers, ``u_<memory>`` (10)                 624             1.3        10
(top level)                                        365             0.8
``u_tile_control``                                 133             0.3
reset synchronizers, ``u_reset_*`` (3)             27              0.1
Total                                              47,084          100.0      10
=================================================  ==============  =========  ===========

The design needs 47,084 cells at 32 buckets, 31% more than the 36,000 of
the plan. The aggregation engine alone takes 18,330, about half of the
planned total. The count of the fifth pass is 376 above the
46,708 of the first synthesis, because arrays are now mapped to flip-flops
before the memory passes of synthesis.
