# Global placement around the fixed slices and scan stitch
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/scan_stitch.tcl
load_stage 3_slices.odb
set_parasitics

set block [ord::get_db_block]
set reports $build/reports

# Router layers, also read by the routability-driven placer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# One tie cell a load
# Synthesis leaves one tie cell for each constant, and the low one drove 146
# pins across the die (2.9 ns of slew after routing).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Global placement
# Target density a few points over the 53% start, for the repair buffers.
# ABC's buffers go first. The placer's timing-driven repair then only weights
# nets and keeps none of its own buffers (3,015 in run full-11), so every
# buffer comes from the repair on placed wires.
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Front end and 2-D weights in their fences
# With the fences in from the start the placer diverged, so they come after an
# open placement, whose order their cells keep. They are released again before
# legalization (flow/fences.tcl).
create_fences
move_into_fences
global_placement -skip_initial_place -routability_driven -density 0.62 -pad_left 1 -pad_right 1
release_fences $build/fences.tsv

# Scan chains by location
stitch_scan 16 $reports/scan.rpt $build/scan_chains.tsv

# Spare cells, fixed before detailed placement
source [file dirname [info script]]/spares.tcl
insert_spares $reports/spares.tsv

# Checkpoint for CI, which stops here
write_db $build/3_global.odb
write_verilog $build/3_global.v
