==========================================================================
Run record: fourteenth pass, the upward pass without read-ahead
==========================================================================

1 Release 1.4 rebuilt, and sign-off's clock-path slew limit again
=================================================================

A clean `make signoff JOBS=14` of 23e4fc0 (release 1.4 with later
documents only) ran while other runs shared the machine (18:23 to 21:01
UTC). Its verdict equals release 1.4's: SIGNOFF OPEN, 27 passed, `mutants`
open.

The `electrical-clock-slew` row was tried again with sign-off 1.6d on that
run. Its electrical check passed 28 items, and its max_slew report at ss
names `ANTENNA_1646/DIODE`, a data pin, at 0.9895 ns against 1.0 as the
worst pin. The own check reads every clock net below 0.6 ns, so this run
cannot show a clock pin against the clock-path limit. An OpenSTA session
on its final database, with sign-off's SPEF at ss, the functional SDC and
the clock-path limit lowered to 0.3 ns, again reported no violator with
`report_check_types -max_slew -violators`, while 51 of the 7,874 register
clock pins read over 0.3 ns. The timer still applies the data-path limit
to pins of a propagated clock, so the row stays, with the own clock check
standing in.

2 Up-pass landing: the upward pass without read-ahead (third attempt)
=====================================================================

Cause
-----

Every child landed 8 cycles after its decision but 11 to 46 cycles after
the read of its order word. The read-ahead queue put at least 3 cycles and
the wait of stalls between the read and the decision, and the request
registers one more cycle between the decision and the macros (twelfth- and
thirteenth-pass records).

Design of the attempt
---------------------

The upward pass reads each entry of the order list for itself, one a
cycle, and decides the node from the order memory's capture register. The
node's weight, pixel and own-sum reads go from the decision logic straight
to the macro pins. The node total takes one cycle in a `pair_add`, the
sibling loop's adder, in place of the align and sum stages. A stalled node
is dropped with the read behind it and read again, timed to meet the
forwarding window, which moves two cycles earlier. The downward pass keeps
its queue and its request registers. The bench passes all 12 runs (7,278
cycles per tile against 7,280, the slowest workload tile 7,442 against
7,450, the chain tile 12,572 against 13,597). The landing check passes 12
of 12: 8 to 8 cycles from the read the node is decided from, 6 to 6 from
the decision. The attempt's landing monitor keeps every read of a word by
node and counts from the last read before the decision. On the RTL of
23e4fc0 it still fails every run (11 to 36 cycles on the workload).

Trials
------

The new paths were judged at the clock tree in a scratch flow at 8
threads, with the flow's repair and its 0.1 ns setup margin, and by an
OpenSTA session in `aged` at ss with the placement estimate.

A. The RTL as built. The flow's repair after the tree ended at -0.739 ns
   (34 endpoints). The worst path ran from the tile control's buffer
   select and from the pixel and sums capture registers at their macro
   pins, through about 2 ns of wire and the pixel select, into the node
   total (`aged` -0.818 ns at `operand[23]`).
B. As A, with the port 1 read-data registers of `sums_0`, `sums_1` and
   the pixel buffers left at the logic where placement puts them, and a
   buffer at the macro pin (flow/sram_outputs.tcl). Their raw read data
   kept 2.8 to 3.6 ns. The repair ended at -0.462 ns. The capture
   registers' paths into the total passed (+0.36 ns), and the worst paths
   came from the child-sum select, decoded from the reset pipeline stage
   behind two buffers, and from the tile control's buffer select
   (-0.463 and -0.494 ns).
C. As B, with the child-sum select decoded one cycle ahead into registers
   without a reset, and the engine's own copy of the buffer select, one
   cycle late, with a bench assertion that it equals the original while
   the engine runs (seen to fail in all 12 bench runs on a copy held at
   0). The repair ended at +0.032 ns over the margin.
   `aged` at ss read -0.035 ns at `scale_factor[1]`, the similarity lookup
   from the weight capture registers, and +0.014 ns into the total. After
   global routing (no overflow) the repair ended at -0.036 ns over the
   margin at `operand[31]`, against -0.173 ns for release 1.4's design at
   the same step.

================================  ========  ========  ========  ===========
Clock tree, after the flow's      A         B         C         Release 1.4
repair (margin 0.1 ns)                                          design
================================  ========  ========  ========  ===========
Worst slack over the margin       -0.739    -0.462    +0.032    +0.047
Endpoints under the margin        34        36        6         2
`aged` at ss, worst               -0.818    -0.494    -0.035
================================  ========  ========  ========  ===========

C went to a full pass (commit 032efe6 on a branch of its own). Coverage
passes on A, and the mutation check gives 25 of 30 with the same five
survivors.

Review
------

A review of the changed specification section read only the requirements
and that text, worked the cases by hand and ran nothing. It found sound the
step timing, siblings back to back and spaced, every distance of a parent
from its closing child, hazard and credit stalls, two stalls in a row, the
odd and even entries, the root and the end of a pass. Its main cases were
the missing timing of the new one-cycle paths (answered by the trials
above and the full pass below), a stalled node's reads (none, since every
read enable is gated by the decision), the meaning of the count, the cycle
model, which still holds stalled nodes, and the lack of coverage of the
stall cases. On the count, the monitor gained a printed figure from the
first read of a node's word in the pass: 8 to 18 cycles, over 8 for about
half of the nodes, since an even entry's word is first read for its odd
sibling one cycle earlier, and a stalled node's count starts again at its
new read. The attempt's text reads the requirement as the read from which
the node is decided.

Full pass of 032efe6
--------------------

One `make signoff JOBS=14` from a clean clone of 032efe6 (20:54 to about
23:00 UTC, with other runs on the machine at first) gave the figures
below, against release 1.4. The ECO round brought setup at the slow corner
from -0.075 to +0.199 ns and left 8 slew misses. Sign-off's parasitics,
electrical and slack checks were run on its final database with an output
folder of their own while the full run went on.

======================================  =====================  =====================
Figure                                  Release 1.4 (91fab07)  032efe6
======================================  =====================  =====================
Up-pass landing, from the order read    11 to 46, 0 of 12      8 to 8, 12 of 12
Setup, `aged` at ss                     +0.195 ns              +0.197 ns
Setup, `func` at ss                     +0.499 ns              +0.477 ns
Hold, ff                                +0.096 ns              +0.063 ns
Sign-off electrical                     pass                   fail: 8 pins at ss
clk_core skew at ss (1)                 0.486 ns               0.718 ns (fail)
clk_core insertion at ss (1)            3.018 ns               3.242 ns
Clock-net transition at ss (1)          0.432 ns               0.540 ns
Trunk runs off met3 and met4 (1)        2,498 and 46           2,562 and 54
Four-state, scan shift, floorplan       pass                   pass
======================================  =====================  =====================

(1) Own clock check on the final database.

The slew misses are two long routed nets, each with antenna diodes on it:
`net12090` from a `buf_16` at (1,532, 1,263) um to `_2118_/A` at (1,179,
1,437) um with 0.37 pF of wire (1.557 ns at ss), and
`u_union_find/net9665`, five diodes and `u_union_find/_2988_/B`, with 0.31
pF (1.403 ns). The ECO round splits no long wire (flow/eco_repair.tcl), so
it left both. The skew runs from `u_output_stage/u_divider/tag[3][7]` at
2.524 ns to `u_parents/p0_rdata[16]` at 3.242 ns at ss. Neither cause was
worked on in this session.

The attempt met the landing count and setup, but it broke two figures that
release 1.4 meets, so it was not taken into main, and release 1.4 stays the
release. Its changes to the RTL, the testbench and the flow are kept as
runs/2026-12-25-upward-pass-without-read-ahead.patch, generated by `git
diff` between 23e4fc0 and 16789c8, the branch's last commit, which adds the
first-read figure and a fix of the monitor's pass start to 032efe6. A CI
dry run (`.ci/run` in a fresh clone with an empty home folder) of 16789c8
passed. The landing item stays open after three attempts, with the third's
figures as its best and the two misses above as the reason it was not
taken.


3 Open after this pass
======================

- mutants 25 of 30 against 26 (sign-off), the same five survivors;
- trunk layers, 2,498 and 46 runs off met3 and met4 in release 1.4 (own
  check), three attempts;
- up-pass landing, 11 to 46 cycles from the order read in release 1.4,
  three attempts, the third (8 to 8) not taken for the clock skew and slew
  misses of its full pass;
- accuracy, 0.671 against 0.25, three attempts;
- sign-off's clock-path slew limit (tool row), tried again in this pass.
