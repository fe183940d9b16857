# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold
source [file dirname [info script]]/setup.tcl
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The reset synchronizers keep their asynchronous DFFASRHQN, which has no scan twin.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # SI reads the flop's own output until the chains are stitched
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "Scan: $swapped flops swapped to SDFH, [llength $left] left out of scan"
foreach line $left {
  puts "Scan: not swapped $line"
}

write_db $build/2_scan.odb
