#!/usr/bin/env bash
# Sign-off of the final design: the signoff command in full, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD:-build/flow}
out=${SIGNOFF_OUT:-build/signoff_full}
record=${SIGNOFF_RECORD:-}
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    tail -n 30 "$out/$name.log"
    echo "signoff: $name FAILED (log $out/$name.log)"
  fi
}

for file in 6_final.odb 6_final.gds 6_final.v scan_chains.tsv views/parula_fgu.lef; do
  [ -s "$build/$file" ] || { echo "signoff: $build/$file missing"; exit 1; }
done

# The sign-off command
# SIGNOFF OPEN (every miss listed in signoff/pending) exits 0 and counts as run.
signoff_run() {
  signoff run signoff/parula_fgu.toml -D build="$build" -j "$threads" --out "$out/command" $record
}
step command signoff_run

# Drop map of both rails from the command's IR analysis
step ir_map python3 scripts/ir_map.py "$out/command/ir" "$out/ir_map.png"

# Own checks on the final layout
step slices make -s check-slices-final THREADS="$threads" BUILD="$build"
step floorplan make -s check-floorplan-final THREADS="$threads" BUILD="$build"
step spares make -s check-spares-final THREADS="$threads" BUILD="$build"
step scan_shift scripts/scan_shift.sh "$build/6_final.v" "$build/scan_chains.tsv" build/scan_shift_final
step four_state scripts/four_state_reset.sh rtl build/four_state

# Worst paths by unit and the spread of each unit, for the run record
step unit_report make -s unit-report THREADS="$threads" BUILD="$build"

grep -h '^SIGNOFF' "$out/command.log" || echo "signoff: no verdict line"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
