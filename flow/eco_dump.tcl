# Netlists for the metal-only ECO: the routed database and the new synthesis
source [file dirname [info script]]/setup.tcl
set eco $::env(ECO_DIR)

# One line a cell: name, master, centre in um, then pin and net pairs
proc dump_block {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] && [$master getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set line [list cell [$inst getName] [$master getName] \
                [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                [expr {[$inst isDoNotTouch] ? "dont_touch" : "-"}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend line [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $out [join $line \t]
  }
  close $out
}

# Routed design, or the new netlist linked against the same cells
if {$::env(ECO_SIDE) eq "old"} {
  read_db $::env(ECO_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(TOP)
}
dump_block [ord::get_db_block] $eco/$::env(ECO_SIDE).tsv
puts "ECO: $::env(ECO_SIDE) netlist written to $eco/$::env(ECO_SIDE).tsv"
