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

*The routed top (run top-signoff-17, commit b2ba238): six tiles along the
south edge, two SRAM columns of back-to-back pairs with the read registers
in the channels between them, the feeder strip along the north edge and the
empty northeast keep-out. Drawn by `flow/top/pictures.tcl`.*

Both levels are signed off. Run top-signoff-18, `make -j2 signoff` in a
clean clone of commit 6ba864f, gave `SIGNOFF PASS` for `djt_tile` and
`edinara_djt`, and every own check passed. It reused every flow stage of
run top-signoff-17 by content digest, so its figures are those of run
top-signoff-17's layout (see Closing runs).

## Targets and results

Figures come from run top-signoff-17: `make -j2 signoff THREADS=8` in a
clean clone of commit b2ba238 placed beside a copy of the locked limits,
so that the lock check compared them, with the tile's stages reused by
content digest (their inputs are unchanged since commit 6dde651). Its flow
took 98 minutes. The tile's figures are those of run tile-signoff-e, which
the tile's sign-off in run top-signoff-17 reproduced. The top's figures
were recorded by `signoff run --record` on the same build. Records are in
`runs/`, the table of runs is `runs/runs.rst`.

| target | specification | tile (SIGNOFF PASS) | top (run top-signoff-17) |
|---|---|---|---|
| core clock, slow corner | 120.24 MHz (8.316 ns) | setup +0.237 ns | setup +0.187 ns (sign-off and flat across the hierarchy) |
| AXI clock | 60.12 MHz, synchronous | -- | met in sign-off |
| hold, both corners | met | +0.129 ns slow, +0.035 ns fast | +0.159 ns slow, +0.042 ns fast (sign-off); +0.039 ns fast flat |
| scan shift | 25 MHz | 8 chains flushed on the routed netlist | 16 chains flushed on the routed netlist |
| throughput | a crossing every 3 cycles | 3.000 cycles per crossing (bench) | same run |
| latency, slot 2 to sector flag | constant, at most 16 cycles | 13, constant (bench) | same run |
| skew over every flop, flat | 0.6 ns | 0.266 ns in the tile | 0.552 ns slow, 0.296 ns fast |
| insertion delay, flat | at most 4.6 ns | 1.55 ns in the tile | 3.64 ns |
| tile clock pins | within 0.1 ns | -- | 0.058 ns slow, 0.047 ns fast |
| SRAM clocks early | 0.4 to 0.6 ns | -- | 0.453 to 0.557 ns, all eight |
| abutment hold (five abutments) | met | -- | at least +0.344 ns (fast, flat) |
| port registers near the mean | 0.5 ns with macros | 0.183 ns | 0.407 ns slow, 0.193 ns fast |
| clock pin slew, typical | 150 ps | met | 45.2 ps |
| slew, capacitance, fanout | Liberty's limits | met | met at every corner (worst slew 0.396 of 0.595 ns on an SRAM data input, worst load 297 of 300 fF) |
| hold buffers | under 8% of cell area | 0.99% | 7.11% (2,012 cells) |
| tile utilization | 59% | 57.6% | -- |
| channels between tiles | at most 15 um | -- | 10.08 um |
| tile pins | east pin on the west pin's layer and track | 176 of 176 pairs | -- |
| input bus past the SRAM strip | no overflow | -- | 0 on every layer |
| static IR drop | 1.0% tile, 2.0% top | 0.089% | 0.20% on VDD, 0.16% on VSS, fed over the TopMetal2 straps |
| DRC, LVS, antennas | clean | clean, clean, clean | clean, clean, clean (the SRAMs and tiles are checked as black boxes, the tiles in their own run; the tiles' inputs are protected by diodes that sign-off does not see) |
| cells | about 15,000 a tile, 12,000 at the top | 18,784 logic cells after synthesis, 23,564 placed | 9,908 after synthesis (including 14 macros), 23,734 placed, with 2,012 hold cells |
| power, sustained workload (`test=workload`, `func`) | -- | 26.82 mW a tile at typical (its own run) | typical: 233.3 mW in all, 24.4 mW clock, 25.3 mW sequential, 12.4 mW combinational, 171.1 mW in the SRAMs and tiles; slow (run top-signoff-12, `make power-slow`): 219.5 mW |
| function | bit-exact with the model | 12 bench runs pass | bench and gate-level runs pass; coverage 99.9% lines, 99.7% branches; mutants 29 of 30, 20 of 20; the three survivors proved equivalent (`make formal`) |

Flat timing figures come from `tests/timing/run.sh` in run
top-signoff-17, which reads the platform's Liberty (revision 0.1.3) as the
flow and sign-off do.

The SRAM power rests on the kit's SRAM Liberty models, and each tile counts
with the power of its own sign-off run at the typical corner, so the macro
share is an estimate.

## Closing runs

Run top-signoff-17 built every level from a clean clone of commit
b2ba238 beside a copy of the locked limits, with the tile's stages reused
by content digest. The ECO repaired five rounds on the extracted wires
and stopped at a sixth that changed nothing (`runs/top_closure.rst`). The
tile was signed off and every own check passed, but the top's sign-off
failed on its bookkeeping:

```
SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults
SIGNOFF FAIL edinara_djt (not signed off): 30 passed; failed: slack; open: record; not applicable: frozen, rebuilt
```

Every slack item passed (setup +0.187 ns). Slack failed on the pending
row of the previous run's setup miss, which sign-off rejects once the item
passes, and record compared with run top-signoff-12's figures. The top's
figures were then recorded on the same build (`signoff run --record`,
`SIGNOFF PASS edinara_djt: 31 passed` with record not compared), and
commit 6ba864f holds them with the pending list emptied.

Run top-signoff-18 ran `make -j2 signoff THREADS=8` in a clean clone of
commit 6ba864f beside a copy of the locked limits, on a build folder that
held run top-signoff-17's stages. No input of the flow differs between
the two commits, so every stage was found current by content digest (the
tile's timing views were written again and came out equal), and the run
signed off both levels and ran every own check on that layout in 70
minutes:

```
SIGNOFF PASS djt_tile: 30 passed; not applicable: frozen, macros, levels, faults
SIGNOFF PASS edinara_djt: 32 passed; not applicable: frozen, rebuilt
xcheck, tile_units, scan_tile, scan_top, floorplan_tile, floorplan_top, hold_buffers_tile,
hold_buffers_top, topmetal2_spacing, launch_resets, flat_timing: PASS
```


## Status

Closed: the specification, interface, review and integration documents; the
RTL of both levels at full size, with four region units per tile (the count
nearest the cell estimate); the reference model and the testbench, whose
twelve runs pass with coverage and mutants in CI, including both resets
ending two to four core cycles apart and a frame in every cycle during
Level-1 traffic; equivalence proofs of the three surviving mutants; the tile
unit-count test; the four-state check after reset; the tile with
`SIGNOFF PASS`, its scan simulation and its timing views, committed in
`views/` and held equal to the rebuilt ones by signoff's `rebuilt` check;
the top through its own clock subtrees, global route without overflow,
detailed route, an ECO on the routed database (clock trim routed on its
own, SRAM input and driver buffers, timing rounds on the extracted wires
until one changes nothing) and GDS; the top with `SIGNOFF PASS` (run
top-signoff-18) and its figures recorded in `runs/signoff.csv`; the
release bars (`signoff run --release`) on run top-signoff-17's build at
commit 88b0fab, `SIGNOFF PASS edinara_djt: 32 passed`, and on the tile in
run top-signoff-12's build; every own check in runs top-signoff-17 and 18.

Open:

- `make views` fails one read-back on run top-signoff-17's layout. The
  fast timing model gives the latest falling-edge insertion of `clk` as
  0.828 ns against the block's 1.490 ns, because `write_timing_model`
  leaves out the 0.662 ns inside the tile whose pin sets that figure. The
  other views pass their read-backs (integration notes, Hand-off views).
- The clock insertion, port budget and scan chain tables of the
  integration notes still give run top-signoff-12's figures.
- The ECO does more than mend the last misses. The clock trim delays the
  feeder leaves and with them the port budgets' reference register, so
  829 of the ECO's hold cells go on the cell inputs (1,471 there in all).
  The hold-cell share is 7.11% against the 8% bound, and the ECO takes
  about 54 minutes.
- The slow-corner power (`make power-slow`) was last run on run
  top-signoff-12.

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
| `make xcheck`, `make tile-units` | the four-state check after reset; the tile at 4, 6 and 12 region units against the model |
| `make early` | signoff's early check on the placed tile, the tile's views and the synthesized top |
| `make tile-place`, `make tile-gds`, `make tile-views`, `make top-synth`, `make top-floorplan`, `make top-place`, `make top-route`, `make top-gds` | flow stages; a stage reruns when the content of its inputs changes |
| `make formal` | SymbiYosys proofs that the three surviving mutants are equivalent under the stimulus that the specification allows; `tests/formal/run.sh --fault` shows each proof failing once its assumption is dropped (outside CI) |
| `make views` | the block's hand-off views from the routed top (GDS, LEF abstract, Liberty at three corners, netlist with and without supply pins, SPEF at three corners, SDC of each mode) into `build/views/`, each read back by its consumer |
| `make doc-pins RUN=name` | the pin and supply tables of the integration notes, from the routed top, naming the run |
| `make doc-tables RUN=name` | the clock insertion, port budget and scan chain tables of the integration notes, from `make views`, the scan check and the top's sign-off, naming the run |
| `make power-slow` | signoff's power check at the slow corner (sign-off judges the typical one) |
| `make -j2 signoff` | every level from a clean checkout to GDS (the top's ECO stage included), `signoff` at both levels, and the project's own checks: four-state check, tile unit counts, scan shift simulation at both levels, floorplan checks, hold-buffer share, TopMetal2 spacing, launch-register resets and flat timing across the hierarchy; the tile is signed off while the top is built |

`.ci/run` runs `make ci` on every landing. `build/` holds every result and is
never committed.
