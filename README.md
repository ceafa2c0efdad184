# Edinara-DJT

Edinara-DJT is the delayed-jet tagger of a calorimeter Level-1 trigger ASIC: an
IHP SG13G2 hard macro clocked at 120.24 MHz that serves one 72-tower sector
(6 eta by 12 phi, four depth cells per tower). It takes 96 cells per cycle, three
slots per 40.08 MHz bunch crossing, corrects each cell's time for its channel
offset and time walk, classifies it as delayed or prompt, forms 3x3 jet-region
sums, and gives an 80-bit trigger word 13 cycles after a crossing's last slot.
Eight 512x64 SRAMs keep 512 crossings of tower counts and region flags for
readout on a Level-1 accept. The sector is cut into six identical hardened tiles
(`djt_tile`) in a row along the south edge, under the top level's feeders and
SRAM strip (`edinara_djt`). Configuration is AXI4-Lite.

![routed top](doc/images/top_routed.png)

*The routed top (run top-signoff-12, commit db07202): six tiles along the
south edge, two SRAM columns of back-to-back pairs with the read registers
in the channels between them, the feeder strip along the north edge and the
empty northeast keep-out. Drawn by `flow/top/pictures.tcl`.*

The design is **not signed off**: `djt_tile` has `SIGNOFF PASS`, and
`edinara_djt` misses setup by 0.021 ns on one endpoint in its latest run
(top-signoff-14, resumed from its global route), where slew, capacitance,
hold and clocks pass; see Latest run and Status.

## Targets and results

Figures come from run top-signoff-12: `make -j2 signoff` in a clean clone of
commit db07202 placed beside a copy of the locked limits, so that the lock
check compared them, with the tile's stages reused by content digest (their
inputs are unchanged since commit 6dde651). It ran 96 minutes end to end and
signed off the tile again (`SIGNOFF PASS djt_tile`). The top's figures were
recorded by a second `signoff run --record` on the same build. Tile layout
figures are those of run tile-signoff-e, which the tile's sign-off in run
top-signoff-12 reproduced. Records are in `runs/`, the table of runs is
`runs/runs.rst`.

| target | specification | tile (SIGNOFF PASS) | top (run top-signoff-12) |
|---|---|---|---|
| core clock, slow corner | 120.24 MHz (8.316 ns) | setup +0.237 ns | setup +0.075 ns (sign-off); +0.074 ns flat across the hierarchy |
| AXI clock | 60.12 MHz, synchronous | -- | met in sign-off |
| hold, both corners | met | +0.129 ns slow, +0.035 ns fast | +0.055 ns slow; -0.000134 ns fast on one endpoint (`cell_data[1518]`); flat +0.011 ns fast |
| scan shift | 25 MHz | 8 chains flushed on the routed netlist | 16 chains flushed on the routed netlist |
| throughput | a crossing every 3 cycles | 3.000 cycles per crossing (bench) | same run |
| latency, slot 2 to sector flag | constant, at most 16 cycles | 13, constant (bench) | same run |
| skew over every flop, flat | 0.6 ns | 0.266 ns in the tile | 0.527 ns slow, 0.279 ns fast |
| insertion delay, flat | at most 4.6 ns | 1.55 ns in the tile | 3.65 ns |
| tile clock pins | within 0.1 ns | -- | 0.043 ns slow |
| SRAM clocks early | 0.4 to 0.6 ns | -- | 0.419 to 0.548 ns, all eight |
| abutment hold (five abutments) | met | -- | at least +0.358 ns (fast, flat) |
| port registers near the mean | 0.5 ns with macros | 0.183 ns | 0.393 ns slow, 0.173 ns fast |
| clock pin slew, typical | 150 ps | met | 44.8 ps |
| slew, capacitance | Liberty's limits | met | 170 slew and 163 capacitance misses at the slow corner, on SRAM address and data inputs and repair buffers (none in the latest run) |
| hold buffers | under 8% of cell area | 0.99% | 4.44% (1,180 cells) |
| tile utilization | 59% | 57.6% | -- |
| channels between tiles | at most 15 um | -- | 10.08 um |
| tile pins | east pin on the west pin's layer and track | 176 of 176 pairs | -- |
| input bus past the SRAM strip | no overflow | -- | 0 on every layer |
| static IR drop | 1.0% tile, 2.0% top | 0.089% | 0.17% on VDD, 0.15% on VSS, fed over the TopMetal2 straps |
| DRC, LVS, antennas | clean | clean, clean, clean | clean, clean, clean (the SRAMs and tiles are checked as black boxes, the tiles in their own run; the tiles' inputs are protected by diodes that sign-off does not see) |
| cells | about 15,000 a tile, 12,000 at the top | 18,784 logic cells after synthesis, 23,564 placed | 9,908 after synthesis (including 14 macros), 22,298 placed, with 2,412 tile-edge antenna diodes and 1,180 hold cells |
| power, sustained workload (`test=workload`, `func`) | -- | 26.82 mW a tile at typical (its own run) | typical: 231.4 mW in all, 24.5 mW clock, 25.3 mW sequential, 10.5 mW combinational, 171.1 mW in the SRAMs and tiles; slow: 219.5 mW in all, 19.6 mW clock, 169.3 mW in the SRAMs and tiles (`make power-slow`) |
| function | bit-exact with the model | 12 bench runs pass | bench and gate-level runs pass; coverage 99.9% lines, 99.7% branches; mutants 29 of 30, 20 of 20; the three survivors proved equivalent (`make formal`) |

Flat timing figures in the table come from `tests/timing/run.sh` run again
on run top-signoff-12's layout after it was changed to read the platform's
Liberty, which the flow and sign-off read (revision 0.1.3). In run
top-signoff-12 itself it had read the kit's revision 0.1.4 and failed
(setup -0.100 ns, hold -0.044 ns; see `runs/top_closure.rst`).

The SRAM power rests on the kit's SRAM Liberty models, and each tile counts
with the power of its own sign-off run at the typical corner, so the macro
share is an estimate.

## Latest run

Run top-signoff-14 at commit 1f1f3f7 (`make -j2 signoff` in a clean clone)
stopped after its ECO on nets that the ECO had left without a global
route. Commit e2c6b51 mended that, and the run was resumed in the same
checkout from its global route, so that it is no clean run. The tile was
signed off again. Sign-off's slack, clocks and electrical checks and the
own checks were run on the resumed run's layout, and its full sign-off
gave 29 passed checks, failing slack, record and a stale pending row.

| figure | run top-signoff-12 | run top-signoff-14, resumed |
|---|---|---|
| setup, slow (sign-off) | +0.075 ns | -0.021 ns on one endpoint (`u_readout.beat[1]` to `ro_data[8]`): open |
| hold, fast (sign-off) | -0.000134 ns | +0.037 ns |
| slew and capacitance misses, slow | 170 and 163 | 0 and 0 |
| clocks (port registers, clock slew, SRAM leads) | pass | pass |
| flat setup slow, hold fast | +0.074 ns, +0.011 ns | -0.021 ns, +0.039 ns |
| flat skew slow / fast, tile pins | 0.527 / 0.279 ns, 0.043 ns | 0.552 / 0.296 ns, 0.058 ns |
| hold cells | 1,180 (4.44%) | 1,998 (7.07%) |
| own checks | all pass | all pass but flat timing (the setup path above) |

The ECO's third timing round repaired setup to a margin of 0 ns, and
routing its cells took 0.036 ns from that path. The ECO now keeps 0.04 ns
of setup margin; that change has not been run yet.

## Status

Closed: the specification, interface, review and integration documents; the
RTL of both levels at full size, with four region units per tile (the count
nearest the cell estimate); the reference model and the testbench, whose
twelve runs pass with coverage and mutants in CI, including both resets
ending two to four core cycles apart and a frame in every cycle during
Level-1 traffic; equivalence proofs of the three surviving mutants; the tile
unit-count test; the four-state check after reset; the tile with
`SIGNOFF PASS`, its scan simulation and its timing views, committed in
`views/` and held equal to the rebuilt ones by signoff's `rebuilt` check
(added after run top-signoff-12 and run alone on its build: 8 of 8 pass); the top through
its own clock subtrees, global route without overflow, detailed route, an
ECO on the routed database (clock trim routed on its own, SRAM input and
driver buffers, up to three timing rounds and a last slew round), and GDS;
the hand-off views, each read back (`make views`, run top-signoff-12); in
run top-signoff-12, every check of the top's sign-off but slack, electrical
and record (clocks, DRC, LVS, routing, antennas, IR, equivalence, RTL match,
gate-level bench, crossings, sdc, faults and mutants pass); in run
top-signoff-14, resumed, hold, slew, capacitance and clocks, the hold-cell
share (7.07%), scan, floorplan, TopMetal2 and launch-register checks; flat
timing's hold, skew, insertion, tile pins and abutments.

Open, each with its figure in `signoff/pending`:

- Setup misses by 0.021 ns at the slow corner on one endpoint in run
  top-signoff-14, resumed (`u_readout.beat[1]` to `u_readout.ro_data[8]`),
  in sign-off and in flat timing. The ECO now keeps 0.04 ns of setup
  margin, which has not been run.
- The top has not had a clean `make signoff` since run top-signoff-12:
  run top-signoff-13 stopped in its ECO and run top-signoff-14 on unrouted
  nets. The resumed run's full sign-off ended with 29 checks passed (DRC,
  LVS, IR, routing, antennas, clocks among them) and failed slack (the
  setup miss), electrical (only its stale pending row, since removed) and
  record.
- `runs/signoff.csv` holds run top-signoff-12's figures; the resumed run's
  cell area (476,670 um2 against 448,650) and excepted endpoints (7,564
  against 7,580) lie outside the record check's 2%, so record fails until
  a passing run is recorded.
- `signoff run --release` was run on the tile in run top-signoff-12's build
  and passed; it was not run on the top. Release 1.0 goes out from run
  top-signoff-12's routed database with the top not signed off.

RTL freeze: the RTL is frozen at commit a77cdc0 (2026-12-25). It last
changed in commit 5779470, and no RTL change has been made since.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (djt_tile), `top/` (edinara_djt), `common/` (wrappers of the clock gate, reset synchronizer, synchronizer bit and SRAM) |
| `tb/` | reference model and self-checking testbench (`djt_tb`) |
| `tests/` | own tests: `tile_units/` (tile at 4, 6 and 12 region units against the model), `xcheck/` (four-state Icarus run after reset), `floorplan/` (floorplan and scan targets), `scan/` (shift simulation through every chain), `layout/` (hold-buffer share, TopMetal2 spacing), `netlist/` (synchronous reset of the launch registers), `timing/` (flat timing, skew and insertion across the hierarchy), `formal/` (equivalence proofs of the surviving mutants), `faults/` (planted faults) |
| `views/` | the tile's LEF and Liberty at the slow, typical and fast corners, generated by `flow/tile/views.tcl` |
| `flow/tile/`, `flow/top/` | OpenROAD-flow-scripts configurations, constraints by mode and hook scripts |
| `signoff/` | sign-off configurations, the locked limits of the specification and the pending list |
| `doc/` | specification, interface, design review table and integration notes (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |
| `design.json`, `designs/` | sources, clocks, resets and bench of each level |

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
SymbiYosys with ABC (for `make formal` only), Python 3 and the IHP SG13G2 PDK
under `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks; the four-state check; the tile unit-count test; the tile through placement with its floorplan and scan check; signoff's early check on the placed tile and on the synthesized top |
| `make bench`, `make mutants` | signoff's function checks alone |
| `make tile-place`, `make tile-gds`, `make tile-views`, `make top-place`, `make top-route`, `make top-gds` | flow stages; a stage reruns when the content of its inputs changes |
| `make formal` | SymbiYosys proofs that the three surviving mutants are equivalent under the stimulus that the specification allows; `tests/formal/run.sh --fault` shows each proof failing once its assumption is dropped (outside CI) |
| `make views` | the block's hand-off views from the routed top (GDS, LEF abstract, Liberty at three corners, netlist with and without supply pins, SPEF at three corners, SDC of each mode) into `build/views/`, each read back by its consumer |
| `make doc-pins RUN=name` | the pin and supply tables of the integration notes, from the routed top, naming the run |
| `make power-slow` | signoff's power check at the slow corner (sign-off judges the typical one) |
| `make -j2 signoff` | every level from a clean checkout to GDS (the top's ECO stage included), `signoff` at both levels, and the project's own checks: four-state check, tile unit counts, scan shift simulation at both levels, floorplan checks, hold-buffer share, TopMetal2 spacing, launch-register resets and flat timing across the hierarchy; the tile is signed off while the top is built |

`.ci/run` runs `make ci` on every landing. `build/` holds every result and is
never committed.
