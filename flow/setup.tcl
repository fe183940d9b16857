# Libraries and settings shared by the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
  read_liberty $lib
}

# OpenSTA only warns when an SDC name matches nothing: fail on it here
proc read_sdc_strict {path} {
  if {![file exists $path]} {
    error "constraints $path not found"
  }
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set missing {}
  foreach line [split $messages \n] {
    if {[string match "*WARNING STA-*not found*" $line]} {
      lappend missing $line
    }
  }
  if {$missing ne {}} {
    error "constraints match nothing:\n[join $missing \n]"
  }
}

proc load_stage {db} {
  global build
  read_db $build/$db
  read_sdc_strict $::env(SDC)
}

# Wire parasitics, clock wires on M5
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# FF views beside the SS ones, for the stages that repair and report hold
# The SRAM has only its typical view, which serves both scenes.
proc read_fast_corner {} {
  foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
  }
  define_scene ss -liberty [lsort [glob $::env(LIB_DIR)/*.lib]]
  define_scene ff -liberty [concat $::env(FAST_LIBS) $::env(LIB_DIR)/fakeram_256x64.lib]
}

# Worst hold slack of one scene
proc worst_hold {scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst hold slack from the inputs and to the outputs
# Flat timing in the chip reads hold at the block's edge a few picoseconds worse
# than the block alone, so these paths keep 6 ps at FF.
proc worst_port_hold {scene} {
  set worst ""
  foreach side {-from -to} ports [list [all_inputs] [all_outputs]] {
    # Each search frees the paths of the one before
    foreach path [find_timing_paths -path_delay min -scenes $scene $side $ports] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Registers on port paths
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period of their mean, so the clock tree stage's useful skew and
# the post-route stage's leaf buffers leave them where they are. scan_en is
# left out: in both modes it is held.
proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend data_inputs $port
    }
  }
  set names [dict create]
  foreach cell [concat [get_cells [get_fanout -from $data_inputs -endpoints_only -only_cells]] \
                  [get_cells [get_fanin -to [all_outputs] -startpoints_only -only_cells]]] {
    dict set names [get_full_name $cell] $cell
  }
  return [dict keys $names]
}
