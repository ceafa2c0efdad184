Runs
====

One row per flow run that decided something. Timing is at the slow corner
(slow_1p08V_125C) with 0.25 ns setup uncertainty and 5% derates, ideal clocks
before the tree; hold at the fast corner. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - tile-place-u6
     - before 5779470
     - djt_tile, 6 region units
     - placement
     - -0.016
     - -0.053
     - +0.037
     - --
     - --
     - 400,924
   * - tile-place-u4
     - 5779470
     - djt_tile, 4 region units
     - placement
     - 0.00
     - 0.00
     - no violation
     - --
     - --
     - 379,484

   * - tile-signoff-c
     - 358d6a0
     - djt_tile, 4 region units
     - GDS and sign-off
     - +0.217
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 439,909
   * - tile-signoff-d
     - 20afffc
     - djt_tile, 4 region units
     - sign-off with --record: SIGNOFF PASS
     - +0.217
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 439,909
   * - top-grt-1
     - before c659f09
     - edinara_djt
     - global route
     - --
     - --
     - --
     - 1,700 to 2,400
     - --
     - --
   * - top-grt-3
     - c659f09
     - edinara_djt
     - global route
     - +0.009 (placement)
     - 0
     - -0.285 (before repair)
     - 0
     - --
     - 345,846
   * - top-grt-4
     - 03e4e78
     - edinara_djt
     - clock tree and global route
     - +0.338 (slow, one corner)
     - 0
     - -0.265 slow, -0.293 fast
     - 0
     - --
     - 445,083 (hold cells 9.67%)
   * - tile-signoff-e
     - 6dde651 (clean build), recorded at f18a43a
     - djt_tile, die 618.72 x 1239.84 um
     - GDS and sign-off with --record: SIGNOFF PASS
     - +0.237
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 432,655 (57.6% of the core)
   * - top-grt-5
     - before 717f4f4
     - edinara_djt, previous tile views
     - global route; the incremental route after timing repair stopped after 40 minutes
     - --
     - --
     - --
     - 0 before repair
     - --
     - --
   * - top-route-6
     - before 717f4f4
     - edinara_djt
     - GDS, ECO and sign-off (SIGNOFF FAIL)
     - +0.289 (slow)
     - 0
     - -0.013 (fast)
     - 0
     - 9,936 minimum-area markers (router's patches lost)
     - 436,575 (hold cells 8.51%)
   * - top-grt-7
     - 717f4f4 (clean build)
     - edinara_djt
     - global route: slew repair's 1,168 buffers congested the incremental route (GRT-0232)
     - --
     - --
     - --
     - stopped
     - --
     - --
   * - top-signoff-8
     - a77cdc0 (clean build)
     - edinara_djt
     - make -j2 signoff: GDS, ECO, sign-off of both levels and own checks
     - +0.243 (slow)
     - 0
     - +0.018 (fast)
     - 0
     - 0 (router and kit deck)
     - 441,587 (hold cells 9.53%)
   * - top-signoff-9
     - dfaa614 (clean checkout)
     - edinara_djt
     - global route stopped: 3 single-cell overflows on Metal5 (GRT-0116)
     - --
     - --
     - --
     - 3
     - --
     - --
   * - top-signoff-10
     - dec1e2c (clean checkout)
     - edinara_djt, tree builder's tree with the clock trim
     - stopped in the ECO: registers up to 4.177 ns on routed wires
     - -1.744 before the ECO
     - --
     - -0.568 (slow, before the ECO)
     - 0
     - --
     - --
   * - top-signoff-11
     - 982c6be (clean checkout)
     - edinara_djt, south and feeder subtrees
     - GDS, ECO (one round), sign-off stopped after slack, clocks and own checks
     - -0.195 (flat)
     - --
     - -0.859 (slow, SRAM write paths after the SRAM clock trim)
     - 0
     - --
     - 447,046 (hold cells 7.30%)
   * - top-signoff-12
     - db07202 (clean checkout beside the locked limits)
     - edinara_djt, subtrees, ECO in two rounds
     - make -j2 signoff: GDS, ECO, sign-off of both levels and own checks
     - +0.075 (sign-off, slow)
     - 0
     - -0.000134 (fast, one endpoint)
     - 0
     - 0 (router and kit deck)
     - 434,389 (hold cells 4.44%)
   * - top-signoff-13
     - 7ce1d4a (clean checkout beside the locked limits)
     - edinara_djt, ECO with routed trim, SRAM input and driver buffers
     - detailed route; stopped in the ECO's first repair round
     - -2.074 (slow, before the ECO's repair)
     - --
     - -0.127 (slow, after the trim)
     - 0
     - --
     - --
   * - top-signoff-14
     - 1f1f3f7 (clean checkout beside the locked limits)
     - edinara_djt, as top-signoff-13 with the driver buffers mended
     - ECO in three rounds; stopped by the flow's check for unrouted nets
     - +0.014 (ECO, slow)
     - --
     - +0.001 (ECO, fast, 0.12 ns at the tile pins)
     - 0
     - --
     - --
   * - top-signoff-14, resumed
     - e2c6b51 (run top-signoff-14's checkout, from its global route)
     - edinara_djt, ECO with routes for every new net and a last slew round
     - GDS; sign-off's slack, clocks and electrical; own checks
     - -0.021 (sign-off, slow, one endpoint)
     - -0.021
     - +0.037 (sign-off, fast)
     - 0
     - --
     - 461,640 (hold cells 7.07%)
   * - top-signoff-15
     - bb36908 (clean checkout beside the locked limits)
     - edinara_djt, ECO with 0.04 ns of setup margin
     - stopped by hand after the ECO's first round, once a trial of the same ECO on run top-signoff-14's database had ended at -0.192 ns after three rounds
     - -0.192 (the trial, extracted, slow)
     - --
     - +0.035 (the trial, ECO, fast)
     - 0
     - --
     - --
   * - top-signoff-16
     - f9a8476 (clean checkout beside the locked limits)
     - edinara_djt, ECO rounds until one changes nothing
     - stopped by hand after the ECO's first round, once a trial of the same ECO had shown its repairs timed on placement estimates (-0.192 ns, unchanged by a fourth round)
     - -0.192 (the trial, extracted, slow)
     - --
     - +0.035 (the trial, ECO, fast)
     - 0
     - --
     - --
   * - top-signoff-17
     - b2ba238 (clean checkout beside the locked limits)
     - edinara_djt, ECO rounds on extracted wires until one changes nothing
     - GDS; sign-off (tile PASS; top FAIL on the stale pending row of the setup miss, record open); every own check passes
     - +0.187 (sign-off, slow)
     - 0.000
     - +0.042 (sign-off, fast)
     - 0
     - 0
     - 476,908 (hold cells 7.11%)
   * - top-signoff-18
     - 6ba864f (clean checkout beside the locked limits, every stage reused from run top-signoff-17 by content digest)
     - edinara_djt and djt_tile, run top-signoff-17's layout with its figures recorded
     - sign-off of both levels (SIGNOFF PASS djt_tile, SIGNOFF PASS edinara_djt) and every own check passes
     - +0.187 (sign-off, slow)
     - 0.000
     - +0.042 (sign-off, fast)
     - 0
     - 0
     - 476,908 (hold cells 7.11%)
   * - top-grt-repeat-1
     - 36baeb6 (clean clone, empty work folder, empty HOME, run top-signoff-17's tile views)
     - edinara_djt, repeatability through global route on eight threads
     - global route; every stage's database equals run top-signoff-17's
     - -3.120 (flow, global route)
     - -106.76
     - -0.004 (flow)
     - 0
     - --
     - 441,175
   * - top-grt-repeat-2
     - 36baeb6 (clean clone, empty work folder, usual shell, run top-signoff-17's tile views)
     - edinara_djt, repeatability through global route on eight threads
     - global route; every stage's database equals run top-signoff-17's
     - -3.120 (flow, global route)
     - -106.76
     - -0.004 (flow)
     - 0
     - --
     - 441,175
   * - tile-repeat-8
     - 36baeb6 (clean clone, empty build folder)
     - djt_tile on eight threads against run tile-signoff-e's four
     - GDS; the routed database equals run tile-signoff-e's, the global route database differs in object numbering only
     - as run tile-signoff-e
     - --
     - --
     - 0
     - --
     - as run tile-signoff-e
   * - top-signoff-19
     - cfa8508 (the first release run: clean clone beside a copy of the locked limits, empty build folder, empty HOME, eight threads)
     - djt_tile and edinara_djt from an empty build folder
     - GDS; sign-off (djt_tile SIGNOFF PASS; edinara_djt failed electrical, 300.7 fF against 300 fF on one net); its build folder was lost with the machine before the run's last checks were read
     - +0.255 (ECO, slow)
     - --
     - +0.036 (ECO, fast)
     - 0
     - --
     - --
   * - top-signoff-20
     - d7a9d11 (release 1.0: clean clone beside a copy of the locked limits, empty build folder, empty HOME, eight threads)
     - djt_tile and edinara_djt from an empty build folder
     - GDS; SIGNOFF PASS djt_tile and SIGNOFF PASS edinara_djt in the run's own sign-off (7 h 27 min); the recording run lost its drc to an out-of-memory kill; every own check passes but flat_timing (skew over both clocks 0.622 ns at slow)
     - +0.120 (flat, slow)
     - 0.000
     - +0.039 (flat, fast)
     - 0
     - 0
     - 469,719 (hold cells 5.72%)
   * - top-signoff-21
     - f830400 (run top-signoff-20's clone and build folder, the top again from detailed routing)
     - edinara_djt from detailed routing, djt_tile reused
     - GDS; SIGNOFF PASS djt_tile with the release bars; the top's sign-off stopped at its start; every own check passes but flat_timing (skew 0.604 ns and six tile pins within 0.105 ns at slow)
     - +0.074 (flat, slow)
     - 0.000
     - +0.041 (flat, fast)
     - 0
     - --
     - -- (hold cells 5.83%)
   * - tile-antenna-a
     - f0bfc69 with the global names of 1192316's diodes.tcl (``/work/main``, eight threads)
     - djt_tile, diodes legalized after the global route stage with the placed cells held
     - global route; stopped there, the diodes lay a median 21 um from their pins
     - --
     - --
     - --
     - 0
     - --
     - --
   * - tile-antenna-b
     - 1192316
     - djt_tile, diodes legalized with the placed cells free
     - GDS; the strict antenna check with input wires fails on 57 inputs (worst 4649 at Metal3)
     - --
     - --
     - --
     - 0
     - --
     - --
   * - tile-antenna-c
     - 307a03a
     - djt_tile, a diode on a site held beside each input pin from the floorplan, and one beside each gate on its net
     - GDS; sign-off passes every check but record (wire length 2.15% over the recorded figure); the strict antenna check with input wires passes
     - +0.248 (sign-off, slow)
     - 0
     - +0.045 (sign-off, fast)
     - 0
     - 0
     - 439,555
   * - top-antenna-trial
     - f0bfc69 with 1192316's top flow (clone in ``/var/cache``, eight threads, empty build folder)
     - edinara_djt placed on release 1.0's tile views, routed with run tile-antenna-c's views and GDS
     - GDS; strict antenna count of the merged GDS passes (worst 201.7); floorplan, hold-cell, TopMetal2, reset, scan and flat timing own checks pass (skew over both clocks 0.562 ns at slow); sign-off 28 passed, lvs, levels and record failed by the trial's set-up (lvs passed alone); not a clean build
     - +0.269 (flat, slow)
     - 0.000
     - +0.035 (flat, fast)
     - 0
     - --
     - -- (hold cells 5.04%)
   * - top-signoff-22
     - 3df1518 (clean clone in ``/work/rel1``, empty build folder, empty HOME, eight threads)
     - both levels, ``make -j2 signoff``
     - djt_tile: GDS and SIGNOFF PASS (30 passed, record and rebuilt included), every routed database and view equal to run tile-antenna-c's; edinara_djt stopped in the clock tree stage: the route that measures the clock wires ended with congestion (GRT-0116)
     - +0.248 (tile, sign-off, slow)
     - 0
     - +0.045 (tile, sign-off, fast)
     - top: stopped
     - --
     - 439,555 (tile)
   * - top-signoff-23
     - 88a1657 (run 22's clone and build folder; tile and top placement reused)
     - edinara_djt from the clock tree stage
     - global route stopped: 17 routing cells one track over (GRT-0116), in the read channel of the east SRAM column
     - --
     - --
     - --
     - 17 (Metal5 13, Metal3 3, Metal4 1)
     - --
     - --
   * - top-grt-metal5
     - 88a1657 with Metal5 held back by 10% (scratch folder, run 23's clock tree database)
     - edinara_djt, global route stage alone
     - global route: no overflow after 14 extra rounds
     - --
     - --
     - --
     - 0
     - --
     - --
   * - top-signoff-24
     - c901aa7 (clean clone in ``/work/rel1``, empty build folder, empty HOME, eight threads)
     - both levels, ``make -j2 signoff``
     - GDS of both levels (top flow 91 minutes, ECO in four rounds); every own check passes, flat timing and the tile's strict antenna count included; both strict antenna counts pass (worst 203.3 at the top); the top's sign-off was stopped at its start for want of session time
     - +0.113 (flat, slow)
     - 0.000
     - +0.035 (flat, fast)
     - 0
     - --
     - 482,255 (hold cells 7.04%)
   * - top-signoff-25
     - 7060556, the flow of c901aa7 (clean clone in ``/work/rel1``, empty build folder, empty HOME, eight threads, ``SIGNOFF_FLAGS=--record``)
     - both levels, ``make -j2 signoff``
     - release 1.0.1: GDS of both levels, every figure equal to run 24's; SIGNOFF PASS djt_tile and SIGNOFF PASS edinara_djt (recording); every own check passes, both strict antenna counts included; ``make views`` passes; ``--release`` on the tile: SIGNOFF PASS
     - +0.113 (sign-off and flat, slow)
     - 0.000
     - +0.034 (sign-off, fast)
     - 0
     - 0
     - 508,926 by sign-off (hold cells 7.04% of 482,255 by the own check)

Records
-------

- ``tile_place.rst``: tile placement and the region-unit count.
- ``tile_route_signoff.rst``: tile routing and its three sign-off runs.
- ``top_place_route.rst``: top placement and global route of the input bus.
- ``top_clock_tree.rst``: top scan chains, clock tree and second global route.
- ``top_route_signoff.rst``: clock wires on Metal4 and Metal5, routing, the
  ECO stage and the first sign-off runs of the top.
- ``top_closure.rst``: the clock trim stage, the subtrees of the south
  channel and the feeder strip, slew repair on extracted wires and the
  closing runs of the top.
- ``release.rst``: repeatability of the build, the clock trim's tile table
  and its trim in every round, the flat timing models, and the release runs
  of release 1.0.
- ``top_clock_late_end.rst``: where the top's latest registers lie on run
  top-signoff-20's routed block, and a tree trial on the gated branches.
- ``antenna_diodes.rst``: the antenna faults of the merged GDS, the strict
  antenna check, the diodes at the tiles' and the SRAMs' inputs, and the
  clean builds up to release 1.0.1 (run top-signoff-25).
