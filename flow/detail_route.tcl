source flow/settings.tcl

read_db $build_dir/global_route.odb
set block [ord::get_db_block]

# FILL AND DECAP
# Decap cells carry M1 shapes, so they go in before detailed routing, which then routes around them.
set fill_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${cell}_ASAP7_75t_L
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1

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
