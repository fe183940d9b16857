# M6 usage over the macro block in run full-1's first global route
# Runs from the repository root with the variables that the Makefile exports
# (BUILD_DIR on full-1's build folder, LIB_DIR, SDC, THREADS, FAST_LIBS) and
# USAGE_TSV for the table, which runs/full-1-m6.py draws as runs/full-1-m6.png.
source flow/setup.tcl
read_fast_corner
set ::clock_tree_built 1
load_stage 4_cts.odb
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The route stage's settings and first global route, before repair
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# Capacity and usage of every gcell on M6, then the macro outlines
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set table [open $::env(USAGE_TSV) w]
puts $table "kind\tname\tx0\ty0\tx1\ty1\tcapacity\tusage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set box [lmap value [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] {ord::dbu_to_microns $value}]
    puts $table [join [list gcell $i,$j {*}$box [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]] \t]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    puts $table [join [list macro [$inst getName] {*}$box 0 0] \t]
  }
}
close $table
