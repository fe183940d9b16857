#!/bin/sh
# Cell account of a build (run full-10 for runs/cells-1.rst), every table in $CELLS_OUT/data
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export BUILD_FLOW="${BUILD_FLOW:-$root/build/flow}"
export SIGNOFF_OUT="${SIGNOFF_OUT:-$root/build/signoff_full/command}"
out="${CELLS_OUT:-$root/build/cells-1}"
mkdir -p "$out/data"
cd "$out"

# Instances of every database
for stage in 2_floorplan 2_scan 2_pdn 3_slices 3_place 4_cts 5_route 5_eco 5_post 5_repair 6_final; do
  STAGE=$stage openroad -no_init -exit -threads 2 "$here/dump_instances.tcl" 2>&1 | grep "instances"
done

# Units and kinds
"$here/cell_units.py" > data/1_synth_units.txt
"$here/cell_units.py" 6_final > data/6_final_units.txt
"$here/cell_kinds.py" > data/cell_kinds.txt
"$here/scan_buffers.py" > data/scan_buffers.txt

# Dead cells
"$here/dead_cells.py" > data/dead_1_synth.txt
"$here/dead_cells.py" "$BUILD_FLOW/6_final.v" > data/dead_6_final.txt
openroad -no_init -exit -threads 2 "$here/unloaded_odb.tcl" > data/unloaded_6_final_odb.log 2>&1

# Power: TT as signed off, TT and SS with the mode's clocks
CORNER=TT CLOCKS=0 openroad -no_init -exit -threads 2 "$here/power_report.tcl" > data/power_tt.log 2>&1
CORNER=TT CLOCKS=1 openroad -no_init -exit -threads 2 "$here/power_report.tcl" > data/power_tt_clocks.log 2>&1
CORNER=SS CLOCKS=1 openroad -no_init -exit -threads 2 "$here/power_report.tcl" > data/power_ss_clocks.log 2>&1
"$here/power_groups.py" > data/power_signoff.txt
