#!/bin/sh
# usage: launch_resets.sh DATABASE
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
[ -f "$1" ] || { echo "RESETS FAIL no database $1"; exit 1; }
mkdir -p "$root/build/layout_checks"
log=$root/build/layout_checks/launch_resets.log
CHECK_ODB=$1 openroad -exit -no_init "$root/tests/netlist/launch_resets.tcl" > "$log" 2>&1
grep "^RESETS" "$log" || { echo "RESETS FAIL the script did not finish (see $log)"; exit 1; }
grep -q "^RESETS PASS" "$log"
