# Clock trees, early SRAM branch and timing repair at SS and FF
source [file dirname [info script]]/setup.tcl
read_fast_corner
load_stage 3_place.odb
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SRAM clock pins off the tree
# The builder would give the SRAMs a macro tree of their own, whose lead on
# the registers it does not control. They are hung on an early branch of the
# register tree once that is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Spare flops off the tree
# Spare groups lie in the SRAM channels and the empty strip as well, and as
# sinks they made the builder reach out to them: on trial sp1 the clk
# registers' mean arrival at SS came 16 ps later and the port registers
# spread from -41 to +54 ps. They have no timing, so each is hung on the
# leaf of its nearest ungated register once the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
  }
}

# Trees for clk and axi_clk
# Sign-off holds every clock pin to 60 ps of slew at TT. With the default
# clusters, leaf nets under the front end's gates spread far enough to reach
# 122 ps there, so the leaves are kept smaller and the clock nets repaired to
# 60 ps at SS. A leaf of 12 registers within 30 um needs no more than a
# BUFx4; the builder's own choice, BUFx8, took a quarter of the clock power.
# Dummy loads only balance the builder's load model, and the gated branches
# are brought to the ungated arrival by the gate buffers below.
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Late arrival at SS of each register below a clock net, through buffers only
proc register_arrivals {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        # Dummy loads that balance the tree drive nothing.
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^S?DFF|^SDF} $master]} {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late arrival at SS of the registers' clock pins
proc clock_arrival {registers} {
  set arrivals {}
  foreach inst $registers {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return [mean $arrivals]
}

# Registers below a clock net, through buffers only
proc branch_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^S?DFF|^SDF} $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Ungated nets of the clk tree with their driver's arrival and place
# The SRAM branch and the buffers ahead of the clock gates are left out: a
# leaf, gate or SRAM moved there would shift the SRAM clock or a gated branch
# with it.
proc ungated_taps {} {
  set taps {}
  set pending [list [[ord::get_db_block] findNet clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![regexp {^(sram_clock_buffer|gate_delay)} [[$driver getInst] getName]]} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend taps [list $net [get_property $pin arrival_max_rise] [[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        # Dummy loads that balance the tree drive nothing.
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $taps
}

# The tap nearest to a place whose arrival lies in a window
proc nearest_tap {taps low high location} {
  lassign $location x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival place
    if {$arrival < $low || $arrival > $high} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Worst slack at each instance's data pins
proc slack_by_instance {delay scene limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [get_property $path endpoint]]
    set inst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $inst] || $slack < [dict get $slacks $inst]} {
      dict set slacks $inst $slack
    }
  }
  return $slacks
}

# Gated branches to the ungated registers' arrival
# The builder balances the branches behind clock gates coarsely, and some
# arrive 30 to 40 ps ahead of the ungated registers. Such a gate gets buffers
# ahead of its clock pin, about 20 ps apiece at SS.
set ungated [mean [register_arrivals [$block findNet clk]]]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set branch [register_arrivals [[$inst findITerm GCLK] getNet]]
  set clock [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]
  if {$branch eq {} || [get_property $clock name] ne "clk"} continue
  set count [expr {round(($ungated - [mean $branch]) / 20.0)}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name gate_delay
    incr gate_buffers
  }
}
estimate_parasitics -placement

# Spare flops on the leaves of their nearest ungated registers
set leaf_registers {}
foreach inst [branch_registers [$block findNet clk]] {
  lassign [$inst getLocation] x y
  lappend leaf_registers [list $x $y [[$inst findITerm CLK] getNet]]
}
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set best {}
  foreach entry $leaf_registers {
    lassign $entry leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
}
estimate_parasitics -placement

# axi_clk to the core clock's insertion delay
# Paths between the two clocks are timed as synchronous, so the small AXI tree
# gets buffers at its root until its registers' mean arrival at SS is within
# half a buffer of the core registers'.
set core_mean [mean_clock_arrival clk ss]
set axi_port [[$block findBTerm axi_clk] getBBox]
set axi_chain [list [expr {[$axi_port xCenter] / double($dbu)}] [expr {[$axi_port yMin] / double($dbu) - 4.0}]]
set axi_buffers 0
while {$core_mean - [mean_clock_arrival axi_clk ss] > 12.0} {
  if {[incr axi_buffers] > 20} {
    error "axi_clk still [expr {$core_mean - [mean_clock_arrival axi_clk ss]}] ps ahead of clk after 20 buffers"
  }
  insert_buffer -net axi_clk -buffer_cell BUFx4_ASAP7_75t_L -location $axi_chain -buffer_name axi_clk_delay
  estimate_parasitics -placement
}

# Early SRAM branch
# The SRAM inputs need 50 ps of hold at every corner. Each SRAM clock pin gets
# a buffer of its own, fed from the nearest ungated net of the core tree that
# puts the pin about sram_lead ahead of the registers' mean at SS, and about
# half that at FF. The address and write paths have over 400 ps of setup to
# give.
set sram_lead 120.0
# The buffer with its 25 fF load and the wire from the tap
set buffer_delay 60.0
set tap_target [expr {$core_mean - $sram_lead - $buffer_delay}]
set taps [ungated_taps]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest [nearest_tap $taps [expr {$tap_target - 20.0}] [expr {$tap_target + 20.0}] [list $pin_x $pin_y]]
  if {$nearest eq ""} {
    error "no ungated net of the clk tree arrives near [format %.0f $tap_target] ps"
  }

  # insert_buffer loses track of parasitics on a pin connected by odb, so the
  # buffer is built by odb too. The pins face east, so it goes just outside the
  # 2 um halo.
  set name [string map {u_buffer. "" .u_ram ""} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  set branch [odb::dbNet_create $block sram_clock_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  $buffer setLocation [expr {$pin_x + 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# Port register leaves
# The ports are timed from the core mean, so a port register clocked late
# takes hold buffers for all of its lateness, and sign-off holds each port
# register to 47 ps of the mean. In run full-11 the brick port registers hung
# on leaves fed over 75 um of wire and arrived 30 to 40 ps after the mean,
# which cost over 700 hold buffers; on trial c5 the scan chain ends in the
# status counters, behind their clock gate, arrived 39 ps after it. A leaf
# whose port registers arrive more than port_late after their aim moves to
# the net of its own tree (the ungated tree, or the branch of its clock gate)
# that brings them nearest to the aim. Leaves of input port registers only
# aim port_lead ahead of the mean: the brick and particle inputs have over
# 300 ps of setup to give. Arrivals here are late ones at SS, against the
# mean late arrival; the SDC's mean is the mean of early and late, about 15
# ps below that, which trial c5's leaves were aimed at by mistake: they came
# 44 ps early.
set port_late 5.0
set port_lead 10.0
set port_wire 0.45
# A register hung on a trunk net far from its driver sees the trunk's slow
# edge: in run full-13 such moves gave up to 149 ps at SS on the estimate and
# 136 ps at TT routed, against sign-off's 60. A move that leaves a moved
# register's clock pin above port_slew at SS, and above its slew before the
# move, goes back.
set port_slew 45.0
set port_early 8.0
set port_floor 25.0
set port_tries 3
set port_errors [dict create leaf {} pins {}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_n axi_rst_n}} {
    lappend data_inputs $port
  }
}
set input_registers [dict create]
foreach cell [get_cells [get_fanout -from $data_inputs -endpoints_only -only_cells]] {
  dict set input_registers [get_full_name $cell] 1
}
set port_register_names [dict create]
foreach name [port_registers] {
  dict set port_register_names [string map {\\ {}} $name] 1
}

# Nets of each tree: the ungated one, and each clk gate's branch with the
# gate's own output
set trees [dict create clk [ungated_taps]]
set clk_registers [branch_registers [$block findNet clk]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]
  if {[get_property $clock name] ne "clk"} continue
  set gclk [[$inst findITerm GCLK] getNet]
  lappend clk_registers {*}[branch_registers $gclk]
  set branch {}
  set pending [list $gclk]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend branch [list $net [get_property $pin arrival_max_rise] [[$driver getInst] getLocation]]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  dict set trees [$inst getName] $branch
}
set late_mean [clock_arrival $clk_registers]

# Each move is read at once, so that the next sees the loads it left; one
# that left its registers further from the aim, or too far ahead of the
# mean, goes back. Up to two port
# registers among other registers move alone, by their clock pins, since
# their leaf's buffer would take its other registers along; more move with
# their leaf buffer.
set port_leaves_moved 0
set port_pins_moved 0
dict for {tree nets} $trees {
  foreach entry $nets {
    set net [lindex $entry 0]
    set leaf [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set registers {}
    set others 0
    set inputs_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {![$iterm isInputSignal] || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
      if {[dict exists $port_register_names $name]} {
        lappend registers $inst
        if {![dict exists $input_registers $name]} {
          set inputs_only 0
        }
      } else {
        incr others
      }
    }
    if {$registers eq {}} continue
    set aim [expr {$inputs_only ? -$port_lead : 0.0}]
    set late [expr {[clock_arrival $registers] - $late_mean - $aim}]
    if {$late <= $port_late} continue

    # Candidate nets by their arrival with the wire from their driver, the
    # wire reckoned at port_wire ps a micron as the brick leaves of run
    # full-11 had it. The estimate after a move differs from that by an error
    # that each move measures (trial c12: moved leaves came 20 to 27 ps ahead
    # of the aim); the next try, and the next leaf's first, take the mean
    # error of the moves of its kind so far.
    set kind [expr {[llength $registers] <= 2 && $others > 0 ? "pins" : "leaf"}]
    if {$kind eq "leaf"} {
      set input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    } else {
      set input_arrival [clock_arrival $registers]
    }
    set wanted [expr {$input_arrival - $late}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_input [$leaf findITerm A]
    set candidates {}
    foreach tap $nets {
      lassign $tap tap_net arrival place
      set wire [expr {$port_wire * (abs([lindex $place 0] - $leaf_x) + abs([lindex $place 1] - $leaf_y)) / double($dbu)}]
      if {$arrival + $wire >= $input_arrival - 5.0} continue
      if {$tap_net eq $net || ($kind eq "leaf" && $tap_net eq [$leaf_input getNet])} continue
      lappend candidates [list $tap_net [expr {$arrival + $wire - $wanted}]]
    }
    if {$candidates eq {}} {
      puts [format "Port: leaf %s registers %d late %.1f no net near %.1f ps" [$net getName] [llength $registers] $late $wanted]
      continue
    }
    if {$kind eq "pins"} {
      set moved {}
      foreach inst $registers {
        lappend moved [$inst findITerm CLK]
      }
    } else {
      set moved [list $leaf_input]
    }
    set slew_before 0.0
    foreach inst $registers {
      set slew_before [expr {max($slew_before, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
    }
    set original [[lindex $moved 0] getNet]

    # Up to port_tries nets, until one lands within port_early ahead of the
    # aim and port_late after it. The nearest of those tried is kept if it
    # is nearer than the leaf was, its slew stays within bounds, and it lands
    # no more than port_floor ahead of the mean: in run full-13 the moved
    # brick leaves came 12 ps further ahead of the mean once routed (clock
    # arrivals of 4_cts and 6_final read side by side).
    set tried {}
    set best ""
    set best_now $late
    set best_slew 0.0
    for {set try 0} {$try < $port_tries} {incr try} {
      set errors [dict get $port_errors $kind]
      set bias [expr {[llength $errors] ? [mean $errors] : 0.0}]
      set pick ""
      set pick_gap 1e9
      foreach candidate $candidates {
        lassign $candidate tap_net predicted
        if {$tap_net in $tried} continue
        if {abs($predicted + $bias) < $pick_gap} {
          set pick $candidate
          set pick_gap [expr {abs($predicted + $bias)}]
        }
      }
      if {$pick eq ""} break
      lassign $pick tap_net predicted
      lappend tried $tap_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $tap_net
      }
      estimate_parasitics -placement
      set now [expr {[clock_arrival $registers] - $late_mean - $aim}]
      set slew 0.0
      foreach inst $registers {
        set slew [expr {max($slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
      }
      dict lappend port_errors $kind [expr {$now - $predicted}]
      set fits [expr {$slew <= max($port_slew, $slew_before)}]
      if {$fits && $now + $aim >= -$port_floor && abs($now) < abs($best_now)} {
        set best $tap_net
        set best_now $now
        set best_slew $slew
      }
      if {$fits && $now >= -$port_early && $now <= $port_late} break
    }
    if {$best eq ""} {
      set tap_net $original
      set now $late
      set slew $slew_before
      set verdict restored
    } else {
      set tap_net $best
      set now $best_now
      set slew $best_slew
      set verdict moved
      if {$kind eq "leaf"} {
        incr port_leaves_moved
      } else {
        incr port_pins_moved [llength $moved]
      }
    }
    if {[[lindex $moved 0] getNet] ne $tap_net} {
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $tap_net
      }
      estimate_parasitics -placement
    }
    puts [format "Port: %s %s registers %d of %d late %.1f now %.1f slew %.1f tries %d %s" $kind [$net getName] \
      [llength $registers] [expr {[llength $registers] + $others}] $late $now $slew [llength $tried] $verdict]
  }
}

# Constraints again, with port budgets from the built tree
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths_before_repair.rpt

# Useful skew at the clock leaves
# In run full-7 the worst routed paths ended at registers whose own paths
# out had hundreds of picoseconds to spare (the z stage's Booth rows), or
# started at registers that captured with room (the spline's fraction
# registers behind the input gate, 57 ps after their capture clock). The
# registers of a leaf that capture short of skew_capture and launch with two
# buffer delays more get a buffer of their own behind the leaf, if their hold
# at FF keeps its margin. A clock gate whose registers launch short and
# capture with room moves ahead of the delay buffer that feeds it.
set skew_capture 25.0
set skew_buffer_ss 20.0
set skew_buffer_ff 12.0
set skew_hold_margin 10.0

# Worst setup slack at SS and hold slack at FF of the paths from clock pins
proc launch_slack {pins delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -from $pins -group_path_count 1] {
    set worst [get_property $path slack]
  }
  return $worst
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return [get_pins [$inst getName]/CLK]
    }
  }
  return ""
}

set capture [slack_by_instance max ss [expr {$skew_capture + 100.0}]]

# Registers on port paths stay where the tree put them, since sign-off holds
# their clock arrivals to a window about the mean.
set port_registers [dict create]
foreach name [port_registers] {
  dict set port_registers [string map {\\ {}} $name] 1
}
puts "Skew: [dict size $port_registers] registers on port paths kept"
set hold [slack_by_instance min ff [expr {$skew_hold_margin + 40.0}]]

# Registers behind their leaf nets, and those that capture short
set skew_buffers 0
set skew_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set short {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $capture $name] && [dict get $capture $name] < $skew_capture
        && ![dict exists $port_registers $name]} {
      lappend short $inst
    }
  }
  if {$short eq {}} continue
  set pins {}
  set worst_capture 1e9
  set worst_hold 1e9
  foreach inst $short {
    set name [string map {\\ {}} [$inst getName]]
    lappend pins [clock_pin_of $inst]
    set worst_capture [expr {min($worst_capture, [dict get $capture $name])}]
    if {[dict exists $hold $name]} {
      set worst_hold [expr {min($worst_hold, [dict get $hold $name])}]
    }
  }
  set launch [launch_slack $pins max ss]
  set verdict skipped
  if {$launch - $worst_capture >= 2 * $skew_buffer_ss && $worst_hold - $skew_buffer_ff >= $skew_hold_margin} {
    set x 0
    set y 0
    foreach inst $short {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set location [list [expr {$x / double([llength $short]) / $dbu}] [expr {$y / double([llength $short]) / $dbu}]]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name skew_delay -net_name skew_delay
    incr skew_buffers
    incr skew_registers [llength $short]
    set verdict delayed
  }
  puts [format "Skew: leaf %s registers %d capture %.1f launch %.1f hold_ff %.1f %s" \
    [$net getName] [llength $short] $worst_capture $launch $worst_hold $verdict]
}

# Gated branches that launch short: the gate moves ahead of its delay buffer
set skew_bypassed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_net [[$gate findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![regexp {^(delaybuf|gate_delay)} [$buffer getName]]} continue
  set registers [branch_registers [[$gate findITerm GCLK] getNet]]
  if {$registers eq {}} continue
  set on_port_path 0
  foreach inst $registers {
    if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
      set on_port_path 1
    }
  }
  if {$on_port_path} continue
  set pins {}
  set worst_capture 1e9
  foreach inst [concat $registers [list $gate]] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $capture $name]} {
      set worst_capture [expr {min($worst_capture, [dict get $capture $name])}]
    }
  }
  foreach inst $registers {
    lappend pins [clock_pin_of $inst]
  }
  set launch [launch_slack $pins max ss]
  if {$launch >= $skew_capture} continue
  set hold_out [launch_slack $pins min ff]
  # The buffer's own delay at SS, and at FF about 0.6 of it
  set buffer_ss [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
                       - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set verdict skipped
  if {$worst_capture - $launch >= 2 * $buffer_ss && $hold_out - 0.6 * $buffer_ss >= $skew_hold_margin} {
    # The gate moves up to the delay buffer's input; a buffer left without
    # loads goes.
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$buffer findITerm A] getNet]
    if {[llength [$clock_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $clock_net
    }
    incr skew_bypassed
    set verdict advanced
  }
  puts [format "Skew: gate %s registers %d capture %.1f launch %.1f hold_out_ff %.1f buffer %.1f %s" \
    [$gate getName] [llength $registers] $worst_capture $launch $hold_out $buffer_ss $verdict]
}
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths_skewed.rpt

# Setup and hold repair at SS and FF
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build/4_cts.odb

# Reports at SS, hold at FF too
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_clock_skew -scenes ss -digits 1 > $reports/cts_clocks.rpt
report_power -corner ss -digits 3 > $reports/cts_power.rpt
report_clock_latency -scenes ss -digits 1 >> $reports/cts_clocks.rpt

set summary [open $reports/cts_summary.rpt w]
puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
foreach scene {ss ff} {
  puts $summary "hold_${scene}_ps [format %.1f [worst_hold $scene]]"
}
puts $summary "hold_ports_ff_ps [format %.1f [worst_port_hold ff]]"
foreach clock {clk axi_clk} {
  foreach scene {ss ff} {
    puts $summary "${clock}_mean_${scene}_ps [format %.1f [mean_clock_arrival $clock $scene]]"
  }
}
puts $summary "axi_clk_delay_buffers $axi_buffers"
puts $summary "gate_delay_buffers $gate_buffers"
puts $summary "skew_delay_buffers $skew_buffers registers $skew_registers"
puts $summary "skew_gates_advanced $skew_bypassed"
puts $summary "port_leaves_moved $port_leaves_moved port_register_pins_moved $port_pins_moved"
# Port registers' late arrivals at SS against the mean late arrival of clk
set late_mean [clock_arrival $clk_registers]
set offsets {}
foreach inst $clk_registers {
  if {[dict exists $port_register_names [string map {\\ {}} [$inst getName]]]} {
    lappend offsets [expr {[clock_arrival [list $inst]] - $late_mean}]
  }
}
puts $summary "port_register_offset_ss_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]"
set arrivals [register_arrivals [$block findNet clk]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend arrivals {*}[register_arrivals [[$inst findITerm GCLK] getNet]]
  }
}
puts $summary "register_arrival_ss_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]"
foreach sram $srams {
  set pin [get_pins [$sram getName]/clk]
  puts $summary "[$sram getName]_clk_ss_ps [format %.1f [get_property $pin arrival_max_rise]]"
}
close $summary
foreach line [split [string trim [exec cat $reports/cts_summary.rpt]] \n] {
  puts "CTS: $line"
}
