# Last setup, hold and electrical repair on the routed database
set start [clock seconds]
foreach input {5_route.odb 5_route.spef} {
  if {![file exists $::env(BUILD_DIR)/$input]} {
    error "ECO input $::env(BUILD_DIR)/$input not found"
  }
}

source [file dirname [info script]]/setup.tcl
read_fast_corner
set ::clock_tree_built 1
load_stage 5_route.odb
set_parasitics

set block [ord::get_db_block]
set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extracted parasitics, one read for each scene
# The resizer estimates the nets it changes from placement. Without a source
# it falls back to wire load models, and an estimate_parasitics ahead of the
# SPEF stops it with EST-0104.
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_route.spef
}
est::set_parasitics_src placement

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

# Fill out
# This frees the decap sites for new and larger cells.
remove_fillers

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

# Legalize new and resized cells only
# Every cell that repair left alone is locked, so that the placer cannot move
# it off its routed pins, and it is set back to PLACED afterwards.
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

# Changed cells
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    dict set changed $name 1
    continue
  }
  lassign [dict get $placed $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name 1
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    dict set changed $name 1
  }
}
set removed 0
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Wires of changed nets
# A net loses its wire when its pins changed or one of its cells was resized
# or moved. Global routing then gives it new guides.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connected $name]
                     || [dict get $connected $name] ne [connections_of $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Fill
# As in the route stage, fill goes in ahead of detailed routing, because the
# decap cells carry M1 of their own.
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
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on nets that repair did not touch. Those nets lose their wires
# too, and the router runs again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* "$message\n$log"] || [incr attempts] > 3} {
    error $message
  }
  set access 0
  foreach line [split "$message\n$log" \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr access
      }
    }
  }
  if {$access == 0} {
    error "DRT-1231 names no net with a wire:\n$message"
  }
  puts "ECO: DRT-1231 on $access nets, their wires destroyed, detailed route again"
}
set violations [drt::detailed_route_num_drvs]
write_db $build/5_eco.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_eco.spef
}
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
