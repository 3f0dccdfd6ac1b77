=============================================================
Run record: eighth pass, placement density, and release 1.0
=============================================================

1 Cause and change
==================

The record of the sixth pass's ECO route found that the clock tree step
takes the line buffer of ``u_ingest``, in the middle of the die, from 61% to
95% of its cell area, and that the setup, slew and ECO-route misses of that
pass lie there. Three trials (spreading the gate copies, per-instance
padding, a partial blockage) each tried to make room in that one region,
and a fourth reordered the scan chains; none took the region below 90%.

The density that placement packs to is set for the whole design. Global
placement of the sixth pass reports (3_3_place_gp.log)::

  [INFO GPL-0016] Core area:                  8569816.634 um^2
  [INFO GPL-0017] Fixed instances area:       5495345.472 um^2
  [INFO GPL-0019] Utilization:                    13.853 %
  [INFO GPL-0023] Placement target density:       0.6000

The standard cells take 14% of the core area that macros and blockages
leave free, and the placer packs each cluster of connected logic to the
target of 0.60. The line buffer, 960 registers with their read
multiplexers, reached 61% after placement; the tree then adds per register
what it adds anywhere (gate copies, leaf delay stages, hold buffers), so
the region's area after the tree follows the density it was placed at.
The change sets ``PLACE_DENSITY`` to 0.38 (``flow/layout.mk``). Nothing else
changes.

2 Trials at global route
========================

Two trials ran placement, the clock tree and global route from the
synthesis and floorplan of the release run of fb4ab90 (section 4), in
scratch clones of fb4ab90 with ``PLACE_DENSITY`` given on make's command
line and 14 threads on four cores each. The first column is that release
run itself, at 0.60, through global route. Bins are 50 um squares, tap,
fill and decap cells left out; setup is the flow SDC's (aged) at ss after
the repair of each stage, with placement parasitics at the tree and
global-route parasitics at global route.

=======================================  ==============  ==============  ==============
Figure                                   0.60 (fb4ab90)  0.45 (trial)    0.38 (trial)
=======================================  ==============  ==============  ==============
Largest bin after placement              0.69            0.57            0.49
Largest bin after the tree               1.02            0.88            0.78
Bins above 0.9 / 0.8 / 0.7 after tree    11 / 18 / 24    0 / 5 / 16      0 / 0 / 8
Clock gates after cloning                621             680             725
Clock buffers (``clkbuf_*``)             1,608           1,817           1,855
Leaf delay stages                        734             908             960
Hold buffers                             577             566             601
Setup after the tree (ns)                +0.09           +0.10           +0.10
Setup after global route (ns)            -0.086          -0.623          +0.065
Global-route wire (mm)                   3,464           3,520           3,554
Overflow check (FLW 960/961)             31 edges at     stopped, 1 edge 20 edges at
                                         SRAM top edges  at (1407.6,     SRAM top edges
                                                         1469.7) um
=======================================  ==============  ==============  ==============

At 0.38 the region after the tree stays below 0.8 everywhere, at 2.6% more
global-route wire. More gate copies, clock buffers and delay stages come
with the wider spread of each gate's registers; they now fit. The trial at
0.45 stopped on the project's global-route check at the same edge near
(1407, 1462) um where the spreading trial of the seventh pass stopped; that
edge was not traced. The bins, gates, clock buffers and hold buffers were
counted by ``scripts/cell_density.tcl`` on each clock tree database; the
rest are the flow's own log lines.

The release run of fb4ab90 was stopped in detailed route at 16:58, and the
release run of section 4 started from a clean clone of eb3596f, which
carries the change.
