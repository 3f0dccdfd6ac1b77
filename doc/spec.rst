=========================
Sawatch-DPU Specification
=========================

1 Design
========

Sawatch-DPU fills the invalid pixels of the disparity maps produced by the
stereo matcher of the robot vision processor. The matcher delivers each map
as 32x32 tiles, with every pixel carrying its color, a 7-bit disparity and a
valid bit. The block refines each tile on its own and passes it on to the
frame writer with the disparity in 7.4 fixed point and a filled flag.

Each tile is treated as a 4-connected grid graph. The color difference
across every grid edge is quantized into a weight bucket, and the minimum
spanning tree of the grid is built from those weights. A valid pixel leaves
with its own disparity. An invalid pixel leaves with the average of the
valid disparities of the tile, each weighted by the product of the
similarities along the tree path between the two pixels, and with the filled
flag set. The similarity of each bucket comes from a table that software
loads.

The block is one flat level, `sawatch_dpu`, of standard cells and ten SRAM
macros in the sky130hd kit. It is closed on the long-life industrial grade,
at ss, 1.60 V and 100 C with a 6% aging derate. The main figures are listed
below.

==============================  =============================================
Figure                          Value
==============================  =============================================
Tile                            32 x 32 pixels
Throughput                      one tile per 10,000 `clk_core` cycles
Frame rate                      30.8 frames per second at 640x400 (260 tiles)
Core clock `clk_core`           80 MHz
Register clock `clk_reg`        25 MHz, asynchronous to `clk_core`
Weight buckets `BUCKETS`        32, legal from 32 to 128
SRAM macros                     eight 512x32 and two 1024x8
==============================  =============================================

A 640x400 map takes 20 by 13 tiles, so one tile per 10,000 cycles at 80 MHz
gives 8,000 tiles and 30.8 maps per second. `BUCKETS` is the main area
lever. It sets the size of the histograms, the prefix sums and the
similarity table but not the throughput. The plan started at 64, and the
first synthesis (sky130hd, the flow's synthesis, before placement) gave
58,443 cells at 64 buckets and 46,708 at 32. `BUCKETS` is therefore set to
32, the legal value nearest the planned 36,000 cells. The right and down
histograms and prefix sums then have 32 entries each, and both copies of
the similarity table 32 entries of 8 bits. The cost is accuracy, which is
worse at 32 buckets than at 64 (section 6.7).

The plan's 36,000 cells were too few for the units it lists. The design
needs the cells below at 32 buckets, counted on the hierarchical netlist of
the synthesis of the release run of 56c73b6 (`make handoff-figures`).
Synthesis dissolves the port multiplexers of the memories into the top
level, so that their constant requests fold, and their cells are counted
with the top level. "Memories" holds the SRAM wrappers alone. The
aggregation engine holds two fifths of the cells, in its pair arithmetic
for both passes.

==============================  ==========
Unit                            Cells
==============================  ==========
Aggregation engine              19,017
Ingest and prefix sums          7,055
Edge sort                       6,366
Tree sequencer                  4,040
Output stage and divider        3,448
Union-find                      2,460
Register port, `clk_reg` half   2,111
Register port, `clk_core` half  902
Memories (wrappers)             624
Top level, port multiplexers    1,576
Tile control, resets            158
Total                           47,757
==============================  ==========

2 Tile algorithm
================

The algorithm of this section and section 6 is bit-exact. The reference
model (`model/dpu_model.py`) implements it, and the testbench compares every
output pixel with the model. The framing that forms a tile from the input
stream is given in the Interface specification, section 3.

2.1 Edge weights
----------------

Pixel p of a tile is numbered 32 row + col in raster order, from 0 to 1023.
A pixel with col < 31 has a right edge to p + 1, and a pixel with row < 31
has a down edge to p + 32, which gives 992 edges of each kind. The weight of
an edge is the bucket of its largest channel difference::

    diff   = max(|dR|, |dG|, |dB|)          0 to 255
    bucket = (diff * BUCKETS) >> 8          0 to BUCKETS - 1

2.2 Spanning tree
-----------------

Edges are taken in ascending bucket order. Within one bucket every right
edge comes before every down edge, and each kind is taken in ascending pixel
number. An edge joins the tree when its two pixels lie in different
components, and construction stops after 1023 unions. The tree is therefore
fixed by this order alone and does not depend on how the union-find engine
ranks its sets.

2.3 Traversal order
-------------------

The tree is walked breadth-first from pixel 0, the root, which takes order
index 0. When a node is taken from the queue, its tree neighbours other than
its parent are appended in the order right (v + 1), down (v + 32), left (v -
1) and up (v - 32). The children of one parent are therefore adjacent in the
order list. The upward and downward passes over this order are defined in
section 6.5.

3 Units and tile pipeline
=========================

The block runs two loops side by side. Construction of tile n + 1 (sort and
spanning tree) overlaps the traversal of tile n (tree walk, both passes and
output). The units and the memories they use are listed below.

+------------------------+------------------------------------------------------------+--------------------------------+
| Unit                   | Work per tile                                              | Memories                       |
+========================+============================================================+================================+
| Ingest and edge        | Takes 1024 pixels, keeps one row to form the down edges,   | Writes weights, pixels         |
| weights (`ingest`)     | writes weights and pixel bytes, counts the right and down  |                                |
|                        | bucket histograms and forms their prefix sums at the end   |                                |
|                        | of the tile                                                |                                |
+------------------------+------------------------------------------------------------+--------------------------------+
| Counting sort          | Scatters right and down edges into their own sorted lists, | Reads weights, writes sorted   |
| (`edge_sort`)          | two edges per cycle                                        | edges                          |
+------------------------+------------------------------------------------------------+--------------------------------+
| Union-find engine      | Kruskal over the sorted lists, bucket by bucket, with      | Reads sorted edges, reads and  |
| (`union_find`)         | union by rank and a root bit in each entry. Marks the tree | writes parents, writes tree    |
|                        | bits and stops at 1023 unions or at the last edge          | bits                           |
+------------------------+------------------------------------------------------------+--------------------------------+
| Tree sequencer         | Breadth-first walk from pixel 0 with the order list as its | Reads weights, writes and      |
| (`tree_sequencer`)     | queue. Clears the sum of every node it takes from the      | reads order, writes sums       |
|                        | queue                                                      |                                |
+------------------------+------------------------------------------------------------+--------------------------------+
| Aggregation engine     | Upward pass in reverse order, then downward pass in order  | Reads order, weights, pixels,  |
| (`aggregation`)        |                                                            | reads and writes sums          |
+------------------------+------------------------------------------------------------+--------------------------------+
| Output stage           | Reads the sums and pixels in raster order, divides, drives | Reads sums, pixels             |
| (`output_stage`,       | the output stream                                          |                                |
| `divider`)             |                                                            |                                |
+------------------------+------------------------------------------------------------+--------------------------------+
| Register port          | Four-phase port and clock crossing, loaded and working     | None                           |
| (`reg_port`,           | similarity tables, status and counters                     |                                |
| `reg_core`)            |                                                            |                                |
+------------------------+------------------------------------------------------------+--------------------------------+
| Tile control           | Owns the buffer states, starts each unit and selects the   | Drives the memory selects      |
| (`tile_control`)       | memory ports                                               |                                |
+------------------------+------------------------------------------------------------+--------------------------------+

The weight and pixel memories are ping-pong pairs. A buffer belongs to one
tile from its first input pixel to its last output pixel and passes through
the states FREE, INGEST, BUILT_WAIT, CONSTRUCT, READY and TRAVERSE. The
sorted edges and parents belong to construction, and the order list and sums
to traversal, so each of them is single. A new tile can enter only when a
buffer is free, which is when the tile two ahead of it has left the block.

4 Memories
==========

Every memory is a kit macro behind a wrapper (`sram_512x32`, `sram_1024x8`).
The 512x32 macro is `sky130_sram_2kbyte_1rw1r_32x512_8` and the 1024x8 macro
is `sky130_sram_1kbyte_1rw1r_8x1024_8`. Port 0 reads and writes with a byte
mask and port 1 only reads. The ten memories and their packing are listed
below.

+--------------------------+----------+--------------------------------------------------------------------------------+
| Memory                   | Macro    | Contents and packing                                                           |
+==========================+==========+================================================================================+
| `pixels_0`, `pixels_1`   | 1024x8   | Word p holds pixel p, with the disparity in [6:0] and the valid bit in [7]     |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `weights_0`, `weights_1` | 512x32   | Word w holds pixel 2w in [15:0] and pixel 2w + 1 in [31:16]. Byte 0 of a pixel |
|                          |          | is {tree_right, right bucket[6:0]} and byte 1 is {tree_down, down              |
|                          |          | bucket[6:0]}. An absent edge is 0                                              |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `sorted_edges_0`         | 512x32   | Right edges in Kruskal order. Entry j sits in word j >> 1, even entries in     |
|                          |          | [15:0], and holds the pixel number in [9:0] with the upper bits 0              |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `sorted_edges_1`         | 512x32   | Down edges, packed in the same way                                             |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `parents`                | 512x32   | Entry n sits in half n & 1 of word n >> 1 and holds the parent in [9:0], the   |
|                          |          | rank in [13:10], the root bit in [14] and 0 in [15]                            |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `order`                  | 512x32   | Entry i sits in half i & 1 of word i >> 1 and holds the node in [9:0], the     |
|                          |          | direction of its parent in [11:10] (0 left at v - 1, 1 up at v - 32, 2 right   |
|                          |          | at v + 1, 3 down at v + 32), the first-child flag in [12], the root flag in    |
|                          |          | [13] and 0 in [15:14]. The first-child flag marks the first child of a parent  |
|                          |          | in breadth-first order                                                         |
+--------------------------+----------+--------------------------------------------------------------------------------+
| `sums_0`, `sums_1`       | 512x32   | The pair of node n sits in `sums_0` for even n and `sums_1` for odd n, at word |
|                          |          | n >> 1, in the format of section 6.3                                           |
+--------------------------+----------+--------------------------------------------------------------------------------+

A macro registers its address and controls on the rising edge and presents
read data after the following falling edge, about 3 ns after it in the
macro's simulation model and 0.51 ns after it in the typical Liberty view. The data goes unknown 1 ns after the next rising edge, so the
wrapper captures every read in a flip-flop with no logic in front of it.
Data read in cycle t is available in cycle t + 2 and held until the next
capture. The one exception is the union-find hop of section 5.2, which uses
the raw read data of `parents` in cycle t + 1.

No memory is read on port 1 and written on port 0 at the same word in one
cycle, because the macro does not characterize that case. Two entries share
most words, so units compare word addresses rather than entry numbers, and
every wrapper asserts the rule in simulation.

The kit gives the macros a typical view only. The flow and sign-off time
them at ss and ff with views scaled from it, in which every delay,
transition and constraint table is multiplied by the kit's standard-cell
delay ratio between that corner and typical (1.722 at ss, 0.675 at ff). The
SRAM arcs keep a 10% derate each way on top of the scaled views as margin
(Design review, section 3, case S2). Every timing figure that rests on the
macros is therefore an estimate from scaled views.

5 Cycle budget
==============

5.1 Budget per tile
-------------------

The budget below holds with one input pixel per cycle and `out_ready` high.
The tile period is the longer of the two loops and stays below 10,000 cycles
on the workload. Ingest of a tile starts when the tile two ahead has left,
so it belongs to the traversal loop and runs under the union-find of the
tile ahead.

=======================================  ===============================  ============
Phase                                    Cycles                           Loop
=======================================  ===============================  ============
Ingest and prefix sums                   1,024 plus 41                    traversal
Scatter, two edges per cycle             1,050                            construction
Union-find                               7,500                            construction
Construction loop                        8,550
Tree walk                                2,100                            traversal
Upward pass                              1,100 plus hazard stalls         traversal
Downward pass                            1,100 plus hazard stalls         traversal
Output                                   1,100                            traversal
Traversal loop with the next ingest      7,000
=======================================  ===============================  ============

The cycle model of the engines (`model/cycle_model.py`, reported by
`model/cycle_report.py`) counts every phase on the bench tiles with an
aggregation latency of 6 cycles. The testbench measures whole tiles in its
workload run (`+test=workload`). Both are given below for 32 buckets, the
model on its slowest workload tile. The model assumes slower engines than
the RTL has, so its figures are estimates that lie above the measured ones.
In the upward pass the model follows the rule of section 5.3. A parent that
is not ready is read again and tried 2 cycles later, or 3 cycles later when
its first child was decided in the cycle before, and the nodes behind it
are read again, so the next node follows one cycle after the parent's
decision. The model takes a parent as ready 6 cycles after its first child,
where the RTL forwards from 4 cycles, and it has no result credits and no
write ports of the sums memories, so credit stalls and the writes that
gather on one bank are left out.

======================================  =======  ======  ======  ==============
Budget                                  Limit    Model   Bench   Result
======================================  =======  ======  ======  ==============
Union-find                              7,500    7,507           missed by 7
Construction loop                       8,550    8,533           met
Traversal loop with the next ingest     7,000    7,004           missed by 4
Tile period, slowest workload tile      10,000   8,533   7,442   met
Cycles per tile over the workload       10,000           7,278   met
======================================  =======  ======  ======  ==============

In the model union-find misses its share by 7 cycles on one tile and the
traversal loop by 4 cycles on another, and the construction loop still
meets its own. The slowest traversal loop spends 346 and 303 cycles in
stalls in its two passes, and its upward pass reads a parent again 162
times. A model that held a stalled parent instead gave 6,966 cycles for
that loop. At 64 buckets the model gives 7,480 cycles for union-find and
7,118 for the traversal loop, 118 over its share, and at 128 buckets a
construction loop of 8,696, 146 over its share. With the full 8 cycles of
aggregation latency the traversal loop takes 7,469 at 32 buckets, and with
4 cycles, the RTL's forwarding distance, 6,639. The period stays below
10,000 in every one of these cases.

5.2 Union-find hop
------------------

The union-find budget rests on two finds in flight, one on each port of
`parents`, and on one hop per cycle. A hop uses the raw read data of one
entry to address the next read of the same memory. The root bit in each
entry reduces the logic between the late read data and the next address to a
half-word select and an address select. The placer pulls the engine
toward `parents`, because a fence at the port faces of the macro made the
hop slower on two trials (run record on the SRAM views). Finds do not compress paths, because port 1 cannot
write and a write on port 0 to a word that port 1 reads in the same cycle is
not allowed. Union by rank bounds the rank at 10 and a find at 11 reads.

The hop on port 0 is the worst path of the placed design (section 8.4).
The read data leaves `parents` 0.82 ns after the falling edge in the view
scaled to ss with the 10% derate, and the select logic and its wire
buffers follow before the address pin. The hop on port 1 kept 1.08 ns of
slack on the fifth pass's clock-tree database with the scaled views, where
port 0 missed by 0.18 ns (run record on the SRAM views). These figures are estimates, for the
reasons given in sections 4 and 8.4.

5.3 Upward pass and sibling loop
--------------------------------

In the upward pass a node's contribution must reach its parent's sum within
8 cycles of reading the node from the order list. Children of one parent are
adjacent in the order list, so their contributions are summed in a sibling
accumulator before the parent's sum is written. The accumulator is a pair
addition (section 6.4) with a forwarding select, and it must complete in one
cycle.

Upward, the order list is read once for each node, one entry a cycle from
entry 1023 down to entry 0, so each word is read once for each of its two
entries. The node is decided from the wrapper's capture register of that
read, with no queue in between. Its edge-weight, pixel and own-sum reads go
from the decision logic straight to the macro pins, and the node total is
formed in one cycle. The table below gives the steps of one node, counted in
rising edges from the edge R at which the order macro registers the read.

=========  ==================================================================
Edge       Step
=========  ==================================================================
R          Order macro registers the read of the node's entry
R + 1      Wrapper captures the order word
R + 2      End of the decision cycle (cycle 0): entry select, hazard compare
           with the nodes in flight and credit check. The weight, pixel and
           sums macros register the node's reads at this edge
R + 3      Wrappers capture the read data
R + 4      Scale factor from the similarity table, and node total (pixel pair
           plus child sum) from one pair addition into the operand register
R + 6      Product of the operand and the scale factor (two cycles)
R + 7      Sibling loop: the running sum of the group is loaded into the
           result register and into the write-data register of `sums` port 0
R + 8      The sums macro writes the parent's word
=========  ==================================================================

Every child therefore lands 8 cycles after its read and 6 cycles after its
decision, with no margin. Every child writes the running sum of its group,
the contributions of the children that have arrived so far, and the write
of the closing child, the first child in breadth-first order and the last to
arrive, carries the whole group sum.

A parent decided 4, 5 or 6 cycles after the closing child of its group takes
the group sum from the result register or its two history registers and
issues no read of its own word. From 7 cycles on it reads its own word from
the macro, which registers that read at least one edge after the closing
write. A parent decided 1 to 3 cycles after it must stall. A stalled node is
not held. It is dropped together with the read behind it and read again, so
its landing counts from the new read. After a match 2 or 3 cycles back the
node is read again at once and decided 2 cycles later. After a match with
the closing child of the cycle before, it is read again one cycle later and
decided 3 cycles later, at the start of the forwarding window. A node
without a free result credit is read again every 2 cycles until one is free.
A stall therefore costs at least 2 cycles. A match with the closing child of
the cycle before takes precedence over a missing credit. A node that stalls
issues no read of the weight, pixel and sums memories, because every read
enable is gated by the decision, and in the cycle of such a match the order
memory reads nothing. No read follows entry 0. The result register and its
two history registers load on every edge, bubbles included, so the source
of a forwarded sum is set by the cycles since the closing child's decision.
The root takes no edge-weight read, and its total goes only to its result
queue, never into the accumulator. The earlier writes of a group end before
the closing child's, so a parent's read never meets them.

The accumulator is held at ZERO in the downward pass and while the engine is
idle, and it is cleared after every closing child, so every group, the
first of a pass included, starts from ZERO. Every wrapper asserts in
simulation that no word is read on port 1 in the cycle it is written on
port 0 (section 4), and no bench run has failed it.

Each node's own result Aup(v), which the downward pass reads, waits in a
queue of 8 entries for its bank and is written on port 0 in a cycle without
a running-sum write to that bank. A node is decided only while fewer than 8
results of its bank are in flight or waiting, so a queue never overflows. A
pass ends only when both queues are empty and no write is in flight, so the
downward pass reads only written results. The downward pass, which the
landing limit does not concern, keeps its read-ahead queue of 8 entries, two
entries per word, and its request registers.

The node total has one cycle from the capture registers of `sums_0`,
`sums_1` and the pixel buffers, the same adder as the sibling loop with only
the child-sum select in front. That select is decoded one cycle ahead into
registers without a reset. The engine selects its traversal buffer by a copy
of the tile control's select, which lags by one cycle, and a bench assertion
checks that the copy equals the select in every cycle while the engine runs.
The port 1 read-data registers of `sums_0`, `sums_1` and the pixel buffers
stay at the engine where placement puts them, and the macro pin gets a
buffer, because the raw read data has half a cycle to reach them and the
total has no time for the wire. Every other read-data register sits at its
macro pin (section 7.3).

Three RTL changes after the freeze serve this limit (run record on the RTL
changes after the freeze, and the twelfth and fourteenth pass records). The
first wrote the group sum from the adder output and not one cycle later from
the result register, the second wrote the running sum after every child, and
with both every child landed 8 cycles after its decision but 11 to 46 cycles
after the read of its order word, because of the read-ahead queue and the
request registers. The third removed both from the upward pass as described
above. It reads the order list about 1,024 times in a pass, plus the stalled
nodes, against 512 before. On the workload run of the testbench the cycles
per tile went from 7,280 to 7,278 and the slowest tile from 7,450 to 7,442
cycles.

A node and its vertical neighbours share a bank, so the running-sum writes
can gather on one bank, and the upward pass takes at least as many cycles
as the busier bank has port-0 writes. On a tile of vertical stripes two
pixels wide, 1,008 of the 1,023 children have their parent in `sums_0`,
which then takes 1,520 writes in the pass, against 1,024 when each group was
written once (count on the reference model's tree of that tile). That is
about 420 cycles over the pass's share in section 5.1. Such a tile is not
in the workload, and the period of 10,000 cycles is a rate on the workload
(section 5.4).

The landing check (`make landing`) builds the testbench with a landing
monitor on the macro models and judges every node of the 12 bench runs in
two counts: from the node's decision, which the bench samples inside the
aggregation engine, and from the last read of the node's order word before
that decision. The odd entry of a word is read one cycle ahead of its even
sibling, and the monitor counts it from its own read and not from the
sibling's. The monitor takes the k-th write of a parent's word in a pass as
carrying the first k children to arrive. It does not compare the written
data, so a design whose k-th write carried fewer than k contributions would
still be judged on time, and the output comparison would not see it either,
because a parent uses only the closing write or a forwarded sum. A design
that read a word again without using the data would likewise be counted
from that read. The figures below come from that check.

==============================================  ========  ============
Landing, cycles, 12 bench runs                  Limit     Measured
==============================================  ========  ============
Every child, from its order word read           8         8 to 8
Every child, from its decision                  8         6 to 6
==============================================  ========  ============

The count from the read starts again at every read of a stalled node, and
the odd entry is counted from its own read. Counted instead from the first
read of the word that holds the node in the pass, which for an even entry is
its odd sibling's read one cycle earlier, the monitor gives 8 to 18 cycles,
and that count is over 8 for about half of the nodes (a figure printed
beside the check, not judged). The requirement is read here as the read
from which the node is decided.

The same monitor follows every upward read of the order list and tells the
stall cases apart at the ports. A node read at edge R and not decided at
R + 2 has stalled. The stall is a hazard when the node's closing child was
decided 1 to 3 cycles before, and a credit stall when 8 results of the
node's bank have been decided and not yet written on port 0. The monitor
reports a fault for a stall with neither cause, for a decision of any node
other than the entry read two cycles before, and for any order read other
than the one given above. After a stall that read is the stalled entry,
at once or one cycle later, and then the entries behind it. The decision
probe is the only signal taken from inside the engine. `make landing`
prints the count of each case in every run and fails when a case is
reached in none of the 12 runs. The counts are given below.

==============================================================  ========  =====
Stall case, 12 bench runs                                       Events    Runs
==============================================================  ========  =====
Hazard, closing child decided 1 cycle before                    1,635     12
Hazard, closing child decided 2 cycles before                   469       12
Hazard, closing child decided 3 cycles before                   599       12
Node stalled again after a hazard stall                         1         1
Credit stall                                                    1,710     12
Hazard and credit stall in the same cycle                       7         4
Hazard 1 cycle after the closing child, with a credit stall     1         1
Node stalled again, any cause                                   389       12
Next node in the order stalled on its first read                1,489     12
Odd entry read again                                            2,255     12
Even entry read again                                           2,151     12
Read behind a stalled node dropped                              4,336     12
Stall while an earlier sibling's running sum is in flight       447       12
==============================================================  ========  =====

A node stalled again after a hazard stall always meets a missing credit on
its new read, because that read falls in the forwarding window. That case
and the hazard with the closing child of the cycle before that meets a
missing credit need the credits of one bank to run out where the tree is
narrow. No other tile of the bench reaches either, so the adversarial
case holds a ninth tile for them, of stripes two pixels wide cut into segments of two to four colours. Its tree reaches each case
once, and the monitor sees the second read one cycle after the stall, so
the hazard takes precedence as stated above. The tile takes 7,361 cycles
in the adversarial run. The last row is a node that stalls while a running
sum of its own group, from a sibling decided before it, has still to be
written to the parent's word. It occurs in every run.

5.4 Hazard stalls and worst case
--------------------------------

Both passes read values that a node earlier in the order may still be
computing. In the upward pass a node is compared with the nodes in flight,
and in the downward pass its parent is compared with them. On a match the
read stalls until the value can be forwarded. Upward, a stalled node is
dropped and read again (section 5.3). On a flat tile the order
begins 0, 1, 32, 2, 33, 64, so node 2 needs the final value of node 1 two
cycles after node 1 issues, and stalls of this kind occur in every tile.

A tree shaped as a long chain makes every node wait for the one before it,
so it stalls at almost every node and its tile takes well over 10,000
cycles. The rate of one tile per 10,000 cycles is therefore a rate on the
workload and not a bound for every tile.

The worst case per tile is the chain tile of the adversarial case, which
takes 12,572 cycles in the adversarial run of the testbench
(`+test=adversarial`, at 32 buckets). The cycle model, with its
slower engines, estimates 19,522 cycles for it at 32 buckets, with 5,120
cycles in the tree walk, 6,144 in the upward pass and 6,138 in the downward
pass (`model/cycle_report.py`). A chain makes every node wait in both passes and leaves one entry in the
queue of the tree walk. The change of section 5.3 took the chain tile from
13,597 to 12,572 cycles in the same run.
Every other tile in the cycle report takes 8,947 cycles or fewer.

The workload run of the testbench prints the throughput as `FIGURE
cycles_per_tile N`, which sign-off reads as `bench_cycles_per_tile`, and it
prints the slowest tile of the bench as well. Both are given in section 5.1.

6 Arithmetic
============

6.1 Sizing by register growth
-----------------------------

The sums are sized by the register growth rule (Multirate Digital Systems,
section CIC Decimators). The most significant bit of an accumulator is set
by the worst-case gain of the structure, and when no weight is negative that
gain is simply the sum of the weights. Every weight of the tree filter is a
product of similarities of at most 255/256, so a pixel's weight on itself is
1 and every other weight is below 1. Over a tile of 1024 pixels the summed
weight, which is the denominator when every pixel is valid, stays below 1024
and needs 10 integer bits. The numerator is the same sum taken over 7-bit
disparities, so it needs 17.

Bits dropped from the top of a register break the result, while bits dropped
from the bottom only add noise (Multirate Digital Systems, section
Fixed-Point Implementation). The top of each sum is kept at these bounds,
and the question is how much fraction the bottom needs.

6.2 Sparse regions
------------------

A fixed fraction bounds the noise relative to full scale, but the output is
the quotient of the two sums, so the noise that matters is relative to the
denominator. Far from any valid pixel the denominator is a product of
similarities along the path, and it falls geometrically with distance. At a
similarity of 128/256 a lone valid pixel's weight falls to a single unit of
a 12-bit fraction after 12 hops, and at 230/256 below one unit after 78
hops, while paths in one tile run to hundreds of hops. With three units left
a single rounding step moves the quotient by about a sixth of its value, 17
for a disparity of 100, and one hop further the denominator truncates to
zero. No fixed fraction of practical width covers such paths, so each pair
of sums is held with one shared exponent. The exponent scales the numerator
and denominator alike, and their quotient keeps the same precision at any
distance from a valid pixel.

6.3 Pair format and range
-------------------------

Each node's pair is one 32-bit word. The format parameters are given below.
The RTL takes them as parameters and reports them in the CONFIG register.

=====================  =======  ===========================================
Parameter              Value    Use
=====================  =======  ===========================================
`EXP_W`                8        shared exponent e, in [31:24]
`FRAC_W` (F)           11       denominator mantissa fraction md, in [23:13]
`NUM_W`                13       numerator mantissa N, in [12:0]
G = `NUM_W` - 8        5        numerator scale
BIAS = 2^`EXP_W` - 12  244      exponent bias
=====================  =======  ===========================================

A word with e = 0 is zero, with every bit 0. Otherwise the denominator
mantissa is D = 2^F + md, a 12-bit value with its top bit implicit, and::

    den = D * 2^(e - BIAS - F)
    num = N * 2^(e - BIAS - G)
    num / den = 64 N / D

The quotient resolution is 64/D, between 1/64 and 1/32 of a disparity step,
which is finer than the 1/16 step of the output. A nonzero denominator lies
between 2^(e - 244) and 2^(e - 243), so the format spans from 2^-243 to just
below 2^12. The gain bound of section 6.1 keeps the denominator at most
1024, so e never exceeds 254, and the RTL may assert that. The 10 integer
bits of the denominator thus sit in the exponent, and the 17 of the
numerator in the exponent and the 7 integer bits of N.

The quotient of exact values never exceeds 127, but mul and add round N and
D separately, so N / D can drift above 127 / 64 over a long path and N can
pass the 13-bit field (8,312 on the overflow tile of the bench, with every
valid disparity 127 and every similarity 255/256). Both operations
therefore saturate N at 2^`NUM_W` - 1 = 8,191, so N never leaves its field.
A saturated pair stands for a quotient of at least 64 x 8,191 / 4,095,
about 128.02, which is above the output saturation of section 6.6, so the
saturation only acts on a pair that has already drifted above 127.

A product whose exponent would fall to 0 or below is flushed to zero. A
chain of 1023 hops stays above 2^-243 for every similarity of 218/256 or
more, and at a lower similarity s a pixel more than 243 / log2(256 / s) hops
from every valid pixel loses its support (243 hops at 128/256, 30 hops at
1/256). Such a pixel leaves as a zero-denominator pixel, with disparity 0
and the filled flag set.

6.4 Operations
--------------

The three operations below are normative. Every rounding is round half up,
done by `rshr`, which for t > 0 equals (x >> t) plus bit t - 1 of x, so the
rounding is a carry into the adder that follows. A pair is written (e, D,
N), and ZERO is the zero pair::

    rshr(x, t)    = x                              if t = 0
                  = (x + 2^(t-1)) >> t             otherwise

    mul(P, m, k)  product of pair P and the unsigned integer m, scaled by 2^-k
        if P = ZERO or m = 0:   return ZERO
        Dp = D m,  Np = N m
        t  = bitlength(Dp) - (F + 1)                   t >= 0
        D1 = rshr(Dp, t),  N1 = rshr(Np, t)
        if D1 = 2^(F+1):   D1 = 2^F,  N1 = (N1 + 1) >> 1,  t = t + 1
        e1 = e + t - k
        if e1 <= 0:        return ZERO
        return (e1, D1, sat(N1))

    add(P1, P2)
        if P1 = ZERO:      return P2
        if P2 = ZERO:      return P1
        B = the pair with the larger e (P1 on a tie),  S = the other
        d = min(eB - eS, 15)
        D = DB + rshr(DS, d),  N = NB + rshr(NS, d),  e = eB
        if D >= 2^(F+1):   D = (D + 1) >> 1,  N = (N + 1) >> 1,  e = e + 1
        return (e, D, sat(N))

    sat(N)        = min(N, 2^NUM_W - 1)

The addition is commutative. The alignment shift is capped at 15 to bound
the shifter, which changes no result, because both mantissas are narrower
than 14 bits. In add, N can exceed the field only when D does not carry,
so the RTL forms the saturated value beside the carry select and the
sibling loop keeps one cycle.

6.5 Passes
----------

A pixel's own pair x(v) is (BIAS, 2^F, disparity << G) when it is valid, so
that den = 1 and num = disparity, and ZERO when it is invalid. S(v) is the
table entry for the bucket of the tree edge between v and its parent, an
8-bit value standing for S/256, and K(v) = 65536 - S(v)^2 stands for
K/65536.

The upward pass runs over i = 1023 down to 1, with v = order[i] and p the
parent of v::

    Aup(v) = add(x(v), childsum(v))          childsum(v) = ZERO without children
    c(v)   = mul(Aup(v), S(v), 8)
    childsum(p) = c(v)                       for the first c to arrive at p
    childsum(p) = add(childsum(p), c(v))     for every later one

The first contribution to arrive at a parent comes from its last child in
breadth-first order. The root ends the pass with Aup(0) = add(x(0),
childsum(0)). The downward pass sets A(0) = Aup(0) and runs over i = 1 to
1023::

    A(v) = add(mul(A(p), S(v), 8), mul(Aup(v), K(v), 16))

6.6 Output rounding and saturation
----------------------------------

A valid pixel leaves with its own disparity shifted left by 4 and the filled
flag clear. An invalid pixel whose A(v) is ZERO leaves with 0 and the filled
flag set. Any other invalid pixel leaves with the filled flag set and::

    Q = floor((N * 2^(F - G + 5) + D) / (2 D))      16 num / den, rounded half up
    Q = min(Q, 2047)                                saturates at 127.9375

Exact values never exceed 127, so saturation only catches rounding above
that.

6.7 Accuracy
------------

The target is that every filled pixel of every bench tile lies within 0.25
of the exact tree filter, computed in double precision on the same tree and
table, and that the median error of every tile lies within 1/16.

The format study (`model/format_study.py`) compares five splits of the
32-bit word over the 44 combinations of bench tile and table, and none of
them meets the target. The chosen format, (8, 11, 13), has the smallest
error. Its figures at the setting of 32 buckets are listed below, with those
of the plan's 64 buckets for comparison.

============================================  ==========  ==========  ==========
Figure, format (8, 11, 13)                    Target      32 buckets  64 buckets
============================================  ==========  ==========  ==========
Largest error of a filled pixel               0.25        0.671       0.494
Median error over every filled pixel                      0.056       0.037
Median error over the workload tiles                      0.119
Largest median error of one tile              0.0625      0.242       0.241
Combinations with an error above 0.25         0           22          8
Combinations that miss either target          0           24          14
Pixels flushed to zero                                    0           0
============================================  ==========  ==========  ==========

The error grows where a small term is added into a large sum. The small
numerator is then rounded to the 13-bit scale of the large one, and over a
disparity plane these roundings are correlated, so they add up over hundreds
of additions. Two other roundings were tried on the chosen format (run
record on the pair format and its rounding). At 32 buckets round half to
even gives a largest error of 0.733 and one rounding per stored value 0.414,
so neither meets the target. After these three attempts (exponent width,
rounding mode and single rounding) the format and its rounding stay as
sections 6.3 and 6.4 give them, and the accuracy target stays an open point
of the design.

One rounding per stored value is not taken into the RTL, because it costs
timing in the sibling loop and still misses the target. The variant keeps
every product and sum exact until the value is stored. The upward products
alone are 20 bits (denominator) and 21 bits (numerator) wide before
rounding, against 12 and 13 stored, and an exact sum of siblings up to 15
exponent steps apart needs adders of 37 and 38 bits. The accumulate loop
synthesized alone (sky130hd at ss, 1.60 V and 100 C with the 6% derate and
no wires) takes 8.15 ns at the stored widths, 10.31 ns with unrounded
products and 14.02 ns with exact sums, against 12.1 ns after uncertainty.
The loop of the fifth routed pass keeps 0.57 ns of slack in `aged`, so
even the unrounded products break it, and a loop spread over two cycles
would stall every sibling by one cycle (section 5.3). The variant would
reach a largest error of 0.414 against 0.25 and a largest tile median of
0.127 against 0.0625, with 11 of the 44 combinations above 0.25 (rounding
study at 32 buckets, run record on the RTL changes after the freeze).

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L, a 3:2 bounding box of width W and height H without its
northeast corner of 0.4 W by 0.5 H. Its area is 0.8 W H, which is 1.2 H^2.
The height follows from the starting utilization of 46% over the L, counting
standard cells, taps and macros::

    H = sqrt((A_macros + A_cells) / (0.46 * 1.2)),   W = 1.5 H

The ten macros take 2.683 mm^2 (eight of 683.1 by 416.54 um and two of 455.3
by 446.46 um). The plan started from W = 3600 um and H = 2400 um. The flow
computes the outline from the synthesized netlist, with every flip-flop
counted at the area of its scan twin, and rounds H to two rows and W to five
sites so that the notch edges fall on the row and site grids.

The RTL is frozen at its state of commit a30e4e0, the last change to it,
and with it the outline below, which the flow computed from the frozen
netlist after scan replacement. Later RTL changes need a reason from a
report, a review or a failing test. Since then the flow takes the frozen W
and H as given and stops if the netlist fills them outside 46% by more than
one point: a later synthesis change (arrays mapped to flip-flops, 376 cells
more) had moved the computed outline two rows up, and the netlist of the
fifth pass fills the frozen one at 46.1%.

==========================  ==============
Frozen outline              Value
==========================  ==============
W                           3599.50 um
H                           2399.04 um
Notch, lower left corner    (2159.70 um, 1199.52 um)
L area                      6.908 mm^2
Macros over the L           38.8%
Cells, taps and macros      46.1% planned
==========================  ==============

The notch covers x from 0.6 W (2159.7 um) and y from 0.5 H (1199.5 um)
upward and holds the matcher's tile buffers. No cell, wire, pin or supply
shape lies in it, and the hand-off LEF gives the L as the block outline.

7.2 Pins
--------

The pins are placed by interface, as listed below.

=====================================================  ================================================
Pins                                                   Edge
=====================================================  ================================================
Matcher input (`in_*`)                                 inner horizontal edge of the notch, y = 0.5 H
`clk_core`, `rst_core_n`                               notch edge, next to the inner corner
Frame writer output (`out_*`)                          south edge, below the output buffer
Register port (`reg_*`), `clk_reg`, `rst_reg_n`        west edge
Test (`scan_en`, `test_mode`, `scan_in`, `scan_out`)   west edge
=====================================================  ================================================

7.3 Macros
----------

Macros are placed by script from the data flow, in R0, R180, MX or MY only,
so that their met4 supply pins stay vertical under the met5 straps. The
positions below are those of the plan's 3600 by 2400 um outline. The flow
scales them to the outline of section 7.1, snaps them and moves macros apart
until every facing pair keeps a channel of 60 um.

+------------------+----------------------------------------------------+--------------------------------------------+
| Region           | Macros, lower left corner (um)                     | Logic                                      |
+==================+====================================================+============================================+
| South row        | `sums_0`, `sums_1` and `order` in MX at (760, 40), | Output buffer between `order` and          |
|                  | (1504, 40) and (2248, 40), `pixels_0` in MX        | `pixels_0`, with the output pins below it  |
|                  | (3105, 40)                                         |                                            |
+------------------+----------------------------------------------------+--------------------------------------------+
| Hub              | `weights_0` (760, 523), `weights_1` (760, 1006)    | Tree sequencer, aggregation engine,        |
|                  |                                                    | divider, working similarity table, east of |
|                  |                                                    | the weights                                |
+------------------+----------------------------------------------------+--------------------------------------------+
| Southeast leg    | `pixels_1` (3105, 560)                             | Ingest, histograms and scatter, under the  |
|                  |                                                    | input pins                                 |
+------------------+----------------------------------------------------+--------------------------------------------+
| Northwest leg    | `sorted_edges_0` in MY (0, 1983) and               | Union-find engine at the port faces of     |
|                  | `sorted_edges_1` (744, 1983), both flush with the  | `parents`                                  |
|                  | north edge, `parents` (1420, 1482); the west       |                                            |
|                  | channel of `sorted_edges_0` is kept                |                                            |
+------------------+----------------------------------------------------+--------------------------------------------+
| West edge        | None                                               | Register port, loaded table, status and    |
|                  |                                                    | counters                                   |
+------------------+----------------------------------------------------+--------------------------------------------+

Only streaming traffic crosses to the far leg in the northwest, namely the
scatter writes, the sorted-edge reads and the tree-bit writes, and each is
pipelined. Every memory of the upward pass has its data face toward the
aggregation engine and lies within about 1.2 mm of it. The macros sit on a
pitch of 744 um across and 483 um up, which leaves channels of 60.9 um and
66.5 um between 512x32 macros. A side with used pins keeps a routing
channel. A side without used pins may sit flush with the core edge, because
rows shorter than 14 um get no taps. The south row is mirrored so that port
0, which carries the write data and most of the pins, faces the aggregation
engine and not the strip along the south edge. Mirrored about y,
`sorted_edges_0` turns its port-1 control pins west, so it keeps its west
channel. Both changes come from the first global route after the clock tree,
which overflowed at those pins (run record on the first full pass). Top
edges lie on a multiple of 6.9 um, the global-route gcell pitch, and soft
blockages keep logic out of the channel mouths. The plan put them 0.8 um
above such a multiple; global route then saw no vertical capacity out of
the gcell row that holds the top-edge pins, and their read-data nets ran
along the macro's top edge to its corner and back, up to 800 um (run
record of the ninth pass). The floorplan check passes on the placed design for channels,
orientations, top edges and the notch keep-out.

7.4 Power grid
--------------

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps
and met5 horizontal straps, all cut at the notch, and the met5 straps cross
the macros to reach their met4 supply pins. It is fed at the strap ends on
the west edge and on the east edges of both legs (x = W below the notch,
x = 0.6 W beside it), where the chip's straps continue. The block is flat,
so it takes the whole static drop limit of 3% per rail, 48 mV at 1.60 V,
judged at the slow corner with 6 mW in every SRAM. The grid is built as
listed below.

=======  ==========  ========  ========  ==================================================
Layer    Direction   Width     Pitch     Connection
=======  ==========  ========  ========  ==================================================
met1     horizontal  0.48 um   row       rails on the cell rows, to met4
met4     vertical    1.60 um   59.80 um  straps, to met1 and met5
met5     horizontal  6.00 um   68.00 um  straps extended to the boundary, to met4 and to
                                         the SRAM supply pins
=======  ==========  ========  ========  ==================================================

The static drop that sign-off measured on the release run is given against
that limit in the Integration Datasheet, section 7.2.

8 Clocks and modes
==================

The three modes below are analysed at sign-off. Their names are fixed,
because the sign-off limits refer to them.

=======  ==========  =========  ============================  ==============================================
Mode     `clk_core`  `clk_reg`  Case analysis                 Use
=======  ==========  =========  ============================  ==============================================
`func`   12.5 ns     40 ns      `scan_en` 0, `test_mode` 0    normal operation, 5% OCV
`aged`   12.5 ns     40 ns      as `func`                     setup with a 6% late derate on data-path cells
`shift`  50 ns       50 ns      `scan_en` 1, `test_mode` 1    full-scan shift, clock gates forced on
=======  ==========  =========  ============================  ==============================================

Setup is closed at ss, 1.60 V and 100 C with OCV, and hold at the slow and
fast corners. Setup uncertainty is 0.4 ns on `clk_core` and 1.2 ns on
`clk_reg`, and hold uncertainty is 50 ps. Transitions are held to 1.0 ns on
data nets and 0.6 ns on clock nets, below the library's 1.5 ns, and every
SDC sets both limits.

8.1 Clock tree
--------------

The core clock enters at the inner corner of the notch. A trunk on met3 and
met4 at double width and spacing runs from the root down to the level above
the leaf drivers, with taps toward the hub, the ingest logic, the far leg
and the west edge. The register clock enters on the west edge, and its small
tree follows the same trunk rule. SRAM clock pins are balanced with the
flip-flops. The targets are 0.6 ns of skew over flip-flops and SRAM clock
pins, 3.5 ns of insertion delay and 0.6 ns transitions on clock nets at
every corner. Sign-off also holds register clock pins to 150 ps at the
typical corner, about 0.26 ns at ss by the corner ratio of section 4, so
the leaf drivers are sized for that figure.

Every register and SRAM clock pin of `clk_core` hangs on a leaf driver. A
leaf holds at most 16 registers within 100 um (half perimeter). A clock
gate is a leaf driver, so each gate is cloned into one `sdlclkp_4` for each
leaf of at most 12 of its registers, which keeps its clock pins within 150
ps at tt, and each copy is placed among its registers. Free registers get
a `clkbuf_8` for each leaf, and each SRAM clock pin a `clkbuf_8` of its own
at the pin.

The leaf drivers are cut by count into four branches and each branch into
eight taps, which gives 32 taps of about 35 leaf drivers each. Every trunk
buffer is a `clkbuf_16` that drives one wire: four root buffers at the pin,
one for each branch, and at the middle of each branch's taps one branch
buffer for each tap. The tree builder works only below the taps, and every
leaf driver is two builder levels below its tap. A tap where the builder
made a third level loses the builder's top buffer. The taps near the pin
have a shorter trunk and arrive up to 1 ns early, so each early tap gets
`clkbuf_16` stages of
about 0.21 ns ahead of its tap buffer, toward the latest tap. A leaf that
still arrives more than 0.3 ns ahead of the latest leaf gets `clkbuf_4`
stages of about 0.20 ns ahead of its leaf driver. A leaf driver more than
250 um from the builder buffer that drives it moves to the nearest buffer at
the same depth, of any tap. No wire repair runs on clock nets, because it
repeats them with data buffers.

Capture gates and SRAM clock buffers sit at their macros' pins, some of them
in the strip between a macro and the edge of the core, so the wire from
their builder buffer goes round the macro. A leaf driver whose route from
its builder buffer must pass a macro corner and is longer than 250 um that
way hangs on a copy of that buffer, placed beside it at the same depth, so
that the detour loads no other leaf driver's net. The copy is the same cell
as its original, which is a `clkbuf_16` for all 8 copies of release 1.6.
The copies are decided after the far leaf drivers have moved, by the route
round the macro corner, and the move itself still measures straight
distance (Design review, section 6, case C3). In release 1.3 one
builder buffer above the order macro drove 14 leaf drivers beside it and a
capture gate about 1,000 um away round the macro, and every pin of its net
read 0.60 ns at ss once routed (thirteenth-pass record).

The balancing steps judge arrivals from placement parasitics, with clock
wires at 0.16 fF/um. Those parasitics draw wires straight across the
macros, so the leaf balance corrects the arrival of each leaf driver behind
a macro by a trial global route in the clock-tree step: by the difference
between its global-route and placement estimates, beyond the median
difference of the other leaves. The trial runs once, after the copies are
made and before the balance stages go in. The platform's figure is 0.215 fF/um, that of met3 at
minimum width and spacing. On the clock-tree database of release 1.2 that
figure put every sink on average 0.20 ns later than the routed tree in the
kit's extraction at ss, and the error per sink spread over 0.56 ns, mostly
as trunk wire that routes faster than estimated on the far taps, so the
balance left the routed skew at 0.74 ns where it saw 0.36 ns. At 0.15 to
0.18 fF/um the mean error is within 0.08 ns and the spread 0.42 to 0.46 ns
(the twelfth-pass record). The wire resistance has little effect on these
figures. With 0.16 fF/um and the correction for leaves behind a macro, the
release run of 56c73b6 reads 0.578 ns of routed skew, 3.095 ns of insertion
and 0.525 ns of clock-net transition at ss in the own clock check.

The latest path has no balancing stage. Its stages and their delays at ss,
from placement parasitics on the trial of the clock design, are listed below.

======================  ==============  ======  =============
Stage                   Cell            Count   Delay at ss
======================  ==============  ======  =============
Port to root buffer     (driving cell   0       0.11 ns
                        of the SDC)
Root buffer             clkbuf_16       1       0.64 ns
Branch buffer           clkbuf_16       1       0.77 ns
Tap buffer              clkbuf_16       1       0.44 ns
Builder levels          clkbuf_16, 8    2       0.80 ns
Leaf driver             sdlclkp_4,      1       0.45 ns
                        clkbuf_8
Total                                   6       3.21 ns
======================  ==============  ======  =============

The budget leaves 0.29 ns under the 3.5 ns insertion target at ss, for the
spread within the builder levels and for the routed wire. These delays
carry no OCV, and the 5% late derate adds about 0.16 ns to the latest
path, which leaves 0.13 ns. The own clock check reads skew and insertion
midway between the early and the late analysis, where the OCV derates
cancel, and prints the late analysis beside them. The balancing
stages bring every tap to within about one tap stage (0.21 ns) and every
leaf to within 0.3 ns of the latest, which leaves about 0.3 ns of the 0.6
ns skew target for the spread inside a leaf and for the routed wire. The
trial met both figures at every corner with placement parasitics, with
0.364 ns of skew and 3.334 ns of insertion at ss. Its late analysis at ss
reads 3.500 ns of insertion, so the routed tree may miss that target at
ss. The register clock is left to the builder from its pin, with no delay
toward `clk_core`, because the crossings are bounded without clock latency
in every mode. Its three builder levels take 1.43 ns at ss in the trial.

Every clock net that drives no register or SRAM clock pin directly, from the
root down to the level above the leaf drivers, carries a rule of 0.6 um
width and 0.6 um spacing on met3 and met4, and clock nets route on met3 and
met4 only. The rule is assigned again after global routing, which drops it
from nets it cannot fit. The own clock checks measure skew and insertion
delay over every flip-flop and SRAM clock pin, clock-net transitions at ss,
tt and ff, the trunk rule and its layers, and the 6% derate of `aged` on
data-path cells, and each check has been seen to fail on a bad input.

8.2 Crossings
-------------

Every signal between `clk_core` and `clk_reg` passes through a `sync_bit`
synchronizer or is a bus held stable and qualified by a synchronized signal.
Each crossing is bounded by `set_max_delay -ignore_clock_latency` of 12.5
ns, one functional core period, and has no hold check, in every mode. In
`shift` the tester holds both resets inactive, so no reset edge is timed
there. The two clocks are asynchronous in `shift` too. Each chain stays in
one clock and every register loads its scan input during shift, so no
register loads from the other domain. A capture pulses `clk_reg` and
`clk_core` in separate tester cycles, as for any pair of asynchronous
domains, because a common pulse would load `working_table` from
`loaded_table` with no defined hold. The crossings are the register request
and response with the held read data, the status flags, the commit request
and its completion, and the loaded table, which is held stable while a
commit is pending.

8.3 Clock gates and scan
------------------------

Clock gates are the kit's `sdlclkp` behind the `clock_gate` wrapper, with
the test enable tied to `test_mode`. Scan uses eight chains,
one of them for the `clk_reg` domain, so no chain crosses clocks and no
lockup latch is needed. Chains are stitched at layout, so `scan_out` is
tied to 0 in the RTL. After global placement every flip-flop, already
replaced by its scan twin, is put on chain 0 (its 320 `clk_reg` registers)
or on one of chains 1 to 7 (about 980 `clk_core` registers each), in seven
bands of equal count, each walked as a snake out from the west edge and
back. No chain ends on the first stage of a synchronizer, and each ends on
a register with a reset, so that every `scan_out` is known after reset.
Each scan output has its own port buffer. The scan shift simulation traces
every chain in the final netlist from `scan_in[i]` to `scan_out[i]` and
shifts a random pattern through it with `test_mode` and `scan_en` high; it
failed once on a netlist with a scan input moved and once on one with a
scan enable tied low.

8.4 Timing at placement
-----------------------

The placed design of commit e41b49e gives the worst slacks below, at ss for
setup and at both corners for hold. They use ideal clocks, no extracted
parasitics and the typical SRAM view with a 10% derate, and they are
therefore estimates for the routed design.

===============  ===========  ====================================================
Check            Worst slack  Note
===============  ===========  ====================================================
Setup, `func`    +0.016 ns
Setup, `aged`    -0.326 ns    6 failing endpoints, worst path the union-find hop
Hold, fast       +0.131 ns
Hold, slow       +0.446 ns
===============  ===========  ====================================================

With the ss-scaled SRAM views of section 4, setup in `aged` fails by
0.182 ns on the fifth pass's clock-tree database, at four endpoints of the
union-find hop on port 0. A placement of the fifth pass's netlist with the
scaled views in the flow gives -0.339 ns in `aged`, again on that hop (run
record on the scaled SRAM views).

9 Resets
========

9.1 Reset synchronizers
-----------------------

Each domain has its own active-low reset pin. A synchronizer (`reset_sync`)
is a chain of four flip-flops without reset, s0 to s3, fed from the pin, and
its internal reset is s3. Both assertion and release are therefore
synchronous, four or five rising edges after the pin changes. A quiesce
signal is high while s1 or s3 is low, so it rises two edges before the
internal reset is asserted and falls when the reset is released. Logic that
must not be cut off in the middle of an operation starts no new one while
quiesce is high. Flip-flops use asynchronous reset pins driven by the
internal reset, timed by recovery and removal checks.

There are three synchronizers: `rst_core_n` into `clk_core`, `rst_reg_n`
into `clk_reg`, and `rst_reg_n` into `clk_core` for the core half of the
register crossing (`reg_core`). That half runs on `clk_core` but belongs to
the register reset. In the `shift` mode `test_mode` selects the pin in place
of s3, and the tester holds the pins inactive, so scanned synchronizer
stages cannot clear a domain.

A flip-flop with a reset must be known from the first edge after release,
because any of them can end a scan chain (section 8.3). A register without
a reset may feed one only through logic that holds the result known while
that register is unwritten, for example a select that is itself reset. The
read-ahead queue of the aggregation engine broke this rule. Its head feeds
the pipeline stages and the decision history on every edge, whether a node
is decided or not, and before the first pass it had never been written. The four-state simulation
of the fifth pass's final netlist, where chain 2 ends on such a stage,
showed `scan_out[2]` unknown from the fifth `clk_core` cycle after the
release. That failing check is the reason for the change after the freeze,
and the queue entries now have a reset. In a gate-level simulation of the
engine after the change, none of its 730 flip-flops with a reset is unknown
after release, against 316 of 562 before (run record on the RTL changes
after the freeze).

9.2 Reset of one domain
-----------------------

The table below states what each reset clears and what it keeps.

+--------------------+------------------------------------------------------+------------------------------------------+
| Reset              | Clears                                               | Keeps                                    |
+====================+======================================================+==========================================+
| `rst_core_n` alone | Every tile in the block, whether partly received, in | Loaded and working tables, status flags, |
|                    | construction, in traversal or partly sent. Every     | counters and the register port           |
|                    | buffer returns to FREE and every unit to idle        |                                          |
+--------------------+------------------------------------------------------+------------------------------------------+
| `rst_reg_n` alone  | Loaded table (to 0), a pending commit, STATUS[2:0],  | Working table, every tile in flight and  |
|                    | the counters, the handshakes of both halves of the   | both streams                             |
|                    | register crossing and any register transfer in       |                                          |
|                    | progress                                             |                                          |
+--------------------+------------------------------------------------------+------------------------------------------+
| Both               | All of the above                                     | Working table                            |
+--------------------+------------------------------------------------------+------------------------------------------+

After a core reset the next pixel taken is pixel 0 of a new tile. The rest
of the matcher's interrupted tile is therefore taken as a short tile, padded
and counted, and the framing recovers with the matcher's next tile. A tile
that was partly sent ends without `out_last`. Core-side register accesses
wait until the core reset is released. A pending commit is carried out
during the core reset, because no tile is then in traversal.

A register reset never disturbs the tile stream, because the working table
has no reset. For the same reason software must commit a table before the
first tile after power-up.

9.3 Minimum length and ports in reset
-------------------------------------

A reset pin must be held low for at least 8 cycles of its own clock with
that clock running. `rst_reg_n` must also cover 8 cycles of `clk_core`,
because it resets `reg_core` through its own synchronizer. At the functional
frequencies the minimum is 100 ns for `rst_core_n` and 320 ns for
`rst_reg_n`.

Eight cycles cover the synchronizer's uncertainty of one cycle at each end
of the pulse and keep the internal reset asserted for at least seven cycles.
For `rst_reg_n` they also make the resets of the two crossing halves
overlap. The core half is in reset from at most 62.5 ns after the pin falls
until at least 37.5 ns after it rises, and the register half from at most
200 ns after the fall, so with 320 ns both halves are in reset together for
at least 150 ns and neither leaves reset holding a handshake that the other
has cleared. At these frequencies the core half enters reset first, while
`reg_port` can still hold its acknowledge in the synchronizer, and at other
clock ratios either half can be first. The read data of the core half
therefore has no reset and changes only at an access, and `reg_port`
completes no access once its own reset is quiescing (Interface
specification, section 6.2). In either order `reg_port` never completes an
access with data that a reset has changed.

No port accepts a transfer while the logic behind it is in reset. From the
edge at which the internal reset is asserted until the edge at which it is
released, `in_ready` and `out_valid` are 0 in core reset and `reg_ack` is 0
in register reset. The register port stays open during a core reset, but an
access to a core-side register is not acknowledged until the core is out of
reset and no longer quiescing. The outcome at each port and in each phase of
a register transfer is given in the Interface specification, sections 5 and
6.

10 Status of the figures
========================

The figures of this specification come from the runs listed below. A figure
is measured when a run computed it on this design, and it is an estimate
when the run rests on models or conditions that the final design will not
have.

+-------------------------------------+----------------------------------------+------------------------------------------+
| Figures                             | Run                                    | Status                                   |
+=====================================+========================================+==========================================+
| Cycles per tile, slowest workload   | Testbench, in the sign-off bench check | Measured                                 |
| tile and chain tile (5.1, 5.4)      | (16 of 16 items in 12 runs)            |                                          |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Cycles per phase and per tile from  | Cycle model of the engines             | Estimates, above the measured figures    |
| the model (5.1, 5.4)                |                                        | because the model assumes slower engines |
|                                     |                                        | than the RTL                             |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Accuracy (6.7)                      | Format and rounding studies of the     | Measured on the model, which the         |
|                                     | reference model                        | testbench matches bit for bit            |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Up-pass landing (5.3)               | Landing check on the 12 bench runs     | Measured, met in both counts             |
|                                     | (`make landing`)                       |                                          |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Cell counts (1)                     | Synthesis of the release run of        | Measured                                 |
|                                     | 56c73b6                                |                                          |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Outline and utilization (7.1),      | Flow and floorplan check at commit     | Measured                                 |
| floorplan check (7.3)               | e41b49e                                |                                          |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Timing at placement (5.2, 8.4)      | Flow at commit e41b49e                 | Estimates, with ideal clocks, no         |
|                                     |                                        | parasitics and the typical SRAM view     |
+-------------------------------------+----------------------------------------+------------------------------------------+
| Macro positions and channels (7.3)  | Plan                                   | Plan values, before scaling and snapping |
+-------------------------------------+----------------------------------------+------------------------------------------+

The mutation check catches 27 of 30 mutants against a bar of 26, and 16 of
20 in the control draw against a bar of 14, in the release run of 56c73b6.
Line and branch coverage is 99.5% and 99.4% at 32 buckets. The release run
of 56c73b6 meets the clock targets of section 8.1 at every corner, with
0.578 ns of skew and 3.095 ns of insertion delay at ss, and setup at ss
with +0.362 ns in `func` and +0.117 ns in `aged`, and its sign-off verdict
is SIGNOFF PASS (seventeenth-pass record). The first full pass to GDS missed the clock
targets by far (1.93 ns of skew and 4.43 ns of insertion delay at ss) and
setup at ss by 2.43 ns in `func` (run record on the first full flow pass).
