#!/usr/bin/env bash
# Checks run on every landing; each step must pass, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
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
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    tail -n 30 "$out/$name.log"
    echo "ci: $name FAILED (log $out/$name.log)"
  fi
}

cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

signoff_function() {
  signoff run signoff/parula_fgu.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_function"
}

signoff_early() {
  signoff run signoff/parula_fgu.toml --early build/flow/3_place.odb -j "$threads" --out "$out/signoff_early"
}

# Model and cases
step model_self_test python3 model/fgu_model.py --self-test
step cases_current cases_current

# Testbench, coverage and mutants
step signoff_function signoff_function

# Own simulations
step four_state scripts/four_state_reset.sh rtl build/four_state

# Flow through placement, with its own checks
step flow make ci-flow THREADS="$threads"
step scan_shift scripts/scan_shift.sh build/flow/3_place.v build/flow/scan_chains.tsv build/scan_shift
step signoff_early signoff_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
