# Synthesis of parula_fgu for ASAP7 at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)

# Liberty, LVT first
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set ram_lib $lib_dir/fakeram_256x64.lib
foreach lib [concat $cell_libs [list $ram_lib]] {
  read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped to SDFH
# in the floorplan. Scan flops and gates are only instantiated, never inferred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions \
  -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register names
# Mark each register's own wire, so that flattening keeps the RTL author's
# name rather than the name of the wire that it drives in the parent.
setattr -set register_name 1 t:* {%x:+[Q]} t:* %d

# Explicit prefix adders stay modules until mapped, because ABC rebuilds a
# flattened 44-bit Kogge-Stone tree as a near-ripple chain.
setattr -mod -set keep_hierarchy 1 fgu_prefix_adder*

# Coarse, then the remaining adders as Kogge-Stone trees and fine
synth -top $top -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -noabc -run fine:check

# Flops named after their registers
# A clean between synth and the rename would drop the marked wires. Tcl has
# its own rename, so the pass is called through the yosys command.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops from the LVT library
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# Delay mapping below the clock period
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.898"
close $fh
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $constr -D $::env(ABC_TARGET_PS)

# The prefix wires are kept through mapping only. Without the keep, the bits
# that no sum or parent reads go with their cones.
setattr -unset keep w:*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Reports and netlist
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $ram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
