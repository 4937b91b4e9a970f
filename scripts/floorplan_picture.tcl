read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]

# UNITS BY NAME PREFIX
set units {u_decoder.u_syndrome_a syndrome_a u_decoder.a_syndrome syndrome_a
  u_decoder.u_syndrome_b syndrome_b u_decoder.b_syndrome syndrome_b u_decoder.u_solver solver
  u_decoder.u_chien chien u_counts count u_histogram stats u_intervals stats u_event_counters stats
  u_capture capture u_outcome outcome u_intake intake u_axi_port axi u_core_access axi u_clocks clock
  clk_trunk clock}
set port_units {rec_ intake out_ outcome s_axi_ axi}

proc unit_of {name table} {
  foreach {prefix unit} $table {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return ""
}

proc microns {box} {
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [ord::dbu_to_microns $value]]
  }
  return [join $values]
}

# NAMED CELLS
# Synthesis flattens the hierarchy, so most gates have bare names. A gate takes the unit of its own name,
# else of its output net, else of the cell it feeds (below).
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isEndCap] || [$master isFiller]} {
    set unit($inst) tap
    continue
  }
  set found [unit_of [$inst getName] $units]
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  if {$found eq "" && ![$master isBlock] && $net ne "NULL"} {
    if {[$net getSigType] eq "CLOCK"} {
      set found clock
    } else {
      set found [unit_of [$net getName] $units]
    }
  }
  if {$found ne ""} {
    set unit($inst) $found
    lappend queue $inst
  }
}

# CELLS AT THE PORTS
foreach bterm [$block getBTerms] {
  set found [unit_of [$bterm getName] $port_units]
  set net [$bterm getNet]
  if {$found eq "" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists unit($inst)]} {
      set unit($inst) $found
      lappend queue $inst
    }
  }
}

# FAN-IN WALK
# Breadth first from every named cell, so a bare gate joins the nearest named cell in its fan-out.
# Clock pins are not followed.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[info exists unit($source)]} continue
    set unit($source) $unit($inst)
    lappend queue $source
  }
}

# DUMP
set channel [open $::env(PICTURE_OUTPUT) w]
puts $channel "die [microns [$block getDieArea]]"
puts $channel "core [microns [$block getCoreArea]]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "macro [$inst getName] [microns [$inst getBBox]]"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set found other
  if {[info exists unit($inst)]} {
    set found $unit($inst)
  }
  puts $channel "cell $found [microns [$inst getBBox]]"
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side south
    }
    puts $channel "pin [$bterm getName] $side [microns $box]"
  }
}

# SPARE GROUPS
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x1 y1 x2 y2
    dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {group box} $groups {
  set values {}
  foreach value $box {
    lappend values [format %.3f [ord::dbu_to_microns $value]]
  }
  puts $channel "spare $group [join $values]"
}

# CLOCK ENTRY
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts $channel "clock [microns $clock_box]"
close $channel
