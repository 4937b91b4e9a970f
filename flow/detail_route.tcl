source flow/settings.tcl
source flow/via_guard.tcl

read_db $build_dir/hold_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]

# FILL AND DECAP
# Decap cells carry M1 shapes, so they go in before detailed routing, which then routes around them. Each
# gap is filled in the threshold flavour of its neighbours, so all three flavours are offered.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_thread_count $route_threads
via_guard_add
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter 64 -verbose 1
via_guard_remove

# CHECKS
check_antennas -report_file $report_dir/route_antennas.txt
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set report [open $report_dir/route_summary.txt w]
puts $report "router_violations $violations"
close $report
report_design_area

write_db $build_dir/detail_route.odb
