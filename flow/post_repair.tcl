# Setup and hold on the post-route database, sizing and hold buffers only
set start [clock seconds]
source [file dirname [info script]]/setup.tcl
read_fast_corner
set ::clock_tree_built 1
load_stage 5_post.odb
set_parasitics

set block [ord::get_db_block]
set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_post.spef
}
est::set_parasitics_src placement

proc timing_figures {} {
  set figures [dict create]
  foreach scene {ss ff} {
    dict set figures wns_${scene}_ps [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    dict set figures hold_${scene}_ps [format %.1f [worst_hold $scene]]
  }
  dict set figures hold_ports_ff_ps [format %.1f [worst_port_hold ff]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc write_summary {before after lines} {
  global reports start
  set all {"figure before after"}
  dict for {key value} $before {
    lappend all "$key $value [dict get $after $key]"
  }
  lappend all {*}$lines "run_time_min [format %.1f [expr {([clock seconds] - $start) / 60.0}]]"
  set summary [open $reports/repair_summary.rpt w]
  puts $summary [join $all \n]
  close $summary
  foreach line $all {
    puts "Repair: $line"
  }
}

# The clock leaf buffers of the post-route stage delay their registers by up
# to 50 ps, which the stage's own repair saw only on estimated wires.
set before [timing_figures]
set needed [expr {[dict get $before wns_ss_ps] < 0 || [dict get $before wns_ff_ps] < 0
                  || [dict get $before hold_ss_ps] < 0 || [dict get $before hold_ff_ps] < 0
                  || [dict get $before hold_ports_ff_ps] < 6}]
if {!$needed} {
  file copy -force $build/5_post.odb $build/5_repair.odb
  file copy -force $build/5_post.spef $build/5_repair.spef
  write_summary $before $before {"nothing to repair, 5_repair.odb is a copy of 5_post.odb"}
  exit 0
}

# Placement and connections before repair
proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc connections_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement_of $inst]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [connections_of $net]
  }
}

# Repair on extracted parasitics
# Sizing, pin swaps and threshold swaps build no buffer trees, so the routed
# wires of the other nets stay valid. The incremental global route starts
# first, so that it gives the new nets their guides.
global_route -start_incremental

# Setup margin
# The repair sees the nets that it changes on estimated wires, and on the
# spline's long register inputs the routed result came out 6.7 ps (run
# full-4) and 11.9 ps (run full-5) worse than the repair's own figure.
set setup_margin 15

# Long last nets
# An endpoint short of the setup margin whose register sits far from the gate
# that drives it gets a buffer halfway along that wire. Run full-4 ended at
# -1.2 ps on such a path, an XOR driving 15.5 fF of wire to its register:
# sizing could not mend it, and repair_timing's own buffering does not work
# on routed nets (RSZ-0075).
set dbu [$block getDbUnitsPerMicron]
set long_net_um 30.0
set long_net_buffers {}
proc centre_of {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port] || [get_full_name $endpoint] in $long_net_buffers} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [centre_of $driver] driver_x driver_y
  lassign [centre_of $endpoint] load_x load_y
  if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu < $long_net_um} {
    continue
  }
  set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
  insert_buffer -load_pins $endpoint -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name long_net -net_name long_net
  lappend long_net_buffers [get_full_name $endpoint]
}
puts "Repair: long_net_buffers [llength $long_net_buffers] [lrange $long_net_buffers 0 9]"

repair_timing -setup -setup_margin $setup_margin -max_utilization 70 -sequence sizeup,swap,vt_swap
repair_timing -hold -hold_margin 10 -max_utilization 70

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [placement_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of changed cells or pins lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [placement_of $inst]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connected $name] || [dict get $connected $name] ne [connections_of $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Fill and detailed route
set fill {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# A pin without an access point (DRT-1231) costs its net the wire, as in the ECO stage
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/repair_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} "$message\n$log" - pin] || [incr attempts] > 3} {
    error $message
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error $message
  }
  odb::dbWire_destroy [[$iterm getNet] getWire]
  puts "Repair: DRT-1231 on $pin, its net's wire destroyed, detailed route again"
}
set violations [drt::detailed_route_num_drvs]
# Every signal net with two or more pins must carry a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] nets without a wire after detailed route: [lrange $unrouted 0 9]"
}
write_db $build/5_repair.odb

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_repair.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_repair.spef
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/repair_hold_paths.rpt
write_summary $before [timing_figures] [list "long_net_buffers [llength $long_net_buffers]" "cells_changed [dict size $changed]" \
  "nets_rerouted $rerouted" "router_violations $violations"]
