===========================================================================
Run record: seventeenth pass, four RTL repairs and release 1.6
===========================================================================

1 Faults and repairs
====================

Four faults of the RTL of release 1.5 were shown at the ports with legal
input. Each was repaired at its cause in every place where it occurs, and
each has a bench test that failed on the RTL of release 1.5 and passes on
the repaired RTL.

Numerator overflow. The specification claimed that N stays below 8,126, but
mul and add round N and D apart, so N / D drifts above 127 / 64 over a long
path, and `pair_sum` and `pair_mul` kept the low 13 bits of the numerator.
On a serpentine tile with every valid disparity 127 and a table of 255
(the tree is one chain of 1,023 hops), the reference model without a bound
reaches N = 8,312 in the downward pass, and the RTL put pixel 32 out as
0x80db (13.69). Both operations now saturate N at 8,191 (specification,
sections 6.3 and 6.4), in the reference model and in the RTL. In
`pair_sum` the saturated value is chosen only when the denominator does
not carry, beside the carry select, so the sibling loop keeps one cycle.
The tile is the new case `overflow` of `tests/cases/`, and pixel 32 now
leaves as 0x87ff. The existing cases are unchanged by the saturation.

Core-side read across a register reset. The core half of the crossing
enters the register reset about 50 to 62.5 ns after `rst_reg_n` falls, and
`reg_port` up to 200 ns after. The core half's reset cleared
`access_rdata` while the acknowledge could already be in the register
half's synchronizer, so a read of TILES_OUT was acknowledged with 0. The
read data now has no reset and changes only at an access, and `reg_port`
completes no access while its reset is quiescing.

STATUS after a register reset. The synchronizers of STATUS bits 0, 1, 4, 5
and 6 were cleared by the register reset and took two `clk_reg` edges to
pass the core's state again, and `core_running` itself was on the register
reset. The first STATUS read after a register reset gave 0x40 with the core
running. The five synchronizers now have no reset, and `core_running` is on
the core reset.

Counts at core reset entry. TILES_OUT, SHORT_COUNT, LONG_COUNT and STATUS
bits 0 and 1 counted pulses that passed through registers on the core
reset, which clears them in the cycle after a transfer taken just before
the internal reset. The strobes now come straight from the stream
handshakes and are registered in `reg_core`, which the core reset keeps.

=========  ===========================================================================
Commit     Change
=========  ===========================================================================
0a2f928    Reference model saturates N
7c839e2    `pair_sum` and `pair_mul` saturate N
7a12a9b    Register crossing, STATUS synchronizers and count strobes
d8ebf12    Specification and interface for the four repairs, and the clock range
98d4da3    Case `overflow`
167bc9e    Bench tests `overflow`, `reset_reg_access`, `reset_status`, `reset_counts`
56c73b6    The mutation row leaves `signoff/pending`
=========  ===========================================================================

The sign-off tool allows at most 12 bench runs, so each new test runs after
an existing one in the same run (`+test=adversarial,overflow`,
`+test=reset_reg,reset_reg_access`, `+test=regs,reset_status`,
`+test=reset_core,reset_counts`). Each test was also run alone on the RTL
of release 1.5 and on the repaired RTL.

=========================  ==========================================================  ===========
Test                       On the RTL of release 1.5                                   Repaired
=========================  ==========================================================  ===========
`overflow`                 123 pixels differ from the model, pixel 32 0x80db for       passed
                           0x87ff; 123 of 128 filled pixels more than 1.0 from 127
`reset_reg_access`         `reg_ack` with 0x00000000 before the release, for every     passed
                           fall from 7.5 to 75 ns after the request was sampled
`reset_status`             0x40 for 0x00 with no tile, 0x40 for 0x10 with a tile        passed
                           held in its output phase
`reset_counts`             TILES_OUT misses the last pixel taken at edges 3 and 4,      passed
                           SHORT_COUNT and LONG_COUNT the transfer at edge 4
=========================  ==========================================================  ===========

On the repaired RTL the held read was acknowledged with 0x00000001 before
the reset for 30 of the 45 fall times and not at all for the other 15, and
in both cases the request still held after the release was served once
more with 0x00000000. The STATUS write across the same reset did not fail
on the RTL of release 1.5, and it stays in the test.

The checks that need only the sources were run on the repaired sources
before the full pass.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
`make model-test`      20 tests, passed (2 expected failures, the accuracy targets)
`make bench`           16 of 16 items
`make landing`         12 of 12 runs pass
`make coverage`        passed, 3 of 3 items
`make mutants`         27 of 30 (bar 26), control 16 of 20 (bar 14)
`make fourstate`       passed, no unknown value
=====================  ==============================================================

The mutation score passes its bar for the first time. The draw follows the
RTL, so it is not the draw of release 1.5, and which of its mutants the new
tests catch was not traced. The three survivors of the main draw are bit 6
of the union-find bucket tag, which is never read at 32 buckets, and two
union-find registers without a reset (`bucket_q`, `write_now_q`) made to
hold a value at reset, which are rewritten before use.

2 Release run
=============

The layout was built anew from synthesis. `make final JOBS=14` ran in a
clean clone of 7a12a9b with an empty home folder from 19:29 to 20:29 UTC.
The clone was then moved to 56c73b6, which changes no RTL, constraint or
flow file (only the specification, the interface, the bench, the cases,
`design.json`'s bench runs and the open items), so the stage checksums were
equal and no stage ran again, and `make signoff JOBS=14` ran the own checks
and the full sign-off from 20:29 to 21:08 UTC. Release 1.6 is therefore
commit 56c73b6. The next commit changes only the head comment of
`flow/route_overflow.tcl`, which is an input of the global-route stage, so
a build of main reruns that stage and the ones after it.

Global route had no overflow, and no net needed its guides back after the
antenna repair. The flow's own figures:

.. code-block:: text

   [INFO FLW-0961] Global route overflow: none (no congestion report; 521 by
   347 gcells on 6 layers within capacity)
   [INFO FLW-0962] Route: antenna round 1 of 5, 58 nets over the ratio
   [INFO FLW-0962] Route: antenna round 2 of 5, 3 nets over the ratio
   [INFO FLW-0964] Route: no net over the antenna ratio after 2 rounds
   [INFO FLW-0980] ECO before, slow corner: worst setup 0.040 ns, worst hold 0.462 ns
   [INFO FLW-0981] ECO before: 39 slew and 0 capacitance violations
   [INFO FLW-0983] ECO: 13 new or resized cells; 0 unchanged cells moved
   [INFO FLW-0980] ECO after, slow corner: worst setup 0.117 ns, worst hold 0.462 ns
   [INFO FLW-0980] ECO after, fast corner: worst setup 3.871 ns, worst hold 0.103 ns
   [INFO FLW-0981] ECO after: 0 slew and 0 capacitance violations

At global route the flow's worst path was the sibling loop of the upward
pass (`take_history_1` to `operand[23]`, through `u_total`), at -0.02 ns
against the flow SDC, and its endpoint is an exponent and denominator bit,
not the numerator. After detailed routing and the ECO round the union-find
hop on port 0 of `parents` is the worst path again, as in release 1.5.

3 Results
=========

The sign-off verdict is SIGNOFF PASS: 28 checks passed, and lock, frozen,
rebuilt, levels, faults and record had nothing to judge (lock because the
clone has no locked copy beside it). `signoff run --release` on the same
build and commit, run after it, also ended in SIGNOFF PASS, with
29 checks passed, its record check comparing 17 of 17 figures with
`runs/signoff.csv`. The figures at ss are sign-off's, with
its own extraction, apart from the clock rows, which are the own clock
check's.

========================================  ===================  ===================
Figure                                    Release 1.5          Release 1.6
========================================  ===================  ===================
Setup, `aged` at ss                       +0.216 ns            +0.117 ns
Setup, `func` at ss                       +0.515 ns            +0.362 ns
Hold, worst (ff)                          +0.106 ns            +0.104 ns
Worst data slew at ss (limit 1.0 ns)      0.896 ns             0.973 ns
`clk_core` skew at ss                     0.464 ns             0.578 ns
`clk_core` insertion at ss                2.988 ns             3.095 ns
Clock-net transition at ss                0.461 ns             0.525 ns
Trunk runs off met3 and met4              2,549 and 51         2,548 and 50
Cells after synthesis                     47,253               47,757
Power at ss, workload                     139.3 mW             139.5 mW
IR drop at ss, VDD and VSS                0.59% and 0.48%      0.59% and 0.48%
Mutants, main and control draw            25 of 30, 16 of 20   27 of 30, 16 of 20
Sign-off verdict                          OPEN (mutants)       PASS
========================================  ===================  ===================

The own checks passed clock skew, insertion and transition at ss, tt and
ff, the trunk rule, the aged derate, scan shift, the floorplan check, the
four-state check of the final netlist and the landing check (12 of 12 runs,
8 to 8 cycles), and failed only the trunk layers, which stay listed. The
latest `clk_core` sinks at ss are now registers of `reg_core`
(`short_count[2]` at 3.095 ns), the earliest a read port of `order`, and
the skew is 0.578 ns against 0.6. The worst data slew is a diode input
(`ANTENNA_1018/DIODE`, 0.9726 ns against 1.0). Sign-off's electrical slew
items again name only data pins, so the tool item on the clock-path limit
stays open as it was.

4 Not run or left open
======================

The accuracy target, the trunk layers and the clock-path slew limit in
sign-off stay in `signoff/pending`. The STATUS write part of
`reset_reg_access` never failed, so it does not show that the write path
needed the repair. Which mutants the new tests catch was not traced. The
skew margin at ss fell from 0.136 to 0.022 ns with the new `reg_core`
registers among the latest sinks, and was not worked on. The gap after a
tile (41 cycles) was measured in a bench that was not kept.
`scripts/route_detours.tcl` on the global-route database counts 7 of
44,171 nets whose guides run more than twice their pin box and 200 um
beyond it, the longest `net14201` at 1,208 um for a 418 um pin box. They
were not traced further.
