# Setup and hold on the post-route database: threshold swaps, and on a miss sizing and buffers
set start [clock seconds]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
load_routed 5_post

set block [ord::get_db_block]
set reports $build/reports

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

# Threshold swap on the routed wires
# An RVT or LVT cell and its faster twin (RVT to LVT, LVT to SLVT) share
# footprint and pins, so a swap leaves every wire and the extracted
# parasitics as they are, and the slack read after it is the routed one. The
# cells of the worst path at SS take their twins until every endpoint keeps
# setup_goal, 5 ps above the setup target of 10 ps. Run full-9 reached the
# post-route stage at +7.3 ps, where the repair below, which buffers and
# resizes, routed to +0.2 ps on a copy (trial rep-9) against its own +15.1 ps.
set setup_goal 15.0
set hold_margin 10.0

proc faster_twin {master} {
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $name - base]} {
    return [[ord::get_db] findMaster ${base}L]
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name - base]} {
    return [[ord::get_db] findMaster ${base}SL]
  }
  return NULL
}

# Worst path of one scene over all path groups
proc worst_path {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Logic cells that drive the data path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal] || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  return $cells
}

set before [timing_figures]
set swapped [dict create]
for {set round 0} {$round < 1000} {incr round} {
  set path [worst_path max ss]
  if {[get_property $path slack] >= $setup_goal} break
  set changed 0
  foreach inst [path_cells $path] {
    set twin [faster_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    if {![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] [[$inst getMaster] getName]
    }
    $inst swapMaster $twin
    incr changed
  }
  if {!$changed} {
    puts "Repair: [get_full_name [get_property $path endpoint]] at [format %.1f [get_property $path slack]] ps has no cell left to swap"
    break
  }
}

# Hold after the swap
# A faster cell shortens the hold paths through it too. While the worst hold
# path of a scene is short of the margin and worse than before the swap, its
# swapped cells go back.
set restored 0
foreach scene {ss ff} {
  set floor [expr {min($hold_margin, [dict get $before hold_${scene}_ps])}]
  while {[set path [worst_path min $scene]] ne "" && [get_property $path slack] < $floor} {
    set changed 0
    foreach inst [path_cells $path] {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        incr changed
        incr restored
      }
    }
    if {!$changed} break
  }
}
set swap_lines [list "threshold_swaps [dict size $swapped] restored_for_hold $restored setup_goal_ps $setup_goal"]
puts "Repair: [lindex $swap_lines 0]"

# Power recovery by threshold
# Each cell and its slower twin (SLVT to LVT, LVT to RVT) share footprint and
# pins too. On run full-12's sign-off workload the registers, logic cells and
# data buffers that have a slower twin drew 0.54 mW more than their twins
# would (runs/full-13.rst). Such a cell whose pins all keep recover_slack of
# setup at SS takes its twin; clock tree cells, clock gates and the cells the
# swap above made faster keep theirs. Then, while paths at SS are short of
# recover_goal, 5 ps above setup_goal, the recovered cells on them go back:
# the registers at their ends as well as the logic between. A slower data
# cell only lengthens hold paths, and a slower register's clock pin load is
# the same within 0.1 fF, so hold is read again but not repaired here.
set recover_slack 40.0
set recover_goal [expr {$setup_goal + 5.0}]
# A slower twin drives a slower edge: only outputs at up to 200 ps of the
# libraries' 320 ps limit at SS are taken.
set recover_slew 200.0
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

proc slower_twin {master} {
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name - base]} {
    return [[ord::get_db] findMaster ${base}L]
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name - base]} {
    return [[ord::get_db] findMaster ${base}R]
  }
  return NULL
}

# Worst setup slack over an instance's signal pins, its clock pin aside, or
# nothing where an output's slew at SS is above recover_slew
proc instance_slack {inst} {
  global recover_slew
  # Fill, tap and decap cells have no signal pin and are left alone.
  set worst -1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal] && [get_property $pin slew_max] > $recover_slew} {
      return -1e9
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst == -1e9 || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Clock tree cells: an output on a clock net. A register's clock pin is on
# one too, and run full-13 (bbebdd1) asked this of every pin, which kept all
# 4,502 registers out of the recovery.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Candidates are read first and swapped together, since each swap would
# have the next reading update the timing.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $swapped [$inst getName]]} continue
  if {[string match ICG* [$master getName]] || [on_clock_net $inst]} continue
  set twin [slower_twin $master]
  if {$twin eq "NULL"} continue
  if {[instance_slack $inst] < $recover_slack} continue
  lappend candidates [list $inst $master $twin]
}
set recovered [dict create]
foreach candidate $candidates {
  lassign $candidate inst master twin
  dict set recovered [$inst getName] [$master getName]
  $inst swapMaster $twin
}
set recover_swapped [dict size $recovered]
puts "Repair: power recovery swapped $recover_swapped cells"

# Every instance on a path: launch and capture registers and the logic
proc path_instances {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend found [[sta::sta_to_db_pin $pin] getInst]
  }
  return $found
}

set recover_restored 0
for {set round 0} {$round < 100} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $recover_goal] {
    foreach inst [path_instances $path] {
      if {[dict exists $recovered [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $recovered [$inst getName]]]
        dict unset recovered [$inst getName]
        incr changed
      }
    }
  }
  incr recover_restored $changed
  puts "Repair: power recovery round $round restored $changed"
  if {!$changed} break
}
if {$changed} {
  error "power recovery still restoring cells after $round rounds"
}

# Slew and capacitance after the recovery
# Should a slower twin still break a slew or capacitance limit, the whole
# recovery goes back, and the summary says so.
set recover_undone 0
if {[list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]] ne $electrical_before} {
  dict for {name master} $recovered {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  set recovered [dict create]
  set recover_undone 1
}
# Hold by threshold
# A hold path short of hold_margin at either corner takes the slower twins of
# its logic cells that keep recover_slack of setup, which lengthens it with
# no new wire; the buffers and reroute below are left for what this cannot
# mend. In run full-12 the repair stage met +4.9 ps at FF.
set hold_swaps 0
foreach scene {ss ff} {
  for {set round 0} {$round < 200} {incr round} {
    set path [worst_path min $scene]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} break
    set changed 0
    foreach inst [path_cells $path] {
      set twin [slower_twin [$inst getMaster]]
      if {$twin eq "NULL" || [on_clock_net $inst] || [instance_slack $inst] < $recover_slack} continue
      if {![dict exists $recovered [$inst getName]]} {
        dict set recovered [$inst getName] [[$inst getMaster] getName]
      }
      $inst swapMaster $twin
      incr changed
      incr hold_swaps
      break
    }
    if {!$changed} break
  }
}
lappend swap_lines "hold_threshold_swaps $hold_swaps"
puts "Repair: [lindex $swap_lines end]"

lappend swap_lines "power_recovery_swaps [dict size $recovered] of $recover_swapped restored $recover_restored undone_for_slew_or_cap $recover_undone recover_slack_ps $recover_slack recover_goal_ps $recover_goal"
puts "Repair: [lindex $swap_lines end]"

# Input port hold against the reference register
# The SDC times every input from a reference register that at_mean_arrival
# picks, as the constraints are read, as the one nearest the mean clock
# arrival. Which register that is moves with a few picoseconds of arrival,
# and its early arrival at FF moves with it: in run full-14 the pick on
# 5_post arrived at 176.1 ps at FF, the pick on 5_repair at 164.7 ps and
# sign-off's at 164.0 ps, against a mean of 175.7 ps, and the worst input
# hold at FF read 11.7, 4.3 and 3.5 ps. Input paths are held here to
# hold_margin plus port_reference_guard at FF against this session's pick;
# one short of that takes a hold buffer at its endpoint, round by round.
set port_reference_guard 12.0
set port_hold_goal [expr {$hold_margin + $port_reference_guard}]
proc short_input_endpoints {goal} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes ff -from [all_inputs -no_clocks] \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $goal] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers and sizing, only on a miss
# The clock leaf buffers of the post-route stage delay their registers by up
# to 50 ps, which the stage's own repair saw only on estimated wires. Hold
# short of hold_margin at either corner is a miss too: run full-12 left the
# stage at +4.9 ps at FF, under the target of 10.
set swapped_figures [timing_figures]
set needed [expr {[dict get $swapped_figures wns_ss_ps] < 0 || [dict get $swapped_figures wns_ff_ps] < 0
                  || [dict get $swapped_figures hold_ss_ps] < $hold_margin
                  || [dict get $swapped_figures hold_ff_ps] < $hold_margin
                  || [dict get $swapped_figures hold_ports_ff_ps] < 6
                  || [llength [short_input_endpoints $port_hold_goal]] > 0
                  || [dict get $swapped_figures slew_violations] > 0
                  || [dict get $swapped_figures cap_violations] > 0}]
if {!$needed} {
  if {[dict size $swapped] || [dict size $recovered]} {
    write_routed 5_repair
    write_summary $before [timing_figures] $swap_lines
  } else {
    file copy -force $build/5_post.odb $build/5_repair.odb
    file copy -force $build/5_post.spef $build/5_repair.spef
    # file copy keeps the source's date, which make would read as out of date
    file mtime $build/5_repair.odb [clock seconds]
    write_summary $before $before {"nothing to repair, 5_repair.odb is a copy of 5_post.odb"}
  }
  exit 0
}

record_layout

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

# Slew and capacitance first: run full-13 left the post-route stage with 27
# pins over their slew limit, the loads of one register driving 26 pins
# (design review V30).
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 70 -sequence sizeup,swap,vt_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
set port_hold_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set short [short_input_endpoints $port_hold_goal]
  if {$short eq {}} break
  foreach pin $short {
    lassign [centre_of $pin] x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name port_hold -net_name port_hold
    incr port_hold_buffers
  }
}
set short [short_input_endpoints $port_hold_goal]
puts "Repair: port_hold_buffers $port_hold_buffers short_of_[format %.0f $port_hold_goal]_ps [llength $short]"

lassign [reroute repair Repair] changed rerouted violations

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
write_routed 5_repair

# Reports on extracted parasitics
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/repair_hold_paths.rpt
write_summary $before [timing_figures] [list {*}$swap_lines "long_net_buffers [llength $long_net_buffers]" "cells_changed [dict size $changed]" \
  "port_hold_buffers $port_hold_buffers" \
  "nets_rerouted $rerouted" "router_violations $violations"]
