# Clock arrivals at SS of every register clock pin, early and late, one line
# a register: clock, instance, early, late (ps), port register (1 or 0).
# Environment: DB, OUT, SDC and those of flow/setup.tcl; SPEF if the database
# is routed, else wires are estimated from placement. The SRAMs are left out.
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
set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  puts $out [format "%s %s %.2f %.2f %d" [get_full_name [lindex $clocks 0]] $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [dict exists $ports $name]]
  incr count
}
close $out
if {$count == 0} {
  error "no register clock pin"
}
puts "ARRIVALS $count"
