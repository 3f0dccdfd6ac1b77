=========================================
Run record: clock tree from the floorplan
=========================================

1 Design
========

The clock tree stage now builds the `clk_core` tree from the floorplan in
two hooks. Before the builder, every register and SRAM clock pin is put on
a leaf driver: clock gates are cloned so that each copy drives one leaf of
its registers, free registers get a `clkbuf_8` a leaf, and each SRAM clock
pin a `clkbuf_8` of its own. The leaf drivers are cut by count into four
branches of eight taps, and a trunk of `clkbuf_16` buffers, each driving one
wire, runs from four root buffers at the pin through one branch buffer a tap
to the 32 tap buffers. The builder then gets only the tap nets and the
`clk_reg` port net (`-clk_nets`). After it, the taps are brought to the same
builder depth, early taps and early leaves get delay stages, and far leaf
drivers move to a nearer buffer of the same depth. The SDC is then read
again with `::clock_tree_built`, and timing repair, legalization and the
trunk rule follow as before. The `clk_reg` delay line is gone, since the
shift mode now bounds the crossings without clock latency. The
specification, section 8.1, gives the stage budget.

2 Data buffers in the clock nets
================================

The three buffers ahead of the table clock gate in the fifth pass
(`u_reg_core/u_table_gate/wire11432` and `wire11433`, buf_12, and
`wire11434`, buf_16) were already in its 4_cts.odb. They come from
`repair_clock_nets -max_wire_length 600`, which the old gate step ran after
the builder, and which repeats long clock wires with the resizer's data
buffers::

    [WARNING RSZ-0065] max wire length less than 3160u increases wire delays.
    [INFO RSZ-0047] Found 19 long wires.
    [INFO RSZ-0048] Inserted 31 buffers in 19 nets.

The builder's own `-repair_clock_nets` calls the same repair. Both are
gone, and the trunk buffers are placed so that no clock wire needs a
repeater. Timing repair after the tree does not buffer clock nets.

3 Trials
========

Each trial ran the flow's clock tree stage (`do-cts`) on a copy of the
fifth pass's 3_place.odb and 3_place.sdc, with its own work folder and four
threads, in 2 to 3 minutes. The figures are from the own clock check run on
the resulting 4_cts.odb, with placement parasitics, at ss.

=====  ===============================================  ========  =========  ==========
Trial  Change                                           Skew      Insertion  Transition
=====  ===============================================  ========  =========  ==========
1      16 taps under one root, one branch buffer a      2.219 ns  4.993 ns   1.258 ns
       branch; gates cloned to 12 registers, their
       clock pins raised above the builder's leaves
2      own leaf drivers for every sink (three SRAM      2.008     4.450      0.757
       clock pins were left open by the builder)
3      builder depth equalized; branch buffer at the    1.574     4.357      0.862
       middle of its taps
4      one trunk buffer for each wire                   1.777     3.586      0.828
5      delay stages on early taps                       0.789     3.586      0.828
6      32 taps in place of 16                           0.671     3.448      0.868
7      far leaf drivers moved                           0.718     3.415      0.624
8      delay stages on early leaves                     0.370     3.415      0.624
9      clock gate leaves of at most 12 registers        0.364     3.334      0.575
=====  ===============================================  ========  =========  ==========

Trial 1 showed the two faults of the first form. The root buffer drove
four wires to the branches and had 0.91 ns of slew, and the builder made
two to five levels under the taps, so that taps differed by up to 1.6 ns.
A raised clock gate also landed with up to 32 others on one builder net.
With every sink on a leaf driver and one buffer a wire, only the wire
lengths of the trunk were left to differ: the taps next to the pin came out
of their tap buffers at 0.91 ns, the far ones at 1.95 ns (trial 4). Trial 5
closed that gap with `clkbuf_16` stages of 0.21 ns ahead of the early taps,
and trial 8 the spread inside the taps with `clkbuf_4` stages of 0.20 ns
ahead of the early leaves.

4 Result
========

Trial 9, which ran the scripts as they stand with this record, was
checked at the three corners by the own clock check, with placement
parasitics and the functional mode's SDC. Clock pin slew is held to 150 ps
at tt by sign-off.

=========================  ===========  ===========  ===========
Figure                     ss           tt           ff
=========================  ===========  ===========  ===========
clk_core skew (0.6 ns)     0.364        0.238        0.178
clk_core insertion (3.5)   3.334        1.934        1.337
clk_reg insertion (3.5)    1.431        0.835        0.578
clk_core transition (0.6)  0.575        0.392        0.309
Clock pin slew, clk_core   0.213        0.133        0.102
=========================  ===========  ===========  ===========

At ss the late analysis reads 3.500 ns of insertion, exactly the target,
and 0.679 ns between the earliest early and the latest late arrival. The
worst clock transition is on the input of a branch buffer (the net from its
root buffer, 1,415 um). The trunk rule check passes on every trunk net but
the two port stubs, as before. Worst setup with the functional SDC is
+0.468 ns at ss, +0.102 ns in `aged`, and the flow's repair after the tree
ended at +0.10 ns setup and +0.15 ns hold, with 633 hold buffers. The stage
log reads::

    [INFO FLW-0970] 174 clock gates cloned into 662 leaf gates
    [INFO FLW-0976] 0 builder buffers removed to bring every tap to 2 levels
    [INFO FLW-0977] 28 taps delayed by 103 stages of 0.209 ns toward 2.794 ns at ss
    [INFO FLW-0978] 103 far leaf drivers moved to a nearer net of their depth
    [INFO FLW-0979] 433 early leaves delayed by 435 stages of 0.202 ns toward 3.200 ns at ss

The tree holds 662 `sdlclkp_4`, 405 `clkbuf_16`, 474 `clkbuf_8` and 440
`clkbuf_4`, 34,871 um2 in all, against 36,454 um2 of clock cells after the
fifth pass's tree stage.

The arrival at the register and SRAM clock pins under each tap, late
analysis at ss with placement parasitics, is given below.

=========  =====  =========  =========  =========  =========
Tap        Sinks  Earliest   Mean       Latest     Spread
=========  =====  =========  =========  =========  =========
tap_0_0      368  3.190 ns   3.364 ns   3.465 ns   0.275 ns
tap_0_1       29  3.186 ns   3.361 ns   3.448 ns   0.262 ns
tap_0_2      244  3.195 ns   3.278 ns   3.409 ns   0.215 ns
tap_0_3      178  3.186 ns   3.298 ns   3.408 ns   0.223 ns
tap_0_4      432  3.200 ns   3.288 ns   3.487 ns   0.287 ns
tap_0_5      361  3.171 ns   3.309 ns   3.411 ns   0.240 ns
tap_0_6      178  3.197 ns   3.343 ns   3.403 ns   0.206 ns
tap_0_7       72  3.183 ns   3.382 ns   3.436 ns   0.253 ns
tap_1_0      352  3.210 ns   3.271 ns   3.408 ns   0.198 ns
tap_1_1      269  3.227 ns   3.350 ns   3.413 ns   0.186 ns
tap_1_2      237  3.205 ns   3.332 ns   3.386 ns   0.181 ns
tap_1_3      390  3.192 ns   3.256 ns   3.411 ns   0.219 ns
tap_1_4      134  3.193 ns   3.285 ns   3.415 ns   0.222 ns
tap_1_5      134  3.202 ns   3.275 ns   3.411 ns   0.209 ns
tap_1_6      348  3.170 ns   3.315 ns   3.391 ns   0.220 ns
tap_1_7      166  3.118 ns   3.260 ns   3.349 ns   0.231 ns
tap_2_0      200  3.133 ns   3.250 ns   3.279 ns   0.146 ns
tap_2_1      606  3.219 ns   3.290 ns   3.367 ns   0.148 ns
tap_2_2      136  3.189 ns   3.280 ns   3.383 ns   0.194 ns
tap_2_3       85  3.235 ns   3.284 ns   3.327 ns   0.092 ns
tap_2_4      205  3.182 ns   3.243 ns   3.408 ns   0.226 ns
tap_2_5      358  3.174 ns   3.289 ns   3.412 ns   0.238 ns
tap_2_6      369  3.194 ns   3.336 ns   3.500 ns   0.307 ns
tap_2_7      280  3.189 ns   3.423 ns   3.484 ns   0.295 ns
tap_3_0       83  3.254 ns   3.328 ns   3.368 ns   0.114 ns
tap_3_1       88  3.225 ns   3.278 ns   3.403 ns   0.178 ns
tap_3_2       77  3.220 ns   3.294 ns   3.417 ns   0.197 ns
tap_3_3       71  3.209 ns   3.277 ns   3.405 ns   0.197 ns
tap_3_4       75  3.202 ns   3.267 ns   3.442 ns   0.240 ns
tap_3_5       87  3.199 ns   3.248 ns   3.434 ns   0.235 ns
tap_3_6      111  3.206 ns   3.278 ns   3.428 ns   0.222 ns
tap_3_7      159  3.128 ns   3.288 ns   3.385 ns   0.257 ns
=========  =====  =========  =========  =========  =========

The tree against the fifth pass, both at ss:

=========================  ==================  ==================
Figure                     Fifth pass, routed  Trial 9, placement
=========================  ==================  ==================
clk_core skew              1.136 ns            0.364 ns
clk_core insertion         4.369 ns            3.334 ns
clk_reg insertion          3.908 ns            1.431 ns
clk_core transition        0.536 ns            0.575 ns
=========================  ==================  ==================

5 Trunk layers
==============

The trunk nets of the fifth pass's final database were examined for wire
off met3 and met4. Global routing kept them there: the route guides of
trunk nets hold only met3 and met4, apart from the stacks at their pins,
because `MIN_CLK_ROUTING_LAYER` is met3. The 5,279 runs on met1 and met2
are the detailed router's, and nearly all of them are pin access:

=====================================  ======  ======
Runs on trunk nets                     met1    met2
=====================================  ======  ======
At a pin, at most 3 um                 1,926   1,657
At a pin, longer than 3 um             30      590
1 to 5 um from a pin                   518     365
5 to 15 um from a pin                  21      83
Farther than 15 um from a pin          15      74
=====================================  ======  ======

The 1,638 runs that the own check counts are thus mostly jogs of 3 to 10 um
on met2 between a pin and the first via to met3, where the wide met3 wire of
the rule finds room. About 110 runs lie more than 5 um from any pin of
their net. No change was made for them, and nothing in this record was
routed.

6 Not checked
=============

- No trial was routed, so every figure rests on placement parasitics. The
  insertion delay at ss has no margin in the late analysis before the
  routed wire is added.
- The clock transition at ss has 25 ps to spare, on a trunk net of 1,415
  um, and the routed wire may take it.
- Sign-off's `clocks` check was not run. A scratch session of the same
  kind, on the registers that have a timed path from an input or to an
  output, put the latest of 148 `clk_core` port registers 0.181 ns from
  their mean arrival at ss (0.136 at tt, 0.098 at ff), against the 0.5 ns
  limit, and `clk_reg`'s 302 within 0.085 ns.
- The trials ran on the fifth pass's netlist. Nothing in the scripts
  depends on instance names, but the netlist of the next pass was not tried.
- Equivalence of the cloned clock gates was not checked here.
