====================================================================
Run record: thirteenth pass, clock leaves behind macros, and 1.4
====================================================================

1 Clock-net transition: driver copies behind the macros (third attempt)
=======================================================================

Cause
-----

Release 1.3 missed the clock-net transition of the own check by 4 ps: 0.604
ns at ss at the clock pin of `u_order/u_p1_capture_gate/u_cell_copy_1`. A
session on release 1.3's final database with the own check's SPEF at ss
(OpenSTA, the functional SDC) read every input pin of that pin's net,
`clknet_2_1__leaf_clock_tap_2_4_net`, between 0.598 and 0.604 ns, the
pins beside the driver as well as the far one. The slew is therefore set by
the load of the builder's `clkbuf_16`, not by the resistance of the far
wire. The routed net is 1,690 um long (890 um on met3, 770 on met4, 31 on
met1 and met2). The gate copy sits at (2,506, 19) um, in the strip under
the order macro at the south edge, and its driver at (2,491, 517) um above
the macro; the wire between them goes round the macro's west corner, about
1,000 um against 513 um in a straight line. The other 14 leaf drivers of
the net, and a dummy load of the builder, lie within 190 um of the driver.

The placement estimate draws that wire straight across the macro. It put
0.25 to 0.26 pF on this net, and the same on
`clknet_2_2_0_clock_tap_0_1_net`, which routed at 0.509 ns; 22 leaf
drivers of release 1.3 lie behind a macro, up to 1,192 um from their
drivers round it. No rule on the placement estimate tells the failing net
from the others, which is why the first attempt found nothing to repair,
and the second, after global routing, came too late for the balance.

Trials
------

Each trial reran the clock-tree step and global routing on release 1.3's
placement in a scratch copy (8 threads) and was judged by the own clock
check on the global-route estimate at ss (`estimate_parasitics
-global_routing` in place of the placement estimate), which read 0.602 ns
at the failing pin of release 1.3.

A. A `clkbuf_16` at the macro corner that the detour passes, driven from
   the net above the leaf driver's driver, for every leaf driver whose route
   round a macro is longer than 250 um (14 buffers). The long wire to the
   corner delayed the other buffers of those nets: the leaf balance target
   rose from 2.777 to 3.032 ns at ss and brought 1,536 stages on 1,165
   leaves. Not taken; stopped at the clock-tree step.
B. A copy of the leaf drivers' driver, placed beside it, that drives only
   the leaf drivers behind a macro (12 copies for 22 leaf drivers), so that
   the detour hangs on a net of its own at the same depth. The leaf balance
   padded the copied leaves by the placement estimate, which leaves out the
   detour, and they became the latest sinks.
C. As B, with the leaves behind a macro left unpadded. Some of them are
   truly early, and an SRAM clock pin of `pixels_0` became the earliest sink.
D. As B, with the arrival of each leaf behind a macro corrected by a trial
   global route in the clock-tree step: the difference between its
   global-route and placement estimates, beyond the median difference of
   the other leaves (0.167 ns), which was -0.11 to +0.26 ns.

================================  ===========  ========  ========  ========
Global-route estimate at ss       Release 1.3  B         C         D
================================  ===========  ========  ========  ========
Clock-net transition              0.602 ns     0.516     0.523     0.516
clk_core skew                     0.543 ns     0.613     0.650     0.464
clk_core insertion                3.246 ns     3.315     3.171     3.187
Early leaves padded, stages       606, 608     627, 628  616, 616  829, 834
Worst setup, `aged`               -0.155 ns    -0.089    -0.089    -0.189
================================  ===========  ========  ========  ========

D was taken (91fab07): flow/clock_tree.tcl gains the step "Leaf drivers
behind a macro" after the far-leaf step, and the early-leaf balance gains
the correction. The trial global route adds 23 s to the
clock-tree step at 14 threads (161 s in the release run, against 138 s in
release 1.3's), and the step wrote the same database, by the checksum in the flow's log,
in the trial at 8 threads as in the release run at 14. The global-route estimate of setup reads
0.03 ns worse than release 1.3's; it read -0.155 ns for a design whose
sign-off setup was +0.148 ns.

Review
------

A review of the changed clock-tree section read only the requirements and
the specification and found seven cases (Design review, section 6). Two
were taken into the specification's text: the order of the steps, and the
cell of a copy (`clkbuf_16` for all 12 of release 1.4). The case of a
builder buffer that is itself behind a macro does not occur in release
1.4: the same corner test, run on its final database over every clock net
between builder, tap and copy buffers, found none. The far-leaf move still
measures straight distance, and the correction takes the median error of
all leaves and the platform's layer capacitance in its global-route
estimate. These are listed as weaknesses, since the routed figures of
release 1.4 pass.

Release run of 91fab07 (release 1.4)
------------------------------------

Release 1.4 is commit 91fab07, built by one `make signoff JOBS=14` from a
clean clone with an empty home folder (15:47 to 17:11 UTC). The flow reran
from synthesis; its placed database has the checksum of release 1.3's in
the flow's log (47,098 cells after synthesis). The clock-tree step made 12 driver copies
for 22 leaf drivers behind a macro, corrected their arrivals by -0.11 to
+0.26 ns, and padded 829 early leaves with 834 stages toward 2.823 ns at
ss. The ECO round found no figure miss and left the routed design as it
was. Sign-off's verdict is SIGNOFF OPEN: 27 checks passed, and `mutants` is
open (25 of 30, the same five survivors, every mutant with the same
verdict as in release 1.3).

======================================  =====================  =====================
Figure                                  Release 1.3 (7143371)  Release 1.4 (91fab07)
======================================  =====================  =====================
Setup, `aged` at ss                     +0.148 ns              +0.195 ns
Setup, `func` at ss                     +0.453 ns              +0.499 ns
Hold, ff                                +0.085 ns              +0.096 ns
Placed cells                            54,992                 55,265
Power at ss, of it clock                138.1, 18.7 mW         139.1, 19.7 mW
IR drop, VDD                            0.59%                  0.59%
clk_core skew at ss, tt, ff (1)         0.562, 0.300, 0.201    0.486, 0.276, 0.176
clk_core insertion at ss (1)            3.110 ns               3.018 ns
Clock-net transition at ss, tt, ff (1)  0.604, 0.395, 0.290    0.432, 0.291, 0.214
Trunk nets, rule (1)                    905 of 905             1,142 of 1,142
Trunk runs off met3 and met4 (1)        2,264 and 54           2,498 and 46
======================================  =====================  =====================

(1) Own clock check on the final database, each corner extracted with the
kit's rules of that corner.

The worst setup path in `aged` at ss is still the union-find hop on port 0
of `parents` (dout0[30] to addr0[3]). The clock-net transition now passes
at every corner; its worst pin at ss is an antenna diode on a trunk net
(0.432 ns), and the gate copy of release 1.3's miss hangs on a driver copy
of its own. The clock-net transition item leaves the pending list, after
three attempts, the third taken. The trunk rule covers 237 more nets,
the driver copies and the nets of the extra balancing stages, and the runs
off met3 and met4 rose with them.

Scan shift, four-state on the final netlist and the floorplan check pass.
The landing check is unchanged (0 of 12; 8 cycles from the decision, 11 to
46 from the order read), since the RTL is that of release 1.3.

2 Sign-off's slew check and the clock-path limit
================================================

Release 1.3's sign-off run passed its electrical check although the own
check read 0.604 ns on a clock net against 0.6. Its effective SDC carries
the clock-path limit (`set_max_transition -clock_path 0.600000` for both
clocks), and its max_slew report names as the worst pin a data pin,
`u_tree_sequencer/_4710_/A`, at 0.886 ns against 1.0. An OpenSTA session
on release 1.3's final database with sign-off's own SPEF at ss and the
`aged` SDC read 0.6055 ns at the gate copy's clock pin. With the
clock-path limit lowered to 0.3 ns in that session, `report_check_types
-max_slew -violators` reported no pin, though 221 of the 9,630 input pins
on clock nets read over 0.3 ns there. The timer that the check uses does
not apply the clock-path limit, so the sign-off check holds clock pins to
1.0 ns only.

This is a fault of the sign-off command as it serves this design, and not
of the design. It stands in `signoff/pending` as a 'tool:' row
(`electrical-clock-slew`), and the own clock check (`make clock-checks`),
which holds every clock net to 0.6 ns at each corner, stands in for it.

3 Up-pass landing: the outlined architecture against the setup budget
=====================================================================

The specification (section 5.3) outlines the upward pass that would meet
the landing count from the order read: the order word read in the cycle
before the decision, and the decision, a hazard compare and the addresses
of the own reads taken from the raw read data to the macros' pins in one
cycle. It was not built in this pass either. The sign-off timing of release
1.3 (`aged` at ss, sign-off's SPEF, in a session of its own) gives the
budget that such a path would have:

- the order macro's port-1 read data leaves at 9.764 ns (0.804 ns after
  its clock pin, which the falling edge reaches at 8.960 ns), and the next
  rising edge requires a macro address at about 14.55 to 14.78 ns, so the
  path has about 4.8 to 5.0 ns;
- the union-find hop, which puts only a half-word select and an address
  select between the read data of `parents` and its own address pins, uses
  4.68 ns of that and keeps +0.148 ns;
- the outlined path adds a 10-bit compare against the nodes in flight, and
  reaches the weight macros 870 and 1,350 um from the order macro, corner
  to nearest corner (`weights_0` and `weights_1` lie west of x = 1,443 um,
  between y = 522 and 1,421 um; the order macro's north-west corner is at
  (2,248, 455) um). On release 1.3's path from the tile control at (2,267,
  696) um to the `weights_1` address pins at (1,358, 1,420) um, 1,630 um
  apart, the six wire buffers (one `buf_12`, five `buf_4`) take 3.9 ns at
  ss; a path that had the whole cycle to cross was not driven for speed,
  but even at half that delay per millimetre (1.2 ns per mm) the crossing
  to the weight macros takes 1.0 to 1.6 ns.

By this estimate the outlined path misses setup in `aged` at ss by 1 ns
or more, so building it would trade the landing count for the setup target.
The estimate comes from these figures and was not tried. The landing item
stays open after two attempts, with this as the reason that no third was
made.

4 Open after this pass
======================

- mutants 25 of 30 against 26 (sign-off), the same five survivors;
- trunk layers, 2,498 and 46 runs off met3 and met4 (own check), three
  attempts;
- up-pass landing from the order word read, 11 to 46 cycles against 8 (own
  check), two attempts, and the third not made for the reason of section 3;
- accuracy 0.671 against 0.25, three attempts;
- sign-off's slew check does not judge the clock-path limit (a 'tool:'
  row); the own clock check stands in and passes.
