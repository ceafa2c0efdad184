#!/bin/sh
# usage: antenna_inputs.sh GDS LEF TOPCELL
# the strict antenna check on a copy of a block's layout with a long wire on
# every input pin, at the pin's own layer
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$1
lef=$2
topcell=$3
[ -f "$gds" ] || { echo "ANTENNA FAIL no layout $gds"; exit 1; }
[ -f "$lef" ] || { echo "ANTENNA FAIL no abstract $lef"; exit 1; }
mkdir -p "$root/build/layout_checks"
copy=$root/build/layout_checks/input_wires_$topcell.gds
rm -f "$copy"
"${PYTHON_EXE:-python3}" "$root/tests/layout/input_wires.py" "$gds" "$lef" "$copy" \
  || { echo "ANTENNA FAIL no copy with input wires"; exit 1; }
"$root/tests/layout/antenna_strict.sh" "$copy" "$topcell"
