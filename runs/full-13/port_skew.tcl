# Port register clock arrivals against the mean of all the clock's registers
# at SS, each arrival taken midway between its early and late value.
# Environment: DB (database), SDC, and those of flow/setup.tcl; SPEF if the
# database is routed, else wires are estimated from placement. Only the SS
# libraries are read, so early and late are both at SS.
# Prints one PSKEW line a clock and the five earliest and ten latest port
# registers of clk.
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(DB)
read_sdc_strict $::env(SDC)
set_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ports [dict create]
foreach name [port_registers] {
  dict set ports [string map {\\ {}} $name] 1
}
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
foreach clock {clk axi_clk} {
  set all {}
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
    set cell [get_cells -of_objects $pin]
    # The SRAMs are no sinks of the register tree.
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set time [midway $pin]
    lappend all $time
    set name [get_full_name $cell]
    if {[dict exists $ports $name]} {
      lappend rows [list $time $name]
    }
  }
  if {$rows eq {}} {
    error "no port register of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set offsets {}
  foreach row $rows {
    lappend offsets [list [expr {[lindex $row 0] - $mean}] [lindex $row 1]]
  }
  set offsets [lsort -real -index 0 $offsets]
  set over 0
  foreach row $offsets {
    if {abs([lindex $row 0]) > 47.06} {
      incr over
    }
  }
  puts [format "PSKEW %s mean %.1f registers %d ports %d earliest %+.1f %s latest %+.1f %s over_47.06 %d" \
    $clock $mean [llength $all] [llength $offsets] {*}[lindex $offsets 0] {*}[lindex $offsets end] $over]
  if {$clock eq "clk"} {
    foreach row [lrange $offsets 0 4] {
      puts [format "  early %+.1f %s" {*}$row]
    }
    foreach row [lrange $offsets end-9 end] {
      puts [format "  late %+.1f %s" {*}$row]
    }
  }
}
