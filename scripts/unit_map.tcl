read_db $::env(MAP_DATABASE)
set block [ord::get_db_block]
set units {u_decoder.u_syndrome_a syndrome u_decoder.u_syndrome_b syndrome u_decoder.u_solver solver
  u_decoder.u_chien chien u_decoder other_decoder u_counts count u_histogram stats u_intervals stats u_capture capture
  u_outcome outcome u_intake intake u_axi_port axi u_core_access axi u_event_counters stats}
set channel [open $::env(MAP_OUTPUT) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [$master isFiller]} {
    set kind tap
  } else {
    foreach {prefix unit} $units {
      if {[string first $prefix [$inst getName]] == 0} {
        set kind $unit
        break
      }
    }
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
