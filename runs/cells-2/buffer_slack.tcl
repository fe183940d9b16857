# Setup slack and slew at the output of every buffer of the kinds asked for, SS corner
# Runs from the repository root, where the constraints source each other.
source flow/setup.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ni {3_place 3_global}}]
load_stage $stage.odb
set_parasitics
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

set prefixes [expr {[info exists ::env(BUFFER_PREFIXES)] ? $::env(BUFFER_PREFIXES) : "gain|place"}]
set table [open $::env(DUMP_DIR)/slack.tsv w]
puts $table "instance\tslack_ps\tslew_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp "^($prefixes)\\d" $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    puts $table "$name\t[format %.1f $slack]\t[format %.1f $slew]"
    incr count
  }
}
close $table
puts "Slack: $count buffers, worst setup [format %.1f [sta::worst_slack -max]] ps"
