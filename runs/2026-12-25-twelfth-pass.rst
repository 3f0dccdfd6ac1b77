==========================================================================
Run record: twelfth pass, running-sum writes, clock wire estimate and 1.3
==========================================================================

1 Up-pass landing: running-sum writes (second attempt)
======================================================

Release 1.2 wrote a group's sum to its parent's word once, from the adder,
after the closing child. Counted from each node's decision, the closing
child landed in 8 cycles and the earlier children of its group 1 or more
cycles later, because their contributions waited in the accumulator for
the closing child. Every child now writes the running sum of its group
after its own addition (`group_write` no longer needs the first-child
flag), so every contribution reaches the parent's word 8 cycles after its
own decision. The closing child's write still carries the whole group.

The landing monitor was changed with it. It used to take the first write
of a parent's word after the closing child's read as the landing of the
whole group. It now takes the k-th write of a parent's word in a pass as
the landing of the k-th child to arrive, clears its group counts at the
start of every pass, and judges two counts for every node: from the macro's
read of the order word, as before, and from the node's decision, which the
testbench samples inside the aggregation engine for this build only. A run
fails on a miss in either count. The first version of the new monitor did
not clear its counts when a pass started with nothing outstanding, and
credited children to writes of the previous pass (landings of 0 to 3
cycles from the decision in the workload run); the clear at each pass
fixed it.

`make landing`, 12 bench runs on the RTL:

===========================================  ===================  ===================
Landing, cycles                              Release 1.2 RTL      Running-sum writes
===========================================  ===================  ===================
From the decision, every node                up to 2,363 (1)      8 to 8, 0 misses
From the order word read, every node         11 to 46             11 to 46
Runs passing                                 0 of 12              0 of 12
Cycles per tile, workload run                7,277                7,280
Slowest workload tile                        7,439                7,450
===========================================  ===================  ===================

(1) The new monitor judges a design that writes the group sum once as late
for every child of a group of two or more: the later children are credited
only to the parent's own result write. This is the check failing on a bad
input, and not a measure of the earlier design, whose children landed up
to 10 cycles after their decisions on the short tile of its own
measurement.

The count from the order word read is unchanged, since it is set by the
read-ahead queue and the hazard stalls in front of the decision. This is
the second attempt on the class. The specification (section 5.3) now gives
the architecture that the count from the read would need: no read-ahead,
the decision and the addresses of the own reads taken from the raw order
data in the cycle after the read, a stalled node read again, and each word
read once for each entry. It was not built.

A review of the changed section read only the requirements and the
specification and found nine cases (Design review, section 5). The
specification took seven of them. The two that remain are the bank bound,
where a tile of two-pixel vertical stripes puts 1,520 port-0 writes on
`sums_0` in one pass (count on the reference model's tree), and the
monitor's blindness to the written data. A probe in a scratch build of the
landing check counted 86 to 592 cycles a run in which the result queue of
a bank was full and held the decision, so the queue's stall rule is
exercised by every run.

2 Own clock check: extraction by corner
=======================================

The own clock check extracted once with the platform's pattern rules and
timed every corner on that SPEF. It now extracts each corner with the
kit's rules of that corner (max at ss, nom at tt, min at ff), as sign-off
does. On the release 1.2 database the check then reads 0.738 ns of skew at
ss (0.764 before), 0.405 ns at tt and 0.279 ns at ff, and 3.309 ns of
insertion at ss (3.225 before).

3 Clock skew: the wire estimate of the balance (seventh approach)
=================================================================

The tree step balances taps and leaves on placement parasitics. The own
check's arrivals of the 6,838 `clk_core` sinks were dumped at ss from the
clock-tree database of release 1.2 (placement estimate) and from its final
database (kit's max extraction), and compared sink by sink:

==========================================  ==========  =================  =============
Clock wire estimate, clock-tree database     Skew seen   Routed minus       Spread of the
of release 1.2                                           estimate, mean     error
==========================================  ==========  =================  =============
Platform, 0.157 ohm/um, 0.215 fF/um          0.360 ns    -0.200 ns          0.559 ns
0.078 ohm/um, 0.215 fF/um                    0.375 ns    -0.189 ns          0.545 ns
0.078 ohm/um, 0.18 fF/um                     0.448 ns    -0.046 ns          0.459 ns
0.050 ohm/um, 0.18 fF/um                     0.454 ns    -0.042 ns          0.458 ns
0.078 ohm/um, 0.15 fF/um                     0.570 ns    +0.077 ns          0.419 ns
0.157 ohm/um, 0.15 fF/um                     0.553 ns    +0.068 ns          0.419 ns
0.078 ohm/um, 0.12 fF/um                     0.724 ns    +0.201 ns          0.490 ns
==========================================  ==========  =================  =============

The routed skew was 0.738 ns. With the platform's figure the estimate put
the far taps' trunk wire too slow, so the balance saw 0.360 ns and delayed
the wrong leaves; the latest sinks (the order and sums capture gates, the
line buffer of `u_ingest`) moved by less than 0.03 ns in routing, and the
earliest by up to 0.54 ns. The wire capacitance decides the figures and the
resistance hardly does. The global-route estimate of the same tree read
0.520 ns, also short of the routed figure. The tree step now sets clock
wires to 0.16 fF/um before its first balance (flow/clock_tree.tcl).

A scratch run of release 1.2's placement with this change (6 threads, from
the clock tree to detailed routing) balanced 27 taps with 69 stages and
749 early leaves with 759 stages, against 29 taps with 99 and 492 leaves
with 493, and its routed database, before the ECO round, read 0.583 ns of
skew and 3.130 ns of insertion at ss in the own check. The scratch run was
stopped in the ECO round once the release run had started.

4 Full pass of 28dc1b9
======================

`make signoff JOBS=14` from a clean clone of 28dc1b9 (the running-sum
writes and the check's extraction, without the change of section 3) gave
SIGNOFF OPEN with 27 checks passed and only mutants open (25 of 30, the
same five survivors). Setup +0.408 ns in `aged` at ss and +0.665 ns in
`func`, hold +0.082 ns at ff, 47,098 cells from synthesis, 137.7 mW. The
own clock check read 0.710 ns of `clk_core` skew and 3.248 ns of insertion
at ss, 2,029 and 47 trunk runs off met3 and met4; the landing check failed
on the count from the read as in section 1; scan shift, four-state and the
floorplan check passed.

5 Release run of 7143371 (release 1.3)
======================================

`make signoff JOBS=14` from a clean clone of 7143371 with an empty home
folder, 11:45 to 13:00. The tree step balanced 27 taps with 70 stages
toward 2.438 ns and 606 early leaves with 608 stages toward 2.777 ns at ss
(release 1.2: 29 taps with 99, 492 leaves with 493, toward 2.786 and 3.181
ns), and put the trunk rule on 916 clock nets. The ECO round saw 27 slew
misses and no timing miss, repaired them in one round, and was kept.
Sign-off: SIGNOFF OPEN, 27 checks passed, only mutants open (25 of 30, the
same five survivors). The excerpts are in
runs/2026-12-25-release-1.3-excerpts.txt.

======================================  =====================  =====================
Figure                                  Release 1.2 (61e4876)  Release 1.3 (7143371)
======================================  =====================  =====================
Setup, `aged` at ss                     +0.109 ns              +0.148 ns
Setup, `func` at ss                     +0.402 ns              +0.453 ns
Hold, ff                                +0.068 ns              +0.085 ns
Cells after synthesis                   47,270                 47,098
Power at ss                             137.7 mW               138.1 mW
IR drop, VDD                            0.59%                  0.59%
clk_core skew at ss (own check) (1)     0.738 ns               0.562 ns
clk_core skew at tt, ff (own check)     0.405, 0.279 ns        0.300, 0.201 ns
clk_core insertion at ss (own check)    3.309 ns               3.110 ns
Clock-net transition at ss              0.521 ns               0.604 ns
Trunk nets, rule                        820 of 820             905 of 905
Trunk runs off met3 and met4            1,939 and 35           2,264 and 54
Landing from the decision               up to 10 (2)           8 to 8
Landing from the order word read        11 to 46               11 to 46
======================================  =====================  =====================

(1) Release 1.2 measured with the check of section 2 on its database; its
release run reported 0.764 ns with the earlier extraction. (2) On the short
tile of the earlier measurement.

The worst setup path in `aged` at ss is the union-find hop on port 0 of
`parents` (dout0[30] to addr0[3]), +0.148 ns. The skew target is met at
every corner, and the clock-skew item leaves the pending list.

One own check item is new: the clock-net transition at ss reads 0.604 ns
against 0.6 at the CLK pin of `u_order/u_p1_capture_gate/u_cell_copy_1`.
That gate copy sits by the order macro at the south edge, 513 um from the
builder buffer whose net it shares with 14 leaf drivers, and no net of its
depth lies nearer, so the far-leaf step left it there. The sign-off
command's slew check passes. In a session on sign-off's own SPEF with the
functional SDC, OpenSTA reads 0.6055 ns at that pin and still reports no
slew violator under the SDC's clock-path limit of 0.6 ns. Why it leaves the
pin out was not traced.

An attempt was made in a scratch run on release 1.3's placement (6
threads, clock-tree step only): a `clkbuf_16` halfway along the wire of
each far leaf driver that keeps no nearer net. On all 59 such drivers it
added 59 stages, moved the latest leaf and brought 1,739 balancing stages
on 1,203 leaves, which was not taken. Limited to drivers whose estimated
input slew at ss exceeds 0.45 ns it found none, because the placement
estimate reads that pin well under its routed figure. The item stays open
with that attempt.

The global-route estimate of release 1.3's 5_1_grt.odb (the own check's
script in a scratch copy that calls estimate_parasitics -global_routing)
does see the miss: 0.602 ns at ss at the same pin, the worst of 11,330
clock pins. Distance alone does not pick the pin out: 17 leaf drivers of
release 1.3 lie more than 500 um from the cell that drives them, up to 942
um, and only this one misses. A second attempt therefore repaired clock
slews after global routing: a scratch script, sourced at the start of the
antenna step, put a `clkbuf_16` halfway to the farthest load of every clock
net whose global-route estimate exceeds 0.55 ns at ss, then rerouted
incrementally. On release 1.3's clock-tree database (6 threads, global
route to detailed route) it found the one net (0.580 ns in the flow's
estimate) and buffered it. The own check on the routed database, before the
ECO round, then read:

==================================  =====================  ==================
Own check at ss                     Release 1.3            Slew repair at
                                                           global route
==================================  =====================  ==================
Clock-net transition                0.604 ns               0.510 ns
clk_core skew                       0.562 ns               0.763 ns
clk_core insertion                  3.110 ns               3.296 ns
Trunk rule                          905 of 905             906 of 906
==================================  =====================  ==================

The buffer clears the slew but delays the gate copy's seven capture
flip-flops by about 0.19 ns, which makes them the latest sinks, and the
balance that could have offset it had already run in the clock-tree step.
The attempt was not taken, and the scratch run was stopped in its ECO
round. The next attempt is the same repair inside the clock-tree step,
ahead of the early-leaf balance, judged on a trial global route of the
clock nets there, so that the balance takes the stage into account.

6 Open after this pass
======================

- mutants 25 of 30 against 26 (sign-off), the same five survivors;
- clock-net transition 0.604 ns at ss against 0.6 (own check), two
  attempts;
- trunk layers, 2,264 and 54 runs off met3 and met4 (own check), three
  attempts;
- up-pass landing from the order word read, 11 to 46 cycles against 8 (own
  check), two attempts;
- accuracy 0.671 against 0.25, three attempts.
