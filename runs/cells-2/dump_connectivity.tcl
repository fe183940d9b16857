# Cells and pin connections of one database, for buffer_classes.py
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(DUMP_DIR)

# Cells: master, class, LEF area and location
set table [open $out/cells.tsv w]
puts $table "instance\tmaster\tclass\tarea_um2\tx_um\ty_um"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] $area $x $y] \t]
}
close $table

# Signal pins by net, with ports as instance PORT
set table [open $out/pins.tsv w]
puts $table "net\tinstance\tpin\trole"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set name [string map {\\ {}} [$net getName]]
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    puts $table [join [list $name [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $role] \t]
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
    puts $table [join [list $name PORT [string map {\\ {}} [$bterm getName]] $role] \t]
  }
}
close $table
puts "Dump: [llength [$block getInsts]] instances, $nets signal nets"
