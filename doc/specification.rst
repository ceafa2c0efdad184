==========================
Edinara-DJT specification
==========================

Edinara-DJT tags delayed jets in one calorimeter sector of the Level-1 trigger. The sector has 72
towers (6 in eta by 12 in phi) with four depth cells each. The block is an IHP SG13G2 hard macro
clocked at 120.24 MHz, three times the 40.08 MHz bunch-crossing rate, so a crossing arrives as three
slots of 96 cells. Thirteen core cycles after the last slot of a crossing is captured, the block
gives an 80-bit trigger word, and it keeps the crossing's tower counts and region flags for 512
crossings (12.8 us) for readout on a Level-1 accept.

The sector is cut into six identical hardened tiles (module ``djt_tile``, instances ``u_tile0`` in the
west to ``u_tile5`` in the east) of two phi columns each. They abut in a row along the south edge. The
top level (module ``edinara_djt``) holds the input feeders, the sector tree, the eight 512x64 SRAMs of
the Level-1 buffer with its queue and readout, and the AXI4-Lite configuration slave with its bridge
to the tiles. A new crossing enters every three cycles without stall.

Ports, words, registers and the ordering of requests are given in Edinara-DJT interface.

Function
========

A cell word holds an 8-bit ET (0.5 GeV per count), a 6-bit fitted time (0.5 ns per count, code 63
invalid) and a 2-bit quality. All arithmetic is integer and bit-exact with the reference model.

Within a tile, channel ``c = 24*p + 4*eta + d`` names the cell of local phi ``p`` (0 or 1), eta row
``eta`` (0 to 5) and depth ``d`` (0 to 3), which gives 48 channels. Depth ``d`` selects the per-depth
settings, and channel ``c`` selects the time offset.

Lane arithmetic
---------------

Each cell passes through a correction lane:

- ``walk = WALK[d][et[7:4]]``, a 5-bit unsigned value (0 to 31).
- ``t = time - offset[c] - walk`` is computed in signed 8-bit arithmetic. ``time`` (0 to 63) is
  zero-extended and ``offset`` is 6-bit signed (-32 to 31), so the result lies in -63 to 126 and is
  exact. It is then saturated to the 6-bit signed range -32 to 31.
- The cell qualifies when ``time != 63``, ``et >= et_min[d]``, ``quality_mask[d][quality]`` is set and
  ``depth_enable[d]`` is set.
- A qualifying cell is delayed when ``t >= delay_threshold[d]`` (signed 6-bit compare) and prompt
  otherwise. A cell that does not qualify is neither.

Towers
------

A tower holds four quantities over its four depth cells:

- ``delayed_count`` and ``prompt_count`` (3 bits, 0 to 4).
- ``delayed_et`` and ``prompt_et``, the ET sums of the delayed and the prompt cells (10 bits, at most
  1,020).

Regions
-------

The region of tower (``eta``, ``phi``) is the 3x3 window ``eta - 1`` to ``eta + 1`` by ``phi - 1`` to
``phi + 1``. Towers outside the sector (eta below 0 or above 5, phi below 0 or above 11) count as
zero. Each region forms three sums:

- ``region_delayed_count``, the sum of ``delayed_count`` (6 bits, at most 36).
- ``region_delayed_et``, the sum of ``delayed_et`` (14 bits, at most 9,180).
- ``region_prompt_et``, the sum of ``prompt_et`` (14 bits).

The region flag is set when ``region_delayed_count >= region_count_min``,
``region_delayed_et >= region_et_min`` and ``region_prompt_et <= region_prompt_et_max``. Region index
``r = 6*phi + eta`` uses the global phi ``2*k + p`` of tile ``k``, so tile ``k`` forms
``region_flags[12*k +: 12]`` under its local index ``6*p + eta``.

Trigger word
------------

The region mask selects the flags that count, ``masked = region_flags & region_mask``.
``flagged_count`` is the number of ones in ``masked`` (0 to 72), and ``sector_flag`` is set when
``flagged_count >= sector_count_min``. The trigger word is
``{sector_flag, flagged_count[6:0], masked[71:0]}``.

Data format and slot order
==========================

A crossing takes three core cycles, slots 0, 1 and 2. ``cell_frame`` is high in the cycle that
carries slot 0. Slot ``s`` carries eta rows ``2*s`` and ``2*s + 1`` of all twelve phi columns. Cell
``i`` of a cycle is ``cell_data[16*i +: 16]`` with ``i = 16*k + 8*p + 4*e + d``, where ``k`` is the
tile, ``p`` the local phi, ``e`` the row within the slot and ``d`` the depth, so the cell lies in eta
row ``2*s + e``. Tile ``k`` receives ``cell_data[256*k +: 256]`` on its ``cell_in`` with the same
order (``j = 8*p + 4*e + d``), which is four towers of four cells in each cycle.

Slot alignment, crossing numbers and cut crossings
==================================================

The feeder register captures ``cell_data`` and ``cell_frame`` at every core edge and keeps the slot
state of the block:

- After a core reset the state is idle. Nothing is processed, and the tiles receive slot code 3.
- The first frame captured while idle starts crossing 0 at slot 0 and sets ``STATUS.aligned``. It is
  not an error.
- After alignment the slot count runs freely (0, 1, 2, 0, ...). A frame captured when slot 0 is due
  is normal. A missing frame when slot 0 is due is not an error, and the cycle is slot 0 of the next
  crossing.
- A frame captured when slot 1 or slot 2 is due cuts the current crossing. ``STATUS.frame_error`` is
  set and stays set until it is cleared, and the frame starts a new crossing at slot 0.

Crossings are numbered from 0 for the first crossing after a core reset, and the number grows by one
at every slot 0. A cut crossing keeps its number. Let F be the edge at which the feeder captures slot
2 of a complete crossing. Its trigger word and its record follow at the edges given under Pipeline
and latency.

A cut crossing gives no trigger word, but its record is still written, at the edge given in
Edinara-DJT interface, section Readout timing. The record is all ones, which is an impossible tower
count of 7, so that a later readout of it is recognized and given as an error readout (zeros with
``ro_error``). Writing the mark rather than skipping the write matters because the address would
otherwise still hold the record of the crossing 512 earlier.

Pipeline and latency
====================

All stage numbers are register load edges relative to F. Each slot runs the lane and tower stages
one edge after the previous slot, so slot ``s`` reaches the tile input register at
``F - 1 + s``, and the table gives the stages of slot 2.

.. list-table::
   :header-rows: 1
   :widths: 12 60 12

   * - edge
     - stage
     - where
   * - F - 2 to F
     - feeder captures slots 0, 1 and 2
     - top
   * - F + 1
     - tile input register (``cell_in``, ``slot_in``)
     - tile
   * - F + 2
     - lane subtraction (offset and walk)
     - tile
   * - F + 3
     - saturation and classification
     - tile
   * - F + 4
     - tower sums of the slot into the bank (own towers), edge towers into the ``nbr_*_out``
       registers
     - tile
   * - F + 5
     - neighbor towers into the bank of the receiving tile
     - tile
   * - F + 6 to F + 8
     - region issue, the column sums of one group of regions from the bank at each edge, the last
       group at F + 8
     - tile
   * - F + 7 to F + 9
     - region sums, one edge after each group's issue
     - tile
   * - F + 8 to F + 10
     - flag compare, two edges after each group's issue, the last group into ``flags_out`` at
       F + 10
     - tile
   * - F + 8 to F + 10
     - ``tower_out`` carries the crossing's tower counts from the bank (slot 0 towers at F + 8,
       slot 1 at F + 9, slot 2 at F + 10)
     - tile
   * - F + 11
     - masked flags and per-tile count registered above each tile, tower counts captured
     - top
   * - F + 12
     - sums of tile pairs
     - top
   * - F + 13
     - ``flagged_count``, ``sector_flag``, ``trig_word`` and ``trig_valid`` registered
     - top
   * - F + 14
     - record written into the SRAMs
     - top

The latency from the capture of slot 2 to the registered sector flag is 13 cycles, against the
required bound of 16. It is the same for every crossing and every value of ``NUM_REGION_UNITS``,
because the last region group always issues at F + 8.

Tile
====

A tile holds 16 correction lanes, four tower accumulators, a two-bank tower store, ``NUM_REGION_UNITS``
region units, the neighbor exchange registers and one stage of the configuration chain. Its ports
are listed in Edinara-DJT interface, section Tile ports.

Lanes and towers
----------------

Lane ``j`` (``j = 8*p + 4*e + d``) takes cell ``j`` of ``cell_in``. In slot ``s`` it serves channel
``c = 24*p + 4*(2*s + e) + d``, so the offset is selected by the slot code. The subtraction is
registered at F + 2 (for slot 2) and the saturated time with the delayed and prompt marks at F + 3.
At F + 4 the four accumulators sum the slot's towers (tower ``j = 2*p + e``) and write them into the
bank of the crossing. At the same edge the towers of the local phi 0 column are registered into
``nbr_w_out`` and those of the phi 1 column into ``nbr_e_out``.

Tower store and bank rule
-------------------------

The store has two banks. A bank holds the 12 own towers and the two neighbor columns (24 towers) with
the 23 bits that regions use (``delayed_count``, ``delayed_et``, ``prompt_et``). For the own towers it
also keeps ``prompt_count``, which the record needs.

A crossing uses the bank opposite to the one used by the last crossing that completed. A cut
crossing's bank is therefore used again by the next crossing. The bank is chosen at the edge at which
the crossing's slot 0 enters the subtraction stage, and a crossing counts as completed once its slot
2 has reached that stage. The first crossing after a reset uses bank 0.

Crossing n fills its bank from F + 2 to F + 5, its regions read it within F + 6 to F + 8, and
``tower_out`` reads it from F + 8 to F + 10. The next crossing fills the other bank. The crossing after
that writes rows 0 and 1 of the same bank at F + 8, rows 2 and 3 at F + 9 and rows 4 and 5 at F + 10.
The last region read and each row's read for ``tower_out`` thus fall on the edge that overwrites the
row, and the read takes the old value. There is no spare cycle. A cut crossing writes only part of
its bank and never reaches the region stage, which is why its bank can be reused without harm. If
banks alternated by crossing number instead, a cut crossing followed by a complete one would
overwrite the towers of the previous complete crossing while its regions read them.

For the slots of a cut crossing ``tower_out`` carries whatever the bank holds, and the top does not
capture it.

Region units and issue groups
-----------------------------

The parameter ``NUM_REGION_UNITS`` (N) sets the number of region units in a tile. The plan was 6, and 4
to 12 are accepted with throughput unchanged. The RTL default is 4, the count that comes nearest the
cell estimate (see Synthesized figures). Region i goes to unit ``i mod N`` in group ``i div N``, and the
``G = ceil(12 / N)`` groups are aligned to the end of the window, so group g issues at
F + 9 - G + g. At its issue a unit registers the three column sums of its region's nine towers from
the bank. It registers the region sums one edge later, and the flag compare follows one edge after
that. The flags of earlier groups are held in collect registers, and the compare of the last group
feeds ``flags_out`` directly, so the 12 flags load together at F + 10. A unit's clock runs only in
its issue cycle and the cycle after.

Neighbor exchange
-----------------

A tile sends its phi 0 column west and its phi 1 column east as a 46-bit word per cycle, two towers
of 23 bits (the layout is in Edinara-DJT interface, section Neighbor word). The word is registered in
the sender at F + 4 and captured by the receiver at F + 5 directly into the bank. The path is flop
to flop across the abutment and carries no logic. All tiles run in lock step, so the slot of a
received word is the receiver's own slot of one edge earlier. The top ties ``nbr_w_in`` of
``u_tile0`` and ``nbr_e_in`` of ``u_tile5`` to zero, which gives the zero towers beyond the sector's
phi edges.

Configuration chain and commit
------------------------------

The bridge at the top launches each request onto the 49-bit request chain, which enters ``u_tile0``
at its west edge. Every tile registers ``cfg_req_in`` once and drives ``cfg_req_out`` from that
register, so a request launched at edge r reaches tile ``k`` at edge ``r + 1 + k``. A tile takes a
request for its own range (``addr[15:8] == 8'h10 + tile_id``) or the broadcast range
(``addr[15:8] == 8'h01``). The top ties ``tile_id`` of ``u_tileK`` to K.

Each tile keeps a second copy of the request, taken from ``cfg_req_in`` in parallel with the chain
register, at edge ``r + 1 + k`` in tile ``k``. The copy of a write is held for ``5 - k`` cycles, so the
write is armed at edge ``r + 6`` in every tile, and it stays frozen until the last stage has
committed. Every tile arms for every write, including writes to unmapped offsets and writes for other
tiles, which keeps the response timing the same for all of them.

Let E1 be the first edge of ``r + 7`` or later at which the tile input register captures a slot 0 or
an idle code. A token enters with it and follows it down the pipeline. Offsets and walk tables load at
E1, together with that slot 0, so that its subtraction uses them. Depth settings load at E1 + 1,
together with its subtraction, so that its classification uses them. ``REGION_COUNT_MIN`` and
``REGION_ET`` load at E1 + 8, which is F + 7 of the token's crossing. That edge is the last compare of
the crossing before, which still takes the old values, and it precedes the first compare of the
token's crossing, which takes the new ones. At four region units there is no spare edge. Every tile
and every stage therefore changes at the boundary of the same crossing.

``u_tile5`` starts the response of a write once the commit has passed every stage, and that of a read
at once. The response chain runs east to west, one register per tile. The responding tile captures
its read data and error bit as the request passes it and ORs them into the first valid response that
passes it. The chain formats and the timing at the tile ports are given in Edinara-DJT interface,
section Configuration chain.

Top
===

Feeders
-------

The feeder strip along the north edge holds the 1,536 cell registers and the frame register next to
their pins, and the slot state described above. It drives each tile's ``cell_in`` and ``slot_in``
(slot code 3 while idle or in reset). It also holds the crossing counter, the status bits and the
stage markers of each complete crossing and each cut, which time the sector tree, the record and the
SRAM writes.

Sector tree
-----------

At F + 11 the top registers, above each tile, the tile's flags masked by its 12 bits of
``region_mask`` and their count (0 to 12). At F + 12 the counts of the tile pairs (0 and 1, 2 and 3,
4 and 5) are registered along the row. At F + 13 ``flagged_count``, ``sector_flag``, the trigger word
and ``trig_valid`` are registered at the east edge. The trigger word register loads only for a complete
crossing. ``REGION_MASK`` and ``SECTOR_COUNT_MIN`` each load one edge before the stage that uses them
(F + 11 and F + 13) in the first crossing that the write applies to.

Level-1 buffer
--------------

Each crossing writes one 512-bit record at address ``n mod 512``, one 64-bit word in each of the eight
SRAMs, at a single edge. The record holds each tile's tower counts from ``tower_out`` and raw region
flags from ``flags_out``, and the crossing's ``flagged_count`` and ``sector_flag``. Its layout is
given in Edinara-DJT interface, section Record layout. SRAM ``b`` holds record bits ``[64*b +: 64]``,
so tile 3's first four record bits lie in SRAM 3 and the rest in SRAM 4.

Only complete crossings capture tower counts and flags. The slot 0 and slot 1 counts are captured at
F + 9 and F + 10 and copied again with the slot 2 counts and the flags at F + 11, because the next
crossing's first capture comes before this record is written. A cut crossing needs no capture, since
its record is the all-ones mark, and a cut can end a crossing two edges after the previous crossing
completed, while that record is still being gathered.

The SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper ``djt_sram_512x64``. ``A_BM`` is
tied to all ones, ``A_DLY`` to 1, and the BIST inputs are tied inactive. A write drives
``A_MEN = 1``, ``A_WEN = 1`` and ``A_REN = 0``, and a read ``A_MEN = 1``, ``A_REN = 1`` and
``A_WEN = 0``. Each SRAM is written at most once per crossing, and reads use edges without a write.

Queue and readout
-----------------

``l1a`` is sampled into an accept register at every core edge. One edge later the requested crossing
``c`` is computed from the crossing counter and ``l1a_latency``, and one edge after that the request
enters a FIFO of eight places or is dropped and counted. The crossing counter is 10 bits wide and
starts at -1 after a core reset. A sticky flag records that crossing 512 has been reached, and until
then the sign of the 10-bit difference marks a request with ``c < 0``. Each record write marks the
waiting entries of its address. An entry for the written crossing becomes readable, and one for the
crossing 512 earlier becomes stale. A request with ``c < 0`` is readable at once.

The head request is read from all eight SRAMs at an edge without a write, once it is readable and
the readout buffer has loaded the last beat of the previous record. The read data (6.6 ns from the
clock at the slow corner) is registered next to each SRAM one edge after the read, with no logic in
between, in clock-gated read registers. The readout buffer then sends it as eight beats to the east
edge, SRAM 0 first. A stale entry, a request with ``c < 0`` or a record with the cut mark in SRAM 0
bits 2:0 is sent as zeros with ``ro_error``. The timing at the ports, the error rule and the limit on
reads while every edge carries a write are given in Edinara-DJT interface, section Readout.

While a frame arrives in every cycle, the crossing number grows by one per cycle and each crossing is
cut after one slot, so a mark record is written at every edge until 14 edges after the last frame. A
readout already read from the SRAMs sends all its beats meanwhile, and the head request is read at the
earliest at the next edge.

Configuration slave and bridge
------------------------------

The AXI4-Lite slave runs on ``axi_clk`` at the west edge and handles one access at a time. It passes
each access to the bridge on ``clk`` through a request register, and the bridge answers through a
response register with the same one-bit tag. Requests and responses are held as levels for at least
two core cycles in a four-phase handshake, so every transfer between the two clocks is a timed path
of one core period. The top's own registers (``0x00xx``) live in a configuration block next to the
bridge and are not sent down the chain.

The slave holds an accepted AW, W or AR until it can form the access. An AW that is held or completes
its handshake keeps a read back, including a read whose AR completes at the same edge, so the write
goes first. A W held alone keeps nothing back. The request register loads at the handshake edge h.
Misaligned addresses, writes with a partial strobe and accesses while the slave sees the core in
reset are answered by the slave itself with SLVERR at h, without a request. The slave completes an
access at the first edge b at which it sees ``rsp_valid`` with its tag or sees the core in reset. In
the second case the answer is SLVERR with zero data, even when both hold. The slave drops
``req_valid`` at b, the bridge clears ``rsp_valid`` and ``cfg_busy`` at b + 1, and the next handshake
can come at b + 4 at the earliest.

The bridge captures the request at h + 1 and decodes it in the next cycle:

- A read of a top register returns the value after edge h + 1, and the response register loads at
  h + 2.
- An address outside the top registers and the broadcast and tile ranges, a write to a read-only
  register and an L1A_LATENCY value outside 8 to 480 are answered with an error at h + 2, and nothing
  is written. The range check covers the whole 32-bit value, while the other top registers take only
  their field bits.
- L1A_LATENCY and the STATUS clear act at h + 8, and the response register loads at the same edge.
- For REGION_MASK and SECTOR_COUNT_MIN the bridge arms the feeder at h + 7. The feeder sends a token
  with the first slot 0 or idle cycle that it captures at h + 8 or later (edge S, from h + 8 to
  h + 10). The mask register loads at S + 12 and SECTOR_COUNT_MIN at S + 14, and the response
  register loads at S + 14.
- A chain access is launched at r = h + 2, and the response register loads one edge after
  ``u_tile0``'s ``cfg_rsp_out`` shows the matching tag.

A write is thus armed in every tile at h + 8 and applies to the first crossing whose slot 0 the
feeder captures at h + 8 or later, which is the rule with D = 8 in Edinara-DJT interface, section
Requests that meet.

The slave forms a new request only when it sees the bridge idle (``cfg_busy`` low) and the core out
of reset. After a core reset the bridge holds ``cfg_busy`` high until it has seen ``req_valid`` low.
The core's reset state is a flag register in the core domain. The slave passes its inverse, core
ready, through a two-flop synchronizer (``djt_sync_bit``) that the AXI reset clears to not ready. After
an AXI reset the slave therefore treats the core as in reset until it has sampled the flag twice,
whatever the order in which the two resets end.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - item
     - name
     - value
   * - core clock
     - ``clk``
     - 8.316 ns (120.24 MHz rounded down), tiles and top
   * - AXI clock
     - ``axi_clk``
     - 16.632 ns, two core periods, synchronous to ``clk``, top only
   * - functional mode
     - ``func``
     - both clocks at speed, ``test_mode`` = 0, ``scan_en`` = 0
   * - scan shift mode
     - ``shift``
     - ``clk`` and ``axi_clk`` both 40 ns, ``test_mode`` = 1, ``scan_en`` = 1
   * - setup and hold corner
     - ``slow_1p08V_125C``
     - setup and hold
   * - hold corner
     - ``fast_1p32V_m40C``
     - hold
   * - power corner
     - ``typ_1p20V_25C``
     - power

Core edges are numbered by integers. ``axi_clk`` rises with every other ``clk`` edge, with a common
edge at time zero. Both clocks are created at the block's ports with the port names and are timed
together, with no clock groups, false paths or synchronizers between them. The chip's divider makes
``axi_clk`` arrive 0 to 0.5 ns after ``clk`` at the ports, and the constraints give ``axi_clk`` that
source latency as a minimum and a maximum. Setup and hold are repaired at both ends of every path
between the domains. The ``axi_clk`` tree is built to the same insertion delay as the ``clk`` tree,
and the two trees share no path, so OCV applies to both in full.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes, and OCV is 5% early and late on
cells and nets. In ``shift`` the chip bypasses its divider.

Port budgets count from the mean clock arrival at the port registers, not from the clock pin, so the
insertion delay of the tree cancels on inputs and outputs alike. What remains is the spread of the
port registers around their mean, which sign-off holds within 2% of the period or 300 ps, and OCV on
the insertion. Hold repair covers the latter with a few delay cells where needed.

Resets
======

Each clock domain has its own reset. ``djt_reset_sync`` passes the port through two flops on the D
path, without an asynchronous clear, so the internal reset asserts and releases just after the second
clock edge that samples the port's new level (Edinara-DJT interface, section Resets and transfers). The
internal reset lasts as many cycles as the port was sampled low, and it changes only just after a
clock edge, for assertion as well as release. An assertion between edges would reach the synchronous
reset of a launch register at any point of the cycle, and the register could take it at some bits and
not at others, which hands a half-cleared request or response to the other domain. With
``test_mode`` = 1 the synchronizer is bypassed and the internal reset follows the port.

Registers use the internal reset as an asynchronous clear, and its recovery and removal are timed
because it changes only at clock edges. The registers that launch into the other domain (the slave's
request register, the bridge's response register and the core-in-reset flag) use it synchronously.

Core reset
----------

``rst_n`` resets the core domain, including the tiles, which receive the top's synchronized reset on
their ``rst_n`` pin. It clears the datapath, the slot state, the queue, the SRAM write pointer, the
counters, the bridge and all configuration registers in the top and in the tiles. The SRAM contents
are not cleared. Crossing numbers start again at 0, and requests for crossings before the reset are
answered as error readouts. A core reset alone leaves the AXI slave running. Its effect at the ports,
including the answers of the slave, is given in Edinara-DJT interface, section Resets and transfers.

AXI reset
---------

``axi_rst_n`` resets the AXI slave, its request register and its core-ready synchronizer, which
clears to not ready. It clears nothing in the core domain. A write that the slave has already passed
to the bridge completes in the tiles, and its response is discarded. After an AXI reset the slave
takes no access until it has sampled the core's state twice and the bridge reports idle, so a
response still on its way cannot match the tag of a new request, and a core reset that ends close to
the AXI reset is always seen.

Minimum reset lengths
---------------------

Both ``rst_n`` and ``axi_rst_n`` must be low for at least four ``axi_clk`` periods (66.528 ns) while
both clocks run, because the internal resets change only at clock edges. At power-up that time counts
from the first edges of both clocks. The derivation below counts what each reset must do within that
time.

For the core reset, let e be the first core edge that samples ``rst_n`` low, and L the number of edges
that sample it low. The internal reset is asserted after edge e + 1 and released after edge
e + L + 1, so the bridge and the tiles act again from edge e + L + 2. The core-in-reset flag loads 1
at e + 2 and stays high for L cycles. The first ``axi_clk`` edge A that samples it is e + 3 or e + 4.
The slave's synchronizer shows it after A + 2, and the slave acts on it from A + 4. Up to A + 2 the
slave can still form a request, which the bridge sees at A + 3, that is at e + 7 in the worse phase.
The bridge must not take that request, or it would perform a write that the slave then completes
with SLVERR. The bridge takes a request only after it has seen ``req_valid`` low at an edge where it
is out of reset. If its first such edge is e + 7 or later, it first sees ``req_valid`` high and
waits, and the slave drops the request after its SLVERR. This needs e + L + 2 >= e + 7, so L >= 5.
The flag is then high for at least two core cycles, which an ``axi_clk`` edge always samples, and the
response register sees at least one edge in reset. Because ``rst_n`` is asynchronous, five clean
samples need a low time of six core periods (49.9 ns), three ``axi_clk`` periods.

For the AXI reset, the request register must see one ``axi_clk`` edge with the internal reset asserted,
and the slave's state and its core-ready synchronizer are cleared as soon as the internal reset
asserts. The bridge then sees ``req_valid`` low for at least one ``axi_clk`` period, since the slave
forms no new request before the bridge is idle. One clean sample needs a low time of two ``axi_clk``
periods (33.3 ns).

The specified four periods cover the core reset with one ``axi_clk`` period of margin and the AXI
reset with two, and they let one reset generator drive both ports.

Scan and clock gating
=====================

Scan is full. Flops are replaced by scan flops in the flow, and the block has 16 chains
(``scan_in[15:0]``, ``scan_out[15:0]``). Chains 0 to 14 carry ``clk`` registers and chain 15 carries
the ``axi_clk`` registers, so no chain mixes clocks. Each tile exposes eight chain segments on its
north edge (``scan_in[7:0]``, ``scan_out[7:0]``), and the top stitches the 48 tile segments and its own
registers into chains of about equal length. No chain ends on the first stage of a synchronizer.
In the RTL the scan inputs are passed to the tiles unused and ``scan_out`` is tied low, and the flow
stitches the chains.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``djt_clock_gate``, whose test enable is driven
by ``scan_en``. The gated groups are the configuration registers, the tower-store banks, idle region
units, the SRAM read registers and the readout buffer. In ``shift`` mode ``test_mode`` bypasses the
reset synchronizers, so the resets are controlled from the ports.

Floorplan
=========

The outline is about 3,600 by 2,400 um, wider than tall in the ratio 3:2. The six tiles, each about
580 by 1,120 um, lie in a row along the south edge, ``u_tile0`` in the west, with 10 um channels
between them in which placement is blocked. Each tile's east pins face the next tile's west pins on
the same layer and track.

The feeder strip runs about 110 um deep along the north edge and holds the input registers next to
their pins. Below it the eight SRAMs (784.5 by 191.3 um, pins on the south edge) stand in two columns
of four. In each column they form two back-to-back pairs, the lower SRAM of each pair in R0 with its
pins down and the upper one in MX with its pins up. The pins thus face three horizontal channels of
about 80 um (below, between and above the pairs), in which the read registers are placed. The west
column is centred over ``u_tile1``. The east column is placed so that at least 230 um are left
between it and the keep-out. A south channel of about 150 um between the SRAM block and the tiles
spreads the input bus sideways to the tiles under the columns and carries the sector tree and the
record gather.

The address, write data and control of an SRAM pair come from registers that are shared by the
pair and placed by one SRAM's pins, so their wires to the other SRAM climb over both macros. The
SRAM inputs allow 0.595 ns of slew at the slow corner. After routing, every SRAM input whose slew is
0.4 ns or more gets a buffer beside its pin in the pin channel, which then drives the short wire to
the pin while the long wire ends at the buffer's input.

The tiles' inputs take long top wires (the input bus runs about 1.2 mm on Metal2 and Metal4), and
the top's antenna check sees neither the gates nor the wire inside a tile. Each tile input therefore
has an antenna diode beside its pin and one beside each gate that the pin's net drives, placed in the
tile's own layout, so that the diode is joined at the pin's layer or below. The SRAMs' own wire on an
input takes up to 41% of the kit's antenna ratio of 200, so each SRAM signal input except ``A_CLK`` has
a diode in the first row beside its pin. Both levels are checked on the merged GDS with the kit's
antenna deck changed to count a diode only from the metal that joins it to the gate. The tile is
checked with a 2,500 um wire added on the layer of each input pin, and a metal ratio of up to 220 is
accepted.

A 300 um square keep-out at the northeast corner holds the chip's process and temperature monitor
and its pad's ESD clamp. It contains no cells, pins, wires or straps.

Pins are placed by interface: the cell inputs on the north edge, ``clk`` and ``rst_n`` at the centre
of the north edge, the trigger word, readout and ``l1a`` on the east edge, and the AXI4-Lite ports,
``axi_clk``, ``axi_rst_n`` and the test ports on the west edge.

The tiles route signals on Metal1 to Metal4, with Metal5 for their straps. The top routes signals up
to Metal5. The input bus passes down through the SRAM strip in the three vertical channels west,
between and east of the columns, on Metal2 and Metal4.

Power grid
==========

The tile grid is Metal1 rails with Metal5 straps. Metal1 and Metal5 both run horizontally in this
kit, so vertical straps join the rails to Metal5. The tile's supply pins are its Metal5 straps.

The top builds its grid on Metal5, TopMetal1 and TopMetal2. TopMetal1 runs vertically and connects to
the tiles' Metal5 straps wherever it crosses them. Metal5 stripes cross the SRAMs' Metal4 supply pins.
TopMetal2 straps and rings are at most 5 um wide, or are kept 5 um apart from a neighbor where one is
wider than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR).

The static IR drop budget of 3% per rail is split between the levels, because their drops add. The
tile is allowed 1.0% and the top 2.0%.

Clock tree
==========

The ``clk`` pin sits at the centre of the north edge. The top tree balances the six tile clock pins
and the top registers, counting each tile's internal insertion delay from its timing views. It holds
the clock pins of adjacent tiles within 0.1 ns of each other at every corner. The targets are 0.6 ns
of skew over every flip-flop of the block and at most 4.6 ns of insertion delay, both measured flat.

The tile pins hang on a trunk of their own, down the middle channel to the south channel and out to
a hub above the middle tile of each half. The top registers hang on three trees. The tree builder's
tree serves the registers in the SRAM strip and its channels. The registers of the south channel
(record gather, sector tree, trigger word) and those of the feeder strip each get a subtree of
their own, built from the top of the register tree: a trunk down or up the middle channel, a binary
tree along the strip whose every level halves the span, so that all paths are equally long, and leaf
buffers over groups of eight registers taken in order along the strip. Without it, the south
channel's registers hung on wires that detour round the lower SRAM pair and arrived up to 0.6 ns
after the mean. The feeder subtree is clocked 0.2 ns ahead of the other registers, which cuts the
hold delay that the ``cell_data`` inputs need (see Skew budget).

The eight SRAM clock pins are clocked 0.4 to 0.6 ns ahead of the registers on their write and read
paths, on purpose, as derived below. The ``axi_clk`` tree is built to the insertion delay of the
``clk`` tree.

The tree is balanced twice on estimated wires, the second time with each clock pin's difference
between globally routed and estimated wires added. After detailed routing, a clock trim on the
extracted database delays the leaves that feed registers more than 0.55 ns before the latest
register, delays the tile trunk as a whole when the tiles' earliest register falls before that
point, and delays the SRAM clock pins that lead their registers by more than 0.56 ns. The window
counts the ``axi_clk`` registers as well, each from its own clock port without the SDC's source
latency. Their tree is delayed at its root when all of them fall before the window, because one
delay cell ahead of a single leaf is coarser than their need. A leaf that the nearest delay step
would leave more than 0.02 ns before the window gets the smallest cell, even where that overshoots,
so that the steps' size does not use up the guard. Only the nets of the trimmed leaves
are routed again, and the trim is extracted before any other repair. Each repair round trims again
before its repairs, for the leaves that routing has moved, and the rounds end after one whose
timing repair changes no cell. A delay
cell that legalization placed far from its leaf, so that the leaf's registers come out later than
the latest register before the trim, is then swapped for a buffer.

The tile's timing views give the hold at a tile input from the tile's own tree without OCV. Flat
timing read the worst feeder-to-tile hold 0.066 ns below the view's at the fast corner (run
top-signoff-12), so the flow repairs the tile inputs with a hold uncertainty of 0.12 ns rather than
0.05 ns. Sign-off's constraints keep 0.05 ns.

Sizes and margins
=================

The sizes below are planned. They are set again from the first synthesis by the same derivation.

Tile area
---------

A tile is estimated at about 15,000 cells and the top at about 12,000 cells of its own. The tile holds
about 3,100 flops, which take 196,900 um2 as scan flops at 63.5 um2 each, and about
112,000 um2 of other logic, 308,900 um2 in all. With 18% growth for the clock tree and repairs this
becomes 364,400 um2, which needs 617,700 um2 at 59% utilization. The tile is set at 580 by 1,120 um
(649,600 um2), about 5% above that need. A tile of 520 by 925 um would hold only 283,800 um2 of cells
at 59%, of which the flops alone would take 69%.

Outline
-------

Six tiles of 580 um and five channels of 10 um take 3,530 um, which leaves 35 um at each side of a
3,600 um outline. The height adds the tile (1,120 um), the south channel (150 um), the SRAM columns
(four SRAMs of 191.3 um and three channels of 80 um, 1,005 um) and the feeder strip (110 um), which
is 2,385 um within an outline of 2,400 um.

Bus tracks through the SRAM strip
---------------------------------

The SRAM strip blocks Metal1 to Metal4, so the input bus passes it in the three vertical channels.
With the tiles at 35 um from the west edge, the west column centred over ``u_tile1`` spans about 523
to 1,307 um, and the east column, 230 um from the keep-out at 3,300 um, spans about 2,286 to 3,070 um.
The channels are then about 523, 978 and 530 um wide, and the east one narrows to 230 um beside the
keep-out. Metal2 and Metal4 run vertically at a 0.48 um pitch, which gives about 4.2 tracks per um
on the two layers, so the strip offers about 7,200 tracks at the keep-out and 8,500 below it. The
feeder outputs alone are 1,548 bits (1,536 cells and six 2-bit slot codes), and with the record and
readout wiring about 1,900 signals cross the strip, about a quarter of its tracks.

Abutment hold margin
--------------------

A neighbor word leaves an edge register of one tile and is captured by an input register of the
next without logic. The estimated path from clock to capture is about 0.56 ns at the slow corner.
After the hold time, the 0.05 ns uncertainty and OCV, about 0.51 ns remain at the slow corner and
0.47 ns at the fast corner for clock skew between the two flops. The block's skew target of 0.6 ns
would leave -0.09 and -0.13 ns on about 950 endpoints, with no repair point in the top, because the
paths carry no logic and the channels hold no cells. Holding adjacent tile clock pins within 0.1 ns
leaves about 0.41 and 0.37 ns for the difference in internal insertion between the launching and the
capturing flop. The tile's constraints give its west and east inputs a minimum input delay that
leaves the rest of the margin to the receiving tile, which adds any delay next to its input flops.

SRAM hold offset
----------------

At the slow corner the SRAM needs up to 1.06 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR``. At zero
skew this would take about 17,200 um2 of delay cells, about 74% of the top's hold-buffer budget of 8%
of cell area. Clocking the SRAM pins 0.4 to 0.6 ns ahead of their write registers moves that much of
the requirement into the clock tree. The write setup into the SRAM loses the same amount, which the
macro's negative setup requirement absorbs. The read path from the SRAM to its read registers is
estimated to keep about 0.4 ns of slack with the early clock. The upper end of 0.6 ns stays within the
block's skew target. The hold-buffer bound of 8% of cell area holds at each level.

Skew budget
-----------

The 0.6 ns skew target covers every flip-flop of the block, measured flat. The tiles' registers see
the clock at the tile pin plus the tile's own insertion. The tile's timing views give that insertion
from an ideal edge at the pin, 1.137 to 1.422 ns at the slow corner and 0.521 to 0.663 ns at the fast
corner, and flat timing of the routed block read the latest tile register up to 0.11 ns later, since
the real edge at the pin is slow (0.18 to 0.26 ns at the slow corner). The clock trim therefore takes
the tile's insertion from a table written with the tile's views. Its own routed netlist and
extraction, under the block's OCV, give the earliest and latest register, each taken midway between
its early and late clock as flat timing takes it, for slews of 0.02 to 0.6 ns at the pin. The trim
interpolates that table at each tile pin's slew. On run top-signoff-17's routed block it put the
tiles' registers at 3.076 to 3.395 ns at the slow corner and 1.374 to 1.546 ns at the fast corner,
against 3.073 to 3.394 ns and 1.374 to 1.548 ns from flat timing, and the block's skew at 0.552 and
0.294 ns against flat timing's 0.552 and 0.296 ns. With the tile pins within 0.1 ns of each other,
the tiles' registers spanned 0.32 ns at the slow corner and 0.17 ns at the fast corner in that run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - slow (ns)
     - fast (ns)
   * - tile registers, pins included (run top-signoff-17)
     - 0.32
     - 0.17
   * - top registers outside the tiles' span, both sides together
     - 0.23
     - 0.38
   * - guard kept by the clock trim
     - 0.05
     - 0.05
   * - block skew
     - 0.60
     - 0.60

The top registers must therefore lie within 0.6 ns of the latest tile register and of the earliest.
The clock trim on the routed database counts its window back from the latest register, top or tile,
with a guard of 0.05 ns (0.55 ns in all). It delays every leaf that feeds a register earlier than
that, and delays the tile trunk as a whole when the tiles' earliest register falls before it, so that
adjacent tile pins stay together. The guard covers two things. The trim's figures differed from flat
timing's by at most 0.003 ns in run top-signoff-17. Routing the repairs moves some leaves after the
trim, and the latest tile register moved 0.014 ns later over that run's rounds. A leaf that routing
makes earlier is caught, because the trim runs again at the start of every repair round. The SRAM clock pins are not flip-flops and lie
outside this sum. Their lead of 0.4 to 0.6 ns is set against the mean of their own registers after
the leaves have been trimmed.

The feeder strip is clocked 0.2 ns ahead of the other top registers at the slow corner (about
0.09 ns at the fast corner), so that the hold delay on the ``cell_data`` inputs, whose minimum input
delay of 0 ns counts from the mean clock arrival, shrinks by as much. The lead stays within the port
registers' 0.5 ns from their mean, and with the tiles' registers centred on the other registers'
mean, the strip's earliest register stays about 0.1 ns inside the window at the slow corner.

Synthesized figures
-------------------

The flow's synthesis (Yosys with ABC mapping for delay, slow corner) gives the tile 19,964 cells
without ABC buffers at six region units and 18,785 at four. Four units, the least that the
requirements accept, come nearest the estimate of 15,000 cells, so ``NUM_REGION_UNITS`` defaults to
4. The tile then holds 3,429 flops, about 11% more than the 3,100 planned, and the estimate is missed
by about 25% with nothing cut from the function. The scan netlist takes about 358,000 um2. The
first routed tile showed 23% growth from the scan netlist (tree, repair, hold and antenna cells)
rather than the 18% planned. With 23% at 59% utilization the core needs 746,000 um2, which at the
tile's width gives a core of 609.12 by 1232.28 um (Metal2 pitch and 326 rows) and a die of 618.72
by 1239.84 um. The routed tile then uses 57.6% of its core. The outline follows as 3901.92 by
2536.38 um (ratio 1.54), and the top's own logic synthesizes to 9,922 cells including its 14
macros.

The figures below come from a generic Yosys synthesis of the RTL, before the flow, and are kept for
comparison across unit counts. Generic cells are not library cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - design (generic Yosys synthesis)
     - cells
     - flops
   * - ``djt_tile`` at 4 region units
     - 18,106
     - 3,429
   * - ``djt_tile`` at 6 region units
     - 19,194
     - 3,646
   * - ``djt_tile`` at 12 region units
     - 21,885
     - 4,331
   * - ``edinara_djt``, own logic without tiles and SRAMs
     - 6,763
     - 3,767

The top's own logic holds 15 clock gates.
