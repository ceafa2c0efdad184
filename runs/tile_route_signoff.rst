Tile routing and sign-off
=========================

The tile was taken from placement through scan stitching, its clock tree,
routing, antenna repair, fill and GDS, and then through ``signoff`` (three
runs, A to C). The routed database was assembled from two flow runs with
the settings now in ``flow/tile/config.mk``: placement and the tree from
one, global route onwards from a later one started at that tree. A single
clean ``make tile-gds`` has not been run.

First flow run
--------------

Without timing-driven placement the ``tile_id`` decode paths spread across
half the tile, and setup at global route was -0.65 ns. Timing-driven
placement kept the decode beside the tables that it selects (+0.002 ns at
global route).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change before it
     - setup, slow
     - other result
   * - A
     - none
     - -0.472 ns
     - slew over the limit on nine pins (2.9 ns against 2.507 ns)
   * - B
     - slew and capacitance margins of 20%, setup margin 0.2 ns
     - -0.142 ns (``tile_id[1]`` to ``u_config.hold_data[4]``)
     - mutants 22 of 30 and 12 of 20 caught, because the tile's bench ran only the workload
   * - C
     - slow-corner wire capacitance scaled by 1.12 at global route, as sign-off extracts it; every bench run for the tile
     - +0.217 ns
     - every check passes but ``record``

Run A's slew misses came from a weak gate on a 400 um net, which passed
the flow's limit with its nominal wire capacitance and reached 2.9 ns with
sign-off's. Run B's miss is the same effect on setup.

Figures of run C
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.217 / +1.320 / +1.929 ns
   * - hold slack, fast
     - +0.015 ns
   * - setup slack, shift, slow
     - +12.89 ns
   * - clock insertion, slow / typical / fast
     - 1.675 / 1.068 / 0.730 ns
   * - skew at the registers; port skew; clock-pin slew (typical)
     - 0.251 ns; 0.161 ns; 65.5 ps
   * - cells, cell area, utilization
     - 23,800; 439,909 um2; 61.4%
   * - hold cells
     - 330, 1.23% of the cell area
   * - power (workload), static IR drop
     - 28.0 mW; 0.089% (1.07 mV)
   * - router violations, DRC, LVS, antennas
     - 0; 0; pass; pass

The scan shift simulation passes on the routed netlist (eight chains of
428 and 429 flops). The fast-corner hold slack of 15 ps is thin, and flat
timing with the top can cut it further. Utilization of the routed tile is
61.4% against the target of 59%: the cells grew 23% from the scan netlist,
not the 18% that the die was derived with. The ``record`` check needs
``runs/signoff.csv``, which a run with ``--record`` writes. Run D, on the
same layout with ``--record``, wrote it and ended ``SIGNOFF PASS djt_tile:
28 passed; not applicable: frozen, macros, levels, goals, faults, record``.

Second tile (run tile-signoff-e)
--------------------------------

The first routed tile used 61.4% of its core against 59%, because the
cells grew by 23% from the scan netlist to the routed tile rather than the
18% that the die had been derived with. The core was derived again with
23% growth: 326 rows, 609.12 by 1232.28 um, in a die of 618.72 by
1239.84 um. The whole tile flow ran from a clean checkout (commit 6dde651)
in 67 minutes with four threads, 49 of them in detailed routing, which
needed seven stubborn-tile passes before it ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-signoff-d
     - run tile-signoff-e
   * - cell area (um2), share of the core
     - 439,909, 61.4%
     - 432,655, 57.6%
   * - setup, slow corner
     - +0.217 ns
     - +0.237 ns
   * - hold, fast corner
     - +0.015 ns
     - +0.035 ns
   * - wire length
     - --
     - 1,329,400 um

Sign-off gave ``SIGNOFF PASS`` for ``djt_tile`` (run with ``--record``),
and the views written from this tile, one corner a session, replaced the
committed ones.
