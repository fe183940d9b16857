# Metal-only ECO on the final database: the patch on spare cells, the changed
# nets rerouted, every cell, fill cell and placement left as it is
set start [clock seconds]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
set eco $::env(ECO_DIR)
foreach input [list $eco/base.odb $eco/base.spef $eco/patch.tcl $eco/base_chains.tsv] {
  if {![file exists $input]} {
    error "ECO input $input not found"
  }
}

read_fast_corner
set ::clock_tree_built 1
read_db $eco/base.odb
read_sdc_strict $::env(SDC)
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach scene {ss ff} {
  read_spef -corner $scene $eco/base.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and connections before the patch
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

# Patch commands
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# A spare and its tie net carry dont_touch, which stops any connection
# change (ODB-0370): a used spare drops it, and the tie net gets it back.
proc eco_connect {inst_name pin net_name} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [[ord::get_db_block] findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "cannot connect $inst_name/$pin to $net_name"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

# Clock of a spare flop: the leaf of the gate's branch nearest the flop
proc eco_clock {flop_name gate_name} {
  set flop [eco_inst $flop_name]
  set pending [list [[[eco_inst $gate_name] findITerm GCLK] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set best {}
  lassign [$flop getLocation] x y
  foreach net [lsort -unique $leaves] {
    foreach iterm [$net getITerms] {
      if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq {}} {
    error "no register leaf behind $gate_name"
  }
  eco_connect $flop_name CLK [[lindex $best 1] getName]
  puts [format "ECO: %s clocked from %s, %.1f um from its nearest register" $flop_name \
          [[lindex $best 1] getName] [expr {[lindex $best 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Scan: the spare flop goes into the chain of the nearest register of its
# clock, after that register, and takes its scan enable
set chain_rows {}
set chain_file [open $eco/base_chains.tsv]
gets $chain_file chain_header
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chain_file

proc eco_scan {flop_name} {
  global chain_rows
  set block [ord::get_db_block]
  set flop [eco_inst $flop_name]
  lassign [$flop getLocation] x y
  set best {}
  foreach row $chain_rows {
    lassign $row chain domain position name inversions
    if {$domain ne "clk"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain register $name not in the database"
    }
    set next {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
        set next $iterm
      }
    }
    if {$next eq {}} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst $next $row]
    }
  }
  if {$best eq {}} {
    error "no chain register for $flop_name"
  }
  lassign $best distance register next row
  set scan_net [[$register findITerm QN] getNet]
  eco_connect $flop_name SI [$scan_net getName]
  eco_connect $flop_name SE [[[$register findITerm SE] getNet] getName]
  eco_connect [[$next getInst] getName] SI [[[$flop findITerm QN] getNet] getName]

  # Chain table: the flop after its register, and one more inversion after it
  lassign $row chain domain position name inversions
  set rows {}
  foreach entry $chain_rows {
    lassign $entry entry_chain entry_domain entry_position entry_name entry_inversions
    if {$entry_chain == $chain && $entry_position > $position} {
      set entry [list $entry_chain $entry_domain [expr {$entry_position + 1}] $entry_name [expr {$entry_inversions + 1}]]
    }
    lappend rows $entry
    if {$entry eq $row} {
      lappend rows [list $chain $domain [expr {$position + 1}] $flop_name [expr {$inversions + 1}]]
    }
  }
  set chain_rows $rows
  puts [format "ECO: %s in chain %s after %s, %.1f um away" $flop_name $chain $name [expr {$distance / 1000.0}]]
}

global_route -start_incremental
source $eco/patch.tcl

# Wires of the changed nets
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [connections_of $net]} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $eco/reports/congestion_eco_metal.rpt
set violations [route_detailed eco_metal ECO]

# Base layers: every cell where it was, as it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [placement_of $inst]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $placed]} {
  error "ECO moved, changed or added $moved cells"
}

# Database, parasitics and chains
write_db $eco/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $eco/6_final.spef
}
set chain_file [open $eco/scan_chains.tsv w]
puts $chain_file $chain_header
foreach row $chain_rows {
  puts $chain_file [join $row \t]
}
close $chain_file

# Netlist, DEF and GDS as the final stage writes them
global_connect
write_def $eco/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco/6_final.v
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $eco/klayout.lyt --reference-dir $eco --lef-files {*}$lefs
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
file delete -force $eco/6_final.gds
exec -ignorestderr env GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$::env(TOP) \
  -rd in_def=$eco/6_final.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$eco/6_final.gds -rd tech_file=$eco/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout

# Timing on the extracted parasitics
set lines {}
foreach scene {ss ff} {
  set corner [sta::find_scene $scene]
  lappend lines "setup_${scene}_ps [sta::format_time [sta::worst_slack_scene $corner max] 1]"
  lappend lines "hold_${scene}_ps [sta::format_time [sta::worst_slack_scene $corner min] 1]"
}
set eco_pins {}
foreach net $rerouted {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend eco_pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay min_max -to $eco_pins -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $eco/reports/eco_metal_paths.rpt
set names [lsort [lmap net $rerouted {$net getName}]]
set out [open $eco/rerouted.txt w]
puts $out [join $names \n]
close $out
lappend lines "nets_rerouted [llength $rerouted]" "router_violations $violations" \
  "run_time_min [format %.1f [expr {([clock seconds] - $start) / 60.0}]]"
set summary [open $eco/eco_summary.rpt w]
puts $summary [join $lines \n]
close $summary
foreach line $lines {
  puts "ECO: $line"
}
