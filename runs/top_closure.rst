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

Flat timing against sign-off's libraries
----------------------------------------

Flat timing of run top-signoff-12 missed setup by 0.100 ns on a path of
the top alone (``u_cfg_bridge.command_addr[4]`` to ``rsp_rdata[31]``), on
which sign-off read +0.075 ns. The same path in a session with sign-off's
inputs (its layout, its slow parasitics, ``flow/top/func.sdc``) gave the
same wires but launch and capture clocks 1.3% later and 1.5% earlier and
a data path 1.6% longer in flat timing. Flat timing read the kit's own
Liberty (``libs.ref``, revision 0.1.4); the flow and sign-off read the
platform's copies (revision 0.1.3), and so does flat timing now. On run
top-signoff-12's layout it then passed:

.. list-table::
   :header-rows: 1

   * - figure, run top-signoff-12's layout
     - Liberty 0.1.4
     - Liberty 0.1.3
   * - setup, slow (ns)
     - -0.100
     - +0.074
   * - hold, slow / fast (ns)
     - +0.118 / -0.044
     - +0.163 / +0.011
   * - skew over every flop, slow / fast (ns)
     - 0.526 / 0.250
     - 0.527 / 0.279
   * - insertion, slow (ns)
     - 3.696
     - 3.645

The worst fast hold path is still the one from ``u_feeder.cells[694]`` to
an input register of ``u_tile2``: +0.011 ns flat against +0.077 ns at the
tile's pin in sign-off, where the tile's view times the hold without OCV
on the tile's own tree. Of the 1,536 tile inputs, 7 had under 0.1 ns of
hold at the pin in sign-off and 76 under 0.15 ns. The flow's constraints
now give the tile clock pins 0.12 ns of hold uncertainty (0.05 ns and the
0.066 ns difference), so that the tree stage and the ECO repair these
inputs to the flat figure; sign-off's constraints are unchanged.

ECO trials on run top-signoff-12's routed database
--------------------------------------------------

Run top-signoff-12's global route was routed again in a scratch work
folder (4 minutes of detailed routing at 8 threads) and saved before its
ECO, and the reworked ECO was run on it four times. What the trials
showed:

* Re-reading the constraints after the clock trim moves the reference
  register of the port budgets to the one that sign-off picks. In the
  trial the trim had made some feeder registers the latest of the top,
  and the ECO found 852 hold misses, most of them inside the 0.05 ns
  margin; the worst (-0.341 ns at the slow corner on ``cell_data[1519]``)
  was at the east end of the feeder strip, where the trim came out late
  (below).
  Run top-signoff-12's ECO had timed these against the untrimmed tree's
  reference and found 26.
* Estimates from the global routes for the nets that the repairs cut
  stop the resizer: ``[ERROR EST-0104] inconsistent parasitics state``
  once the trim had added cells, and ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin '_08166_/Y'`` once the trim was routed
  on its own, since the routes read back after detailed routing miss
  pins. Estimates from placement serve.
* The trim's delay cells were legalized up to 114 um from their leaves at
  the east end of the feeder strip, which is full beside the keep-out,
  and drove that wire weakly: the leaves behind ``trim_delay_73`` and
  ``trim_delay_70`` came out at 3.72 ns at the slow corner (late
  arrival), the latest of the top, and the ECO's skew read 0.607 ns.
  Run top-signoff-12 had the same cells in the same places.
* Slew repair left the SRAM inputs as they were (159 slew misses after
  three rounds, worst ``u_sram5.u_macro/A_DIN[22]`` 1.88 ns against
  0.595 ns): a pair's address, write data and control registers sit by
  one SRAM's pins, the wires climb over both macros to the other's, and
  the resizer plans buffers on the straight line. The same held for a
  ``nand2_2`` (``_08117_``, 2.9 ns) and for the port net ``test_mode``.

The fourth trial had the SRAM input buffers and the trim swap, but not
yet the driver buffers, and repaired hold with a 0.05 ns margin. Its
figures on its own extraction (``flow/top/eco.tcl``'s report, and slew
and capacitance counted by ``report_check_types`` at the slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - run top-signoff-12, its ECO
     - fourth trial
   * - setup slow, hold slow / fast (ns)
     - +0.075, +0.122 / +0.039
     - +0.056, +0.135 / +0.017 (0.12 ns hold uncertainty at the tile pins)
   * - skew over the top's registers and the tiles, slow (ns)
     - 0.533
     - 0.550
   * - tile pins within, slow (ns)
     - 0.042
     - 0.085
   * - slew and capacitance misses, slow
     - 170 and 163 (sign-off)
     - 3 and 39
   * - hold cells (share of the top's cell area)
     - 1,180 (4.44%)
     - 2,046 (7.26%)

Three slew misses were left on the ``nand2_2`` and its two loads, and the
capacitance misses were on drivers of up to 0.36 pF against 0.30 pF,
whose nets slew repair had cut and then judged on their placement
estimates. The tile pins moved apart by 0.035 ns while no net of the
tile trunk was touched (its buffers and their loads were the same before
and after), most likely from the wires that the ECO routed beside the
trunk; this was not read further.

The ECO now routes and extracts the trim on its own, swaps a trim cell
whose leaf comes out later than the latest register before the trim for
a buffer, buffers every SRAM input whose slew is 0.4 ns or more beside its
pin (280 in the trial), buffers every net still over a limit after slew
repair beside its driver or port, reads the constraints again after every
extraction, and repairs hold with the flow's margin of 0.035 ns in up to
three rounds.

Run top-signoff-13: stopped in the ECO
--------------------------------------

Commit 7ce1d4a, ``make -j2 signoff THREADS=8`` in a clean checkout beside
a copy of the locked limits, tile stages reused by content digest. The
tree stage left 1,150 hold cells (1,148 in run top-signoff-12) and global
route ended without overflow. The ECO trimmed 194 leaves and four SRAM
clocks, and after the trim had been routed the top's registers spanned
2.943 to 3.475 ns at the slow corner (skew 0.532 ns with the tiles), so
no trim cell was swapped. It buffered 281 SRAM inputs beside their pins,
and slew repair found 445 slew and 386 capacitance misses. The driver
buffers then stopped the run:

::

    [INFO RSZ-0038] Inserted 364 buffers in 714 nets.
    Error: detail_route.tcl, 73 invalid command name "NULL"

The procedure had looked the driver up in the database by the timer's
name and found nothing, most likely on a register whose name holds
brackets, which the database writes escaped (not confirmed). It now takes the database's net from the
timer's net object. A trial on a copy of the database with a capacitance
limit of 0.05 pF on every net buffered 4,238 nets without an error.

Run top-signoff-14: stopped on unrouted nets
--------------------------------------------

Commit 1f1f3f7, ``make -j2 signoff THREADS=8`` in a clean checkout beside
a copy of the locked limits, tile stages reused by content digest. The
top's flow was the same as run top-signoff-13's up to the ECO, whose
three rounds then ran to the end (35 minutes):

::

    eco trim: 198 cells added, 198 new or changed, 255 nets routed again
    eco: 281 sram inputs buffered beside their pins
    eco: 39 nets over their limits buffered beside their drivers
    eco first: 1248 cells added, 1615 new or changed, 3665 nets routed again
    eco second: 131 cells added, 162 new or changed, 446 nets routed again
    eco third: 184 cells added, 184 new or changed, 367 nets routed again
    eco after slow: setup 0.014 ns, hold 0.104 ns
    eco after fast: setup 2.900 ns, hold 0.001 ns
    clocks after slow: top registers 2.921 to 3.451 ns, mean 3.063, farthest from it 0.388; tiles 2.966 to 3.413 (pins within 0.053); skew 0.530
    Error: detail_route.tcl, 79 Design has unrouted nets.

The flow's check after its detailed route found nets without wires. The
ECO had opened the global router's incremental mode only after its SRAM
input buffers and repairs, and a net made before that gets no global
route unless legalization moves one of its cells afterwards. The SRAM
input buffers stood on legal sites already. A trial on the same code
(the fourth above, done again on run top-signoff-13's database) had left
216 such nets, every one from an SRAM input buffer to its pin, and its
slew and capacitance figures had counted those nets without wires, so
they are void for the SRAM inputs. The incremental mode now opens at the
start of each round, as in run top-signoff-12's ECO.

The fast hold of 0.001 ns is the flow's, with 0.12 ns of hold uncertainty
at the tile pins. The trial's database, timed with sign-off's constraints
on its own extraction, had its worst fast hold on the feeder inputs at
+0.037 ns. The trial also left two slew misses on a tile's output
(``u_tile0/cfg_rsp_out[31]``, 3.79 ns at the slow corner), which the
driver buffers had passed over because a tile drove it; a buffer now
stands beside such a pin too, and a last round after the third mends
slew and capacitance without timing repair.

Run top-signoff-14, resumed from its global route
-------------------------------------------------

Commit e2c6b51 was pulled into run top-signoff-14's checkout and
``make -j2 signoff THREADS=8`` was run again there. Its placement, tree
and global route were kept, since the flow's own rules found them
current, so that the run started at detailed routing with the mended ECO.
This is no clean run. The tile was signed off again (``SIGNOFF PASS
djt_tile``). The ECO took 46 minutes of a 58-minute routing stage,
beside the tile's sign-off:

::

    eco first: 1249 cells added, 1616 new or changed, 3667 nets routed again
    eco after the first round slow: setup 0.008 ns, hold 0.076 ns
    eco second: 150 cells added, 176 new or changed, 450 nets routed again
    eco after the second round slow: setup 0.018 ns, hold 0.104 ns
    eco third: 289 cells added, 289 new or changed, 577 nets routed again
    eco after the third round slow: setup -0.018 ns, hold 0.149 ns
    eco last: 10 cells added, 10 new or changed, 20 nets routed again
    eco after slow: setup -0.021 ns, hold 0.149 ns
    eco after fast: setup 2.898 ns, hold 0.030 ns
    clocks after slow: top registers 2.918 to 3.470 ns, mean 3.063, farthest from it 0.407; tiles 2.972 to 3.426 (pins within 0.059); skew 0.552

Sign-off's slack, clocks and electrical checks were run on the result at
once (``signoff run --only slack,clocks,electrical``, which is no
sign-off), beside the full sign-off that ``make signoff`` started:

::

    FAIL  electrical   19 of 20 items passed, 68 s
            fail pending/*: nothing fails under the pending row edinara_djt:electrical:*: remove the row
    FAIL  slack        38 of 40 items passed, 68 s
            fail setup/func/slow_1p08V_125C: -0.021116 ns (at least 0), u_readout.beat[1]$_DFFE_PN0P_/Q to u_readout.ro_data[8]$_DFF_PN0_/D; 1 of 10690 endpoints miss, by 0.02112 ns in all
            fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row edinara_djt:slack:hold/*/fast_1p32V_m40C: remove the row
    PASS  clocks       16 of 16 items passed, 250 s
    figures: period_ns=8.316 setup_slack_ns=-0.021116 hold_slack_ns=0.036794

Slew and capacitance pass at every corner, and so does hold (+0.037 ns
at the fast corner). Setup misses on one endpoint, in the readout
buffer's output multiplexer, whose beat counter drives 150 fF and a chain
of ``buf_1`` placement buffers: the third round repaired setup to its
margin of 0 ns, and routing that round's 289 cells took 0.036 ns from it.
The own checks passed but for flat timing, which found the same path
(-0.021 ns); flat hold was +0.039 ns at the fast corner, skew 0.552 ns at
the slow corner and 0.296 ns at the fast one, the tile pins within
0.058 ns, insertion 3.643 ns. The hold cells came to 1,998, 7.07% of the
top's cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-12
     - top-signoff-14, resumed
   * - setup slow / hold fast, sign-off (ns)
     - +0.075 / -0.000134
     - -0.021 / +0.037
   * - slew and capacitance misses, slow
     - 170 and 163
     - 0 and 0
   * - flat setup slow / hold fast (ns)
     - +0.074 / +0.011 (flat timing run again with sign-off's Liberty)
     - -0.021 / +0.039
   * - skew over every flop, flat, slow / fast (ns)
     - 0.527 / 0.279
     - 0.552 / 0.296
   * - hold cells (share of the top's cell area)
     - 1,180 (4.44%)
     - 1,998 (7.07%)

The ECO now keeps 0.04 ns of setup margin in its timing rounds, the
0.036 ns that the third round's routing took. That change has not been
run. The ECO no longer mends only the last misses: after the trim it
carries the hold repair after the trim, which delays the feeder strip
and moves the port budgets' reference register (848 hold cells in its
three timing rounds, 271 of them in the third; they were not counted by
cause in this run), the SRAM input buffers (334), slew repair (451
buffers) and the driver buffers (65).

ECO rounds, trials at commit 8fca179
------------------------------------

The ECO with 0.04 ns of setup margin was run alone on run
top-signoff-14's routed database before its ECO (ORFS ``run`` target with
the flow's settings, eight threads, as in the flow). Run top-signoff-15
(``make -j2 signoff`` in a clean clone of commit bb36908) reached the same
ECO. Its clock trim lines equalled the trial's, but its first round added
1,249 cells against the trial's 1,248, so a database read back from disk
does not repeat the flow's session exactly. The run was stopped by hand
after its first round's routing, once the trial had shown the fault
below, and its outcome is not known. The trial's rounds:

::

    eco after the first round slow: setup -0.021 ns, hold 0.088 ns
    eco after the second round slow: setup -0.706 ns, hold 0.117 ns
    eco after the third round slow: setup -0.192 ns, hold 0.117 ns
    eco last: nothing changed
    eco after slow: setup 0.203 ns, hold 0.117 ns
    eco after fast: setup 2.908 ns, hold 0.035 ns

The final +0.203 ns is not the routed figure. The last round changed
nothing, so nothing was extracted after it, and the figure came from the
repairs' estimates. An extraction of the written database in a session of
its own, with the slow corner's capacitance scale and the sign-off
constraints, gave -0.192 ns (the same session gave run top-signoff-14's
-0.021 ns, equal to sign-off's). The worst path runs from the readout's
beat counter through the output multiplexer, as in run top-signoff-14,
but on a chain of buffers that the second and third rounds had added:

::

    u_readout.beat[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.157 pF  1.011 ns
    fanout16009/X (sg13g2_buf_1)                          0.206 pF  1.002 ns
    place10310/X (sg13g2_buf_2)                           0.468 pF  0.731 ns
    u_readout.ro_data[57]$_DFF_PN0_/D                     slack -0.192 ns

Each round timed its own cells on estimated wires and routed them at
once, and no round after the third saw them on extracted wires. A fourth
round was then run alone on the trial's result. It started from the
extraction, resized two cells, and its routing agreed with its estimate:

::

    eco start slow: setup -0.192 ns, hold 0.117 ns
    eco after_timing slow: setup 0.162 ns, hold 0.117 ns
    eco fourth: 0 cells added, 2 new or changed, 8 nets routed again
    eco routed slow: setup 0.168 ns, hold 0.118 ns

The ECO then repeated its rounds until one changed nothing, up to six,
ending with a last slew round only when the sixth still changed cells,
and its closing figures came from a fresh extraction (commit f9a8476).
Run top-signoff-16 started from a clean clone of that commit, and the
same ECO was tried again alone on run top-signoff-14's database. There
the fourth round changed nothing:

::

    eco after the third round slow: setup -0.192 ns, hold 0.117 ns
    [INFO RSZ-0098] No setup violations found
    eco fourth: nothing changed
    eco after slow: setup -0.192 ns, hold 0.117 ns

The round's own sequence was then run alone on that result, with the
slack reported after each step:

::

    eco start slow: setup -0.192 ns, hold 0.117 ns
    eco after_design slow: setup 0.203 ns, hold 0.117 ns
    [INFO RSZ-0098] No setup violations found

The resizer estimates a net from placement whenever the net has no
reduced wire model, and reading the extracted SPEF leaves every net
without one until the timer has run. Slew repair, the first step of each
round, therefore replaced the extracted wires of the whole design with
placement estimates, and every round since commit 7ce1d4a (runs
top-signoff-13 to 16) repaired setup and hold on those. The standalone fourth round above had reported
its slack between reading the SPEF and its repairs, which made the
reduced models, so it saw the real wires. Each round now times the
design once after reading the extraction (commit b2ba238), and run
top-signoff-16 was stopped by hand after its first round.

Run top-signoff-17
------------------

Commit b2ba238, ``make -j2 signoff THREADS=8`` in a clean clone placed
beside a copy of the locked limits, with the tile's stages reused by
content digest. The top's flow took 98 minutes, 66 of them in the
routing stage, whose ECO ran five rounds with timing repair and stopped
at a sixth that changed nothing:

::

    eco first: 1249 cells added, 1616 new or changed, 3667 nets routed again
    eco after the first round slow: setup 0.008 ns, hold 0.076 ns
    eco second: 150 cells added, 177 new or changed, 456 nets routed again
    eco after the second round slow: setup 0.052 ns, hold 0.104 ns
    eco after the second round fast: setup 2.898 ns, hold 0.018 ns
    eco third: 289 cells added, 289 new or changed, 577 nets routed again
    eco after the third round slow: setup -0.018 ns, hold 0.149 ns
    eco fourth: 22 cells added, 23 new or changed, 46 nets routed again
    eco after the fourth round slow: setup 0.187 ns, hold 0.157 ns
    eco fifth: 3 cells added, 3 new or changed, 6 nets routed again
    eco sixth: nothing changed
    eco after slow: setup 0.187 ns, hold 0.159 ns
    eco after fast: setup 2.898 ns, hold 0.035 ns
    clocks after slow: top registers 2.918 to 3.470 ns, mean 3.063, farthest from it 0.407; tiles 2.972 to 3.426 (pins within 0.059); skew 0.552
    clocks after fast: top registers 1.251 to 1.519 ns, mean 1.318, farthest from it 0.201; tiles 1.327 to 1.516 (pins within 0.047); skew 0.267

The first three rounds added as many cells as those of run
top-signoff-14, resumed, and the third again left -0.018 ns on the
readout multiplexer (``u_readout.ro_data[8]``). The fourth round started from the extracted
figure, resized one cell on that path and added 12 hold cells, and the
extraction after its routing gave the +0.187 ns that its repair had
estimated:

::

    eco before the fourth round slow: setup -0.018 ns, hold 0.149 ns
       0* | ... |   -0.018 | ... | u_readout.ro_data\[8\]$_DFF_PN0_/D
    final | ... |    0.187 | ... | u_cfg_bridge.rsp_rdata\[31\]$_SDFFE_PN0P_/D
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.

Hold cells by cause (``scripts/hold_causes.tcl``):

.. list-table::
   :header-rows: 1

   * - cause
     - after the tree
     - final
   * - ``cell_data`` inputs
     - 642
     - 1,471
   * - other inputs
     - 150
     - 151
   * - register to register
     - 352
     - 361
   * - SRAM paths
     - 0
     - 0
   * - tile pins
     - 6
     - 29
   * - in all
     - 1,150
     - 2,012

The ECO's hold cells sit on the feeder inputs, as in runs top-signoff-11
and 14, where the trim delays the feeder leaves and with them the port
budgets' reference register. The share came to 7.11% of the top's cell
area (2,012 cells, 32,855 of 461,879 um2), under the 8% bound. Flat
timing across the hierarchy: setup +0.187 ns at the slow corner, hold
+0.039 ns at the fast one, skew 0.552 ns at slow and 0.296 ns at fast,
insertion 3.643 ns, the tile clock pins within 0.058 ns, every abutment
at least +0.344 ns of hold at the fast corner, SRAM leads 0.453 to
0.557 ns.

The tile was signed off, and every own check passed. The top's sign-off
failed on its bookkeeping alone:

::

    SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults
    FAIL  slack        39 of 40 items passed, 98 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row edinara_djt:slack:setup/*/slow_1p08V_125C: remove the row
    OPEN  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL edinara_djt (not signed off): 30 passed; failed: slack; open: record; not applicable: frozen, rebuilt

Every slack item passed, setup at +0.187 ns among them. The failing
item is the pending row of run top-signoff-14's setup miss, which
sign-off rejects once the item passes. Record compared with run
top-signoff-12's figures. The pending rows were removed and the figures
recorded on the same build (``signoff run --record``), which passed every
other check:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edinara_djt: 31 passed; not applicable: frozen, rebuilt, record

``make views`` on the routed top then failed 30 read-backs of its timing
models by 0.25 ns: the models were written from the flow's constraints,
which since commit 7ce1d4a hold extra uncertainty at the tile clock pins.
The views now leave those lines out. One read-back still fails, the fast
model's latest falling-edge insertion of ``clk`` (0.828 ns against the
block's 1.490 ns), because ``write_timing_model`` leaves out the 0.662 ns
inside the tile that sets that figure.

Run top-signoff-18
------------------

Commit 6ba864f holds run top-signoff-17's recorded figures and an empty
pending list, and differs from commit b2ba238 in no input of the flow.
``make -j2 signoff THREADS=8`` ran in a clean clone of it, beside a copy
of the locked limits, on a build folder that held run top-signoff-17's
stages. Every stage was found current by content digest, the tile's
timing views were written again and came out equal, and the run took 70
minutes:

::

    SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS edinara_djt: 32 passed; not applicable: frozen, rebuilt
    flat_timing PASS
    build/signoff/djt_tile/report.json: PASS
    build/signoff/edinara_djt/report.json: PASS

Every own check passed as well. ``signoff run --release`` on run
top-signoff-17's build at commit 88b0fab gave ``SIGNOFF PASS
edinara_djt: 32 passed``.
