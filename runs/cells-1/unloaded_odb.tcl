# Cells of 6_final.odb whose outputs reach no pin and no port
set build $::env(BUILD_FLOW)
read_db $build/6_final.odb
set block [ord::get_db_block]

set table [open data/unloaded_6_final_odb.tsv w]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    continue
  }
  set outputs 0
  set loaded 0
  set names {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr outputs
    lappend names [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      incr loaded
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loaded
        break
      }
    }
  }
  if {$loaded == 0} {
    set kind [expr {$outputs == 0 ? "no output net" : "output unloaded"}]
    dict incr counts $kind
    if {$outputs > 0} {
      set net [string map {\\ {}} [lindex $names 0]]
      if {[regexp {^u_field_out\.u_round_.\.u_increment} $net]} {
        dict incr counts "  u_field_out round incrementers"
      } elseif {[regexp {^(u_[a-z_0-9]+)} $net -> unit]} {
        dict incr counts "  $unit"
      } else {
        dict incr counts "  [$master getName] on [lindex $names 0]"
      }
    }
    puts $table [join [list [$inst getName] [$master getName] $kind {*}$names] \t]
  }
}
close $table
dict for {kind count} $counts {
  puts "Unloaded: $kind $count"
}
