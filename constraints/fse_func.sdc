source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 1204.7 [get_ports clk]

# AXI CLOCK
# The divided clock leaves the clock gate whose fan-out reaches the register behind s_axi_bvalid.
set axi_register_clock [get_fanin -to [get_ports s_axi_bvalid] -startpoints_only -flat]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set gated_clock [get_pins -of_objects $gate -filter "direction == output"]
  if {[lsearch -exact [get_fanout -from $gated_clock -flat] $axi_register_clock] >= 0} {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $gated_clock
  }
}

# CLOCK MARGINS
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# The block is closed to a 60 ps slew at every clock pin, so the whole clock path is held to that figure.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Scan shift is off in functional mode, which leaves the scan flops on their data inputs and the AXI clock gate
# to its divider.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram*}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# RECORDS AND CONTROL
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 540 [get_ports {rec_* rst_n aclk_sync}]
set_input_delay {*}$core_outside -min 0 [get_ports {rec_* rst_n aclk_sync}]

# OUTCOMES
set_output_delay {*}$core_outside -max 480 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# REGISTER PORT
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 1200 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 1200 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# SCAN PORTS
# The scan ports are idle in functional mode. They keep the record and outcome budgets, so that every path
# through them stays timed.
set_input_delay {*}$core_outside -max 540 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 480 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
