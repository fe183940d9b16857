# Repair on a routed database, shared by the ECO, post-route and repair stages

# Routed stage with its extracted parasitics
# The resizer estimates the nets it changes from placement. Without a source
# it falls back to wire load models, and an estimate_parasitics ahead of the
# SPEF stops it with EST-0104.
proc load_routed {stage} {
  global build
  read_fast_corner
  set ::clock_tree_built 1
  load_stage $stage.odb
  set_parasitics
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  foreach scene {ss ff} {
    read_spef -corner $scene $build/$stage.spef
  }
  est::set_parasitics_src placement
}

proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc connections_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Fill out, then placement and connections before repair
# Removing the fill frees the decap sites for new and larger cells.
proc record_layout {} {
  global placed connected
  set block [ord::get_db_block]
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [placement_of $inst]
  }
  set connected [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set connected [$net getName] [connections_of $net]
    }
  }
}

# Cells that repair added, resized or moved
proc changed_cells {} {
  global placed
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $placed $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Net of a name from a router message, or NULL
# Escaped names are tried as written first, then without their backslashes.
proc message_net {block word} {
  set names [list $word]
  set plain [string map {\\ {}} $word]
  if {$plain ne $word} {
    lappend names $plain
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Legalize new and resized cells only
# Every cell that repair left alone is locked, so that the placer cannot move
# it off its routed pins, and it is set back to PLACED afterwards.
proc legalize_changed {} {
  global placed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [placement_of $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Fill
# As in the route stage, fill goes in ahead of detailed routing, because the
# decap cells carry M1 of their own.
proc place_fill {} {
  set fill {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill
  global_connect
  check_placement -verbose
}

# Detailed route on a routed database
# The router can stop with DRT-1231 (a pin without an access point) on nets
# that repair did not touch. Those nets lose their wires too, and the router
# runs again, at most three times. Returns the router's violation count.
proc route_detailed {stage prefix} {
  global build
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* "$message\n$log"] || [incr attempts] > 3} {
      error $message
    }
    set access 0
    foreach line [split "$message\n$log" \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
        set net [message_net $block $word]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr access
        }
      }
    }
    if {$access == 0} {
      error "DRT-1231 names no net with a wire:\n$message"
    }
    puts "$prefix: DRT-1231 on $access nets, their wires destroyed, detailed route again"
  }
  drt::detailed_route_num_drvs
}

# Legalize, reroute the changed nets, fill and detailed route
# Call after repair, inside global_route -start_incremental. Returns the
# changed cells, the number of nets that lost their wires and the router's
# violation count.
proc reroute {stage prefix} {
  global build connected
  set block [ord::get_db_block]
  legalize_changed

  # Wires of changed nets
  # A net loses its wire when its pins changed or one of its cells was resized
  # or moved. Global routing then gives it new guides.
  set changed [changed_cells]
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connected $name]
                       || [dict get $connected $name] ne [connections_of $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      incr changed_nets
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_$stage.rpt
  place_fill
  set violations [route_detailed $stage $prefix]
  list $changed $changed_nets $violations
}

# Database, extracted parasitics and their timing
proc write_routed {stage} {
  global build platform
  write_db $build/$stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach scene {ss ff} {
    read_spef -corner $scene $build/$stage.spef
  }
}
