# Floorplan: outline, SRAM rows, pins, tracks and taps
source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc_strict $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to place, with each scan-capable flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline
# Frozen with the RTL: 53% of the frozen netlist's cell and macro area gave a
# 191.376 x 127.440 um die, 1.5 times as wide as tall, with a margin of four
# rows to the core. Later netlist fixes must fit in it.
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_width 189.216
set core_height 125.280
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "Floorplan: standard cells $cell_area um2 (scan flops at SDFH size), [llength $macros] macros $macro_area um2"
puts [format "Floorplan: die %.3f x %.3f um (aspect %.4f, %.0f um2), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > 0.54} {
  error "netlist needs [format %.1f [expr {100 * $utilization}]]% of the frozen core"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM rows
# Bank b of both halves shares column b, half 0 in the north row. Each macro is
# mirrored (MY) so that its pins, on the master's west edge, face east into the
# channel that holds the bank's write register, half select and capture.
set west_room 10.0
set channel 10.0
set row_gap 1.08
set halo 2.0
set sram_width 16.72
set sram_height 42.0
# The block stands flush with the core's north edge, which leaves the south
# strip tall enough for the front end and 2-D weights fences.
set north_y [expr {$margin + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set south_y [expr {$margin + floor(($north_y - $margin - $sram_height - $row_gap) / $row_height) * $row_height}]

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    error "unexpected macro $name of [[$inst getMaster] getName]"
  }
  if {![regexp {half(\d+)\D*bank(\d+)} $name -> half bank] || $half > 1 || $bank > 3} {
    error "macro $name does not name its half (0, 1) and bank (0 to 3)"
  }
  if {[dict exists $placed $half,$bank]} {
    error "macros [dict get $placed $half,$bank] and $name both claim half $half bank $bank"
  }
  dict set placed $half,$bank $name
  set x [expr {$margin + round(($west_room + $bank * ($sram_width + $channel)) / $site_width) * $site_width}]
  set y [expr {$half == 0 ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  puts [format "Floorplan: %s half %d bank %d at (%.3f, %.3f) MY" $name $half $bank $x $y]
}
if {[dict size $placed] != 8} {
  error "found [dict size $placed] of the 8 SRAM banks"
}

# Taps, with rows cut around the macros
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform/openRoad/tapcell.tcl

# Pins
# Horizontal M4 on the west and east edges, vertical M5 on the north edge.
set west [get_ports {brick_in_*}]
set east [get_ports {part_in_* field_out_*}]
set north [get_ports {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}]
set all_ports [get_ports *]
if {[llength $west] + [llength $east] + [llength $north] != [llength $all_ports]} {
  error "[llength $all_ports] ports, but only [expr {[llength $west] + [llength $east] + [llength $north]}] have an edge"
}
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names $west]
set_io_pin_constraint -region right:* -pin_names [port_names $east]
set_io_pin_constraint -region top:* -pin_names [port_names $north]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
