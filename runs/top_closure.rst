Top closure: clock trim, subtrees and electrical repair
=======================================================

These runs followed run top-signoff-8, whose top failed sign-off on
electrical, clocks and record, and whose own checks failed on the
hold-cell share and on flat timing. Timing is quoted as sign-off and flat
timing quote it, one corner a session, midway between early and late
clock arrival.

What run top-signoff-8 showed
-----------------------------

Every clock pin of the routed top was read on its extracted wires at both
corners (``clk``, registers of the top only):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - slow (ns)
     - fast (ns)
   * - feeder strip
     - 1,591
     - 2.850 to 3.540
     - 1.264 to 1.654
   * - record gather and sector tree (south channel)
     - 1,056
     - 2.720 to 3.641
     - 1.202 to 1.766
   * - SRAM read registers
     - 512
     - 2.758 to 2.986
     - 1.187 to 1.333
   * - tiles' registers (flat)
     - 20,574
     - 2.998 to 3.356
     - 1.341 to 1.529

The late end was one group: seven leaves in the south channel between
x = 2,820 and 2,990 um, at 3.62 to 3.64 ns. Their parent buffer stands in
the middle channel between the SRAM pairs, and its wire to them carries
0.42 pF (about 2 mm for 900 um of distance) round the lower SRAM pair:

::

    clkbuf_6_44_0_clk_regs/X   (2671, 1881)  out 2.798 ns
    clkbuf_leaf_241_clk_regs/A (2968, 1283)  in  3.197 ns, out 3.514 ns
    Wire capacitance: 0.420   Number of loads: 6

The ten trigger-word registers that sign-off found 0.597 ns from the mean
sit on these leaves, and so does the -0.012 ns hold path of flat timing
(``u_sector_tree.masked_flags_late[43]`` at 1.188 ns to
``u_sector_tree.trig_word[43]`` at 1.884 ns, fast corner).

The SRAM leads were set in the clock hook against the registers reached
through buffers from the SRAM's pins (75 for each SRAM), while flat timing
counts every register on the SRAM's write and read paths (140). The hook
now counts them as flat timing does.

The tree stage left 2,128 hold cells (counted by name in its database),
about 1,650 of them on the ``cell_data`` inputs of the feeders, which lay
0.09 ns behind the mean on average and up to 0.49 ns behind it at the slow
corner.

Run top-signoff-9: global route stopped
---------------------------------------

Commit dfaa614 added a clock trim stage and slew repair to the ECO on the
routed database, counted the SRAM registers by timing paths, and set the
hold margin after the tree to 0.035 ns, the difference between the flow's
and sign-off's hold measured in run top-route-6. With that margin the tree
stage left 1,705 hold cells (2,128 in run top-signoff-8). Global route then
stopped after its 30 rounds:

::

    Metal5         1052350        196305           18.65%             1 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

The three cells were single routing cells one track over capacity
(21 of 20), two beside the keep-out in the feeder strip and one in the
east SRAM column's channel. Global route now runs 100 rounds.

The ECO stage was tried on the routed database of run top-signoff-8 up to
the repair, without routing (about 10 minutes). Its clock report before
the trim read the same figures as flat timing: skew 0.921 ns at the slow
corner and 0.580 at the fast one, and SRAM leads of 0.570, 0.398, 0.470,
0.409, 0.444, 0.772, 0.734 and 0.540 ns. The trim then delayed 442 leaves
and the tile trunk (0.255 ns) to bring every register within 0.55 ns of
the latest, and slew repair on the extracted wires found 568 slew and 397
capacitance misses and inserted 319 buffers and resized 383 cells. Setup
at the slow corner went from +0.243 to +0.173 ns and hold at the fast
corner stayed at the 0.05 ns margin.

Runs top-signoff-10 and top-signoff-11: two clock structures side by side
-------------------------------------------------------------------------

Two clean checkouts ran ``make -j2 signoff`` at once, each beside a copy of
the locked limits, with the tile's stages reused by content digest:
run top-signoff-10 at commit dec1e2c (the tree builder's tree with the
trim stage, 8 threads) and run top-signoff-11 at commit 982c6be (the same
with the two subtrees of the south channel and the feeder strip, 4
threads). Both global routes ended without overflow. In run
top-signoff-10 the balance's first pass moved 5 leaves; in run
top-signoff-11 it moved 24, where without the rule that keeps a leaf
behind a clock gate off the ungated tree it had moved 59 in a trial of the
tree stage alone.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-10
     - top-signoff-11
   * - hold cells after the tree
     - 1,705
     - 1,242
   * - top registers at the tree stage, slow (estimate with routed correction)
     - 2.736 to 3.427 ns
     - 2.881 to 3.472 ns
   * - the same on the routed and extracted wires, before the ECO
     - 2.734 to 4.177 ns
     - 2.756 to 3.673 ns
   * - setup and hold before the ECO, slow
     - -1.744 ns, -0.568 ns
     - -0.635 ns, +0.065 ns

Run top-signoff-10 was stopped during its ECO: some of its registers came
out 0.75 ns later on routed wires than estimated, and the trim would have
delayed the tile trunk by 0.789 ns and 500 leaves. The cause was not
read. Run top-signoff-11 ran to the end.

Its clock trim counted from 3.673 ns, delayed 276 leaves and six SRAM
clocks, and slew repair inserted 343 buffers. After routing, the SRAM
clocks of ``u_sram1``, ``u_sram3`` and ``u_sram7`` arrived 0.31 to 0.45 ns
after their registers instead of about 0.5 ns before them:

::

    eco after slow: setup -0.145 ns, hold -0.859 ns
    clocks after slow: u_sram3.u_macro -0.420 ns ahead of its 140 registers

The trim had put each delay cell ahead of the SRAM's clock pin, where the
macro's edge has no free site, and legalization moved it away, so that
the cell drove the long wire that its measured delay had left out. Those
cells now go beside the driver of the SRAM's clock net, with a strong
buffer last, which drives the long wire as the driver did. The ECO also
routed only the signal nets that reached a new cell and left the clock
nets to the incremental route; every net that reaches a new or resized
cell is now routed again. A second ECO round now mends what the routing of
the first round's cells shows.

Hold cells by cause, counted by ``scripts/hold_causes.tcl`` (the ends of
the buffer chain that each sits in):

.. list-table::
   :header-rows: 1

   * - cause
     - top-signoff-8, after the tree
     - top-signoff-8, final
     - top-signoff-11, after the tree
     - top-signoff-11, final
   * - ``cell_data`` inputs
     - 1,536
     - 1,924
     - 761
     - 1,440
   * - other inputs
     - 150
     - 150
     - 150
     - 162
   * - register to register
     - 437
     - 478
     - 327
     - 392
   * - SRAM paths
     - 0
     - 0
     - 0
     - 0
   * - tile pins
     - 5
     - 25
     - 4
     - 4

The feeder subtree's lead halved the hold cells on the cell inputs after
the tree. The trim then delayed most feeder leaves to within 0.55 ns of
the latest register, and the ECO put 679 cells back on those inputs. The
top's share still came to 7.30% (1,998 cells), under the 8% bound.

Run top-signoff-12
------------------

Commit db07202: the subtrees of run top-signoff-11, with the south subtree
also taking the pin channel above the south channel (1,333 registers), the
SRAM clock trims beside their nets' drivers, and the ECO in two rounds.
``make -j2 signoff THREADS=8`` in a clean checkout beside a copy of the
locked limits, with the tile's stages reused by content digest; the top's
flow took 53 minutes to GDS.

The ECO's clock report, on the extracted wires at sign-off's corner
scaling, before the trim and after both rounds:

::

    clocks before slow: top registers 2.647 to 3.477 ns, mean 2.968, farthest from it 0.509; tiles 2.929 to 3.373 (pins within 0.050); skew 0.830
    clock trim: registers from 2.927 ns, 194 leaves delayed, 0 leaves later than 3.479 ns left as they are
    eco first: 563 cells added, 929 new or changed, 2085 nets routed again
    eco between slow: setup -1.860 ns, hold 0.054 ns
    eco second: 55 cells added, 114 new or changed, 236 nets routed again
    eco after slow: setup 0.075 ns, hold 0.122 ns
    eco after fast: setup 2.875 ns, hold 0.039 ns
    clocks after slow: top registers 2.945 to 3.471 ns, mean 3.079, farthest from it 0.393; tiles 2.939 to 3.375 (pins within 0.042); skew 0.533
    clocks after fast: top registers 1.254 to 1.504 ns, mean 1.323, farthest from it 0.181; tiles 1.312 to 1.493 (pins within 0.039); skew 0.250

Every SRAM clock ended 0.420 to 0.549 ns ahead of its registers at the
slow corner (four were 0.655 to 0.672 ns ahead before the trim). Slew
repair found 542 slew and 410 capacitance misses in the first round
(341 buffers, 365 cells resized) and 226 and 249 in the second (47
buffers, 58 resized). The setup figure between the rounds (-1.860 ns)
came from nets whose new buffers were not routed yet; the second round's
extraction removed it. Flat timing agreed with the ECO's report on the
skew to 7 ps (0.526 ns at the slow corner) and on every SRAM lead to 1 ps.

Hold cells by cause (``scripts/hold_causes.tcl``): 642 on the ``cell_data``
inputs after the tree and 649 at the end, 150 and 160 on other inputs,
352 and 367 between registers, 4 at tile pins, none on SRAM paths; 1,180
in all, 4.44% of the top's cell area.

Sign-off of run top-signoff-12:

::

    SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF FAIL edinara_djt (not signed off): 28 passed; failed: slack, clocks; open: electrical, record; not applicable: frozen, rebuilt
    fail hold/func/fast_1p32V_m40C: -0.000134 ns (at least 0), cell_data[1518] to u_feeder.cells[1518]$_DFF_PN0_/D; 1 of 10686 endpoints miss
    fail slew/func/slow_1p08V_125C: 170 pins over; worst u_sram1.u_macro/A_ADDR[0] 2.206 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 163 pins over; worst wire14998/X 408.1 fF (at most 300)
    fail pending/*: nothing fails under the pending row edinara_djt:clocks:*: remove the row

The clocks check failed only on its stale pending row: port registers
within 0.393 ns of their mean at the slow corner and clock pin slew
44.8 ps at the typical corner. Setup was +0.075 ns at the slow corner,
IR drop 0.17%, DRC, LVS, routing and antennas clean. A second
``signoff run --record`` on the same build wrote the top's figures into
``runs/signoff.csv``; its record check failed only on the stale pending
row for record. ``signoff run signoff/djt_tile.toml --release`` on the same
build passed. The own checks passed but for flat timing, which found
setup -0.100 ns at the slow corner on ``u_cfg_bridge.command_addr[4]`` to
``rsp_rdata[31]`` (launch clock 3.556 ns, capture 2.934 ns, both late and
early within the skew budget) and hold -0.044 ns at the fast corner from
``u_feeder.cells[694]`` to an input register of ``u_tile2``, where the
feeder strip's lead meets the tile's internal insertion. The run took 96
minutes, the top's flow 53 of them.

Not done in this round and left open: the ECO reads the constraints before
its extraction and trim, so its input delays count from a reference
register that sign-off no longer picks, which the 0.13 ps hold miss likely
comes from; the SRAM address and data drivers are not placed beside their
macros, so slew repair chases detoured wires; the clock trim does not see
the tile's internal insertion at its inputs, which flat timing reports
against the feeder lead.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-8
     - top-signoff-12
   * - skew over every flop, flat, slow / fast (ns)
     - 0.921 / 0.579
     - 0.526 / 0.250
   * - SRAM leads in 0.4 to 0.6 ns
     - 5 of 8
     - 8 of 8
   * - port registers from their mean, slow (ns)
     - 0.597
     - 0.393
   * - clock pin slew, typical (ps)
     - 269
     - 44.8
   * - slew and capacitance misses, slow
     - 1,131 and 718
     - 170 and 163
   * - hold cells (share of the top's cell area)
     - 2,577 (9.53%)
     - 1,180 (4.44%)
   * - setup slow / hold fast, sign-off (ns)
     - +0.243 / +0.018
     - +0.075 / -0.000134
   * - flat setup slow / hold fast (ns)
     - +0.069 / -0.012
     - -0.100 / -0.044
