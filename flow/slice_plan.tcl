# Slice plan of the datapath registers, shared by the placement and its check

# Slices, west to east
# A slice spans the SRAM rows in `bands` bands, bit 0 to the south. Capture
# sits in the bank channels. The others follow the data flow east of the SRAM
# block, each after a gap for the logic that feeds it (cell area in um2 of the
# cones into the slice, measured on a placement with the four-group plan that
# sliced only capture, phi, the sums and the accumulators).
set slice_groups {
  capture    24 channel
  align      24 140
  z_stage1   24 140
  z_stage2   40 1390
  z_stage3   40 310
  z_stage4   40 145
  z_sum      24 15
  xy_stage1  44 510
  xy_product 44 145
  xy_total   44 230
  xy_acc     44 20
}

# Registers of every slice
# A data set names the word width, so that a flattened index splits into word
# and weight, and the weight of its first bit. A control names its lane (the
# bank of a channel slice) and its band. The band of a data bit is
# its weight. The last capture group of a pattern is the index, an earlier one
# the lane. Controls and Booth digits go into a band of their own: "middle"
# fills the central bands first, where a net that reaches every bit of the
# slice is shortest.
set slice_registers {
  capture    {^u_buffer\.gen_capture\[(\d+)\]\.capture\[(\d+)\]}  data 24 0
  capture    {^u_buffer\.bank_read\[(0)\]}                        control 0 middle
  capture    {^u_buffer\.bank_read\[(1)\]}                        control 2 middle
  capture    {^u_buffer\.half_read\$}                             control 1 middle
  align      {^u_align\.phi\[(\d+)\]}                             data 24 0
  z_stage1   {^u_z_stage\.stage1_phi\[(\d+)\]}                    data 24 0
  z_stage1   {^u_z_stage\.stage1_digits\[(\d+)\]}                 control 0 middle
  z_stage2   {^u_z_stage\.stage2_(first|second)\[(\d+)\]}         data 40 0
  z_stage3   {^u_z_stage\.stage3_(w|d)\[(\d+)\]}                  data 40 0
  z_stage4   {^u_z_stage\.stage4_(w|d)\[(\d+)\]}                  data 28 12
  z_stage4   {^u_z_stage\.stage4_tie_(w|d)\$}                     control 0 12
  z_sum      {^u_z_stage\.sum_(w|d)\[(\d+)\]}                     data 24 0
  xy_stage1  {^u_xy_stage\.stage1_(x|y|z)\[(\d+)\]}               data 37 0
  xy_stage1  {^u_xy_stage\.stage1_(valid|first|last)\$}           control 0 middle
  xy_stage1  {^u_weights_2d\.weight_(x|y|z)\[(\d+)\]}              control 0 middle
  xy_product {^u_xy_stage\.product_(x|y|z)\[(\d+)\]}              data 37 0
  xy_product {^u_xy_stage\.stage2_(valid|first|last)\$}           control 0 middle
  xy_total   {^u_xy_stage\.total_(x|y|z)\[(\d+)\]}                data 44 0
  xy_acc     {^u_xy_stage\.acc_(x|y|z)\[(\d+)\]}                  data 44 0
  xy_acc     {^u_xy_stage\.done\$}                                control 0 middle
}
set slice_units {u_buffer u_align u_z_stage u_xy_stage}

# The 2-D weights are the multipliers of the xy stage's Booth products, and
# each weight bit reaches every product bit like a z digit. Their output
# registers therefore join the middle bands of xy stage 1.
set slice_guests {u_weights_2d.weight_}

set slice_halo 2.0
set slice_east_room 10.0
set slice_pitch 1.62
set slice_min_gap 1.0

# Share of a band's sites that registers may take, the rest is for logic
set slice_fill 0.75

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flops of the sliced units, by their clock pin, or with -guests the other
# flops that the plan takes as well
proc slice_unit_flops {{which units}} {
  global slice_units slice_guests
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[lsearch -exact $slice_units [lindex [split $name .] 0]] >= 0}]
    set guest 0
    foreach prefix $slice_guests {
      if {[string match $prefix* $name]} {
        set guest 1
      }
    }
    if {($which eq "units" && $unit) || ($which eq "-guests" && $guest && !$unit)} {
      lappend flops $inst
    }
  }
  return $flops
}

# Regions, bands and members of every slice, and the unit flops that no
# pattern takes
proc slice_plan {} {
  global slice_groups slice_registers slice_halo slice_east_room slice_pitch slice_min_gap slice_fill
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

  # Members: {inst lane word weight band}, weight empty for a control
  set members {}
  set controls {}
  set unmatched {}
  set unit_flops [slice_unit_flops]
  foreach inst [concat $unit_flops [slice_unit_flops -guests]] {
    set name [string map {\\ {}} [$inst getName]]
    set found {}
    foreach {group pattern kind first second} $slice_registers {
      set match [regexp -inline $pattern $name]
      if {$match eq ""} {
        continue
      }
      lappend found $group
      if {$kind eq "data"} {
        set index [lindex $match end]
        set lane [expr {[llength $match] > 2 ? [lindex $match 1] : 0}]
        set weight [expr {$index % $first + $second}]
        dict lappend members $group [list $inst $lane [expr {$index / $first}] $weight $weight]
      } else {
        dict lappend controls $group [list $inst $first 0 {} $second]
      }
    }
    if {[llength $found] == 0 && [lsearch -exact $unit_flops $inst] >= 0} {
      lappend unmatched $inst
    } elseif {[llength $found] > 1} {
      error "$name matches slices [join $found {, }]"
    }
  }

  # Columns and band loads
  set layout {}
  set widths 0.0
  set logic 0.0
  set eastern 0
  foreach {group bands place} $slice_groups {
    if {![dict exists $members $group]} {
      error "slice $group has no data register"
    }
    set height [expr {double($y1 - $y0) / $bands}]
    set rows_in_band [expr {int($height / $row_height)}]
    set load {}
    for {set band 0} {$band < $bands} {incr band} {
      dict set load $band 0
    }
    # A channel slice has one region a bank, so its bands count one bank.
    set lanes [expr {$place eq "channel" ? [dict size $east] : 1}]
    foreach member [dict get $members $group] {
      set band [lindex $member 4]
      if {$band >= $bands} {
        error "slice $group: [[lindex $member 0] getName] falls in band $band of $bands"
      }
      dict incr load $band
    }
    dict for {band count} $load {
      dict set load $band [expr {int(ceil(double($count) / $lanes))}]
    }
    set group_controls [expr {[dict exists $controls $group] ? [dict get $controls $group] : {}}]
    set middle 0
    foreach member $group_controls {
      if {[lindex $member 4] eq "middle"} {
        incr middle
      } else {
        dict incr load [lindex $member 4]
      }
    }
    set most [tcl::mathfunc::max {*}[dict values $load]]
    set columns [expr {max(1, int(ceil($most / ($rows_in_band * $slice_fill))))}]

    # Middle bands
    # The central third of the bands takes the controls, nearest the centre
    # first. Columns are added until they fit.
    set order [lsort -real -index 1 [lmap band [dict keys $load] {list $band [expr {abs($band - ($bands - 1) / 2.0)}]}]]
    set central [lrange $order 0 [expr {int(ceil($bands / 3.0)) - 1}]]
    while 1 {
      set capacity [expr {int($columns * $rows_in_band * $slice_fill)}]
      set room 0
      foreach entry $central {
        incr room [expr {max(0, $capacity - [dict get $load [lindex $entry 0]])}]
      }
      if {$room >= $middle} {
        break
      }
      incr columns
    }
    set left $group_controls
    foreach entry $central {
      set band [lindex $entry 0]
      while {[dict get $load $band] < $capacity} {
        set next [lsearch -index 4 -exact $left middle]
        if {$next < 0} {
          break
        }
        lset left $next 4 $band
        dict incr load $band
      }
    }
    foreach member $left {
      dict lappend members $group $member
    }

    dict set layout $group [dict create bands $bands band_height $height rows_in_band $rows_in_band \
      columns $columns place $place]
    if {$place ne "channel"} {
      incr eastern
      set widths [expr {$widths + $columns * [um $slice_pitch]}]
      set logic [expr {$logic + $place}]
    }
  }

  # Regions
  # Every slice east of the SRAM block gets the minimum gap, and the rest of
  # the span is shared out by the logic that precedes each slice.
  set free [expr {$span_x1 - $span_x0 - $widths - $eastern * [um $slice_min_gap]}]
  if {$free < 0} {
    error "slices need [format %.1f [expr {($widths + $eastern * [um $slice_min_gap]) / 1000.0}]] um, the span east of the SRAM block is [format %.1f [expr {($span_x1 - $span_x0) / 1000.0}]] um"
  }
  set plan {}
  set x1 $span_x0
  foreach {group bands place} $slice_groups {
    set group_plan [dict get $layout $group]
    set columns [dict get $group_plan columns]
    if {$place eq "channel"} {
      set regions {}
      foreach bank [lsort -integer [dict keys $east]] {
        set x0 [expr {[dict get $east $bank] + [um $slice_halo]}]
        dict set regions $bank [list $x0 $y0 [expr {[dict get $east $bank] + $channel - [um $slice_halo]}] $y1]
      }
    } else {
      set x0 [expr {$x1 + [um $slice_min_gap] + round($free * $place / $logic)}]
      set x1 [expr {$x0 + $columns * [um $slice_pitch]}]
      set regions [dict create * [list $x0 $y0 $x1 $y1]]
    }
    dict set group_plan regions $regions
    dict set group_plan members [dict get $members $group]
    dict set group_plan channel [expr {$place eq "channel"}]
    dict set plan $group $group_plan
  }
  return [list $plan $unmatched]
}

# A member's region: its bank's channel or the group's one slice
proc slice_region {group_plan lane} {
  set regions [dict get $group_plan regions]
  if {[dict get $group_plan channel]} {
    return [dict get $regions $lane]
  }
  return [dict get $regions *]
}

# A band's bounds in a region
proc slice_band {group_plan region band} {
  set height [dict get $group_plan band_height]
  set y0 [expr {[lindex $region 1] + $band * $height}]
  return [list $y0 [expr {$y0 + $height}]]
}
