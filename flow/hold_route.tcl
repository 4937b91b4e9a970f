source flow/settings.tcl

# Hold once more after global routing, at the fast corner on the global routes' parasitics. The global-route stage's
# slew repair gives the loads of a slow net to new buffers, so the branch that keeps the driver becomes faster than
# the hold stages saw it. In the clean run of 35302e1 the scan path from u_capture.delayed_end to a syndrome flop
# behind a register clock gate stood at +31.9 ps after the shift stage (six loads, 121 ps of slew at the driver),
# the slew repair then moved five of those loads behind a buffer, and sign-off found -2.3 ps at FF in both modes.
# Every other hold path of that run had 6.2 ps or more.
suppress_message STA 1212
read_db $build_dir/global_route.odb
set block [ord::get_db_block]
foreach lib $fast_corner_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/fse_func.sdc
set_dont_use $dont_use_cells

# The scan enable is freed, as in the other repair stages, so that the scan paths are timed with the functional ones.
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# HOLD REPAIR
# The margin is that of the shift stage. Buffers are kept, so that no earlier hold buffer goes.
report_worst_slack -min -digits 1 > $report_dir/hold_route_before_repair.txt
report_tns -min -digits 1 >> $report_dir/hold_route_before_repair.txt
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose

# LEGALIZATION
# Cells that the repair did not touch are locked, so that only new and resized cells move, and the incremental
# global route gives new guides to every net whose pins changed.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_hold.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_route_paths.txt
set timing $report_dir/hold_route_timing.txt
report_worst_slack -min -digits 1 > $timing
report_tns -min -digits 1 >> $timing

write_db $build_dir/hold_route.odb
