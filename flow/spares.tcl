# Spare cells for metal-only ECOs
# Sourced by the global placement session after the scan stitch. Each group is
# fixed at legal sites before detailed placement, which moves the logic around
# it, and every later stage leaves it where it is.

set spare_prefix spare_
set spare_pitch_um 24.0
set spare_reach_um 20.0

# Group contents, row by row, all RVT
# The flops are scan flops on no chain. Their clock pins join the clk net,
# because a tied clock pin leaves an unclocked register, which check_setup
# reports. The clock tree stage hangs them on leaves once the tree is built.
set spare_rows {
  {SDFHx1 flop SDFHx1 flop TIELOx1 tie}
  {NAND2x1 nand2 NAND2x1 nand2 NAND2x1 nand2 NOR2x1 nor2 NOR2x1 nor2 NOR2x1 nor2 INVx2 inv INVx2 inv BUFx2 buf TIELOx1 tie}
  {NAND3x1 nand3 NOR3x1 nor3 AOI22x1 aoi22 OAI21x1 oai21 XOR2x1 xor2 AO22x1 ao22 TIELOx1 tie}
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  return $master
}

proc spare_row_width {cells} {
  set width 0
  foreach {cell kind} $cells {
    incr width [[spare_master $cell] getWidth]
  }
  return $width
}

# Free spans of each row
# Rows are cut around the macros and their halos, and the taps and slice
# registers are already fixed, so a group may take any site that none of
# these holds.
proc spare_free_map {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $taken]
}

# First free span of the given width in the row at y, starting at x
proc spare_fit {rows taken y x width} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach row [dict get $rows $y] {
    lassign $row row_x0 row_x1 orient
    if {$x < $row_x0 || $x + $width > $row_x1} continue
    set candidate [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    if {$candidate + $width > $row_x1} continue
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span span_x0 span_x1
        if {$candidate < $span_x1 && $candidate + $width > $span_x0} {
          return {}
        }
      }
    }
    return [list $candidate $orient]
  }
  return {}
}

# Nearest place for a whole group to a point
# Rows are tried outwards from the point, and in each row the start sites
# outwards along it, within the search radius.
proc spare_find {rows taken widths x y radius} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set first_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set best {}
  set best_distance {}
  set steps [expr {$radius / $row_height}]
  for {set dy 0} {$dy <= $steps} {incr dy} {
    if {$best ne {} && $dy * $row_height > $best_distance} break
    foreach sign {1 -1} {
      set row_y [expr {$first_y + $sign * $dy * $row_height}]
      for {set dx 0} {$dx * $site <= $radius} {incr dx 4} {
        if {$best ne {} && hypot($dx * $site, $dy * $row_height) >= $best_distance} break
        foreach xsign {1 -1} {
          set start_x [expr {$x + $xsign * $dx * $site - [lindex $widths 0] / 2}]
          set places {}
          set index 0
          foreach width $widths {
            set fit [spare_fit $rows $taken [expr {$row_y + $index * $row_height}] $start_x $width]
            if {$fit eq {}} break
            lappend places $fit
            incr index
          }
          if {[llength $places] == [llength $widths]} {
            set distance [expr {hypot($dx * $site, $dy * $row_height)}]
            if {$best eq {} || $distance < $best_distance} {
              set best [list $row_y $places]
              set best_distance $distance
            }
          }
        }
      }
    }
  }
  return $best
}

# One group: cells row by row, inputs on the group's tie cells
# Each row's tie cell drives that row's inputs, fewer than 32 pins. Supply
# pins go on the block's VDD and VSS now, since global_connect skips a
# dont_touch cell. Gates and ties then get dont_touch, so that no repair
# resizes, removes or reuses them. The flops stay free of it, because the
# tree builder stops at a dont_touch sink.
proc spare_group {name row_y places} {
  global spare_rows
  set block [ord::get_db_block]
  set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  dict for {type net} $supply {
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "spares: no $type net for the supply pins"
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clock [[$block findBTerm clk] getNet]
  set cells 0
  set area 0
  set row_index 0
  set tie_index 0
  set count [dict create]
  foreach cells_of_row $spare_rows place $places {
    lassign $place x orient
    set y [expr {$row_y + $row_index * $row_height}]
    if {[lsearch -exact $cells_of_row tie] < 0} {
      error "spares: a row of the group has no tie cell"
    }
    set net [odb::dbNet_create $block ${name}_low_$tie_index]
    $net setSigType SIGNAL
    foreach {cell kind} $cells_of_row {
      set master [spare_master $cell]
      set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply $type]} {
          $iterm connect [dict get $supply $type]
          $iterm setSpecial
        }
      }
      incr x [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $net
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $net
        }
      }
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [dict exists $supply [[$iterm getMTerm] getSigType]]) && [$iterm getNet] eq "NULL"} {
          error "spares: [$inst getName]/[[$iterm getMTerm] getName] left open"
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
    incr tie_index
    incr row_index
  }
  return [list $cells $area]
}

# First site centre that no group centre reaches, or nothing
# Each group reaches a span of every row it comes near, and a row is reached
# when the union of its spans holds all its site centres.
proc spare_uncovered {groups reach} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spans {}
    foreach group $groups {
      set dy [expr {abs([lindex $group 2] - $y)}]
      if {$dy > $reach} continue
      set half [expr {sqrt($reach * $reach - $dy * $dy)}]
      lappend spans [list [expr {[lindex $group 1] - $half}] [expr {[lindex $group 1] + $half}]]
    }
    set x [expr {[$box xMin] + $site / 2.0}]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span span_x0 span_x1
      if {$span_x0 > $x} break
      if {$span_x1 >= $x} {
        set x [expr {[$box xMin] + $site / 2.0 + ceil(($span_x1 - [$box xMin] - $site / 2.0) / $site + 1e-9) * $site}]
      }
    }
    if {$x < [$box xMax]} {
      return [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
  return {}
}

# Group at the place found, in the caller's lists
proc place_spare_group {} {
  upvar found found groups groups cells cells area area taken taken out out x x y y
  upvar widths widths row_height row_height dbu dbu
  global spare_prefix
  lassign $found row_y places
  set name ${spare_prefix}g[llength $groups]
  lassign [spare_group $name $row_y $places] group_cells group_area
  incr cells $group_cells
  set area [expr {$area + $group_area}]
  set index 0
  foreach place $places width $widths {
    set span_y [expr {$row_y + $index * $row_height}]
    dict lappend taken $span_y [list [lindex $place 0] [expr {[lindex $place 0] + $width}]]
    incr index
  }
  set x0 [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap place $places width $widths {expr {[lindex $place 0] + $width}}]]
  set center_x [expr {($x0 + $x1) / 2}]
  set center_y [expr {$row_y + [llength $widths] * $row_height / 2}]
  lappend groups [list $name $center_x $center_y]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $name [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] \
               [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Groups on a grid over the core
# Grid points that fall on a macro or a full stretch of rows take the nearest
# place with room. Sites still further than the reach from every group then
# get a group of their own.
proc insert_spares {report} {
  global spare_rows spare_pitch_um spare_prefix spare_reach_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch_um * $dbu)}]
  set widths [lmap cells $spare_rows {spare_row_width $cells}]
  lassign [spare_free_map] rows taken
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $lines}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $step_x)}] \
                        [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]]
    }
  }

  set groups {}
  set cells 0
  set area 0
  set out [open $report w]
  puts $out "group\tx_um\ty_um\tgrid_x_um\tgrid_y_um"
  foreach point $points {
    lassign $point x y
    set found [spare_find $rows $taken $widths $x $y [expr {$pitch}]]
    if {$found eq {}} {
      puts "Spares: no room within the pitch of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      continue
    }
    place_spare_group
  }

  # Sites beyond the reach
  # The first site of a row that no group reaches gets a group at the nearest
  # place with room, until every site is reached.
  set reach [expr {$spare_reach_um * $dbu}]
  for {set added 0} {$added < 20} {incr added} {
    set uncovered [spare_uncovered $groups $reach]
    if {$uncovered eq {}} break
    lassign $uncovered x y
    set found [spare_find $rows $taken $widths $x $y $reach]
    if {$found eq {}} {
      error "spares: no room for a group within reach of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    place_spare_group
  }
  if {$uncovered ne {}} {
    error "spares: sites out of reach after 20 added groups"
  }
  close $out
  set area_um2 [expr {$area / double($dbu * $dbu)}]
  puts [format "Spares: %d groups, %d cells, %.1f um2, pitch %.1f x %.1f um" [llength $groups] $cells $area_um2 \
          [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
  return $groups
}
