# Last setup, hold and electrical repair on the routed database
set start [clock seconds]
foreach input {5_route.odb 5_route.spef} {
  if {![file exists $::env(BUILD_DIR)/$input]} {
    error "ECO input $::env(BUILD_DIR)/$input not found"
  }
}

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
load_routed 5_route

set block [ord::get_db_block]
set reports $build/reports

proc timing_figures {} {
  set figures [dict create]
  foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    dict set figures wns_${scene}_ps [sta::format_time [sta::worst_slack_scene $corner max] 1]
    dict set figures tns_${scene}_ps [sta::format_time [sta::total_negative_slack_scene_cmd $corner max] 1]
    dict set figures hold_${scene}_ps [sta::format_time [sta::worst_slack_scene $corner min] 1]
  }
  dict set figures hold_ports_ff_ps [format %.1f [worst_port_hold ff]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc needs_repair {figures} {
  foreach key {wns_ss_ps wns_ff_ps hold_ss_ps hold_ff_ps} {
    if {[dict get $figures $key] < 0} {
      return 1
    }
  }
  if {[dict get $figures hold_ports_ff_ps] < 6} {
    return 1
  }
  foreach key {slew_violations cap_violations} {
    if {[dict get $figures $key] > 0} {
      return 1
    }
  }
  return 0
}

proc write_summary {path lines} {
  set summary [open $path w]
  puts $summary [join $lines \n]
  close $summary
  foreach line $lines {
    puts "ECO: $line"
  }
}

set before [timing_figures]
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_paths_before.rpt

# Nothing to fix
if {![needs_repair $before]} {
  file copy -force $build/5_route.odb $build/5_eco.odb
  file copy -force $build/5_route.spef $build/5_eco.spef
  set lines {"nothing to fix, 5_eco.odb is a copy of 5_route.odb"}
  dict for {key value} $before {
    lappend lines "$key $value"
  }
  write_summary $reports/eco_summary.rpt $lines
  exit 0
}

record_layout

# Wires off the nets to repair
# The resizer builds its buffer trees from the routes that the global router
# loads from the database. On detailed wires some nets stop it with RSZ-0074
# (found route to 1 pins, expected 2), so the nets with a slew or capacitance
# miss and those on failing setup paths lose their wires here and keep their
# guides. Guides can still stop it with GRT-0703, and setup repair then runs
# again with sizing, pin swaps and threshold swaps only, which build no trees.
proc db_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no pin or port $name"
  }
  return [[sta::sta_to_db_port $port] getNet]
}

set repair_nets {}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt
set electrical [open $reports/eco_electrical_before.rpt]
foreach line [split [read $electrical] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line - name]} {
    lappend repair_nets [db_net $name]
  }
}
close $electrical
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    lappend repair_nets [db_net [get_full_name [get_property $point pin]]]
  }
}
set unwired 0
foreach net [lsort -unique $repair_nets] {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}

# Repair on extracted parasitics
proc tree_error {message} {
  expr {[string match *RSZ-0074* $message] || [string match *GRT-0703* $message]}
}

global_route -start_incremental
if {[catch {repair_design} message]} {
  if {![tree_error $message]} {
    error $message
  }
  puts "ECO: repair_design stopped with $message, electrical repair left as it is"
}
if {[catch {repair_timing -setup -setup_margin 5 -max_utilization 70} message]} {
  if {![tree_error $message]} {
    error $message
  }
  puts "ECO: setup repair stopped with $message, again without buffering"
  repair_timing -setup -setup_margin 5 -max_utilization 70 -sequence sizeup,swap,vt_swap
}
repair_timing -hold -hold_margin 10 -max_utilization 70

lassign [reroute eco ECO] changed changed_nets violations
write_routed 5_eco

# Changed cells
set added 0
set resized 0
set moved 0
foreach kind [dict values $changed] {
  incr $kind
}
set removed 0
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Timing on extracted parasitics
set after [timing_figures]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

# SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

set lines {"figure before after"}
dict for {key value} $before {
  lappend lines "$key $value [dict get $after $key]"
}
lappend lines "instances_added $added" "instances_removed $removed" "instances_resized $resized"
lappend lines "instances_moved $moved" "nets_changed $changed_nets" "nets_unwired_for_repair $unwired"
lappend lines "router_violations $violations"
lappend lines "slvt_percent [format %.1f [expr {100.0 * $slvt / $logic}]]"
lappend lines "run_time_min [format %.1f [expr {([clock seconds] - $start) / 60.0}]]"
write_summary $reports/eco_summary.rpt $lines
