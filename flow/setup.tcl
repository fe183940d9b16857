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
