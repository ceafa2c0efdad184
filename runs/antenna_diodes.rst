Antenna diodes at the macro inputs
==================================

The GDS of commit 2b302b1, built from a clean checkout, breaks the kit's
antenna rule on 16 nets when the metal and the gates inside the macros are
counted and a diode or driver counts only from the metal that joins it.
The worst are inputs of ``u_tile0`` (``cell_in[85]``: 2224 on Metal2,
``cfg_req_in[45]``: 1112 on Metal4) and ``u_tile5`` (``cell_in[229]``:
1088 on Metal4), against 200. These figures were measured outside this
project's runs and were not repeated here, since no build of that commit
was kept. Sign-off's antenna check passed on that layout: the kit's deck
counts a diode that only a higher metal joins, and ``check_antennas`` sees
no gate or wire inside a tile or SRAM.

The top placed a diode at the tile's north edge above each tile input, but
the tile's own gates behind its pins had none, and the top's diode was not
always joined at the layer at which the top's wire reached the pin. The
SRAMs' inputs had none, and an SRAM's own wire takes up to 41% of the
ratio.

Check
-----

``tests/layout/antenna_strict.sh`` runs the kit's ``antenna.drc`` with the
diode flag off and each layer's share of the ratio dropped once a diode is
joined below or on that layer, on the merged GDS. It fails on a metal
ratio over 220, a via ratio over 20, an item of any other rule, an
unparsed item or a missing report. ``tests/layout/antenna_inputs.sh``
first adds a 2,500 um wire on the layer of each input pin of the tile,
running out from the die edge, which is the lowest layer on which a top
wire can join the pin. Both run in ``make signoff`` after the top's
sign-off (``antenna_tile``, ``antenna_top``). The planted fault
``tile_diodes_removed`` deletes the routed tile's 1,009 diodes, and the
check then fails (ratio up to 4724 at Metal3, run tile-antenna-c's GDS).

Tile runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - diodes at the input pins
     - distance to pin or gate (median, 90%, most)
     - check with input wires
   * - tile-antenna-a
     - placed after the global route stage's repairs at the pin and at
       each gate on its net, legalized with the placed cells held
     - 21.2, 45.7, 67.9 um
     - not run (stopped after global route)
   * - tile-antenna-b
     - as a, with the placed cells free to move
     - 21.2, 45.8, 67.9 um
     - fails: 57 inputs (114 gate polygons), worst 4649 at Metal3
   * - tile-antenna-c
     - one diode a pin on a site held beside the pin from the floorplan,
       connected after the repairs; gate diodes as in b
     - pin diodes on their sites; all 941 diodes 7.2, 52.3, 90.8 um
     - passes: two gate polygons of the tile's own wire at 201.7 (Metal3),
       none over 220

In runs a and b the rows beside the north pins were full of the port
buffers and the ``cell_q`` flops, so the legalizer put the diodes where
free sites were, and the router joined many of them to the pin only on
Metal3 or Metal4. Holding the placed cells or freeing them made no
difference, since legalization does not push cells aside. The north pins'
pitch (1.44 um) equals the diode's width, so run c holds a row of diode
sites under them from the floorplan on (``flow/tile/diode_reserve.tcl``)
and beside the west and east pins, and connects each diode once the input
nets are final (``flow/tile/diodes.tcl``): 447 pin diodes and 494 gate
diodes. ``test_mode`` drives nothing, so its diode is removed.

Run tile-antenna-c, commit 307a03a, flow in ``/work/main``, eight threads:

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0, run tile-signoff-e)
     - run tile-antenna-c
   * - setup slack, slow (sign-off)
     - +0.237 ns
     - +0.248 ns
   * - hold slack, fast (sign-off)
     - +0.035 ns
     - +0.045 ns
   * - cell area
     - 432,655 um2
     - 439,555 um2
   * - utilization (own floorplan check)
     - 57.6%
     - 58.6% (limit 59%)
   * - wire length (sign-off)
     - 1,329,400 um
     - 1,358,000 um
   * - hold cells
     - 0.99%
     - 1.46%

The tile's first sign-off on this build passed every check but
``record``, whose wire length lay 2.15% above the recorded figure, by the
diodes' wires.

Top trial
---------

Run top-antenna-trial built the top in a clone of commit f0bfc69 with
the diode legalization of commit 1192316, whose top flow files later
commits leave unchanged, on eight threads and an empty build folder. Up to global route it
used the committed tile views of release 1.0, since the tile of run
tile-antenna-c was not built yet; from detailed routing on it used that
tile's views, clock tables and GDS. Its figures therefore rest on a top
placement and tree timed on the earlier tile's Liberty, and it is not a
clean build of any commit.

Before global route the top placed 2,412 diodes at the tiles' edges (the
existing rule) and 2,264 beside the SRAMs' signal inputs; legalization
moved the cells by 59,298 um in all (at most 54.2 um). Global route had
no overflow, and its antenna repair added 98 diodes in three rounds. On
the final layout 1,910 SRAM diodes stand on their pin's net, a median
11.6 um from the pin (at most 26.6 um); the other 354 stayed on the
driver's side of a buffer that the ECO put beside the pin. The ECO took
four rounds and ended at setup +0.269 ns (slow) and hold +0.035 ns (fast)
in its own figures, and the flow took 90 minutes from synthesis to GDS.

The strict antenna count of the merged GDS passes: two gate polygons at
201.7 on Metal3, inside the tile's own wire, and none over 220
(``tests/layout/antenna_strict.sh``, 28 minutes). The own checks that
were run on the trial's layout pass: floorplan and scan targets, hold
cells (5.04% of the cell area, limit 8%), TopMetal2 spacing, launch-register
resets, and the scan shift simulation of its 16 chains (24,341 flops).
Flat timing across the hierarchy (``tests/timing/run.sh``) passes every
figure in both modes:

.. list-table::
   :header-rows: 1

   * - figure, func
     - slow
     - fast
   * - setup
     - +0.269 ns
     - +5.073 ns
   * - hold
     - +0.132 ns
     - +0.035 ns
   * - skew over both clocks (at most 0.6 ns)
     - 0.562 ns
     - 0.294 ns
   * - insertion of clk (at most 4.6 ns)
     - 3.642 ns
     - 1.609 ns
   * - spread of the six tile clock pins (at most 0.1 ns)
     - 0.060 ns
     - 0.049 ns

This is the first layout on which the clock trim's at-least rule (commit
690528a) and the ECO's antenna loop on ``check_antennas`` (commit
749da3c) were built; its skew is not a result of a clean build.

``signoff run signoff/edinara_djt.toml`` on the trial's build (the tile's
build and sign-off report copied in from run tile-antenna-c) gave
``SIGNOFF FAIL edinara_djt (not signed off): 28 passed; failed: lvs,
levels, record``. Among the 28 are antenna, drc (9,825 s), electrical,
slack (setup +0.269 ns, hold +0.030 ns), gatesim, ir, routing, mutants and
faults (9 of 9, with ``lane_input_no_reset`` and ``tile_diodes_removed``).
The three failures come from the trial's set-up, not from the layout:

- ``lvs`` stopped because the tile's sign-off report was copied in only
  after the run had started; it passed in a run of its own (``--only
  lvs``, 11 of 11 items).
- ``levels``: no run of its own had judged the tile GDS at the trial's
  path, since the tile was signed off in the main checkout.
- ``record``: power 72.5 mW against 232.85 mW, since the power check ran
  before the tile's report (26 to 27 mW a tile) was in the build; cell
  area 480,360 um2 against 469,719 um2 (+2.3%, the 4,676 diodes of the
  top, about 25,400 um2); 7,568 excepted endpoints against 7,564.

Clean builds
------------

Run top-signoff-22 ran ``make -j2 signoff THREADS=8`` on commit 3df1518
in a clean clone at ``/work/rel1``, a path of the same length as
``/work/main`` where run tile-antenna-c ran, on an empty build folder and
with an empty HOME. The tile reached its views in 27 minutes. Its
databases from synthesis to the routed and final ones equal run
tile-antenna-c's (the global route stage's digest differs, with every
figure of its log equal), and its four views equal the committed ones
byte for byte. Its sign-off passed::

    PASS  drc          3 of 3 items passed, 1105 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults

The top is now placed on the tile's own views, whose input pins load
22.3 fF at the median at the slow corner in its Liberty (5.4 fF in the
views before the diodes), since the diodes and their wires stand behind
each pin.
Repair after placement therefore inserted 1,692 buffers in 1,367 nets,
against 569 in 401 in run top-antenna-trial; 986 of them drive tile
inputs (176 in the trial), most in the feeder strip.

The clock tree stage stopped: the global route that measures the clock
wires for the balance's second pass ended with ``[ERROR GRT-0116] Global
routing finished with congestion`` after 30 rounds. That route only
serves the measurement, so it now runs 100 rounds, lets congestion stand
and prints its table (commit 88a1657). Run top-signoff-23 continued in
the same clone and build folder from the placed top. The measurement
route left 12 routing cells over (Metal5 10, Metal3 2) after 23 minutes,
and the tree came out at a skew of 1.098 ns at slow (registers 2.836 to
3.934 ns), against 0.726 ns in the trial. The global route stage then
stopped::

    Metal3          625973        163838           26.17%             1 /  0 /  3
    Metal4          855629        296347           34.63%             0 /  1 /  1
    Metal5         1052350        189000           17.96%             1 /  0 / 13
    Total          2886461        776108           26.89%             2 /  1 / 17
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing routing cell lies in the read channel between
``u_sram5`` and ``u_sram6`` (y 1864.4 to 1946.7 um) or at its ends by the
east SRAM column's edges (x 2584.8 to 2599.2, 2628.0 to 2635.2 and 3340.8
to 3348.0 um), one track over in each. Its nets are the SRAMs' read data,
their write data from the south and the read registers' clock leaves.
Metal5 carries no cell pins and runs at 18% of its capacity. The global
route stage alone, on run 23's clock tree database with Metal5 holding
back 10% of its tracks instead of 15%, ended with no overflow after 14
extra rounds (run top-grt-metal5), so the flow now holds back 10% on
Metal5 from the floorplan on (commit c901aa7).

Run top-signoff-24 ran ``make -j2 signoff THREADS=8`` on commit c901aa7
in the same way, in a new clone at ``/work/rel1`` on an empty build
folder. The tile repeated run 22's, with its databases and views equal.
The top reached its GDS 91 minutes after its synthesis began. The
measuring route of the clock tree ended without overflow after 12 extra
rounds, and the tree came out at a skew of 0.687 ns at slow before the
ECO. The global route stage had no overflow on any layer::

    Metal4          855629        298745           34.92%             0 /  0 /  0
    Metal5         1128854        186118           16.49%             0 /  0 /  0
    Total          2962965        763604           25.77%             0 /  0 /  0

The ECO added 198 cells in its clock trim and ended after four rounds
(995, 1,016, 30 and 2 cells), the last of which changed nothing for
setup or hold::

    eco before slow: setup -1.033 ns, hold 0.094 ns
    clocks trimmed slow: top registers 2.904 to 3.445 ns, mean 3.060, farthest from it 0.386; axi_clk registers 2.901 to 2.917; tiles 3.117 to 3.441 (pins within 0.078); skew 0.544
    eco after slow: setup 0.113 ns, hold 0.060 ns
    eco after fast: setup 2.850 ns, hold 0.034 ns

Every own check of ``make signoff`` passed on this build: the four-state
check, the tile unit counts, the scan shift simulation (8 chains and
3,429 flops in the tile, 16 chains and 24,341 flops at the top), both
floorplan checks, the hold cells (1.46% of the tile's cell area, 7.04%
of the top's with 2,078 cells, limit 8%), TopMetal2 spacing, the launch
registers' resets and flat timing. The strict antenna count of the tile
with its input wires passed (``antenna_tile``)::

    antenna: 2 gates at or over a rule's limit, 0 over the accepted figure, 0 items unparsed
      accepted: metal ratio 201.7 at Metal3 for the gate at (360.75, 746.72), at most 220
    ANTENNA PASS

Flat timing across the hierarchy, in both modes:

.. list-table::
   :header-rows: 1

   * - figure, func
     - slow
     - fast
   * - setup
     - +0.113 ns
     - +5.015 ns
   * - hold
     - +0.060 ns
     - +0.035 ns
   * - skew over both clocks (at most 0.6 ns)
     - 0.569 ns
     - 0.363 ns
   * - insertion of clk (at most 4.6 ns)
     - 3.860 ns
     - 1.769 ns
   * - spread of the six tile clock pins (at most 0.1 ns)
     - 0.079 ns
     - 0.052 ns

The top's sign-off started with the own checks and was stopped at its
start, since its DRC alone takes about two hours and the session could
not hold it. The top of this build therefore has no sign-off verdict,
and its figures are not recorded in ``runs/signoff.csv``. Its cell area
(482,255 um2 by the hold-cell check) lies 2.7% over the recorded 469,719
um2, so its first sign-off will fail ``record`` until the figures are
recorded with ``--record``.
The strict count of the top's merged GDS (``antenna_top``) passed in
37 minutes::

    antenna: 16 gates at or over a rule's limit, 0 over the accepted figure, 0 items unparsed
      accepted: metal ratio 203.3 at Metal4 for the gate at (2384.30, 2452.21), at most 220
      accepted: metal ratio 203.3 at Metal4 for the gate at (2384.30, 2450.24), at most 220
      accepted: metal ratio 201.7 at Metal3 for the gate at (360.75, 746.72), at most 220
    ANTENNA PASS

The verdict of ``make signoff`` failed only for the missing report of
the top's sign-off.

Release run
-----------

Run top-signoff-25 ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on commit 7060556, whose flow inputs equal
commit c901aa7's, in a new clean clone at ``/work/rel1`` on an empty
build folder and with an empty HOME, started at 22:16 on 2026-12-28. The
tile reached its GDS at 22:35 and the top at 23:38, 63 minutes after its
synthesis began. Every figure of run top-signoff-24 that its record
keeps came out equal (run 24's logs were not kept, so nothing else was
compared): the global route stage's table, the ECO's trim (198 cells)
and its four rounds (995, 1,016, 30 and 2 cells), and its end::

    eco after slow: setup 0.113 ns, hold 0.060 ns
    eco after fast: setup 2.850 ns, hold 0.034 ns
    clocks after slow: top registers 3.108 to 3.676 ns, mean 3.206, farthest from it 0.471; axi_clk registers 3.198 to 3.214; tiles 3.112 to 3.441 (pins within 0.078); skew 0.569

The own checks gave the same figures as in run 24: hold cells 1.46% of
the tile's cell area and 7.04% of the top's (2,078 cells, 33,933 of
482,255 um2), scan shift through 8 and 16 chains, and flat timing with
setup +0.113 ns at slow, hold +0.035 ns at fast, skew over both clocks
0.569 ns at slow and tile clock pins within 0.079 ns.

Both levels were signed off with ``--record``, which writes each run's
figures into ``runs/signoff.csv`` and leaves ``record`` not applicable.
The tile's recorded figures did not change. The top's replace those of
release 1.0: cell area 508,926 um2 against 469,719 um2 (the diodes and
the repair buffers that their load brings), setup +0.113 ns against
+0.120 ns, hold +0.034 ns against +0.035 ns, power 238.7 mW against
232.8 mW, 7,578 excepted endpoints against 7,564::

    SIGNOFF PASS djt_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  faults       9 of 9 items passed, 554 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edinara_djt: 31 passed; not applicable: frozen, rebuilt, record

The top's sign-off took 70 minutes. Both strict antenna counts passed,
with the same gates as in run 24::

    antenna: 16 gates at or over a rule's limit, 0 over the accepted figure, 0 items unparsed
      accepted: metal ratio 203.3 at Metal4 for the gate at (2384.30, 2452.21), at most 220
    ANTENNA PASS

and the verdict of ``make signoff`` passed (``make rc 0`` at 01:11 on
2026-12-29, 4 h 55 min after the start).

``make views`` on the build passed every read-back (3,684 figures a
corner within 10 ps, 1,840 signal pins with antenna figures), and ``make
doc-pins`` and ``make doc-tables`` wrote the integration notes' tables
from it. ``signoff run --release`` on the tile's part of the same build
gave ``SIGNOFF PASS djt_tile: 30 passed``, ``record`` compared and
passed.

``signoff run signoff/edinara_djt.toml --release`` on the same build,
after ``signoff/pending`` was emptied (commit f195a93), took 41 minutes
and compared the figures that the run had recorded::

    PASS  drc          3 of 3 items passed, 1100 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS edinara_djt: 32 passed; not applicable: frozen, rebuilt

Its DRC left out the kit's extra rules, which the run's own sign-off ran
and passed (3,265 s). ``make power-slow`` on the build gave 225.8 mW, with
each tile counted at the 27.17 mW of its own typical run.
