#!/bin/sh
# Unit tests of the datapath units, run from the repository root
set -e
cd "$(dirname "$0")/../../.."
build=${UNIT_BUILD:-build/datapath/unit}
mkdir -p "$build"
rtl="rtl/fgu_pkg.sv rtl/fgu_booth_encoder.sv rtl/fgu_booth_rows.sv rtl/fgu_booth_product.sv rtl/fgu_booth_digit_product.sv
  rtl/fgu_compressor_3to2.sv rtl/fgu_compressor_4to2.sv rtl/fgu_carry_save_tree.sv rtl/fgu_saturate.sv
  rtl/fgu_weight_round.sv rtl/fgu_weight_nodes.sv rtl/fgu_prefix_adder.sv rtl/fgu_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.v"
status=0

run() {
  name=$1
  shift
  verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --Mdir "$build/$name" \
    -o "$name" "$@" > "$build/$name.build.log" 2>&1 || { echo "$name: build failed"; cat "$build/$name.build.log"; status=1; return; }
  "$build/$name/$name" | tee "$build/$name.log"
  grep -q " 0 failed" "$build/$name.log" || status=1
}

run z_stage_10 $rtl rtl/fgu_z_stage.sv tests/unit/datapath/tb_fgu_z_stage.sv --top-module tb_fgu_z_stage -GLANES=10
run z_stage_5 $rtl rtl/fgu_z_stage.sv tests/unit/datapath/tb_fgu_z_stage.sv --top-module tb_fgu_z_stage -GLANES=5
run weights_2d $rtl rtl/fgu_weights_2d.sv tests/unit/datapath/tb_fgu_weights_2d.sv --top-module tb_fgu_weights_2d
run xy_stage $rtl rtl/fgu_xy_stage.sv tests/unit/datapath/tb_fgu_xy_stage.sv --top-module tb_fgu_xy_stage

# Icarus here, because this Verilator build loses a loop counter across the #1 steps
iverilog -g2012 -o "$build/field_round.vvp" rtl/fgu_saturate.sv rtl/fgu_prefix_adder.sv rtl/fgu_field_round.sv \
  tests/unit/datapath/tb_fgu_field_round.sv > "$build/field_round.build.log" 2>&1 || status=1
vvp -n "$build/field_round.vvp" | tee "$build/field_round.log"
grep -q " 0 failed" "$build/field_round.log" || status=1
exit $status
