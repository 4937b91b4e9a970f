source flow/settings.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock root of a flop: its clock net traced back through the tree's buffers and inverters to the port's net or
# to a clock gate's output.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return unconnected
}

# PLACED LIST
# Every spare and revision tie must stand where the global placement stage put it, with the same cell.
set placed {}
set channel [open $::env(SPARE_LIST)]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name master x y orient]} {
    lappend failures "unread line in the placed list: $line"
    continue
  }
  dict set placed $name [list $master $x $y $orient]
}
close $channel

dict for {name entry} $placed {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name removed"
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend failures "$name is [[$inst getMaster] getName], placed as $master"
  }
  if {abs([microns $now_x] - $x) > 0.0005 || abs([microns $now_y] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    lappend failures "$name moved from ($x, $y) $orient"
  }
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    lappend failures "$name is [$inst getPlacementStatus], do-not-touch [$inst isDoNotTouch]"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
    lappend failures "[$inst getName] is not in the placed list"
  }
}

# GROUPS
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group kind]} continue
  dict lappend groups $group $inst
}
set spare_cells 0
set spare_area 0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr standard_cells
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
}

puts [format "spares: %d groups, %d cells of %d standard cells (%.2f%%), %.1f um2" [dict size $groups] $spare_cells \
  $standard_cells [expr {100.0 * $spare_cells / $standard_cells}] [expr {double($spare_area) / $dbu / $dbu}]]
puts ""
puts [format "%-9s %8s %8s  %-12s %-10s %s" group x_um y_um clock used cells]
set group_centres {}
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  set masters {}
  set clocks {}
  set used {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    regexp {^(.+)_ASAP7_75t_} [[$inst getMaster] getName] -> cell
    lappend masters $cell
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend clocks [clock_root $clock]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie [$inst getName]]} {
        lappend used [regsub {^spare_\d+_} [$inst getName] {}]
      } elseif {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"
                && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "${group}_low"} {
        lappend used [regsub {^spare_\d+_} [$inst getName] {}]
      }
    }
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  dict set group_centres $group [list $x $y]
  set used [lsort -unique $used]
  puts [format "%-9s %8.2f %8.2f  %-12s %-10s %s" $group $x $y [join [lsort -unique $clocks] ,] \
    [expr {[llength $used] ? [join $used ,] : "-"}] [join [lsort $masters] " "]]
}

# NEAR THE UNITS
# Distance from each unit's medoid flop, the one with the least summed distance to the others, to the centre of
# each group.
set unit_patterns [dict create \
  register_file {u_axi_port.u_registers.* cfg_*} \
  outcome_registers {out_*} \
  event_counters {u_event_counters.*} \
  interval_counters {u_intervals.*}]
puts ""
puts [format "%-18s %8s %8s  %s" unit x_um y_um "groups within $spare_unit_radius um (distance, um)"]
dict for {unit patterns} $unit_patterns {
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {![string match DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [centre $inst]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    lappend failures "no flops of $unit"
    continue
  }
  set best_sum -1
  foreach point $points {
    lassign $point x y
    set sum 0.0
    foreach other $points {
      lassign $other ox oy
      set sum [expr {$sum + hypot($x - $ox, $y - $oy)}]
    }
    if {$best_sum < 0 || $sum < $best_sum} {
      set best_sum $sum
      lassign $point unit_x unit_y
    }
  }
  set near {}
  dict for {group place} $group_centres {
    lassign $place x y
    set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
    if {$distance <= $spare_unit_radius} {
      lappend near [list $group $distance]
    }
  }
  set near [lsort -real -index 1 $near]
  set listed {}
  foreach entry $near {
    lappend listed [format "%s (%.1f)" {*}$entry]
  }
  puts [format "%-18s %8.2f %8.2f  %s" $unit $unit_x $unit_y [join $listed ", "]]
  if {[llength $near] < 2} {
    lappend failures "$unit has [llength $near] spare groups within $spare_unit_radius um"
  }
}

# REVISION TIES
puts ""
for {set bit 0} {$bit < 8} {incr bit} {
  set drivers {}
  foreach side {high low} {
    set inst [$block findInst "u_axi_port.u_registers.u_revision.g_bit\\\[$bit\\\].u_$side"]
    if {$inst eq "NULL"} {
      lappend failures "revision bit $bit has no $side cell"
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1}]
    }
    if {$loads > 0} {
      lappend drivers $side
    }
    lassign [centre $inst] x y
    set tie_place($side) [format "(%.2f, %.2f)" $x $y]
  }
  if {[llength $drivers] != 1} {
    lappend failures "revision bit $bit is driven by [llength $drivers] cells"
  }
  puts [format "revision bit %d  %-4s  high cell %s  low cell %s" $bit [join $drivers ,] $tie_place(high) $tie_place(low)]
}

puts ""
foreach failure $failures {
  puts "spares: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "spares: PASS"
