source flow/settings.tcl

# Hold in the shift mode, at the fast corner. The functional hold stage cannot see the shift mode's port
# timing: there every input is timed against the mean arrival of clk, while the registers of the AXI port sit
# on the divided clock's tree, about 27 ps later at the fast corner.
suppress_message STA 1212
read_db $build_dir/hold.odb
foreach lib $fast_corner_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/fse_shift.sdc
set_dont_use $dont_use_cells

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so with the mode's case
# analysis the divided clock's registers would be untimed here, while sign-off times them through the gate.
# The enable is freed, which times the functional and the scan paths together on clk, a superset of the mode.
unset_case_analysis [get_ports $scan_enable_port]

# The first routed run missed hold at sign-off on these input paths by up to 9.3 ps (s_axi_wdata to the AXI
# port's data registers). The flow asks the input ports for 20 ps more than the mode does, by an earlier
# minimum arrival, as margin for the step from placement estimates to extraction; sign-off keeps the mode's
# own arrival.
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {scan_in* rec_* rst_n aclk_sync s_axi_*}]
set_input_delay {*}$outside -min -20 $inputs
# The scan inputs take 30 ps more. In the first run with the register clock gates, scan_in[6], whose first flop is on
# axi_clk, missed hold by 2.3 ps at sign-off after this stage had left it at +10.7 ps or more. Their extra buffers
# cost no power, since the scan inputs are held in function.
set_input_delay {*}$outside -min -50 [get_ports -filter "direction == input" $scan_in_ports*]

# HOLD REPAIR
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $report_dir/hold_shift_before_repair.txt
report_tns -min -digits 1 >> $report_dir/hold_shift_before_repair.txt
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_shift_paths.txt
set timing $report_dir/hold_shift_timing.txt
report_worst_slack -min -digits 1 > $timing
report_tns -min -digits 1 >> $timing

write_db $build_dir/hold_shift.odb
