# Long last nets that the repair stage buffered, read on a run's final database
# Runs from the repository root with the variables that the Makefile exports
# (BUILD_DIR on the run's build folder, LIB_DIR, SDC, THREADS, FAST_LIBS).
# For each long_net buffer: the register it drives, the gate that drives it,
# the two wires' Manhattan lengths from cell centre to cell centre, and the
# register's setup slack at SS on the final parasitics.
source flow/setup.tcl
source flow/reroute.tcl
load_routed 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

set found 0
foreach inst [$block getInsts] {
  if {![string match long_net* [$inst getName]]} continue
  incr found
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set driver [[$in_net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach load $loads {
    set pin [get_pins -quiet [$load getName]/D]
    set slack [expr {$pin eq "" ? "-" : [format %.1f [get_property $pin slack_max]]}]
    lassign [centre $driver] dx dy
    lassign [centre $load] lx ly
    puts [format "Long net: %s driver %s (%s) at %.1f %.1f um, register %s at %.1f %.1f um, wire %.1f + %.1f um, slack %s ps" \
      [$inst getName] [$driver getName] [[$driver getMaster] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}] \
      [$load getName] [expr {$lx / $dbu}] [expr {$ly / $dbu}] [distance_um $driver $inst] [distance_um $inst $load] $slack]
  }
}
puts "Long net: $found buffers"
