=====================
Edinara-DJT interface
=====================

This document gives what is seen at the ports and registers of ``edinara_djt`` and at the ports of
its tile ``djt_tile``. The design is described in Edinara-DJT specification.

Core edges are numbered by integers. ``axi_clk`` rises together with every other ``clk`` edge, so an
``axi_clk`` edge also carries a core edge number. F denotes the core edge at which the feeder
register captures slot 2 of a crossing. A register "loads at edge n" when its new value appears just
after edge n.

Ports
=====

Every input bit is read by the logic. Budgets are the maximum external input or output delay in
``func`` relative to the port clock, counted from its mean arrival at the port registers as
Edinara-DJT specification, section Clocking, states. The minimum input and output delays are 0 ns,
every input is driven by ``sg13g2_buf_4``, and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 10 42

   * - name
     - dir
     - width
     - clock
     - edge
     - budget and use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 8.316 ns, pin at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asynchronous
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - 16.632 ns, rises with every other ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     -
     - west
     - AXI reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - 0 in ``func``, 1 in ``shift``, constant in each mode
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - 0 in ``func``, 1 in ``shift``, constant in each mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``axi_clk``
     - west
     - ``shift`` only, input 20 ns, bit 15 on ``axi_clk``, the others on ``clk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``axi_clk``
     - west
     - ``shift`` only, output 20 ns, bit 15 on ``axi_clk``, the others on ``clk``
   * - ``cell_data``
     - in
     - 1536
     - ``clk``
     - north
     - input 3.7 ns, cell words
   * - ``cell_frame``
     - in
     - 1
     - ``clk``
     - north
     - input 3.7 ns, high in the cycle that carries slot 0
   * - ``trig_word``
     - out
     - 80
     - ``clk``
     - east
     - output 4.2 ns
   * - ``trig_valid``
     - out
     - 1
     - ``clk``
     - east
     - output 4.2 ns, one cycle for each complete crossing
   * - ``ro_data``
     - out
     - 64
     - ``clk``
     - east
     - output 3.3 ns
   * - ``ro_valid``, ``ro_last``, ``ro_error``, ``ro_busy``
     - out
     - 1 each
     - ``clk``
     - east
     - output 3.3 ns
   * - ``ro_ready``
     - in
     - 1
     - ``clk``
     - east
     - input 3.3 ns
   * - ``l1a``
     - in
     - 1
     - ``clk``
     - east
     - input 3.3 ns, each edge that samples it high is one accept
   * - ``s_axi_awvalid``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_araddr[15:0]``,
       ``s_axi_rready``
     - in
     -
     - ``axi_clk``
     - west
     - input 7.5 ns
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp[1:0]``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     -
     - ``axi_clk``
     - west
     - output 7.5 ns

The minimum length of each reset and the arrival window of ``axi_clk`` against ``clk`` are given in
Edinara-DJT specification, sections Minimum reset lengths and Clocking. The AXI4-Lite port has no
PROT signals. ``edinara_djt`` has no parameters, and it instantiates its tiles without overriding
their parameter ``NUM_REGION_UNITS``.

Cell word
=========

Cell ``i`` of a cycle is ``cell_data[16*i +: 16]``, with ``i = 16*k + 8*p + 4*e + d`` for tile ``k``
(0 to 5), local phi ``p`` (0 or 1), row ``e`` within the slot (0 or 1) and depth ``d`` (0 to 3). In slot
``s`` the cell belongs to eta ``2*s + e`` and global phi ``2*k + p``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:14
     - ``quality``
     - selects a bit of ``quality_mask[d]``
   * - 13:8
     - ``time``
     - fitted time, 0.5 ns per count, 63 is invalid
   * - 7:0
     - ``et``
     - transverse energy, 0.5 GeV per count

Trigger word
============

``trig_valid`` is high for one cycle at edge F + 13 of every complete crossing, and ``trig_word``
loads at the same edge. A cut crossing gives no trigger word. While ``trig_valid`` is low,
``trig_word`` holds the last word given.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 79
     - ``sector_flag``
     - ``flagged_count >= sector_count_min``
   * - 78:72
     - ``flagged_count``
     - number of set bits in 71:0 (0 to 72)
   * - 71:0
     - masked region flags
     - region ``6*phi + eta``, flag AND ``region_mask``

Readout
=======

Each request that is not dropped gives one readout of eight beats, in the order of the accepts. A beat
is transferred at an edge where ``ro_valid`` and ``ro_ready`` are both high. While ``ro_valid`` is high
and ``ro_ready`` is low, ``ro_data``, ``ro_last`` and ``ro_error`` hold. While ``ro_valid`` is low, they
hold their last value.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - beat
     - ``ro_data``
     - flags
   * - 0 to 7
     - record bits ``[64*b +: 64]`` of beat ``b`` (the word of SRAM ``b``)
     - ``ro_last`` high on beat 7 only

An accept sampled at edge e requests crossing ``c = C(e) - l1a_latency``, with the value of
``l1a_latency`` after edge e. ``C(e)`` is the number of the latest crossing whose slot 0 the feeder
captured at or before edge e, and -1 before the first crossing after a core reset. The request enters
the queue at edge Q = e + 2 unless it is dropped there (section Level-1 accept with a full queue).

Readout timing
--------------

A request waits from Q until the edge R at which it is read from the SRAMs and leaves the queue. The
queue is served in order, and R is the earliest edge that meets all of these:

- R >= Q + 2.
- R >= W + 1, where W is the edge at which the record of crossing c is written. This condition does
  not apply when ``c < 0``.
- No record is written at R.
- R >= T7 + 2, where T7 is the edge at which beat 7 of the previous readout loaded.

The record of a complete crossing is written at edge F + 14, and that of a cut crossing at X + 14,
where X is the edge that captured the cutting frame. Beat b of the readout loads into ``ro_data`` at
an edge Tb of R + 2 or later, one beat for each edge at which ``ro_valid`` was low or ``ro_ready`` was
high in the cycle before. Without back-pressure the beats load at R + 2 to R + 9, and
a readout takes 11 cycles.

Reads need edges without a record write. While ``cell_frame`` is high in every cycle, every crossing
is cut after one slot and a record is written at every edge, so no request is read until the frames
space out again (Edinara-DJT design review, row L1).

``ro_busy`` is a register output. After each edge it is high when seven or eight requests are waiting,
a request counting as waiting after the edges from Q to R - 1.

Error readouts
--------------

A readout is an error readout when any of these holds:

- ``c < 0``, so the crossing precedes the last core reset or the first frame.
- A crossing of number ``c + 512`` or higher was written at an edge before R, so the record was
  overwritten.
- The record is the cut-crossing mark (bits 2:0 of beat 0 are ``3'b111``).

An error readout has ``ro_data`` zero and ``ro_error`` high on all eight beats.
``READOUT_ERROR_COUNT`` is incremented at T0 of the readout.

Record layout
-------------

Crossing n writes record n at address ``n mod 512``. Tower ``t = 6*p + eta`` of tile ``k`` is the
tower of local phi ``p``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - record bits
     - content
   * - ``[84*k + 6*t +: 3]``
     - ``delayed_count`` of tower ``t`` of tile ``k`` (k = 0 to 5, t = 0 to 11)
   * - ``[84*k + 6*t + 3 +: 3]``
     - ``prompt_count`` of the same tower
   * - ``[84*k + 72 +: 12]``
     - raw region flags of tile ``k``, bit ``6*p + eta``, before the region mask
   * - 510:504
     - ``flagged_count``
   * - 511
     - ``sector_flag``

The record of a cut crossing is all ones.

Tile ports
==========

``djt_tile`` has the parameter ``NUM_REGION_UNITS`` (4 to 12). Every tile output except ``scan_out``
is a register output. The side gives the edge of the tile on which the pin lies, and each east pin
lies on the same layer and track as the west pin that it meets on the next tile.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 9 58

   * - name
     - dir
     - width
     - side
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - ``rst_n`` is the top's synchronized core reset, which changes only just after ``clk`` edges
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - ``scan_en`` drives the test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - north
     - chain segments, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - north
     - chain segments, tied low in the RTL
   * - ``tile_id``
     - in
     - 3
     - north
     - tied by the top to K for ``u_tileK``
   * - ``cell_in``
     - in
     - 256
     - north
     - cell ``j = 8*p + 4*e + d`` at ``[16*j +: 16]``, from the feeder register
   * - ``slot_in``
     - in
     - 2
     - north
     - slot of ``cell_in`` (0, 1, 2), or 3 when idle
   * - ``tower_out``
     - out
     - 24
     - north
     - tower ``j = 2*p + e`` at ``[6*j +: 6]`` as ``{prompt_count, delayed_count}``, slot 0 towers at
       F + 8, slot 1 at F + 9, slot 2 at F + 10
   * - ``flags_out``
     - out
     - 12
     - north
     - raw region flags, bit ``6*p + eta``, loaded at F + 10
   * - ``nbr_w_in``, ``nbr_w_out``
     - in, out
     - 46
     - west
     - neighbor words, the phi 0 column goes west
   * - ``nbr_e_in``, ``nbr_e_out``
     - in, out
     - 46
     - east
     - neighbor words, the phi 1 column goes east
   * - ``cfg_req_in``
     - in
     - 49
     - west
     - configuration request chain
   * - ``cfg_req_out``
     - out
     - 49
     - east
     - configuration request chain
   * - ``cfg_rsp_in``
     - in
     - 35
     - east
     - configuration response chain
   * - ``cfg_rsp_out``
     - out
     - 35
     - west
     - configuration response chain

The top ties ``nbr_w_in`` of ``u_tile0`` and ``nbr_e_in`` and ``cfg_rsp_in`` of ``u_tile5`` to zero.
``cfg_req_in`` of ``u_tile0`` comes from the top's bridge, and its ``cfg_rsp_out`` returns to it.

The outputs are zero after a reset, and ``nbr_w_out`` and ``nbr_e_out`` load at every edge. The
lanes hold their reset values until the cells sampled at the first edge after the reset reach them,
so the neighbor words loaded at the first three edges that sample ``rst_n`` high are zero (a zero
cell word does not qualify under the reset configuration), and the fourth carries the slot sampled at
the first.
``tower_out`` loads nine edges after each edge at which ``slot_in`` is sampled as 0, 1 or 2, which
gives the edges in the table, and holds otherwise. For the slots of a cut crossing its value is not
defined, and the top does not use it. ``flags_out`` loads only nine edges after ``slot_in`` is sampled
as 2, so a cut crossing never changes it.

Neighbor word
-------------

A neighbor word carries the two towers of the sender's column in the current slot. The sender loads
it at F + 4 (for slot 2), and the receiver captures it at F + 5. Its slot is the receiver's own slot
one edge earlier. For an idle slot the word is not defined, except in the first three edges after a
reset (section Tile ports), and the receiver does not use it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - ``[23*e +: 23]``
     - tower of eta ``2*s + e`` (e = 0 or 1)
   * - 22:13 of a tower
     - ``prompt_et``
   * - 12:3 of a tower
     - ``delayed_et``
   * - 2:0 of a tower
     - ``delayed_count``

Configuration chain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chain
     - bits
     - field
   * - ``cfg_req`` (49)
     - 48
     - valid, a pulse of one cycle
   * -
     - 47
     - write
   * -
     - 46
     - tag
   * -
     - 45:32
     - ``addr[15:2]``
   * -
     - 31:0
     - write data
   * - ``cfg_rsp`` (35)
     - 34
     - valid, a pulse of one cycle
   * -
     - 33
     - tag
   * -
     - 32
     - error
   * -
     - 31:0
     - read data

A request launched by the bridge at edge r reaches ``cfg_req_out`` of tile ``k`` at edge ``r + 1 + k``.
A tile takes a request when ``addr[15:8]`` is ``8'h10 + tile_id`` (its own range) or ``8'h01`` (the
broadcast range). The responder is the addressed tile for its own range and ``u_tile0`` for the
broadcast range. It ORs its read data and error bit into the response as the response passes it. Its
read data is the committed value after edge ``r + 1 + k``, and an unmapped offset sets the error bit
and writes nothing.

Every tile takes every write, including writes for another tile and to unmapped offsets. Let E1 be
the first edge of ``r + 7`` or later at which ``slot_in`` is sampled as 0 or 3. In every tile the
write applies from the crossing whose slot 0 is sampled at E1, or from the first crossing after the
idle cycle at E1, and to no earlier crossing. ``u_tile5`` starts the response, which loads into
``cfg_rsp_out`` of tile ``k`` at edge ``E1 + 13 - k`` for a write and ``r + 13 - k`` for a read. A
response carries the request's tag.

Registers
=========

Registers are 32 bits wide at byte addresses on a 16-bit AXI address. Fields not listed read zero,
and writes to them are ignored. An access gives SLVERR, reads zero and writes nothing in any of these
cases:

- The address is not in the map, including the gaps and every address from ``0x1600`` up.
- ``addr[1:0]`` is not zero.
- A write has ``wstrb`` other than ``4'hF``.
- A write goes to a read-only register (ID, DROP_COUNT, READOUT_ERROR_COUNT).
- A write to L1A_LATENCY carries a value outside 8 to 480. The check covers the whole 32-bit
  ``wdata``, not only the field.
- The slave sees the core in reset (section Resets and transfers).

The top's registers (``0x0000`` to ``0x0020``) and every address outside the broadcast and tile
ranges are answered by the top without using the chain. Unmapped offsets inside the broadcast range
are reported by ``u_tile0``, and those inside a tile range by that tile. Broadcast registers
(``0x0100`` to ``0x0154``) are written into every tile, and a read returns the copy in ``u_tile0``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - address
     - name
     - access
     - fields (reset value)
   * - ``0x0000``
     - ID
     - RO
     - [31:0] ``32'h444A_5401``
   * - ``0x0004``
     - STATUS
     - W1C, RO
     - [0] ``frame_error``, sticky, write 1 to clear (0), and [1] ``aligned``, RO (0)
   * - ``0x0008``
     - L1A_LATENCY
     - RW
     - [8:0] ``l1a_latency``, 8 to 480 (100)
   * - ``0x000C``
     - SECTOR_COUNT_MIN
     - RW
     - [6:0] ``sector_count_min`` (1)
   * - ``0x0010``
     - REGION_MASK0
     - RW
     - [31:0] ``region_mask`` of regions 31 to 0 (all ones)
   * - ``0x0014``
     - REGION_MASK1
     - RW
     - [31:0] ``region_mask`` of regions 63 to 32 (all ones)
   * - ``0x0018``
     - REGION_MASK2
     - RW
     - [7:0] ``region_mask`` of regions 71 to 64 (all ones)
   * - ``0x001C``
     - DROP_COUNT
     - RO
     - [15:0] accepts dropped on a full queue, saturating (0)
   * - ``0x0020``
     - READOUT_ERROR_COUNT
     - RO
     - [15:0] error readouts given, saturating (0)
   * - ``0x0100 + 4*d``
     - DEPTH_CFG[d], d = 0 to 3
     - RW, broadcast
     - see below
   * - ``0x0110 + 16*d + 4*g``
     - WALK[d][g], d and g = 0 to 3
     - RW, broadcast
     - see below
   * - ``0x0150``
     - REGION_COUNT_MIN
     - RW, broadcast
     - [5:0] ``region_count_min`` (2)
   * - ``0x0154``
     - REGION_ET
     - RW, broadcast
     - [13:0] ``region_et_min`` (20) and [29:16] ``region_prompt_et_max`` (40)
   * - ``0x1000 + 0x100*k + 4*t``
     - OFFSET[k][t], k = 0 to 5, t = 0 to 11
     - RW
     - see below

DEPTH_CFG[d] holds the settings of depth ``d``:

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - bits
     - field
     - reset
     - meaning
   * - 5:0
     - ``delay_threshold[d]``
     - 8
     - signed, a cell with ``t`` at or above it is delayed
   * - 15:8
     - ``et_min[d]``
     - 4
     - minimum ET of a qualifying cell
   * - 19:16
     - ``quality_mask[d]``
     - ``4'b1110``
     - bit ``q`` set lets quality ``q`` qualify
   * - 24
     - ``depth_enable[d]``
     - 1
     - depth ``d`` takes part

WALK[d][g] holds entries ``4*g`` to ``4*g + 3`` of the walk table of depth ``d``. Entry ``4*g + j`` lies
at bits ``[5*j + 4 : 5*j]`` (j = 0 to 3) as a 5-bit unsigned value and is selected by ``et[7:4]``. All
entries reset to 0.

OFFSET[k][t] holds the time offsets of tower ``t = 6*p + eta`` of tile ``k``. The offset of depth ``d``
lies at bits ``[6*d + 5 : 6*d]`` (d = 0 to 3) as a 6-bit signed value. All offsets reset to 0.

Access rules
------------

The slave handles one access at a time. Its ready outputs are registered. ``s_axi_awready`` and
``s_axi_arready`` are high only while the slave is idle, holds no address and sees the core out of
reset. Outside the core-reset window of section Resets and transfers, ``s_axi_wready`` is high while
the slave is idle and holds no W, and either holds an AW or sees the core out of reset. The AW and W
handshakes may complete in either order or at the same edge, and the write is formed once both are
held. The slave is idle again from the edge of the B or R handshake, so the next address handshake
can complete one ``axi_clk`` cycle after it. ``bresp`` and ``rresp`` are OKAY (``2'b00``) or SLVERR
(``2'b10``).

The handshake edge h of a write is the ``axi_clk`` edge of the later of its AW and W handshakes, and
that of a read is its AR handshake edge, or, for a read held behind a write, the first ``axi_clk`` edge
after the write's B handshake.

Response timing
---------------

Let S be the first edge of h + 8 or later at which the feeder captures a slot 0, or an idle cycle
before the first frame after a core reset. S lies between h + 8 and h + 10. ``s_axi_bvalid`` or
``s_axi_rvalid`` loads, with its response, at the edge given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access
     - response loads at
     - response
   * - misaligned address, write with ``wstrb`` other than ``4'hF``, or any access while the slave
       sees the core in reset
     - h
     - SLVERR
   * - read of a top register (``0x0000`` to ``0x0020``)
     - h + 4
     - OKAY
   * - unmapped address outside the broadcast and tile ranges, write to a read-only register, or
       L1A_LATENCY value out of range
     - h + 4
     - SLVERR
   * - write of L1A_LATENCY or STATUS
     - h + 10
     - OKAY
   * - write of REGION_MASK0 to 2 or SECTOR_COUNT_MIN
     - first ``axi_clk`` edge after S + 14
     - OKAY
   * - read in the broadcast range or a tile range
     - h + 18
     - OKAY, or SLVERR for an unmapped offset
   * - write in the broadcast range or a tile range
     - first ``axi_clk`` edge after S + 15
     - OKAY, or SLVERR for an unmapped offset

Requests that meet
==================

Configuration write and the crossings that use it
-------------------------------------------------

With D = 8, a write with handshake edge h takes effect as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register
     - takes effect
   * - DEPTH_CFG, WALK, REGION_COUNT_MIN, REGION_ET, OFFSET, REGION_MASK0 to 2, SECTOR_COUNT_MIN
     - for every crossing whose slot 0 the feeder captures at an edge of h + D or later, and for no
       earlier crossing, in every tile and every stage
   * - L1A_LATENCY
     - for every accept sampled at an edge of h + D or later
   * - STATUS (write 1 to bit 0)
     - clears ``frame_error`` at edge h + D

The first crossing that a datapath write applies to is the one whose slot 0 is captured at S. The
B response comes after the write has taken effect in every stage, so a read whose handshake follows
the B handshake returns the new value. A crossing is never processed with a mix of old and new
values of one write.

Register reads
--------------

A read of a top register returns its value after edge h + 1. This fixes the outcome for STATUS,
DROP_COUNT and READOUT_ERROR_COUNT, which change without an access. A read in the broadcast range or a
tile range returns the committed value, which only a write can change.

AXI read and write together
---------------------------

The order is fixed by the address channels. When the AW and AR handshakes complete at the same edge,
the write is performed first, even if its W comes later, and the read follows after the B handshake.
While an AW is held or a write is in progress, ``s_axi_arready`` is low. A W held without its AW keeps
nothing back. A read accepted then is performed first, and the write follows once its AW is accepted
after the R handshake. A read that follows a write to the same address returns the written value if
the write succeeded.

SRAM write and read at one edge
-------------------------------

A record write and a read of the SRAMs never share an edge. The write keeps its edge, and the read
takes the next edge without a write, as stated under Readout timing.

Level-1 accept with a full queue
--------------------------------

The queue holds eight requests. An accept sampled at edge e is dropped when eight requests are waiting
in the cycle before edge e + 2. A request read at e + 2 still counts. A dropped accept gives no readout,
and DROP_COUNT is incremented at e + 2 and stays at ``16'hFFFF`` once there. Accepts sampled while the
internal core reset is asserted are ignored and are not counted.

Frame error and STATUS clear at the same edge
---------------------------------------------

A cutting frame captured at edge X sets ``frame_error`` at edge X. When a clear (edge h + D) and a set
fall on the same edge, the bit stays set. ``aligned`` is set at the edge that captures the first frame
after a core reset, and only a core reset clears it.

Resets and transfers
--------------------

Let e be the first ``clk`` edge that samples ``rst_n`` low and f the first that samples it high. The
internal core reset is asserted just after edge e + 1 and released just after edge f + 1, and the core
registers load again from edge f + 2. ``axi_rst_n`` acts in the same way at ``axi_clk`` edges. With
``test_mode`` high both internal resets follow their ports.

A core reset acts as follows at the ports:

- From just after e + 1, ``trig_valid`` and ``ro_valid`` are low, ``trig_word``, ``ro_data``,
  ``ro_last``, ``ro_error`` and ``ro_busy`` are zero, and every register in the top and in the tiles
  returns to its reset value. ``l1a``, ``cell_data`` and ``cell_frame`` take effect again from edge
  f + 2. Crossings in flight give no trigger word, a readout in progress stops without its remaining
  beats, and waiting requests are discarded.
- Let A be the first ``axi_clk`` edge of e + 7 or later and B the first of f + 7 or later. The slave
  sees the core in reset at the ``axi_clk`` edges from A to B - 2. At A it completes every access that
  it has accepted and not answered with SLVERR (a read returns zero). Up to B - 2 it passes no access
  to the core, and an access whose handshake completes gets SLVERR at its handshake edge. The ready
  outputs are low from just after the first ``axi_clk`` edge after e + 2 to just after B, except
  ``s_axi_wready`` for a held AW, so the first access after the core reset can complete its handshake
  at B + 2. A W held without its AW stays held, and the write is formed when its AW is accepted after
  B.
- Crossings are numbered again from the first frame after the reset, and the first trigger word is
  that of the first complete crossing.

An AXI reset acts as follows at the ports. Let a be the first ``axi_clk`` edge that samples
``axi_rst_n`` low and g the first that samples it high.

- While the internal AXI reset is asserted, from just after a + 2 to just after g + 2,
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
  low. The core is not affected.
- An access in progress whose last handshake came at or before a + 2 has been passed to the bridge,
  unless the slave answered it itself, and is completed by the core. A write takes effect by the rule
  above, and a read changes nothing. Its response is discarded and never appears on the port. An
  access with only part of its handshakes done is discarded.
- After the release the slave treats the core as in reset until it has sampled the core's state at
  two ``axi_clk`` edges, and it takes no access until the bridge is idle. With the core out of reset
  and the bridge idle, the ready outputs rise at g + 8. When an access passed to the bridge before the
  reset is then still in progress, they rise at the edge at which its response would have loaded
  (section Response timing) or at the next ``axi_clk`` edge, and never before g + 8. A response to an
  access from before the reset therefore can never be taken for the response of a new access.

When both resets are asserted together, both lists apply, whatever the order in which they end, and
after both have ended every register holds its reset value.
