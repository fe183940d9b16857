# Hand-off views: abstract, netlist, parasitics and layout, beside the corner views
source [file dirname [info script]]/setup.tcl
set top $::env(TOP)
set views $build/views
set corners $::env(VIEW_CORNERS)

# Timing models, chip constraints and clock tables of every corner
set corner_views {}
foreach corner $corners {
  lappend corner_views $views/${top}_$corner.lib
  foreach mode {func shift} {
    lappend corner_views $views/${top}_${mode}_$corner.sdc $views/${top}_clocks_${mode}_$corner.txt
  }
}
foreach path [concat $build/6_final.odb $build/6_final.v $build/6_final.spef $build/6_final.gds $corner_views] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

# Design and the functional chip constraints of the first corner
# The constraints name only ports and clocks, so they must read cleanly on
# the final netlist. The internal-pin constraints of earlier runs are removed.
read_db $build/6_final.odb
set sdc $views/${top}_func_[lindex $corners 0].sdc
read_sdc_strict $sdc
file delete $views/$top.sdc

set block [ord::get_db_block]
set ports {}
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend signals [$bterm getName]
  }
}
set ports [lsort $ports]
set signals [lsort $signals]
set supplies [lsort $supplies]

# Abstract
# The chip routes only M8 and M9 over the block, so every layer that the
# block uses is blocked whole. The tool bloats to the bounding box of the
# block's shapes, which leaves a strip along the south edge (no pins there)
# open on M1 to M7. The obstructions are widened to the outline to close it.
# Clock ports
# The abstract takes each pin's USE from its net, and the clock nets are
# plain signals in the database.
foreach clock {clk axi_clk} {
  [$block findBTerm $clock] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $views/$top.lef
set channel [open $views/$top.lef]
set lef [read $channel]
close $channel
set obstructions [string first "\n  OBS\n" $lef]
if {$obstructions < 0} {
  error "$views/$top.lef has no obstructions"
}
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend outline [expr {double($coordinate) / $microns}]
}
set blockage [string range $lef $obstructions end]
regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $blockage "RECT  $outline ;" blockage
set lef "[string range $lef 0 [expr {$obstructions - 1}]]$blockage"
set channel [open $views/$top.lef w]
puts -nonewline $channel $lef
close $channel

set pins {}
foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {
  lappend pins $name
}
if {[lsort $pins] ne $ports} {
  error "$views/$top.lef pins differ from the block's ports"
}
if {[regexp -line {^\s*LAYER (M8|M9) ;} $lef layer]} {
  error "$views/$top.lef uses the chip's layers: $layer"
}

# Netlist, parasitics and layout
file copy -force $build/6_final.v $views/$top.v
file copy -force $build/6_final.spef $views/$top.spef
file copy -force $build/6_final.gds $views/$top.gds

# Timing models
# Each corner's model is read back and must have a pin for every port of
# the block, with the clock pins marked as clocks and the supplies as pg pins.
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
if {$clocks eq {}} {
  error "$sdc defines no clock"
}
foreach corner $corners {
  set model $views/${top}_$corner.lib
  read_liberty $model
  set names {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus]} {
      lappend names [get_full_name $pin]
    }
  }
  set names [lsort $names]

  # get_lib_pins leaves out pg pins, so they are found by the cell's ports
  set grid {}
  set iterator [[get_lib_cells ${top}_$corner/$top] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend grid [get_full_name $port]
    }
  }
  $iterator finish
  if {[lsort $grid] ne $supplies} {
    error "$model supply pins [lsort $grid] differ from the block's $supplies"
  }
  if {$names ne $signals} {
    set missing {}
    foreach name $signals {
      if {$name ni $names} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $names {
      if {$name ni $signals} {
        lappend extra $name
      }
    }
    error "$model ports differ from the block's, missing: [lrange $missing 0 9], extra: [lrange $extra 0 9]"
  }
  foreach clock $clocks {
    set pin [get_lib_pins -quiet ${top}_$corner/$top/$clock]
    if {$pin eq {} || ![get_property $pin is_clock]} {
      error "$model has no clock pin $clock"
    }
  }
  puts "Views: $corner liberty_pins [llength $names]"
}

# Outputs
foreach view [concat [lmap suffix {lef v spef gds} {string cat $views/$top.$suffix}] $corner_views] {
  if {![file exists $view] || [file size $view] == 0} {
    error "$view not written"
  }
  puts "Views: [file tail $view] bytes [file size $view]"
}
