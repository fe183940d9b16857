#!/bin/sh
# Unit tests of the memory side and the register file, on Verilator and Icarus
# usage: tests/unit/memory/run.sh [rtl directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/memory
tests=$root/tests/unit/memory
mkdir -p "$build"

# The kit model ORs each write into the old word, so a corrected copy is used.
# Its timing-check block is dropped, which Icarus cannot parse.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$build/fakeram_256x64.v"

gate="$rtl/fgu_clock_gate.sv $root/tests/models/ICGx1_ASAP7_75t_L.v"
memory_path="$tests/tb_memory_path.sv $rtl/fgu_brick_loader.sv $rtl/fgu_buffer.sv $rtl/fgu_align.sv $rtl/fgu_sram.sv $build/fakeram_256x64.v $gate"
axi_regs="$tests/tb_axi_regs.sv $rtl/fgu_axi_regs.sv $rtl/fgu_command_sync.sv $gate"
flags="--binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SYNCASYNCNET"

for test in memory_path axi_regs; do
  eval files=\$$test
  verilator $flags --top-module tb_$test -Mdir "$build/obj_$test" $files > "$build/$test.verilator.build.log"
  "$build/obj_$test/Vtb_$test" > "$build/$test.verilator.log"
  iverilog -g2012 -o "$build/$test.vvp" -s tb_$test $files > "$build/$test.icarus.build.log" 2>&1
  vvp -n "$build/$test.vvp" > "$build/$test.icarus.log"
done

status=0
for log in "$build"/memory_path.verilator.log "$build"/memory_path.icarus.log "$build"/axi_regs.verilator.log "$build"/axi_regs.icarus.log; do
  echo "$(basename "$log" .log): $(grep -E '^(PASS|FAIL)' "$log" || echo 'FAIL no result')"
  grep -q '^PASS' "$log" || status=1
done
exit $status
