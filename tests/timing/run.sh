#!/bin/sh
# usage: run.sh TOP_ODB TILE_ODB OUTDIR
set -u

[ $# -eq 3 ] || { echo "usage: run.sh TOP_ODB TILE_ODB OUTDIR"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/timing
top=$1
tile=$2
out=$3
netlists=$out/netlists
summary=$out/summary.txt

mkdir -p "$out" || exit 1
rm -rf "$netlists" "$out"/func_* "$out"/shift_*
mkdir -p "$netlists"
echo "flat timing of edinara_djt with six djt_tile, written by tests/timing/run.sh" > "$summary"
echo "top $top" >> "$summary"
echo "tile $tile" >> "$summary"

stop() {
  echo "FLAT FAIL $*" | tee -a "$summary"
  exit 1
}

# inputs and tools
for tool in openroad sta timeout; do
  command -v $tool > /dev/null || stop "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
for file in "$top" "$tile" "$rules"; do
  [ -f "$file" ] || stop "no file $file"
done

# netlists and nominal parasitics, both levels at once
TIMING_ODB=$top TIMING_OUT=$netlists TIMING_RCX_RULES=$rules \
  timeout 2h openroad -exit -no_init -threads 1 "$here/extract.tcl" > "$netlists/extract_top.log" 2>&1 &
top_job=$!
TIMING_ODB=$tile TIMING_OUT=$netlists TIMING_RCX_RULES=$rules \
  timeout 2h openroad -exit -no_init -threads 1 "$here/extract.tcl" > "$netlists/extract_tile.log" 2>&1 &
tile_job=$!
wait $top_job
top_status=$?
wait $tile_job
tile_status=$?
[ $top_status -eq 0 ] || stop "extraction of $top ended with status $top_status (see $netlists/extract_top.log)"
[ $tile_status -eq 0 ] || stop "extraction of $tile ended with status $tile_status (see $netlists/extract_tile.log)"
grep -q "^EXTRACTED edinara_djt$" "$netlists/extract_top.log" || stop "$top is no edinara_djt layout or was not extracted"
grep -q "^EXTRACTED djt_tile$" "$netlists/extract_tile.log" || stop "$tile is no djt_tile layout or was not extracted"

# wire capacitance by corner
# The corners scale the nominal extraction as sign-off does: 12% more wire
# capacitance at slow and 12% less at fast.
for level in edinara_djt djt_tile; do
  [ -s "$netlists/$level.spef" ] || stop "no parasitics of $level"
  [ "$(grep -c '^\*C_UNIT 1 PF$' "$netlists/$level.spef")" -eq 1 ] || stop "$level.spef has no capacitance unit of 1 PF"
  for pair in slow:1.12 fast:0.88; do
    corner=${pair%:*}
    scale=${pair#*:}
    sed "s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$netlists/$level.spef" > "$netlists/${level}_$corner.spef"
    grep -q "^\*C_UNIT $scale PF\$" "$netlists/${level}_$corner.spef" || stop "$level.spef was not scaled to $corner"
  done
done

# one sta session for each mode and corner
# A session holds one corner only, since sta with several corners loaded
# mixes their clock arrivals. The four sessions run in parallel on one
# thread each.
jobs=""
for mode in func shift; do
  for corner in slow fast; do
    mkdir -p "$out/${mode}_$corner"
    TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_NETLISTS=$netlists TIMING_REPORTS=$out/${mode}_$corner TIMING_ROOT=$root \
      timeout 2h sta -no_init -threads 1 -exit "$here/flat.tcl" > "$out/${mode}_$corner/sta.log" 2>&1 &
    jobs="$jobs ${mode}_$corner:$!"
  done
done

status=0
for job in $jobs; do
  session=${job%:*}
  wait ${job#*:}
  code=$?
  results=$out/$session/results.txt
  if [ $code -ne 0 ]; then
    echo "FAIL $session sta ended with status $code (see $out/$session/sta.log)" >> "$summary"
    status=1
  elif [ ! -f "$results" ] || [ "$(tail -n 1 "$results")" != "DONE $(echo $session | tr _ ' ')" ]; then
    echo "FAIL $session the session did not finish (see $out/$session/sta.log)" >> "$summary"
    status=1
  fi
  # a warning of the netlist reader or the SPEF reader means a loose connection
  warnings=$(grep -c "^Warning" "$out/$session/sta.log")
  if [ "$warnings" -ne 0 ]; then
    echo "FAIL $session $warnings warnings from sta, the first:" >> "$summary"
    grep -m 5 "^Warning" "$out/$session/sta.log" | sed 's/^/  /' >> "$summary"
    status=1
  fi
  [ -f "$results" ] && grep -v "^DONE " "$results" >> "$summary"
done

misses=$(grep -c "^FAIL " "$summary")
if [ $status -ne 0 ] || [ "$misses" -ne 0 ]; then
  grep "^FAIL " "$summary"
  echo "FLAT FAIL $misses misses (see $summary)" | tee -a "$summary"
  exit 1
fi
echo "FLAT PASS (see $summary)" | tee -a "$summary"
