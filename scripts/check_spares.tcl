# Spare cell groups: complete, fixed, within reach of every site, tied off and off the chains
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/spares.tcl

set db_path [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/6_final.odb"}]
set chain_table [expr {[info exists ::env(CHAIN_TABLE)] ? $::env(CHAIN_TABLE) : "$build/scan_chains.tsv"}]
foreach path [list $db_path $chain_table] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

# Database with propagated clocks
# Before the clock tree the clock is ideal on the clk net, and a pin on that
# net still reports it, so the same question holds at every stage.
read_db $db_path
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($spare_reach_um * $dbu)}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# Cells of a group by name, with their masters
set plan [dict create]
set count [dict create]
foreach cells_of_row $spare_rows {
  foreach {cell kind} $cells_of_row {
    set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$number + 1}]
    dict set plan ${kind}_$number ${cell}_ASAP7_75t_R
  }
}

# Spares by group
set groups [dict create]
set spares {}
set cells 0
set area 0
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}g(\\d+)_(\[a-z0-9\]+_\\d+)\$" $name -> group member]} {
    fail "$name is named like a spare but belongs to no group"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $plan $member]} {
    fail "$name is not a cell of the group plan"
  } elseif {[dict get $plan $member] ne $master} {
    fail "$name is $master, not [dict get $plan $member]"
  }
  if {![$inst isPlaced] || ![$inst isFixed]} {
    fail "$name is [string tolower [$inst getPlacementStatus]], not fixed"
  }
  dict set groups $group $member $inst
  lappend spares $inst
  incr cells
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  if {[string match flop_* $member]} {
    incr flops
  }
}
if {[dict size $groups] == 0} {
  error "no spare cell ($spare_prefix*) in $db_path"
}

# Complete groups and their centres
# The centre of a group is that of the box around all its cells. Coordinates
# are kept doubled from here on, so that centres stay whole numbers.
set centres {}
set last [tcl::mathfunc::max {*}[dict keys $groups]]
for {set group 0} {$group <= $last} {incr group} {
  set name ${spare_prefix}g$group
  if {![dict exists $groups $group]} {
    fail "$name has no cells"
    continue
  }
  set members [dict get $groups $group]
  set complete 1
  dict for {member master} $plan {
    if {![dict exists $members $member]} {
      fail "${name}_$member is missing"
      set complete 0
      continue
    }
    set inst [dict get $members $member]
    if {[[$inst getMaster] getName] ne $master || ![$inst isFixed]} {
      set complete 0
    }
  }
  if {[dict size $members] != [dict size $plan]} {
    set complete 0
  }
  if {!$complete} {
    fail "$name is incomplete and reaches no site"
    continue
  }
  set boxes [lmap inst [dict values $members] {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
}

# Reach of every row
# Each group reaches a run of site centres in each row within the reach of
# its centre. The run's ends come from the square root and are then settled
# by the exact integer test, and a row passes when the runs cover all its
# sites.
proc within {x y centre} {
  global reach
  lassign $centre cx cy
  expr {($x - $cx) ** 2 + ($y - $cy) ** 2 <= (2 * $reach) ** 2}
}

set sites 0
set uncovered_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spacing [$row getSpacing]
  set site_count [$row getSiteCount]
  set first [expr {2 * [$box xMin] + $site_width}]
  set step [expr {2 * $spacing}]
  set y [expr {[$box yMin] + [$box yMax]}]
  incr sites $site_count

  set runs {}
  foreach centre $centres {
    lassign $centre cx cy
    set dy [expr {abs($cy - $y)}]
    if {$dy > 2 * $reach} {
      continue
    }
    set half [expr {sqrt((2.0 * $reach) ** 2 - $dy ** 2)}]
    set low [expr {max(0, int(ceil(($cx - $half - $first) / $step)))}]
    set high [expr {min($site_count - 1, int(floor(($cx + $half - $first) / $step)))}]
    while {$low > 0 && [within [expr {$first + ($low - 1) * $step}] $y $centre]} {
      incr low -1
    }
    while {$low <= $high && ![within [expr {$first + $low * $step}] $y $centre]} {
      incr low
    }
    while {$high < $site_count - 1 && [within [expr {$first + ($high + 1) * $step}] $y $centre]} {
      incr high
    }
    while {$high >= $low && ![within [expr {$first + $high * $step}] $y $centre]} {
      incr high -1
    }
    if {$low <= $high} {
      lappend runs [list $low $high]
    }
  }

  set gaps {}
  set next 0
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run low high
    if {$low > $next} {
      lappend gaps [list $next [expr {$low - 1}]]
    }
    set next [expr {max($next, $high + 1)}]
  }
  if {$next < $site_count} {
    lappend gaps [list $next [expr {$site_count - 1}]]
  }
  foreach gap $gaps {
    lassign $gap low high
    incr uncovered_sites [expr {$high - $low + 1}]
    fail [format "row %s: sites %d to %d (x %.3f to %.3f um, y %.3f um) are beyond %.1f um of every complete group" \
      [$row getName] $low $high [expr {($first + $low * $step) / 2.0 / $dbu}] \
      [expr {($first + $high * $step) / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}] $spare_reach_um]
  }
}

# Connections
proc is_spare {inst} {
  global spare_prefix
  string match $spare_prefix* [$inst getName]
}

proc member_of {inst} {
  global spare_prefix
  regexp "^${spare_prefix}g(\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> group kind
  return [list $group $kind]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tie net is driven by one spare tie cell alone and reaches spare pins only
proc pin_list {pins} {
  if {[llength $pins] > 3} {
    return "[join [lrange $pins 0 2] {, }] and [expr {[llength $pins] - 3}] other pins"
  }
  return [join $pins {, }]
}

proc tie_fault {net} {
  set drivers {}
  set loads {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
      if {![is_spare $inst] || [lindex [member_of $inst] 1] ne "tie"} {
        lappend others "driven by [pin_name $iterm]"
      }
    } elseif {![is_spare $inst]} {
      lappend loads [pin_name $iterm]
    }
  }
  if {[llength $loads]} {
    lappend others "loads [pin_list $loads]"
  }
  foreach bterm [$net getBTerms] {
    lappend others "reaches port [$bterm getName]"
  }
  if {[llength $drivers] == 0} {
    lappend others "has no driver"
  } elseif {[llength $drivers] > 1} {
    lappend others "has [llength $drivers] drivers"
  }
  return [join $others ", "]
}

proc tie_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_spare [$iterm getInst]]} {
      return [lindex [member_of [$iterm getInst]] 0]
    }
  }
  return {}
}

# Inputs tied, outputs open
set tied_inputs [dict create]
foreach inst $spares {
  lassign [member_of $inst] group kind
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$kind eq "flop" && $pin eq "CLK"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "[pin_name $iterm] is not tied: no net"
        continue
      }
      dict lappend tied_inputs $net [pin_name $iterm]
    } elseif {$kind eq "tie"} {
      if {$net ne "NULL" && [set fault [tie_fault $net]] ne {}} {
        fail "[pin_name $iterm] drives a net that is not a spare tie: [$net getName] $fault"
      }
    } elseif {$net ne "NULL"} {
      set loads [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : [pin_name $other]}}]
      set loads [concat $loads [lmap bterm [$net getBTerms] {$bterm getName}]]
      if {$loads ne {}} {
        fail "[pin_name $iterm] has a load: [pin_list $loads]"
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "SI"} {
          fail "[pin_name $iterm] is on a scan chain: it drives [pin_name $other]"
        }
      }
    }
  }
}

dict for {net pins} $tied_inputs {
  set fault [tie_fault $net]
  if {$fault ne {}} {
    fail "[pin_list $pins] [expr {[llength $pins] > 1 ? "are" : "is"}] not tied: net [$net getName] $fault"
  }
}

# Chains
# The flops of the chains are listed by the scan stitch, and a spare flop's
# scan pins must stay on its own group's tie.
set table [open $chain_table]
gets $table header
if {$header ne "chain\tdomain\tposition\tinstance\tinversions"} {
  error "$chain_table: unexpected header"
}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]} {
    error "$chain_table line $line_number not understood: $line"
  }
  if {[string match $spare_prefix* [lindex $fields 3]]} {
    fail "[lindex $fields 3] is on scan chain [lindex $fields 0]"
  }
}
close $table
foreach inst $spares {
  lassign [member_of $inst] group kind
  if {$kind ne "flop"} {
    continue
  }
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [tie_group $net] ne $group || [tie_fault $net] ne {}} {
      fail "[pin_name $iterm] is not on the tie of ${spare_prefix}g$group, so the flop may be on a scan chain"
    }
  }
}

# Clocks: clk at every spare flop's clock pin, none anywhere else
foreach inst $spares {
  lassign [member_of $inst] group kind
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {$pin eq {}} {
      error "no timing pin for [pin_name $iterm]"
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set net [$iterm getNet]
    if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
      if {$clocks ne "clk"} {
        fail "[pin_name $iterm] carries [expr {$clocks eq {} ? "no clock" : "clocks $clocks"}], not clk"
      }
    } elseif {$clocks ne {}} {
      fail "[pin_name $iterm] carries clock [join $clocks {, }]"
    } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      fail "[pin_name $iterm] is on clock net [$net getName]"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
set summary [format "%d groups, %d cells, %.1f um2, %d flops" [dict size $groups] $cells [expr {$area / double($dbu * $dbu)}] $flops]
if {[llength $failures]} {
  puts [format "Spares: %d failures; %s, %d of %d sites beyond %.0f um of a complete group" [llength $failures] $summary \
    $uncovered_sites $sites $spare_reach_um]
  exit 1
}
puts [format "Spares: %s, every site of %d within %.0f um: pass" $summary $sites $spare_reach_um]
