# Slice plan of the datapath registers, shared by the placement and its check

# Register groups, west to east
# The last group of each pattern is the bit, an earlier one the lane. A slice
# row set holds `bits` bits, so wider buses stack several words in it. A group
# goes into its bank's channel or starts at a fraction of the span east of the
# SRAM block.
set slice_groups {
  capture  {^u_buffer\.gen_capture\[(\d+)\]\.capture\[(\d+)\]}  24 channel
  align    {^u_align\.phi\[(\d+)\]}                              24 0.02
  z_stage  {^u_z_stage\.sum_(w|d)\[(\d+)\]}                      24 0.50
  xy_stage {^u_xy_stage\.total_(x|y|z)\[(\d+)\]}                 44 0.80
}
set slice_halo 2.0
set slice_east_room 10.0
set slice_pitch 1.62

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Regions, bands and members of every group
proc slice_plan {} {
  global slice_groups slice_halo slice_east_room slice_pitch
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # SRAM block
  set east {}
  set west {}
  set y0 {}
  set y1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    if {![regexp {bank(\d+)} [$inst getName] -> bank]} {
      error "macro [$inst getName] names no bank"
    }
    set box [$inst getBBox]
    dict set east $bank [$box xMax]
    dict set west $bank [$box xMin]
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  if {[dict size $east] != 4} {
    error "expected SRAM columns 0 to 3, found [lsort [dict keys $east]]"
  }
  set y0 [tcl::mathfunc::min {*}$y0]
  set y1 [tcl::mathfunc::max {*}$y1]
  set channel [expr {[dict get $west 1] - [dict get $east 0]}]
  set span_x0 [expr {[dict get $east 3] + $channel}]
  set span_x1 [expr {[$core xMax] - [um $slice_east_room]}]

  # Members
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {group pattern bits place} $slice_groups {
      set match [regexp -inline $pattern $name]
      if {$match eq ""} {
        continue
      }
      set bit [lindex $match end]
      set lane [expr {[llength $match] > 2 ? [lindex $match 1] : 0}]
      dict lappend members $group [list $inst $lane [expr {$bit / $bits}] [expr {$bit % $bits}]]
    }
  }

  set plan {}
  foreach {group pattern bits place} $slice_groups {
    if {![dict exists $members $group]} {
      error "slice group $group: no register matches $pattern"
    }
    set band_height [expr {double($y1 - $y0) / $bits}]
    set rows_in_band [expr {int($band_height / $row_height)}]
    set in_band {}
    foreach member [dict get $members $group] {
      dict incr in_band [lindex $member 3]
    }
    set most [tcl::mathfunc::max {*}[dict values $in_band]]
    if {$place eq "channel"} {
      set columns [expr {int(ceil(double($most) / $rows_in_band))}]
      set regions {}
      foreach bank [lsort -integer [dict keys $east]] {
        set x0 [expr {[dict get $east $bank] + [um $slice_halo]}]
        dict set regions $bank [list $x0 $y0 [expr {[dict get $east $bank] + $channel - [um $slice_halo]}] $y1]
      }
    } else {
      set columns [expr {int(ceil(double($most) / $rows_in_band))}]
      set x0 [expr {$span_x0 + round($place * ($span_x1 - $span_x0))}]
      set x1 [expr {$x0 + $columns * [um $slice_pitch]}]
      set regions [dict create * [list $x0 $y0 $x1 $y1]]
    }
    dict set plan $group [dict create bits $bits band_height $band_height rows_in_band $rows_in_band \
      columns $columns regions $regions members [dict get $members $group] channel [expr {$place eq "channel"}]]
  }
  return $plan
}

# A member's region: its bank's channel or the group's one slice
proc slice_region {group_plan lane} {
  set regions [dict get $group_plan regions]
  if {[dict get $group_plan channel]} {
    return [dict get $regions $lane]
  }
  return [dict get $regions *]
}
