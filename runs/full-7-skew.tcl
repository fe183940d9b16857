# Setup slack at SS and hold slack at FF of each clock leaf's registers, on
# run full-7's post-route database (5_post.odb with its SPEF)
# Runs from the repository root with the variables that the Makefile exports
# (BUILD_DIR on full-7's build folder, LIB_DIR, SDC, THREADS, FAST_LIBS) and
# LEAF_TABLE for the output, whose rows under 20 ps of capture slack are in
# runs/skew-1.rst. Columns: leaf net, registers, worst capture (setup at the
# registers' data pins, only under 40 ps), worst launch (setup of the paths
# from their clock pins), worst hold at FF at their data pins (only under
# 60 ps); 1e9 stands for none under those bounds.
source flow/setup.tcl
source flow/reroute.tcl
load_routed 5_post
set block [ord::get_db_block]

# Worst slack by instance, from the endpoints' pin names
proc slack_by_instance {delay scene limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [get_property $path endpoint]]
    set inst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $inst] || $slack < [dict get $slacks $inst]} {
      dict set slacks $inst $slack
    }
  }
  return $slacks
}
set capture [slack_by_instance max ss 40]
set hold [slack_by_instance min ff 60]

# Registers and SRAMs by the clock net at their clock pin
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend leaves [$net getName] $inst
      }
    }
  }
}
if {[dict size $leaves] == 0} {
  error "no clock leaves found"
}

set table [open $::env(LEAF_TABLE) w]
dict for {net insts} $leaves {
  set worst_capture 1e9
  set worst_hold 1e9
  set pins {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $capture $name]} {
      set worst_capture [expr {min($worst_capture, [dict get $capture $name])}]
    }
    if {[dict exists $hold $name]} {
      set worst_hold [expr {min($worst_hold, [dict get $hold $name])}]
    }
    lappend pins {*}[get_pins -quiet [$inst getName]/CLK] {*}[get_pins -quiet [$inst getName]/clk]
  }
  set launch 1e9
  foreach path [find_timing_paths -path_delay max -scenes ss -from $pins -group_path_count 1] {
    set launch [get_property $path slack]
  }
  puts $table [format "%-60s %5d capture %8.1f launch %8.1f hold_ff %8.1f" $net [llength $insts] \
    $worst_capture $launch $worst_hold]
}
close $table
