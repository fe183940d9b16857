#!/bin/sh
# Unit test of the front end (Verilator)
# usage: tests/unit/front_end/run.sh [rtl directory]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/front_end
mkdir -p "$build"

flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT"

verilator $flags --top-module tb_front_end -Mdir "$build/obj_front_end" \
  "$root/tests/unit/front_end/tb_front_end.sv" \
  "$rtl/fgu_pkg.sv" "$rtl/fgu_front_end.sv" "$rtl/fgu_spline_taps.sv" "$rtl/fgu_spline_booth_rows.sv" \
  "$rtl/fgu_spline_counter_tree.sv" "$rtl/fgu_spline_divide_three.sv" "$rtl/fgu_prefix_adder.sv" \
  "$rtl/fgu_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v" > "$build/front_end.build.log"
cd "$root"
"$build/obj_front_end/Vtb_front_end" | tee "$build/front_end.log"

grep -q '^PASS' "$build/front_end.log"
