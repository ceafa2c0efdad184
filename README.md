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

*The routed top of run top-signoff-25, release 1.0.1: six tiles along
the south edge, two SRAM columns of back-to-back pairs with the read
registers in the channels between them, the feeder strip along the north
edge and the empty northeast keep-out. Drawn by `flow/top/pictures.tcl`.*

## Release 1.0.1

Release 1.0.1 is the layout handed off. It is the layout of run
top-signoff-25: `make -j2 signoff SIGNOFF_FLAGS=--record` in a clean
clone of commit 7060556 at `/work/rel1`, on an empty build folder, with
an empty HOME and THREADS pinned at 8 (`runs/antenna_diodes.rst`,
section Release run). Both levels are signed off, and every own check of
`make signoff` passes. Commits after 7060556 change only documents, run
records and `signoff/pending`, so the release is rebuilt from any of them
in a checkout whose path is as long as `/work/rel1`.

```
SIGNOFF PASS djt_tile: 29 passed; not applicable: frozen, macros, levels, faults, record
SIGNOFF PASS edinara_djt: 31 passed; not applicable: frozen, rebuilt, record
FLAT PASS; CHECKS 0 failed (own checks, antenna_tile and antenna_top included)
SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults   (--release)
SIGNOFF PASS edinara_djt: 32 passed; not applicable: frozen, rebuilt   (--release)
```

- Each level's sign-off ran with `--record`, which writes the run's
  figures into `runs/signoff.csv` and leaves `record` not applicable. The
  tile's figures came out equal to those already recorded, with which
  its sign-off in run top-signoff-22 passed `record`. The top's
  figures are those of this run, and `signoff run --release` on the
  same build compares them (see below).
- The tile places an antenna diode on a site held beside each input pin
  and one beside each gate on the pin's net. The top places one beside
  each SRAM signal input but `A_CLK`. The strict antenna count of the
  merged GDS, which counts the metal and gates inside the tiles and SRAMs
  and a diode only from the metal that joins it, passes at both levels
  (`antenna_tile` worst metal ratio 201.7, `antenna_top` worst 203.3 on
  Metal4, none over the accepted 220).
- `make views` on the run's build passes every read-back (3,684 timing
  figures a corner within 10 ps of the routed block, antenna figures on
  all 1,840 signal pins).
- `signoff run --release` on the same build passes at both levels, with
  `record` compared against the recorded figures. Its DRC on the top
  left out the kit's extra rules, as signoff does for a release of over
  10,000 cells; the top's own sign-off in the run ran them and passed.

## Targets and results of release 1.0.1

Figures come from run top-signoff-25 (commit 7060556, started at 22:16
on 2026-12-28; the top's flow took 63 minutes from synthesis to GDS, and
the tile's 19). Sign-off figures are from the run's own sign-off at each
level, flat figures from `tests/timing/run.sh` in the same run, which
reads the platform's Liberty (revision 0.1.3) as the flow and sign-off
do. Records are in `runs/`, the table of runs is `runs/runs.rst`.

| target | specification | tile (`SIGNOFF PASS`) | top (`SIGNOFF PASS`) |
|---|---|---|---|
| core clock, slow corner | 120.24 MHz (8.316 ns) | setup +0.248 ns | setup +0.113 ns (sign-off), +0.113 ns flat across the hierarchy |
| AXI clock | 60.12 MHz, synchronous | -- | met in sign-off |
| hold, both corners | met | +0.225 ns slow, +0.045 ns fast | +0.060 ns slow, +0.034 ns fast (sign-off); +0.035 ns fast flat |
| scan shift | 25 MHz | 8 chains flushed on the routed netlist | 16 chains flushed on the routed netlist |
| throughput | a crossing every 3 cycles | 3.000 cycles per crossing (bench) | same run |
| latency, slot 2 to sector flag | constant, at most 16 cycles | 13, constant (bench) | same run |
| skew over every flop, flat | 0.6 ns | 0.242 ns in the tile | 0.569 ns slow over both clocks, 0.363 ns fast |
| insertion delay, flat | at most 4.6 ns | 1.51 ns in the tile | 3.860 ns |
| tile clock pins | within 0.1 ns | -- | 0.079 ns slow, 0.052 ns fast |
| SRAM clocks early | 0.4 to 0.6 ns | -- | 0.431 to 0.516 ns, all eight |
| abutment hold (five abutments) | met | -- | at least +0.298 ns (fast, flat) |
| port registers near the mean | 0.5 ns with macros | 0.163 ns | 0.236 ns slow, 0.135 ns fast |
| clock pin slew, typical | 150 ps | 64.5 ps | 43.4 ps |
| slew, capacitance, fanout | Liberty's limits | met | met at every corner (worst slew 0.398 of 0.595 ns on an SRAM data input, worst load 287.9 of 300 fF) |
| hold buffers | under 8% of cell area | 1.46% | 7.04% (2,078 cells) |
| tile utilization | 59% | 58.6% | -- |
| channels between tiles | at most 15 um | -- | 10.08 um |
| tile pins | east pin on the west pin's layer and track | 176 of 176 pairs | -- |
| input bus past the SRAM strip | no overflow | -- | 0 on every layer |
| static IR drop | 1.0% tile, 2.0% top | 0.097% on VDD, 0.079% on VSS | 0.19% on VDD, 0.20% on VSS, fed over the TopMetal2 pins |
| DRC, LVS | clean | clean, clean | clean, clean, with the tiles and SRAMs as black boxes |
| antennas | the kit's limit of 200 | clean in sign-off; strict count with input wires: worst 201.7, none over 220 | clean in sign-off; strict count of the merged GDS: 16 gates at or over 200, worst 203.3, none over 220 |
| cells | about 15,000 a tile, 12,000 at the top | 18,784 logic cells after synthesis, 24,590 placed | 9,908 after synthesis (including 14 macros), 2,078 hold cells and 2,241 ECO cells on the routed top |
| power, sustained workload (`test=workload`, `func`) | -- | 27.17 mW a tile at typical | typical: 238.7 mW in all, 26.0 mW clock, 20.9 mW sequential, 18.6 mW combinational, 173.2 mW in the SRAMs and tiles; slow (`make power-slow` on the run's build): 225.8 mW |
| function | bit-exact with the model | 12 bench runs pass; coverage 100% lines and branches; mutants 29 of 30 and 19 of 20 caught | bench and gate-level runs pass; coverage 99.9% lines, 99.7% branches; mutants 29 of 30 and 20 of 20 caught; the three survivors of both levels are the mutants that `make formal` proves equivalent (not rerun for run 25) |

The SRAM power rests on the kit's SRAM Liberty models, and each tile counts
with the power of its own sign-off run at the typical corner, so the macro
share is an estimate.

## Earlier builds

Release 1.0 (run top-signoff-20, commit d7a9d11) misses the antenna rule
at the tile and SRAM inputs when the metal and gates inside them are
counted, and its flat skew over both clocks was 0.622 ns. It is replaced
by release 1.0.1 and is recorded in `runs/release.rst`. Run
top-signoff-25 repeated run top-signoff-24 (commit c901aa7, whose flow
inputs equal commit 7060556's): the ECO, clock, hold-cell and flat
timing figures that run 24's record keeps are equal.

Detailed placement's `optimize_mirroring` step follows the length of the
checkout's path, a known fault of the installed OpenROAD, so a build
repeats only from paths of the same length on the same machine. Runs
top-signoff-22 to 25 ran from `/work/rel1`, a path as long as
`/work/main`.

## Status

Closed: the specification, interface, review and integration documents; the
RTL of both levels at full size, with four region units per tile (the count
nearest the cell estimate); the reference model and the testbench, whose
twelve runs pass with coverage and mutants in CI, including both resets
ending two to four core cycles apart and a frame in every cycle during
Level-1 traffic; equivalence proofs of the three surviving mutants; the tile
unit-count test; the four-state check after reset; both levels to GDS from
a clean build with `SIGNOFF PASS` at each (run top-signoff-25), the tile's
views committed in `views/` and held equal to the rebuilt ones by
signoff's `rebuilt` check; the top's clock subtrees, global route without
overflow, detailed route and an ECO on the routed database (clock trim
from the tile's own clock table in every round, SRAM input and driver
buffers, timing rounds on the extracted wires); the antenna diodes at the
tile and SRAM inputs with the strict antenna count passing on both GDS;
flat skew within 0.6 ns; the hand-off views of run top-signoff-25, passing every read-back; the clock
insertion, port budget, scan chain, pin and supply tables of the
integration notes from run top-signoff-25.

Open:

- The tile's diodes raised the load of its input pins at the slow corner
  from 5.4 fF to 22.3 fF at the median, and the top's repair after
  placement inserts about 1,100 more buffers for it, 986 of them driving
  tile inputs. The gate diodes stand up to 91 um from their gates, and
  their wire is part of that load.
- Flat skew over both clocks is 0.569 ns at slow, 0.031 ns inside the
  specification's 0.6 ns. The late end is set by the gated branches of
  the read registers, the readout buffer and the configuration registers
  (`runs/top_clock_late_end.rst`), which the tree builder balances
  without their gates' own delay of 0.5 ns.
- The clock pins of the tiles and SRAMs have no diode of their own.
- The strict antenna count accepts a metal ratio up to 220 against the
  kit's limit of 200, and 16 gates of the top lie between the two (worst
  203.3).
- The build repeats only from checkouts whose paths have the same length,
  on the same machine (detailed placement's mirroring step). A trial that
  left the step out gave one placement from two path lengths; the later
  stages were not tried that way.
- The SRAM input drivers and long-net repeaters are still placed by the
  ECO on the routed database, not at placement or after the tree, so the
  routed database arrives at -1.033 ns and the ECO adds 2,241 cells in
  its clock trim and four rounds.
- The tile clock pins spread 0.079 ns at slow after the ECO's rounds,
  against 0.1 ns. The rounds' incremental routing changes the wires of
  the tile trunk's branches, which the ECO does not hold fixed.
- Hold cells take 7.04% of the top's cell area (limit 8%).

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
