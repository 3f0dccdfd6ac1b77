===========================================================
Run record: the sixth pass's ECO route, and the release run
===========================================================

1 Why the sixth pass's ECO route did not converge
=================================================

The sixth pass stopped its ECO round's detailed route after 12 iterations
(11,907 violations at the first, 1,115 at the last; run record of the sixth
pass, section 4). The round had resized or added 201 cells, moved no other
cell, and destroyed the wires of 585 nets. This section reads what that
pass left in its build folder: the router's violation reports of the
round's 5th and 10th iterations, and the databases after each stage. It
ran nothing of the flow.

Where the violations lie
------------------------

The router's reports, counted by 100 um square:

=========================  ====================  =====================
Square (um)                Iteration 5 (2,803)   Iteration 10 (1,480)
=========================  ====================  =====================
x 1900-2000, y 1000-1100   2,088                 1,413
x 1900-2000, y 1100-1200   275                   20
x 2000-2100, y 1100-1200   243                   38
x 2000-2100, y 1000-1100   159                   9
x 1800-1900, y 1000-1100   36                    0
=========================  ====================  =====================

Every violation of both reports lies in one region of about 300 by 200 um
at the middle of the die, and 95% of the last report in one square. Of
the 10th iteration's 1,480, 1,059 are shorts and 420 metal spacing, and
1,398 lie on met1 and met2. They name data nets of ``u_ingest``, clock
leaf nets (``clknet_2_1__leaf_clock_tap_3_0_net``) and the nets of the
line buffer's gate copies and their delay stages
(``u_ingest/line_entry[24].line_gate/u_cell_copy_3_delay_0_net``).

What fills that region
----------------------

The cell area inside x 1850 to 2050 and y 1050 to 1200 um (30,000 um2),
tap cells left out, after each stage of the sixth pass:

=====================  ===========  =====
Database               Cell area    Cells
=====================  ===========  =====
3_3_place_gp           56%          1,174
3_place                61%          1,244
4_cts                  95%          1,876
5_1_grt                95%          1,845
5_2_eco_before         95%          1,851
=====================  ===========  =====

The clock tree step added 10,250 um2 there:

===================================  =====  ==========
Cells added by the tree step         Count  Area (um2)
===================================  =====  ==========
gates and copies, ``sdlclkp_4``      227    5,112
hold buffers, ``dlygate4sd3_1``      225    2,252
trunk and tap delay, ``clkbuf_16``   69     1,727
leaf delay stages, ``clkbuf_4``      154    1,156
===================================  =====  ==========

The region holds the line buffer of ``u_ingest``: 494 ``sdfxtp_1`` after
placement, gated by entry. Each of its 32 line-entry gates drives 29
registers, which placement spreads over about 250 by 150 um, because it
groups them by bit with the read multiplexers. Cut into leaves of at most
12 registers within 100 um (``flow/clock_trunk.tcl``), each gate became
about seven copies of two to four registers (227 gates in the region), each with its own delay
stage. All eight branch buffers of one trunk branch and the delay stages
of five taps also sit there, since it is the middle of the die. At 95% of
its area the region leaves the router too few free tracks: the data nets
of its weak cells went about 400 um round it (the setup and slew misses of
the sixth pass), and the nets of the ECO round's new and resized cells
there could not be routed back in.

The largest capacitance miss
----------------------------

``u_weights_1/u_macro/dout1[14]`` (131 fF at ss against 27.6 fF) drives its
capture register 15 um from the pin, at (1075, 1436) um. Its routed net,
read from sign-off's DEF, runs 337 um on met1 and 328 um on met3 from x =
751 to 1088 um along the row above the macro's top edge and back, and the
antenna rounds hung 13 diodes on it. The row above the top edge holds the
capture registers of all the port's read data. Why the router took this
net and two others (``dout1[18]``, ``dout1[10]``) the length of the macro
was not traced further.

2 Attempt: spreading the gate copies
====================================

Commit 1f598f7 ran an incremental global placement at the placement
density (0.60) in ``flow/clock_trunk.tcl``, after the gates are cloned
and before the leaves and the trunk are planned, holding the 384 cells at
the SRAM pins (FLW 994). A clean clone ran ``make signoff`` on 14 threads
from 14:20 (the trial run of commit eeecddc).

- The region's area after the tree was unchanged: 50 um squares read 0.91
  to 1.02 of their area, as in the sixth pass (0.91 to 1.02). Where the
  copies went was not measured. The delay stages (767 leaf and 102 tap
  stages in all) and the 582 hold buffers come after the spreading and are
  legalized beside their drivers.
- Global route stopped on the project's overflow check:

  ::

    [ERROR FLW-0960] Global route overflow away from the SRAM top edges:
    (1435.2000, 1469.7000) capacity:15 usage:16 overflow:1; (1407.6000,
    1455.9000) capacity:20 usage:21 overflow:1

- Setup with the flow SDC after the repair at global route read -1.335 ns
  (``u_weights_1/p1_rdata[25]``).

The change was taken out (2bea158). Room for what the tree adds has to be
planned before placement; section 5 records two trials of that.

3 The ECO round's route, bounded
================================

The ECO round's detailed route now stops after 8 iterations, and a round
that leaves any violation, or no report to count them in, is undone, as a
round that makes a timing figure worse already was (FLW 992,
``flow/eco_repair.tcl``). The antenna rounds, which reroute a few hundred
nets as a round does, converged within 6 iterations in the sixth pass. The
count reads the router's own report: on the sixth pass's reports it gave
1,480 for the 10th iteration's report, 0 for the empty final report of the
first route, and -1 for a missing report, each of which undoes a round
except the 0.

4 Release run, stopped
======================

``make signoff JOBS=14`` started at 14:39 in a new clone of 2bea158 with an
empty home folder. Synthesis to global route took 22 minutes on 14 threads
and repeated the sixth pass's figures: 174 gates cloned into 621 leaf
gates, 701 early leaves delayed by 734 stages, and

::

  [INFO FLW-0961] Global route overflow: 31 edges at SRAM top edges, one net
  over or of no capacity, none elsewhere

Detailed routing repeated the sixth pass's counts to the violation (41,081,
25,823, 23,832, 5,068 and 1,172 after the first five iterations), at about
4 minutes an iteration against 5 on 8 threads. At 15:22, with the antenna
rounds, the ECO round (which, from the same database, would repeat the
sixth pass's repair and be undone after 8 iterations), fill, the own checks
and sign-off still ahead, the run could not end before the session had to
land its work, and it was stopped. Nothing of it is used here; the figures
of the README and the pending list stay those of the sixth pass.

5 Trials: room in the line buffer at global placement
=====================================================

Two trials looked for a way to give global placement the room that the
tree later takes in the line buffer, each judged on the cell area of the
region after global placement (56% in the sixth pass). Neither is in the
flow.

- Placement padding of 6 sites each side on the 960 line-buffer registers
  (``set_placement_padding -instances``, in PRE_GLOBAL_PLACE_TCL, FLW 995
  logged it): the placement after global placement was the same as without
  it, bin for bin (region 56%, 1,174 cells). Global placement in this
  OpenROAD takes padding only from its own ``-pad_left`` and
  ``-pad_right``, which apply to every cell.
- A partial placement blockage of 40% density over x 1750 to 2100 and y
  1000 to 1250 um, the region of the line buffer (``odb::dbBlockage_create``
  with ``setMaxDensity``, in PRE_GLOBAL_PLACE_TCL): global placement emptied
  the region rather than thinning it (13% of its area, 239 cells, so the
  line buffer went elsewhere), and detailed placement then stopped with
  DPL-0033, its check naming the tap cells inside the blockage.

What is left to try is to plan the tree's additions into the netlist before
placement: the line-entry gates cloned in the netlist so that placement
places the copies, fewer and larger leaves for a gate whose registers lie
by bit, or a scan order fitted to the tree. Of the 577 hold buffers in the clock
tree database of the release run (``4_cts.odb`` of 2bea158), 526 end on a
scan input (SCD), alone or in a chain of hold buffers, and so do all 225 in
the line buffer's region: the chains, stitched by location after global
placement, step between leaves whose delay stages differ by 0.2 ns. A
restitch after the tree that orders each chain so that no shift step goes
to a later clock would take most of them, and 2,252 um2 of the region.

6 Trial: scan order by clock net
================================

A fourth trial, from the same placement inputs as the release run (commit
ced411b with ``flow/scan_stitch.tcl`` changed in a scratch clone, ``make
cts`` on 14 threads), kept the flops of one clock net together within each
column of the scan snake, the groups in the order of their mean height, so
that fewer shift steps cross between leaves. It is not in the flow.

=====================================  ===================  ==========
Clock tree database                    Release run          Trial
=====================================  ===================  ==========
Hold buffers                           577                  545
of which on scan inputs (SCD)          526                  485
in the line buffer's region            225                  189
Region's cell area after the tree      95%                  92%
Scan wire, chains 1 to 7 (mm)          142.7                151.9
=====================================  ===================  ==========

The order took 37 hold buffers out of the region, but the region stayed
above 90% and the scan wire grew by 9 mm, most of it in chain 5 (13.2 to
20.8 mm). Leaf delay stages fell from 734 to 480, since the placement
differed; why the placement changed that much was not traced. A scan order
fitted to the tree's delays after it is built remains the step with the
larger promise; it was not tried.

