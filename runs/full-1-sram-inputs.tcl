# Setup and hold slack at the SRAM inputs of run full-1's clock-tree database, at SS and FF
# Runs from the repository root with the variables that the Makefile exports
# (BUILD_DIR on full-1's build folder, LIB_DIR, SDC, THREADS, FAST_LIBS).
source flow/setup.tcl
read_fast_corner
set ::clock_tree_built 1
load_stage 4_cts.odb
set_parasitics
estimate_parasitics -placement

proc report_worst {label scene delay pins {from {}}} {
  set options [list -to $pins -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {$from ne {}} {
    lappend options -from $from
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  puts [format "SRAM: %s %-14s %7.1f ps at %s from %s" $scene $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

foreach scene {ss ff} {
  foreach {delay check} {max setup min hold} {
    foreach group {addr_in ce_in we_in wd_in} {
      report_worst "$check $group" $scene $delay [get_pins u_buffer.u_half*_bank*.u_ram/${group}*]
    }
  }
  report_worst "setup sequencer" $scene max [get_pins u_buffer.u_half*_bank*.u_ram/addr_in*] [get_cells u_sequencer.*]
}
