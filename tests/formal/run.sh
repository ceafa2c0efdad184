#!/bin/sh
# equivalence proofs of the surviving mutants (SymbiYosys, abc pdr)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
proofs="core_ready_stage2 region3_flag bank_load"

# --fault runs each miter without its stimulus assumption, which must fail
task=proof
label=
if [ "${1:-}" = "--fault" ]; then
  task=fault
  label=" (fault)"
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault]" >&2
  exit 2
fi

# tools
missing=
for tool in sby yosys yosys-abc patch; do
  command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  for proof in $proofs; do
    echo "FAIL $proof$label: not run, missing$missing"
  done
  exit 1
fi

status=0
for proof in $proofs; do
  dir=$out/$proof
  rm -rf "$dir/mutant" "$dir/$task" "$dir/$task.log"
  mkdir -p "$dir/mutant"

  # mutant built from a copy of rtl/, never from rtl/ itself
  cp -r "$root/rtl" "$dir/mutant/rtl"
  if ! patch -s -t -N -F0 -p1 -d "$dir/mutant" < "$root/tests/formal/$proof.patch" > "$dir/patch.log" 2>&1; then
    echo "FAIL $proof$label: mutant patch does not apply, see $dir/patch.log"
    status=1
    continue
  fi

  start=$(date +%s%N)
  FORMAL_ROOT=$root FORMAL_MUTANT=$dir/mutant \
    sby -j 1 -f -d "$dir/$task" "$root/tests/formal/$proof.sby" "$task" > "$dir/$task.log" 2>&1 || true
  seconds=$(awk -v ns=$(($(date +%s%N) - start)) 'BEGIN { printf "%.1f", ns / 1e9 }')

  result=$(cut -d ' ' -f 1 "$dir/$task/status" 2> /dev/null || true)
  case $result in
    PASS)
      echo "PASS $proof$label: proved in $seconds s"
      ;;
    FAIL)
      step=$(sed -n 's/.*failed assertion.* step \([0-9]*\).*/\1/p' "$dir/$task.log" | head -n 1)
      echo "FAIL $proof$label: counterexample at step ${step:-?}, trace $dir/$task/engine_0/trace.vcd"
      status=1
      ;;
    *)
      echo "FAIL $proof$label: no verdict (${result:-no status}) after $seconds s, see $dir/$task.log"
      status=1
      ;;
  esac
done

exit $status
