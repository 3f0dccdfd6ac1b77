=================================
Sawatch-DPU Integration Datasheet
=================================

1 Block
=======

Sawatch-DPU is delivered as a hard block, `sawatch_dpu`, on an L-shaped
outline in sky130hd. It holds 47,253 standard cells after the synthesis
of the release run of a5dd302 and ten SRAM macros, routes its signals on
met1 to met4, and takes its supply from met5 straps that end on its edges.
The matcher's tile buffers sit in the notch of the L. The function and the
ports are given in the Specification and in the Interface Specification.

`make views` writes the views below into `build/views`. They are made
from the final database of the release run of a5dd302, and the figures of
this datasheet come from that database unless a table says otherwise. The
routed design of that run had six slew violations at the slow corner, on
two nets of the node total in the aggregation engine (1.18 ns at worst,
against 1.0 ns). The ECO round repaired them with 12 new or resized cells
and left no slew or capacitance violation, with +0.217 ns of setup slack at
the slow corner and +0.075 ns of hold slack at the fast corner in the
flow's own figures. The final database is therefore the routed design with
that repair.

=========================  ==========================  =================================================
View                       File                        Made by
=========================  ==========================  =================================================
Layout                     `sawatch_dpu.gds`           the flow, copied
Abstract                   `sawatch_dpu.lef`           `scripts/block_lef.py` from the final database
Netlist with scan          `sawatch_dpu.v`             the flow, copied
Parasitics, ss and ff      `sawatch_dpu_ss.spef`,      OpenRCX with the kit's maximum and minimum rules
                           `sawatch_dpu_ff.spef`       and their wire resistance, as sign-off does
Constraints, one a mode    `sawatch_dpu_func.sdc`,     each mode's SDC resolved against the netlist
                           `sawatch_dpu_aged.sdc`,
                           `sawatch_dpu_shift.sdc`
Timing models              `sawatch_dpu_ss.lib`,       `write_timing_model`, one corner a session,
                           `sawatch_dpu_ff.lib`        moved to the mode's derates (section 5)
=========================  ==========================  =================================================

`make views-compare` checks the abstract against the GDS and the timing
models against the routed design (section 5.2).

2 Outline and pins
==================

2.1 Outline
-----------

The block is a 3:2 bounding box without its northeast corner. The LEF gives
the bounding box as SIZE, and its obstructions cover the L alone on li1 and
met1 to met5, so the notch is free on every layer. The figures are listed
below.

==============================  =================================
Figure                          Value
==============================  =================================
Bounding box (SIZE)             3599.50 um x 2399.04 um
Notch, lower left corner        (2159.70 um, 1199.52 um)
Notch, upper right corner       (3599.50 um, 2399.04 um)
L, lower leg                    (0, 0) to (3599.50, 1199.52) um
L, upper leg                    (0, 1199.52) to (2159.70, 2399.04) um
Origin                          lower left corner of the box
==============================  =================================

The obstructions leave one minimum spacing clear around each signal pin on
its own layer, so that the parent reaches the pin from outside the L. The
supply pins lie under the met5 obstruction.

2.2 Pins
--------

The signal pins are listed below by edge. Each pin is a rectangle on the
edge of the L, 1.0 um deep, 0.14 um wide on met2 and 0.30 um wide on met3.
The position is the centre of the pin, and the budget is the external delay
of section 4 in `func` and `aged`, in which `scan_en` and `test_mode` are
held static. The table is written by `scripts/handoff_figures.py` from the
final database of the release run of a5dd302.

===========  ===================  =========  =====  ===============================  ===========
Edge         Pin                  Direction  Layer  Position (um)                    Budget (ns)
===========  ===================  =========  =====  ===============================  ===========
notch floor  ``in_valid``         input      met2   x 2801.63, y 1199.02             4.40
notch floor  ``in_ready``         output     met2   x 2806.23, y 1199.02             4.40
notch floor  ``in_last``          input      met2   x 2810.83, y 1199.02             4.40
notch floor  ``in_data[31:0]``    input      met2   x 2815.43 to 2958.03, y 1199.02  4.40
notch wall   ``clk_core``         input      met3   y 1217.54, x 2159.20
notch wall   ``rst_core_n``       input      met3   y 1221.62, x 2159.20             6.25
south        ``out_valid``        output     met2   x 2971.37, y 0.50                6.25
south        ``out_ready``        input      met2   x 2975.05, y 0.50                6.25
south        ``out_last``         output     met2   x 2978.73, y 0.50                6.25
south        ``out_data[15:0]``   output     met2   x 2982.41 to 3037.61, y 0.50     6.25
west         ``clk_reg``          input      met3   y 768.06, x 0.50
west         ``rst_reg_n``        input      met3   y 772.14, x 0.50                 6.25
west         ``reg_req``          input      met3   y 776.22, x 0.50                 18.00
west         ``reg_we``           input      met3   y 780.30, x 0.50                 18.00
west         ``reg_addr[7:0]``    input      met3   y 784.38 to 812.94, x 0.50       18.00
west         ``reg_wdata[31:0]``  input      met3   y 817.02 to 943.50, x 0.50       18.00
west         ``reg_ack``          output     met3   y 947.58, x 0.50                 18.00
west         ``reg_rdata[31:0]``  output     met3   y 951.66 to 1078.14, x 0.50      18.00
west         ``scan_en``          input      met3   y 1082.22, x 0.50                static
west         ``test_mode``        input      met3   y 1086.30, x 0.50                static
west         ``scan_in[7:0]``     input      met3   y 1090.38 to 1118.94, x 0.50     6.25
west         ``scan_out[7:0]``    output     met3   y 1123.02 to 1151.58, x 0.50     6.25
===========  ===================  =========  =====  ===============================  ===========

Bus bits are placed in order, the lowest bit first, at a pitch of 4.60 um
on met2 and 4.08 um on met3. Each input pin that reaches a gate carries the
gate area of its port buffer, and each output driven by a cell with a
diffusion area in its LEF carries that area, so the parent's antenna repair
sees the block's side of those nets. 28 pins carry neither: the 24 unread
inputs ``reg_wdata[31:8]``, behind which no gate lies, and the constant
outputs ``out_data[14:11]``, driven by the low output of tie cells, whose
LEF gives no diffusion area. The parent treats them as unprotected.

The abstract was compared with the GDS of the release run of a5dd302 by
`scripts/lef_gds_compare.py`. The bounding box and the boundary layer
agree, no li1 or metal shape lies in the notch, and every one of the 151
signal pins and 178 supply pin shapes has the same rectangle in the GDS,
with its label on it.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other in every mode. Their
targets are listed below.

==========  =========  ===========  ==========================  ==============================
Clock       Function   Scan shift   Entry                       Insertion delay, ss / tt / ff
==========  =========  ===========  ==========================  ==============================
`clk_core`  80 MHz     20 MHz       notch wall, inner corner    2.988 / 1.698 / 1.133 ns
`clk_reg`   25 MHz     20 MHz       west edge                   1.393 / 0.794 / 0.539 ns
==========  =========  ===========  ==========================  ==============================

The insertion delay is that of the latest register or SRAM clock pin, from
the own clock checks of the release run of a5dd302, with each corner
extracted with the kit's rules of that corner. Both clocks are within the
3.5 ns target at every corner. The parent must time the block
with propagated clocks, because the models carry the insertion delay in
their clock tree arcs (section 5).

3.2 Resets
----------

Each domain has its own active-low reset pin, synchronized inside the block
in four stages, so both assertion and release take effect four or five
rising edges of the domain's clock after the pin changes. The clocks must
run while a reset is held. The minimum lengths at the functional
frequencies are listed below.

==============  ==========================================================  ============
Reset           Held low for at least                                       At 80/25 MHz
==============  ==========================================================  ============
`rst_core_n`    8 cycles of `clk_core`                                      100 ns
`rst_reg_n`     8 cycles of `clk_reg`, and 8 cycles of `clk_core`           320 ns
==============  ==========================================================  ============

`rst_reg_n` also resets the core half of the register crossing through a
synchronizer on `clk_core`, which is why its length covers both clocks. No
order between the two resets is required, and they may be asserted and
released together or apart. The effect of each reset alone is given below.

====================  ===================================================  ========================================
Reset                 Clears                                               Keeps
====================  ===================================================  ========================================
`rst_core_n` alone    every tile in the block, partly received, in         loaded and working tables, status flags,
                      construction, in traversal or partly sent            counters and the register port
`rst_reg_n` alone     the loaded table, a pending commit, STATUS[2:0],     the working table, every tile in flight
                      the counters and any register transfer               and both streams
Both                  all of the above                                     the working table
====================  ===================================================  ========================================

From the internal assertion to the internal release, `in_ready` and
`out_valid` are 0 in core reset and `reg_ack` is 0 in register reset. A
tile partly sent when the core reset is asserted ends without `out_last`.
The working table has no reset, so software must commit a table before the
first tile after power-up. The outcomes at the ports in each phase of a
transfer are given in the Interface Specification, sections 5 and 6.

4 Port budgets
==============

The parent must meet the external delays below with the drivers and loads
given. They are the constraints of the `func` and `aged` modes, which hold
`scan_en` and `test_mode` at 0. In `shift` every port has 10 ns on a
50 ns period, and both resets are held inactive by case analysis. Each
external delay is counted from the clock edge as it reaches the block's
registers, at the mean arrival of their clock pins. In sign-off of the
release run of a5dd302 that arrival lies 2.796 ns (`clk_core`) and
1.346 ns (`clk_reg`) after the clock pin at ss and 1.063 ns and 0.520 ns
after it at ff.

===============================  =======  =========  ===========  ===========
Ports                            Period   External   Driver       Load
===============================  =======  =========  ===========  ===========
`in_*`, abutting matcher         12.5 ns  4.40 ns    `buf_4`      10 fF
`out_*`, across the die          12.5 ns  6.25 ns    `buf_4`      20 fF
`reg_*`                          40 ns    18.0 ns    `buf_2`      10 fF
`rst_core_n`, `scan_*` of        12.5 ns  6.25 ns    `buf_2`      20 fF
chains 1 to 7
`rst_reg_n`, `scan_*` of         40 ns    6.25 ns    `buf_2`      20 fF
chain 0
===============================  =======  =========  ===========  ===========

The block's use of each budget is given below, from the routed design of
the release run of a5dd302 extracted at ss with the kit's maximum rules. The
internal share is the period less the external delay and the setup
uncertainty, and the use is that share less the worst setup slack at ss.
The last column is the worst hold slack at ff. The table is written by
`scripts/handoff_figures.py`.

=================  =============  =============  =====================  =====================  ===================
Ports              External (ns)  Internal (ns)  Used, func ss (slack)  Used, aged ss (slack)  Hold slack, func ff
=================  =============  =============  =====================  =====================  ===================
``in_*`` inputs    4.40           7.70           5.75 (+1.946)          6.01 (+1.685)          +0.192
``in_*`` outputs   4.40           7.70           2.08 (+5.615)          2.20 (+5.497)          +0.517
``out_*`` inputs   6.25           5.85           4.83 (+1.016)          5.06 (+0.789)          +0.287
``out_*`` outputs  6.25           5.85           1.29 (+4.555)          1.38 (+4.473)          +0.271
``reg_*`` inputs   18.00          20.80          9.28 (+11.519)         9.78 (+11.022)         +0.148
``reg_*`` outputs  18.00          20.80          1.38 (+19.419)         1.47 (+19.333)         +0.155
=================  =============  =============  =====================  =====================  ===================

The frame writer's `out_ready` is the tightest budget, with 0.789 ns left
at end of life, and the register port inputs have the least hold margin at
ff (0.148 ns at `reg_req`). A parent that balances its own
registers to the block's clock pin rather than to the block's registers
moves every budget by the insertion delay above.

5 Timing models
===============

5.1 Corners and derates
-----------------------

The two Liberty models serve different checks, as listed below. Each was
written by `write_timing_model` in an openroad session with its corner
alone, from the mode's SDC without the driving cell on the clock ports.

=====================  ================  =====  ==========================================
Model                  Mode              Use    Output arcs
=====================  ================  =====  ==========================================
`sawatch_dpu_ss.lib`   `aged` at ss      setup  latest arrival, with the late derates
`sawatch_dpu_ff.lib`   `func` at ff      hold   earliest arrival, with the early derates
=====================  ================  =====  ==========================================

`write_timing_model` sets every `set_timing_derate` aside while it works,
so it writes nominal arcs. `scripts/handoff_views.py` therefore measures
every port arc on the routed design twice, with the mode's derates (5% OCV,
the 6% aging of `aged` on data-path cells, 10% on the SRAMs) and without
them, and moves each model arc by the difference. Every nominal check arc
matched its model arc within 0.01 ps before it was moved. An output table
is moved as a whole, so that it gives the routed figure at the load that a
parent's timing sums, the model pin's capacitance and the SDC load. Away
from that load the table keeps the slope of the driver's lumped model.

The parent must observe three rules:

- Time the block with propagated clocks. The models' clock tree arcs stand
  for the block's insertion delay, and with an ideal clock OpenSTA leaves
  it out of every arc. In the release run of a5dd302 these arcs are 0.30
  to 2.96 ns.
- Keep the parent's OCV derates off the model cell (for example
  `set_timing_derate -cell_delay 1.0` on its library cell), since its arcs
  already hold the block's derates.
- Judge hold with the ff model and setup with the ss model, because the
  output arcs of each hold the earliest or the latest arrival only.

5.2 Comparison with the routed design
-------------------------------------

`scripts/model_compare.py` times each model in OpenSTA, in a wrapper with
the mode's periods and loads, and compares every port arc with the routed
design under the mode's derates. The largest differences on the release
run of a5dd302 are given below, for the delivered models and for the
output of `write_timing_model` alone.

=====  ===========================  ================  ==========================
Model  Arcs                         Delivered model   `write_timing_model` alone
=====  ===========================  ================  ==========================
ss     input setup                  0.01 ps           -954 ps (`reg_addr[1]`)
ss     input hold                   0.01 ps           -226 ps (`in_last`)
ss     output, latest arrival       -0.01 ps          -384 ps (`scan_out[1]`)
ff     input setup                  0.01 ps           -147 ps (`reg_addr[1]`)
ff     input hold                   0.00 ps           -81 ps (`in_last`)
ff     output, earliest arrival     -0.01 ps          +132 ps (`scan_out[1]`)
=====  ===========================  ================  ==========================

A negative difference is a margin or an arrival that the model gives too
small. Without the derates the ss model would hide up to 0.95 ns of setup
on the register port, and the ff model would place outputs up to 0.13 ns
later than they arrive, which hides hold at the parent.

6 Scan
======

The block has full scan with eight chains, stitched at layout. Each chain
stays in one clock, so no chain has a lockup latch. The chains are listed
below, from the final netlist of the release run of a5dd302.

==========  ==========  ============  ============  =============
Chain       Clock       Flip-flops    Input         Output
==========  ==========  ============  ============  =============
0           `clk_reg`   320           `scan_in[0]`  `scan_out[0]`
1, 3, 5     `clk_core`  970 each      `scan_in[n]`  `scan_out[n]`
2, 4, 6, 7  `clk_core`  971 each      `scan_in[n]`  `scan_out[n]`
==========  ==========  ============  ============  =============

Each scan input drives a port buffer, which the flow places at the pin
when it stitches the chains. On `scan_in[3]`, `scan_in[4]` and
`scan_in[7]` hold repair has put a delay cell between the pin and that
buffer.

In shift, `scan_en` and `test_mode` are held at 1 and both clocks run at up
to 20 MHz. `test_mode` forces every clock gate open and routes each reset
pin past its synchronizer, so the tester must hold `rst_core_n` and
`rst_reg_n` inactive throughout. The `shift` constraints hold both resets
inactive by case analysis, so no reset edge is timed in that mode. In
functional operation `scan_en` and `test_mode` are held at 0. The two
clocks are asynchronous in shift as in function, and in every mode each
crossing is bounded at 12.5 ns and has no hold check. A capture must
therefore pulse `clk_reg` and `clk_core` in separate tester cycles, because
a common pulse would load `working_table` from `loaded_table` with no
defined hold (Specification, section 8.2).

7 Power
=======

7.1 Supplies and feed points
----------------------------

The block has one supply pair, `VDD` and `VSS`, at 1.60 V at the slow
corner, and the SRAMs take the same supply on their `vccd1` and `vssd1`
pins. The grid is listed below.

=======  ==========  ========  ========  ===============================================
Layer    Direction   Width     Pitch     Connection
=======  ==========  ========  ========  ===============================================
met1     horizontal  0.48 um   row       rails on the cell rows, to met4
met4     vertical    1.60 um   59.80 um  straps, to met1 and met5
met5     horizontal  6.00 um   68.00 um  straps to the edges, to met4 and the SRAM pins
=======  ==========  ========  ========  ===============================================

The LEF pins are the met5 straps as the grid gives them, 35 of `VDD` and
35 of `VSS`, with their centres at y = 73.44 um + 68 k um for `VDD` and
y = 39.44 um + 68 k um for `VSS` (k = 0 to 34). Each strap must be fed at
both ends, where the parent's straps continue: at the west edge for all 70,
at the east edge (x = 3599.5 um) for the 34 straps up to y = 1161.44 um,
and at x = 2159.7 um, the line of the notch wall, for the other 36. No
supply shape lies in the notch.

7.2 Static IR drop
------------------

The block's own static drop was judged at ss with 6 mW of full activity
added to the Liberty power of every SRAM and an ideal source at each of the
140 strap ends. Sign-off of the release run of a5dd302 gave the figures
below, at 139.3 mW in all, of which 101.6 mW are in the SRAMs (9.0 to
10.5 mW each). The worst point of both rails lies at the macro of
`u_sums_1`, at (1845.75 um, 247.13 um).

======  ======================  ======  ===================================
Rail    Block drop              Limit   Left to the parent up to the ends
======  ======================  ======  ===================================
`VDD`   0.59% (9.41 mV)         3%      2.41% (38.6 mV)
`VSS`   0.48% (7.61 mV)         3%      2.52% (40.4 mV)
======  ======================  ======  ===================================

The drops of the two levels add, so the parent's grid must hold the drop
from its supply to every strap end of the block within the share in the
last column, judged at the same conditions.

8 SRAM timing
=============

The kit gives the SRAM macros a typical view only. The flow and sign-off of
the release run of a5dd302 time them at ss and ff with views scaled from the
typical one by the kit's standard-cell delay ratio between that corner and
typical (1.722 at ss, 0.675 at ff), and the SRAM arcs keep a 10% derate
each way on top. All figures of this datasheet that include SRAM arcs are
therefore estimates. At ss in both modes the flow's own timing binds on the
union-find hop on port 0 of `u_parents`, from the read data (`dout0[30]`)
back to the address (`addr0[4]`) of the same macro. At tt and ff it binds
on the same hop on port 1 (Results, section 1). Sign-off binds on the same
paths, with +0.515 ns in `func` and +0.216 ns in `aged` at ss.

9 Open items
============

The block is not signed off. In sign-off of the release run of a5dd302
27 checks pass, among them slack, clocks, electrical, antenna, routing, DRC
and LVS, and the mutants check stays open on its row of the pending list.
The items below, those of the sign-off run, of the own checks and of the
sign-off command itself, are still open.

==================================  ==========================================  ==========================================
Item                                Release run of a5dd302                      Effect at integration
==================================  ==========================================  ==========================================
Clock trunk layers                  2,549 runs off met3 and met4 on             internal
                                    `clk_core` and 51 on `clk_reg`
Accuracy                            largest error of a filled pixel 0.671,      filled pixels are less accurate than
                                    against 0.25, and largest tile median       the Specification gives (section 6.7)
                                    0.242, against 0.0625, at 32 buckets,
                                    from the format study of the model
Mutation score                      25 of 30, against 26                        none
Clock-path slew in sign-off         a fault of the sign-off command, whose      none, because the own clock check holds
                                    slew check holds clock pins to 1.0 ns and   every clock net to 0.6 ns and passes
                                    not to the SDC's clock-path limit of
                                    0.6 ns
==================================  ==========================================  ==========================================

The up-pass landing item of the release run of 91fab07 is closed. There
every node landed in its parent's sum 8 cycles after its decision but 11 to
46 cycles after the read of its order word, because of the read-ahead queue
and the request registers of the upward pass. The upward pass now reads
every node from the order list with no queue, decides it from the capture
register of the order memory and sends its reads straight to the macro
pins (Specification, section 5.3). In the release run of a5dd302 all 12
runs of the landing check pass, and every node lands 8 cycles after the
read of its order word and 6 cycles after its decision (run record of the
sixteenth pass).

The clock-net transition item of the release run of 7143371 is closed.
There the builder buffer that drove the clock gate copy
`u_order/u_p1_capture_gate/u_cell_copy_1` also drove 14 leaf drivers
beside it, and the wire to the gate ran round the order macro, so the own
check read 0.604 ns at the gate's clock pin at ss. The clock tree step now
gives every leaf driver behind a macro, whose route from its builder buffer
must pass a macro corner and is longer than 250 um that way, a copy of that
buffer, placed beside it at the same depth, and corrects the balance of
those leaves by a trial global route (Specification, section 8.1). In the
release run of a5dd302, 9 copies drive 16 such leaf drivers, and the worst
clock-net transition is 0.461 ns at ss (Results, section 2.3). The item was
closed by the third attempt (run record of the thirteenth pass).

The clock-path limit of 0.6 ns is set in the effective SDC of every
sign-off mode (`set_max_transition -clock_path`), but the slew check of the
sign-off command does not apply it and holds clock pins to 1.0 ns, as data
pins. Its pass therefore shows only that no clock pin exceeds 1.0 ns, and
the clock-net transition against 0.6 ns is judged by the own clock check
alone (run record of the thirteenth pass, section 2).

The clock skew item of the release run of 61e4876 is closed. The clock tree
step judges its tap and leaf balance with clock wires at 0.16 fF/um
instead of the platform's 0.215 fF/um (Specification, section 8.1). The
routed `clk_core` skew at ss fell from 0.738 ns on the database of the
release run of 61e4876 to 0.562 ns in the release run of 7143371, both
read by the own clock check with the kit's rules of each corner (run record
of the twelfth pass, section 2). It is 0.464 ns in the release run of
a5dd302.

The slew, capacitance, port buffer and antenna items of the release run of
a10a1a2 are closed. Their causes and the changes that closed them are
given in the run record of the ninth pass, sections 1 and 2:

- The port selection multiplexers of the memories are dissolved into the
  top level at synthesis, so that their constant requests fold. The worst
  slew of that run was on the output net of a gate with a constant value,
  which repair skips.
- The top edges of the SRAMs lie on the 6.9 um gcell pitch, and the
  read-data nets on those edges now leave the macros straight up instead of
  running along them.
- Repair leaves no wire over 1,000 um and works to 20% under the slew and
  capacitance limits, to leave room for the load of the antenna diodes that
  the route adds later.
- Each scan input gets a port buffer when the chains are stitched.

In the release run of a5dd302 the worst slew is 0.90 ns at ss, against
1.0 ns, at the scan input of `u_weights_0/p1_rdata[26]`, on the net from
`u_aggregation/keep_factor[15]`. No pin exceeds its capacitance or fanout
limit in any mode or corner, every input port meets a buffer, and no net
breaks an antenna rule. The antenna repair after the global route had
sent 4 nets on detours, and each got its guides from before the repair
back (the guides of one had grown from 531 um to 2,760 um). The route then
needed three of its five antenna rounds, with 65, 4 and 1 nets over the
ratio, after which no net was over it. The ECO round's repair left no net
over the ratio either.
