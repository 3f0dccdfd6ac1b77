===========================================
Run record: scaled SRAM views and SRAM pins
===========================================

1 Scaled views
==============

The kit gives both SRAM macros a typical view only. flow/sram_views.py now
writes slow and fast views beside the run-time typical copy, at the flow's
views step, with every delay, transition and constraint table of the typical
view multiplied by the standard cells' delay ratio between the corner and
typical. The ratio is the geometric mean over the delay tables of nine
reference cells, as the earlier study in flow/sram_corners.py did::

    ss_100C_1v60 / tt_025C_1v80: cell delay ratio 1.7216 over 1165 table points
    ff_n40C_1v95 / tt_025C_1v80: cell delay ratio 0.6753 over 1082 table points

The flow reads the ss views in SLOW_LIB_FILES and the ff views in
FAST_LIB_FILES, and sign-off names all three views under each macro. The
10% SRAM derate of the constraints stays on top. `signoff run --only
lock,design` and `--only bench` pass in a new clone with no build folder
(lock 2 of 2, design 14 of 14, bench 16 of 16), because those checks do not
read the views.

2 Timing of the fifth pass with the scaled views
================================================

The fifth pass's placed and clock-tree databases were timed in ``aged`` at
ss with placement parasitics, the aged SDC read from the project root.

=====================  ==================  ==================
Database               Typical view        ss-scaled view
=====================  ==================  ==================
3_place, ideal clocks  -0.237 ns           -0.654 ns, TNS -2.98
4_cts, propagated      +0.115 ns           -0.182 ns, TNS -0.55
=====================  ==================  ==================

On the clock-tree database four endpoints fail, all on port 0 of the
union-find hop (``parents`` dout0[30] to addr0[4], addr0[0] and addr0[7] at
-0.182, -0.153 and -0.117 ns, and u_union_find/node_q[0][8] at -0.099 ns).
The next path is the aggregation accumulator at +0.115 ns. The hop on port 1
passes by 1.084 ns. The read data of ``parents`` now leaves 0.82 ns after
the falling edge at the clock pin, against 0.51 ns with the typical view::

    10.065 v u_parents/u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
    10.884 v u_parents/u_macro/dout0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)
    11.263 v u_parents/sram_out_u_parents_u_macro_dout0_30_10503/X (sky130_fd_sc_hd__buf_4)
    16.059 ^ u_parents/u_macro/addr0[4] (sky130_sram_2kbyte_1rw1r_32x512_8)
    -0.182   slack (VIOLATED)

3 SRAM input slew and read-data load in the fifth pass
======================================================

The 18 SRAM pins over 1.0 ns on the final database (up to 4.66 ns at
weights_1 addr0[3]) are each driven by a clkbuf_1 that the ECO round's
repair_design inserted: the cells (wire12390 to wire12403) are in
5_2_eco_after.odb and not in 5_2_eco_before.odb. Each sits at the driver's
end of a net of 600 to 700 um and drives the whole tail, up to 174 fF. At
placement the same weights_1 pin was driven by a buf_4 730 um away, because
port 0 of a macro in R0 or MX takes its address and write data on the face
away from the hub. No such net is dont_touch, and repair_design did not skip
them. The run-time views are not the cause: they drop only the 0.04 ns
limit of the address and mask pins, and every SRAM input is held to the
SDC's 1.0 ns.

The read-data net of sums_1 dout0[0] carries 82 fF of wire for a half
perimeter of 71 um: its route runs 385 um (235 um of it on met3) from the
met4 pin along the crowded strip above the south row to a buf_2 51 um away,
with seven antenna diodes. The buffer is in 6_final.odb and not in
5_2_eco_after.odb. The capture register itself lay far from the pin, so the
pin drove a repair buffer rather than the register.

flow/sram_outputs.tcl now acts on both faults before repair at placement:

- Each read-data capture register is placed just outside the halo at its
  pin, with any buffers that timing-driven global placement kept between
  them, so the pin drives a stub and the long net starts at the register with a
  whole cycle. Loads of ``parents`` read data over 100 um away (the hop
  logic) still get a buf_4 two rows out.
- A net whose driver lies over 100 um from an SRAM input pin ends in a buf_4
  just outside the halo, so the pin never hangs on the end of a long net.
  The address pins of ``parents`` are left out, since they end the hop.

4 Union-find fence
==================

A fence of the hop logic at the faces of ``parents`` did not work in this
flow. As a region read by global placement it stops the placer::

    [INFO GPL-0017] Fixed instances area:       2665542.717 um^2
    [INFO GPL-0019] Utilization:                    -0.118 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Every region is charged with the area of all macros. Made after global
placement instead, with the address cone of each port (258 and 166 cells)
moved into its fence and the legalizer keeping it there, the hop got worse
on the fifth pass's global placement, because the cone's cells were
stretched along the fence and kept the sizes chosen at their old places:

==========================================  ===========  ===========
Hooks on the fifth pass's global placement  Hop port 0   Hop port 1
==========================================  ===========  ===========
Previous hooks                              -0.656 ns    +0.897 ns
Strips along both faces of each port        -1.298 ns    -1.292 ns
One box under the south face, port 0 only   -1.813 ns    +0.885 ns
==========================================  ===========  ===========

No fence is therefore in the flow. The hop is served better by the scaled
views themselves: with them the timing-driven placer weights the hop, and
port 0 reaches -0.32 to -0.34 ns at placement (section 5), against -0.654
ns when the fifth pass's placement is timed with them.

5 Placement with the new views
==============================

Floorplan and placement were run from the fifth pass's synthesized database
with the scaled views, in a scratch clone, on four threads. Both placements
stopped in flow/scan_stitch.tcl::

    [ERROR FLW-0923] No flip-flop of a chain can end it

Chain 5 (978 flip-flops, starting at u_reset_core/stage[2]) held no
flip-flop with a reset that may end a chain in the new placement. For this
trial only, the scratch copy ended such a chain on its last flip-flop, so
the figures below come from a flow that the committed scan_stitch.tcl would
stop. Timing is ``aged`` at ss, ideal clocks, placement parasitics.

===================================  =============  =============
Figure                               Previous       New
                                     sram_outputs   sram_outputs
===================================  =============  =============
Worst setup                          -0.324 ns      -0.339 ns
Total negative setup                 -0.477 ns      -0.459 ns
Hop port 1                           +1.162 ns      +1.154 ns
Worst read-data capture slack        +3.403 ns      +4.139 ns
Worst SRAM input slew                0.962 ns       0.671 ns
Slew and capacitance violators       24             27
===================================  =============  =============

Both fail only on the port-0 hop, at addr0[7] and addr0[6]. The hop moves
by a few tens of picoseconds between placements that differ elsewhere (an
intermediate version of the script gave -0.258 ns), so the hooks neither
help nor hurt it. With the new hooks the worst read-data path to a capture
register is the pin, the two buffers that global placement kept and the
register, all beside the macro::

    7.052 v u_sums_0/u_macro/dout1[6] (sky130_sram_2kbyte_1rw1r_32x512_8)
    7.266 v place9817/X (sky130_fd_sc_hd__buf_2)
    7.496 v place9816/X (sky130_fd_sc_hd__buf_2)
    4.139   slack (MET)

The violators in both are internal nets of the union-find engine and the
weights_0 port multiplexer at up to 1.07 ns, on the placement estimate,
and no SRAM pin. The capture registers moved to 342 read-data pins, 23
``parents`` read-data nets got a buffer for the hop logic, and 283 SRAM
inputs got a buffer at the pin.

6 Not checked
=============

- No run went beyond placement with the new hooks. The input-slew and
  read-data capacitance faults of section 3 arose after routing and the ECO
  round, so their fix is judged only by the placed figures above.
- The scaled views are an estimate. Setup and hold of the SRAM pins scale
  with the same ratio as the clock-to-output delay, which the kit does not
  confirm.
- The fast corner and the ``func`` and ``shift`` modes were not timed with
  the scaled views.
