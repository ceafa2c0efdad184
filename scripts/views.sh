#!/bin/sh
# usage: views.sh TOP_RESULTS TILE_VIEWS TILE_RESULTS OUTDIR
set -u

[ $# -eq 4 ] || { echo "usage: views.sh TOP_RESULTS TILE_VIEWS TILE_RESULTS OUTDIR"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
flow=$root/flow/top
results=$1
tiles=$2
tile_results=$3
out=$4
work=$out/work
logs=$out/logs
summary=$out/summary.txt
design=edinara_djt
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

mkdir -p "$out" || exit 1
rm -rf "$work" "$logs" "$out"/$design*
mkdir -p "$work" "$logs"
echo "hand-off views of $design, written by scripts/views.sh" > "$summary"
echo "routed block $results" >> "$summary"
echo "tile views $tiles" >> "$summary"
echo "routed tile $tile_results" >> "$summary"

stop() {
  echo "VIEWS FAIL $*" | tee -a "$summary"
  exit 1
}

# inputs and tools
for tool in openroad sta yosys timeout; do
  command -v $tool > /dev/null || stop "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
helper=/opt/signoff/sdc.tcl
for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.sdc" "$rules" "$helper" \
    "$tile_results/6_final.odb" "$root/tests/timing/extract.tcl" \
    "$tiles/djt_tile.lef" "$tiles/djt_tile_slow.lib" "$tiles/djt_tile_typ.lib" "$tiles/djt_tile_fast.lib" \
    "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$platform/lef/$sram.lef" \
    "$flow/func.sdc" "$flow/shift.sdc"; do
  [ -f "$file" ] || stop "no file $file"
done

# libraries by corner, with the tile's timing view and without it for the
# flat block
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# counted in pF. The flow reads copies with 0.064, and so do the views.
libraries() {
  cells=$1
  macro=$2
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
    "$platform/lib/${sram}_$macro.lib" > "$work/${sram}_$macro.lib" || return 1
  echo "$platform/lib/sg13g2_stdcell_$cells.lib $work/${sram}_$macro.lib"
}
VIEW_FLAT_LIBS_SLOW=$(libraries slow_1p08V_125C slow_1p08V_125C) || stop "no SRAM view at slow"
VIEW_FLAT_LIBS_TYP=$(libraries typ_1p20V_25C typ_1p20V_25C) || stop "no SRAM view at typ"
VIEW_FLAT_LIBS_FAST=$(libraries fast_1p32V_m40C fast_1p32V_m55C) || stop "no SRAM view at fast"
VIEW_LIBS_SLOW="$VIEW_FLAT_LIBS_SLOW $tiles/djt_tile_slow.lib"
VIEW_LIBS_TYP="$VIEW_FLAT_LIBS_TYP $tiles/djt_tile_typ.lib"
VIEW_LIBS_FAST="$VIEW_FLAT_LIBS_FAST $tiles/djt_tile_fast.lib"
export VIEW_LIBS_SLOW VIEW_LIBS_TYP VIEW_LIBS_FAST VIEW_FLAT_LIBS_SLOW VIEW_FLAT_LIBS_TYP VIEW_FLAT_LIBS_FAST
export VIEW_DIR=$out VIEW_ODB=$results/6_final.odb VIEW_RCX_RULES=$rules VIEW_SDC_HELPER=$helper
export VIEW_TECH_LEF=$platform/lef/sg13g2_tech.lef
export VIEW_CELL_LEFS="$platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef $tiles/djt_tile.lef"

# a session must end with its closing line, and without an error
session() {
  name=$1
  closing=$2
  shift 2
  timeout 1h "$@" > "$logs/$name.log" 2>&1
  code=$?
  [ $code -eq 0 ] || stop "$name ended with status $code (see $logs/$name.log)"
  grep -q "^$closing" "$logs/$name.log" || stop "$name did not finish (see $logs/$name.log)"
  if grep -q "^\(Error\|\[ERROR\)" "$logs/$name.log"; then
    stop "$name reported an error (see $logs/$name.log)"
  fi
}

# parallel sessions, each judged as above
wait_all() {
  status=0
  for job in $1; do
    wait $job || status=1
  done
  return $status
}

# layout, abstract, netlists and nominal parasitics of both levels
cp "$results/6_final.gds" "$out/$design.gds" || stop "the GDS was not copied"
mkdir -p "$work/tile"
( session abstract "VIEWS abstract done" openroad -no_init -no_splash -threads 1 -exit "$flow/views_abstract.tcl" ) &
jobs=$!
( export TIMING_ODB=$tile_results/6_final.odb TIMING_OUT=$work/tile TIMING_RCX_RULES=$rules
  session tile "EXTRACTED djt_tile" openroad -no_init -no_splash -threads 1 -exit "$root/tests/timing/extract.tcl" ) &
jobs="$jobs $!"
wait_all "$jobs" || stop "a netlist or its parasitics were not written (see $logs)"

# antenna figures on the abstract's pins, from the routed top and tile
mv "$out/$design.lef" "$work/${design}_plain.lef" || stop "no abstract to add antenna figures to"
( export VIEW_TILE_ODB=$tile_results/6_final.odb VIEW_LEF_IN=$work/${design}_plain.lef \
    VIEW_LEF_OUT=$out/$design.lef VIEW_ANTENNA_TABLE=$work/antenna.tsv
  session antenna "VIEWS antenna done" openroad -no_init -no_splash -threads 1 -exit "$flow/views_antenna.tcl" ) || exit 1

# wire capacitance by corner, as sign-off scales it
for pair in slow:1.12 typ:1 fast:0.88; do
  corner=${pair%:*}
  scale=${pair#*:}
  for level in "$work/$design:$out/${design}_$corner" "$work/tile/djt_tile:$work/tile/djt_tile_$corner"; do
    nominal=${level%%:*}.spef
    scaled=${level#*:}.spef
    [ "$(grep -c '^\*C_UNIT 1 PF$' "$nominal")" -eq 1 ] || stop "$nominal has no capacitance unit of 1 PF"
    sed "s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$nominal" > "$scaled"
    grep -q "^\*C_UNIT $scale PF\$" "$scaled" || stop "$nominal was not scaled to $corner"
  done
done

# timing models, one corner a session, and the constraints of each mode
# Each session runs on one thread, three at a time. The flow's extra
# uncertainty at the tile clock pins is a repair margin of the flow alone,
# so the models are written without it.
grep -v '^set_clock_uncertainty .*get_pins' "$results/6_final.sdc" > "$work/flow.sdc"
jobs=""
for corner in slow typ fast; do
  ( export VIEW_CORNER=$corner VIEW_SDC=$work/flow.sdc
    session liberty_$corner "VIEWS liberty $corner done" \
      sta -no_init -threads 1 -exit "$flow/views.tcl" ) &
  jobs="$jobs $!"
done
wait_all "$jobs" || stop "a timing model was not written (see $logs)"
jobs=""
for mode in func shift; do
  ( export VIEW_MODE=$mode VIEW_SDC=$flow/$mode.sdc
    session sdc_$mode "VIEWS sdc $mode done" \
      openroad -no_init -no_splash -threads 1 -exit "$flow/views_sdc.tcl" ) &
  jobs="$jobs $!"
done
wait_all "$jobs" || stop "a mode's constraints were not written (see $logs)"
echo "written $(cd "$out" && ls $design* | tr '\n' ' ')" >> "$summary"

# read-back: GDS in KLayout
python=${PYTHON_EXE:-python3}
"$python" - "$out/$design.gds" "$work/outline.tsv" > "$logs/check_gds.log" 2>&1 <<'EOF' || stop "the GDS did not read back (see $logs/check_gds.log)"
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
die = next(line.split("\t")[1:] for line in open(sys.argv[2]) if line.startswith("die\t"))
box = layout.top_cell().dbbox()
width, height = (int(die[2]) - int(die[0])) / 1000, (int(die[3]) - int(die[1])) / 1000
print(f"top cells {tops}, box {box}")
assert tops == ["edinara_djt"], "the GDS has another top cell"
assert abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01, f"the GDS box is not the die ({width} x {height})"
for name in ("djt_tile", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
    assert layout.cell(name) is not None, f"no cell {name} in the GDS"
print("VIEWS CHECK PASS gds")
EOF

# read-back: abstract, netlists and constraints in fresh OpenROAD sessions
for mode in func shift; do
  ( export VIEW_CHECK=abstract VIEW_MODE=$mode
    session check_abstract_$mode "VIEWS CHECK abstract done" \
      openroad -no_init -no_splash -threads 1 -exit "$flow/views_check.tcl" ) || exit 1
done
# the antenna read-back must fail on a copy with one pin's gate area removed
awk '!done && /^ *ANTENNAGATEAREA /{done=1; next} 1' "$out/$design.lef" > "$work/${design}_broken.lef"
[ "$(diff "$out/$design.lef" "$work/${design}_broken.lef" | grep -c '^<')" -eq 1 ] || stop "no gate area was removed from the copy"
( export VIEW_LEF_CHECK=$work/${design}_broken.lef VIEW_ANTENNA_TABLE=$work/antenna.tsv
  session antenna_broken "VIEWS CHECK antenna done" \
    openroad -no_init -no_splash -threads 1 -exit "$flow/views_antenna_check.tcl" ) || exit 1
grep -q "^VIEWS CHECK FAIL antenna [0-9]" "$logs/antenna_broken.log" || stop "the antenna read-back passed a copy with a figure removed"
echo "VIEWS CHECK PASS the antenna read-back fails on a copy without one pin's gate area" >> "$summary"
( export VIEW_LEF_CHECK=$out/$design.lef VIEW_ANTENNA_TABLE=$work/antenna.tsv
  session check_antenna "VIEWS CHECK antenna done" \
    openroad -no_init -no_splash -threads 1 -exit "$flow/views_antenna_check.tcl" ) || exit 1
( export VIEW_CHECK=supply
  session check_supply "VIEWS CHECK supply done" \
    openroad -no_init -no_splash -threads 1 -exit "$flow/views_check.tcl" ) || exit 1
timeout 30m yosys -q -p "read_verilog -lib $work/masters.v; read_verilog $out/${design}_pwr.v; hierarchy -check -top $design; tee -o $work/supply_cells.txt stat" \
  > "$logs/check_supply_yosys.log" 2>&1 || stop "Yosys did not elaborate the supply netlist (see $logs/check_supply_yosys.log)"
cells=$(awk '$2 == "cells" { print $1; exit }' "$work/supply_cells.txt")
instances=$(awk -F'\t' '$1 == "instances" { print $2 }' "$work/outline.tsv")
if [ "$cells" = "$instances" ]; then
  echo "VIEWS CHECK PASS Yosys elaborates the supply netlist with $cells cells" >> "$logs/check_supply_yosys.log"
else
  echo "VIEWS CHECK FAIL Yosys finds ${cells:-no} cells in the supply netlist, the routed block $instances" >> "$logs/check_supply_yosys.log"
fi

# read-back: each timing model against the routed block with its parasitics
jobs=""
for corner in slow typ fast; do
  ( export VIEW_CORNER=$corner
    session block_$corner "VIEWS block $corner done" \
      env VIEW_SIDE=block sta -no_init -threads 1 -exit "$flow/views_liberty.tcl"
    grep -q "^VIEWS SPEF $corner unannotated drivers with loads 0, partially annotated 0$" "$logs/block_$corner.log" ||
      stop "the $corner parasitics leave loaded drivers unannotated (see $logs/block_$corner.log)"
    session model_$corner "VIEWS LIBERTY $corner \(PASS\|FAIL\)" \
      env VIEW_SIDE=model sta -no_init -threads 1 -exit "$flow/views_liberty.tcl" ) &
  jobs="$jobs $!"
done
wait_all "$jobs" || stop "a timing model was not compared (see $logs)"

# a warning from a netlist, SPEF or SDC reader means a loose name
for log in "$logs"/abstract.log "$logs"/tile.log "$logs"/antenna.log "$logs"/liberty_*.log "$logs"/sdc_*.log "$logs"/check_*.log \
    "$logs"/block_*.log "$logs"/model_*.log; do
  if [ ! -f "$log" ]; then
    echo "VIEWS CHECK FAIL no log $log" >> "$summary"
    continue
  fi
  warnings=$(grep -c "^\(Warning\|\[WARNING\)" "$log")
  if [ "$warnings" -ne 0 ]; then
    echo "VIEWS CHECK FAIL $warnings warnings in $(basename "$log"), the first:" >> "$summary"
    grep -m 5 "^\(Warning\|\[WARNING\)" "$log" | sed 's/^/  /' >> "$summary"
  fi
done
grep -h "^VIEWS CHECK \(PASS\|FAIL\)\|^VIEWS CHECK INFO\|^VIEWS SPEF\|^VIEWS LIBERTY" \
  "$logs"/check_*.log "$logs"/block_*.log "$logs"/model_*.log >> "$summary"

misses=$(grep -c "^VIEWS CHECK FAIL\|^VIEWS LIBERTY .* FAIL" "$summary")
if [ "$misses" -ne 0 ]; then
  grep "FAIL" "$summary"
  echo "VIEWS FAIL $misses read-backs failed (see $summary)" | tee -a "$summary"
  exit 1
fi
echo "VIEWS PASS (see $summary)" | tee -a "$summary"
