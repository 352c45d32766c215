# Synthesis

yosys -import
source flow/settings.tcl
set build $::env(BUILD)
set sources $::env(RTL_FILES)

# Read the kit cells and the payload macro as black boxes
foreach lib [concat $synth_libs $synth_macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set blackbox_args {}
foreach module $synth_blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# Keep the head pointer copies apart
# They are equal registers, which synthesis would merge into one.
yosys proc
setattr -set keep 1 {w:*head_copy_q} {%ci1:+$dff[Q]} {t:$dff} %i

# Elaborate and flatten
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc
opt -purge

# Name every flop after its register
# The scan script and the equivalence check both find registers by these names.
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic to LVT cells
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -D $core_period_ps -script flow/abc.script -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low

# Buffer nets that pass straight from a register to a port under another name
insbuf -buf {*}$pass_buffer
opt_clean -purge

# Check and report
tee -o $build/reports/1_synth_check.rpt check -assert -mapped
tee -o $build/reports/1_synth_stat.rpt stat {*}$liberty_args -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
