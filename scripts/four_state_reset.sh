#!/usr/bin/env bash
# Four-state reset simulation of parula_fgu in Icarus
# usage: scripts/four_state_reset.sh [rtl_dir] [work_dir]
set -euo pipefail

rtl=${1:-rtl}
work=${2:-build/four_state}
bench=tests/four_state/parula_fgu_reset_tb.sv
gate_model=tests/models/ICGx1_ASAP7_75t_L.v
outputs=15

fail() {
  echo "four_state_reset: $*" >&2
  exit 1
}

# tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus 13 or later needed, found '$(iverilog -V 2>&1 | head -1)'"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
for file in $bench $gate_model $sram_model $rtl/fgu_pkg.sv $rtl/parula_fgu.sv; do
  [ -f $file ] || fail "missing file $file"
done
mkdir -p $work

# The kit model has an edge path without a data source in its specify block,
# which Icarus rejects. The block only holds zero delays and timing checks, so we
# compile a copy without it.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $sram_model > $work/fakeram_256x64.v
grep -q '^module fakeram_256x64' $work/fakeram_256x64.v || fail "no fakeram_256x64 module in $sram_model"
! grep -q specify $work/fakeram_256x64.v || fail "specify block left in $work/fakeram_256x64.v"

# compile
sources=($rtl/fgu_pkg.sv $(ls $rtl/*.sv | grep -v '/fgu_pkg\.sv$'))
iverilog -g2012 -s parula_fgu_reset_tb -o $work/reset_tb.vvp \
  "${sources[@]}" $gate_model $work/fakeram_256x64.v $bench \
  > $work/compile.log 2>&1 || { head -40 $work/compile.log; fail "compile failed, see $work/compile.log"; }

# run
timeout 300 vvp -n $work/reset_tb.vvp > $work/run.log 2>&1 || { tail -40 $work/run.log; fail "simulation failed"; }
cat $work/run.log

# verdict
passed=0
failed=0
summary=0
while IFS= read -r line; do
  case "$line" in
    "PASS "*) passed=$((passed + 1)) ;;
    "FAIL "*) failed=$((failed + 1)) ;;
    "RESET CHECK "*) summary=1 ;;
    *": \$finish called at "*) ;;
    *) fail "unexpected line: $line" ;;
  esac
done < $work/run.log

[ $summary = 1 ] || fail "no summary line"
[ $((passed + failed)) = $outputs ] || fail "$((passed + failed)) outputs reported, expected $outputs"
[ $failed = 0 ] || fail "$failed outputs unknown after reset"
echo "four_state_reset: PASS"
