================================================
Run record: second pass routed, and third pass
================================================

1 Changes
=========

The second pass had stopped in the stock antenna repair after global route
(runs/2026-12-23-second-pass.rst, section 6). Three changes followed, each
made after a run stopped or a check failed.

=========  ================================================  ==============================================
Commit     Cause                                             Change
=========  ================================================  ==============================================
673dee1    The stock antenna round after global route        The stock round is skipped; the own round
           rerouted without the allowance for the one-net    (30% margin) runs ``repair_antennas`` with
           overflow at SRAM top-edge pins and stopped with   ``-allow_congestion``; the trunk rule goes back
           GRT-0232 after 227 diodes                         on after the repair, which drops it (GRT-0273)
98ac5c3    Clock transition 0.671 ns at ss (limit 0.6) on    A net that can neither be upsized nor split
           a trunk net whose split leaf driver had moved     gets a repeater half-way to its loads over
           next to the far weights_0 SRAM clock pin, a       300 um away; each slew round after
           wire of about 1,000 um                            legalization starts from fresh parasitics
                                                             and timing; nets still over the leaf and
                                                             trunk targets are named in the log
a8910ef    The stock antenna rounds after detailed route     The rounds run in a stage of their own,
           stopped with GRT-0183 (heap underflow in the      flow/antenna_rounds.tcl, which writes the
           incremental 3D maze, after 198 diodes), which     database after each completed round and keeps
           threw away the 69-minute detailed route           the last one if a round stops
=========  ================================================  ==============================================

2 Second pass to detailed route
===============================

``make signoff`` ran in a new clone of 673dee1 (eight threads). Synthesis
to the clock tree took 38 minutes. Global route ended as intended::

    [INFO FLW-0961] Global route overflow: 8 edges one net over at SRAM top edges, none elsewhere
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1022383        177173           17.33%             0 /  0 /  0
    met2           1057558        121068           11.45%             0 /  0 /  0
    met3            772952         67194            8.69%             0 /  0 /  0
    met4            528349         15867            3.00%             0 /  0 /  0

The repair on global-route parasitics ended at +0.06 ns worst setup slack
at ss in the flow SDC. The own antenna round inserted 2,015 diodes over
five iterations (1,487, 334, 112, 60, 22) and left two nets over the ratio
with its 30% margin.

Detailed route took 4,121 s and ended after 64 iterations with two
markers, both on the clk_core port net::

    violation type: Metal Spacing
        srcs: obstruction: ... net:clk_core
        bbox = (2163.6800, 1219.9600) - (2163.8400, 1220.5600) on Layer met3

The port net carries the trunk rule (twice the width and spacing), and its
pin lies on the notch's edge beside the notch's routing obstructions. The
doubled spacing is the router's rule for this net, not the kit's; whether
the kit's deck marks it is for the ``drc`` check to show. It is not changed
yet: moving the pin or leaving the port net on the default rule changes the
floorplan or the trunk, and the third pass had already started.

Then the stock antenna step found 83 violations on the routed nets,
inserted 198 diodes, and stopped::

    [INFO GRT-0015] Inserted 198 diodes.
    [ERROR GRT-0183] Net net1763: heap underflow during 3D maze routing.

net1763 is an SRAM read-data net (order, dout1 bit 23, from its output
buffer to the capture flip-flop, 490 um). The same error is reported to
OpenROAD as "Underflow error after antenna repair" (issue 10273). A scratch
run of the same database at seven threads stopped at the same net.

The new stage (a8910ef) was tried on the routed database of the first
pass, which had two nets over: round 1 inserted 12 diodes, rerouted and
wrote the database; the run was then stopped by hand. With an injected
GRT-0183 in ``repair_antennas`` the stage logged::

    [WARNING FLW-0963] Antenna round 1 stopped: [ERROR GRT-0183] Net net1763: heap underflow
    during 3D maze routing (injected). The database of round 0 stands, with 2 nets over the ratio.

and left the database it had read, with its done file.

3 Clock leaf trials
===================

The clock tree of the second pass was rebuilt alone on its placement in
scratch folders (four threads, so the tree is not the same as the one an
eight-thread run builds). The own clock check ran on each with placement
parasitics.

=====================================  ==========  ==========  ==========
Figure at ss                           0aa213d     98ac5c3
                                                   first try
=====================================  ==========  ==========  ==========
clk_core skew (ns)                     1.742       1.672       1.581
clk_core insertion (ns)                5.413       5.362       5.329
Clock transition (ns), limit 0.6       0.671       0.672       0.476
Worst setup, func (ns)                 0.728       0.751       0.873
=====================================  ==========  ==========  ==========

The first try of the repeater did not reach the net. A copy of the step
with the slew at that pin printed between rounds showed the round after
legalization seeing 0.67 ns there once the parasitics were estimated a
second time; the committed step therefore estimates and updates timing
before each later round. The step still names 15 nets over its own targets
(0.18 ns at register pins, 0.45 ns at tree-cell inputs), none over 0.6 ns.

4 Third pass
============

``make signoff`` in a new clone of a8910ef (eight threads), started at
18:14. Synthesis to the clock tree took 40 minutes; the tree step gave the
same log and the same own clock check figures as the 98ac5c3 trial in
section 3 (transition 0.476 ns at ss, skew 1.581 ns).

Global route ended with 10 one-net edges at SRAM top-edge pins and no
other overflow, +0.02 ns worst setup at ss in the flow SDC after repair,
and the hold margin of 0.15 ns met. The own antenna round inserted 2,205
diodes (1,324, 445, 218, 118, 100) and left five nets over with its
margin. Detailed route took 65 minutes and left the same two markers at
the clk_core pin as the second pass.

The antenna stage ran all five rounds without an error:

=====  ==================  ===============
Round  Nets over before    Diodes inserted
=====  ==================  ===============
1      83                  192
2      17                  61
3      3                   33
4      1                   11
5      1                   11
=====  ==================  ===============

One net stayed over the ratio after the fifth round.

The final stage then stopped::

    [WARNING ODB-0395] cannot order clk_reg
    [WARNING RCX-0114] Net 52167 clk_reg does not start from an iterm or a bterm.
    [ERROR STA-1670] build/flow/results/sky130hd/sawatch_dpu/base/6_final.spef line 2567686, syntax error

The SPEF's entry for clk_reg had an empty connection section. The wire of
the clk_reg port net, read back from the database, holds a met3 path of a
single point at the pin, then the via to met2 and the stub to the first
delay buffer 12.6 um in: the met3 segment from the pin to that via is
missing, so the port is open in the layout. The net carried the trunk rule
(0.6 um width on met3) from a pin 0.3 um wide. The clk_core port net, with
the same rule, holds the two spacing markers. Commit 8ba7761 adds a stage
after fill, flow/port_nets.tcl, that takes the rule off both port nets,
destroys their wires and routes them again incrementally. The clone was
moved to 8ba7761 and ``make signoff`` resumed there; the stamps of every
earlier stage were unchanged, so only the new stage ran. It stopped in the
router::

    Error: checkConnectivity break, net clknet_2_1__leaf_clk_reg
    [ERROR DRT-0206] checkConnectivity error.

on 122 clock nets, all with the trunk rule, which the stage had not
touched. A second try in the same clone, with the incremental global route
taken out of the stage (an uncommitted edit, so that only the two wires
were destroyed and the stored guides led the router), stopped the same
way. The stage was dropped (0218905), and the cause is removed where it
starts instead: the clock tree stage and the trunk rule after global route
leave the two port nets on the default rule (d75bf55). That changes the
clock tree stage, so the next pass starts there. It has not been run.

5 Results and what was not checked
==================================

No GDS and no sign-off run came from the second or the third pass. Their
figures end at detailed route and the antenna rounds:

=============================  ======================  ======================
Figure                         second pass (673dee1)   third pass (a8910ef)
=============================  ======================  ======================
Setup at ss, flow SDC, after   +0.06 ns                +0.02 ns
repair on global-route
parasitics
Overflow after global route    8 edges, SRAM pins      10 edges, SRAM pins
Diodes at global route         2,015                   2,205
Router markers                 2, clk_core pin         2, clk_core pin
Nets over the antenna ratio    83 (stopped)            1 after five rounds
Clock transition at ss         not measured            0.476 ns (tree,
                                                       placement parasitics)
clk_core skew at ss            not measured            1.581 ns (same)
=============================  ======================  ======================

Not checked on either pass: timing on extracted parasitics, the sign-off
checks, DRC and LVS of a GDS, the own clock, scan and four-state checks on
a final netlist, and whether the router reaches the SRAM top-edge pins
that global route left one net over (it reported no marker there). The
port-net change is not run. The figures of the README and of the pending
list stay those of the first pass.
