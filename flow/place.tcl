# Placement around the fixed slices, scan stitch and reports at SS

# Global placement and scan stitch
# Sourced, not read back from 3_global.odb, because the resizer carries its
# state (instance name counter, parasitics) on from global placement, and a
# new session would name and repair differently.
source [file dirname [info script]]/global_place.tcl

# Port buffers
# Every port gets a buffer of its own, the scan_out ports too, which meet the
# last flop of their chain directly once the chains are stitched.
buffer_ports -inputs -outputs

# Electrical repair and legal placement
# Repair on placed wires, for slew, capacitance and fanout. A fanout bound for
# this repair only builds scan_en and the other wide nets as trees; without it
# the repair strings a 4,000-pin net into one long chain. Gain buffering of
# every net (-pre_placement) put 7,139 buffers on 19,847 nets, most of them in
# series on paths that needed none.
set_max_fanout 32 [current_design]
repair_design
detailed_placement

# Setup repair at SS before the clock tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths_before_repair.rpt
repair_timing -setup -setup_margin 20 -max_utilization 70
detailed_placement
check_placement -verbose
write_db $build/3_place.odb
write_verilog $build/3_place.v

# Reports
report_wns > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt

report_power -digits 3 > $reports/place_power.rpt

# Every endpoint constrained, now that the scan ports drive chains
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

# Cells, area and threshold mix
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $reports/place_summary.rpt w]
puts $summary [format "cells %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $summary
foreach line [split [string trim [exec cat $reports/place_summary.rpt]] \n] {
  puts "Place: $line"
}

# Picture
write_def $build/3_place.def
exec klayout -zz -r [file dirname [info script]]/image.py -rd def_file=$build/3_place.def \
  -rd lyt=$platform/KLayout/asap7.lyt -rd lyp=$platform/KLayout/asap7.lyp -rd png=$build/place.png
