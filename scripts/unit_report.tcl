# Worst setup paths by unit, unit spread and register reach on a routed database
source [file dirname [info script]]/../flow/setup.tcl

set db_path [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "$build/6_final.odb"}]
set spef_path [expr {[info exists ::env(UNIT_SPEF)] ? $::env(UNIT_SPEF) : "$build/6_final.spef"}]
set out_dir [expr {[info exists ::env(UNIT_REPORT_DIR)] ? $::env(UNIT_REPORT_DIR) : "$build/reports/units"}]
foreach path [list $db_path $spef_path] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

# Routed design at SS, propagated clocks, extracted wires
read_db $db_path
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
read_spef $spef_path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir

# Names and places
# ODB keeps the escapes of the Verilog names (scaled\[2\]\[12\]).
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc unit_of {name} {
  set parts [lmap part [split $name .] {regsub {[\[$].*} $part ""}]
  if {[lindex $parts 0] eq "u_front_end" && [llength $parts] > 1} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# Registers, clock gates and macros end a walk back through the logic
proc is_boundary {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Plain text and TSV copies of one table
proc write_table {name title columns rows} {
  global out_dir
  set tsv [open $out_dir/$name.tsv w]
  puts $tsv [join $columns \t]
  foreach row $rows {
    puts $tsv [join $row \t]
  }
  close $tsv

  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines [list $title ""]
  foreach row [concat [list $columns] $rows] {
    set line ""
    foreach cell $row width $widths {
      set align [expr {[string is double -strict $cell] || $cell eq "-" ? "" : "-"}]
      append line [format "%${align}${width}s  " $cell]
    }
    lappend lines [string trimright $line]
  }
  set text [open $out_dir/$name.txt w]
  puts $text [join $lines \n]
  close $text
  puts [join $lines \n]
  puts ""
}

# Units of named and owned cells
# Synthesis leaves the gates without hierarchical names, so each one takes the
# unit of the first register found behind it on a walk back from the D pins.
# The logic left over that feeds a macro or a clock gate goes to its unit next.
# Scan enables and clock pins are not followed, to keep their buffer trees out.
set units [dict create]
set unit_of_inst [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set roots [lindex [split [plain_name $inst] .] 0] 1
  }
}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[is_register $inst] || ([string first . $name] > 0 && [dict exists $roots [lindex [split $name .] 0]])} {
    dict set unit_of_inst [$inst getId] [list [unit_of $name] named]
  }
}

proc claim {unit queue} {
  global unit_of_inst
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      continue
    }
    set source [$driver getInst]
    if {[is_boundary $source] || [dict exists $unit_of_inst [$source getId]]} {
      continue
    }
    dict set unit_of_inst [$source getId] [list $unit owned]
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    claim [lindex [dict get $unit_of_inst [$inst getId]] 0] [list [[$inst findITerm D] getNet]]
  }
}
foreach inst [$block getInsts] {
  if {[is_register $inst] || ![is_boundary $inst] || ![dict exists $unit_of_inst [$inst getId]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "SE"} {
      lappend nets [$iterm getNet]
    }
  }
  claim [lindex [dict get $unit_of_inst [$inst getId]] 0] $nets
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set unit (none)
  set kind unowned
  if {[dict exists $unit_of_inst [$inst getId]]} {
    lassign [dict get $unit_of_inst [$inst getId]] unit kind
  }
  dict lappend units $unit [list {*}[centre $inst] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] $kind]
}

proc inst_unit {inst} {
  global unit_of_inst
  expr {[dict exists $unit_of_inst [$inst getId]] ? [lindex [dict get $unit_of_inst [$inst getId]] 0] : "(none)"}
}

# Worst setup endpoints
# A search frees the paths of the one before, so each path is read out whole here.
set endpoint_count 200
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      lappend ends (port) {}
    } else {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lappend ends [inst_unit $inst] $inst
    }
  }
  lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] {*}$ends]
}
if {$found eq {}} {
  error "no setup path in $db_path"
}
set worst {}
set seen [dict create]
foreach entry [lsort -real -index 0 $found] {
  if {[dict exists $seen [lindex $entry 1]]} {
    continue
  }
  dict set seen [lindex $entry 1] 1
  lappend worst $entry
  if {[llength $worst] == $endpoint_count} {
    break
  }
}

set groups [dict create]
foreach entry $worst {
  lassign $entry slack endpoint start_unit start end_unit end
  dict lappend groups [list $start_unit $end_unit] $slack
}
set rows {}
dict for {key slacks} $groups {
  lappend rows [list {*}$key [llength $slacks] [format %.1f [tcl::mathfunc::min {*}$slacks]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]]
}
set rows [lsort -real -index 3 $rows]
write_table setup_paths_by_unit \
  "Worst [llength $worst] setup endpoints at SS by start and end unit, slack in ps ($db_path, [file tail $spef_path])" \
  {start_unit end_unit paths worst_ps mean_ps} $rows

# Spread of each unit's cells
set rows {}
dict for {unit cells} $units {
  set named 0
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  lassign [lindex $cells 0] x0 y0
  set x1 $x0
  set y1 $y0
  foreach cell $cells {
    lassign $cell x y cell_area kind
    if {$kind eq "named"} {
      incr named
    }
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set count [llength $cells]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance 0.0
  foreach cell $cells {
    set distance [expr {$distance + hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
  }
  set row [list $unit $count $named [expr {$unit eq "(none)" ? 0 : $count - $named}] [format %.2f $area]]
  foreach value [list $x0 $y0 $x1 $y1 $centre_x $centre_y [expr {$distance / $count}]] {
    lappend row [format %.2f [expr {$value / double($dbu)}]]
  }
  lappend rows $row
}
set rows [lsort -real -decreasing -index 11 $rows]
set none [lsearch -exact -index 0 $rows (none)]
if {$none >= 0} {
  set rows [concat [lreplace $rows $none $none] [list [lindex $rows $none]]]
}
write_table unit_spread \
  "Cells by unit, (none) for those on no register, macro or clock gate input cone: centres in um, mean straight-line distance from the centroid ($db_path)" \
  {unit cells named owned area_um2 x0 y0 x1 y1 centre_x centre_y mean_distance} $rows

# Register reach
# Distances are Manhattan, between cell centres (port pins for inputs). The
# cone runs back from the D pin through the logic and includes the registers,
# macros and ports that launch into it.
set reach [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match u_front_end.u_spline.scaled* [plain_name $inst]]} {
    dict set reach [$inst getId] $inst
  }
}
if {[dict size $reach] == 0} {
  error "no u_front_end.u_spline.scaled register in $db_path"
}
foreach entry [lrange $worst 0 19] {
  foreach inst [list [lindex $entry 3] [lindex $entry 5]] {
    if {$inst ne {} && [is_register $inst]} {
      dict set reach [$inst getId] $inst
    }
  }
}

set rows {}
dict for {id inst} $reach {
  set here [centre $inst]
  set d_net [[$inst findITerm D] getNet]
  set driver [net_driver $d_net]
  set driver_name -
  set driver_um -
  if {$driver ne {}} {
    set driver_name [plain_name [$driver getInst]]
    set driver_um [format %.2f [manhattan $here [centre [$driver getInst]]]]
  }
  foreach bterm [$d_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_name [$bterm getName]
      set driver_um [format %.2f [manhattan $here [centre $bterm]]]
    }
  }
  set farthest 0.0
  set gates 0
  set visited [dict create]
  set queue [list $d_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set farthest [expr {max($farthest, [manhattan $here [centre $bterm]])}]
      }
    }
    set source_term [net_driver $net]
    if {$source_term eq {}} {
      continue
    }
    set source [$source_term getInst]
    set farthest [expr {max($farthest, [manhattan $here [centre $source]])}]
    if {[is_boundary $source]} {
      continue
    }
    incr gates
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  set wire_um -
  if {[$d_net getWire] ne "NULL"} {
    utl::redirectStringBegin
    report_wire_length -net [$d_net getName] -detailed_route
    set message [utl::redirectStringEnd]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $message - wire_um]} {
      error "no routed length for net [$d_net getName]: $message"
    }
  }
  lappend rows [list [plain_name $inst] [inst_unit $inst] $driver_name $driver_um $gates [format %.2f $farthest] $wire_um]
}

# Slack at each D pin, read once every path above is done with
set rows [lmap row $rows {
  set pin [get_pins -quiet "[lindex $row 0]/D"]
  linsert $row 2 [expr {$pin eq "" ? "-" : [format %.1f [get_property $pin slack_max]]}]
}]
set rows [lsort -real -decreasing -index 6 $rows]
write_table register_reach \
  "Registers u_front_end.u_spline.scaled* and those of the worst 20 paths by farthest cell of the D cone, um ($db_path)" \
  {register unit slack_ps driver driver_um cone_gates cone_um d_wire_um} $rows

puts "Units: [llength $worst] endpoints, worst [format %.1f [lindex $worst 0 0]] ps, [dict size $units] units, [llength $rows] registers traced, tables in $out_dir"
