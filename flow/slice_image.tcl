# Placement picture with the slice regions outlined, written to $SLICE_PNG
# (place_slices.png in the build folder by default). runs/place-5.png came from
#   BUILD_DIR=build/slices2 LIB_DIR=build/slices2/lib THREADS=1 SLICE_PNG=runs/place-5.png \
#   SLICE_CAPTION="..." openroad -no_init -exit flow/slice_image.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slice_plan.tcl
read_db $build/3_place.odb

# Regions, one line a slice region or fence
set regions_path $build/slice_regions.txt
set regions [open $regions_path w]
dict for {group group_plan} [lindex [slice_plan] 0] {
  dict for {lane box} [dict get $group_plan regions] {
    puts $regions "$group $lane [join [lmap value $box {expr {$value / 1000.0}}]]"
  }
}
set fence_table [open $build/fences.tsv]
gets $fence_table
set drawn {}
while {[gets $fence_table line] >= 0} {
  lassign [split $line \t] fence x0 y0 x1 y1
  if {[lsearch -exact $drawn $fence] < 0} {
    lappend drawn $fence
    puts $regions "$fence 0 $x0 $y0 $x1 $y1"
  }
}
close $fence_table
close $regions

# Logic by the unit of the registers that it feeds
# Synthesis leaves the gates without hierarchical names, so each one takes the
# unit of the first register found behind it on a walk back from the D pins.
set owners_path $build/slice_owners.txt
set owners [open $owners_path w]
set owned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        continue
      }
      if {[dict exists $owned [$driver getId]]} {
        continue
      }
      dict set owned [$driver getId] 1
      puts $owners "[string map {\\ {}} [$driver getName]] $unit"
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}
close $owners

set png [expr {[info exists ::env(SLICE_PNG)] ? $::env(SLICE_PNG) : "$build/place_slices.png"}]
set caption [expr {[info exists ::env(SLICE_CAPTION)] ? $::env(SLICE_CAPTION) : $build}]
exec klayout -zz -r [file dirname [info script]]/slice_image.py -rd def_file=$build/3_place.def \
  -rd regions=$regions_path -rd owners=$owners_path -rd png=$png -rd caption=$caption
puts "Slice picture: $png"
