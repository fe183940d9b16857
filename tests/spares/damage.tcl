# Damaged copies of a database with spares, each with one fault that the spare check must find
source [file dirname [info script]]/../../flow/spares.tcl

set good_db $::env(DAMAGE_DB)
set out_dir $::env(DAMAGE_DIR)
if {![file exists $good_db]} {
  error "missing $good_db"
}
file mkdir $out_dir

proc open_copy {} {
  global good_db
  set db [odb::dbDatabase_create]
  odb::read_db $db $good_db
  return $db
}

# Spares are dont_touch, and so are their tie nets: lift it before an edit
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc move_pin {iterm net} {
  release [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

proc find {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# Group nearest the middle of the core
set db [open_copy]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set group {}
set best {}
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}g\\d+)_tie_0\$" [$inst getName] -> name]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] - $middle_x, [$box yMin] - $middle_y)}]
  if {$best eq {} || $distance < $best} {
    set best $distance
    set group $name
  }
}
if {$group eq {}} {
  error "no spare group in $good_db"
}

# Functional scan flops whose data and scan inputs come from logic
set functional {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set scan [[$inst findITerm SI] getNet]
  if {$data eq "NULL" || $scan eq "NULL" || [$data getSigType] ne "SIGNAL"} {
    continue
  }
  lappend functional $inst
  if {[llength $functional] == 3} {
    break
  }
}
if {[llength $functional] < 3} {
  error "fewer than three functional scan flops in $good_db"
}
lassign [lmap inst $functional {$inst getName}] first second third
puts "damaging $group, functional flops $first, $second, $third"

# Coverage: one cell of the middle group removed
set inst [find $block ${group}_nand2_0]
release $inst
odb::dbInst_destroy $inst
odb::write_db $db $out_dir/coverage.odb
odb::dbDatabase_destroy $db

# Ties: a spare input on a functional net, a spare output driving a flop
set db [open_copy]
set block [[$db getChip] getBlock]
move_pin [[find $block ${group}_nand2_1] findITerm A] [[[find $block $first] findITerm D] getNet]
set net [odb::dbNet_create $block ${group}_eco]
move_pin [[find $block ${group}_buf_0] findITerm Y] $net
move_pin [[find $block $second] findITerm D] $net
odb::write_db $db $out_dir/ties.odb
odb::dbDatabase_destroy $db

# Clocks and chains: a spare gate input on clk, a spare flop spliced into a chain
set db [open_copy]
set block [[$db getChip] getBlock]
move_pin [[find $block ${group}_nor2_0] findITerm A] [[$block findBTerm clk] getNet]
set spliced [find $block ${group}_flop_0]
set chain_flop [find $block $third]
move_pin [$spliced findITerm SI] [[$chain_flop findITerm SI] getNet]
set net [odb::dbNet_create $block ${group}_chain]
move_pin [$spliced findITerm QN] $net
move_pin [$chain_flop findITerm SI] $net
odb::write_db $db $out_dir/clocks.odb
odb::dbDatabase_destroy $db
