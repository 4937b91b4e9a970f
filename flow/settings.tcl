# DESIGN
set design fse
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set report_dir $build_dir/reports

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Slow corner (SS, 0.63 V, 100 C), by threshold flavour
foreach vt {L R SL} {
  set slow_libs($vt) [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
set slow_corner_libs [concat $slow_libs(L) $slow_libs(R) $slow_libs(SL) $macro_libs]

# Fast corner (FF, 0.77 V, 0 C), for hold
set fast_corner_libs {}
foreach vt {L R SL} {
  lappend fast_corner_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set fast_corner_libs [concat $fast_corner_libs $macro_libs]

# The platform bars the xp/x1p sizes to ease routing. DFFHQx4 has no scan twin. SLVT is kept for timing
# repair, where its XOR2 and XNOR2 stay barred, because the kit update removes them.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_barred_cells {XOR2x*_ASAP7_75t_SL XNOR2x*_ASAP7_75t_SL}
set dont_use_cells [concat $barred_cells $slvt_cells]
set slvt_limit_pct 25.0

# SYNTHESIS
set chien_module fse_decoder
set synth_vts {L R}
set flop_vt L
set flop_master DFFHQNx1_ASAP7_75t_$flop_vt
set scan_flop_master SDFHx1_ASAP7_75t_$flop_vt
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}

# The mapper aims below the period, leaving room for uncertainty, flop overhead and wires.
set abc_delay_target_ps 900

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.46
set core_aspect 1.6
set core_width 202.608
set core_height 126.630
set core_margin 1.08
set macro_channel 12.0
set macro_halo 1.0
set interval_memory_east_gap 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set horizontal_pin_layer M4
set vertical_pin_layer M5
set record_pins {rec_*}
set outcome_pins {out_*}
set register_port_pins {s_axi_*}
set clock_pins {clk rst_n aclk_sync}
set scan_pins {scan_*}
set register_port_span 48.0
set clock_corner_span 6.0

# POWER GRID
set pdn_pin_layer M9

# PLACEMENT
set placement_density 0.60
set chien_pattern {*chien*}
set chien_padding 1
set scan_chain_count 16
set scan_stripe_width 5.0
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set spare_pitch 20.0
set spare_unit_radius 15.0

# CLOCK TREE
set clock_buffer_vt L
set clock_leaf_span 40.0
# Register clock gates: the cell that the clock-gate wrapper gives them, and the most flops that one drives.
set register_gate_master ICGx8DC_ASAP7_75t_$clock_buffer_vt
set register_gate_flops 20
# The limit on a feeding net in the tree stage's estimate. At 50 ps one such net reached 60.5 ps at SS after routing in the
# first run with the register clock gates, so the estimate keeps 15 ps of margin to the 60 ps limit.
set clock_feed_slew 45.0
set trunk_layers {M6 M7}

# ROUTING
# Slew margin of the global-route stage's repair, in percent of the Liberty limit.
set data_slew_margin 30
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set route_threads 8
