source flow/settings.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $build_dir/detail_route.odb
foreach lib $slow_corner_libs {
  read_liberty $lib
}

# NAME CLASHES
# A Verilog netlist cannot hold a cell and a net of one name, so the netlist written below would not read.
set clashes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] instances share their name with a net: [lrange $clashes 0 9]"
}

# HAND-OFF VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach flavour {L R SL} {
  foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${master}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# EXTRACTED TIMING
# Setup at the slow corner. Hold is left to sign-off, which times each corner in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/fse_func.sdc

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/final_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
set timing $report_dir/final_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_clock_skew -setup -digits 1 >> $timing
report_design_area
