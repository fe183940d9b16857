#!/bin/bash
# Control unit tests and the whole-engine smoke run (RTL_DIR and BUILD_DIR override the paths)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/control}
here=$root/tests/unit/control
models="$root/tests/models/ICGx1_ASAP7_75t_L.v $rtl/fgu_clock_gate.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -y $rtl"
mkdir -p "$out"

build() {
  local name=$1
  local lanes=$2
  shift 2
  verilator $flags -GLANES=$lanes --top-module $name --Mdir "$out/obj_${name}_$lanes" -o run \
    "$rtl/fgu_pkg.sv" $models "$@" "$here/$name.sv" > "$out/${name}_$lanes.build.log" 2>&1
  "$out/obj_${name}_$lanes/run" > "$out/${name}_$lanes.log"
  grep -e "^tb_" -e "^PASS" -e "^FAIL" "$out/${name}_$lanes.log"
  grep -q "^PASS" "$out/${name}_$lanes.log" || failures=$((failures + 1))
}

failures=0

tests=${TESTS:-"walk field_out status smoke"}
for test in $tests; do
  case $test in
    walk)
      for lanes in 10 5; do
        build tb_walk $lanes "$rtl/fgu_admit.sv" "$rtl/fgu_particle_in.sv" "$rtl/fgu_sequencer.sv"
      done
      ;;
    field_out)
      build tb_field_out 10 "$rtl/fgu_field_out.sv"
      ;;
    status)
      build tb_status 10 "$rtl/fgu_status.sv"
      ;;
    smoke)
      # The kit's SRAM model ORs a write into the old word, so the copy gets plain writes.
      sram=${SRAM_MODEL:-$out/fakeram_256x64.v}
      if [ ! -f "$sram" ]; then
        sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$sram"
      fi
      for lanes in ${SMOKE_LANES:-10}; do
        build tb_smoke $lanes ${SMOKE_FLAGS:-} "$sram" $(ls "$rtl"/*.sv | grep -v -e fgu_pkg.sv -e fgu_clock_gate.sv)
      done
      ;;
  esac
done

[ $failures -eq 0 ]
