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

*The routed top of run top-signoff-24 (commit c901aa7, the current
flow): six tiles along the south edge, two SRAM columns of back-to-back
pairs with the read registers in the channels between them, the feeder
strip along the north edge and the empty northeast keep-out. Drawn by
`flow/top/pictures.tcl`.*

## Release 1.0

Release 1.0 is the layout handed off today. It is the layout of run
top-signoff-20, `make -j2 signoff` in a clean clone of commit d7a9d11,
placed beside a copy of the locked limits, on an empty build folder, with
an empty HOME and THREADS pinned at 8 (`runs/release.rst`). Later commits
change the clock trim, the ECO's rounds, the antenna diodes and the top's
routing settings, so release 1.0 is rebuilt from commit d7a9d11.

- `djt_tile`: `SIGNOFF PASS`, with and without the release bars.
- `edinara_djt`: `SIGNOFF PASS edinara_djt: 32 passed; not applicable:
  frozen, rebuilt` in the run's own sign-off. Its figures in
  `runs/signoff.csv` come from a recording run on the same build, whose
  DRC was killed for lack of memory and whose other 30 checks passed.
  `signoff run --release` was not run on the top.
- Own checks: every one passes except `flat_timing`. The skew over the
  flops of both clocks at the slow corner is 0.622 ns against the
  specification's 0.6 ns. **Release 1.0 misses this target** (`flat_timing`
  in `signoff/pending`).
- `make views` on the run's build passes every read-back.
- **Release 1.0 misses the antenna rule.** Its tiles have no diode that
  the metal at their input pins joins, and its SRAM inputs have none.
  Sign-off's antenna check passes on it, since that check sees no gate or
  wire inside a tile or SRAM. The strict count of the merged GDS
  (`antenna_top`) was not run on release 1.0. On the layout of commit
  2b302b1, which has the same diodes, it found 16 nets over the kit's
  limit of 200, worst 2224 on Metal2 at `u_tile0/cell_in[85]`; that figure
  was measured outside this project's runs.

## Build of the current flow

The current flow places an antenna diode on a site held beside each tile
input pin and one beside each gate on the pin's net, and a diode beside
each SRAM signal input but `A_CLK` (`runs/antenna_diodes.rst`). Its top
has been built to GDS from a clean checkout (run top-signoff-24) but not
yet signed off, and `antenna_top` stays in `signoff/pending`.

- `djt_tile`: `SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen,
  macros, levels, faults` in run top-signoff-22 (commit 3df1518, clean
  clone, empty build folder). Every routed database and view equals run
  tile-antenna-c's, whose strict antenna count with a 2,500 um wire on
  each input passes (worst metal ratio 201.7, at most 220 accepted).
- `edinara_djt`: runs top-signoff-22 and 23 stopped in the clock tree and
  global route stages on congestion in the read channel of the east SRAM
  column, after the tile's diodes raised the load of its input pins and
  with it the repair buffers at the top. The measuring route of the clock
  tree no longer stops on congestion (commit 88a1657), and Metal5 holds
  back 10% of its tracks instead of 15% (commit c901aa7).
- Run top-signoff-24 (commit c901aa7, clean clone, empty build folder)
  built both levels to GDS, the top in 91 minutes with an ECO of four
  rounds. Every own check of `make signoff` passes on it: flat timing
  (setup +0.113 ns at slow, hold +0.035 ns at fast, skew over both clocks
  0.569 ns, tile clock pins within 0.079 ns), hold cells at 7.04% of the
  top's cell area, scan, floorplan, TopMetal2 and reset checks, and the
  tile's strict antenna count. The strict count of the top's merged GDS
  (`antenna_top`) passes: 16 gates at or over 200, none over 220, worst
  metal ratio 203.3 on Metal4. The top's sign-off was
  stopped at its start for want of session time, so the top of the
  current flow has no sign-off verdict yet, and `make views` was not run
  on it.

## Targets and results of release 1.0

Figures come from run top-signoff-20 (commit d7a9d11, started at 20:04 on
2026-12-26; the flow reached the top's GDS at 01:20 on 2026-12-27, after
5 h 16 min, 3 h 11 min of it in the top's routing stage), its top's
figures recorded by `signoff run --record` on its build. The tile's figures equal run tile-signoff-e's, the tile of release 1.0.
Records are in `runs/`, the table of runs is `runs/runs.rst`.

| target | specification | tile (SIGNOFF PASS) | top (run top-signoff-20) |
|---|---|---|---|
| core clock, slow corner | 120.24 MHz (8.316 ns) | setup +0.237 ns | setup +0.120 ns (sign-off), +0.120 ns flat across the hierarchy |
| AXI clock | 60.12 MHz, synchronous | -- | met in sign-off |
| hold, both corners | met | +0.129 ns slow, +0.035 ns fast | +0.062 ns slow, +0.035 ns fast (sign-off); +0.039 ns fast flat |
| scan shift | 25 MHz | 8 chains flushed on the routed netlist | 16 chains flushed on the routed netlist |
| throughput | a crossing every 3 cycles | 3.000 cycles per crossing (bench) | same run |
| latency, slot 2 to sector flag | constant, at most 16 cycles | 13, constant (bench) | same run |
| skew over every flop, flat | 0.6 ns | 0.266 ns in the tile | **missed**: 0.622 ns slow over both clocks (0.594 ns over `clk`), 0.325 ns fast |
| insertion delay, flat | at most 4.6 ns | 1.55 ns in the tile | 3.705 ns |
| tile clock pins | within 0.1 ns | -- | 0.080 ns slow, 0.061 ns fast |
| SRAM clocks early | 0.4 to 0.6 ns | -- | 0.411 to 0.535 ns, all eight |
| abutment hold (five abutments) | met | -- | at least +0.348 ns (fast, flat) |
| port registers near the mean | 0.5 ns with macros | 0.183 ns | 0.407 ns slow, 0.191 ns fast |
| clock pin slew, typical | 150 ps | met | 43.2 ps |
| slew, capacitance, fanout | Liberty's limits | met | met at every corner (worst slew 0.399 of 0.595 ns on an SRAM address input, worst load 291 of 300 fF) |
| hold buffers | under 8% of cell area | 0.99% | 5.72% (1,594 cells) |
| tile utilization | 59% | 57.6% | -- |
| channels between tiles | at most 15 um | -- | 10.08 um |
| tile pins | east pin on the west pin's layer and track | 176 of 176 pairs | -- |
| input bus past the SRAM strip | no overflow | -- | 0 on every layer |
| static IR drop | 1.0% tile, 2.0% top | 0.089% | 0.17% on VDD, 0.15% on VSS, fed over the TopMetal2 straps |
| DRC, LVS, antennas | clean | clean, clean, clean | clean, clean, clean in the run's own sign-off, which checks the SRAMs and tiles as black boxes; **antennas not clean** when the macros' metal and gates are counted (see Release 1.0) |
| cells | about 15,000 a tile, 12,000 at the top | 18,784 logic cells after synthesis, 23,564 placed | 9,908 after synthesis (including 14 macros), 1,594 hold cells and 1,505 ECO cells on the routed top |
| power, sustained workload (`test=workload`, `func`) | -- | 26.82 mW a tile at typical (its own run) | typical: 232.8 mW in all, 24.6 mW clock, 25.2 mW sequential, 12.0 mW combinational, 171.1 mW in the SRAMs and tiles; slow (`make power-slow` on the run's build): 220.74 mW |
| function | bit-exact with the model | 12 bench runs pass | bench and gate-level runs pass; coverage 99.9% lines, 99.7% branches; mutants 29 of 30, 20 of 20; the three survivors proved equivalent (`make formal`) |

Flat timing figures come from `tests/timing/run.sh` in run
top-signoff-20, which reads the platform's Liberty (revision 0.1.3) as the
flow and sign-off do.

The SRAM power rests on the kit's SRAM Liberty models, and each tile counts
with the power of its own sign-off run at the typical corner, so the macro
share is an estimate.

## Earlier builds

Runs top-signoff-17 to 21 are recorded in `runs/release.rst`. Detailed
placement's `optimize_mirroring` step follows the length of the
checkout's path, a known fault of the installed OpenROAD, so a build
repeats only from paths of the same length on the same machine. Run
top-signoff-22's tile repeated run tile-antenna-c's from `/work/rel1`,
a path as long as `/work/main`.

```
SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults   (run top-signoff-20, and --release)
SIGNOFF PASS edinara_djt: 32 passed; not applicable: frozen, rebuilt   (run top-signoff-20's own, 03:31 on 2026-12-27)
flat_timing FAIL: skew_all_clocks 0.622 ns at slow (at most 0.6); every other own check PASS   (run top-signoff-20)
SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults   (run top-signoff-22, commit 3df1518)
```

## Status

Closed: the specification, interface, review and integration documents; the
RTL of both levels at full size, with four region units per tile (the count
nearest the cell estimate); the reference model and the testbench, whose
twelve runs pass with coverage and mutants in CI, including both resets
ending two to four core cycles apart and a frame in every cycle during
Level-1 traffic; equivalence proofs of the three surviving mutants; the tile
unit-count test; the four-state check after reset; the tile with
`SIGNOFF PASS` from a clean build, `signoff run --release` on it, its scan
simulation and its timing views, committed in `views/` and held equal to
the rebuilt ones by signoff's `rebuilt` check; the top from a clean build
through its own clock subtrees, global route without overflow, detailed
route, an ECO on the routed database (clock trim from the tile's own clock
table in every round, SRAM input and driver buffers, timing rounds on the
extracted wires) and GDS; the top with `SIGNOFF PASS` in run top-signoff-20's own sign-off, and its figures recorded in `runs/signoff.csv` by a recording run on the same build (whose DRC was killed for memory); the hand-off views written from the
flat block, with antenna figures on every pin, passing every read-back on
run top-signoff-20's build; the clock insertion, port budget, scan chain,
pin and supply tables of the integration notes from run top-signoff-20.

Open:

- Antennas of the top (`antenna_top` in `signoff/pending`): the clean
  build of the current flow (run top-signoff-24) passes the strict count
  of its merged GDS (worst 203.3), but its sign-off did not end, and
  `make views` was not run on it. The row stays until a signed-off build
  replaces release 1.0. Its build folder is `/var/cache/djt-rel12-build` on the
  build machine, outside the repository. The trial top of run
  top-antenna-trial, which is not a build of any commit, passes the
  strict count (worst 201.7).
- The tile's diodes raised the load of its input pins at the slow corner
  from 5.4 fF to 22.3 fF at the median, and the top's repair after
  placement inserts about 1,100 more buffers for it, 986 of them driving
  tile inputs. The gate diodes stand up to 91 um from their gates, and
  their wire is part of that load.
- Flat skew over every flop: 0.622 ns at slow in release 1.0 (run
  top-signoff-20) and 0.604 ns in run top-signoff-21, against 0.6 ns
  (`flat_timing` fails; `signoff/pending`). The trim's at-least rule
  (commit 690528a) has been tried only on a copy of run 21's routed
  database, where flat timing gave 0.572 ns and every other figure but
  the tile pins passed, and on the trial top of run top-antenna-trial,
  where flat timing passed every figure (0.562 ns over both clocks, tile
  pins within 0.060 ns) but which is not a clean build. The late end is set by the gated branches of the
  read registers, the readout buffer and the configuration registers
  (`runs/top_clock_late_end.rst`), which the tree builder balances without
  their gates' own delay of 0.5 ns.
- The six tile clock pins spanned 0.105 ns at slow in run top-signoff-21
  (0.080 ns in run 20) after the ECO's rounds; adjacent pins stay within
  0.065 ns. The rounds' incremental routing changed the wires of the tile
  trunk's branches (up to 16 fF on a branch net), which the ECO does not
  hold fixed. A trial that delayed the early tiles' leaf buffers
  overshot (0.164 ns); it is not in the flow.
- `signoff run --release` on the top has not been run on any layout, and
  a top sign-off takes about two hours (DRC alone 7,241 s in run 20).
- The build repeats only from checkouts whose paths have the same length,
  on the same machine (detailed placement's mirroring step). A trial that
  left the step out gave one placement from two path lengths; the later
  stages were not tried that way.
- The SRAM input drivers and long-net repeaters are still placed by the
  ECO on the routed database (271 SRAM inputs and 61 long nets in its first
  round), not at placement or after the tree, so the routed database
  arrives at -2.886 ns and the ECO takes about two and a half hours.
- Each ECO round of run top-signoff-21 routed four times, because the
  antenna loop's `repair_antennas` returned true with no violation found.
  The loop now asks `check_antennas` instead; only the trial top of run
  top-antenna-trial has used it (four rounds, 54 minutes of routing stage
  with the detailed route).

RTL freeze: the RTL is frozen at commit a77cdc0 (2026-12-25). It last
changed in commit 5779470, and no RTL change has been made since.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (djt_tile), `top/` (edinara_djt), `common/` (wrappers of the clock gate, reset synchronizer, synchronizer bit and SRAM) |
| `tb/` | reference model and self-checking testbench (`djt_tb`) |
| `tests/` | own tests: `tile_units/` (tile at 4, 6 and 12 region units against the model), `xcheck/` (four-state Icarus run after reset), `floorplan/` (floorplan and scan targets), `scan/` (shift simulation through every chain), `layout/` (hold-buffer share, TopMetal2 spacing, strict antenna count on the merged GDS, with wires on the tile's inputs), `netlist/` (synchronous reset of the launch registers), `timing/` (flat timing, skew and insertion across the hierarchy), `formal/` (equivalence proofs of the surviving mutants), `faults/` (planted faults) |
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
| `make xcheck`, `make tile-units` | the four-state check after reset; the tile at 4, 6 and 12 region units against the model |
| `make early` | signoff's early check on the placed tile, the tile's views and the synthesized top |
| `make tile-place`, `make tile-gds`, `make tile-views`, `make top-synth`, `make top-floorplan`, `make top-place`, `make top-route`, `make top-gds` | flow stages; a stage reruns when the content of its inputs changes |
| `make formal` | SymbiYosys proofs that the three surviving mutants are equivalent under the stimulus that the specification allows; `tests/formal/run.sh --fault` shows each proof failing once its assumption is dropped (outside CI) |
| `make views` | the block's hand-off views from the routed top (GDS, LEF abstract, Liberty at three corners, netlist with and without supply pins, SPEF at three corners, SDC of each mode) into `build/views/`, each read back by its consumer |
| `make doc-pins RUN=name` | the pin and supply tables of the integration notes, from the routed top, naming the run |
| `make doc-tables RUN=name` | the clock insertion, port budget and scan chain tables of the integration notes, from `make views`, the scan check and the top's sign-off, naming the run |
| `make power-slow` | signoff's power check at the slow corner (sign-off judges the typical one) |
| `make -j2 signoff` | every level from a clean checkout to GDS (the top's ECO stage included), `signoff` at both levels, and the project's own checks: four-state check, tile unit counts, scan shift simulation at both levels, floorplan checks, hold-buffer share, TopMetal2 spacing, launch-register resets and flat timing across the hierarchy, and after the top's sign-off the strict antenna count on both GDS; the tile is signed off while the top is built |
| `make -j2 signoff SIGNOFF_FLAGS=--release` | the same, with signoff's release bars at both levels |

`.ci/run` runs `make ci` on every landing. `build/` holds every result and is
never committed.
