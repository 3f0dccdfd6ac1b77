================================================================
Run record: ninth pass, causes of the electrical and antenna misses
================================================================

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
  the multiplexers 1,120 cells in the top level against 1,580 as modules.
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

3 Full pass
===========

RELEASE_PLACEHOLDER
