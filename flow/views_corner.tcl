# Liberty timing model of the block at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Libraries of the corner
# A session holds one corner only. With the SS and FF views loaded together,
# write_timing_model gives the fast model the slow clock-to-output, which
# hides hold at the top level. The SRAM has only its typical view, which
# serves every corner.
set sram $::env(LIB_DIR)/fakeram_256x64.lib
switch $corner {
  ss { set libraries [lsort [glob $::env(LIB_DIR)/*.lib]] }
  ff { set libraries [concat $::env(FAST_LIBS) $sram] }
  tt { set libraries [concat $::env(TYPICAL_LIBS) $sram] }
  default { error "unknown corner $corner" }
}
if {[llength $libraries] < 2} {
  error "no cell libraries for corner $corner"
}
set sdc constraints/func.sdc
foreach path [concat $libraries $build/6_final.odb $build/6_final.spef $sdc] {
  if {![file exists $path]} {
    error "$path not found"
  }
}
foreach library $libraries {
  read_liberty $library
}

# Design and parasitics
# The SPEF goes in ahead of the constraints, because the port delays refer to
# the register nearest the mean clock arrival, which it moves.
read_db $build/6_final.odb
read_spef $build/6_final.spef

# Functional constraints without port drivers
# write_timing_model adds the driving cell into every arc of its port, so the
# model is made without one and the chip's own driver counts instead.
set ::views_without_drivers 1
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {[^\n]*WARNING STA-[^\n]*not found[^\n]*} $messages missing]} {
  error "constraints match nothing: $missing"
}

# Timing model
file mkdir $build/views
set model $build/views/${top}_$corner.lib
file delete $model
write_timing_model -library_name ${top}_$corner -cell_name $top $model
if {![file exists $model] || [file size $model] == 0} {
  error "$model not written"
}

# Supply pins
# write_timing_model writes the supply ports as plain input pins. They are
# turned into pg_pin groups, so that the chip connects them as supplies and
# never as signals.
set channel [open $model]
set liberty [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty line voltage]} {
  error "$model has no nominal voltage"
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$type eq "POWER"} {
    append voltages "  voltage_map ($name, $voltage);\n"
    set kind primary_power
  } else {
    append voltages "  voltage_map ($name, 0.0);\n"
    set kind primary_ground
  }
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $liberty $group liberty]} {
    error "$model has no pin $name"
  }
}
regsub {nom_voltage[^\n]*\n} $liberty "&$voltages" liberty
set channel [open $model w]
puts -nonewline $channel $liberty
close $channel
puts "Views: $corner liberty_bytes [file size $model]"
