==========================================
Run record: RTL changes after the freeze
==========================================

1 Changes
=========

Two changes were made to `aggregation` after the RTL freeze, each with a
reason from a review or a failing check. A third, one rounding per stored
value, was examined and not made. The changes are listed below.

=====================================  ============================================  ==========================
Change                                 Reason                                        Specification
=====================================  ============================================  ==========================
Group sum written from the adder       Design review, section 3, case S6: the        5.3
output in the cycle of the closing     group sum landed 9 cycles after its node
child, not from the result register    was read, against the limit of 8
one cycle later
Order queue entries reset              Four-state check of the fifth pass's final    9.1
                                       netlist: ``scan_out[2]`` unknown after reset
One rounding per stored value          Accuracy target of 0.25 missed (section       6.7
(not made)                             6.7)
=====================================  ============================================  ==========================

2 Upward pass landing
=====================

Before the change the sibling loop added the closing child in cycle 7, the
result register took the sum at the end of that cycle, and the write
request was loaded from the result register one cycle later, so the macro
wrote the parent's word at the edge ending cycle 9. The write data register
of each `sums` bank now takes the adder output when the loop holds the
closing child of a group, beside the accumulator and the result register,
and the write address and enable come from the loop stage. The macro
writes at the edge ending cycle 8. Downward writes are unchanged.

A parent decided 8 cycles after its closing child used to take the group
sum from the third history register. Its read request now reaches the macro
one edge after the write, so it reads memory, and the upward hazard select
no longer uses that register (the downward pass still does). The decision
history is one entry shorter (`RECENT` 7). No stall changes, because
upward stalls end 5 cycles after the closing child as before.

The landings were measured in a scratch simulation: the four-state bench
(Icarus, short tile of 100 pixels, the rest padded) with a dump of the
engine, sampled before each rising edge. The edge at which the node leaves
the order queue is the decision edge; the write edge is the edge at which
the macro takes the first write of the parent's word after the closing
child. The results before and after are listed below.

==============================================  ========================  ========================
Landing, rising edges                           Before                    After
==============================================  ========================  ========================
Closing child, decision to write                9 (974 of 974 groups)     8 (974 of 974 groups)
Every child, decision to write                  9 to 11 (49 above 9)      8 to 10 (49 above 8)
Closing child, own pixel read to write          8                         7
Every child, order word read to write           12 to 27                  11 to 26
Same, bench workload run with the monitor       12 to 37                  11 to 36
==============================================  ========================  ========================

The limit is met for the group sum counted from the closing child's
decision, which is how the design review counted case S6. It is not met
for the earlier children of a group, which wait 1 or 2 cycles more in the
accumulator, and it is not met when each node is counted from the macro's
read of its order word. That count holds at least 3 cycles of read-ahead
(request, macro, capture and queue write) and the wait in the queue of 8
entries, so with a decision-to-write pipeline of 8 cycles it can never be
below 11. The upward landing monitor being added to the testbench counts
this way. Built with it in a scratch folder, the workload run ends in
``BENCH FAIL``::

    UPWARD LANDING 8 passes, 8184 nodes landed in 11 to 36 cycles, worst node
    1021 (parent 1020), 8184 over the limit of 8 cycles (0 never landed)

The same build with the old `aggregation` gives landings of 12 to 37 cycles
and the same 8,184 misses.

The cycle model (`model/cycle_model.py`) counts stalls with a fixed
aggregation latency and does not model the write, so it is unchanged. The
bench figures moved by one cycle at most on single tiles, as the changed
write timing shifts the draining of the result queues.

==========================================  ========  ========
Bench figure (32 buckets)                   Before    After
==========================================  ========  ========
Cycles per tile over the workload           7,277     7,277
Slowest workload tile                       7,438     7,439
==========================================  ========  ========

3 Timing of the moved write
===========================

The engine was synthesized alone at 32 buckets by Yosys 0.69 (``read_slang``,
``synth -flatten``, ABC with the flow's delay script at 12.5 ns) on the
sky130hd ss, 1.60 V, 100 C Liberty, and timed in OpenSTA at 12.5 ns with
0.4 ns of uncertainty, a 1.06 late derate on data-path cells, 1.0 ns on the
inputs and no wires. Three versions were timed: before, with only the queue
reset, and with both changes. The worst slacks at each group of endpoints
are listed below.

=======================================  ========  ============  ========
Endpoints, slack in ns                   Before    Queue reset   After
=======================================  ========  ============  ========
Accumulator (sibling loop)               3.568     3.681         2.950
Result register                          3.603     3.685         3.063
Write data, bank 0 and 1                 7.578     7.160         2.804
Scale product (untouched)                3.071     3.404         2.596
Operand register (untouched)             3.420     3.535         2.956
Cell area, um2                           110,362   112,460       110,174
=======================================  ========  ============  ========

ABC maps the flattened engine as a whole, so any change moves the mapping
of logic it does not touch: the scale multiplier and operand paths, which
neither change reaches, move by 0.3 to 0.6 ns between the three netlists.
The figures therefore do not resolve the cost of the moved write. Within
the final netlist the write data endpoints sit 0.12 ns behind the
accumulator endpoints (8.973 ns against 8.852 ns of arrival, one
``o21ai`` and one ``a21oi``), and the adder's last gate drives 4 loads in
place of 2 (0.204 ns on an ``o21ai_2``). In the fifth routed pass the
sibling loop keeps 0.570 ns of slack in `aged` at ss (1.187 ns in `func`),
while the worst path of the design has 0.040 ns (0.351 ns in `func`), so
the new endpoints are expected above the design's worst path. This is an
expectation from the placed loop, not a measured figure of the new RTL.

4 Unknown scan output after reset
=================================

``python3 scripts/fourstate.py`` on the fifth pass's final netlist failed
at the first sample after the core reset::

    ERROR 313.700 ns: scan_out is 00000x00
    fourstate: FAIL, 6_final.v, SUMMARY 8 clk_core and 2 clk_reg samples
    checked, 0 input pixels, 0 output pixels, 10 unknown values, 10 errors

Chain 2 ends on ``u_aggregation/stage[126]``, bit 6 of `stage[5]`, which is
`source[2]`. A dump of the netlist simulation was traced back from the
unknown net through each driving cell to the first state element with an
unknown output: `stage[126]`, `stage[96]`, `stage[66]`, `stage[36]` and
`stage[6]`, all with reset, then `source[2]`, the hazard select, which
depends on `head.first`, and the order queue entry
``u_aggregation/queue[4][22]``, an enable flip-flop without reset. The
queue is never written before the first pass, and the decision forms the
fields of `stage[1]`, the decision history and the late reads from the
head on every edge, with only `valid` gated by the decision. The RTL
four-state run passed because Icarus resolves the unknown `if` conditions
of the select to their else arms.

The fix is in the RTL: the 8 queue entries (192 flip-flops) have an
asynchronous reset. The scan stitch order is not at fault, because every
stage flip-flop of the engine carried the unknown, 316 of its 562
flip-flops with reset in the final netlist. The check was repeated on a
gate-level engine (the unit netlists of section 3, wrapped to take the
parameters) inside the RTL of the rest of the block, with the same bench,
and every flip-flop with reset was sampled at each `clk_core` edge from the
second after the release.

==============================================  ========  ========
Gate-level engine in the four-state bench       Before    After
==============================================  ========  ========
Flip-flops with reset                           562       730
Unknown at an edge after release                316       0
Output pixels equal to the model                1,024     1,024
==============================================  ========  ========

The four-state check of the final netlist itself needs the next pass to
GDS, and it was not run on the new RTL.

5 Rounding once per stored value
================================

``python3 model/rounding_study.py`` (32 buckets) was run again and gave
the figures of the pair-format record:

====================  =======  ========  ==========  ============
Rounding              Max      Median    Worst tile  Tiles > max
====================  =======  ========  ==========  ============
half up (specified)   0.671    0.0558    0.242       22
half to even          0.733    0.0544    0.284       22
one rounding a store  0.414    0.0437    0.127       11
====================  =======  ========  ==========  ============

The variant keeps every product and sum exact until a value is stored.
Its cost was measured on the accumulate loop alone (`pair_add` between two
registers, synthesized and timed as in section 3) at three widths:

===============================================  ==============  ========
Loop widths (denominator, numerator)             Arrival, ns     Slack
===============================================  ==============  ========
12 and 13 bits, stored widths (as built)         8.152           3.662
20 and 21 bits, products not rounded             10.310          1.508
37 and 38 bits, exact sums over 15 steps         14.022          -2.206
===============================================  ==============  ========

Even the unrounded products add 2.16 ns to a loop that keeps 0.57 ns in the
routed design, and exact sums do not fit the period with ideal wires. The
loop must close in one cycle, so the variant costs timing, and it would
still miss the target. The arithmetic is unchanged and no cases were
regenerated.

6 Checks
========

The checks below were run on the new RTL. While the testbench was being
edited, the bench, coverage and mutation checks ran first in a clone of the
last commit with the new `aggregation` copied in, and then again from the
working tree once its testbench built, with the same results.

=====================================================  ==================================================
Check                                                  Result
=====================================================  ==================================================
``make model-test``                                    20 tests pass (2 expected failures)
Bench, working tree (first try)                        does not build, the landing monitor was half
                                                       written
Bench, committed testbench                             16 of 16 items pass, 7,277 cycles per tile,
                                                       slowest tile 7,439
Bench, working tree (second try)                       16 of 16 items pass, same figures, landing monitor
                                                       not compiled in
Bench with ``UPWARD_LANDING`` defined, workload run    ``BENCH FAIL``, 8,184 of 8,184 nodes over 8
(scratch build)                                        cycles, landings of 11 to 36 cycles
``python3 scripts/landing_check.py`` (own check)       0 of 12 runs pass, every node over 8 cycles,
                                                       landings of 11 to 46 cycles
Coverage                                               pass, lines 99.525 % (1258 of 1264), branches
                                                       99.401 % (664 of 668)
Mutants                                                open as before: 25 of 30 (bar 26), control 16 of
                                                       20 (bar 14)
``python3 scripts/fourstate.py``, RTL                  pass, 0 unknown values, 1,024 pixels
=====================================================  ==================================================

The mutation draw over all modules is the same as before the change, with
the same five survivors. In the control draw the old RTL, run the same way,
catches 17 of 20. The never-reset `stage` pipeline and the `edge_sort`
select survive in both, and the new draw adds a never-reset
`u_union_find.init_word_q`, which the old draw did not hold. Coverage lost
the two branches of the removed upward forward from the third history
register.

Not run: the flow, the four-state check and the scan shift on a new final
netlist, and gate-level simulation of the bench.
