===================================
Sawatch-DPU Interface Specification
===================================

1 Ports
=======

Sawatch-DPU takes tiles of the disparity map from the stereo matcher on one
stream, sends the refined tiles to the frame writer on another, and is set
up through a register port on its own clock. The ports are listed below by
interface. Their names are fixed, because the sign-off limits match them by
prefix.

==============  ===  =====  ==========  ==========  ================================================
Port            Dir  Width  Clock       Edge        Function
==============  ===  =====  ==========  ==========  ================================================
`clk_core`      in   1                  notch       core clock, up to 80 MHz
`rst_core_n`    in   1      async       notch       core reset, active low
`in_valid`      in   1      `clk_core`  notch       input pixel valid
`in_ready`      out  1      `clk_core`  notch       block takes the input pixel
`in_data`       in   32     `clk_core`  notch       input pixel (section 2)
`in_last`       in   1      `clk_core`  notch       last pixel of a tile
`out_valid`     out  1      `clk_core`  south       output pixel valid
`out_ready`     in   1      `clk_core`  south       frame writer takes the output pixel
`out_data`      out  16     `clk_core`  south       output pixel (section 2)
`out_last`      out  1      `clk_core`  south       1024th pixel of a tile
`clk_reg`       in   1                  west        register clock, up to 25 MHz
`rst_reg_n`     in   1      async       west        register reset, active low
`reg_req`       in   1      `clk_reg`   west        access request
`reg_we`        in   1      `clk_reg`   west        1 for a write, 0 for a read
`reg_addr`      in   8      `clk_reg`   west        word address
`reg_wdata`     in   32     `clk_reg`   west        write data
`reg_ack`       out  1      `clk_reg`   west        access acknowledge
`reg_rdata`     out  32     `clk_reg`   west        read data, valid while `reg_ack` is 1
`scan_en`       in   1                  west        scan shift enable
`test_mode`     in   1                  west        test mode, selects the raw reset pins
`scan_in`       in   8                  west        scan chain inputs
`scan_out`      out  8                  west        scan chain outputs, tied to 0 in the RTL
==============  ===  =====  ==========  ==========  ================================================

Each clock may run at any frequency up to its rated one, in any ratio to
the other. Every crossing between them is a handshake or a held bus
qualified by a synchronizer, and the two halves of the register crossing
may enter a register reset in either order (Specification, section 9.3).
The acknowledge bound of section 4.1 holds while `clk_core` runs at least
as fast as `clk_reg`.

The timing budgets at the ports are given below as external delays from the
clock edge. The internal figure is what is left of the period after the
external delay and the setup uncertainty.

==========================  =======  ========  ========  ===================  ======
Ports                       Period   External  Internal  Driver               Load
==========================  =======  ========  ========  ===================  ======
`in_*`, abutting matcher    12.5 ns  4.4 ns    7.7 ns    `buf_4`              10 fF
`out_*`, across the die     12.5 ns  6.25 ns   5.85 ns   `buf_4`              20 fF
`reg_*`                     40 ns    18 ns     20.8 ns   `buf_2`              10 fF
`scan_*`, `test_mode`       12.5 ns  6.25 ns   5.85 ns   `buf_2`              20 fF
All ports in `shift`        50 ns    10 ns     38.8 ns   as above             as above
==========================  =======  ========  ========  ===================  ======

2 Pixel formats
===============

The input pixel carries the color that sets the edge weights and the
matcher's disparity. Its fields are listed below.

==================  =================================================
Bits                Field
==================  =================================================
`in_data[7:0]`      blue
`in_data[15:8]`     green
`in_data[23:16]`    red
`in_data[30:24]`    disparity, unsigned integer from 0 to 127
`in_data[31]`       valid
==================  =================================================

The output pixel carries the disparity in unsigned 7.4 fixed point and the
filled flag. Its fields are listed below.

===================  ===============================================
Bits                 Field
===================  ===============================================
`out_data[10:0]`     disparity, unsigned 7.4, from 0 to 127.9375
`out_data[14:11]`    0
`out_data[15]`       filled
===================  ===============================================

A valid pixel leaves with its own disparity multiplied by 16 and the filled
flag clear. An invalid pixel leaves with the filtered disparity and the
filled flag set, or with 0 and the filled flag set when no valid pixel
reaches it. The disparity of an invalid input pixel is ignored. The exact
arithmetic is given in the Specification, section 6.

3 Streams
=========

3.1 Transfers
-------------

Both streams use valid and ready. A transfer takes place on a rising edge of
`clk_core` with valid and ready both high, and once valid is high, valid and
its data are held until the transfer. The block never waits for `out_ready`
before raising `out_valid`.

3.2 Tiles
---------

Pixels enter and leave in raster order within a tile, and tiles leave in the
order in which they entered. `out_last` is 1 on the 1024th output pixel of
every tile. The block takes one pixel per cycle while a buffer is free. It
holds `in_ready` at 0 while no buffer is free, while a short tile is padded,
for up to 41 cycles after the 1024th pixel of a tile (taken or padded), in
which the ingest of that tile finishes, and in core reset. The exception is
the rest of a long tile (section 3.3), which needs no buffer. It is taken
and dropped at one transfer per cycle in the 36 cycles after the 1024th
pixel even while no buffer is free. Any of it left after those cycles is
taken only while a buffer is free, and `in_ready` is then 0 for one cycle
after the transfer with `in_last`.

3.3 Framing
-----------

A tile ends at the transfer with `in_last` high or at its 1024th pixel,
whichever comes first. The three cases are listed below.

+----------+--------------------------------+----------------------------------------------+------------------------------+
| Case     | Input                          | Result                                       | Status                       |
+==========+================================+==============================================+==============================+
| Normal   | `in_last` on pixel 1024        | One tile                                     | None                         |
+----------+--------------------------------+----------------------------------------------+------------------------------+
| Short    | `in_last` on pixel n < 1024    | Pixels n + 1 to 1024 are padded with zero    | SHORT_COUNT + 1 and          |
|          |                                | words (RGB 0, disparity 0, invalid), and     | STATUS[0] set at the         |
|          |                                | 1024 pixels leave                            | transfer with `in_last`      |
+----------+--------------------------------+----------------------------------------------+------------------------------+
| Long     | Pixel 1024 without `in_last`   | Later transfers are accepted and dropped up  | LONG_COUNT + 1 and STATUS[1] |
|          |                                | to and including the one with `in_last`, and | set once, when the first     |
|          |                                | 1024 pixels leave                            | extra pixel is dropped       |
+----------+--------------------------------+----------------------------------------------+------------------------------+

Padded pixels are invalid, so they are filled like any other invalid pixel.
A framing error thus costs one matcher tile, and the next tile starts in
step. A tile of one pixel (`in_last` on the first transfer) is a short tile
with 1023 padded pixels. A core reset ends the tile being received, and the
rest of the matcher's tile then arrives as a short tile.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge port on `clk_reg`
with word addresses, and one access is in progress at a time. The phases are
listed below.

=====  ==================================================  ===========================================
Phase  Master                                              Block
=====  ==================================================  ===========================================
1      raises `reg_req` and holds `reg_addr`, `reg_we`,     performs the access
       `reg_wdata` until `reg_ack`
2                                                          raises `reg_ack`, with `reg_rdata` for a read
3      drops `reg_req`
4                                                          drops `reg_ack` at the first `clk_reg` edge that
                                                           samples `reg_req` low, after which a new request
                                                           may start
=====  ==================================================  ===========================================

Every access is acknowledged, including accesses to unused addresses and
refused table writes. Outside either reset an access is acknowledged within
16 cycles of `clk_reg` after the first edge that samples `reg_req` high.
`reg_rdata` is valid only while `reg_ack` is 1, and a write returns 0.

4.2 Register side and core side
-------------------------------

ID, COMMIT, CONFIG, the TABLE entries and every STATUS read are served by
`reg_port` on `clk_reg`. STATUS bits 0, 1, 4, 5 and 6 come from `clk_core`
through synchronizers, so they follow the core by two or three `clk_reg`
cycles. These synchronizers have no reset, so they keep following the core
through a register reset. A STATUS write and a read of TILES_OUT,
SHORT_COUNT or LONG_COUNT are core-side accesses, performed by `reg_core` on
`clk_core`. For these the request passes through a synchronizer, `reg_core`
performs the access in one `clk_core` cycle and holds the read data, and the
response returns through a second synchronizer, which qualifies the held
data for `clk_reg`. The held data has no reset, because a register reset
can reach `reg_core` before `reg_port` (Specification, section 9.3).
`reg_core` takes a request only while the core reset is neither asserted
nor quiescing, so a core reset never cuts a core-side access in half. The
access waits instead. Every other access, including writes to 0x03 to 0x05
and accesses to unused addresses, is served by `reg_port`. The counters and
the sticky STATUS bits 0 and 1 are kept in `reg_core`, which is reset by
`rst_reg_n` alone, so they keep their values through a core reset.

4.3 Register map
----------------

The registers are listed below. Addresses are word addresses. The reset
value is the value after `rst_reg_n`. Unused bits read 0 and ignore writes,
writes to read-only registers are acknowledged and ignored, and every other
address reads 0 and ignores writes.

=========  ===========  ========  ============  ========================================================
Address    Name         Access    Reset         Bits
=========  ===========  ========  ============  ========================================================
0x00       ID           RO        0x53445055    [31:0] block identity, "SDPU" in ASCII
0x01       COMMIT       RW        0x00000000    W: [0] = 1 requests a commit. R: [0] commit pending
0x02       STATUS       R, W1C    0x00000000    [6:0] as listed below, W1C on [2:0]
0x03       TILES_OUT    RO        0x00000000    [31:0] tiles whose last pixel has left, wraps
0x04       SHORT_COUNT  RO        0x00000000    [15:0] short tiles, saturates at 0xFFFF
0x05       LONG_COUNT   RO        0x00000000    [15:0] long tiles, saturates at 0xFFFF
0x06       CONFIG       RO        0x0D0B0820    [7:0] `BUCKETS`, [15:8] `EXP_W`, [23:16] `FRAC_W`, [31:24] `NUM_W`
0x80 + b   TABLE[b]     RW        0x00000000    [7:0] similarity of bucket b in the loaded table
=========  ===========  ========  ============  ========================================================

CONFIG reads `BUCKETS` = 32 and the pair format (8, 11, 13). The table
therefore occupies 0x80 to 0x9F. A TABLE address with b of `BUCKETS` or
more reads 0 and ignores writes, also while a commit is pending, and never
sets STATUS[2]. The STATUS bits are listed below.

===  ====================  ==========  ==============================================================
Bit  Name                  Side        Meaning
===  ====================  ==========  ==============================================================
0    short tile seen       core        sticky, set when a short tile is counted, W1C
1    long tile seen        core        sticky, set when a long tile is counted, W1C
2    table write refused   register    sticky, set when a table write meets a pending commit, W1C
3    commit pending        register    equal to COMMIT[0]
4    traversal busy        core        a tile is between the start of its tree walk and its last output pixel
5    construction busy     core        a tile is in its sort or union-find
6    core in reset         core        the core reset is asserted or quiescing
===  ====================  ==========  ==============================================================

Bits 4 and 5 read 0 while the core is in reset. Writing 1 to bit 2 clears it
when the core-side part of the STATUS write is acknowledged.

4.4 Similarity table and commit
-------------------------------

The similarity table has `BUCKETS` entries of 8 bits, and an entry S stands
for S/256. Software writes the loaded copy through TABLE[b] and then writes
1 to COMMIT[0]. The commit copies the whole loaded table into the working
copy that the aggregation engine reads. The copy is made in one `clk_core`
cycle in which no tile is in traversal, which is also the case throughout a
core reset. Two traversals are always at least one cycle apart, and a
pending copy is made in that cycle, so a waiting tile starts its traversal
with the new table. No copy is made while the register reset is quiescing.
Every tile is therefore filtered with exactly one table. COMMIT[0] and
STATUS[3] read 1 from the write until the copy is done, and over that time
the loaded table is held stable for the crossing, because table writes are
refused. The working table has no reset, so a commit is needed before the
first tile after power-up.

A tile whose first pixel enters after COMMIT[0] has returned to 0 is
filtered with the new table. A tile whose last pixel left before the commit
write was acknowledged used the old one. A tile in between uses exactly one
of the two.

5 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. The register port takes one access at a time, so two
register accesses never meet.

+------------------------------------------+------------------------------------------------------------------------+
| Requests that meet                       | Outcome                                                                |
+==========================================+========================================================================+
| Table write while a commit is pending    | Acknowledged at once and discarded. STATUS[2] is set and the loaded    |
|                                          | table keeps its value                                                  |
+------------------------------------------+------------------------------------------------------------------------+
| Commit while a commit is pending         | Acknowledged and ignored. One copy follows, with the table as loaded   |
|                                          | at the first commit                                                    |
+------------------------------------------+------------------------------------------------------------------------+
| Commit while a tile is in traversal      | The copy waits until that tile's last pixel has left, and the tile is  |
| (STATUS[4] high)                         | filtered with the old table. With `out_ready` held low the wait has no |
|                                          | bound                                                                  |
+------------------------------------------+------------------------------------------------------------------------+
| Commit pending when a tile is ready to   | The copy is made first and the tile is filtered with the new table     |
| start its traversal                      |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Commit during core reset                 | Acknowledged. The copy is made at once, because no tile is in          |
|                                          | traversal during a core reset                                          |
+------------------------------------------+------------------------------------------------------------------------+
| Commit pending during register reset     | The commit is dropped. A copy already made stays in the working table  |
+------------------------------------------+------------------------------------------------------------------------+
| Write to TABLE[b] with b of `BUCKETS` or | Acknowledged and ignored. STATUS[2] is not set                         |
| more while a commit is pending           |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Table read while a commit is pending     | Served at once with the loaded value                                   |
+------------------------------------------+------------------------------------------------------------------------+
| Core-side access (STATUS write, read of  | Not acknowledged until the core reset is released and quiesce has      |
| 0x03 to 0x05) during core reset          | fallen, then performed once                                            |
+------------------------------------------+------------------------------------------------------------------------+
| STATUS read during core reset            | Served at once. Bit 6 reads 1 and bits 4 and 5 read 0, once the reset  |
|                                          | has passed the synchronizers                                           |
+------------------------------------------+------------------------------------------------------------------------+
| Register-side access during core reset   | Served normally                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Any access during register reset         | Not acknowledged. A request still held when the reset is released is   |
|                                          | performed once, as a new access                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Sticky flag set and cleared by W1C in    | The flag stays set, so no event is lost                                |
| the same cycle                           |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Counter increment and counter read in    | The order is free. The read returns the value before or after the      |
| the same cycle                           | increment                                                              |
+------------------------------------------+------------------------------------------------------------------------+
| `in_last` on the 1024th pixel            | Normal end of tile, no framing error                                   |
+------------------------------------------+------------------------------------------------------------------------+
| Framing error and core reset             | The tile is discarded. A count and flag already set stay set           |
+------------------------------------------+------------------------------------------------------------------------+
| Stream transfer during core reset        | None, because `in_ready` and `out_valid` are 0                         |
+------------------------------------------+------------------------------------------------------------------------+

6 Resets at the ports
=====================

6.1 Streams
-----------

`in_ready` and `out_valid` are 0 from the edge at which the internal core
reset is asserted until the edge at which it is released, four or five
`clk_core` edges after each change of `rst_core_n`. In the cycles before the
internal reset is asserted the streams keep working, and a pixel taken then
belongs to a tile that the reset discards. A transfer taken then is counted
in TILES_OUT, SHORT_COUNT, LONG_COUNT and STATUS bits 0 and 1 as usual. A tile partly sent when the reset
is asserted ends without `out_last`. After release the first pixel taken is
pixel 0 of a new tile, and `in_ready` rises once ingest has started. A
register reset alone has no effect on the streams.

6.2 Register port
-----------------

`reg_ack` is 0 from the edge at which the internal register reset is
asserted until the edge at which it is released, and no access is taken or
completed while the register reset is quiescing. The outcome of a reset in each state
of a transfer is given below.

+----------------------------+----------------------------------------+------------------------------------------------+
| State of the transfer      | Core reset alone                       | Register reset, alone or with the core         |
+============================+========================================+================================================+
| Idle (`reg_req` 0,         | No effect                              | A request raised during the reset is not       |
| `reg_ack` 0)               |                                        | acknowledged until release                     |
+----------------------------+----------------------------------------+------------------------------------------------+
| Requested (`reg_req` 1,    | A register-side access completes       | No acknowledge. Any effect already made is     |
| `reg_ack` 0)               | normally. A core-side access waits and | cleared by the reset. A request still high     |
|                            | is performed once after release        | after release is performed once as a new       |
|                            |                                        | access                                         |
+----------------------------+----------------------------------------+------------------------------------------------+
| Acknowledged (`reg_req` 1, | No effect, the access is complete      | `reg_ack` falls with the internal reset. A     |
| `reg_ack` 1)               |                                        | request still high after release is performed  |
|                            |                                        | again as a new access                          |
+----------------------------+----------------------------------------+------------------------------------------------+
| Releasing (`reg_req` 0,    | No effect                              | `reg_ack` falls with the internal reset and    |
| `reg_ack` 1)               |                                        | the transfer is complete                       |
+----------------------------+----------------------------------------+------------------------------------------------+

A core reset alone therefore delays a register transfer and never ends or
repeats it. A register reset can end a transfer, so the master should treat
`rst_reg_n` as a reset of the port and drop `reg_req`. The minimum reset
lengths are given in the Specification, section 9.3.
