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
Overflow check (FLW 960/961)             31 SRAM edges   stopped         20 SRAM edges
=======================================  ==============  ==============  ==============

At 0.38 the region after the tree stays below 0.8 everywhere, at 2.6% more
global-route wire. More gate copies, clock buffers and delay stages come
with the wider spread of each gate's registers; they now fit. The trial at
0.45 stopped on the project's global-route check at the same edge near
(1407, 1462) um where the spreading trial of the seventh pass stopped; that
edge was not traced. The bins, gates, clock buffers and hold buffers were
counted by ``scripts/cell_density.tcl`` on each clock tree database; the
rest are the flow's own log lines.

The release run of fb4ab90 (``make signoff JOBS=14`` in a clean clone,
started at 16:28) was stopped in detailed route at 16:58, since its result
would repeat the sixth pass. A clean run of eb3596f, which carries the
change, was started at 16:59 (section 3).

3 Full pass of eb3596f
======================

``make signoff JOBS=14`` ran in a clean clone of eb3596f with an empty home
folder. Placement, the tree and global route repeated the trial at 0.38
line for line (the same target density, 725 leaf gates, 960 leaf delay
stages and the same 20 edges at SRAM top edges). The flow took 55 minutes
to the final database, against about 3 hours for the sixth pass.

Detailed route converged in 9 iterations, and each antenna round in 4 or 5:

::

  first route       32987 19047 16914 1701 83 6 5 5 0
  antenna round 1   1656 309 218 1 0        (67 nets over the ratio)
  antenna round 5   62 2 1 0                (1 net over the ratio)
  [WARNING FLW-0965] Route: 1 nets over the antenna ratio after 5 rounds

The sixth pass needed more than 12 iterations from 41,081 violations. The
routed design's figures, extracted by OpenRCX at both corners in the flow
SDC (aged), and the ECO round's result:

=====================================  ==============  ==================
Figure (flow SDC, ECO figures)         Routed          After the ECO round
=====================================  ==============  ==================
Setup at ss (ns)                       +0.205          +0.190
Hold at ff (ns)                        +0.070          +0.070
Slew violations (pins, diodes too)     271             34
Capacitance violations                 4               7
Nets over the antenna ratio            1               0
=====================================  ==============  ==================

The round resized or added 75 cells and routed clean in 5 iterations, but
it raised the capacitance count, so it was undone (FLW 992) and the routed
design stands::

  [WARNING FLW-0992] ECO round undone (capacitance_violations 4 to 7); the
  routed design from before it stands as 5_2_route.odb

Sign-off of that run reported SIGNOFF FAIL: 23 checks passed; slack and
clocks failed only on the pending rows of setup at ss and clock-pin slew at
typical, under which nothing failed any more; antenna failed on the one
net; electrical and mutants were open. With the pending list brought up to
date (a10a1a2), sign-off of the same build (``--only
antenna,slack,clocks,electrical``) passed slack (66 of 66) and clocks (24
of 24) and left antenna and electrical open.

4 Release run of a10a1a2
========================

Release 1.0 is commit a10a1a2, which differs from eb3596f only in the
pending list. ``make signoff JOBS=14`` ran in a clean clone of it with an
empty home folder, from 18:59 to 20:21 (the final database at 19:56; views
and a CI dry run shared the machine for part of it). It repeated the run of
eb3596f: the same global-route overflow line, the same antenna warning,
the same undone ECO round (FLW 992), a final DEF equal line for line apart
from its header, the same own clock checks and the same sign-off figures
(runs/signoff.csv). Sign-off's verdict::

  SIGNOFF OPEN sawatch_dpu (not signed off): 25 passed; open: mutants,
  antenna, electrical; not applicable: lock, frozen, rebuilt, levels,
  faults, record

The own checks ``clock-checks`` (skew and trunk rows) and ``landing``
failed as the pending list has them; scan shift, the final floorplan check
and the four-state check of the final netlist passed. Since a miss is open,
``signoff run --release`` was not run. Excerpts of this run's reports
(verdict, every check, DRC and LVS items, worst setup and hold paths,
global-route congestion) are in 2026-12-24-release-excerpts.txt beside this
record. ``make views views-compare handoff-figures`` on this run's build
passed the LEF against the GDS and the Liberty models against the routed
design; the documents' tables are that target's output.

The comparison of the LEF with the GDS (``make views-compare``)::

  bounding box (um)               3599.500 x 2399.040      3599.500 x 2399.040
  notch lower left (um)           2159.700, 1199.520
  GDS shapes in the notch      li1 0, met1 0, met2 0, met3 0, met4 0, met5 0
  Edge                 Layers        Pins  Shapes  Same box in GDS  Label on shape
  notch, horizontal    met2            35      35               35              35
  notch, vertical      met3             2       2                2               2
  south                met2            19      19               19              19
  supply straps        met5             2     177              177               2
  west                 met3            95      95               95              95
  LEF AGAINST GDS PASS

and of the Liberty models with the routed design's own timing of the
ports::

  PASS  ss setup  largest difference    -0.01 ps at reg_addr[1] fall, limit 2 ps
  PASS  ss hold   largest difference     0.00 ps at every arc, limit 2 ps
  PASS  ss late   largest difference     0.01 ps at scan_out[7] rise, limit 10 ps
  PASS  ff setup  largest difference    -0.01 ps at in_data[31] rise, limit 2 ps
  PASS  ff hold   largest difference     0.00 ps at every arc, limit 2 ps
  PASS  ff early  largest difference     0.01 ps at out_data[5] fall, limit 10 ps
  MODEL COMPARISON PASS

The sign-off figures of the release against the sixth pass:

========================================  ==============  ==============
Sign-off figure                           Sixth pass      Release 1.0
========================================  ==============  ==============
Setup, aged at ss (ns)                    -1.395          +0.142
Setup, func at ss (ns)                    -0.722          +0.407
Hold, worst (ns)                          +0.069          +0.077
Slew misses at ss (pins)                  460             320
Capacitance misses (pins)                 11              4
Antenna nets                              0               1
Clock-pin slew at typical (ps)            233             137
clk_core skew at ss, own check (ns)       0.743           0.795
Power (mW)                                138.3           139.4
Wire (mm, sign-off)                       2,685           2,721
Cell area (um2)                           494,644         502,521
========================================  ==============  ==============

5 Misses left and their causes
==============================

Setup closes in every mode: +0.142 ns in sign-off (aged at ss, from
``u_tile_control/traverse_buffer`` to ``u_aggregation/similarity_4[4]``),
against -1.395 ns in the sixth pass. The line buffer no longer binds. What
is left:

- Slew over 1.0 ns on 320 pins at ss, worst 2.444 ns. The worst net is a
  ``nand2_1`` of the port-0 select of ``u_weights_1``, 745 um from its load
  and routed 729 um on met1 at a height of 990 um, below the macro. The ECO round's
  repair saw it but left it as it was: with routed parasitics read from
  SPEF, repair_design estimates what it changes with wire-load models
  (EST-0027) rather than with routed or placement parasitics.
- Capacitance on four read-data pins of port 1 of ``u_weights_1``, worst
  162.9 fF on ``dout1[21]`` against the macro's 27.56 fF. The pin (met4, on
  the macro's top edge at (1165, 1422) um) drives a buffer 84 um away, but
  the router took the net 414 um west on met1 along the edge and 284 um
  back, 726 um of met1 in all. Why the router left the edge's rows that
  way was not traced.
- Antenna: ``u_parents/net7753``, from a ``buf_12`` at (1380, 1613) um to
  ``u_parents/u_macro`` ``addr1[6]`` at (2092, 1557) um, runs 703 um on met3
  into the pin, and the antenna rounds hung 55 diodes on it. A diode does
  not shorten the met3 run that the side-area ratio counts (18,782 against
  13,233); a buffer near the pin would.
- ``scan_in[0]`` meets its first scan flip-flop with no port buffer
  (sign-off ``electrical``, port_buffers). Port buffers are inserted before
  global placement, while the scan inputs are still unconnected, and the
  chains are stitched after it. In the sixth pass a hold buffer stood on
  that shift path and served as the port buffer; here none is needed, so
  the miss shows. It is covered by the pending row of the electrical check.
- Clock skew of clk_core at ss in the own check: 0.795 ns against 0.6 (the
  sixth pass 0.743), with the trunk rule and trunk layer rows as before.
- Mutants, landing and accuracy are unchanged (RTL and bench unchanged).

The next changes these point to are a port buffer placed by the scan
stitch, a repair at the SRAM read-data pins that places the buffer at the
pin, a buffer at SRAM input pins whose net runs far on one layer, and an
ECO repair that estimates its new nets from placement rather than from
wire-load models. None of them was tried in this pass.
