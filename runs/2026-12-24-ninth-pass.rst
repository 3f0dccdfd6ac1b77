====================================================================================
Run record: ninth pass, causes of the electrical and antenna misses, and release 1.1
====================================================================================

1 Causes found on the release 1.0 run
=====================================

Release 1.0 (the clean run of a10a1a2, eighth-pass record) left three
sign-off classes open besides the mutants: electrical (slew on 320 pins at
ss, capacitance on 4 pins, one scan input without a port buffer), one
antenna net, and an ECO round that was undone. Its databases were read
again this session; nothing below changed them.

1.1 A constant gate that repair skips
-------------------------------------

The worst slew, 2.444 ns at ``u_weights_1_p0_mux/_291_/A``, is the output
net of a nand2_1 745 um away. On the placed database after the flow's
repair (3_4_place_resized.odb), with placement parasitics at ss, the net
already read 2.05 ns; a second ``repair_design`` on that database found
nothing to repair (0 nets), and ``report_checks -through`` the pin found no
path. The gate's B input is tied low by a ``conb_1``: the request of the
tree sequencer, which never writes, is a constant in the port selection
multiplexer (``port_mux``), and synthesis kept the multiplexer's module
boundary, so the constant was not folded. The output of the nand2_1 is
then a constant, which the resizer skips, while the slew check still
counts it. After the flow's repair at placement 12 pins still missed on
that estimate, all in the port 0 selection of ``weights_0`` and
``weights_1``, and the second repair found none of them to repair.

1.2 SRAM top edges 0.8 um into a gcell row
------------------------------------------

The capacitance misses were read-data pins on the top edge of
``weights_1``: dout1[21] carried 162.9 fF against 27.56 fF. Its net ran
from the met4 pin down to met1, 280 um west along the macro's top edge to
the macro's corner, up, and 195 um back east on met3 to a buffer 84 um
from the pin. The macro's top lies at 1422.2 um, 0.8 um into the gcell row
from 1421.4 to 1428.3 um (the gcells are 6.9 um squares from the die's
origin). Global route's congestion report on that row::

  violation type: Vertical congestion
      srcs: net:u_weights_1/p1_rdata_raw[19]
      comment: capacity:0 usage:1 overflow:1
      bbox = (1159.2000, 1421.4000) - (1166.1000, 1428.3000) on Layer -

There is no vertical capacity out of that row over the macro, so the router
either overflows by the one track that it adds for a pin's access, or runs
the net along the row to the macro's end. Scratch global routes of the
release run's clock-tree database (4_cts.odb) with every macro moved in y,
the flow's layer reserve, no repair and 4 to 7 threads, gave:

==========================================  ==============  ==============  ==============
Macro top edge above a multiple of 6.9 um   0.8 (as built)  0.0             6.1
==========================================  ==============  ==============  ==============
Global-route wire, all nets (mm)            3,559.6         3,534.6         3,536.4
Wire on nets with a macro pin (mm)          49.3            29.5            30.7
Nets with a macro pin over 300 um           41              9               9
``u_weights_1/p1_rdata_raw[21]`` (um)       662             28              28
Overflow (edges)                            0               0               0
==========================================  ==============  ==============  ==============

With the top on the pitch the read-data nets go straight up. The overflow
that the flow's global route kept at these rows came after its repair's
incremental reroutes; the raw routes above have none in every case, so
overflow does not tell the three apart, and the second-pass record's trial
of a shifted grid origin, judged by overflow alone, missed this.

1.3 Long buffer-to-buffer nets and their diodes
-----------------------------------------------

233 of the 320 slew misses were the pins of antenna diodes. The antenna
rounds hung 20 to 55 diodes each on two-pin nets of 500 to 1,000 um
between buffers (``u_weights_0/net7901``, 1,013 um and 33 diodes;
``u_parents/net7753``, 768 um and 55), and the diodes' load took nets that
met 1.0 ns on the estimate to 1.0 to 1.5 ns routed. The flow's
``repair_design`` had no wire-length limit and no margin under the limits.
A scratch ``repair_design`` on the release run's placed database (3_4,
placement parasitics, ss only, one thread) with a wire-length limit gave:

=====================  ==============  ==============  ==============
Limit                  none (flow)     500 um          350 um
=====================  ==============  ==============  ==============
Nets split             --              623             1,214
Buffers added          --              747             1,680
Worst setup (ns)       -0.51           -0.51           -0.73
=====================  ==============  ==============  ==============

The setup figures are with ideal clocks before the tree, as at that step
of the flow. The resizer warns that its own repeater spacing here is
3,013 um (RSZ-0065).

1.4 The ECO round's new nets
----------------------------

The ECO round read the extracted parasitics and nothing else, so the
resizer took wire-load models for the nets it added (EST-0027). Three of
its 20 new buffers drove 0.20 to 0.23 pF against 0.18 once routed, and they
made the round's capacitance count rise from 4 to 7; two of them drive
the input buffers at ``weights_1`` addr0 pins, at 1.7 to 1.9 ns of slew.
The four read-data pins of 1.2 kept their misses through the round.

A scratch ECO round on the release run's routed database (``make run`` of
the flow with a script that loads 5_2_eco_before.odb and calls the round)
with placement estimates ahead of the extracted parasitics no longer
warned EST-0027, and repaired the same 55 cells and 20 buffers. Its
detailed route stopped on DRT-1231 (a pin without an access point, on a
net the round had not touched), which the round handles by undoing itself.
In the flow the round runs in the detailed-route session, whose pin access
it shares; the fourth-pass record found the same difference for the
antenna rounds, so the scratch route says nothing about the flow's.

1.5 Scan input port buffer
--------------------------

The flow buffers ports ahead of global placement, and scan_stitch.tcl
connects the scan inputs after it, so nothing buffered them. In the
sixth pass a hold buffer on the shift path stood in for the port buffer
of scan_in[0]; in release 1.0 there was none.

2 Changes (450d2e7, 46997ab)
============================

- ``flow/synth_memories.tcl``: the 15 ``port_mux`` instances are
  dissolved into the top level before synthesis, so that constant requests
  fold; every other module keeps its hierarchy. A scratch synthesis gave
  the multiplexers 1,120 cells in the top level against 1,350 as modules
  (the flow script's comment says 1,580, which is wrong).
- ``flow/floorplan.tcl``: macro top edges on a multiple of 6.9 um (offset
  0.0, was 0.8). ``scripts/check_floorplan.py`` checks the new offset, and
  the specification (section 7.3) says why the plan's offset was left.
- ``flow/repair_cells.tcl``: every ``repair_design`` of the flow, the ECO
  round's included, leaves no wire over 500 um. ``flow/layout.mk``:
  ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 for the flow's own repair at
  placement and global route.
- ``flow/scan_stitch.tcl``: each scan input gets a buf_4 at its pin.
- ``flow/eco_repair.tcl``: placement estimates ahead of the extracted
  parasitics.
- ``flow/route_overflow.tcl``: a scratch global route with the tops on the
  pitch (from the same clock-tree database, the stock global route, no
  repair) ended with no congestion, and the router then writes no report,
  on which the check stopped (seen in a scratch clone at 46997ab's parent).
  With no report, the check now counts the usage against the capacity of
  every gcell that the router stored in the database (FLW-0929). It failed
  on the release run's global-route database with the report withheld
  (24 gcells over), and passed on the scratch route with the tops on the
  pitch (521 by 347 gcells within capacity).

3 Pass of 46997ab
=================

``make signoff JOBS=14`` in a clean clone of 46997ab with an empty home
folder (started 21:53; a first clone of 450d2e7 had been stopped in
synthesis for the overflow check of section 2). The figures are the flow's
log lines.

- Synthesis: 47,270 cells (sign-off ``size``). Placement repair split 682
  long wires and inserted 1,842 buffers in 731 nets.
- Clock tree: 696 leaf gates; setup +0.11 ns and hold +0.15 ns after the
  step's repair.
- Global route: no overflow (FLW-0961 on the gcell count); 3,547 mm of
  wire. Its repair_design split 301 long wires with 513 buffers, after which
  setup was -1.119 ns, and setup repair on the worst 5% of endpoints ended at
  -0.291 ns, all on ``u_aggregation/similarity_4``. The antenna repair found
  614 violations, put in 538 layer jumpers and left 8 (release 1.0: 835
  found, 26 left).
- Detailed route converged to 0 violations; the antenna rounds went from
  46 nets to 4, 1 and none in three rounds.
- Before the ECO round: setup -0.032 ns at ss, hold +0.088 ns at ff, 3 slew
  and 0 capacitance violations (FLW 980, 981; release 1.0: 271 and 4).
- The ECO round's repair_design, under the 500 um wire limit, inserted 55
  buffers in long routed nets, and the round's incremental global route
  stopped on one of them::

    [ERROR GRT-0029] Pin wire13915/X does not have geometries below the max routing layer (met4).

  The error ended the routing step, so the run stopped at 22:53.

A scratch timing of its global-route database (the flow SDC, the stock
global route again, global-route parasitics) put the five failing
endpoints on one path family: from the read-data register of ``weights_0``
through the port-1 selection and the aggregation engine's similarity
lookup, placed in the west strip by the similarity table, to
``similarity_4``, with repeaters every 300 to 480 um along about 4 mm.

Its routed database before the ECO round was then taken through fill, the
final step and ``make signoff`` by hand (the ORFS steps ``do-5_3_fillcell
do-5_route``, then ``make signoff JOBS=14``), as a scratch check of what
sign-off would say, not a pass of record: SIGNOFF FAIL, 24 checks passed;
setup -0.136 ns in ``aged`` at ss (3 endpoints, ``u_tile_control/
traverse_buffer`` to ``u_aggregation/similarity_4[5]``); electrical 3 pins
at 1.015 ns of slew at ss, no capacitance miss, the port-buffer item
passed; antenna failed only because nothing failed under its pending row;
routing, LVS, DRC, IR drop and the rest passed.

Two changes followed: the wire limit went to 1,000 um (86e64d3), and the
ECO round splits no long wire and is undone on any error inside it
(1b34758).

4 Run of 1b34758
================

``make signoff JOBS=14`` in a clean clone of 86e64d3 was stopped in
placement and started again in a clean clone of 1b34758 (22:55), so that
the run is of the one commit.

- Placement repair split 172 long wires and inserted 1,213 buffers in 394
  nets. Clock tree: 696 leaf gates, setup +0.10 ns, hold +0.15 ns.
- Global route: no overflow; 3,529 mm of wire; after its repair setup was
  +0.093 ns. Antenna repair: 716 found, 629 jumpers in 497 nets.
- Detailed route converged to 0 violations, and the antenna rounds left no
  net over the ratio after two rounds (65, then 4).
- Before the ECO round: setup +0.157 ns at ss, hold +0.071 ns at ff, 0 slew
  and 0 capacitance violations, so the round did not run (FLW 982). The
  routing step took 18 minutes, and the flow 45 minutes to the final
  database.
- Own checks: clk_core skew 0.747 ns at ss (open), 0.376 at tt, 0.253 at
  ff; insertion 3.239, 1.818 and 1.246 ns for clk_core and 1.358, 0.792
  and 0.553 ns for clk_reg; clock-net transition 0.499 ns at ss; 976 of 977
  and 8 of 9 trunk nets on the rule, 2,111 and 47 runs off met3 and met4;
  scan shift, four-state on the final netlist and the floorplan check pass;
  up-pass landing 0 of 12 (11 to 46 cycles).

Sign-off of this run named the pending list of 1b34758, which still held
the rows of release 1.0 for antenna and electrical, and both checks failed
only on them::

  FAIL  antenna      1 of 2 items passed, 222 s
          fail pending/*: nothing fails under the pending row sawatch_dpu:antenna:*: remove the row
  FAIL  electrical   28 of 29 items passed, 245 s
          fail pending/*: nothing fails under the pending row sawatch_dpu:electrical:*: remove the row
  SIGNOFF FAIL sawatch_dpu (not signed off): 25 passed; failed: antenna, electrical; open: mutants; ...

Under those rows nothing fails: no net breaks an antenna rule, no pin is
over the slew, capacitance or fanout limit in any mode or corner, and every
port is buffered. The worst slew at ss is 0.979 ns, on the diode
``ANTENNA_507``, so that margin is thin. Setup passes in every mode,
+0.125 ns in ``aged`` at ss on the union-find hop from ``u_parents`` dout0[30]
to ``u_union_find/node_q[0][8]``, and +0.371 ns in ``func``; hold is
+0.072 ns at ff. Power is 138.3 mW and the IR drop 0.59% on VDD. The
``similarity_4`` paths of section 3 are no longer among the worst.

The pending list was brought up to date from this run (3ab88d6: the
antenna and electrical rows removed, the own-check figures of this run in
their rows) and the release run of that commit was started at 23:48,
before this run's sign-off had ended. At that time the rows' removal rested
on this run's own figures before the ECO round (no slew, capacitance or
antenna miss) and on the scratch sign-off of section 3; the sign-off above
confirmed it at 00:10.

5 Release run of 3ab88d6 (release 1.1)
======================================

``make signoff JOBS=14`` ran in a clean clone of 3ab88d6 with an empty home
folder, from 23:48. 3ab88d6 is 1b34758 with the pending list brought up to
date, so the flow repeated the run of 1b34758: the synthesis report is
equal, the final DEF is equal byte for byte, and the own clock checks print
the same lines. The flow took 45 minutes to the final database.

Sign-off gave::

  SIGNOFF OPEN sawatch_dpu (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Antenna (no net over a rule) and electrical (no slew, capacitance or
fanout miss in any mode or corner, every port buffered) pass, as do
routing, LVS, DRC, parasitics, IR drop (0.59% on VDD, 0.47% on VSS at
138.3 mW), the RTL match, gate-level simulation and every other check;
setup is +0.125 ns in ``aged`` at ss and +0.371 ns in ``func``, and hold
+0.072 ns at ff. The make target ends with an error, because the own checks
``clock-checks`` and ``landing`` miss as listed; the sign-off run still
ran in full. ``signoff run --release`` was not run, since the mutation
score is open.

The report excerpts (check items, DRC and LVS, worst paths) are in
runs/2026-12-24-release-1.1-excerpts.txt, written by
``scripts/report_excerpts.py``, and the figures of sign-off in
runs/signoff.csv. The layout picture of the README is drawn from this
run's GDS, and equals the one drawn from the GDS of 1b34758.

``make views views-compare handoff-figures`` ran on the build of 1b34758,
whose final database this run repeats. The LEF matches the GDS (151 signal
pins and 178 supply pin shapes); the Liberty models at ss (aged) and ff
(func) match the routed design within 0.01 ps on every arc, against
limits of 2 and 10 ps. The tables of the integration datasheet and the
results document come from that run.

A CI dry run (``.ci/run`` in a fresh clone of 425b30a, empty home folder)
passed with exit status 0 in about 26 minutes. 425b30a differs from 3ab88d6
in one comment of ``flow/synth_memories.tcl``.

6 Misses left and what was not checked
======================================

- Mutants: 25 of 30 (bar 26), the five survivors of the mutation record.
- Own checks: clk_core skew 0.747 ns at ss against 0.6; the two clock port
  stubs on the default rule and 2,111 and 47 short runs off met3 and met4;
  up-pass landing 11 to 46 cycles against 8; accuracy 0.671 against 0.25.
  Their rows in the pending list give the causes.
- Thin margins: the worst slew at ss is 0.979 ns (limit 1.0) on an antenna
  diode, and hold is +0.072 ns at ff.
- The ECO round did not run in the pass of record, since nothing missed.
  Its undo on an error inside the round (1b34758) has not been seen to
  run in a flow; only its Tcl was checked to parse. The scratch ECO round of
  section 1.4 stopped on DRT-1231 in a session of its own, so the round's
  placement estimates have not been seen through a reroute either.
- The trials of section 1.2 judged the top-edge offset by raw global route
  only; the flow's own global route of the pass of record then ended with no
  overflow at all.
