# Hold paths within 10 ps of the repair margin at FF and SS, as JSON
source flow/setup.tcl

foreach name {DB OUTPUT} {
  if {![info exists ::env($name)]} {
    error "hold_paths.tcl: $name is not set"
  }
}
if {![file exists $::env(DB)]} {
  error "hold_paths.tcl: database $::env(DB) not found"
}

read_fast_corner
set ::clock_tree_built 1
read_db $::env(DB)
read_sdc_strict $::env(SDC)
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach scene {ff ss} {
  report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 10 -format json > $::env(OUTPUT).hold_$scene.json
  puts "Hold: $scene worst [format %.1f [worst_hold $scene]]"
}
