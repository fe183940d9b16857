# Fences for the front end and the 2-D weights in the strip south of the SRAMs

# Unit, name prefix and cell area over fence area
# The 2-D weights fence sits under the xy stage, whose first register holds
# the weights, and the front end's west of it, under the z stage lanes that its
# taps feed. The placer pads each cell and inflates those with many pins, so
# 46% of cell area is about 62% to it, its target density.
set fence_units {
  weights_2d u_weights_2d. 0.46
  front_end  u_front_end.  0.46
}
set fence_east_room 10.0

# Registers of a unit and the logic behind them
# Synthesis leaves gates without a module name, so a gate joins the unit of
# the first register that it feeds, found by a walk back from the register
# inputs. Fixed cells (slices, taps) stay out.
proc fence_members {prefix claimed_name} {
  upvar $claimed_name claimed
  set block [ord::get_db_block]
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $prefix* $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isFixed] && ![dict exists $claimed [$inst getId]]} {
      dict set claimed [$inst getId] 1
      lappend members $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        continue
      }
      if {[dict exists $claimed [$driver getId]]} {
        continue
      }
      dict set claimed [$driver getId] 1
      if {![$driver isFixed]} {
        lappend members $driver
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $members
}

# Fences side by side from the east room westward, as tall as the strip
proc create_fences {} {
  global fence_units fence_east_room
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set sram_y0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      lappend sram_y0 [expr {[[$inst getBBox] yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    }
  }
  set y0 [$core yMin]
  set y1 [expr {$y0 + (([tcl::mathfunc::min {*}$sram_y0] - $y0) / $row_height) * $row_height}]
  if {$y1 - $y0 < 20 * $row_height} {
    error "strip south of the SRAMs is only [expr {($y1 - $y0) / double($dbu)}] um tall"
  }
  set x1 [expr {[$core xMax] - round($fence_east_room * $dbu)}]

  set claimed {}
  set fences {}
  foreach {unit prefix density} $fence_units {
    set members [fence_members $prefix claimed]
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    if {[llength $members] == 0} {
      error "fence $unit has no cells"
    }
    set width [expr {round($area / $density / (($y1 - $y0) / double($dbu)) * $dbu)}]
    set x0 [expr {$x1 - $width}]
    if {$x0 < [$core xMin]} {
      error "fence $unit does not fit in the strip"
    }

    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region fence_$unit]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "Fence: %s %d cells %.1f um2 in (%.3f %.3f) to (%.3f %.3f), %.0f%% full" $unit [llength $members] $area \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {100.0 * $area / (($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu))}]]
    set x1 $x0
  }
}

# Fence members into their fences, other cells out of them
# Members keep their order from the open placement, scaled into the fence.
# Other cells that stand in a fence go to its north edge.
proc move_into_fences {} {
  set block [ord::get_db_block]
  set moved 0
  set pushed 0
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend boxes [list $x0 $y0 $x1 $y1]
    set xs {}
    set ys {}
    set members [[lindex [$region getGroups] 0] getInsts]
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $members]
    set from_x0 [lindex $xs [expr {$count / 50}]]
    set from_x1 [lindex $xs [expr {$count - 1 - $count / 50}]]
    set from_y0 [lindex $ys [expr {$count / 50}]]
    set from_y1 [lindex $ys [expr {$count - 1 - $count / 50}]]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set fx [expr {min(1.0, max(0.0, double($x - $from_x0) / max(1, $from_x1 - $from_x0)))}]
      set fy [expr {min(1.0, max(0.0, double($y - $from_y0) / max(1, $from_y1 - $from_y0)))}]
      set master [$inst getMaster]
      set x [expr {$x0 + round($fx * ($x1 - $x0 - [$master getWidth]))}]
      set y [expr {$y0 + round($fy * ($y1 - $y0 - [$master getHeight]))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $inst setLocation $x $y1
        incr pushed
        break
      }
    }
  }
  puts "Fence: $moved cells moved into their fences, $pushed other cells moved out"
}

# Fences released after global placement
# Detailed placement legalizes an exclusive fence only by its own group, and
# the repair buffers that land in a fence made it fail (DPL-0017). The fences
# are written to a table, for the floorplan check, and removed.
proc release_fences {path} {
  set block [ord::get_db_block]
  set table [open $path w]
  puts $table "fence\tx0\ty0\tx1\ty1\tinstance"
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        puts $table [join [list [$region getName] {*}$corners [string map {\\ {}} [$inst getName]]] \t]
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  close $table
  puts "Fence: released, members in [file tail $path]"
}
