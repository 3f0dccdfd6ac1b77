=========================
Sawatch-DPU Design Review
=========================

1 Findings on the plan
======================

The plan was reviewed before design work, against the requirements alone.
Each finding is a concrete case worked step by step through the plan that
showed a fault. The table below gives the failing case, its severity, the
fix now in the plan and the test or run that covers it. The bench runs
named are those of the sign-off bench check, which passed 16 of 16 items in
12 runs. In every run the SRAM wrappers assert that no word of a two-port
memory is read and written in one cycle.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| R1   | Sums held as unsigned 17.3 and 10.2 fixed    | High     | Each node's pair held in 32 bits with a  | Format study of the model, run. At |
|      | point with truncated products. A valid pixel |          | shared exponent, the format set by the   | 32 buckets it misses the target on |
|      | of disparity 100 one hop from an invalid one |          | model against the exact filter           | 24 of 44 tile and table            |
|      | at similarity 230/256 gave 119.7, at 255/256 |          | (Specification, section 6).              | combinations (largest error        |
|      | the quotient saturated, and four hops away   |          |                                          | 0.671), so the finding stays open. |
|      | the denominator truncated to 0. With 30% of  |          |                                          | +test=adversarial and              |
|      | pixels invalid the median error against the  |          |                                          | +test=workload, run, pass against  |
|      | exact filter was 7.9.                        |          |                                          | the model                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2   | An `in_last` mismatch was only counted. A    | High     | A tile ends at `in_last` or at its       | +test=framing and                  |
|      | core reset at input pixel 500 leaves the     |          | 1024th pixel, whichever comes first.     | +test=reset_core, next tile        |
|      | block 500 pixels out of step, so every later |          | Short tiles are padded with invalid      | against the model, run, pass       |
|      | tile holds 524 pixels of one matcher tile    |          | pixels, extra pixels are dropped up to   |                                    |
|      | and 500 of the next, with no recovery.       |          | `in_last`, and both are counted.         |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R3   | Each half of the register crossing was reset | High     | The core half is reset by `rst_reg_n`    | +test=reset_xfer (core reset in    |
|      | by its own clock domain. A core reset        |          | synchronized into `clk_core` and         | each cycle of a transfer) and      |
|      | landing in the two `clk_reg` cycles that     |          | acknowledges only an access performed    | +test=reset_core, run, pass        |
|      | carry the acknowledge either acknowledges a  |          | outside core reset.                      |                                    |
|      | write that the reset erased or repeats the   |          |                                          |                                    |
|      | access.                                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R4   | The table was copied at the input tile       | Medium   | Copy when no tile is in traversal,       | +test=commit and +test=paced, each |
|      | boundary. With a paced matcher that boundary |          | before a waiting tile starts. Table      | tile against one table, run, pass  |
|      | falls inside a pass, so one tile is filtered |          | writes during a pending commit are       |                                    |
|      | with two tables, and a table write after a   |          | refused (S5).                            |                                    |
|      | commit can meet the copy and tear an entry.  |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R5   | In the `shift` mode both synchronizer stages | High     | `test_mode` selects the raw reset pin in | Scan shift simulation through      |
|      | are scan flip-flops. Any 0 shifted through   |          | the reset wrapper, the shift mode has    | every chain on the final netlist,  |
|      | the second stage resets its domain, so every |          | its own reset crossing setting, and no   | release run of 56c73b6, run, pass  |
|      | chain unloads zeros.                         |          | chain ends on a synchronizer's first     |                                    |
|      |                                              |          | stage.                                   |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R6   | On a flat tile the order begins 0, 1, 32, 2, | High     | Both passes compare with the nodes in    | Cycle model, run, with up to 346   |
|      | 33, 64, and node 2 reads the final value of  |          | flight, stall on a match and forward.    | stall cycles per pass on the       |
|      | node 1 two cycles after node 1 issues,       |          | The model counts the stalls and the      | workload and 19,522 cycles for the |
|      | before it is written. The upward pass has    |          | specification gives the worst case per   | chain tile. +test=adversarial      |
|      | the same dependency through the multiplier.  |          | tile.                                    | (chain and comb trees) and         |
|      |                                              |          |                                          | +test=workload, run, pass, with    |
|      |                                              |          |                                          | 12,572 cycles for the chain tile   |
|      |                                              |          |                                          | at 32 buckets                      |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R7   | Port 1 of `parents` only reads. A            | High     | No path compression. Union by rank       | Wrapper assertion, active in every |
|      | path-halving write on port 0 to word 135 met |          | bounds a find at 11 reads, and no word   | bench run, never fired             |
|      | a port-1 read of word 135 in the same cycle, |          | is read and written in one cycle.        |                                    |
|      | about three times per textured tile, and the |          |                                          |                                    |
|      | macro's model only warns.                    |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R8   | The hop from the late `parents` read data    | High     | Root bit in each parent entry, so the    | Cycle model, run, with union-find  |
|      | through a half select, a 10-bit root compare |          | hop is two selects (about 2.8 ns aged,   | at 7,507 and a period of 8,533 on  |
|      | and an address select needed 4.35 ns of      |          | an estimate). Engine at the port faces   | the slowest workload tile.         |
|      | cells against 4.63 ns at ss with aging, 0.28 |          | of `parents`. Prefix sums at the end of  | +test=workload, run, 7,278 cycles  |
|      | ns for wire. Without it union-find took      |          | ingest, sorted edges split by direction  | per tile. Hop timed on the placed  |
|      | 8,818 cycles and the loop 10,918. The        |          | and scattered two per cycle. Union-find  | design in `aged` at ss, run,       |
|      | 2,100-cycle sort also failed at 128 buckets. |          | within 7,500 cycles.                     | -0.326 ns, the worst path, within  |
|      |                                              |          |                                          | the 5% allowance (Specification,   |
|      |                                              |          |                                          | section 5.2)                       |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R9   | No check covered 0.6 ns on clock nets or the | High     | Every SDC sets 0.6 ns on clock paths,    | Own clock checks on the final      |
|      | extra 6% of the `aged` mode. Sign-off holds  |          | leaf drivers are sized for 150 ps at     | database, release run of 56c73b6,  |
|      | clock pins to 150 ps at typical, about 0.23  |          | typical, and own scripts measure skew    | run: skew, insertion, transition   |
|      | ns at ss, so leaf drivers sized for 0.6 ns   |          | with SRAM clock pins, insertion delay,   | and aged derate pass, trunk layers |
|      | fail.                                        |          | trunk layers and the `aged` derate.      | missed (open)                      |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| R10  | Channels of 59.9 um in the macro table,      | Medium   | Pitches of 744 um and 483 um, top edges  | Floorplan check (channels,         |
|      | `parents` 55 um below `sorted_edges_1`, top  |          | 0.8 um above a multiple of 6.9 um,       | orientation, top edges, notch      |
|      | edges off the 6.9 um pattern, and the data   |          | sorted edges flush with the north edge,  | keep-out), run, passes             |
|      | face of `pixels_0` toward the die edge, 1.55 |          | `pixels_0` in MX.                        |                                    |
|      | mm from the hub.                             |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

2 Findings not taken
====================

A limit of 36,000 cells was asked for, because sign-off allows 1.5 times the
setting. The setting stays at 72,000 as a ceiling, since synthesis settings
alone move the count by half. After the first synthesis `BUCKETS` was set to
32, the legal value nearest 36,000 cells (Specification, section 1), and the
cell count is reported against 36,000.

Goals on sign-off's clock skew and clock latency figures were asked for.
They stay out of the limits, because those figures count only flip-flops and
leave out the SRAM clock pins. The project's clock scripts measure both over
every sink (R9).

3 Further cases
===============

Reading the plan against the fixed interfaces and arithmetic found cases S1
to S5 below, and simulation of the RTL found S6. S2 is still open.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| S1   | Twelve fractional bits still lose sparse     | High     | Shared-exponent pair format, with the    | Sparse tiles in the format study,  |
|      | sums. At similarity 128/256 a lone valid     |          | exponent carried through multiply, add   | run, with no pixel flushed to zero |
|      | pixel's weight is one unit of the last place |          | and divide (Specification, section 6.3). | and a largest error of 0.671.      |
|      | after 12 hops, and paths in a tile run to    |          |                                          | Sparse tiles in +test=adversarial, |
|      | hundreds of hops, so distant pixels get a    |          |                                          | run, pass                          |
|      | zero denominator or a quotient formed from a |          |                                          |                                    |
|      | few units.                                   |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S2   | The typical-only SRAM timing is derated by   | High     | Views scaled to ss and ff by the kit's   | Sign-off timing with the scaled    |
|      | 10%, which does not stand for the slow       |          | cell ratio (1.72, 0.68) in the flow and  | views, sixth pass: the port-0 hop  |
|      | corner. The union-find hop starts at the     |          | sign-off, with the 10% derate kept on    | misses by 0.156 ns in aged at ss,  |
|      | `parents` read data, so its slack at ss with |          | top (Specification, section 4). A fence  | one of the 5 failing endpoints.    |
|      | aging can be smaller than estimated.         |          | at the port faces of `parents` was tried | Open                               |
|      |                                              |          | twice and made the hop slower.           |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S3   | The breadth-first queue in `order` is        | High     | Every unit compares word addresses on    | Wrapper assertion, active in every |
|      | written at its tail and read at its head,    |          | its two-port memories and delays the     | bench run, never fired. Chain tree |
|      | and two entries share a word. When the queue |          | read on a match. The SRAM wrapper        | in +test=adversarial, run, pass    |
|      | is short the head read and the tail write    |          | asserts the rule.                        |                                    |
|      | meet on one word in one cycle, which on a    |          |                                          |                                    |
|      | chain tree happens at almost every node.     |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S4   | A reset asserted asynchronously changes the  | High     | Both resets are asserted and released    | +test=reset_core, +test=reset_reg, |
|      | flip-flops of its domain at any point of a   |          | synchronously, with a quiesce signal two | +test=reset_both and               |
|      | cycle. Live logic of the register crossing   |          | cycles ahead. The core half takes an     | +test=reset_xfer, run, pass        |
|      | that samples them, such as the               |          | access only when the core is not         |                                    |
|      | traversal-idle condition of the copy or the  |          | quiescing and makes no copy while its    |                                    |
|      | acknowledge, can capture a torn or           |          | own reset is quiescing.                  |                                    |
|      | metastable value.                            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S5   | A table write that waits for a pending       | High     | The write is acknowledged at once and    | +test=commit and +test=regs, run,  |
|      | commit holds the register port. When no copy |          | discarded, and sticky STATUS[2] is set.  | pass                               |
|      | can happen, because `out_ready` is held low  |          | The pending commit can be read in        |                                    |
|      | or the core is in reset, the port hangs and  |          | COMMIT[0] and STATUS[3].                 |                                    |
|      | not even STATUS can be read.                 |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S6   | A node's group sum reaches its parent's word | Medium   | Taken in three steps (Specification,     | Landing monitor of the testbench   |
|      | of `sums_0` or `sums_1` 9 cycles after the   |          | section 5.3). The group sum is written   | (`make landing`), release run of   |
|      | node is read from the order list, one cycle  |          | from the adder, every child writes the   | 56c73b6: 12 of 12 runs pass, every |
|      | over the 8 of the Specification, section     |          | running sum of its group, and the upward | node 8 to 8 cycles from its read   |
|      | 5.3. It reaches the forwarding register      |          | pass reads every node from the order     |                                    |
|      | after 8 cycles.                              |          | list with no read-ahead queue and        |                                    |
|      |                                              |          | decides it from the order memory's       |                                    |
|      |                                              |          | capture register, so every child lands 8 |                                    |
|      |                                              |          | cycles after the read it is decided      |                                    |
|      |                                              |          | from.                                    |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

4 Review of the clock, SRAM view, scan and landing changes
==========================================================

The revised plan changed the clock tree and its stage budget, the SRAM
views at ss and ff, the relation of the two clocks in shift with the
capture rule, and the up-pass landing with the reset of the order queue.
This review read only the requirements and the specification of this
revision, worked each case through them by hand, and ran nothing. The table
below gives each failing case, its severity, the recommendation and the
check of the specification that covers it. Every case stays open until the
specification takes the recommendation or gives the reason for none.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                                 | Severity | Recommendation                           | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| T1   | The stage budget of 3.21 ns at ss leaves     | High     | State that insertion and skew are judged | The own clock checks, insertion    |
|      | 0.29 ns only without OCV. The targets are    |          | in the late and early analysis with OCV, | and skew over every flip-flop and  |
|      | judged at ss with OCV, and with the 5% late  |          | and budget the latest path against 3.33  | SRAM clock pin at ss, provided     |
|      | derate the same path reads 3.37 ns, which    |          | ns (3.5 ns / 1.05) with a stated         | they read the analysis with OCV.   |
|      | leaves 0.13 ns for the spread in the builder |          | allowance for routed wire. Take one      | The specification does not say     |
|      | levels and the routed wire. The trial reads  |          | stage of about 0.4 ns off the latest     | which analysis they read.          |
|      | 3.334 ns, 3.500 ns in the late analysis, so  |          | path, for example the tap buffer of the  |                                    |
|      | any routed wire misses the target. Skew is   |          | far taps with their branch buffer        |                                    |
|      | budgeted the same way. The four root buffers |          | driving the builder's top buffer, and    |                                    |
|      | part at the pin, so two leaves share only    |          | pad the near taps further instead.       |                                    |
|      | the port net, and 5% of the 3.10 ns of       |          |                                          |                                    |
|      | separate path is 0.16 ns with a late derate  |          |                                          |                                    |
|      | alone and 0.31 ns with an early one as well, |          |                                          |                                    |
|      | against the 0.3 ns left for the spread in a  |          |                                          |                                    |
|      | leaf and the wire.                           |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T2   | A clock gate's registers behind a cloned     | Medium   | A gate whose registers one clone cannot  | The own clock checks at ss catch   |
|      | `sdlclkp_4`, free registers behind           |          | drive within 150 ps at tt is cut into    | the result as a skew and insertion |
|      | `clkbuf_8` leaves and each SRAM clock pin    |          | more clones rather than given a level.   | miss. No check names a sink with   |
|      | behind its own `clkbuf_8` all sit six cells  |          | No builder or repair step buffers the    | an extra level, so the cause is    |
|      | below the pin, so they differ only in the    |          | output net of a leaf driver. Nested      | not covered.                       |
|      | leaf stage and its load. The 0.3 ns leaf     |          | gates are merged into one `sdlclkp_4`    |                                    |
|      | rule bounds that spread at ss, and as cell   |          | with the AND of both enables inside the  |                                    |
|      | delay it scales to about 0.17 ns at tt and   |          | `clock_gate` wrapper. The clock scripts  |                                    |
|      | 0.12 ns at ff. Port registers are ordinary   |          | list each sink whose path differs from   |                                    |
|      | leaves and hold with them. The case fails    |          | the budget's six cells and balancing     |                                    |
|      | when a gate's subtree needs another level,   |          | stages and fail on it, and the check is  |                                    |
|      | because the builder buffers the net below a  |          | seen to fail once on a tree with one     |                                    |
|      | clone, a gate drives a second gate, or a tap |          | buffer added below a clone.              |                                    |
|      | needs a fourth builder level. Those          |          |                                          |                                    |
|      | registers are then about 0.40 ns later at    |          |                                          |                                    |
|      | ss, the latest path becomes 3.61 ns (3.79 ns |          |                                          |                                    |
|      | with OCV) against 3.5 ns, and every other    |          |                                          |                                    |
|      | leaf is more than 0.3 ns ahead and would     |          |                                          |                                    |
|      | need two `clkbuf_4` stages. At ff the extra  |          |                                          |                                    |
|      | level is about 0.16 ns and passes, so only   |          |                                          |                                    |
|      | ss shows it. The plan has no rule for this   |          |                                          |                                    |
|      | case.                                        |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T3   | The ff view multiplies every constraint      | Medium   | Scale delays and transitions only. Keep  | Not covered. Sign-off's hold       |
|      | table by 0.675, so a hold constraint at the  |          | each setup and hold constraint at the    | timing at ff uses the view as it   |
|      | macro inputs is smaller at ff than at        |          | larger of its scaled and typical values, | is given, and no check compares a  |
|      | typical, and with a 10% early derate it is   |          | add the 10% to it at both corners, and   | scaled view with the typical one.  |
|      | 0.61 of the typical value. A hold constraint |          | state the direction of the margin for    |                                    |
|      | is a difference of internal delays and need  |          | delays and for constraints separately.   |                                    |
|      | not shrink with the cells, so this is the    |          |                                          |                                    |
|      | optimistic direction for the hold checks at  |          |                                          |                                    |
|      | the address, data and control pins at ff.    |          |                                          |                                    |
|      | The plan does not say whether the 10% margin |          |                                          |                                    |
|      | raises or lowers a setup or hold constraint. |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T4   | The plan does not say whether the 5% OCV and | Medium   | State the derates on the macro arcs for  | Sign-off's timing in `aged` at ss  |
|      | the 6% derate of `aged` apply to the macro   |          | each corner and mode. The requirement    | on the routed database with the    |
|      | arcs on top of the ss scale and the 10%      |          | puts the aging derate on data-path cell  | scaled views measures the hop. The |
|      | margin. Together they take a read arc to     |          | delays, and a macro's read arc is one,   | own clock checks confirm the 6%    |
|      | 1.722 x 1.10 x 1.05 x 1.06, about 2.11 times |          | so `aged` carries it. Report the hop as  | derate on data-path cells, and the |
|      | typical, against 1.99 without the aging      |          | a miss with its figure until it closes,  | specification does not say whether |
|      | derate. The union-find hop starts at the raw |          | and keep case S2 open.                   | a macro arc is among them.         |
|      | `parents` read data and already fails setup  |          |                                          |                                    |
|      | in `aged` by 0.182 ns on the fifth pass's    |          |                                          |                                    |
|      | clock tree database, past the point where    |          |                                          |                                    |
|      | the 5% allowance of the Specification,       |          |                                          |                                    |
|      | section 5.2, applies, so its figure depends  |          |                                          |                                    |
|      | on this choice.                              |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T5   | In a scan pattern that captures with both    | High     | Write the capture procedure into the     | Not covered. The scan shift        |
|      | clocks, shift loads `loaded_table`,          |          | specification and the integration notes. | simulation only shifts, with       |
|      | `working_table` and the copy enable, which   |          | At most one clock pulses in a tester     | `scan_en` high throughout, and no  |
|      | may be loaded active, and `scan_en` falls.   |          | cycle, the order is fixed and given to   | mode times a capture.              |
|      | If `clk_reg` and `clk_core` pulse in one     |          | the pattern generator, the two capture   |                                    |
|      | tester cycle, `loaded_table` changes about   |          | edges are at least 16 ns apart at the    |                                    |
|      | 1.4 ns after its edge at ss while            |          | pins (12.5 ns of crossing and 3.5 ns of  |                                    |
|      | `working_table` samples about 3.2 ns after   |          | core insertion), `scan_en` stays low and |                                    |
|      | the `clk_core` edge, with no hold check, so  |          | `test_mode` high over both, and both     |                                    |
|      | the capture is a race. Separate tester       |          | reset pins are held inactive as in       |                                    |
|      | cycles avoid it only if the pattern          |          | shift. Add a capture to the scan shift   |                                    |
|      | generator and the tester keep them, and the  |          | simulation with delays from the routed   |                                    |
|      | plan gives neither the order nor the         |          | database, seen to differ on a pattern    |                                    |
|      | spacing. Sign-off's timing in the shift mode |          | that pulses both clocks together with    |                                    |
|      | proves each chain hop, setup and hold at ss  |          | the copy enable active. Drop the         |                                    |
|      | and ff with the routed tree, and nothing of  |          | `scan_en` case from the shift mode, so   |                                    |
|      | capture, because `scan_en` is a constant     |          | that the hold of the capture paths and   |                                    |
|      | there. The `func` mode times the capture     |          | the `scan_en` tree are timed as well.    |                                    |
|      | paths at 12.5 ns but with `test_mode` at 0,  |          |                                          |                                    |
|      | so the reset pins through the `test_mode`    |          |                                          |                                    |
|      | select and the `scan_en` tree itself are     |          |                                          |                                    |
|      | timed in no mode.                            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T6   | With the two clocks asynchronous in shift, a | Medium   | The chain tracing of the scan shift      | Not covered. The scan shift        |
|      | chain hop from a `clk_reg` register to a     |          | simulation checks that both flip-flops   | simulation traces each chain from  |
|      | `clk_core` register, or back, is timed by    |          | of each hop are on one clock and fails   | `scan_in[i]` to `scan_out[i]` but  |
|      | nothing, because a crossing has no hold      |          | otherwise. It is seen to fail once on a  | checks no clock per hop, and       |
|      | check in any mode. Such a hop appears if the |          | netlist with one hop moved across the    | sign-off's timing in the shift     |
|      | stitching puts a flip-flop on the wrong      |          | domains.                                 | mode drops the hop with the        |
|      | chain, for example one behind a gate of the  |          |                                          | asynchronous clocks.               |
|      | other domain. The two trees differ by about  |          |                                          |                                    |
|      | 1.8 ns at ss (1.43 ns against 3.21 ns), so   |          |                                          |                                    |
|      | the hop races with no lockup latch, and a    |          |                                          |                                    |
|      | shift simulation without back-annotated      |          |                                          |                                    |
|      | delays that pulses both clocks together      |          |                                          |                                    |
|      | still passes.                                |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T7   | The requirement asks that a node's upward    | High     | Get the customer's reading of which      | The testbench's upward landing     |
|      | result land in its parent's sum within 8     |          | event the 8 cycles count from, and of    | monitor in the workload run, which |
|      | cycles of reading that node from the order   |          | whether the sibling accumulator counts   | measures 11 to 36 cycles against   |
|      | list. After the change only the last child   |          | as the parent's sum, since every child   | 8. The specification does not say  |
|      | of a group meets it, counted from its hazard |          | is in it 7 cycles after its compare.     | that the run fails on it, and a    |
|      | compare and with no margin. From the same    |          | Until then report the landing as a miss  | monitor that reports a miss in a   |
|      | point the earlier children land 1 or 2       |          | with its figures (36 cycles from the     | passing run is not a check.        |
|      | cycles later (10 cycles, 49 of 1,023 nodes   |          | `order` read, 10 from the compare) and   |                                    |
|      | of the short tile). From the read of the     |          | keep case S6 open, rather than calling   |                                    |
|      | `order` word, the plain reading of the       |          | the limit met.                           |                                    |
|      | requirement, every node misses, at 11 to 36  |          |                                          |                                    |
|      | cycles in the workload run.                  |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T8   | A parent decided exactly 8 cycles after its  | Medium   | State the cycle in which a node reads    | The SRAM wrappers' same-word       |
|      | last child reads its own word of `sums_0` or |          | its own sum. If it is the decision       | assertion and the comparison with  |
|      | `sums_1`, which the macro writes at the edge |          | cycle, forward from the write data       | the model, in every bench run,     |
|      | that ends cycle 8. A node's pixel is read at |          | register at 8 cycles or stall that       | catch it once a run reaches a gap  |
|      | the edge after its decision. If its own sum  |          | parent for one. The testbench counts the | of exactly 8 cycles. No run is     |
|      | is read at that edge too, the read meets the |          | parents decided exactly 8 cycles after   | known to reach it, so the boundary |
|      | port-0 write on one word in one cycle, which |          | their last child, so that a run shows    | is not covered.                    |
|      | the Specification, section 4, forbids, and   |          | the boundary was reached.                |                                    |
|      | the parent takes the old word. The plan      |          |                                          |                                    |
|      | gives no read cycle for the own sum, and the |          |                                          |                                    |
|      | write moved one cycle earlier in this        |          |                                          |                                    |
|      | change, so the forwarding window of 5 to 7   |          |                                          |                                    |
|      | cycles may now be one cycle short.           |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T9   | The order queue got a reset because a        | Medium   | State how the readers of `working_table` | The four-state simulation on the   |
|      | register without one fed registers with a    |          | stay known before the first commit, for  | final netlist. The specification   |
|      | reset on every edge. `working_table` is      |          | example a lookup register loaded only    | reports it only for the fifth      |
|      | another register without a reset, 256        |          | for a decided node. Run the four-state   | pass's netlist, before the change, |
|      | flip-flops unknown from power-up to the      |          | simulation on the final netlist with no  | and it covers the chain ends of    |
|      | first commit, and the aggregation engine     |          | commit and report each flip-flop with a  | that netlist only.                 |
|      | reads S(v) and K(v) from it. If that lookup  |          | reset that is unknown after release, not |                                    |
|      | loads a register with a reset on every edge, |          | only the control and scan outputs,       |                                    |
|      | as the queue head did, the register is       |          | because any of them can end a chain      |                                    |
|      | unknown after release, can end a chain, and  |          | after the next stitching.                |                                    |
|      | leaves its `scan_out` unknown. The 0 of 730  |          |                                          |                                    |
|      | was measured on the engine alone, and the    |          |                                          |                                    |
|      | table belongs to `reg_core`, so it shows     |          |                                          |                                    |
|      | this case only if that simulation drove the  |          |                                          |                                    |
|      | table inputs unknown, which the              |          |                                          |                                    |
|      | specification does not say.                  |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| T10  | The write data register of `sums` port 0 now | Low      | Report the slack of the new path in      | Sign-off's timing in `aged` at ss  |
|      | takes the adder output, so its path is the   |          | `aged` at ss from a run on the changed   | on the routed database of the      |
|      | sibling loop with one AND-OR level more and  |          | netlist. Place the write data register   | changed netlist, not yet reported  |
|      | one more load on the adder. The only figure  |          | beside the adder, so that the wire to    | in the specification.              |
|      | for that loop is 0.57 ns of slack in `aged`  |          | `sums_0` and `sums_1` takes the          |                                    |
|      | on the fifth routed pass, before the change, |          | following cycle, as the landing of cycle |                                    |
|      | and the specification gives none for the new |          | 8 allows.                                |                                    |
|      | path. The register also feeds the port-0     |          |                                          |                                    |
|      | data pins of both `sums` macros, and if it   |          |                                          |                                    |
|      | is placed toward them the wire falls into    |          |                                          |                                    |
|      | the loop's cycle.                            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

5 Review of the running-sum writes
==================================

The upward pass now writes the running sum of a group after every child
(Specification, section 5.3). This review read only the requirements and
the changed specification, worked each case through them by hand and with
a small cycle sketch of the pass as written, and ran nothing of the
project. It also worked the parent decided 8 or 9 cycles after its closing
child, the result and history registers at 5 to 7 cycles, the stall below
5, back-to-back and spaced siblings, a vertical edge within one bank, the
root and a leaf, and found them sound. The table below gives each failing
case and what was done.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| U1   | A parent decided 5, 6 or 7 cycles after its  | Medium   | Taken: a parent that takes a forwarded   | The wrappers' same-word assertion  |
|      | closing child would meet a running-sum write |          | sum issues no read, and a read is        | in every bench run, pass           |
|      | of its own word if it read that word in its  |          | registered in the parent's cycle 1       |                                    |
|      | cycle 1. The plan gave neither the read      |          | (Specification, section 5.3).            |                                    |
|      | cycle nor the rule that such a parent reads  |          |                                          |                                    |
|      | nothing.                                     |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U2   | The result queues had no stated depth, stall | High     | Taken: 8 entries a bank, no decision     | Bench runs, pass. The full-queue   |
|      | rule or drain. On a tile of two-pixel        |          | while 8 results of the bank are in       | stall occurs in every run, 86 to   |
|      | vertical stripes the own results of `sums_0` |          | flight or waiting, and a pass ends only  | 592 cycles a run (a probe in a     |
|      | would need 488 entries without a stall.      |          | with both queues empty (Specification,   | scratch build of the landing       |
|      |                                              |          | section 5.3).                            | check)                             |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U3   | A node and its vertical neighbours share a   | Medium   | Bound stated (Specification, section     | Count on the reference model's     |
|      | bank. On the stripe tile `sums_0` takes      |          | 5.3). Banking by the parity of row plus  | tree of the stripe tile. No bench  |
|      | 1,520 port-0 writes in one upward pass,      |          | column would spread the writes but       | run                                |
|      | about 420 cycles over the pass's share.      |          | changes the packing of three units, and  |                                    |
|      |                                              |          | was not done.                            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U4   | The landing monitor credits the k-th write   | Medium   | None in the monitor. The weakness is     | Not covered                        |
|      | of a parent's word to the k-th child without |          | stated (Specification, section 5.3).     |                                    |
|      | reading the data, so a design whose write    |          |                                          |                                    |
|      | carried one contribution too few would be    |          |                                          |                                    |
|      | judged on time, and the output comparison    |          |                                          |                                    |
|      | would not see it.                            |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U5   | The text said a design that writes the group | Low      | Taken (Specification, section 5.3).      | Landing check on the RTL before    |
|      | sum once is judged late for all but its      |          |                                          | the change, run: misses on groups  |
|      | first child. Every child of a group of two   |          |                                          | of two or more                     |
|      | or more is judged late.                      |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U6   | The earlier design's lateness was given as 1 | Low      | Taken (Specification, section 5.3).      | Worked case only                   |
|      | or 2 cycles. A closing child held by a       |          |                                          |                                    |
|      | hazard makes it 4.                           |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U7   | Section 5.1 still gave the cycle figures     | Low      | Taken: 7,450 and 7,280 cycles            | Sign-off's bench check, run        |
|      | from before the change.                      |          | (Specification, section 5.1).            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U8   | The plan did not say where a group starts,   | Low      | Taken: the accumulator is held at ZERO   | Bench runs, pass                   |
|      | so the first node of a pass could add the    |          | outside the upward pass and cleared      |                                    |
|      | result left by the previous pass.            |          | after every closing child                |                                    |
|      |                                              |          | (Specification, section 5.3).            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| U9   | The section said every child meets the       | Low      | Taken: the text and the status of the    | Landing check, release run of      |
|      | limit, while the count from the order list   |          | figures said the limit was missed until  | 56c73b6: 12 of 12 runs pass        |
|      | read, which the requirement uses, is missed. |          | the upward pass without read-ahead met   |                                    |
|      |                                              |          | it (Specification, sections 5.3 and 10). |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

6 Review of the clock leaves behind macros
==========================================

The clock-tree step now gives every leaf driver behind a macro a copy of
its builder buffer, and corrects those leaves' arrivals by a trial global
route (Specification, section 8.1). This review read only the requirements
and the specification, took pin positions from the kit's SRAM LEF and
stage delays from the kit's Liberty, worked each case by hand, and ran
nothing of the project. It found sound the load that copies put on the net
above, several leaf drivers of one buffer behind different macros, the
depth of every leaf, a leaf in a channel or past a single corner, a leaf
behind two macros, the 150 ps clock-pin slew at typical, hold at ff
between a copied leaf and registers beside its original, the trunk rule
on the copy nets, a final route on the other side of a macro from the
trial, and macro corners at the notch and the die edge. The table below
gives each failing case and what was done.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| No.  | Failing case                                 | Severity | Fix                                      | Covered by                         |
+======+==============================================+==========+==========================================+====================================+
| C1   | The latest-path budget has no stage for a    | Medium   | Taken in part: the section states that a | Own clock check of release 1.4,    |
|      | copy. A copy driving a 1,000 to 1,200 um     |          | copy is the same cell as its original    | run: latest sink is a register on  |
|      | detour is slower than a normal last builder  |          | (all 12 copies of release 1.4 are        | no copy, insertion 3.018 ns at ss  |
|      | level, so a leaf on a copy could become the  |          | clkbuf_16, for which the reviewer's      |                                    |
|      | latest sink and use the 0.13 ns of insertion |          | figure is 0.05 to 0.09 ns over a normal  |                                    |
|      | margin left after OCV.                       |          | stage) and that the correction pads the  |                                    |
|      |                                              |          | other leaves toward it. The table is not |                                    |
|      |                                              |          | redone.                                  |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C2   | The order of the steps was not stated.       | Medium   | Taken: the copies are decided by the     | Worked case; clock-tree step of    |
|      | Measured on the net before the copy, the     |          | route round the corner, and the trial    | release 1.4                        |
|      | correction would put a copied leaf about     |          | global route runs once after them and    |                                    |
|      | 0.15 ns late.                                |          | before the balance stages                |                                    |
|      |                                              |          | (Specification, section 8.1). The flow   |                                    |
|      |                                              |          | already ran in that order.               |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C3   | The far-leaf move measures straight          | Medium   | Not taken in this release: the move rule | Own clock check of release 1.4,    |
|      | distance, so a capture gate under a macro    |          | is unchanged, and the copy carries the   | run                                |
|      | can move to a buffer across the macro (450   |          | long route alone. The worst clock-net    |                                    |
|      | um straight, 1,194 um round it) instead of   |          | transition of release 1.4 is 0.432 ns at |                                    |
|      | one 663 um away by either measure, and its   |          | ss.                                      |                                    |
|      | copy inherits the long route.                |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C4   | A builder buffer that is itself behind a     | Medium   | None needed in release 1.4: no clock net | Corner test on release 1.4's final |
|      | macro is not covered, so the wire round the  |          | between builder, tap or copy buffers in  | database, run                      |
|      | macro on its input net stays unseen by the   |          | its final database has a route that must |                                    |
|      | balance.                                     |          | pass a macro corner (the same corner     |                                    |
|      |                                              |          | test, run on that database). The rule is |                                    |
|      |                                              |          | not extended.                            |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C5   | The correction uses the whole arrival        | Low      | None: global skew cannot widen, since    | Not covered                        |
|      | difference, so a copied leaf takes the       |          | the median lies inside the other leaves' |                                    |
|      | median trunk error of all leaves and not     |          | errors. Recorded as a weakness.          |                                    |
|      | that of its own tap, which can offset it     |          |                                          |                                    |
|      | from its tap-mates by up to about 0.2 ns.    |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C6   | The copy's net has no length bound. A        | Low      | None in the rule. Copies are clkbuf_16   | Own clock check of release 1.4,    |
|      | clkbuf_8 copy would reach 0.6 ns of slew at  |          | in release 1.4 (0.32 to 0.36 ns at 1,200 | run: 0.432 ns at ss                |
|      | about 1,250 to 1,400 um of detour.           |          | um by the reviewer's figures), and the   |                                    |
|      |                                              |          | own clock check holds every clock net to |                                    |
|      |                                              |          | 0.6 ns.                                  |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| C7   | The global-route estimate takes the          | Low      | None: the routed skew of release 1.4 is  | Own clock check of release 1.4,    |
|      | platform's layer capacitance (0.215 fF/um on |          | 0.486 ns at ss. Recorded as a weakness.  | run                                |
|      | met3), the placement estimate 0.16 fF/um, so |          |                                          |                                    |
|      | the detour wire of a copied leaf is          |          |                                          |                                    |
|      | overcorrected by about 0.07 to 0.1 ns.       |          |                                          |                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

The review also noted that the kit's LEF puts port 1's clock and read data
on the north face of the 512x32 macro, which faces the north core edge for
both `sorted_edges` macros (Specification, section 7.3). That holds only
because port 1 of those macros is unused (its enable and address are tied
to 0 at the top level), which section 7.3 implies and does not state. It
was not changed.

7 Review of the upward pass without read-ahead
===============================================

The upward pass reads every node from the order list, decides it from the
order memory's capture register, sends its reads straight to the macro
pins, forms the node total in one cycle and reads a stalled node again
(Specification, section 5.3). A review of that section read only the
requirements and the specification, worked each case by hand on the step
table of section 5.3, and ran nothing of the project. It found sound the
step timing against the capture rule of section 4, back-to-back and spaced
siblings, the source of a parent's child sum for every distance from its
closing child, hazard stalls at one to three cycles, long credit stalls (no
deadlock, and no return into the stall range), two stalls in a row, a
node's own result against its children's writes and against reads, the odd
and even entries of a word, entry 1023, the root and the end of a pass, the
bank write counts of the stripe and flat tiles, and the buffer select copy.
The table below gives each failing or unclear case and what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The change leaves no cycle of margin, and the specification gave no
       timing for the new one-cycle paths (the decision to the macro pins,
       the node total, the sibling adder).
     - High
     - Taken: placed and judged at the clock tree and global route in three
       trials before a full pass (fourteenth-pass record). That pass missed
       the clock skew and the slew limit on nets that the antenna repair
       had routed round the `parents` macro. The flow now gives such nets
       their guides from before the repair back (fifteenth-pass record),
       and the release run met both (sixteenth-pass record).
     - Release run of 56c73b6, run
   * - L2
     - A stalled node that still sent its sums read could meet an earlier
       sibling's running-sum write of the same word.
     - Medium
     - Taken in the text: every read enable is gated by the decision, so a
       stalled node reads nothing (section 5.3). The landing monitor counts
       the stalls made while an earlier sibling's running sum is still to
       be written, and `make landing` fails if none occurs.
     - Wrapper assertion and landing check in the 12 bench runs, run (507
       such stalls in the release run of 56c73b6, in every run)
   * - L3
     - "Read" and "landed" are not defined. The count restarts at every
       re-read, so counted from the first read a stalled node lands later.
     - Medium
     - Taken: the monitor prints the count from the first read of the word
       in the pass beside its criteria (8 to 18 cycles), and section 5.3
       states the reading of the requirement and that figure.
     - Landing check, run
   * - L4
     - The cycle model still holds stalled nodes, and the pass is bound by
       the busier bank's port-0 writes.
     - Medium
     - Taken: the model reads a stalled parent again (section 5.1). It
       still has no result credits and no write ports, which section 5.1
       states.
     - Cycle report of the model, run
   * - L5
     - The landing figures do not show which stall cases the runs reached.
     - Medium
     - Taken: the monitor tells hazard and credit stalls apart at the ports
       and prints the count of 13 stall cases in every run, and `make
       landing` fails when a case is reached in no run. Two cases were
       reached in none, so the adversarial case has a ninth tile that
       reaches both (section 5.3).
     - Landing check, run
   * - L6
     - The forwarding sources hold only if the result and history registers
       shift on every edge.
     - Low
     - Taken in the text: they load on every edge (section 5.3).
     - Bench output comparison, run
   * - L7
     - Stall rules left open: the order read in the cycle of a one-cycle
       match, the priority of a hazard over a credit, no read after entry 0.
     - Low
     - Taken in the text (section 5.3).
     - Bench runs, run, and the stall case of a hazard and a missing
       credit together in the landing check
   * - L8
     - The child-sum select registers have no reset and could make the
       operand register unknown after release, the failure class of
       section 9.1.
     - Low
     - None in the design.
     - Four-state simulation of the RTL and of the final netlist, run
   * - L9
     - The root's path through the pipeline is not stated.
     - Low
     - Taken in the text (section 5.3).
     - Bench runs, run
   * - L10
     - The south row is mirrored, so port 1 of `sums` faces away from the
       engine, and the upward reads use port 1.
     - Medium
     - Taken: the port 1 read-data registers of `sums` and the pixel
       buffers sit at the engine, and the raw read data crosses in half a
       cycle (section 5.3).
     - Release run of 56c73b6, run
   * - L11
     - Section 5.4 still describes the old stall rule, and the chain tile
       figure predates the change.
     - Low
     - Taken: section 5.4 names the re-read and gives the new figure.
     - Adversarial run of the bench, run
   * - L12
     - The cell count and utilization do not say whether they include the
       change.
     - Low
     - Taken in the run record and the README, which give the counts of the
       release run.
     - Release run of 56c73b6, run
