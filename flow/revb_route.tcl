source flow/settings.tcl
source flow/via_guard.tcl

# Detailed route of the nets that revision B joined. No cell moves and the fill stays as it is, so only the nets
# without wires are routed, in the guides that the incremental global route gave them.
set revb_dir build/${design}_revb
set revb_report_dir $revb_dir/reports
set revb_route_threads 8

read_db $revb_dir/connect.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]

# Nets named in the markers of an earlier try (REVB_REROUTE_NETS, one a line) lose their wires too, so that the
# router can move them. They keep the guides of the global route.
if {[info exists ::env(REVB_REROUTE_NETS)] && [file isfile $::env(REVB_REROUTE_NETS)]} {
  set channel [open $::env(REVB_REROUTE_NETS)]
  foreach name [lsort -unique [split [string trim [read $channel]] \n]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "revb_route: wires of $name destroyed for a marker of an earlier try"
    }
  }
  close $channel
}

# The router can stop on a pin of a net that kept its wires and has no access point (DRT-1231), when a later pass
# rips that net up. The pins that an earlier try named are listed in REVB_REROUTE_PINS (one instance pin a line),
# and their nets lose their wires too, so that the router gives the pins access points before its first pass.
if {[info exists ::env(REVB_REROUTE_PINS)] && [file isfile $::env(REVB_REROUTE_PINS)]} {
  set channel [open $::env(REVB_REROUTE_PINS)]
  foreach pin [lsort -unique [split [string trim [read $channel]] \n]] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "revb_route: wires of [[$iterm getNet] getName] destroyed for $pin"
    }
  }
  close $channel
}

# The global route gave guides only to the nets that had lost their wires, so a marker net rerouted here gets its
# guides from a second global route of every net without wires.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  puts "revb_route: $unguided nets without wires have no guides, global route again"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file $revb_report_dir/reroute_congestion.rpt
}

# Nets that keep their wires lose their guides, so that track assignment lays no second copy of them.
set unrouted {}
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    continue
  }
  lappend unrouted [$net getName]
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "revb_route: [llength $unrouted] nets to route"
if {[llength $unguided]} {
  error "[llength $unguided] nets have neither wires nor guides, first [lindex $unguided 0]"
}
set channel [open $revb_report_dir/routed_nets.txt w]
puts $channel [join [lsort $unrouted] \n]
close $channel

# DETAILED ROUTE
set_thread_count $revb_route_threads
via_guard_add
detailed_route -output_drc $revb_report_dir/route_drc.rpt -output_maze $revb_dir/logs/route_maze.log \
  -droute_end_iter 20 -verbose 1
via_guard_remove

# CHECKS
check_antennas -report_file $revb_report_dir/route_antennas.txt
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
if {[file exists $revb_report_dir/route_drc.rpt]} {
  set channel [open $revb_report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set report [open $revb_report_dir/route_summary.txt w]
puts $report "router_violations $violations"
close $report
# The signal nets named in the markers are written out for the next try.
if {$violations} {
  set channel [open $revb_report_dir/route_drc.rpt]
  set marker_nets {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      regexp {^net:(.*)$} $source -> source
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend marker_nets $source
      }
    }
  }
  close $channel
  set channel [open $revb_dir/reroute_markers.txt w]
  puts $channel [join [lsort -unique $marker_nets] \n]
  close $channel
  error "the incremental route left $violations router violations"
}

# HAND-OFF VIEWS
write_db $revb_dir/final.odb
write_def $revb_dir/final.def
set physical_cells {}
foreach flavour {L R SL} {
  foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${master}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical_cells $revb_dir/final.v
