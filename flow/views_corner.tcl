# Chip constraints, clock arrival and (functional mode) Liberty model at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(CONSTRAINTS)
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
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
if {$side ni {block chip}} {
  error "unknown constraints $side"
}
set sdc constraints/$mode.sdc
set spef $build/6_final.spef
set chip $build/views/${top}_${mode}_$corner.sdc
set timing_table $build/reports/views/${top}_${mode}_${corner}_$side.tsv
file mkdir $build/views [file dirname $timing_table]
file delete $timing_table
if {$side eq "block"} {
  file delete $chip
}
foreach path [concat $libraries $build/6_final.odb $spef $sdc constraints/variation.sdc] {
  if {![file exists $path]} {
    error "$path not found"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $build/6_final.odb

# Scene
# A session holds one mode and one set of constraints. With both modes in one
# session, OpenSTA found no path from the clk inputs of the mode read second,
# whose case analysis on scan_en differs from the first mode's.
set_mode $side
define_scene $side -mode $side -liberty $libraries

proc read_constraints {scene path} {
  sta::set_cmd_scene [sta::find_scene $scene]
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  if {[regexp {[^\n]*WARNING STA-[^\n]*not found[^\n]*} $messages missing]} {
    error "$path matches nothing: $missing"
  }
}

proc picoseconds {value} {
  set text [regsub {\.?0+$} [format %.3f $value] ""]
  expr {$text in {"" "-0"} ? 0 : $text}
}

# Port paths and register clocks
# Each set of constraints is timed in a session of its own and written to a
# table, which flow/views_compare.py checks against the other set's. A register
# counts as clocked when both edges of a clock reach its clock pin, because an
# ICG with SE or ENA held at 1 passes only the falling edge in OpenSTA. An edge
# that never arrives reads as an infinite arrival.
proc write_timing_table {path scene constraints} {
  set rows {}
  foreach delay {max min} {
    foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -$side $ports -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set slacks {}
      foreach timing_path $paths {
        set key [list [get_full_name [get_property $timing_path startpoint]] [get_full_name [get_property $timing_path endpoint]]]
        set slack [get_property $timing_path slack]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
      dict for {key slack} $slacks {
        lappend rows [join [list path $delay $side {*}$key [picoseconds $slack]] \t]
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    set arrivals {}
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      lappend arrivals [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? [picoseconds $arrival] : "-"}]
    }
    lappend rows [join [list register [get_full_name $pin] [expr {$clocks eq {} ? "-" : [join $clocks ,]}] {*}$arrivals] \t]
  }
  set channel [open $path w]
  puts $channel "# Port paths (worst slack in ps by start and end) and register clock arrivals (late, ps)"
  puts $channel "# Timed with [join $constraints " and "] on the routed layout."
  puts $channel [join $rows \n]
  close $channel
}

# Chip constraints alone
# The chip constraints carry no derates or output load, so the block's are read
# beside them, without port drivers as on the block's side. The SPEF goes in
# last, because a load set after the delay calculation is timed wrongly until
# the parasitics are read again.
set ::views_without_drivers 1
if {$side eq "chip"} {
  if {![file exists $chip]} {
    error "$chip not found"
  }
  read_constraints chip constraints/variation.sdc
  read_constraints chip $chip
  read_spef -corner chip $spef
  write_timing_table $timing_table chip [list constraints/variation.sdc $chip]
  puts "Views: $corner $mode chip constraints timed, [file tail $timing_table]"
  exit
}

# Block constraints without port drivers
# write_timing_model adds the driving cell into every arc of its port, so the
# model is made without one and the chip's own driver counts instead. The SPEF
# goes in ahead of the constraints, because the port delays refer to the
# register nearest the mean clock arrival, which it moves.
set ::clock_tree_built 1
read_spef -corner block $spef
read_constraints block $sdc

# Scan enable while the chains shift
# The block holds scan_en at 1 by case analysis, and every ICG then passes only
# the falling edge in OpenSTA, which leaves the registers behind the gates
# unclocked. The hand-off frees scan_en and bounds it as the flow does, so the
# functional paths are timed beside the shift paths at the 10 ns clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Timing model of the functional mode
if {$mode eq "func"} {
  set model $build/views/${top}_$corner.lib
  file delete $model
  write_timing_model -scene block -library_name ${top}_$corner -cell_name $top $model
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
}

# Ports and bus widths
set port_names {}
set widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  lappend port_names $name
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict incr widths $bus
  }
}

# A complete bus goes in as name[*]
proc port_list {names} {
  global widths
  set single {}
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      lappend single $name
    }
  }
  dict for {bus list} $bits {
    if {[llength [lsort -unique $list]] == [dict get $widths $bus]} {
      lappend single "$bus\[*\]"
    } else {
      foreach bit $list {
        lappend single "$bus\[$bit\]"
      }
    }
  }
  return "\[get_ports {[join [lsort -dictionary $single] " "]}\]"
}

# Block constraints as the tool holds them
# write_sdc gives every port its delays, clock and reference pin resolved.
# Derates and the output load are the chip's own and are left out.
set channel [file tempfile written]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $written

set clocks {}
set clock_lines {}
set other_lines {}
set delays {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words {}
  foreach word [split $line] {
    lappend words [expr {[string is double -strict $word] && [string first . $word] >= 0 ? [picoseconds $word] : $word}]
  }
  set line [join $words " "]
  switch -- [lindex $words 0] {
    current_design - set_timing_derate - set_load {}
    create_clock {
      if {![regexp {^create_clock -name (\S+) -period \S+ (?:-waveform \{[^\}]*\} )?\[get_ports \{([^\}]+)\}\]$} $line -> name source]} {
        error "unexpected clock form: $line"
      }
      set clock [sta::find_clock $name]
      set waveform [list [picoseconds [sta::time_sta_ui [$clock time rise]]] [picoseconds [sta::time_sta_ui [$clock time fall]]]]
      lappend clocks $name
      lappend clock_lines "create_clock -name $name -period [picoseconds [sta::time_sta_ui [$clock period]]] -waveform {$waveform} \[get_ports {$source}\]"
    }
    set_clock_uncertainty {
      if {![regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> kind value name]} {
        error "unexpected uncertainty form: $line"
      }
      lappend clock_lines "set_clock_uncertainty $kind $value \[get_clocks {$name}\]"
    }
    set_propagated_clock {
      lappend clock_lines $line
    }
    set_input_delay - set_output_delay {
      # equal -min and -max come back as one delay without either
      set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
      if {![regexp $pattern $line -> direction value clock side reference port]} {
        error "unexpected port delay form: $line"
      }
      foreach side [expr {$side eq "" ? {max min} : $side}] {
        lappend delays [list $direction $clock $side $value $reference $port]
      }
    }
    set_case_analysis - set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      lappend other_lines $line
    }
    default {
      error "no chip form for [lindex $words 0]"
    }
  }
}
if {$clocks eq {} || $delays eq {}} {
  error "$sdc: no clocks or no port delays written back"
}

# Reference arrivals
# OpenSTA takes the reference register's late arrival for -max delays and its
# early arrival for -min delays, on inputs and outputs alike. Both are read
# off the worst path from an input that refers to the register.
set references {}
foreach record $delays {
  lassign $record direction clock side value reference port
  if {$reference eq "" || [dict exists $references $reference $side]} {
    continue
  }
  set inputs {}
  foreach other $delays {
    if {[lindex $other 0] eq "input" && [lindex $other 4] eq $reference && [lindex $other 2] eq $side} {
      dict set inputs [lindex $other 5] [lindex $other 3]
    }
  }
  if {$inputs eq {}} {
    error "no input delay refers to $reference, so its arrival is not measured"
  }
  set paths [find_timing_paths -scenes block -path_delay $side -from [get_ports [dict keys $inputs]] -group_path_count 1]
  if {$paths eq {}} {
    error "no $side path from the inputs that refer to $reference"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set launch [lindex [get_property $path points] 0]
  if {![dict exists $inputs $start] || [get_full_name [get_property $launch pin]] ne $start} {
    error "the $side path for $reference starts at $start, not at one of its inputs"
  }
  dict set references $reference $side [expr {[get_property $launch arrival] - [dict get $inputs $start]}]
  dict set references $reference clock $clock
}

# Chip constraints
# The block's port delays count from the clock arrival at one register near
# the mean (-reference_pin), which the chip can't see. Every port delay is
# moved to the clock edge at the block's clock port.
set groups {}
foreach record $delays {
  lassign $record direction clock side value reference port
  set offset [expr {$reference eq "" ? 0.0 : [dict get $references $reference $side]}]
  set moved [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
  dict lappend groups [list $clock $direction $side] [list [picoseconds $moved] $port]
}

set channel [open $chip w]
puts $channel "# $top constraints at its ports, mode $mode, corner $corner"
puts $channel "# Written by flow/views_corner.tcl from $sdc on the routed layout."
puts $channel "# Port delays count from the clock edge at the block's clock port. Each is the"
puts $channel "# block's budget moved by the clock arrival at the register that its own"
puts $channel "# constraints refer to, early for -min and late for -max:"
dict for {reference arrival} $references {
  puts $channel [format "#   %s %.3f and %.3f ps" [dict get $arrival clock] [dict get $arrival min] [dict get $arrival max]]
}
puts $channel "# Clocks are propagated. Derates, drivers and loads are the chip's own."
if {$mode eq "shift"} {
  puts $channel "# scan_en is high while the chains shift, but it is bounded here and not held"
  puts $channel "# by case analysis, because an ASAP7 ICG with SE at 1 passes no rising clock"
  puts $channel "# edge in OpenSTA. Functional paths are then timed at the shift clock as well."
}
puts $channel "\n# Clocks"
puts $channel [join $clock_lines \n]
foreach clock $clocks {
  puts $channel "\n# Ports on $clock"
  foreach direction {input output} {
    foreach side {max min} {
      if {![dict exists $groups [list $clock $direction $side]]} {
        continue
      }
      set values {}
      foreach entry [dict get $groups [list $clock $direction $side]] {
        dict lappend values [lindex $entry 0] [lindex $entry 1]
      }
      foreach value [lsort -real [dict keys $values]] {
        puts $channel "set_${direction}_delay $value -clock \[get_clocks {$clock}\] -$side [port_list [dict get $values $value]]"
      }
    }
  }
}
puts $channel "\n# Case analysis and exceptions"
puts $channel [join $other_lines \n]
close $channel

# Internal names
set channel [open $chip]
set text [read $channel]
close $channel
if {[string first -reference_pin $text] >= 0} {
  error "$chip has a -reference_pin"
}
foreach {match command} [regexp -all -inline {\[([A-Za-z_]\w*)} $text] {
  if {$command ni {get_ports get_clocks list}} {
    error "$chip finds objects by $command"
  }
}
foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $text] {
  foreach name [split $names] {
    if {$name ni $port_names && !([regexp {^(.+)\[\*\]$} $name -> bus] && [dict exists $widths $bus])} {
      error "$chip names $name, which is no port of $top"
    }
  }
}

# Clock arrival
# The insertion delay is the mean arrival over every register of the clock,
# which is the block's reference for its port budgets. Port registers are
# those on paths from inputs and to outputs with a clocked budget.
set registers {}
foreach side {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
  set paths [find_timing_paths -scenes block -path_delay max $side $ports -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL}} {
      continue
    }
    if {$side eq "-from"} {
      set pin [get_full_name [get_property $path endpoint_clock_pin]]
      set clock [get_full_name $capture]
    } else {
      set pin [get_full_name [get_property $path startpoint]]
      set clock [get_full_name $launch]
    }
    dict set registers [regsub {/[^/]*$} $pin ""] $clock
  }
}
if {$registers eq {}} {
  error "no port registers found"
}

set rows {}
dict for {reference arrival} $references {
  set clock [dict get $arrival clock]
  lassign [::clock_arrival::measure $clock] found pins means
  if {![dict exists $means block]} {
    error "no clock arrival measured on $clock"
  }
  set times {}
  dict for {pin scenes} $pins {
    dict set times [regsub {/[^/]*$} [get_full_name $pin] ""] [sta::time_sta_ui [dict get $scenes block]]
  }
  set port_times {}
  dict for {register name} $registers {
    if {$name ne $clock} {
      continue
    }
    if {![dict exists $times $register]} {
      error "port register $register has no arrival on $clock"
    }
    lappend port_times [dict get $times $register]
  }
  if {$port_times eq {}} {
    error "no port register on $clock"
  }
  set port_times [lsort -real $port_times]
  set insertion [sta::time_sta_ui [dict get $means block]]
  lappend rows [format "%-8s %9d %9.3f %9d %9.3f %9.3f %9.3f %9.3f" $clock [dict size $pins] $insertion \
    [llength $port_times] [lindex $port_times 0] [lindex $port_times end] [dict get $arrival min] [dict get $arrival max]]
  puts [format "Views: %s %s %s insertion %.1f ps, %d port registers from %.1f to %.1f ps" $corner $mode $clock $insertion \
    [llength $port_times] [lindex $port_times 0] [lindex $port_times end]]
}
set table $build/views/${top}_clocks_${mode}_$corner.txt
set channel [open $table w]
puts $channel "# $top clock arrival, mode $mode, corner $corner"
puts $channel "# Written by flow/views_corner.tcl from $sdc on the routed layout."
puts $channel "# Times in ps from the clock edge at the block's clock port, a register's arrival taken"
puts $channel "# midway between early and late. insertion is the mean over every register of the clock,"
puts $channel "# earliest and latest are over the port registers, and ref_early and ref_late are the"
puts $channel "# arrivals at the register that the port delays were moved by."
puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s %9s" clock registers insertion port_regs earliest latest ref_early ref_late]
puts $channel [join $rows \n]
close $channel

write_timing_table $timing_table block [list $sdc]
puts "Views: $corner $mode block constraints timed, [file tail $timing_table]"
