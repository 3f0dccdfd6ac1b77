=========================================================
Run record: fourth pass, trunk-net opens, ECO, fifth pass
=========================================================

1 Fourth pass: the first whole sign-off run
============================================

``make signoff`` ran in a new clone of d7232ce with an empty home folder,
on eight threads, from 23:31 on 2026-12-23. This machine ran the flow far
faster than the one of the earlier passes: GDS was written at 00:31 and
the sign-off verdict at about 01:03.

====================  ============  ================================================
Stage                 Time          Result
====================  ============  ================================================
Synthesis             0:38          47,084 cells (sign-off ``size``)
Floorplan, placement  7 min         see section 3 for the outline it used
Clock tree            3 min         the same tree as the third pass (section 5)
Global route          8 min         16 one-net edges at SRAM top edges, none
                                    elsewhere; worst setup +0.05 ns with the flow
                                    SDC after repair, TNS 0; 171 hold buffers;
                                    2,105 diodes, 2 nets over the 30% margin
Detailed route        19 min        0 violations; the two markers at the
                                    clk_core pin of the earlier passes are gone
                                    (port nets on the default rule, d75bf55)
Antenna stage         about 16 min  76, 14, 1 and 1 nets over before rounds 1 to
                                    4; none after round 4
Final report, GDS     about 4 min
Own checks            about 8 min   floorplan, scan shift and four-state pass;
                                    clock checks fail (below)
Sign-off              20 min        ``drc`` 1,203 s of it
====================  ============  ================================================

Own clock checks on the final database, parasitics by OpenRCX with the
flow's rules:

=========================  ===========  ===========  ===========
Figure                     ss           tt           ff
=========================  ===========  ===========  ===========
clk_core skew (0.6 ns)     1.511        0.843        0.615
clk_core insertion (3.5)   4.172        2.368        1.664
clk_reg insertion (3.5)    3.763        2.088        1.410
clk_core transition (0.6)  0.482        0.369        0.324
=========================  ===========  ===========  ===========

The trunk rule check names the clk_core and clk_reg port stubs (1,045 of
1,046 and 19 of 20 trunk nets carry the rule), as expected since d75bf55.
The trunk layers check counts 2,742 short runs off met3 and met4 on
clk_core.

The verdict was SIGNOFF FAIL:

=============  ==========  ==================================================
Check          Items       What failed
=============  ==========  ==================================================
routing        4 of 7      145 trunk nets open; 200 met3 and 126 met4
                           minimum-area markers, all on trunk nets
lvs            10 of 11    the same 145 nets in pieces
drc            3 of 5      m3.6 (200) and m4.4a (126), the same pieces
parasitics     0 of 3      145 nets with partial parasitics, the same nets
slack          65 of 73    setup -0.406 ns in ``aged`` at ss (19 endpoints,
                           the union-find write data); hold -0.067 ns at ff
                           and -0.047 at tt (scan data between the two
                           ``sums`` memories' read registers); removal in
                           ``shift`` now passes
electrical     10 of 28    slew up to 2.82 ns at ss on a weights_0 read-port
                           multiplexer net (184 pins), capacitance up to 177
                           fF on weights_1 ``dout1`` pins (13)
rtl, antenna,  1 short     nothing failed under their pending rows any more:
clocks         each        the rows are to be removed
mutants        1 of 2      25 of 30, as before (open)
=============  ==========  ==================================================

Passed: design, size, structure, equiv, bench, crossings, coverage, grid,
placement, gatesim (24 of 24), power, macros, corners, exceptions,
constrained, sdc, ir and goals. The sign-off figures of this run are in
runs/signoff.csv as the run wrote them.

2 The open trunk nets
=====================

The open nets all carry the clock trunk rule (twice the width and
spacing). The sign-off ``routing`` check was run alone (``--only
routing``, scratch configurations pointing at other databases) on the
databases of the pass:

======================================  ======================================
Database                                ``routing``
======================================  ======================================
after detailed route (5_2_route_drt)    PASS, 6 of 6
after the antenna stage (5_2_route)     FAIL: the same 145 opens, 326 pieces
one antenna round in a new session on   FAIL: 155 trunk nets open, 342
the detailed-route database             pieces under minimum area, 1 spacing
the same, with every trunk net's wires  the router stopped: DRT-1231, a clock
destroyed before the round              buffer pin without an access point
the same, with the trunk rule taken     FAIL: 6 trunk nets open, 8 pieces
off during the round and put back
======================================  ======================================

A wire dump of one of them (clk_reg_delay_net_011478) shows the cause: the
router had rerouted a short piece of it near a new diode, and the met3
segment from there to the via to met4, 52 um long, is missing from the
database it wrote. The detailed route of a new session reads the trunk
nets' wires back from the database; the first pass, whose antenna rounds
ran in the session of the detailed route (the stock step), had no open
net. The antenna rounds therefore move back into that session, as a hook
after the detailed route (flow/route_session.tcl, 8e36904), still writing
the database after each round.

3 The outline
=============

The floorplan log of the fourth pass reads ``Outline: W 3606.40 um, H
2404.48 um``: flow/outline.tcl computes the outline from the netlist, and
since synthesis maps arrays to flip-flops (e264a37, 376 cells more) the
computed outline is two rows taller than the frozen one (W 3599.50, H
2399.04, specification section 7.1). Every pass from the placement trial
place-t4 on used the larger outline; the table of runs said otherwise and
is corrected. The flow now takes the frozen W and H (flow/layout.mk) and
stops if the netlist fills them outside 46% by more than one point; it
fills them at 46.1%.

4 ECO on the routed design
==========================

An ECO stage was written (9db1cbd) and tried on the flow's gcd example,
then on the fourth pass's routed database.

On gcd with a tightened clock, the first tries stopped in turn with
RSZ-0074 (rebuffering needs global routes that a detailed-routed design
does not have in memory), a segmentation fault in OpenSTA's fanout count,
DPL-0036 (gcd is 94% full once its fillers are out), and DRT-1010
(non-orthogonal wires): extraction in the same session orders the wires,
and the router then misreads them. The working form extracts in a session
of its own and reads the SPEF files, repairs setup by sizing and pin swaps
only, and legalizes with the unchanged cells locked. On gcd with a forced
hold margin of 0.5 ns it inserted 8 hold buffers, routed clean, and took
fast-corner hold from 0.365 to 0.507 ns.

On the fourth pass's routed database, extracted with the kit's maximum and
minimum rules and timed in the flow SDC:

=====================================  =================
Figure                                 Before the ECO
=====================================  =================
Worst setup, slow corner               -0.410 ns
Worst hold, fast corner                -0.056 ns
Slew and capacitance violations        137 and 13
=====================================  =================

repair_design resized 96 cells and inserted 142 buffers on 78 nets, setup
repair resized 3 cells (the repair's own figure +0.083 ns), and hold
repair inserted 6 buffers. The detailed route then stopped with DRT-0206
on 123 trunk nets: the broken nets of section 2, which it had read from
the database. The ECO round now runs in the routing session after the
antenna rounds (flow/eco_repair.tcl), with the extraction in a child
openroad (flow/eco.tcl).

5 Clock gate cloning, a trial not kept
======================================

The latest clk_core registers at ss (u_sums_0 read-data registers, 5.3 ns
with placement parasitics) sit behind a clock gate whose subtree had three
levels and two wire repeaters. A hook before the tree builder was tried
that clones each clock gate into one copy for each group of at most 16
registers within 80 um (89 gates into 604 copies), on the fourth pass's
placement. With placement parasitics at ss:

=========================  ===========  ===========
Figure                     d7232ce      cloned
=========================  ===========  ===========
clk_core skew              1.581 ns     1.447 ns
clk_core insertion         5.329 ns     5.111 ns
Worst setup, func          0.873 ns     0.715 ns
=========================  ===========  ===========

The latest registers then sat behind ten tree levels and three wire
repeaters: the depth comes from the tree's reach across the die, not from
the gates. The gain does not bring either figure near its target, so the
change was not kept. This is the fourth approach to the clock targets
after the stock builder, the leaf balancing and the far-branch repeaters;
they stay listed with their best figures.

6 Fifth pass
============

``make signoff`` ran in a new clone of 8e36904 with an empty home folder,
on eight threads, from 01:13. A scratch copy of the fourth pass's build,
with the routing-session change alone, ran alongside it from the clock
tree on (section 7).

====================  ==========  ==================================================
Stage                 Ends        Result
====================  ==========  ==================================================
Floorplan             01:14       the frozen outline, W 3599.50 um, H 2399.04 um,
                                  46.1% planned
Placement             01:24
Clock tree            01:28       124 gates drive their registers directly, 50 keep
                                  a subtree
Global route          01:37       22 one-net edges at SRAM top edges, none
                                  elsewhere; worst setup -0.14 ns, TNS -0.63 ns
                                  with the flow SDC after repair; 244 hold
                                  buffers; 2,097 diodes, 5 nets over the 30%
                                  margin
Routing session       02:31       detailed route 0 violations; antenna rounds 69,
                                  5, then none; ECO round (below); 0 violations
Final report, GDS     02:34
Own checks, sign-off  03:05       first sign-off run ended
====================  ==========  ==================================================

The ECO round, with the flow SDC, extracted with the kit's maximum and
minimum rules:

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Worst setup, slow corner               +0.135 ns   +0.046 ns
Worst hold, fast corner                +0.082 ns   +0.081 ns
Slew violations                        235         51
Capacitance violations                 13          16
=====================================  ==========  ==========

repair_design resized 94 cells and inserted 91 buffers on 88 nets; the
round changed 185 cells in all, and the legalization's placement check
named one padding miss, at the tie cell u_weights_0_p0_mux/_281__122, which
must keep a site free on each side (npc.2). One antenna round
followed.

Own checks on the final database: the floorplan check and the scan shift
simulation pass. The four-state check fails: scan_out[2] is unknown from
five core cycles after reset release. Scan chain 2 ends on
u_aggregation/stage[126], a flop with a reset whose input follows
stage[96], also reset, whose own input is unknown after reset; the
stitch rule (end each chain on a flop with a reset) does not keep
scan_out known. The fourth pass's chains ended elsewhere and its check
passed. Own clock checks (OpenRCX, flow rules):

=========================  ===========  ===========  ===========
Figure                     ss           tt           ff
=========================  ===========  ===========  ===========
clk_core skew (0.6 ns)     1.136        0.644        0.436
clk_core insertion (3.5)   4.369        2.518        1.737
clk_reg insertion (3.5)    3.908        2.174        1.470
clk_core transition (0.6)  0.536        0.376        0.320
=========================  ===========  ===========  ===========

The first sign-off run of the pass read the pending list of the fourth
pass:

=============  ==========  ==================================================
Check          Items       Result
=============  ==========  ==================================================
routing        6 of 6      PASS: no open net, no marker
lvs            11 of 11    PASS
parasitics     3 of 3      PASS
slack          66 of 73    setup met in every mode and corner; hold in
                           ``shift`` -0.297 ns at ss (252 endpoints) on the
                           crossing from loaded_table to working_table;
                           removal in ``shift`` -0.099 ns at ss; the setup
                           row was no longer needed
electrical     10 of 28    slew up to 4.50 ns at ss on SRAM inputs (55
                           pins), capacitance up to 203 fF on buffers of the
                           ECO round (16 pins)
clocks         22 of 24    port register skew 0.777 ns at ss, 1 of 147
antenna, rtl   1 short     nothing failed under their rows any more
mutants        1 of 2      25 of 30 (open)
=============  ==========  ==================================================

Why the flow did not repair the shift hold: flow.sdc keeps hold checks on
the crossings, and timing the final database with it alone shows the path
at -0.139 ns at ss (nominal extraction, no OCV derate). But the stage SDC
that the flow writes after the floorplan (2_1_floorplan.sdc) and every
later one carry a ``set_false_path -hold`` on each crossing, which
1_synth.sdc does not. A round trip of flow.sdc through write_sdc alone adds
none. The floorplan hook flow/scan_replace.tcl sources
constraints/crossings.tcl again after the flop swap, inside a hook where
``hold_crossings`` is not set, and that adds them; every later stage reads
them, and clock_tree.tcl's second reading of flow.sdc only adds to them.
The fix (set ``hold_crossings`` there) changes the floorplan stage, so the
whole flow would run again; it is not made.

The ECO round's capacitance misses are its own buffers: repair_design
buffered long nets against wire lengths that the incremental global route
of a routed design did not show it. In the scratch run of section 7 the
same round took setup from -0.125 to -2.866 ns through one such buffer (a
clkbuf_1 driving 234 fF). A guard that undoes a round which worsens any
figure, and keeps the weakest buffers out of it, was written but not run,
so it is not in the flow.

The pending list was then brought to these results (c631007), and
``make signoff`` was run again in the same clone after pulling that
commit: every flow stage was up to date, so only the own checks and the
sign-off command ran. The own checks gave the same results. The sign-off
verdict was SIGNOFF OPEN, 24 checks passed and mutants, slack, clocks and
electrical open, each failing item under its pending row; drc took 1,202 s
of the 21 minutes. runs/signoff.csv holds the figures this run recorded,
and runs/2026-12-24-fifth-pass-excerpts.txt the excerpts that
scripts/report_excerpts.py wrote from it (check items, DRC and LVS items,
the worst setup path in ``aged`` and hold path in ``shift`` at ss, and the
global-route congestion table).

7 Scratch run of the routing session
====================================

A copy of the fourth pass's build, in a clone of 8e36904 with the
outline files of d7232ce so that the fourth pass's placement stood, ran
the clock tree (the clock settings file had changed), global route and
the new routing session on eight threads beside the fifth pass.

The detailed route ended with 0 violations, and the antenna rounds in the
same session needed four rounds (76, 8, 1 and 1 nets over). The database
written after them passed sign-off's ``routing`` check alone (``--only
routing``, 6 of 6): the trunk nets that the new-session round had broken
stayed whole. The ECO round then found worst setup -0.125 ns at the slow
corner, 143 slew and 13 capacitance violations, changed 240 cells, and
after its reroute and two antenna rounds read setup -2.866 ns: the worst
path ran through a clkbuf_1 that repair_design had put on a read-data net
of the sums_1 memory, with 234 fF of routed load and a 4.3 ns slew
(section 6). This run was for the routing session only; nothing else of
it was kept.

8 Trial of the scan_replace.tcl fix
===================================

A new clone of bd295c6 with one uncommitted line, ``set hold_crossings 1``
ahead of the second reading of constraints/crossings.tcl in
flow/scan_replace.tcl, ran ``make signoff`` on eight threads at the end of
the session. With the crossing hold now visible to the flow, the repair
after the clock tree found 975 endpoints with hold violations and inserted
6 buffers, and worst setup with the flow SDC was -0.76 ns after the tree
and -3.46 ns after global route (TNS -97.3 ns), against -0.14 ns in the
fifth pass. The fix therefore needs more than the one line; the run was
stopped by hand in detailed route, and the line is not in the flow.

9 What was not checked
======================

- The ECO guard of section 6 was written but not run, and the fix to
  scan_replace.tcl was tried only as far as section 8 says.
- The clock gate cloning trial was judged on placement parasitics only.
- The scratch runs of sections 2 and 7 were checked with ``routing``
  alone.
