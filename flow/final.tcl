# Final database, DEF, netlist and GDS
source [file dirname [info script]]/setup.tcl
read_db $build/5_repair.odb

set block [ord::get_db_block]
global_connect
write_db $build/6_final.odb
file copy -force $build/5_repair.spef $build/6_final.spef
write_def $build/6_final.def

# Netlist without fill, decap and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# GDS
# The DEF is streamed with the platform's layer map and merged with the cells'
# own GDS, which stay instances. KLayout finds the technology file's LEF paths
# from the DEF's folder, so the file is written next to the DEF.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --reference-dir $build --lef-files {*}$lefs

# The platform has no layout of fakeram_256x64, so it stays an empty cell with
# its LEF's name: a black box in the GDS.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
file delete $build/6_final.gds
exec -ignorestderr env GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$::env(TOP) \
  -rd in_def=$build/6_final.def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout

# Picture
exec klayout -zz -r [file dirname [info script]]/layout_image.py -rd gds_file=$build/6_final.gds \
  -rd lyp=$platform/KLayout/asap7.lyp -rd png=$build/final.png -rd width=1200 -rd height=800

puts "Final: instances [llength [$block getInsts]]"
puts "Final: gds_bytes [file size $build/6_final.gds]"
