# Slice registers inside their slices and in bit order
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/slice_plan.tcl

set db_path [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "$build/3_place.odb"}]
if {![file exists $db_path]} {
  error "no database $db_path"
}
read_db $db_path

set failures {}
set checked 0
dict for {group group_plan} [slice_plan] {
  set band_height [dict get $group_plan band_height]
  set words {}
  foreach member [dict get $group_plan members] {
    lassign $member inst lane word bit
    lassign [slice_region $group_plan $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    set band_y0 [expr {$y0 + $bit * $band_height}]
    set band_y1 [expr {$band_y0 + $band_height}]
    set name [$inst getName]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $band_y0 - 1 || [$box yMax] > $band_y1 + 1} {
      lappend failures "$group: $name at ([$box xMin], [$box yMin]) outside its slice ($x0 .. $x1, $band_y0 .. $band_y1)"
    }
    if {![$inst isFixed]} {
      lappend failures "$group: $name is not fixed"
    }
    dict lappend words "$lane $word" [list $bit [$box yMin] $name]
    incr checked
  }

  # Bit order: the rows of a word climb with the bit
  dict for {key bits} $words {
    set last {}
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit y name
      if {$last ne {} && $y < [lindex $last 1]} {
        lappend failures "$group: $name (bit $bit) lies south of [lindex $last 2] (bit [lindex $last 0])"
      }
      set last $entry
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Slices: [llength $failures] failures in $checked registers"
  exit 1
}
puts "Slices: $checked registers inside their slices and in bit order"
