=========================
Edinara-DJT design review
=========================

Before any design work the plan of the block was reviewed against the requirements. The review worked
concrete cases through it and recomputed its budgets, and each fault below comes with its failing
case. Rows R1 to R14 are that review. Rows S1 to S5 were found in a
second reading of the plan and the requirements, rows D1 to D3 record where the design now differs
from the plan, with the reason, and row L1 records a limit of the design as built that is documented
rather than fixed. Edinara-DJT specification carries the plan with these fixes.

Bench runs are named by their plusargs, and a test with two runs (``test=reset``, ``test=readout``,
``test=config``, ``test=random``) is named once for both. Bench results are those of the testbench as it
stands on the frozen RTL, where all twelve runs pass. Rows S5 and L1 are covered by the cases
``reset_pair`` in ``test=reset`` and ``level1_frame_storm`` in ``test=frame`` and ``test=readout``. The
tile test is ``tests/tile_units``, which checks tiles 0, 2 and 5 against the model at 4, 6 and 12 region
units, and it passed in runs top-signoff-8, top-signoff-12, top-signoff-17, top-signoff-20 and top-signoff-25. Layout and timing results
come from the run that each row names (sign-off of both levels, flat timing and the project's own
checks), and runs are named as in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix in the design
     - test or run
   * - R1
     - serious
     - With one tower store, crossing n's towers are complete at F + 5, but crossing n + 1 starts
       overwriting them at F + 5 while n's regions read them from F + 6 to F + 8. With four or five
       region units, 14 towers are live against 12 places. Regions sum towers of two crossings at
       every unit count.
     - Two banks of 24 towers of 23 bits. A crossing's regions read its own bank while the next
       crossing fills the other (bank rule in D3).
     - ``test=workload`` with new data in every crossing, and the tile test on back-to-back crossings
       at 4, 6 and 12 region units: pass
   * - R2
     - serious
     - At an ``l1a_latency`` of 500 and eight accepts in consecutive crossings, a record is written
       again 36 cycles after its accept while the eighth request is read at cycle 58, so a newer
       crossing is read out as the requested one. A stall of ``ro_ready`` for about 26 cycles does the
       same to one request.
     - ``l1a_latency`` is limited to 8 to 480. All eight SRAMs are read at one edge per request. A
       request whose address was written again, or whose crossing precedes the last reset, is read
       out as zeros with ``ro_error`` and counted.
     - ``test=readout`` at an ``l1a_latency`` of 480 with eight back-to-back accepts, and with
       ``ro_ready`` held low until an overrun: pass
   * - R3
     - serious
     - A broadcast write of ``delay_threshold`` reaches ``u_tile0`` at r + 1 and ``u_tile5`` at r + 6.
       One crossing is classified with the new value in some tiles and the old one in others, so
       there is no single edge at which the write takes effect and the model cannot be bit-exact.
     - Tile ``k`` holds a write for ``5 - k`` cycles, and each stage commits it at the boundary of the
       same crossing. The interface names that crossing relative to the AXI handshake (D = 8).
     - ``test=config``, writes of lane and region settings during traffic at every slot phase,
       compared crossing by crossing with the model: pass
   * - R4
     - serious
     - A core reset while a read of ``u_tile5`` is on the chain clears the chain, and the slave waits
       for a response for ever. An AXI reset while a response is on its way lets that stale response
       answer the next read.
     - The core's reset state reaches the slave through a synchronizer, and the slave then accepts
       nothing and completes an accepted access with SLVERR. Each request carries a one-bit tag, and
       only a response with the expected tag completes it (see also S4).
     - ``test=reset``, each reset alone and both together while a read and a write are on the chain,
       then an access in the first cycle after each reset ends: pass
   * - R5
     - serious
     - An AXI reset clears the slave's request register between edges while ``u_tile0`` captures it
       at the next core edge. A valid request with cleared address bits can write the wrong register,
       in every tile if it falls in the broadcast range. A core reset does the same to the response.
     - The registers that launch into the other domain (request register, response register,
       core-in-reset flag) are reset synchronously (see also S2).
     - ``test=reset`` with each reset asserted in each cycle of a transfer: pass.
       ``tests/netlist/launch_resets.sh`` in run top-signoff-8 finds ``RESET_B`` tied high on all 86
       flops of these registers: pass (the planted fault ``launch_reset_async`` fails it)
   * - R6
     - serious
     - Hold across a tile abutment at 0.6 ns of skew. About 0.51 ns remain before skew, so the margin
       is -0.09 ns at the slow corner and -0.13 ns at the fast corner, on about 950 endpoints with no
       repair point in the top.
     - Adjacent tile clock pins within 0.1 ns at every corner. The tile's constraints give its west and
       east inputs a minimum input delay, and the receiving tile adds the delay.
     - Flat timing (``tests/timing/run.sh``, reading sign-off's Liberty) in run top-signoff-25:
       abutment hold at least +0.298 ns fast, tile clock pins within 0.079 ns slow and 0.052 ns
       fast, hold +0.035 ns fast, skew over the flops of both clocks 0.569 ns slow and 0.363 ns
       fast: pass
   * - R7
     - serious
     - A tile of 520 by 925 um holds 283,800 um2 of cells at 59%. Its flops alone take 69%, and with
       logic and growth it lands near 78%.
     - Tiles of about 580 by 1,120 um and an outline of about 3,600 by 2,400 um, derived again from
       the first synthesis.
     - Floorplan checks in run top-signoff-8: the tile of 618.72 by 1239.84 um uses 57.6% of its core
       (limit 59%), and the outline is 3901.9 by 2536.4 um: pass
   * - R8
     - serious
     - With the east SRAM column centred at three quarters of the width, a neck of 108 um (449
       tracks) is left beside the keep-out for 387 bus bits, and the rest pushes the south channel to
       83% of its tracks.
     - The east column is placed at least 230 um from the keep-out, and the south channel is about
       150 um.
     - Global route of the top with the whole bus in run top-signoff-25: no overflow on any layer:
       pass. Slew, capacitance and fanout at every corner after the ECO (sign-off, electrical): no
       pin over its limit: pass
   * - R9
     - serious
     - SRAM write hold at the slow corner (``A_DIN`` 1.06 ns, ``A_ADDR`` 0.85 ns) needs about 17,200 um2
       of delay cells at zero skew, about 74% of the top's hold-buffer budget.
     - SRAM clock pins 0.4 to 0.6 ns ahead of their write registers. The read path keeps about 0.4 ns.
       The 8% bound holds at each level.
     - Run top-signoff-25, flat timing: every SRAM clock 0.431 to 0.516 ns ahead of its registers at
       the slow corner, SRAM write hold +0.060 ns slow and +0.040 ns fast, read setup +1.267 ns slow:
       pass. Hold cells 7.04% of the top's cell area and 1.46% of the tile's: pass.
       SRAM write hold and read setup are part of the flat hold and setup figures, whose worst paths
       lie elsewhere (see R6 and the README)
   * - R10
     - minor
     - Tying all west inputs of ``u_tile0`` to zero would also tie ``cfg_req_in``, and no configuration
       would reach a tile.
     - Only ``nbr_w_in`` of ``u_tile0``, and ``nbr_e_in`` and ``cfg_rsp_in`` of ``u_tile5``, are tied.
     - ``test=config``, a write and a read of a register in every tile: pass
   * - R11
     - minor
     - The first four record bits of tile 3 lie in SRAM 3, so SRAMs 0 to 3 do not hold exactly the
       west half of the sector.
     - The split is stated (SRAM ``b`` holds record bits ``[64*b +: 64]``).
     - ``test=readout``, all eight beats compared with the model: pass
   * - R12
     - minor
     - After a reset a free-running slot count meets the first ``cell_frame`` off phase in two resets
       of three. That sets the error bit, cuts a crossing, and unaligned crossings give trigger words.
     - Nothing is processed until the first frame, which aligns the count without an error.
     - ``test=frame`` with the first frame at each of the three phases, checking the status bits and
       that no trigger word precedes the first complete crossing: pass
   * - R13
     - minor
     - An accept dropped on a full queue gives no beats and no sign in the stream, so a receiver that
       counts records per accept slips by one.
     - ``ro_busy`` warns two places ahead, and drops are counted in DROP_COUNT.
     - ``test=readout`` with a burst of accepts beyond the queue, checking ``ro_busy`` and the counter:
       pass
   * - R14
     - minor
     - The chip's divider delays ``axi_clk`` by its clock-to-output delay (0.12 to 0.39 ns), which the
       constraints ignored. With OCV over two unshared trees, a path from ``clk`` to ``axi_clk`` has
       about 0.09 ns at the slow corner and -0.03 ns at the fast corner.
     - The constraints give ``axi_clk`` a source latency of 0 to 0.5 ns, repaired at both ends, and
       the integration notes state the window.
     - Sign-off timing in ``func`` with that latency in run top-signoff-17: setup +0.187 ns slow, hold
       +0.159 ns slow and +0.042 ns fast: pass
   * - S1
     - wrong as stated
     - Port budgets counted from the clock at the port ignore the clock insertion. Every port register
       sees its clock up to 4.6 ns after the port. The 1,536 cell inputs and ``cell_frame``, with a
       minimum input delay of 0 ns, would then need about 4.6 ns of hold delay each, about seven
       ``sg13g2_dlygate4sd3_1`` of 16.3 um2 and about 0.65 ns at the slow corner, or about 175,000 um2
       in all against a hold-buffer budget near 23,000 um2. On the outputs, 4.6 ns of insertion and
       the 4.2 ns budget of the trigger word already exceed the 8.316 ns period.
     - None needed. The budgets count from the mean clock arrival at the port registers, so the
       insertion delay cancels on inputs and outputs, and neither the hold delay nor the overrun of
       the period arises. What remains is the spread of the port registers around their mean, which
       sign-off holds within 2% of the period or 300 ps, and OCV on the insertion, which hold repair
       covers with a few delay cells where needed.
     - Sign-off in run top-signoff-17: port registers within 0.407 ns of their mean at the slow corner
       and 0.193 ns at the fast corner, input hold +0.042 ns at the fast corner: pass. The clock trim
       delays the feeder leaves, so 1,471 hold cells stand on the cell inputs, and hold cells take
       7.11% of the top's cell area: pass
   * - S2
     - serious
     - A reset synchronizer that only delays the release lets the internal reset assert between
       clock edges. A launch register with a synchronous reset can then see the reset at some bits and
       not at others, and the other domain captures a half-cleared request or response.
     - Fixed. ``djt_reset_sync`` takes both the assertion and the release through its two flops, so
       the internal reset changes only just after a clock edge and its paths are timed.
     - ``test=reset`` with each reset asserted in each cycle of a transfer: pass. Recovery and removal
       in sign-off of run top-signoff-8, at least +0.809 ns and +0.258 ns: pass
   * - S3
     - serious
     - A cut crossing wrote no record, so its address still held the record of the crossing 512
       earlier. An accept for the cut crossing passed the overwrite check and returned that old record
       as the requested one without an error.
     - Fixed. A cut crossing keeps its number, and its record is written as all ones. A readout of it
       gives zeros with ``ro_error`` and is counted in READOUT_ERROR_COUNT.
     - ``test=frame`` with accepts for cut crossings: pass
   * - S4
     - serious
     - After an AXI reset the slave's tag starts again, and the response of an access still on the
       chain can carry the same one-bit tag as the first new request, which it then answers with stale
       data.
     - Fixed. After an AXI reset the slave takes no new access until the bridge reports idle.
     - ``test=reset`` with an AXI reset while a read and a write are on the chain, then an access in
       the first cycle after the reset ends: pass
   * - S5
     - minor
     - The slave's copy of the core-in-reset flag is cleared by the AXI reset. When both resets are
       asserted and the core leaves reset at the slave's first active edge after the AXI reset or up
       to two core cycles later, the slave sees the core out of reset too early. The bridge has then
       seen ``req_valid`` low and takes the slave's first request, while the slave's synchronizer
       next shows the core in reset and the slave completes the access with SLVERR. A write is then
       performed but answered with SLVERR.
     - Fixed. The slave's synchronizer carries core ready, which the AXI reset clears to not ready,
       so after an AXI reset the slave treats the core as in reset until it has sampled the real state
       twice.
     - ``test=reset``: both resets together in every other cycle of a transfer, and case
       ``reset_pair``, both at the minimum length ending two, three and four core cycles apart in both
       orders (twelve pairs from a running state with settings changed and an access on its way, and
       one pair at power-up from random register values in each run). The access held through both is
       taken at the first edge allowed, the later of B + 2 and g + 10, with the right response and
       data, and every setting, counter and ``frame_error`` reads back cleared: pass
   * - D1
     - change
     - The plan's neighbor word of 52 bits also carried the prompt counts, which no region uses.
     - The neighbor word is 46 bits, two towers of 23 bits (``prompt_et``, ``delayed_et``,
       ``delayed_count``).
     - ``test=edges`` with regions across every tile boundary and the sector edges, and the tile test:
       pass
   * - D2
     - change
     - The plan sent tower counts out on ``tower_out`` as each slot completed. Holding them at the top
       from slot completion to the record write would need three 432-bit buffers.
     - The tile sends the counts from the tower store at F + 8 to F + 10, each row at the edge at
       which the crossing two later overwrites it.
     - ``test=workload`` and ``test=readout``, records compared with the model: pass
   * - D3
     - change
     - The plan chose the tower-store bank by crossing parity. A cut crossing followed by a complete
       one would then write the bank of the previous complete crossing from that crossing's F + 6 on,
       while its regions read the bank from F + 6 to F + 8.
     - A crossing uses the bank opposite to the one of the last crossing that completed, so a cut
       crossing's bank is used again by the next crossing.
     - ``test=frame`` with cuts between complete crossings, and the tile test with cuts and idle gaps:
       pass
   * - L1
     - minor
     - Reads of the Level-1 buffer need an edge without a record write. A ``cell_frame`` in every cycle
       cuts every crossing after one slot, each cut writes its mark record, and every edge then
       carries a write. No request is read while it lasts, the queue fills, and further accepts are
       dropped.
     - None. The limit is documented in Edinara-DJT interface, section Readout timing, and Edinara-DJT
       specification, section Queue and readout. Once the frames space out again the queue is served,
       and requests whose records were overwritten meanwhile read out as errors.
     - Case ``level1_frame_storm`` during accept traffic in ``test=frame`` (80 to 120 cycles of frames)
       and ``test=readout`` (560 to 640 cycles, longer than the buffer). No read from the first mark
       record to the last, the queue full with drops, no trigger word, ``frame_error`` set, the first
       read at the edge after the last mark, then every waiting request read out against the model:
       pass
