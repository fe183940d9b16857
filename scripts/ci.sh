#!/usr/bin/env bash
# Checks run on every landing; each step must pass, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

# Eight threads in all, pinned. Synthesis runs on one core beside the function
# checks, which take the other seven. The flow then gets all eight, and after
# global placement they are shared by its checks, the shift simulation and the
# early sign-off.
threads=${CI_THREADS:-8}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result "$out"/*.log "$out"/function.done

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=FAILED
  if "$@" > "$out/$name.log" 2>&1; then
    verdict=passed
  fi
  echo "$verdict $((SECONDS - start))" > "$out/$name.result"
  echo "ci: $name $verdict after $((SECONDS - start)) s"
}

cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

signoff_function() {
  signoff run signoff/parula_fgu.toml --only lock,design,bench,coverage,mutants -j "$((threads - 1))" --out "$out/signoff_function"
}

signoff_early() {
  signoff run signoff/parula_fgu.toml --early build/flow/3_global.odb -j "$((threads - 2))" --out "$out/signoff_early"
}

# Model, cases, testbench, coverage, mutants and own simulations
function_lane() {
  step model_self_test python3 model/fgu_model.py --self-test
  step cases_current cases_current
  step signoff_function signoff_function
  step four_state scripts/four_state_reset.sh rtl build/four_state
  touch "$out/function.done"
}

step_passed() {
  [ "$(cut -d' ' -f1 "$out/$1.result" 2> /dev/null)" = passed ]
}

# Synthesis, then the flow through global placement and the scan stitch once
# the function lane is done. The slice and floorplan checks and the shift
# simulation, one thread each, run beside the early sign-off.
# A step after a failed one is not run, so that make does not build the failed
# stage again, and the summary counts it as failed.
flow_lane() {
  step synth make synth
  while [ ! -f "$out/function.done" ]; do
    sleep 5
  done
  step_passed synth || return
  step flow make global THREADS="$threads"
  step_passed flow || return
  step flow_checks make ci-flow THREADS=1 &
  step scan_shift scripts/scan_shift.sh build/flow/3_global.v build/flow/scan_chains.tsv build/scan_shift &
  step signoff_early signoff_early
  wait
}

start=$SECONDS
function_lane &
flow_lane &
wait

# Logs in a fixed order
passed=0
failed=0
for name in model_self_test cases_current signoff_function four_state synth flow flow_checks scan_shift signoff_early; do
  echo "== $name"
  if step_passed "$name"; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "ci: $name passed in $(cut -d' ' -f2 "$out/$name.result") s"
  else
    failed=$((failed + 1))
    tail -n 30 "$out/$name.log" 2> /dev/null
    echo "ci: $name FAILED (log $out/$name.log)"
  fi
done

echo "ci: $((SECONDS - start)) s in all"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
