source flow/settings.tcl
source flow/repair.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $build_dir/hold_shift.odb
foreach lib $slow_corner_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/fse_func.sdc
set_dont_use $dont_use_cells

# The scan enable is freed, so that shift paths keep their hold repair.
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/global_route_before_repair.txt
report_tns -max -digits 1 >> $report_dir/global_route_before_repair.txt

# SETUP REPAIR
# Repair works on the global routes at the slow corner. Buffer removal is left out, so that the hold buffers
# stay. Each round ends with legalization and an incremental route of the nets that it touched. Slew and
# capacitance keep a 15% margin: the updated kit's wire capacitance took the worst data pin of the first routed
# run from 315 to 343 ps against the 320 ps limit. The slew margin is 30%: in the second clean run with the register
# clock gates an AO21x1 drove one flop 94 um away at 272 ps in the global routes' estimate, just inside a 15% margin,
# and at 352 ps (+29%) after the detailed route.
repair_design -slew_margin $data_slew_margin -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_setup 5 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup repair resizes loads without looking at their drivers' slew, which left a 48-pin net of the fourth run
# 10 ps over the limit, so slew and capacitance are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin $data_slew_margin -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the check can only confirm that.
check_antennas -report_file $report_dir/global_route_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/global_route_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
set timing $report_dir/global_route_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_flavours $timing

write_db $build_dir/global_route.odb
