=============
Table of runs
=============

The table lists the flow runs that decided something, in order. Setup is
the worst slack (WNS) and its total (TNS) at the slow corner in the mode
named, hold the worst hold slack over both corners. Before routing the
figures use estimated parasitics (ideal clocks before the clock tree), and
the SRAMs their typical view with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - BUCKETS
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Die (um)
     - Decided
   * - synth-64
     - ed0532f
     - 64
     - synthesis
     -
     -
     -
     -
     -
     - 58,443 cells, too far above the planned 36,000
   * - synth-32
     - ed0532f
     - 32
     - synthesis
     -
     -
     -
     -
     -
     - 46,708 cells, so BUCKETS = 32
   * - place-1
     - a7cb3bb
     - 64
     - placement
     - -11.91 (func)
     - -6,070
     -
     -
     - 3600 x 2400
     - constraints revised (record below)
   * - place-3
     - ed0532f
     - 64
     - placement
     - -0.13 (func), -0.127 (aged)
     - -0.13
     -
     - 71 (trial global route)
     - 3600 x 2400
     - timing within 5% at 64 buckets
   * - place-6
     - e41b49e
     - 32
     - placement
     - +0.016 (func), -0.326 (aged)
     - -0.84 (aged)
     - +0.131
     -
     - 3599.5 x 2399.0
     - timing within 5% in aged; the union-find hop is the worst path

   * - full-1
     - ccfacd8
     - 32
     - global route
     - +0.06 (aged, after the tree)
     - 0.00
     - +0.15
     - 716 (scratch route)
     - 3599.5 x 2399.0
     - south macro row mirrored, west channel for sorted_edges_0
   * - full-2
     - 5138323
     - 32
     - global route
     - -1.31 (aged, global-route parasitics)
     - -492.9
     - +0.15
     - 0
     - 3599.5 x 2399.0
     - repair after global route stalled; bounded to the worst 5%
   * - full-3
     - 8a4f43b
     - 32
     - routed, sign-off
     - -2.43 (func), -3.13 (aged)
     - -124.8 (aged)
     - -2.16 (shift); met in func and aged
     - 0 (router: 0 violations)
     - 3599.5 x 2399.0
     - first GDS; misses listed in the sign-off pending list

   * - place-t4
     - 2ac3bf4
     - 32
     - placement
     - -0.30 (aged)
     - -4.21
     - +0.51
     -
     - not recorded; 3606.4 x 2404.5 if synthesized after e264a37
     - strips and the ground west of the weights column closed
   * - full-4
     - f760ec0
     - 32
     - global route
     - -0.040 (aged, global-route parasitics)
     - -0.1
     - +0.15
     - 23 (pin gcells at SRAM top edges)
     - 3606.4 x 2404.5 (computed, see the fourth-pass record)
     - stopped in the stock antenna repair's reroute (GRT-0232)
   * - full-5
     - 673dee1
     - 32
     - detailed route
     - +0.06 (flow SDC, global-route parasitics)
     - 0.00
     - +0.15 (flow margin met)
     - 8 (pin gcells at SRAM top edges)
     - 3606.4 x 2404.5 (computed, see the fourth-pass record)
     - routed with 2 router markers at the clk_core pin; stopped in the stock antenna step after detailed route (GRT-0183)
   * - full-6
     - a8910ef
     - 32
     - detailed route
     - +0.02 (flow SDC, global-route parasitics)
     - 0.00
     - +0.15 (flow margin met)
     - 10 (pin gcells at SRAM top edges)
     - 3606.4 x 2404.5 (computed, see the fourth-pass record)
     - antenna rounds as a stage left 1 net over; the final report stopped on the SPEF of the open clk_reg port stub; port nets leave the trunk rule (d75bf55), not yet run
   * - full-7
     - d7232ce
     - 32
     - routed, sign-off
     - -0.406 (aged, sign-off)
     - -3.25 (aged)
     - -0.067 (ff, sign-off)
     - 16 (pin gcells at SRAM top edges); router 0 violations
     - 3606.4 x 2404.5 (computed, see the fourth-pass record)
     - first whole ``make signoff`` from a clean checkout, SIGNOFF FAIL: 145 trunk nets opened by the antenna rounds of a new session; antenna rounds and an ECO round moved into the routing session, outline frozen (8e36904)
   * - full-8
     - 8e36904
     - 32
     - routed, sign-off
     - +0.040 (aged, sign-off)
     - 0.00
     - -0.297 (shift, ss, sign-off); met in func and aged
     - 22 (pin gcells at SRAM top edges); router 0 violations
     - 3599.5 x 2399.0
     - fifth pass from a clean checkout: routing, LVS, DRC, antennas clean; misses in shift hold and removal, electrical, one port register, mutants (pending list of c631007)
   * - full-9
     - 714934e
     - 32
     - clock tree
     - +0.140 (aged, own check)
     -
     - +0.14 (flow SDC)
     -
     - 3599.5 x 2399.0
     - sixth pass: designed tree, skew 0.377 and insertion 3.304 ns at ss with placement parasitics; scaled SRAM views close the hop after repair
   * - full-9
     - fb456ac
     - 32
     - global route
     - -1.59 (flow SDC)
     - -1.72
     - +0.13
     - 33 (SRAM top-edge rows)
     - 3599.5 x 2399.0
     - first global route stopped on two-net edges at a top-edge row (check widened); detoured nets of weak cells around the hub
   * - full-9
     - 8428c5d
     - 32
     - routed, sign-off
     - -1.395 (aged, sign-off)
     - -2.09
     - +0.069; met in every mode
     - router 0 violations
     - 3599.5 x 2399.0
     - SIGNOFF OPEN; ECO round stopped unconverged, pre-ECO route stands; shift hold, removal and port skew closed; setup, electrical, clock-pin slew, mutants open
   * - full-10 trial
     - eeecddc
     - 32
     - global route
     - -1.335 (flow SDC)
     - -2.7
     - +0.146 (flow SDC)
     - 2 edges away from SRAM top edges (FLW-0960), stopped
     - 3599.5 x 2399.0
     - incremental placement after gate cloning left the hub at 0.91 to 1.02 of its area after the tree; taken out (2bea158); seventh-pass record
   * - full-10
     - 2bea158
     - 32
     - detailed route
     -
     -
     -
     - 31 (SRAM top-edge rows); router 1,172 violations after five iterations
     - 3599.5 x 2399.0
     - release run of ``make signoff``, same counts as the sixth pass through global route and five route iterations; stopped, could not end within the session
   * - full-11
     - fb4ab90
     - 32
     - detailed route
     - -0.086 (flow SDC, global route)
     - -0.1
     - +0.150 (flow SDC)
     - 31 (SRAM top-edge rows)
     - 3599.5 x 2399.0
     - release run at placement density 0.60; stopped in detailed route, since it repeated the sixth pass; its tree and global route are the baseline of the density trials
   * - density-0.45
     - fb4ab90
     - 32
     - global route
     - -0.623 (flow SDC)
     - -5.8
     - +0.150 (flow SDC)
     - 1 edge away from SRAM top edges (FLW-0960), stopped
     - 3599.5 x 2399.0
     - ``PLACE_DENSITY`` 0.45 on the command line: largest 50 um bin 0.88 after the tree; not taken; eighth-pass record
   * - density-0.38
     - fb4ab90
     - 32
     - global route
     - +0.065 (flow SDC)
     - 0.0
     - +0.151 (flow SDC)
     - 20 (SRAM top-edge rows)
     - 3599.5 x 2399.0
     - ``PLACE_DENSITY`` 0.38: largest bin 0.78 after the tree against 1.02; taken into the flow (eb3596f); eighth-pass record
   * - full-12
     - eb3596f
     - 32
     - routed, sign-off
     - +0.142 (aged, sign-off)
     - 0.0
     - +0.077; met in every mode
     - router 0 violations
     - 3599.5 x 2399.0
     - eighth pass, 55 minutes to the final database; setup and clock-pin slew close; SIGNOFF FAIL on two stale pending rows and one antenna net; electrical and mutants open
   * - release 1.0
     - a10a1a2
     - 32
     - routed, sign-off
     - +0.142 (aged, sign-off)
     - 0.0
     - +0.077; met in every mode
     - router 0 violations
     - 3599.5 x 2399.0
     - release run from a clean checkout, equal to full-12 (final DEF equal apart from its header); SIGNOFF OPEN, 25 passed; open mutants, antenna, electrical; own checks clock-checks and landing miss as listed
   * - grt-tops
     - a10a1a2
     - 32
     - global route (scratch)
     - --
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - macro tops 0.8, 0.0 and 6.1 um above the 6.9 um gcell pitch on the release 1.0 clock-tree database: 49.3, 29.5 and 30.7 mm on the macro nets; tops on the pitch taken into the flow (450d2e7); ninth-pass record
   * - full-13
     - 46997ab
     - 32
     - detailed route
     - -0.291 (flow SDC, global route); -0.136 (aged, sign-off of the routed design before the ECO round)
     - -0.24
     - +0.088 (flow SDC, extracted)
     - 0
     - 3599.5 x 2399.0
     - ninth pass with a 500 um wire limit; 3 slew and 0 capacitance misses before the ECO round, which stopped on GRT-0029 and ended the step; the 500 um limit cost the similarity paths their setup; wire limit to 1,000 um (86e64d3), ECO round made safe (1b34758)
   * - full-14
     - 1b34758
     - 32
     - routed, sign-off
     - +0.125 (aged, sign-off)
     - 0.0
     - +0.072; met in every mode
     - 0
     - 3599.5 x 2399.0
     - ninth pass; no slew, capacitance or antenna miss before the ECO round, which did not run; SIGNOFF FAIL only on the stale antenna and electrical pending rows; mutants open
   * - release 1.1
     - 3ab88d6
     - 32
     - routed, sign-off
     - +0.125 (aged, sign-off)
     - 0.0
     - +0.072; met in every mode
     - 0
     - 3599.5 x 2399.0
     - release run from a clean checkout, equal to full-14 (final DEF equal byte for byte); SIGNOFF OPEN, 27 passed; open mutants; own checks clock-checks and landing miss as listed
   * - trunk-trials
     - 3ab88d6
     - 32
     - detailed route (scratch)
     - --
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - tenth pass; detailed routes of the release 1.1 global route: port stubs on the rule (0 violations, 2,116 trunk runs off met3 and met4), the rule on met1 and met2 too (1,837 runs, 15 iterations), trunk nets rerouted on met3 and met4 only (stopped, DRT-1231); none taken
   * - eco-skew
     - 3ab88d6
     - 32
     - ECO round (scratch)
     - +0.025 (flow, slow)
     - --
     - -0.078 at ff
     - --
     - 3599.5 x 2399.0
     - tenth pass; a clkbuf_4 stage ahead of 67 early leaves in an ECO round on the release 1.1 routed design; undone (hold, and skew read 1.312 ns with 100 trunk nets partially annotated); not in the flow
   * - full-15
     - ffe3141
     - 32
     - routed, sign-off
     - +0.134 (aged, sign-off)
     - 0.0
     - +0.075; met in every mode
     - 0
     - 3599.5 x 2399.0
     - tenth pass, release run of ffe3141 (port stubs on the trunk rule); trunk rule passes; SIGNOFF FAIL on antenna (two 700 um parents address nets on met3); change taken back, release 1.1 stands
   * - trunk-alone
     - 3ab88d6
     - 32
     - detailed route (scratch)
     - --
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - eleventh pass; the 933 trunk nets of the release 1.1 global route routed with no other signal net: 1,607 runs off met3 and met4 against 1,793 in the release route, so other nets are not the cause; not taken
   * - full-16
     - c9f8359
     - 32
     - routed, sign-off
     - -0.006 (aged, sign-off)
     - -0.006
     - +0.068; met in every mode
     - 0
     - 3599.5 x 2399.0
     - eleventh pass, release run of c9f8359 (port stubs on the trunk rule, buffers at the port 1 address pins of parents); trunk rule and antenna pass; SIGNOFF FAIL on one setup endpoint (-0.006 ns), which an extraction with the LEF wire resistance, as the ECO round used, reads at +0.284 ns
   * - release 1.2
     - 61e4876
     - 32
     - routed, sign-off
     - +0.109 (aged, sign-off)
     - 0.0
     - +0.068; met in every mode
     - 0
     - 3599.5 x 2399.0
     - release run from a clean checkout; the ECO round, extracted as sign-off extracts, repaired one slew and one setup miss; SIGNOFF OPEN, 27 passed; open mutants; own checks clock-checks (skew, trunk layers) and landing miss as listed
   * - full-17
     - 28dc1b9
     - 32
     - routed, sign-off
     - +0.408 (aged, sign-off)
     - 0.0
     - +0.082; met in every mode
     - 0
     - 3599.5 x 2399.0
     - twelfth pass, running-sum writes of the upward pass and the clock check's extraction by corner; every node lands 8 cycles after its decision; SIGNOFF OPEN, 27 passed; clk_core skew 0.710 ns at ss by the new check
   * - clock-c16
     - 61e4876
     - 32
     - detailed route (scratch)
     - --
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - twelfth pass; release 1.2's placement with clock wires estimated at 0.16 fF/um in the tree balance: clk_core skew 0.583 ns and insertion 3.130 ns at ss before the ECO round, against 0.738 and 3.309; taken
   * - release 1.3
     - 7143371
     - 32
     - routed, sign-off
     - +0.148 (aged, sign-off)
     - 0.0
     - +0.085; met in every mode
     - 0
     - 3599.5 x 2399.0
     - release run from a clean checkout; SIGNOFF OPEN, 27 passed; open mutants; clk_core skew 0.562 ns at ss passes; own checks miss on clock-net transition (0.604 ns at ss), trunk layers and landing from the order read, as listed
   * - clock-detour-B
     - 7143371 with a trial script
     - 32
     - global route (scratch)
     - -0.089 (aged, global-route estimate)
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - thirteenth pass; release 1.3's placement, a driver copy for the 22 leaf drivers behind a macro, balance by placement estimate: clock-net transition 0.516 ns, skew 0.613 ns at ss in the global-route estimate; not taken
   * - clock-detour-C
     - 7143371 with a trial script
     - 32
     - global route (scratch)
     - -0.089 (aged, global-route estimate)
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - thirteenth pass; as B with those leaves left unpadded: transition 0.523 ns, skew 0.650 ns; not taken
   * - clock-detour-D
     - 91fab07 (script), on 7143371's placement
     - 32
     - global route (scratch)
     - -0.189 (aged, global-route estimate)
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - thirteenth pass; as B with those leaves' arrivals corrected by a trial global route: transition 0.516 ns, skew 0.464 ns, insertion 3.187 ns (release 1.3 in the same estimate: 0.602, 0.543, 3.246); taken
   * - release 1.4
     - 91fab07
     - 32
     - routed, sign-off
     - +0.195 (aged, sign-off)
     - 0.0
     - +0.096; met in every mode
     - 0
     - 3599.5 x 2399.0
     - release run from a clean checkout; SIGNOFF OPEN, 27 passed; open mutants; own clock check: clock-net transition 0.432 ns at ss, skew 0.486 ns, insertion 3.018 ns, all pass; own checks miss on trunk layers and landing from the order read, as listed
   * - release 1.4 rebuilt
     - 23e4fc0
     - 32
     - routed, sign-off
     - --
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - fourteenth pass; clean run of release 1.4 with later documents: SIGNOFF OPEN, 27 passed, open mutants, as release 1.4; sign-off's clock-path slew limit tried again on it
   * - landing-A
     - 032efe6's RTL before its last two changes (branch)
     - 32
     - clock tree (scratch)
     - -0.818 (aged, placement estimate)
     - --
     - --
     - --
     - 3599.5 x 2399.0
     - fourteenth pass; upward pass without read-ahead: flow's repair -0.739 ns over its 0.1 ns margin, the node total from capture registers at the macro pins; not taken
   * - landing-B
     - as landing-A, capture registers at the logic
     - 32
     - clock tree (scratch)
     - -0.494 (aged, placement estimate)
     - --
     - --
     - --
     - 3599.5 x 2399.0
     - fourteenth pass; flow's repair -0.462 ns; worst from the child-sum select and the buffer select; not taken
   * - landing-C
     - 032efe6 (branch)
     - 32
     - global route (scratch)
     - -0.035 (aged, placement estimate at the clock tree)
     - --
     - --
     - 0
     - 3599.5 x 2399.0
     - fourteenth pass; child-sum select decoded ahead, the engine's own buffer select: flow's repair +0.032 ns at the clock tree and -0.036 ns at global route over its margin (release 1.4's design -0.173 ns there); taken to a full pass
   * - landing-full
     - 032efe6 (branch)
     - 32
     - routed, sign-off
     - +0.197 (aged, sign-off)
     - 0.0
     - +0.063
     - 0
     - 3599.5 x 2399.0
     - fourteenth pass; clean make signoff of the attempt: landing 8 to 8 from the read, 12 of 12; sign-off electrical fails on two long nets with antenna diodes (1.557 ns at ss); own clock check: clk_core skew 0.718 ns at ss (fail); not taken, kept as a patch in runs/
   * - landing-reroute
     - 16789c8 (branch)
     - 32
     - routed (scratch, 8 threads)
     - -0.075 (flow SDC, extracted, before the ECO round)
     - --
     - +0.068
     - 0
     - 3599.5 x 2399.0
     - fifteenth pass; the attempt's routing again from its global route: the two slew nets and the late capture gate's clock leaf net were routed round parents by the antenna repair at global route (2,222 to 2,760 um of guides for pin boxes of 405 to 520 um)
   * - second-route
     - 872bd80 (branch)
     - 32
     - routed (make signoff, stopped in the final report)
     - +0.186 (flow SDC, extracted, after the ECO round)
     - --
     - +0.064
     - 0
     - 3599.5 x 2399.0
     - fifteenth pass; a second full global route after the antenna repair: detours 9 to 5 at global route, clk_core skew 0.441 ns at ss after the first detailed route, but 227 nets to the antenna rounds, whose repair routed 12 others round parents (setup -0.600 ns before the ECO round, 22 slew violations after it); the ECO round's probe cell stopped the final report (PSM-0069); not taken
   * - antenna-guides
     - 872bd80 (branch) with runs/2026-12-26-antenna-guides.patch
     - 32
     - routed (scratch, 8 threads, from 872bd80's clock tree)
     - +0.217 (flow SDC, extracted, after the ECO round)
     - --
     - +0.075
     - 0
     - 3599.5 x 2399.0
     - fifteenth pass; guides from before the antenna repair given back to 4 nets it had rerouted: the three nets routed directly, 65 nets to the antenna rounds and none left, 6 short-net slew violations before the ECO round and none after it, clk_core skew 0.453 ns at ss; final database and sign-off not run
   * - release-1.5
     - a5dd302
     - 32
     - routed (make signoff, clean checkout)
     - +0.216 aged (sign-off)
     - 0
     - +0.106
     - 0
     - 3599.5 x 2399.0
     - sixteenth pass; the upward pass without read-ahead with its stall-case coverage, and the guide restore after the antenna repair: 4 nets given their guides back at global route, antenna rounds 65 to 4 to 1 to 0, 6 slew violations on two nets of the node total repaired by the ECO round; clk_core skew 0.464 ns at ss, worst data slew 0.896 ns at ss, landing 8 to 8 cycles in 12 of 12 runs; SIGNOFF OPEN (mutants only); release 1.5
   * - release-1.6
     - 56c73b6
     - 32
     - routed (make final at 7a12a9b and make signoff at 56c73b6, clean checkout)
     - +0.117 aged (sign-off)
     - 0
     - +0.104
     - 0
     - 3599.5 x 2399.0
     - seventeenth pass; numerator saturation, the register crossing across a register reset, STATUS synchronizers without reset and count strobes from the stream handshakes, built anew from synthesis: sibling loop -0.02 ns at global route, antenna rounds 58 to 3 to 0, 39 slew violations repaired by the ECO round; clk_core skew 0.578 ns at ss, worst data slew 0.973 ns at ss, mutants 27 of 30; SIGNOFF PASS; release 1.6

The records of the runs are in the files beside this one: the clock-tree
trials and the clock design, the SRAM views, the RTL changes after the
freeze, the sixth pass, the seventh (the sixth pass's ECO route, and the
release run), the eighth (placement density, and release 1.0), the ninth (the electrical and antenna causes, and release 1.1), the tenth (trunk layers, port stubs, a skew ECO and the release run of ffe3141), the eleventh (the trunk routed alone, the port stubs again, the ECO round's extraction, and release 1.2), the twelfth (the running-sum writes, the clock check's extraction by corner, the clock wire estimate of the tree balance, and release 1.3), the thirteenth (clock leaves behind macros, sign-off's clock-path slew limit, the landing architecture's setup budget, and release 1.4), the fourteenth (release 1.4 rebuilt, sign-off's clock-path slew limit again, and the upward pass without read-ahead, kept as a patch), the fifteenth (routes round a macro made by the antenna repair, a second global route, and the attempt's stall-case coverage, kept as a second patch), the sixteenth (the attempt and the guide restore taken, and release 1.5), the seventeenth (four RTL repairs, and release 1.6), the first to fourth full passes (the fourth record
also holds the fifth), the verification closure, and the earlier placement,
format, synthesis and mutation records.
