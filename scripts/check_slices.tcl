# Every register of the sliced units inside its slice band, fixed and in bit order
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/slice_plan.tcl

set db_path [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "$build/3_place.odb"}]
if {![file exists $db_path]} {
  error "no database $db_path"
}
read_db $db_path

set flops [slice_unit_flops]
if {[llength $flops] == 0} {
  error "no flop of [join $slice_units {, }] in $db_path"
}
set guests [slice_unit_flops -guests]
lassign [slice_plan] plan unmatched

set failures {}
foreach inst $unmatched {
  lappend failures "[$inst getName] is in no slice"
}

set checked 0
dict for {group group_plan} $plan {
  set words {}
  foreach member [dict get $group_plan members] {
    lassign $member inst lane word weight band
    set region [slice_region $group_plan $lane]
    lassign $region x0 y0 x1 y1
    lassign [slice_band $group_plan $region $band] band_y0 band_y1
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $band_y0 - 1 || [$box yMax] > $band_y1 + 1} {
      lappend failures [format "%s: %s at (%.3f, %.3f) outside band %d (%.3f .. %.3f, %.3f .. %.3f)" $group $name \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $band \
        [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$band_y0 / 1000.0}] [expr {$band_y1 / 1000.0}]]
    }
    if {![$inst isFixed]} {
      lappend failures "$group: $name is not fixed"
    }
    if {$weight ne ""} {
      dict lappend words "$lane $word" [list $weight [$box yMin] $name]
    }
    incr checked
  }

  # Bit order: no bit of a word lies south of a lower one
  dict for {key bits} $words {
    set sorted [lsort -integer -index 0 $bits]
    set highest {}
    foreach entry $sorted {
      lassign $entry weight y name
      if {$highest ne {} && [lindex $highest 0] < $weight && $y < [lindex $highest 1]} {
        lappend failures "$group: $name (bit $weight) lies south of [lindex $highest 2] (bit [lindex $highest 0])"
      }
      if {$highest eq {} || $y >= [lindex $highest 1]} {
        set highest $entry
      }
    }
  }
}

if {$checked + [llength $unmatched] != [llength $flops] + [llength $guests]} {
  lappend failures "[llength $flops] flops in the units and [llength $guests] others of the plan, but $checked in slices and [llength $unmatched] in none"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Slices: [llength $failures] failures in [llength $flops] registers"
  exit 1
}
puts "Slices: all [llength $flops] registers of [join $slice_units {, }] and [llength $guests] of [join $slice_guests {, }] inside their slice bands, fixed and in bit order"
