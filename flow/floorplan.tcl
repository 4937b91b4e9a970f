source flow/settings.tcl

# Timing is not needed before placement, so the Liberty files are left out.
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is that of the release 1.0 netlist at RTL freeze, and later netlists keep it.
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Memories are found by master and by the slot letter that ends one level of their instance path.
proc find_macros {master {slot ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$slot ne "" && ![regexp "_${slot}(\[._/\]|$)" [$inst getName]]} continue
    lappend found $inst
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc require {list count what} {
  if {[llength $list] != $count} {
    error "expected $count $what, found [llength $list]"
  }
  return $list
}

foreach slot {a b} {
  set counts($slot) [require [find_macros fakeregfile_128x64 $slot] 2 "128x64 count memories of slot $slot"]
  set tail($slot) [require [find_macros fakeregfile_64x64 $slot] 1 "64x64 count memory of slot $slot"]
  set capture($slot) [require [find_macros fakeram_256x64 $slot] 1 "capture memory of slot $slot"]
}
set histogram [require [find_macros fakeram7_128x64] 1 "histogram memory"]
set intervals [require [find_macros fakeram_256x128] 1 "interval memory"]

# Each row is a list of groups, each group a list of instance and orientation. Pairs stand back to back,
# so that every pin edge faces a channel.
set south_row [list \
  [list [lindex $counts(a) 0] R0 [lindex $counts(a) 1] MY] \
  [list $tail(a) R0 $capture(a) MY] \
  [list $histogram R0]]
set north_row [list \
  [list [lindex $counts(b) 0] R0 [lindex $counts(b) 1] MY] \
  [list $tail(b) R0 $capture(b) MY]]

# A channel runs from the core edge to the taller of the pin edges that face it.
proc add_channel {x1 x2 neighbours edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$edge eq "south"} {
    set y1 [$core yMin]
    set y2 $y1
    foreach inst $neighbours {
      set y2 [expr {max($y2, [[$inst getBBox] yMax])}]
    }
  } else {
    set y2 [$core yMax]
    set y1 $y2
    foreach inst $neighbours {
      set y1 [expr {min($y1, [[$inst getBBox] yMin])}]
    }
  }
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

# place_macro moves a macro up onto the M4 track grid, so the north row aims one track pitch low.
proc place_row {row edge} {
  global core_lx core_ly core_uy macro_channel
  set channel [ord::microns_to_dbu $macro_channel]
  set x [expr {$core_lx + $macro_channel}]
  set previous {}
  foreach group $row {
    foreach {inst orientation} $group {
      set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
      set y [expr {$edge eq "south" ? $core_ly : $core_uy - $height - 0.048}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set x [ord::dbu_to_microns [[$inst getBBox] xMax]]
    }
    set first [lindex $group 0]
    set channel_end [[$first getBBox] xMin]
    add_channel [expr {$channel_end - $channel}] $channel_end [concat $previous $first] $edge
    set previous $inst
    set x [expr {$x + $macro_channel}]
  }
  if {$orientation eq "MY"} {
    set channel_start [[$inst getBBox] xMax]
    add_channel $channel_start [expr {$channel_start + $channel}] $inst $edge
  }
  return [expr {$x - $macro_channel}]
}

set south_row_end [place_row $south_row south]
place_row $north_row north

set intervals_x [expr {$core_ux - $interval_memory_east_gap - [ord::dbu_to_microns [[$intervals getMaster] getWidth]]}]
place_macro -macro_name [$intervals getName] -location [list $intervals_x $core_ly] -orientation R0
set intervals_x [ord::dbu_to_microns [[$intervals getBBox] xMin]]
add_channel [ord::microns_to_dbu [expr {$intervals_x - $macro_channel}]] [ord::microns_to_dbu $intervals_x] $intervals south

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set south_height 0.0
foreach inst [concat $counts(a) $tail(a) $capture(a) $histogram] {
  set south_height [expr {max($south_height, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set north_height $die_uy
foreach inst [concat $counts(b) $tail(b) $capture(b)] {
  set north_height [expr {min($north_height, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
set center_x [expr {$die_ux / 2}]

set_io_pin_constraint -pin_names [get_ports $record_pins] \
  -region left:[expr {$south_height + $macro_halo}]-[expr {$north_height - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $outcome_pins] -region right:*
set_io_pin_constraint -pin_names [get_ports $register_port_pins] \
  -region top:[expr {$center_x - $register_port_span / 2}]-[expr {$center_x + $register_port_span / 2}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
  -region top:[expr {$core_ux - $clock_corner_span}]-$core_ux
set_io_pin_constraint -pin_names [get_ports $scan_pins] \
  -region bottom:[expr {$south_row_end + $macro_channel}]-[expr {$intervals_x - $macro_channel}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# SCAN FLOPS
# Every flop becomes the scan flop of its own threshold flavour. The scan pins stay open until stitching.
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_master} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

# REPORT
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "core            %.3f x %.3f um" $core_width $core_height]
puts $channel [format "die             %.3f x %.3f um" $die_ux $die_uy]
puts $channel [format "cell_area_um2   %.1f" $cell_area]
puts $channel [format "macro_area_um2  %.1f" $macro_area]
puts $channel [format "utilization     %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $channel "scan_flops      $swapped"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel

write_db $build_dir/floorplan.odb
