source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc level {layer} {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    return 99
  }
  return [$found getRoutingLevel]
}

# PLAN
set plan_utilization 0.46
set plan_aspect 1.6
set plan_channel 10.0
set plan_interval_gap 20.0
set plan_chains 16
set plan_signal_top M7
set plan_supply_top M9

# SETTINGS
if {abs($core_utilization - $plan_utilization) > 1e-6} {
  fail "settings: core utilization $core_utilization, plan $plan_utilization"
}
if {abs($core_aspect - $plan_aspect) > 1e-6} {
  fail "settings: aspect ratio $core_aspect, plan $plan_aspect"
}
if {$macro_channel < $plan_channel} {
  fail "settings: macro channel $macro_channel um, plan at least $plan_channel"
}
foreach name {min_routing_layer max_routing_layer min_clock_routing_layer horizontal_pin_layer vertical_pin_layer} {
  if {[level [set $name]] > [level $plan_signal_top]} {
    fail "settings: $name [set $name] is above $plan_signal_top"
  }
}
foreach layer $trunk_layers {
  if {[level $layer] > [level $plan_signal_top]} {
    fail "settings: clock trunk layer $layer is above $plan_signal_top"
  }
}
if {[level $pdn_pin_layer] > [level $plan_supply_top]} {
  fail "settings: supply pins on $pdn_pin_layer, above $plan_supply_top"
}
if {[[$tech findLayer $horizontal_pin_layer] getDirection] ne "HORIZONTAL"} {
  fail "settings: $horizontal_pin_layer does not run horizontally"
}
if {[[$tech findLayer $vertical_pin_layer] getDirection] ne "VERTICAL"} {
  fail "settings: $vertical_pin_layer does not run vertically"
}
if {$scan_chain_count != $plan_chains} {
  fail "settings: $scan_chain_count scan chains, plan $plan_chains"
}

# OUTLINE AND UTILIZATION
# Scan flops count at the area of the flops that synthesis gave, and taps not at all, so that the figure is
# the starting utilization that sized the outline.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $plan_aspect) > 0.01 * $plan_aspect} {
  fail [format "outline: aspect ratio %.3f, plan %.1f wide in x" $aspect $plan_aspect]
}
set plain_flop [[ord::get_db] findMaster $flop_master]
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[$master getName] eq $scan_flop_master} {
    set area [expr {[um [$plain_flop getWidth]] * [um [$plain_flop getHeight]]}]
  }
  set start_area [expr {$start_area + $area}]
}
set start_utilization [expr {$start_area / ($core_width * $core_height)}]
set placed_utilization [expr {$placed_area / ($core_width * $core_height)}]
if {abs($start_utilization - $plan_utilization) > 0.02} {
  fail [format "outline: starting utilization %.3f, plan %.2f" $start_utilization $plan_utilization]
}

# MACROS
# A macro's pins are on its west edge in orientation R0 and on its east edge in MY. The strip in front of
# them must be free of macros and carry a soft blockage.
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "macros: [llength $macros] found, plan 10"
}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set slack [ord::microns_to_dbu 1.0]
set channel [ord::microns_to_dbu $plan_channel]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name: orientation $orientation, plan N or FN"
    continue
  }

  set south [expr {[$box yMin] - [$core yMin] <= $slack}]
  set north [expr {[$core yMax] - [$box yMax] <= $slack}]
  set west [expr {[$box xMax] <= $center_x}]
  if {$master eq "fakeram_256x128"} {
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
    if {!$south || abs($gap - $plan_interval_gap) > 5.0 || $orientation ne "R0"} {
      fail [format "macro %s: interval memory %.1f um from the east edge, orientation %s" $name $gap $orientation]
    }
  } elseif {$master eq "fakeram7_128x64" || [regexp {_a([._/]|$)} $name]} {
    if {!$south || !$west} {
      fail "macro $name: not on the south edge of the western half"
    }
  } elseif {[regexp {_b([._/]|$)} $name]} {
    if {!$north || !$west} {
      fail "macro $name: not on the north edge of the western half"
    }
  } else {
    fail "macro $name: belongs to no slot"
  }

  if {$orientation eq "R0"} {
    set strip [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $strip x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    fail "macro $name: pin channel leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && $x1 < [$other_box xMax] && [$other_box xMin] < $x2 && $y1 < [$other_box yMax] && [$other_box yMin] < $y2} {
      fail "macro $name: pin channel narrower than $plan_channel um, blocked by [$other getName]"
    }
  }
  set covered 0
  foreach blockage $soft_blockages {
    if {[$blockage xMin] <= $x1 && [$blockage yMin] <= $y1 && [$blockage xMax] >= $x2 && [$blockage yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name: pin channel has no soft blockage"
  }

  if {$orientation eq "MY"} {
    set partner 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getOrient] eq "R0" && [$other_box xMax] == [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set partner 1
      }
    }
    if {!$partner} {
      fail "macro $name: no N partner back to back"
    }
  }
}

# PINS
set die [$block getDieArea]
set corner [ord::microns_to_dbu 10.0]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set register_span [expr {[$die dx] / 4}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "pin $name: not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[level $layer] > [level $plan_signal_top]} {
    fail "pin $name: on $layer, above $plan_signal_top"
  }
  if {[string match $record_pins $name]} {
    set wanted [expr {[$box xMin] == [$die xMin]}]
    set side west
  } elseif {[string match $outcome_pins $name]} {
    set wanted [expr {[$box xMax] == [$die xMax]}]
    set side east
  } elseif {[string match $register_port_pins $name]} {
    set wanted [expr {[$box yMax] == [$die yMax] && abs($x - $die_center) <= $register_span}]
    set side "north center"
  } elseif {$name in $clock_pins} {
    set wanted [expr {[$box yMax] == [$die yMax] && [$die xMax] - $x <= $corner}]
    set side "northeast corner"
  } elseif {[string match $scan_pins $name]} {
    set wanted [expr {[$box yMin] == [$die yMin]}]
    set side south
  } else {
    set wanted 0
    set side "a planned edge"
  }
  if {!$wanted} {
    fail "pin $name: not on the $side"
  }
}

# POWER GRID
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [level [[$box getTechLayer] getName]] > [level $plan_supply_top]} {
        fail "supply [$net getName]: wire on [[$box getTechLayer] getName], above $plan_supply_top"
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers and inverters, from QN to SI, to its scan output.
proc scan_loads {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found $port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_flop_master} {
    incr flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fail "scan: [$inst getName] ($master) is no scan flop of the flow"
  }
}
set lengths {}
set visited {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
  set input [$block findBTerm $scan_in_ports\[$chain\]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan: chain $chain has no scan input"
    continue
  }
  set net [$input getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    set next {}
    set ends {}
    foreach load $loads {
      if {[string match *ITerm* $load]} {
        lappend next $load
      } elseif {[string match $scan_out_ports* [$load getName]]} {
        lappend ends [$load getName]
      }
    }
    if {[llength $next] == 1 && ![llength $ends]} {
      set inst [[lindex $next 0] getInst]
      if {[dict exists $visited [$inst getName]]} {
        fail "scan: chain $chain meets [$inst getName] again"
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "scan: chain $chain stops at [$inst getName]"
        break
      }
    } elseif {![llength $next] && $ends eq [list $scan_out_ports\[$chain\]]} {
      break
    } else {
      fail "scan: chain $chain forks or stops after $length flops"
      break
    }
  }
  lappend lengths $length
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "scan: chains from $shortest to $longest flops are unbalanced"
  }
}
if {[dict size $visited] != $flops} {
  fail "scan: chains hold [dict size $visited] of $flops flops"
}

# RESULT
puts [format "outline %.3f x %.3f um, aspect %.3f, starting utilization %.3f, placed %.3f" \
  $core_width $core_height $aspect $start_utilization $placed_utilization]
puts "scan chains: $lengths"
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
