# Global and detailed routing, fill and reports
source [file dirname [info script]]/setup.tcl
read_fast_corner
set ::clock_tree_built 1
load_stage 4_cts.odb
set_parasitics

set block [ord::get_db_block]
set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layers
# M8 and M9 carry the chip's grid, so nothing of the block routes above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# global_route stops with an error if any overflow is left, and writes the
# congestion report only then. Its usage table goes to the log.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_paths_before_repair.rpt

# Repair on global-route parasitics
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
set grt_wns [sta::worst_slack_cmd max]
set grt_tns [sta::total_negative_slack_cmd max]
set grt_hold [sta::worst_slack_cmd min]
puts "Route: global route wns_ps [sta::format_time $grt_wns 1] tns_ps [sta::format_time $grt_tns 1] hold_ps [sta::format_time $grt_hold 1]"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair.

# Fill
# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' own M1. Each gap takes fill of its neighbours' threshold implant.
set fill {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $build/5_route.odb

# Wire length
# The report is parsed, because odb gives a wire's length only as a pointer.
utl::teeStringBegin
report_wire_length -summary -detailed_route
set wire_report [utl::teeStringEnd]
set wire_length 0
foreach {- length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $wire_report] {
  set wire_length [expr {$wire_length + $length}]
}
if {$wire_length == 0} {
  error "no wire length in the report:\n$wire_report"
}

# Timing on extracted parasitics, one read for each scene
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_route.spef
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/route_hold_paths.rpt

set summary [open $reports/route_summary.rpt w]
puts $summary "grt_wns_ps [sta::format_time $grt_wns 1]"
puts $summary "grt_tns_ps [sta::format_time $grt_tns 1]"
puts $summary "grt_hold_ps [sta::format_time $grt_hold 1]"
puts $summary "router_violations $violations"
puts $summary "wire_length_um [format %.0f $wire_length]"
puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
foreach scene {ss ff} {
  puts $summary "hold_${scene}_ps [format %.1f [worst_hold $scene]]"
}
puts $summary "hold_ports_ff_ps [format %.1f [worst_port_hold ff]]"
close $summary
foreach line [split [string trim [exec cat $reports/route_summary.rpt]] \n] {
  puts "Route: $line"
}
