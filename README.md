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

*The routed top (run top-signoff-8, commit a77cdc0): six tiles along the
south edge, two SRAM columns of back-to-back pairs with the read registers
in the channels between them, the feeder strip along the north edge and the
empty northeast keep-out. Drawn by `flow/top/pictures.tcl`.*

The design is **not signed off**; see Status.

## Targets and results

Tile figures come from run tile-signoff-e (the tile built from a clean
checkout at commit 6dde651, signed off with `--record`) and were reproduced
by the tile sign-off inside run top-signoff-8. Top figures come from run
top-signoff-8: `make -j2 signoff` in a clean checkout of commit a77cdc0,
with the tile's stages reused by content digest from the same build folder
(their inputs are unchanged since 6dde651). Function figures come from the
CI run of commit a77cdc0. Records are in `runs/`, the table of runs is
`runs/runs.rst`.

| target | specification | tile (run tile-signoff-e, SIGNOFF PASS) | top (run top-signoff-8) |
|---|---|---|---|
| core clock, slow corner | 120.24 MHz (8.316 ns) | setup +0.237 ns | setup +0.243 ns |
| AXI clock | 60.12 MHz, synchronous | -- | met in sign-off |
| hold, both corners | met | +0.129 ns slow, +0.035 ns fast | +0.018 ns (fast, sign-off); flat across the hierarchy -0.012 ns fast, open |
| scan shift | 25 MHz | 8 chains flushed on the routed netlist | 16 chains flushed on the routed netlist |
| throughput | a crossing every 3 cycles | 3.000 cycles per crossing (bench) | same run |
| latency, slot 2 to sector flag | constant, at most 16 cycles | 13, constant (bench) | same run |
| skew over every flop, flat | 0.6 ns | 0.266 ns in the tile | 0.921 ns slow, 0.579 ns fast: open |
| insertion delay, flat | at most 4.6 ns | 1.55 ns in the tile | 3.87 ns |
| tile clock pins | within 0.1 ns | -- | 0.076 ns slow, 0.054 ns fast |
| SRAM clocks early | 0.4 to 0.6 ns | -- | five of eight in range; 0.398, 0.770, 0.732 ns: open |
| abutment hold (five abutments) | met | -- | at least +0.316 ns (fast, flat) |
| port registers near the mean | 0.5 ns with macros | 0.183 ns | ten trigger-word registers at 0.597 ns: open |
| slew, capacitance | Liberty's limits | met | 1,131 slew and 718 capacitance misses on the bus to the tiles: open |
| hold buffers | under 8% of cell area | 0.99% | 9.53%: open |
| tile utilization | 59% | 57.6% | -- |
| channels between tiles | at most 15 um | -- | 10.08 um |
| tile pins | east pin on the west pin's layer and track | 176 of 176 pairs | -- |
| input bus past the SRAM strip | no overflow | -- | 0 on every layer |
| static IR drop | 1.0% tile, 2.0% top | 0.089% | 0.19% on VDD, 0.26% on VSS, fed over the TopMetal2 straps |
| DRC, LVS, antennas | clean | clean, clean, clean | clean, clean, clean (the SRAMs and tiles are checked as black boxes, the tiles in their own run; the tiles' inputs are protected by diodes that sign-off does not see) |
| cells | about 15,000 a tile, 12,000 at the top | 18,784 logic cells after synthesis, 23,564 placed | 9,908 after synthesis (including 14 macros), 22,883 placed with 2,412 tile-edge antenna diodes and 2,577 hold cells |
| function | bit-exact with the model | 12 bench runs pass; coverage 100% of lines and branches; mutants 29 of 30, 19 of 20 | bench and gate-level runs pass; coverage 99.9% lines, 99.7% branches; mutants 29 of 30, 20 of 20 |

## Status

The design is **not signed off**. `djt_tile` has `SIGNOFF PASS`;
`edinara_djt` does not.

Closed: the specification, interface, review and integration documents; the
RTL of both levels at full size, with four region units per tile (the count
nearest the cell estimate); the reference model and the testbench, whose
twelve runs pass with coverage (99.9% of lines, 99.7% of branches) and
mutants in CI; the tile unit-count test; the four-state check after reset;
the tile derived again for 59% and routed at 57.6%, with `SIGNOFF PASS`,
its scan simulation and its timing views, one corner a session; the top
through clock tree, global route without overflow, detailed route, an ECO
stage on the routed database and GDS; the top's scan shift simulation; the
flat timing check across the hierarchy; `make -j2 signoff` from a clean
checkout through both flows, the tile's sign-off, the own checks and the
top's sign-off, end to end in 131 minutes (run top-signoff-8). Its
verdicts: `SIGNOFF PASS djt_tile`; `SIGNOFF FAIL edinara_djt` with 27
checks passed (DRC, LVS, routing, antennas, IR, equivalence, RTL match,
gate-level bench, crossings, sdc, faults, mutants among them), failed
slack, electrical and record, and clocks open. The slack failure is only
the stale pending row for hold, which no longer fails (hold +0.018 ns at
the fast corner, setup +0.243 ns at the slow one) and is now removed. Own
checks: hold-buffer share and flat timing fail, the other nine pass.

Open, each with its figure in `signoff/pending`:

- Slew and capacitance on the long nets from the feeder strip to the tiles
  and on some SRAM data inputs (1,131 and 718 misses at the slow corner).
  Sizing them at global route congested the incremental route; buffering
  the feeder outputs inside the feeder strip is the next attempt.
- Clock: ten trigger-word registers lie 0.597 ns from the mean arrival of
  the port registers (limit 0.5 ns), one of their clock pins has 269 ps of
  slew at the typical corner (limit 150 ps), and the flat skew over all
  flops is 0.921 ns at the slow corner (limit 0.6 ns). The tree's balance,
  made on estimated wires and corrected once against globally routed clock
  wires, still moves by 0.1 to 0.4 ns after routing.
- Hold cells take 9.53% of the top's cell area (limit 8%), about 1,650 of
  them on the `cell_data` inputs, whose hold takes the OCV of the 3 ns
  tree; an early branch for the feeder strip is not built.
- Three of the eight SRAM clocks are outside 0.4 to 0.6 ns ahead of their
  registers, and flat timing finds -0.012 ns of hold at the fast corner
  (the path has not been read yet).
- The top's sign-off figures are not recorded in `runs/signoff.csv` yet.
- The ECO stage adds hold cells after routing (449 in run top-signoff-8),
  and its own fast-corner hold figure came out 35 ps above sign-off's in
  run top-route-6.
- Mutant survivors, each shown equivalent under the stimulus that the
  specification allows (SymbiYosys proofs run outside the repository): the
  second stage of the AXI-side core-ready synchronizer without reset (no
  legal reset length shows it), and in the tile an inverted early-group flag
  register of region 3 and the bank-select load condition stuck at 1, which
  need two slot-2 codes in a row on `slot_in`, a sequence the feeder never
  sends.
- Reads of the Level-1 buffer starve while a frame arrives in every cycle;
  this is documented, not fixed.
- In the clean checkout under `/var/cache` the `lock` check had no copy of
  the locked limits beside the project and reported N/A; CI on the landed
  checkout compares them.

RTL freeze: the RTL is frozen at commit a77cdc0 (2026-12-25), the commit
of run top-signoff-8. It last changed in commit 5779470, and no RTL change
has been made since; any later change will name the run that calls for it.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (djt_tile), `top/` (edinara_djt), `common/` (wrappers of the clock gate, reset synchronizer, synchronizer bit and SRAM) |
| `tb/` | reference model and self-checking testbench (`djt_tb`) |
| `tests/` | own tests: `tile_units/` (tile at 4, 6 and 12 region units against the model), `xcheck/` (four-state Icarus run after reset), `floorplan/` (floorplan and scan targets), `scan/` (shift simulation through every chain), `layout/` (hold-buffer share, TopMetal2 spacing), `netlist/` (synchronous reset of the launch registers), `timing/` (flat timing, skew and insertion across the hierarchy), `faults/` (planted faults) |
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
Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks; the four-state check; the tile unit-count test; the tile through placement with its floorplan and scan check; signoff's early check on the placed tile and on the synthesized top |
| `make bench`, `make mutants` | signoff's function checks alone |
| `make tile-place`, `make tile-gds`, `make tile-views`, `make top-place`, `make top-route`, `make top-gds` | flow stages; a stage reruns when the content of its inputs changes |
| `make -j2 signoff` | every level from a clean checkout to GDS (the top's ECO stage included), `signoff` at both levels, and the project's own checks: four-state check, tile unit counts, scan shift simulation at both levels, floorplan checks, hold-buffer share, TopMetal2 spacing, launch-register resets and flat timing across the hierarchy; the tile is signed off while the top is built |

`.ci/run` runs `make ci` on every landing. `build/` holds every result and is
never committed.
