yosys -import
source flow/settings.tcl
file mkdir $report_dir

# LIBRARIES
set synth_libs {}
foreach vt $synth_vts {
  lappend synth_libs {*}$slow_libs($vt)
}
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
set top $::env(TOP)
set slang_args {}
foreach directory $::env(RTL_INCLUDES) {
  lappend slang_args -I $directory
}

# The top leaves the Chien lanes at the decoder's default. For a trial value the decoder is elaborated
# on its own first, and the top then takes it as an existing module.
set lanes $::env(CHIEN_LANES)
if {$lanes ne ""} {
  read_slang {*}$slang_args --top $chien_module -G CHIEN_LANES=$lanes {*}$::env(RTL_FILES)
  lappend slang_args --blackboxed-module $chien_module
}
read_slang {*}$slang_args --top $top {*}$::env(RTL_FILES)
if {$lanes ne ""} {
  setparam -unset CHIEN_LANES t:$chien_module
}
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# FLIP-FLOPS
# Flops are named after the register bits that they hold, so equivalence can match them by name.
splitnets
yosys rename -wire
dfflibmap -liberty [lsearch -inline $slow_libs($flop_vt) *_SEQ_*] \
  -dont_use DFFHQx4_* -dont_use DFFHQNx2_* -dont_use DFFHQNx3_*
opt

# LOGIC MAPPING
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $feedthrough_buffer 0]"
puts $channel "set_load 3.9"
close $channel

set abc_args [list -D $abc_delay_target_ps -constr $constraint_file]
foreach lib $synth_libs {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use_cells {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
setundef -zero
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feedthrough_buffer
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/logs/synth_cells.json stat -json {*}$stat_args t:*_ASAP7_75t_*
regexp {"area": +([0-9.]+)} [read [open $build_dir/logs/synth_cells.json]] -> cell_area

proc count {selection} {
  regexp {[0-9]+} [tee -q -s result.string select -count $selection] number
  return $number
}

set cells [count t:*_ASAP7_75t_*]
set summary [open $report_dir/synth_summary.txt w]
puts $summary "chien_lanes     [expr {$lanes eq "" ? "default" : $lanes}]"
puts $summary "cells           $cells"
puts $summary "flip_flops      [count t:DFF*]"
puts $summary "clock_gates     [count t:ICG*]"
puts $summary "macros          [count t:fake*]"
puts $summary "cell_area_um2   $cell_area"
foreach vt {L R SL} {
  set number [count t:*_ASAP7_75t_$vt]
  puts $summary [format "%-15s %d (%.1f%%)" cells_$vt $number [expr {100.0 * $number / $cells}]]
}
close $summary

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
