source flow/settings.tcl
source flow/repair.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $build_dir/spares.odb
foreach lib $slow_corner_libs {
  read_liberty $lib
}
read_sdc constraints/fse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# PORT BUFFERS
# The scan enable is held low by case analysis, and repair leaves a constant net alone. It is freed here, so
# that it gets a port buffer and a buffer tree to its thousands of flops.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_setup 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
set timing $report_dir/place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $timing
report_flavours $timing

write_db $build_dir/place.odb
