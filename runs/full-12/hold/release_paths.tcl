# Hold paths of the given endpoints in release 1.1's database, as JSON
source flow/setup.tcl

foreach name {DB ENDPOINTS OUTPUT} {
  if {![info exists ::env($name)]} {
    error "release_paths.tcl: $name is not set"
  }
}
foreach path [list $::env(DB) $::env(ENDPOINTS)] {
  if {![file exists $path]} {
    error "release_paths.tcl: $path not found"
  }
}

read_fast_corner
set ::clock_tree_built 1
read_db $::env(DB)
read_sdc_strict $::env(SDC)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set pins {}
set missing 0
set handle [open $::env(ENDPOINTS)]
foreach name [split [string trim [read $handle]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
  } else {
    lappend pins $pin
  }
}
close $handle
if {$pins eq {}} {
  error "release_paths.tcl: none of the endpoints in $::env(ENDPOINTS) found"
}
puts "Release: [llength $pins] endpoints found, $missing missing"

foreach scene {ff ss} {
  report_checks -path_delay min -scenes $scene -to $pins -group_path_count 100000 -endpoint_path_count 1 \
    -format json > $::env(OUTPUT).hold_$scene.json
}
