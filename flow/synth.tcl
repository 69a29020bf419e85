# Yosys synthesis of one level, flat, at the slow corner
yosys -import

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty at SS
set std_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend std_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  lappend std_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_220123.lib

set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern [concat $::env(DONT_USE_CELLS) SDF*] {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros named in the RTL
foreach lib $std_libs {
  read_liberty -lib -overwrite $lib
}
foreach ram $::env(SRAMS) {
  read_liberty -lib $lib_dir/$ram.lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after its register, for scan, constraints and equivalence
yosys rename -wire

# Flops, then logic through ABC at the clock target
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -D $::env(CLOCK_PS) -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
