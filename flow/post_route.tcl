# Clock leaves and router violations on the routed database
set start [clock seconds]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_fast_corner
define_scene tt -liberty [concat $::env(TYPICAL_LIBS) $::env(LIB_DIR)/fakeram_256x64.lib]
set ::clock_tree_built 1
load_stage 5_eco.odb
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach scene {ss ff tt} {
  read_spef -corner $scene $build/5_eco.spef
}
est::set_parasitics_src placement

# Clock pins over the slew target at TT, by leaf net
# Sign-off holds every clock pin to 60 ps at TT. The tree builder clusters a
# few leaves across 80 um or more (a brick loader flop near the SRAMs on a
# leaf of the west-edge port registers), and such a wire alone gives 130 ps.
# The far pins of each such leaf get a buffer of their own, placed among them.
set slew_target 50.0
proc scene_slew {pin scene} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
    }
  }
  return $worst
}

proc slow_clock_pins {target} {
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [scene_slew $pin tt]
    if {$slew > $target} {
      set net [get_net -of_objects $pin]
      dict lappend slow [get_full_name $net] [list [get_full_name $pin] $slew]
    }
  }
  return $slow
}

# Port register skew at SS by clock: the port register furthest from the mean
# over all the clock's registers. Sign-off averages each early and late
# arrival; with its 5% derates on both that is the late arrival scaled by a
# constant, so late arrivals are read here against the mean late arrival.
proc port_register_skew {registers} {
  set sum [dict create]
  set count [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    dict incr count $clock
    if {![dict exists $sum $clock]} {
      dict set sum $clock 0.0
    }
    dict set sum $clock [expr {[dict get $sum $clock] + [get_property $pin arrival_max_rise]}]
  }
  set worst [dict create]
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "port register $name has [llength $clocks] clocks"
    }
    set clock [get_full_name [lindex $clocks 0]]
    set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    set skew [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {![dict exists $worst $clock] || $skew > [dict get $worst $clock]} {
      dict set worst $clock $skew
    }
  }
  set skew {}
  dict for {clock value} $worst {
    lappend skew $clock [format %.1f $value]
  }
  return $skew
}

# Port registers
# These registers keep their leaf: a buffer of their own would delay them by
# about 20 ps (run full-3: two scan chain ends went from 40 to 58 ps over the
# mean). Taking the other far pins off their leaf brings their own slew down
# too (63 to about 43 ps at TT, run full-3's database).
set port_registers [port_registers]
set port_skew_before [port_register_skew $port_registers]
set port_register_set [dict create]
foreach name $port_registers {
  dict set port_register_set $name/CLK 1
}

set slow [slow_clock_pins $slew_target]
set slow_before 0
set worst_before 0
dict for {net pins} $slow {
  incr slow_before [llength $pins]
  foreach entry $pins {
    set worst_before [expr {max($worst_before, [lindex $entry 1])}]
  }
}

# Placement and connections before the edits
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement_of $inst]
}

# Pin swaps change a net's pins without moving a cell
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [connections_of $net]
  }
}

# The incremental global route must see the netlist edits as they happen,
# or it leaves the new nets without guides.
remove_fillers
global_route -start_incremental
set leaf_buffers 0
dict for {net pins} $slow {
  set loads {}
  set x 0.0
  set y 0.0
  foreach entry $pins {
    if {[dict exists $port_register_set [lindex $entry 0]]} {
      continue
    }
    set pin [get_pins [lindex $entry 0]]
    lappend loads $pin
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $loads]
  if {$count == 0} {
    continue
  }
  set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  insert_buffer -load_pins $loads -buffer_cell BUFx8_ASAP7_75t_L -location $location \
    -buffer_name clock_leaf -net_name clock_leaf
  incr leaf_buffers
}

# Timing after the new buffers
# A new buffer delays its pins' clock by about 20 ps, which the repair below
# takes up on the paths into and out of them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_utilization 70 -sequence sizeup,swap,vt_swap
repair_timing -hold -hold_margin 10 -max_utilization 70

# Legalize new and resized cells only
legalize_changed

# Nets to route again
# The nets of changed cells or pins, and those in the router's last violations: the
# router on a routed block keeps most wires and can stall on a few crowded
# spots. Those nets also lose their non-default spacing, which clock nets carry.
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_of $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
# The ECO stage leaves no router report when it had nothing to repair.
set router_report $reports/eco_drc.rpt
if {![file exists $router_report]} {
  set router_report $reports/route_drc.rpt
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $connected $name] || [dict get $connected $name] ne [connections_of $net])} {
    dict set reroute $name $net
  }
}
set violations_before 0
set handle [open $router_report]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations_before
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "router report names net $name, which the database lacks"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
close $handle

dict for {name net} $reroute {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_post.rpt

# Fill and detailed route
place_fill
set violations [route_detailed post Post]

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
write_db $build/5_post.odb

# Extracted parasitics, every scene
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_post.spef
foreach scene {ss ff tt} {
  read_spef -corner $scene $build/5_post.spef
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/post_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/post_hold_paths.rpt

set slow_after 0
set worst_after 0
dict for {net pins} [slow_clock_pins $slew_target] {
  incr slow_after [llength $pins]
  foreach entry $pins {
    set worst_after [expr {max($worst_after, [lindex $entry 1])}]
  }
}

set summary [open $reports/post_summary.rpt w]
puts $summary "clock_pins_over_${slew_target}_ps_tt $slow_before $slow_after"
puts $summary "worst_clock_pin_slew_tt_ps [format %.1f $worst_before] [format %.1f $worst_after]"
puts $summary "clock_leaf_buffers $leaf_buffers"
puts $summary "port_register_skew_slow_ps $port_skew_before [port_register_skew $port_registers]"
puts $summary "nets_rerouted [dict size $reroute]"
puts $summary "router_violations $violations_before $violations"
foreach scene {ss ff} {
  puts $summary "wns_${scene}_ps [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]"
  puts $summary "hold_${scene}_ps [format %.1f [worst_hold $scene]]"
}
puts $summary "hold_ports_ff_ps [format %.1f [worst_port_hold ff]]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "cap_violations [sta::max_capacitance_violation_count]"
puts $summary "run_time_min [format %.1f [expr {([clock seconds] - $start) / 60.0}]]"
close $summary
set handle [open $reports/post_summary.rpt]
foreach line [split [string trim [read $handle]] \n] {
  puts "Post: $line"
}
close $handle
