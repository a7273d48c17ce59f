yosys -import

set out $::env(BUILD_DIR)
set lib_dir $out/lib/slow
set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
set libs [lsort [glob $lib_dir/*.lib]]

# flops come from one Vt and one size, the one with a scan twin (SDFHx1)
set flop_lib [glob $lib_dir/*SEQ_LVT*.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# kit cells and the macro are black boxes
foreach lib [concat $libs $macro_lib] {
  read_liberty -lib -overwrite $lib
}
read_slang --top dsb --compat vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top dsb

# coarse
synth -flatten -top dsb -run :fine
opt -full
synth -top dsb -run fine:check

# register names follow their RTL signals
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

dfflibmap -liberty {*}$flop_lib {*}$dont_use_args
opt

# delay-driven mapping over all three Vt flavours, without the kit's adder map
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
# four BUFx2 inputs
puts $file "set_load 3.9"
close $file
set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -D 1000 -constr $constr {*}$abc_libs {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# the wrappers' macros and clock gates come through as the kit's cells
select -assert-count 18 t:fakeregfile_64x64
select -assert-min 1 t:ICGx1_ASAP7_75t_R

# reports
tee -o $out/reports/synth_check.txt check -mapped
set stat_libs {}
foreach lib [concat $libs $macro_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
