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
# Sizing alone left one path at -1.2 ps in run full-4, whose last gate drives
# a long wire (15.5 fF, 93 ps slew), so setup repair may also buffer a net.
# Only the nets whose pins change are routed again. The incremental global
# route starts first, so that it gives the new nets their guides.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_utilization 70 -sequence sizeup,swap,buffer,vt_swap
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
write_summary $before [timing_figures] [list "cells_changed [dict size $changed]" \
  "nets_rerouted $rerouted" "router_violations $violations"]
