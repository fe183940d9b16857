# Datapath slices: registers placed by bit and fixed before global placement
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slice_plan.tcl
load_stage 2_pdn.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# Rows and what already sits in them (taps and end caps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# First free site at or east of x in the row at y, within x_limit
proc free_site {y x width x_limit} {
  global rows taken
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach row [dict get $rows $y] {
    lassign $row row_x0 row_x1 orient
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set candidate [expr {max($x, $row_x0)}]
    set candidate [expr {$row_x0 + int(ceil(double($candidate - $row_x0) / $site)) * $site}]
    while {$candidate + $width <= min($row_x1, $x_limit)} {
      set clash 0
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span span_x0 span_x1
          if {$candidate < $span_x1 && $candidate + $width > $span_x0} {
            set clash $span_x1
          }
        }
      }
      if {!$clash} {
        return [list $candidate $orient]
      }
      set candidate [expr {$row_x0 + int(ceil(double($clash - $row_x0) / $site)) * $site}]
    }
  }
  return {}
}

# Place each group band by band, bit 0 to the south
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [slice_plan] plan unmatched
if {[llength $unmatched]} {
  error "no slice for [join [lmap inst $unmatched {$inst getName}] {, }]"
}
set placed 0
dict for {group group_plan} $plan {
  set columns [dict get $group_plan columns]
  set by_band {}
  foreach member [lsort -index 1 [lsort -index 2 -integer [dict get $group_plan members]]] {
    dict lappend by_band [lindex $member 4] $member
  }
  dict for {band band_members} $by_band {
    set count [llength $band_members]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set index 0
    foreach member $band_members {
      lassign $member inst lane
      set region [slice_region $group_plan $lane]
      lassign $region x0 y0 x1 y1
      lassign [slice_band $group_plan $region $band] band_y0 band_y1
      set first_row [expr {[$core yMin] + int(ceil(($band_y0 - [$core yMin]) / $row_height)) * $row_height}]
      set band_rows [expr {int(($band_y1 - $first_row) / $row_height)}]
      set column [expr {$index % $columns}]
      set slot [expr {$index / $columns}]
      set row_index [expr {int(($slot + 0.5) * $band_rows / $per_column)}]
      set width [[$inst getMaster] getWidth]
      set site {}
      for {set tries 0} {$tries < $band_rows && $site eq {}} {incr tries} {
        set y [expr {$first_row + (($row_index + $tries) % $band_rows) * $row_height}]
        set x [expr {$x0 + $column * ($x1 - $x0) / $columns}]
        set site [free_site $y $x $width $x1]
        if {$site eq {}} {
          set site [free_site $y $x0 $width $x1]
        }
      }
      if {$site eq {}} {
        error "slice $group band $band: no free site for [$inst getName]"
      }
      lassign $site x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr index
      incr placed
    }
  }
  set regions {}
  dict for {lane box} [dict get $group_plan regions] {
    lappend regions [format "%s (%.2f %.2f %.2f %.2f)" $lane {*}[lmap v $box {expr {$v / 1000.0}}]]
  }
  puts "Slices: $group [llength [dict get $group_plan members]] registers, [dict get $group_plan bands] bands, [dict get $group_plan columns] columns, regions [join $regions {, }]"
}
puts "Slices: $placed registers fixed"

write_db $build/3_slices.odb
