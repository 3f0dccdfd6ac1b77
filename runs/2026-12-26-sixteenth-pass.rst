===========================================================================
Run record: sixteenth pass, the upward pass without read-ahead released
===========================================================================

1 Changes
=========

The third attempt on the up-pass landing, the upward pass that reads every
node from the order list and decides it from the order memory's capture
register (fourteenth-pass record), went onto main together with its
stall-case coverage, stall tile and cycle model (fifteenth-pass record,
section 3) and the design review of the attempt (Design review, section
7). Its full pass had missed the `clk_core` skew and the slew limit on two
long nets because the antenna repair at global route rerouted them round
the `parents` macro. The guide restore of the fifteenth pass's scratch
trial (section 4 of that record) went on as well: after each antenna
repair, at global route and in every antenna round of the routing session,
a net whose guides grew beyond 1.25 times their length plus 100 um gets its
guides from before the repair back, with li1 to met2 boxes that join each
new diode to the nearest old pin (`flow/antenna_guides.tcl`).

=========  =====================================================================
Commit     Change
=========  =====================================================================
34ca812    Upward pass without read-ahead (RTL, landing monitor)
6130ae8    Specification, sections 5.1, 5.3 and 5.4
cc60408    Stall-case coverage, the ninth adversarial tile, the cycle model
51b1cf0    Design review, section 7
a5dd302    Guide restore after the antenna repair
=========  =====================================================================

The checks that need only the sources were run on a5dd302 before the full
pass, in a clone with an empty home folder.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
`make model-test`      20 tests, passed (2 expected failures, the accuracy targets)
`make bench`           16 of 16 items, 7,278 cycles per tile, worst tile 7,442
`make landing`         12 of 12 runs pass, every node 8 to 8 cycles from its read
`make coverage`        passed, 3 of 3 items
`make mutants`         25 of 30 (bar 26), control 16 of 20, the same five survivors
=====================  ==============================================================

2 Release run
=============

`make signoff JOBS=14` ran from a clean clone of a5dd302 with an empty home
folder, from 07:00 to 09:37 UTC. Global route had no overflow, and the
guide restore gave four nets their guides back, the three of the
fifteenth-pass record among them:

.. code-block:: text

   [INFO FLW-0967] Global route: 4 nets rerouted by the antenna repair got
   their guides back: u_union_find/net9665 490 to 2387 um, net9805 593 to
   842 um, net12090 531 to 2760 um, clknet_2_2__leaf_clock_tap_1_6_net 524
   to 2222 um
   [INFO FLW-0962] Route: antenna round 1 of 5, 65 nets over the ratio
   [INFO FLW-0962] Route: antenna round 2 of 5, 4 nets over the ratio
   [INFO FLW-0962] Route: antenna round 3 of 5, 1 nets over the ratio
   [INFO FLW-0964] Route: no net over the antenna ratio after 3 rounds
   [INFO FLW-0981] ECO before: 6 slew and 0 capacitance violations
   [INFO FLW-0983] ECO: 12 new or resized cells; 0 unchanged cells moved
   [INFO FLW-0980] ECO after, slow corner: worst setup 0.217 ns, worst hold 0.392 ns
   [INFO FLW-0980] ECO after, fast corner: worst setup 3.901 ns, worst hold 0.075 ns
   [INFO FLW-0981] ECO after: 0 slew and 0 capacitance violations

No antenna round restored a net. The routing session's figures equal those
of the scratch trial, which ran the same flow at 8 threads from the clock
tree of 872bd80. `scripts/route_detours.tcl` on the global-route database
counts 6 of 43,473 nets whose guides run more than twice their pin box and
200 um beyond it, the longest `net266` at 2,270 um for a 971 um pin box.
None of the six is a clock net or one of the two slew nets, and they were
not traced further.

3 Results
=========

The own checks and sign-off of the release run are compared below with
release 1.4 (the release run of 91fab07). The figures at ss are sign-off's,
with its own extraction, apart from the clock rows, which are the own clock
check's.

========================================  ===================  ===================
Figure                                    Release 1.4          Release 1.5
========================================  ===================  ===================
Up-pass landing, from the read            11 to 46, 0 of 12    8 to 8, 12 of 12
Setup, `aged` at ss                       +0.195 ns            +0.216 ns
Setup, `func` at ss                       +0.499 ns            +0.515 ns
Hold, worst (ff)                          +0.096 ns            +0.106 ns
Worst data slew at ss (limit 1.0 ns)      0.9895 ns            0.896 ns
`clk_core` skew at ss                     0.486 ns             0.464 ns
`clk_core` insertion at ss                3.018 ns             2.988 ns
Clock-net transition at ss                0.432 ns             0.461 ns
Trunk runs off met3 and met4              2,498 and 46         2,549 and 51
Cells after synthesis                     47,098               47,253
Power at ss, workload                     139.1 mW             139.3 mW
Sign-off verdict                          OPEN (mutants)       OPEN (mutants)
========================================  ===================  ===================

Sign-off passed 27 checks, among them slack, electrical, clocks, antenna,
routing, LVS (11 of 11) and DRC (3 of 3), and left the mutation score open
(25 of 30 caught). The own checks passed clock skew, insertion and
transition at ss, tt and ff, the trunk rule, the aged derate, scan shift
(8 chains), the floorplan check, the four-state check of the final netlist
and the landing check, and failed only the trunk layers, which stay listed.
The worst `aged` path at ss is still the union-find hop on port 0 of
`parents`, from `dout0[30]` to `addr0[4]`. The worst data slew is now at
`u_weights_0/p1_rdata[26]$_DFF_P_/SCD` and not on a diode net. Release 1.5
replaces release 1.4, and the landing row leaves `signoff/pending`.

4 Not run or left open
======================

`signoff run --release` was not run, since the verdict is OPEN. The clock
transition at ss rose from 0.432 to 0.461 ns, at the port 1 capture gate
of `weights_0`, and the trunk runs off met3 and met4 rose a little with
26 more trunk nets. The six detours left at global route were not traced.
Counted from the first read of the word that holds a node, rather than the
read it is decided from, a node lands 8 to 18 cycles later, as section 5.3
of the specification states. The cycle model's traversal share is missed
by 4 cycles on its slowest workload tile (specification, section 5.1),
while the bench measures 7,278 cycles per tile against 10,000. The sign-off
tool item on the clock-path slew limit was not tried again, because the
command is still version 1.6d. In this run its slew items again name only
data pins as the worst.
