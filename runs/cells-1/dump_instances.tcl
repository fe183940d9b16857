# Instance list of one database: name, master, class, area and origin
set build $::env(BUILD_FLOW)
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set table [open data/$stage.tsv w]
puts $table "instance\tmaster\tclass\tarea_um2\tsource"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] $area [$inst getSourceType]] \t]
}
close $table
puts "$stage: [llength [$block getInsts]] instances"
