=============================
Edinara-DJT integration notes
=============================

Edinara-DJT (``edinara_djt``) is a hard macro of 3901.92 by 2536.38 um (run top-signoff-17) that
holds six abutted tiles, eight SRAMs and the top logic of the delayed-jet tagger. It takes the cells
of one 72-tower sector on its north edge, gives the trigger word and the Level-1 readout on its east
edge, and is configured through AXI4-Lite on its west edge. Its south edge has no pins. The function
of each port is given in Edinara-DJT interface, section Ports, and the design in Edinara-DJT
specification.

Figures that a layout run produces name that run in their table, and a later run replaces each such
table as a whole. The pin, supply, clock insertion, port budget and scan chain tables and the
hand-off views come from run top-signoff-25, the run of release 1.0.1, which is signed off at both
levels. Figures in the text that name an earlier run come from that run and have not been renewed.

Hand-off views
==============

``make views`` writes the views from the routed database of the top into ``build/views/``. Each view
is read back by its consumer before the target passes, and a read-back that fails stops the target.
``TOP_RESULTS``, ``VIEWS_TILES`` and ``VIEWS_TILE_RESULTS`` name the routed top, the tile views and
the routed tile to use, and ``VIEWS_DIR`` the folder to write, so that the views of another build can
be made.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - file
     - contents
     - read back
   * - ``edinara_djt.gds``
     - the layout, tiles and SRAMs included, as the flow wrote it
     - KLayout: one top cell ``edinara_djt``, its box equal to the die, tile and SRAM cells present
   * - ``edinara_djt.lef``
     - abstract with every layer obstructed over the block, and antenna figures on every signal pin
     - OpenROAD with the kit's technology and cell LEFs and the SRAM and tile LEFs: size, the layer
       and shape of every pin equal to the routed database, every signal pin on one die edge, supply
       pins on TopMetal2, the keep-out obstructed on Metal1 to TopMetal2, the antenna figures of
       every pin equal to their table
   * - ``edinara_djt.v``
     - netlist without supply pins and without the cells that have no signal pins (fill, decap);
       the antenna diodes stay, since the parasitics load them
     - OpenROAD: links against the LEFs and the Liberty, its ports equal to the abstract's signal pins
   * - ``edinara_djt_pwr.v``
     - netlist with supply pins and every cell, for the chip's LVS
     - every supply pin of every cell on ``VDD`` or ``VSS``, checked against the LEF masters;
       Yosys elaborates it against blackbox models of the LEF masters with the routed cell count
   * - ``edinara_djt_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the flat block, one corner written per session
     - OpenSTA: the model timed in a host netlist against the flat routed block, the top's and the
       tile's netlists with their parasitics, at the same corner. The setup and hold slack of every
       port and the clock insertion must agree within 10 ps.
   * - ``edinara_djt_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics from the kit's OpenRCX rules, wire capacitance scaled by 1.12 at slow and by 0.88 at
       fast
     - OpenSTA: every driver that has a load is annotated. In run top-signoff-12 the three files equal
       sign-off's parasitics line for line below their headers.
   * - ``edinara_djt_func.sdc``, ``_shift.sdc``
     - the constraints of each mode, resolved on the routed block at all three corners
     - OpenROAD on the linked netlist: clock periods, the case analysis of ``test_mode`` and
       ``scan_en``, and no warning

The timing models are written with ``write_timing_model`` from the flat block: the top's routed
netlist with its parasitics and each tile's routed netlist with the tile's own extraction, at one
corner a session. Their constraints are the flow's, in which ``scan_en`` is left free, so each port's
arcs cover both modes. The port constraints, derates, source latency, the port drivers and the flow's
extra uncertainty at the tile clock pins are left out. The arcs count from the block's clock pins and
so contain the clock insertion. Each clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path``, which are the earliest and latest arrival over every register and macro
clock pin, the tiles' registers included, not the mean that the chip balances to. The models give
``VDD`` and ``VSS`` as plain input pins without timing, as the tile's models do. Written on the
tiles' timing views instead, the fast model gave the latest falling edge of ``clk`` as 0.828 ns
against the block's 1.490 ns, because ``write_timing_model`` left out the 0.662 ns inside the tile
whose pin set that figure (run top-signoff-17).

The resets are bounded in the block by ``set_max_delay -ignore_clock_latency`` of 16 ns from the pin
to the synchronizers, and by no hold check. A timing model can't hold that exception. The models
therefore give ``rst_n`` and ``axi_rst_n`` a setup arc to the rising edge of their clock, counted
from the clock pin through the insertion to the synchronizers' first stage, and no hold arc. That arc
is a recovery check against one clock edge, which a reset that the block synchronizes does not need.
The chip must not time the resets through it: it sets a false path to both reset pins of the block
and keeps only the rule in Resets, a low time of at least four ``axi_clk`` periods. The 16 ns inside the block is met in sign-off and asks nothing of the chip. With
``test_mode`` high the resets are held steady, so no mode needs their arcs.

Output arcs hold the late clock-to-output delay only. The hold figures that the chip derives from
them agreed within 4.3 ps with the routed block's earliest paths at every corner (run top-signoff-12).

Every signal pin of the abstract carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` in um2, without a
layer, so that the chip's antenna check sees the gates and the diffusion behind the block's pins. Each
figure is the sum, over every cell pin on the port's net in the routed top, of that pin's figure in
the kit's LEF: gate area from cell inputs, diffusion area from driving outputs and antenna diodes.
Where the net enters a tile pin, the cells on that pin's net in the tile's own routed database are
added. ``flow/top/views_antenna.tcl`` computes the figures and writes them into the abstract with a
table beside it (``work/antenna.tsv``). The read-back reads the abstract in a fresh OpenROAD
session and compares every pin's figures with the table, and it must first fail on a copy of the
abstract with one pin's gate area removed. The figures count a gate on every layer, including a gate
that the block reaches only through a higher metal, and no partial metal areas are given.

Pins
====

Pins on the north edge are Metal2 shapes of 0.2 by 1.0 um, and pins on the east and west edges are
Metal3 shapes of 1.0 by 0.2 um, each reaching the die edge. Positions in the table are pin centres,
x on the north edge and y on the east and west edges, from the origin at the southwest corner. The
table is written from the routed database by ``flow/top/pin_table.tcl`` (``make doc-pins RUN=name``)
and is not edited by hand.

.. pin table: written by flow/top/pin_table.tcl from the routed database

.. list-table:: Signal pins of run top-signoff-25
   :header-rows: 1
   :widths: 12 12 28 12 10 13 13

   * - edge
     - layer
     - port
     - direction
     - pins
     - first (um)
     - last (um)
   * - north
     - Metal2
     - ``cell_data[1535:0]``
     - input
     - 1536
     - 151.68
     - 3591.84
   * - north
     - Metal2
     - ``cell_frame``
     - input
     - 1
     - 1947.36
     - 1947.36
   * - north
     - Metal2
     - ``clk``
     - input
     - 1
     - 1950.72
     - 1950.72
   * - north
     - Metal2
     - ``rst_n``
     - input
     - 1
     - 1954.08
     - 1954.08
   * - east
     - Metal3
     - ``trig_word[79:0]``
     - output
     - 80
     - 1255.38
     - 1388.10
   * - east
     - Metal3
     - ``trig_valid``
     - output
     - 1
     - 1389.78
     - 1389.78
   * - east
     - Metal3
     - ``l1a``
     - input
     - 1
     - 1391.46
     - 1391.46
   * - east
     - Metal3
     - ``ro_ready``
     - input
     - 1
     - 1393.14
     - 1393.14
   * - east
     - Metal3
     - ``ro_busy``
     - output
     - 1
     - 1394.82
     - 1394.82
   * - east
     - Metal3
     - ``ro_valid``
     - output
     - 1
     - 1396.50
     - 1396.50
   * - east
     - Metal3
     - ``ro_last``
     - output
     - 1
     - 1398.18
     - 1398.18
   * - east
     - Metal3
     - ``ro_error``
     - output
     - 1
     - 1399.86
     - 1399.86
   * - east
     - Metal3
     - ``ro_data[63:0]``
     - output
     - 64
     - 1401.54
     - 1507.38
   * - west
     - Metal3
     - ``scan_in[15:0]``
     - input
     - 16
     - 1255.38
     - 1356.18
   * - west
     - Metal3
     - ``scan_out[15:0]``
     - output
     - 16
     - 1258.74
     - 1359.54
   * - west
     - Metal3
     - ``scan_en``
     - input
     - 1
     - 1362.90
     - 1362.90
   * - west
     - Metal3
     - ``test_mode``
     - input
     - 1
     - 1366.26
     - 1366.26
   * - west
     - Metal3
     - ``axi_rst_n``
     - input
     - 1
     - 1369.62
     - 1369.62
   * - west
     - Metal3
     - ``axi_clk``
     - input
     - 1
     - 1372.98
     - 1372.98
   * - west
     - Metal3
     - ``s_axi_awaddr[15:0]``
     - input
     - 16
     - 1376.34
     - 1426.74
   * - west
     - Metal3
     - ``s_axi_awready``
     - output
     - 1
     - 1430.10
     - 1430.10
   * - west
     - Metal3
     - ``s_axi_awvalid``
     - input
     - 1
     - 1433.46
     - 1433.46
   * - west
     - Metal3
     - ``s_axi_wdata[31:0]``
     - input
     - 32
     - 1436.82
     - 1540.98
   * - west
     - Metal3
     - ``s_axi_wready``
     - output
     - 1
     - 1544.34
     - 1544.34
   * - west
     - Metal3
     - ``s_axi_wstrb[3:0]``
     - input
     - 4
     - 1547.70
     - 1557.78
   * - west
     - Metal3
     - ``s_axi_wvalid``
     - input
     - 1
     - 1561.14
     - 1561.14
   * - west
     - Metal3
     - ``s_axi_bready``
     - input
     - 1
     - 1564.50
     - 1564.50
   * - west
     - Metal3
     - ``s_axi_bresp[1:0]``
     - output
     - 2
     - 1567.86
     - 1571.22
   * - west
     - Metal3
     - ``s_axi_bvalid``
     - output
     - 1
     - 1574.58
     - 1574.58
   * - west
     - Metal3
     - ``s_axi_araddr[15:0]``
     - input
     - 16
     - 1577.94
     - 1628.34
   * - west
     - Metal3
     - ``s_axi_arready``
     - output
     - 1
     - 1631.70
     - 1631.70
   * - west
     - Metal3
     - ``s_axi_arvalid``
     - input
     - 1
     - 1635.06
     - 1635.06
   * - west
     - Metal3
     - ``s_axi_rdata[31:0]``
     - output
     - 32
     - 1638.42
     - 1742.58
   * - west
     - Metal3
     - ``s_axi_rready``
     - input
     - 1
     - 1745.94
     - 1745.94
   * - west
     - Metal3
     - ``s_axi_rresp[1:0]``
     - output
     - 2
     - 1749.30
     - 1752.66
   * - west
     - Metal3
     - ``s_axi_rvalid``
     - output
     - 1
     - 1756.02
     - 1756.02

.. end of pin table

Clocks
======

``clk`` (8.316 ns) enters at the centre of the north edge. ``axi_clk`` (16.632 ns) enters on the west
edge and must come from the chip's divide-by-two of the same ``clk``, rising with every other rising
edge of ``clk``. Paths between the two clocks are timed as synchronous paths of one core period, so
the phase is part of the interface. At the block's ports ``axi_clk`` must arrive 0 to 0.5 ns after
``clk``. The divider's clock-to-output delay (0.12 to 0.39 ns) lies inside that window, and any
further delay between the divider and the port must keep it there.

The chip balances its clock tree to the mean arrival at the block's registers, against which the
port budgets count. The insertion below is measured from the clock pin with an ideal edge at the
pin. The earliest and latest arrivals are those of the timing models.

.. clock insertion table: written by scripts/doc_tables.py from the hand-off views and sign-off's timing

.. list-table:: Clock insertion of run top-signoff-25 (rising edge, ns)
   :header-rows: 1
   :widths: 22 13 17 13 17 18

   * - corner
     - ``clk`` mean
     - ``clk`` earliest to latest
     - ``axi_clk`` mean
     - ``axi_clk`` earliest to latest
     - ``clk`` mean, ``sg13g2_buf_4`` at the pin
   * - ``slow_1p08V_125C``
     - 3.057
     - 2.551 to 3.528
     - 3.140
     - 3.132 to 3.149
     - 3.206
   * - ``typ_1p20V_25C``
     - 1.953
     - 1.622 to 2.330
     - 1.983
     - 1.975 to 1.992
     - 2.037
   * - ``fast_1p32V_m40C``
     - 1.331
     - 1.112 to 1.640
     - 1.357
     - 1.349 to 1.366
     - 1.376

.. end of clock insertion table

The last column is sign-off's figure, which drives the clock port with ``sg13g2_buf_4`` as the
constraints do.

In scan shift the chip bypasses its divider, and both clocks run at 40 ns (25 MHz). The shift
constraints keep the same window of 0 to 0.5 ns for ``axi_clk`` after ``clk``, because the tester's
clocks reach the block through the same chip clock network.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI slave. Both are active low and may be
asserted and released asynchronously, since the block synchronizes both edges inside, provided both
clocks run for the minimum low time in the table below. They are
independent, one generator may drive both, and they may end in either order. After either reset the
slave takes its first access a few ``axi_clk`` cycles after the reset ends, with the exact edges in
Edinara-DJT interface, section Resets and transfers. The minimum lengths are derived in Edinara-DJT
specification, section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 20 48 18

   * - reset
     - minimum low time
     - clears
     - leaves
   * - ``rst_n``
     - four ``axi_clk`` periods (66.528 ns) with both clocks running
     - the datapath, the slot state, the accept queue, the SRAM write pointer, the counters, the
       bridge and every configuration register in the top and in the tiles. Crossing numbers start
       again at 0, and requests for crossings before the reset are answered as error readouts.
     - the SRAM contents, and the AXI slave, which answers with SLVERR while it sees the core in reset
   * - ``axi_rst_n``
     - four ``axi_clk`` periods (66.528 ns) with both clocks running
     - the AXI slave, its request register and its core-ready synchronizer, which clears to not ready.
       The slave then takes no access until it has sampled the core's state twice and the bridge
       reports idle.
     - the core domain. A write already passed to the bridge completes in the tiles, and its response
       is discarded.

With ``test_mode`` high the reset synchronizers are bypassed, and both resets must then be held high
during shift.

Port budgets
============

Every budget counts from the mean arrival of the port's clock at the block's registers, not from
its clock pin, so the block's insertion delay is not part of it. The written constraints name
the register nearest that mean at all three corners as the ``-reference_pin`` of each delay. Minimum
input and output delays are 0 ns. The budgets assume a driver like ``sg13g2_buf_4`` and a load of
10 fF on every port. The same budgets hold in both modes.

The margin is what the timing models leave at the mean arrival of the table above, after the 0.25 ns
setup or 0.05 ns hold uncertainty and without OCV. Setup is the worst of the slow corner, hold the
worst of the fast corner.

.. port budget table: written by scripts/doc_tables.py from the hand-off views

.. list-table:: Port budgets, with margins of run top-signoff-25
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - ports
     - clock
     - budget (ns)
     - setup margin (ns)
     - hold margin (ns)
   * - ``cell_data``, ``cell_frame``
     - ``clk``
     - input 3.7
     - +1.003
     - +0.188
   * - ``trig_word``, ``trig_valid``
     - ``clk``
     - output 4.2
     - +1.725
     - +0.164
   * - ``ro_ready``, ``l1a``
     - ``clk``
     - input 3.3
     - +1.413
     - +0.204
   * - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_error``, ``ro_busy``
     - ``clk``
     - output 3.3
     - +1.468
     - +0.416
   * - AXI4-Lite inputs (``s_axi_*``)
     - ``axi_clk``
     - input 7.5
     - +3.116
     - +0.683
   * - AXI4-Lite outputs (``s_axi_*``)
     - ``axi_clk``
     - output 7.5
     - +6.703
     - +0.565
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``
     - ``clk``
     - input 3.3
     - +2.076
     - +0.341
   * - ``scan_out[14:0]``
     - ``clk``
     - output 3.3
     - +1.657
     - +0.322
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - input and output 7.5
     - +6.590
     - +0.726
   * - ``rst_n``, ``axi_rst_n``
     -
     - at most 16 ns to the synchronizers
     -
     -

.. end of port budget table

The models' constraints hold ``test_mode`` at 0, so it has no margin of its own, and the margins
in its row are those of ``scan_en`` and ``scan_in[14:0]``. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``
are tied low and have no margin either.

The scan ports are constrained as tightly as the functional ports of their clock, which is tighter
than the 20 ns that Edinara-DJT interface, section Ports, allows them in shift.

Supply
======

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' array supply is joined to
``VDD`` inside the block. The block's grid uses Metal5, TopMetal1 and TopMetal2. Its supply pins are
its TopMetal2 straps, which run across the block and end in pins on the west edge and, below the
keep-out, on the east edge, and the ends of its TopMetal1 columns on the north and south edges. The
abstract obstructs TopMetal2 over the whole block, so the chip's grid joins the straps at those
edges. TopMetal2 lines of the chip that run beside the block's straps must keep the kit's TM2.bR
spacing (5 um between lines where one is wider than 5 um and they run side by side for over 50 um).
Signals inside the block use Metal1 to Metal5. The table is written by ``flow/top/pin_table.tcl`` with
the pin table.

.. supply table: written by flow/top/pin_table.tcl from the routed database

.. list-table:: Supply pins of run top-signoff-25
   :header-rows: 1
   :widths: 8 12 22 10 28 20

   * - net
     - layer
     - shapes
     - width (um)
     - lower or left edges (um)
     - edges
   * - VSS
     - TopMetal2
     - 34 horizontal straps
     - 4.80
     - y 20.94 to 2515.74, pitch 75.60
     - 34 reach west, 30 reach east
   * - VSS
     - TopMetal1
     - 48 pins on the edge
     - 3.00
     - x 20.58 to 3573.78, pitch 75.60
     - north
   * - VSS
     - TopMetal1
     - 52 pins on the edge
     - 3.00
     - x 20.58 to 3876.18, pitch 75.60
     - south
   * - VSS
     - TopMetal2
     - 30 pins on the edge
     - 4.80
     - y 20.94 to 2213.34, pitch 75.60
     - east
   * - VSS
     - TopMetal2
     - 34 pins on the edge
     - 4.80
     - y 20.94 to 2515.74, pitch 75.60
     - west
   * - VDD
     - TopMetal2
     - 33 horizontal straps
     - 4.80
     - y 58.74 to 2477.94, pitch 75.60
     - 33 reach west, 29 reach east
   * - VDD
     - TopMetal1
     - 47 pins on the edge
     - 3.00
     - x 58.38 to 3535.98, pitch 75.60
     - north
   * - VDD
     - TopMetal1
     - 51 pins on the edge
     - 3.00
     - x 58.38 to 3838.38, pitch 75.60
     - south
   * - VDD
     - TopMetal2
     - 29 pins on the edge
     - 4.80
     - y 58.74 to 2175.54, pitch 75.60
     - east
   * - VDD
     - TopMetal2
     - 33 pins on the edge
     - 4.80
     - y 58.74 to 2477.94, pitch 75.60
     - west

.. end of supply table

Each rail may drop at most 3% of the supply in static analysis, measured from the block's supply
pins, and the levels share that budget because their drops add. The chip's own drop comes on top.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - share
     - measured
   * - ``djt_tile``
     - 1.0%
     - 0.097% on ``VDD``, 0.079% on ``VSS`` (run top-signoff-25)
   * - ``edinara_djt`` top
     - 2.0%
     - 0.19% on ``VDD``, 0.20% on ``VSS``, fed over every TopMetal2 pin (run top-signoff-25)

Keep-out
========

The 300 um square at the northeast corner of the block (x 3601.92 to 3901.92 um, y 2236.38 to
2536.38 um in run top-signoff-12) is kept free for the chip's process and temperature monitor and the
ESD clamp of its pad. The block places no cells, pins, wires or straps there. The routed database
holds it as an obstruction on Metal1 to TopMetal2, and the abstract obstructs it on the same layers
as part of the whole block, so the chip's placement and routing tools see it as occupied. Placing
the monitor and the clamp there needs the chip flow to allow that overlap.

SRAM test pins
==============

The eight SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``) sit inside the block, and none of their pins
reach its ports. Their test and mode pins are tied inside the block, each by a tie cell in the routed
netlist of run top-signoff-12.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pins
     - tied to
     - effect
   * - ``A_BM[63:0]``
     - 1
     - every bit written
   * - ``A_DLY``
     - 1
     - as the macro's datasheet asks
   * - ``A_BIST_EN``
     - 0
     - BIST port unused
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     -
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
     -

The SRAMs are not on the scan chains.

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``"6.4e-14"`` in a library whose unit is
1 pF, where 0.064 pF is meant. The flow reads a copy with 0.064, and sign-off reads its own copy with
the same value. In run top-signoff-17 sign-off named ``u_sram4.u_macro/A_DOUT[62]`` as the worst load
at the fast corner, 9.3 fF against 64 fF, so it holds these pins to 64 fF. None is over at any corner,
and the SRAMs need no listed pin limit.

Scan and test
=============

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` at the west edge. In shift
mode ``test_mode`` and ``scan_en`` are high, both clocks run at 40 ns and both resets are held high.
``scan_en`` also opens every clock gate, and ``test_mode`` bypasses the reset synchronizers. In
functional mode ``test_mode`` and ``scan_en`` must be held low. The chains hold no inversion.

Each chain runs from its ``scan_in`` bit through the tile segments listed, in that order, then
through the top's own flops to its ``scan_out`` bit. A tile segment ``u_tileK/n`` is the tile's
chain n.

.. scan chain table: written by scripts/doc_tables.py from the top's scan check

.. list-table:: Scan chains of run top-signoff-25
   :header-rows: 1
   :widths: 10 12 12 66

   * - chain
     - clock
     - flops
     - order from ``scan_in``
   * - 0
     - ``clk``
     - 1,586
     - ``u_tile0/0``, ``u_tile0/1``, ``u_tile0/2``, 301 top flops
   * - 1
     - ``clk``
     - 1,586
     - ``u_tile0/3``, ``u_tile0/4``, ``u_tile0/5``, 300 top flops
   * - 2
     - ``clk``
     - 1,586
     - ``u_tile0/6``, ``u_tile0/7``, ``u_tile1/0``, 300 top flops
   * - 3
     - ``clk``
     - 1,585
     - ``u_tile1/1``, ``u_tile1/2``, ``u_tile1/3``, 299 top flops
   * - 4
     - ``clk``
     - 1,715
     - ``u_tile1/4``, ``u_tile1/5``, ``u_tile1/6``, ``u_tile1/7``
   * - 5
     - ``clk``
     - 1,586
     - ``u_tile2/0``, ``u_tile2/1``, ``u_tile2/2``, 301 top flops
   * - 6
     - ``clk``
     - 1,586
     - ``u_tile2/3``, ``u_tile2/4``, ``u_tile2/5``, 300 top flops
   * - 7
     - ``clk``
     - 1,586
     - ``u_tile2/6``, ``u_tile2/7``, ``u_tile3/0``, 300 top flops
   * - 8
     - ``clk``
     - 1,586
     - ``u_tile3/1``, ``u_tile3/2``, ``u_tile3/3``, 300 top flops
   * - 9
     - ``clk``
     - 1,715
     - ``u_tile3/4``, ``u_tile3/5``, ``u_tile3/6``, ``u_tile3/7``
   * - 10
     - ``clk``
     - 1,585
     - ``u_tile4/0``, ``u_tile4/1``, ``u_tile4/2``, 300 top flops
   * - 11
     - ``clk``
     - 1,586
     - ``u_tile4/3``, ``u_tile4/4``, ``u_tile4/5``, 300 top flops
   * - 12
     - ``clk``
     - 1,586
     - ``u_tile4/6``, ``u_tile4/7``, ``u_tile5/0``, 300 top flops
   * - 13
     - ``clk``
     - 1,586
     - ``u_tile5/1``, ``u_tile5/2``, ``u_tile5/3``, 300 top flops
   * - 14
     - ``clk``
     - 1,715
     - ``u_tile5/4``, ``u_tile5/5``, ``u_tile5/6``, ``u_tile5/7``
   * - 15
     - ``axi_clk``
     - 166
     - 166 top flops

.. end of scan chain table

In run top-signoff-12 the chains hold 24,341 flops. They were traced through the routed netlists by
the top's scan check (``tests/scan/run.sh``), which also shifts every chain in simulation at 25 MHz.
