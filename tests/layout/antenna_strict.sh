#!/bin/sh
# usage: antenna_strict.sh GDS TOPCELL
# The kit's antenna deck with a diode or driver counted only from the metal
# that joins it to the gate, on the merged layout with the macros' own
# metal and gates. The kit's deck counts a diode that only a higher metal
# joins, and check_antennas sees no gate or wire inside a macro.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$1
topcell=$2
[ -f "$gds" ] || { echo "ANTENNA FAIL no layout $gds"; exit 1; }
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "ANTENNA FAIL no antenna deck under $decks"; exit 1; }
command -v klayout > /dev/null || { echo "ANTENNA FAIL no klayout"; exit 1; }
work=$root/build/layout_checks/antenna_$topcell
mkdir -p "$work"

# diode flag off, and each layer's share dropped once a diode is joined
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
edited=$(diff "$decks/antenna.drc" "$work/strict.drc" | grep -c '^>')
[ "$edited" -eq 4 ] || { echo "ANTENNA FAIL the deck took $edited edited lines, 4 expected"; exit 1; }

rm -f "$work/antenna.lyrdb"
timeout 7200 klayout -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
  -rd report="$work/antenna.lyrdb" -rd threads="${ANTENNA_THREADS:-8}" > "$work/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || { echo "ANTENNA FAIL klayout exited with $status (see $work/antenna.log)"; exit 1; }
python3 "$root/tests/layout/antenna_report.py" "$work/antenna.lyrdb"
