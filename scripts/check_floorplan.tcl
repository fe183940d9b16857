# Placed design and flow settings against the floorplan and scan targets
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/scan_stitch.tcl
source [file dirname [info script]]/../flow/fences.tcl
source [file dirname [info script]]/../flow/spares.tcl

set flow_dir [file dirname [info script]]/../flow
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_scan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set chain_table [expr {[info exists ::env(CHAIN_TABLE)] ? $::env(CHAIN_TABLE) : "$build/scan_chains.tsv"}]
foreach path [list $floorplan_db $placed_db $chain_table] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# Utilization at the floorplan, taps and macros included
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * [$core dy] / 1e6)}]
puts [format "utilization at the floorplan %.2f%%" $utilization]
if {abs($utilization - 53.0) > 2.0} {
  fail [format "utilization %.2f%% is not within 53 +/- 2" $utilization]
}

# Placed design
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.4f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}] $aspect]
if {abs($aspect - 1.5) > 0.02} {
  fail [format "aspect %.4f is not within 1.5 +/- 0.02" $aspect]
}

# Macros: inside the die, apart, mirrored with pins east, halo kept by the rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  if {[$inst getOrient] ne "MY"} {
    fail "$name has orientation [$inst getOrient], not MY"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$box xMax] - [$pin xMax] > 100} {
      fail "$name pin [[$iterm getMTerm] getName] does not face east"
      break
    }
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  set keep_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x1 && [$row_box xMax] > $keep_x0 &&
        [$row_box yMin] < $keep_y1 && [$row_box yMax] > $keep_y0} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# Pin sides and layers
set sides {
  {^brick_in_} west M4
  {^(part_in_|field_out_)} east M4
  {^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)} north M5
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side {}
  foreach {pattern edge layer} $sides {
    if {[regexp $pattern $name]} {
      set side $edge
      set want $layer
      break
    }
  }
  if {$side eq {}} {
    fail "port $name has no side in the plan"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [expr {
        $side eq "west" ? [$box xMin] == [$die xMin] :
        $side eq "east" ? [$box xMax] == [$die xMax] : [$box yMax] == [$die yMax]}]
      if {!$on} {
        fail "port $name is not on the $side edge"
      }
      if {[[$box getTechLayer] getName] ne $want} {
        fail "port $name is on [[$box getTechLayer] getName], not $want"
      }
    }
  }
}

# Supply pins on M7 and nothing above it
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        fail "[$net getName] has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Fences: south of the SRAMs, every register of the unit and the logic that
# global placement held in the fence still inside it. Legalization and repair
# come after the fences are released, so a cell may stand up to 2 um outside.
set fence_margin 2000
set fence_table [expr {[info exists ::env(FENCE_TABLE)] ? $::env(FENCE_TABLE) : "$build/fences.tsv"}]
if {![file exists $fence_table]} {
  error "missing $fence_table"
}
set core [$block getCoreArea]
set sram_y0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set fences {}
set listed {}
set table [open $fence_table]
gets $table header
if {$header ne "fence\tx0\ty0\tx1\ty1\tinstance"} {
  fail "$fence_table: unexpected header"
}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 4]]} {
    error "$fence_table line $line_number not understood: $line"
  }
  lassign $fields fence x0 y0 x1 y1 name
  dict set fences $fence [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
  dict lappend listed $fence $name
}
close $table
foreach {unit prefix density} $fence_units {
  if {![dict exists $fences fence_$unit]} {
    fail "no fence for $unit in $fence_table"
    continue
  }
  lassign [dict get $fences fence_$unit] x0 y0 x1 y1
  if {$y0 < [$core yMin] || $x0 < [$core xMin] || $x1 > [$core xMax] || $y1 > $sram_y0} {
    fail "fence of $unit leaves the strip south of the SRAMs"
  }
  set members {}
  foreach name [dict get $listed fence_$unit] {
    dict set members $name 1
  }
  set outside 0
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set member [dict exists $members $name]
    set register [expr {[$inst findITerm CLK] ne "NULL" || [string match ICG* [[$inst getMaster] getName]]}]
    if {!$member && $register && [string match $prefix* $name] && ![$inst isFixed]} {
      fail "$name is not in the fence of $unit"
      continue
    }
    if {!$member} {
      continue
    }
    incr found
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < $x0 - $fence_margin || $x > $x1 + $fence_margin || $y < $y0 - $fence_margin || $y > $y1 + $fence_margin} {
      incr outside
      if {$outside <= 5} {
        fail [format "%s lies outside the fence of %s, at (%.3f %.3f)" $name $unit [expr {$x / 1e3}] [expr {$y / 1e3}]]
      }
    }
  }
  if {$outside > 5} {
    fail "[expr {$outside - 5}] more cells lie outside the fence of $unit"
  }
  puts [format "fence %s: %d of %d listed cells found, in (%.3f %.3f) to (%.3f %.3f)" $unit $found [dict size $members] \
    [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
}

# Chains: traced from scan_in to scan_out, one domain each, balanced in a domain
set table [open $chain_table]
gets $table header
if {$header ne "chain\tdomain\tposition\tinstance\tinversions"} {
  fail "$chain_table: unexpected header"
}
set listed {}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 2]]} {
    error "$chain_table line $line_number not understood: $line"
  }
  dict lappend listed [lindex $fields 0] [lindex $fields 3]
}
close $table

# Scan inputs on a net, through the buffers that repair added, and the net that reaches them
proc scan_loads {net} {
  set found {}
  set last $net
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
        set last $current
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $last]
}

# Net that drives a port, through repair buffers
proc port_driver_net {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set lengths {}
set in_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set order {}
  set domain {}
  while {1} {
    lassign [scan_loads $net] next net
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lappend order [$inst getName]
    set port [clock_port [$inst findITerm CLK]]
    if {$domain eq {}} {
      set domain $port
    } elseif {$port ne $domain} {
      fail "chain $chain mixes $domain and $port at [$inst getName]"
    }
    set net [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $order] == 0 || $out eq "NULL" || [port_driver_net $out] ne $net} {
    fail "chain $chain does not run from scan_in to scan_out"
  }
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $order} {
    fail "chain $chain differs from $chain_table"
  }
  dict lappend lengths $domain [llength $order]
  incr in_chains [llength $order]
  puts "chain $chain: $domain, [llength $order] flops"
}
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains of $domain are not balanced: $counts"
  }
}

# Spare flops are scan flops kept off every chain, so they are not counted
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $in_chains} {
  fail "$scan_flops scan flops, $in_chains in chains"
}

# Threshold mix: SLVT at most 32% of the standard cells, fill and taps aside
# Spares stay in the count, because they are placed RVT cells like any other.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$cells == 0 || $slvt_share > 32.0} {
  fail [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

# Routing layers in the flow's settings: signals within M2 to M7
set layer_settings 0
foreach script [glob $flow_dir/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_routing_layers\s} $line]} {
      continue
    }
    if {![regexp {\-signal\s+M(\d)-M(\d)} $line -> low high]} {
      error "[file tail $script]: routing layers not understood: $line"
    }
    incr layer_settings
    if {$low != 2 || $high != 7} {
      fail "[file tail $script]: signal layers M$low-M$high, not M2-M7"
    }
  }
  close $handle
}
if {$layer_settings == 0} {
  fail "no set_routing_layers in the flow"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Floorplan: [llength $failures] failures"
  exit 1
}
puts "Floorplan: utilization, outline, macros, fences, pins, chains and layers as planned"
