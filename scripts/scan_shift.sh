#!/usr/bin/env bash
# Scan shift simulation through every chain of the stitched netlist
# usage: scripts/scan_shift.sh [netlist] [chain_table] [work_dir]
set -euo pipefail

netlist=${1:-build/flow/3_place.v}
table=${2:-build/flow/scan_chains.tsv}
work=${3:-build/scan_shift}
gate_model=tests/models/ICGx1_ASAP7_75t_L.v
generator=scripts/scan_shift_bench.py
chains=16

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

# tools and inputs
for tool in yosys iverilog vvp python3 gunzip timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus 13 or later needed, found '$(iverilog -V 2>&1 | head -1)'"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in $netlist $table $gate_model $generator; do
  [ -f $file ] || fail "missing file $file"
done
mkdir -p $work/lib

# cell models from the SS libraries
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
               SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
    source_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group.lib
    if [ -f $source_lib.gz ]; then
      gunzip -c $source_lib.gz > $work/lib/asap7sc7p5t_$group.lib
    elif [ -f $source_lib ]; then
      cp $source_lib $work/lib/
    else
      fail "missing library $source_lib(.gz)"
    fi
    libraries+=($work/lib/asap7sc7p5t_$group.lib)
  done
done

# The clock gates have no output function in Liberty, so Yosys skips them and the
# project's own model stands in for ICGx1 and any other drive of it.
TMPDIR=/tmp yosys -q -l $work/cells.log \
  -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || { tail -20 $work/cells.log; fail "cell models not written"; }
grep -q '^module SDFHx1_ASAP7_75t_L' $work/cells.v || fail "no SDFHx1_ASAP7_75t_L in $work/cells.v"
rm -r $work/lib

# chains traced in the netlist, then the bench
python3 $generator $netlist $table $work/cells.v $work/scan_shift_tb.sv $work/stubs.v > $work/bench.log 2>&1 ||
  fail "$(tail -1 $work/bench.log)"
cat $work/bench.log

iverilog -g2012 -s scan_shift_tb -o $work/scan_shift_tb.vvp \
  $work/cells.v $gate_model $work/stubs.v $netlist $work/scan_shift_tb.sv \
  > $work/compile.log 2>&1 || { head -40 $work/compile.log; fail "compile failed, see $work/compile.log"; }

# run
timeout 600 vvp -n $work/scan_shift_tb.vvp > $work/run.log 2>&1 || { tail -40 $work/run.log; fail "simulation failed"; }
cat $work/run.log

# verdict
passed=0
failed=0
summary=0
while IFS= read -r line; do
  case "$line" in
    "PASS chain "*) passed=$((passed + 1)) ;;
    "FAIL chain "*) failed=$((failed + 1)) ;;
    "SCAN SHIFT "*) summary=1 ;;
    *": \$finish called at "*) ;;
    *) fail "unexpected line: $line" ;;
  esac
done < $work/run.log

[ $summary = 1 ] || fail "no summary line"
[ $((passed + failed)) = $chains ] || fail "$((passed + failed)) chains reported, expected $chains"
[ $failed = 0 ] || fail "$failed of $chains chains failed"
echo "scan_shift: PASS $passed of $chains chains, $(sed -n 's/^scan_shift_bench: 16 chains traced, //p' $work/bench.log), $netlist"
