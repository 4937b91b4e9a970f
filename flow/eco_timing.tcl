source flow/settings.tcl

# Extracted timing of an ECO database on the updated kit, one corner and one mode a session. The parasitics are
# written to ECO_SPEF for the repair stage that follows, which reads them rather than extracting, since
# extraction drops the router's patches from the database.
set kit_dir build/kit_update
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${design}_eco"}]
set eco_report_dir $eco_dir/reports
file mkdir $eco_report_dir
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set stage [file rootname [file tail $::env(ECO_INPUT)]]
set corner_libs [dict get [dict create SS $slow_corner_libs FF $fast_corner_libs] $corner]
set kit_libs [string map [list $lib_dir/asap7sc7p5t $kit_dir/lib/asap7sc7p5t] $corner_libs]

suppress_message STA 1212
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
foreach lib $kit_libs {
  read_liberty $lib
}
source $kit_dir/setRC.tcl

# PARASITICS
# Nets that a repair stage rebuilt have no wires yet and take their global routes.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco_timing: $unrouted nets without wires"
if {$unrouted} {
  estimate_parasitics -global_routing
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc constraints/fse_$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in shift mode the
# enable is freed, as in the flow, to keep the divided clock's registers timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

# REPORTS
set timing $eco_report_dir/${stage}_${corner}_$mode.txt
set delay [expr {$corner eq "SS" ? "max" : "min"}]
report_worst_slack -$delay -digits 1 > $timing
report_tns -$delay -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set channel [open $timing a]
puts $channel "nets without wires $unrouted"
close $channel
report_checks -path_delay $delay -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $eco_report_dir/${stage}_${corner}_${mode}_paths.txt
