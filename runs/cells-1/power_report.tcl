# Workload power of run full-10 with report_power, from the sign-off's own inputs
set build $::env(BUILD_FLOW)
set command $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# The sign-off's macro view differs from the kit's fakeram_256x64 only in the
# clock arc type, and carries the macro's internal power and leakage.
suppress_message STA 1212
if {$corner eq "TT"} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
  }
} else {
  foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
  }
}
read_liberty $command/power/macro0.lib

# Layout and wires
read_db $build/6_final.odb
read_spef $build/6_final.spef

# Clocks and ports
# The sign-off's power run reads only the port loads and drivers; the clocks
# of its mode are added here, so that report_power can find the clock network.
# Both files are in ns and pF, not in the Liberty's fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$::env(CLOCKS)} {
  read_sdc $command/power/mode.sdc
}
source $command/power/ports.sdc

# Workload activity of every pin
namespace eval ::so {}
source $command/activity/activity.tcl

set tag [string tolower $corner][expr {$::env(CLOCKS) ? "_clocks" : ""}]
report_power -digits 6 > data/power_$tag.rpt
report_power -digits 6

set table [open data/power_$tag.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
