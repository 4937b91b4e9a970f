source flow/settings.tcl

# Spares and revision ties come once the cells have their places and the chains are stitched, so that no spare
# joins a chain. They are fixed where they land and marked do-not-touch, which keeps every later stage from
# sizing, moving, buffering or removing them.
suppress_message STA 1212
read_db $build_dir/global_place.odb
foreach lib $slow_corner_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FREE SPACE
# A footprint must lie on rows and clear of macros, taps, blockages and cells already fixed here.
set rows {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Obstacles are kept in tiles of 10 um, so that a footprint is compared only with those near it.
set tile [expr {10 * $dbu}]
set obstacles {}

proc add_obstacle {box} {
  global obstacles tile
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
    for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
      dict lappend obstacles "$x $y" $box
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  add_obstacle [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc on_rows {box} {
  global rows row_height
  lassign $box x1 y1 x2 y2
  for {set band $y1} {$band < $y2} {incr band $row_height} {
    set covered 0
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$ry1 == $band && $rx1 <= $x1 && $rx2 >= $x2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc is_free {box} {
  global obstacles tile
  if {![on_rows $box]} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
    for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
      if {![dict exists $obstacles "$x $y"]} continue
      foreach obstacle [dict get $obstacles "$x $y"] {
        if {[overlaps $box $obstacle]} {
          return 0
        }
      }
    }
  }
  return 1
}

# The nearest free footprint of the given size, searched outwards from a point in steps of one row.
proc find_space {x y width height reach} {
  global core site_width row_height
  set row_origin [$core yMin]
  for {set ring 0} {$ring * $row_height <= $reach} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set left [expr {$x + $dx * $row_height - $width / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        set bottom [expr {$y + $dy * $row_height - $height / 2}]
        set bottom [expr {$row_origin + round(double($bottom - $row_origin) / $row_height) * $row_height}]
        set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
        if {[is_free $box]} {
          return $box
        }
      }
    }
  }
  return {}
}

# Flops stay free of do-not-touch until the clock tree is built, because the tree stage moves their clock pins.
proc place_cells {cells left bottom} {
  global obstacles row_orients
  set x $left
  foreach inst $cells {
    $inst setOrient [dict get $row_orients $bottom]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set box [$inst getBBox]
    add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $x
}

# UNIT PLACES
# Late changes are most likely in the register file, the outcome registers and the counters, so each of them gets
# spares near its medoid flop, the one with the least summed distance to the others. A unit's centroid can fall
# on a memory: the outcome registers sit on both sides of the interval memory.
set unit_patterns [dict create \
  register_file {u_axi_port.u_registers.* cfg_*} \
  outcome_registers {out_*} \
  event_counters {u_event_counters.*} \
  interval_counters {u_intervals.*}]

proc medoid {points} {
  set best ""
  set best_sum 0
  foreach point $points {
    lassign $point x y
    set sum 0.0
    foreach other $points {
      lassign $other ox oy
      set sum [expr {$sum + hypot($x - $ox, $y - $oy)}]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $point
      set best_sum $sum
    }
  }
  return $best
}

set unit_centres {}
dict for {unit patterns} $unit_patterns {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_master} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spares: no flops of $unit"
  }
  dict set unit_centres $unit [medoid $points]
}

# REVISION TIES
# The eight pairs stand in one row beside the register file, each TIEHIx1 next to its TIELOx1, with the tie of
# CONTROL bit 1 at the end.
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {high low} {
    set inst [$block findInst "u_axi_port.u_registers.u_revision.g_bit\\\[$bit\\\].u_$side"]
    if {$inst eq "NULL"} {
      error "spares: revision cell $side of bit $bit not found"
    }
    lappend revision_cells $inst
  }
}
set inst [$block findInst u_axi_port.u_registers.u_control_tie]
if {$inst eq "NULL"} {
  error "spares: tie of CONTROL bit 1 not found"
}
lappend revision_cells $inst
set width 0
foreach inst $revision_cells {
  incr width [[$inst getMaster] getWidth]
}
lassign [dict get $unit_centres register_file] centre_x centre_y
set box [find_space $centre_x $centre_y $width $row_height [expr {10 * $dbu}]]
if {$box eq ""} {
  error "spares: no room for the revision ties beside the register file"
}
place_cells $revision_cells [lindex $box 0] [lindex $box 1]
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# SPARE GROUPS
# A group is two rows: the two scan flops and four simple gates, then the complex gates, inverter, buffer and the
# tie that holds every spare input low.
set group_rows [list \
  [list flop_a $scan_flop_master flop_b $scan_flop_master nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
    and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R] \
  [list aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R \
    inv INVx2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R]]
set group_width 0
foreach group_row $group_rows {
  set width 0
  foreach {kind master_name} $group_row {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {2 * $row_height}]

set pitch [expr {round($spare_pitch * $dbu)}]
set near [expr {round($spare_unit_radius * $dbu)}]
set group_places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set box [find_space $x $y $group_width $group_height [expr {$pitch / 2}]]
    if {$box eq ""} continue
    lassign $box x1 y1 x2 y2
    if {abs(($x1 + $x2) / 2 - $x) > $pitch / 2 || abs(($y1 + $y2) / 2 - $y) > $pitch / 2} continue
    lappend group_places $box
    add_obstacle $box
  }
}

proc distance {box point} {
  lassign $box x1 y1 x2 y2
  lassign $point x y
  return [expr {hypot(($x1 + $x2) / 2.0 - $x, ($y1 + $y2) / 2.0 - $y)}]
}

# Units with fewer than two groups in reach get more, as close to their centre as there is room.
dict for {unit centre} $unit_centres {
  set nearby 0
  foreach box $group_places {
    if {[distance $box $centre] <= $near} {
      incr nearby
    }
  }
  while {$nearby < 2} {
    lassign $centre x y
    set box [find_space $x $y $group_width $group_height $near]
    if {$box eq "" || [distance $box $centre] > $near} {
      error "spares: no room for a group within $spare_unit_radius um of the $unit"
    }
    lappend group_places $box
    add_obstacle $box
    incr nearby
  }
}

# The groups beside the register file clock their flops from the AXI clock, all others from the core clock. The
# flops join the nets before the tree is built, so that the tree and hold repair include them.
set register_file_centre [dict get $unit_centres register_file]
set group_index 0
foreach box $group_places {
  set prefix [format "spare_%02d" $group_index]
  set clock_net [$block findNet [expr {[distance $box $register_file_centre] <= $near ? "axi_clk" : "clk"}]]
  if {$clock_net eq "NULL"} {
    error "spares: clock net not found"
  }
  set low [odb::dbNet_create $block ${prefix}_low]
  lassign $box x1 y1
  set bottom $y1
  foreach group_row $group_rows {
    set cells {}
    foreach {kind master_name} $group_row {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$pin eq "CLK" ? $clock_net : $low}]
        } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $low
        }
      }
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      lappend cells $inst
    }
    place_cells $cells $x1 $bottom
    incr bottom $row_height
  }
  $low setDoNotTouch 1
  incr group_index
}

# SPARE LIST
set report [open $report_dir/spares_placed.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_axi_port.u_registers.u_revision.* $name]
      && $name ne "u_axi_port.u_registers.u_control_tie"} continue
  lassign [$inst getLocation] x y
  puts $report [format "%-52s %-24s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $report
puts "spares: $group_index groups, revision ties beside the register file"

# SETUP CHECK
# A spare flop is a clocked register with constant inputs, which must leave the constraints complete.
read_sdc constraints/fse_func.sdc
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  error "check_setup: $messages"
}

write_db $build_dir/spares.odb
