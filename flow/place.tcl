# Placement around the fixed slices, scan stitch and reports at SS
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
load_stage 3_slices.odb
set_parasitics

set block [ord::get_db_block]
set reports $build/reports

# Router layers, also read by the routability-driven placer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# One tie cell a load
# Synthesis leaves one tie cell for each constant, and the low one drove 146
# pins across the die (2.9 ns of slew after routing).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Global placement
# Target density a few points over the 53% start, for the repair buffers.
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Scan chains by location
stitch_scan 16 $reports/scan.rpt $build/scan_chains.tsv

# Port buffers
# Every port gets a buffer of its own, the scan_out ports too, which meet the
# last flop of their chain directly once the chains are stitched.
buffer_ports -inputs -outputs

# Electrical repair and legal placement
# Gain buffering builds scan_en and the other wide nets as trees; the default
# repair strings a 4,000-pin net into one long chain.
repair_design -buffer_gain 4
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
