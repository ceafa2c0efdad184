Top routing, ECO and first sign-off
===================================

These runs took the top from the tile views of the second tile (618.72 by
1239.84 um, run tile-signoff-e) through clock tree, global route, detailed
route, an ECO on the routed database and GDS, and ran the ``signoff``
command and the project's own checks on it. Timing is quoted one corner a
session, as sign-off times it.

Clock wires on Metal4 and Metal5
--------------------------------

After the previous clock tree (run top-grt-4) the tree's balance, made on
estimated wires, was lost on routed wires: the SRAM offsets moved by up to
0.5 ns and the feeder strip came out late. The estimate used the
platform's single clock value, while the router put clock wires on any
layer. Clock nets are now routed on Metal4 and Metal5 only
(``flow/top/global_route.tcl``) and estimated with those layers' values
(``flow/top/rc.tcl``). The same database was routed globally with three
layer ranges for the clock, and each register's clock (midway between
early and late, slow corner) compared with the estimate:

.. list-table::
   :header-rows: 1

   * - clock layers
     - spread of the top's registers (ns)
     - shift of the feeder strip from the estimate (ns)
   * - Metal2 to Metal5
     - 1.540
     - +0.38 to +0.96
   * - Metal3 to Metal5
     - 1.208
     - +0.29 to +0.82
   * - Metal4 and Metal5
     - 0.860
     - +0.11 to +0.40

The estimate at placement gave a spread of 0.50 ns. The remaining shift is
uneven (+0.07 to +0.20 ns on most branches, up to +0.40 ns in the feeder
strip, where the clock shares Metal4 with the input bus), so the clock hook
now routes the tree globally once, measures every clock pin on those
wires, and balances a second time with the difference added
(``flow/top/clock.tcl``, ``flow/top/clock_balance.tcl``).

Repair at global route
----------------------

With the flow's timing repair at global route, legalization after the
hold buffers moved 21,030 cells by 3.3 um on average, and the incremental
route that followed ran for 40 minutes single-threaded in
``FastRouteCore::getCongestionNets`` (seen with gdb) before it was
stopped. Timing repair at global route is off
(``SKIP_INCREMENTAL_REPAIR``), and setup and hold are repaired after the
tree and by the ECO on the routed database.

Without any repair at global route the first routed top missed capacitance
on 717 pins and slew on 1,071 at the slow corner (worst 760 fF on a feeder
output that drives a tile input 1.2 mm away), because the placement
estimate takes the straight tree over the SRAMs while the routed bus
detours through the channels. Two attempts to size those nets at global
route failed. ``repair_design`` on global-route parasitics after the flow's
antenna repair stopped with::

    [ERROR EST-0104] inconsistent parasitics state

which the antenna repair's jumpers cause (reproduced in a scratch session
with and without ``repair_antennas``). Run before the antenna repair, it
put 1,168 buffers on the long nets, and the incremental route after them
stopped with::

    [ERROR GRT-0232] Routing congestion too high.

The flow now leaves slew and capacitance at global route as they are, and
those misses stand open (see the sign-off below). Sizing the feeder
outputs that drive the tiles, or buffering them inside the feeder strip
before placement, is the next attempt.

ECO on the routed top
---------------------

``flow/top/eco.tcl`` runs after detailed routing. It extracts the routed
top with the corner scaling of sign-off, repairs slew, capacitance, setup
and hold (hold margin 0.05 ns), places only the new and resized cells,
routes their nets again and repairs antennas on them. On the first routed
top (run top-route-6):

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - hold before
     - setup after
     - hold after
   * - slow
     - -0.721 ns
     - -0.103 ns
     - +0.289 ns
     - +0.106 ns
   * - fast
     - +2.781 ns
     - -0.264 ns
     - +2.781 ns
     - +0.022 ns

The setup miss was a configuration response path (``u_cfg_bridge.rsp_rdata``)
behind a driver on a long wire, mended by one resized cell; the hold misses
took 154 delay cells, 310 nets were routed again, and detailed routing
ended with no violation.

First sign-off of the top (run top-route-6)
-------------------------------------------

Sign-off on that layout found:

- ``routing``: 9,936 minimum-area markers on Metal2 to Metal4 and three
  NS_Metal markers. The ECO had extracted parasitics in the routing
  session, which drops the router's patches from the database
  (``signoff help layout``). The ECO now extracts a snapshot in a session
  of its own.
- ``antenna``: five ``cell_data`` nets rerouted by the ECO (ratio up to
  264 against 200). The ECO now repairs antennas on its nets.
- ``electrical``: the capacitance and slew misses above, and one clock
  buffer with 16 loads, over the library's fanout limit of 8. The clock
  hook now gives such a buffer a twin that takes half of the loads; the
  slew and capacitance misses remain.
- ``slack``: hold at the fast corner -0.013 ns on 46 ``cell_data`` inputs,
  0.035 ns below the ECO's own figure; the ECO's hold margin is now
  0.05 ns.
- ``clocks``: ten port registers of the trigger word 0.545 ns from the
  mean (limit 0.5 ns), and one clock pin with a slew of 256 ps at the
  typical corner (limit 150 ps), behind a leaf moved to a far branch.
  ``repair_clock_nets`` now follows the balance. A second balance that
  also moved late leaves, within 200 um, overflowed global route by 6 on
  Metal5 beside the keep-out, so the second balance only delays early
  leaves, and the late port registers are not mended.
- ``sdc``: no ``[[timing.port]]`` entry for the scan ports; added.
- ``equiv``: the tiles' scan inputs differ from the synthesized netlist,
  which ties them low; they are now held at 0 for the functional
  comparison, since the tiles read them only with ``scan_en`` high.
- ``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant,
  since the slave answers OKAY or SLVERR only; listed under ``[[allow]]``.
- ``crossings``: the transfers between ``clk`` and ``axi_clk`` were taken
  as crossings; the two clocks are declared related, as the plan makes
  them, and the two reset inputs are listed with their synchronizers.

The project's own checks on the same layout: floorplan, TopMetal2 spacing
and launch-register resets pass; hold cells take 8.51% of the cell area
(2,276 cells, 1,648 of them on the ``cell_data`` inputs of the feeder
registers); flat timing finds the five abutments with at least +1.08 ns
of hold at the slow corner and +0.32 ns at the fast one, skew 0.929 ns
over all 24,341 flops (limit 0.6 ns), insertion 3.86 ns, tile clock pins
within 0.041 ns, and the clock of three SRAMs 0.31, 0.72 and 0.71 ns ahead
of their registers (0.4 to 0.6 ns planned).

Hold at the cell inputs
-----------------------

The feeder registers capture ``cell_data`` with a minimum input delay of
0 ns counted from the mean clock arrival, so their hold needs the OCV of
about 3 ns of clock insertion (5% early on the reference, 5% late on the
capture) plus the spread of the feeder strip around the mean. At the fast
corner the worst input sees its register's clock 0.42 ns after the
reference. That takes one delay cell on nearly every one of the 1,537
inputs, about 6% of the top's cell area. Clocking the feeder strip early
on its own branch, within the 0.5 ns that sign-off allows port registers
around the mean, is the remaining remedy; it has not been built.

Clean build and sign-off (run top-signoff-8)
--------------------------------------------

``make -j2 signoff`` ran in a clean checkout of commit a77cdc0. The tile's
stages had been built in the same build folder from a clean checkout of
commit 6dde651, and their inputs are unchanged, so make reused them by
digest; the top was built from nothing. The top's flow took about
80 minutes with four threads: the clock hook 8 minutes, global route
5 minutes, detailed route 7 minutes and the ECO about 45 minutes, most of
it in four detailed-routing passes (449 hold cells, 897 nets routed again,
then three rounds of antenna repair with 22, 20 and 1 diodes). The ECO's
own figures::

    eco before slow: setup 0.243 ns, hold -0.149 ns
    eco before fast: setup 2.706 ns, hold -0.325 ns
    eco after slow: setup 0.243 ns, hold 0.156 ns
    eco after fast: setup 2.687 ns, hold 0.018 ns

The whole ``make -j2 signoff`` took 131 minutes. The tile's sign-off gave
``SIGNOFF PASS djt_tile`` with its recorded figures reproduced. The top's
ended::

    SIGNOFF FAIL edinara_djt (not signed off): 27 passed; failed: slack, electrical, record; open: clocks; not applicable: lock, frozen, rebuilt

with setup +0.243 ns (slow) and hold +0.018 ns (fast). DRC, LVS, routing,
antennas, IR (0.26% on VSS), equivalence, the RTL match, the gate-level
bench, crossings and the planted faults pass. The slack failure is the
pending row for hold, under which nothing fails any more; it was removed.
Electrical (the bus to the tiles), clocks (ten trigger-word port registers
at 0.597 ns from the mean, one clock pin at 269 ps) and record (no top row
yet) stay open in ``signoff/pending``. Of the own checks, the hold-cell
share (9.53%) and flat timing (skew 0.921 ns, three SRAM leads, -0.012 ns
hold at the fast corner) fail and the other nine pass.
