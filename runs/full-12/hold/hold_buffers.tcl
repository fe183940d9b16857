# Source and loads of each hold buffer, through any further buffers
foreach name {DB OUTPUT} {
  if {![info exists ::env($name)]} {
    error "hold_buffers.tcl: $name is not set"
  }
}
if {![file exists $::env(DB)]} {
  error "hold_buffers.tcl: database $::env(DB) not found"
}
read_db $::env(DB)

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads_of $output]
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Driver ahead of a chain of hold buffers
proc source_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  set inst [$driver getInst]
  if {[string match hold* [$inst getName]]} {
    return [source_of [[$inst findITerm A] getNet]]
  }
  return "[$inst getName]/[[$driver getMTerm] getName]"
}

set count 0
set out [open $::env(OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set source [source_of [[$inst findITerm A] getNet]]
  set output [[$inst findITerm Y] getNet]
  set loads [expr {$output eq "NULL" ? {} : [loads_of $output]}]
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$source\t[join $loads { }]"
  incr count
}
close $out
if {$count == 0} {
  error "hold_buffers.tcl: no hold buffers in $::env(DB)"
}
puts "Hold buffers: $count"
