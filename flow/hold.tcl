source flow/settings.tcl

# Hold is repaired at the fast corner alone. The setup slack that repair protects is then the fast corner's,
# so the global route stage checks and repairs setup at the slow corner again.
suppress_message STA 1212
read_db $build_dir/cts.odb
foreach lib $fast_corner_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/fse_func.sdc
set_dont_use $dont_use_cells

# The scan enable is freed, so that shift paths get hold repair.
unset_case_analysis [get_ports $scan_enable_port]

# HOLD REPAIR
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $report_dir/hold_before_repair.txt
report_tns -min -digits 1 >> $report_dir/hold_before_repair.txt
# The margin covers the difference between placement estimates and the sign-off extraction, which left 1.1 ps
# of the flow's 10 ps on the capture memory's write data at the fast corner.
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.txt
set timing $report_dir/hold_timing.txt
report_worst_slack -min -digits 1 > $timing
report_tns -min -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing

write_db $build_dir/hold.odb
