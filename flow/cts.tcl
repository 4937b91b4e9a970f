source flow/settings.tcl
source flow/repair.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $build_dir/place.odb

# The tree and setup repair are timed at the slow corner alone, and hold at the fast corner in a session of
# its own. With both corners in one session, the divided clock's latency up to its gate is taken from the
# other corner, which reads as about 100 ps of false skew on every path into the AXI registers.
foreach lib $slow_corner_libs {
  read_liberty $lib
}
read_sdc constraints/fse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_wire_rc -clock -layers $trunk_layers

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_buffer_vt]

proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# MEMORY CLOCK GATES
# Each memory clock pin has a gate of its own. The gates come off the clock before the tree is built and join the
# register tree after it, because the builder would otherwise give them a tree of their own, clocked well ahead of
# the registers.
set memory_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set memory_only 1
  foreach load [$gated getITerms] {
    if {[$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} {
      set memory_only 0
    }
  }
  if {$memory_only} {
    lappend memory_gates $inst
  }
}
if {[llength $memory_gates] != 16} {
  error "expected 16 memory clock gates on clk, found [llength $memory_gates]"
}
foreach gate $memory_gates {
  [$gate findITerm CLK] disconnect
}

# REGISTER CLOCK GATES
# A register clock gate drives a group of flops directly, in place of a leaf buffer (specification, section Register
# clock gating). Left as sinks, the gates get a tree of their own from the builder, which in the first trial clocked
# their flops 25 ps ahead of the rest on average and spread the core tree's leaves over 83 ps. So the gates come off the
# clock before the tree is built, and their flops go straight onto it, so that the builder balances every flop as it
# did before the gates. After the tree each gate takes back its flops and hangs on the leaf net that clocked most of
# them.
set register_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $register_gate_master} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "register clock gate [$inst getName] drives nothing"
  }
  set flops {}
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    if {[[[$load getInst] getMaster] getName] ne $scan_flop_master || [[$load getMTerm] getName] ne "CLK"} {
      error "register clock gate [$inst getName] drives [[$load getInst] getName], which is not a flop clock pin"
    }
    lappend flops $load
  }
  if {[llength $flops] == 0 || [llength $flops] > $register_gate_flops} {
    error "register clock gate [$inst getName] drives [llength $flops] flops, not 1 to $register_gate_flops"
  }
  lappend register_gates [list $inst $gated $flops]
}
foreach entry $register_gates {
  lassign $entry inst gated flops
  [$inst findITerm CLK] disconnect
  foreach load $flops {
    $load disconnect
    $load connect $clock_net
  }
}
puts "register clock gates: [llength $register_gates] taken off the clock with their flops"

# CLOCK GATE
set gate_pin ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pin $iterm
  }
}
if {[llength $gate_pin] != 1} {
  error "expected one clock gate on clk, found [llength $gate_pin]"
}
set gate [$gate_pin getInst]
set gated_net [[$gate findITerm GCLK] getNet]
lassign [center $gate] gate_x gate_y

# REGISTER MASS
set registers {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $gate} continue
  lappend registers $iterm
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set root_x [expr {$sum_x / [llength $registers]}]
set root_y [expr {$sum_y / [llength $registers]}]

# TRUNK
# From the port at the northeast corner the trunk runs west along the north side to the clock gate's column,
# where the tap to the gate leaves it, then down to the centre of the register mass.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set entry_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set north_y [expr {[ord::dbu_to_microns [$core yMax]] - 6.0}]
set corners [list [list $entry_x $north_y] [list $gate_x $north_y] [list $root_x $root_y]]

set trunk_buffer_distance 90.0
set points [list [lindex $corners 0]]
set tap_index 0
foreach {from to} {0 1 1 2} {
  lassign [lindex $corners $from] x1 y1
  lassign [lindex $corners $to] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil($length / $trunk_buffer_distance)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    lappend points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
  }
  if {$from == 0} {
    set tap_index [expr {[llength $points] - 1}]
  }
}

set input $clock_net
set trunk {}
for {set index 0} {$index < [llength $points]} {incr index} {
  set last [expr {$index == [llength $points] - 1}]
  set output [odb::dbNet_create $block [expr {$last ? "clk_root" : "clk_trunk_$index"}]]
  $output setSigType CLOCK
  lassign [lindex $points $index] x y
  lappend trunk [add_buffer $buffer_master clk_trunk_buf_$index $input $output $x $y]
  if {$index == $tap_index} {
    set tap_net $output
  }
  set input $output
}
set root_net $input
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $root_net
}

# GATE TAP
set gate_net [odb::dbNet_create $block clk_gate]
$gate_net setSigType CLOCK
set tap [add_buffer $buffer_master clk_tap_buf $tap_net $gate_net $gate_x [expr {$gate_y - 1.0}]]
$gate_pin disconnect
$gate_pin connect $gate_net

detailed_placement
foreach inst [concat $trunk $tap] {
  $inst setPlacementStatus FIRM
}

# TREES
# The tree builder starts at the end of the trunk and behind the clock gate. It leaves the trunk alone.
set tree_buffers {}
foreach size {4 8 12f} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_$clock_buffer_vt
}
clock_tree_synthesis -clk_nets [list [$root_net getName] [$gated_net getName]] \
  -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$clock_buffer_vt \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_$clock_buffer_vt \
  -dont_use_dummy_load -repair_clock_nets

# LEAF SPAN
# The builder's clusters may still spread far. One leaf of the divided clock took 21 sparse registers over 93 um, and
# its wire gave 62 ps of slew at SS, 61 ps at TT on the updated kit. A leaf whose registers span more than the limit
# is split in two along its long side, and the second half gets a leaf buffer of its own. Each half's buffer then
# takes its input from the nearest net of the same tree that feeds leaf buffers, because on the leaf's own input net
# the halves' buffers lay up to 60 um from its driver and moved the slew there (59 ps at SS).
proc sink_spread {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc leaf_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::scan_flop_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc nearest_feed {feeds x y} {
  set best 1e9
  set nearest ""
  foreach feed $feeds {
    lassign [center [[$feed getFirstOutput] getInst]] feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $feed
    }
  }
  return $nearest
}

# Nets that feed leaf buffers, by tree
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [llength [leaf_sinks $inst]] == 0} continue
  set feed [[$inst findITerm A] getNet]
  if {[$feed getFirstOutput] eq "NULL"} continue
  set root [tree_root $feed]
  if {![info exists leaf_feeds($root)] || [lsearch -exact $leaf_feeds($root) $feed] < 0} {
    lappend leaf_feeds($root) $feed
  }
}

set splits 0
for {set pass 0} {$pass <= 6} {incr pass} {
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] < 2} continue
    lassign [sink_spread $sinks] spread_x spread_y
    if {max($spread_x, $spread_y) > $clock_leaf_span} {
      lappend wide [list $inst $sinks [expr {$spread_y > $spread_x ? 1 : 0}]]
    }
  }
  puts "leaf span: [llength $wide] leaves over $clock_leaf_span um in pass $pass"
  if {[llength $wide] == 0 || $pass == 6} break
  foreach entry $wide {
    lassign $entry leaf sinks axis
    set ordered {}
    foreach iterm $sinks {
      lappend ordered [list [lindex [center [$iterm getInst]] $axis] $iterm]
    }
    set ordered [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]
    set half [expr {[llength $ordered] / 2}]
    set kept [lrange $ordered 0 [expr {$half - 1}]]
    set moved [lrange $ordered $half end]
    set feeds $leaf_feeds([tree_root [[$leaf findITerm A] getNet]])

    incr splits
    set output [odb::dbNet_create $block clk_leaf_split_$splits]
    $output setSigType CLOCK
    lassign [centroid $moved] x y
    add_buffer [$leaf getMaster] clk_leaf_split_buf_$splits [nearest_feed $feeds $x $y] $output $x $y
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }

    lassign [centroid $kept] x y
    $leaf setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [nearest_feed $feeds $x $y]
  }
}
if {[llength $wide] > 0} {
  error "[llength $wide] clock leaves still span more than $clock_leaf_span um"
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FEED DRIVERS
# The nets that feed the leaf buffers of the divided clock run 50 um and more to ten or more leaf buffers, and after the
# split their far loads saw 58 ps at SS in this estimate. A feeding net whose worst load is over the limit gets a
# BUFx24 driver, which took them to 54 ps.
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_buffer_vt]
foreach root [array names leaf_feeds] {
  foreach feed $leaf_feeds($root) {
    set worst 0.0
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
    set driver [[$feed getFirstOutput] getInst]
    if {$worst > $clock_feed_slew && [$driver getMaster] ne $feed_master} {
      puts [format "feed drivers: %s drives %s with %.1f ps, now a BUFx24" [$driver getName] [$feed getName] $worst]
      $driver swapMaster $feed_master
    }
  }
}
detailed_placement
estimate_parasitics -placement

# FEED SPLIT
# Split leaves take the nearest feeding net, which can stretch it far from its driver: in the first run with the
# register clock gates one such net ran 37 um east of its BUFx24 to four split leaves, and its far pin saw 60.5 ps at
# SS after routing, with 50 ps or less in this estimate. A feeding net whose worst load stays over the limit with a
# BUFx24 gives its loads farthest from the driver, half of them, to a second BUFx24 at their centre, fed from the same
# net as the first, so both halves are one buffer from that net as before.
set feed_splits 0
foreach root [array names leaf_feeds] {
  foreach feed $leaf_feeds($root) {
    set worst 0.0
    set loads {}
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
      lappend loads $iterm
    }
    set driver [[$feed getFirstOutput] getInst]
    if {$worst <= $clock_feed_slew || [llength $loads] < 4} continue
    lassign [center $driver] driver_x driver_y
    set ordered {}
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      lappend ordered [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set ordered [lmap item [lsort -real -index 0 $ordered] {lindex $item 1}]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
    incr feed_splits
    set output [odb::dbNet_create $block clk_feed_split_$feed_splits]
    $output setSigType CLOCK
    set moved_sum_x 0.0
    set moved_sum_y 0.0
    foreach iterm $moved {
      lassign [center [$iterm getInst]] x y
      set moved_sum_x [expr {$moved_sum_x + $x}]
      set moved_sum_y [expr {$moved_sum_y + $y}]
    }
    set x [expr {$moved_sum_x / [llength $moved]}]
    set y [expr {$moved_sum_y / [llength $moved]}]
    add_buffer $feed_master clk_feed_split_buf_$feed_splits [[$driver findITerm A] getNet] $output $x $y
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "feed split: %s had %.1f ps, %d of its %d loads now on clk_feed_split_buf_%d" \
      [$feed getName] $worst [llength $moved] [llength $loads] $feed_splits]
  }
}
detailed_placement
estimate_parasitics -placement

# REGISTER GATES
# Each register gate takes back its flops and hangs on the leaf net that clocked most of them, beside them at the centre
# of its flops. Its flops are then clocked one gate delay after that leaf's other flops (about 25 to 32 ps at SS for 14
# to 20 flops), while the leaf net's load changes little: the gate's 5.8 fF replaces the clock pins of the flops that it
# took. A leaf buffer left with no load is removed, and a leaf net whose worst clock pin is over the feed limit gets a
# stronger driver.
foreach entry $register_gates {
  lassign $entry inst gated flops
  set votes [dict create]
  foreach load $flops {
    dict incr votes [[$load getNet] getName]
  }
  set leaf_name ""
  set best 0
  dict for {name count} $votes {
    if {$count > $best} {
      set best $count
      set leaf_name $name
    }
  }
  set leaf_net [$block findNet $leaf_name]
  foreach load $flops {
    $load disconnect
    $load connect $gated
  }
  [$inst findITerm CLK] connect $leaf_net
  lassign [centroid $flops] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set removed_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} continue
  if {[llength [$output getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed_leaves
}
puts "register clock gates: [llength $register_gates] on their leaf nets, $removed_leaves leaf buffers left without load removed"
detailed_placement
estimate_parasitics -placement

set leaf_masters [list BUFx16f_ASAP7_75t_$clock_buffer_vt BUFx24_ASAP7_75t_$clock_buffer_vt]
set leaf_nets {}
foreach entry $register_gates {
  set net [[[lindex $entry 0] findITerm CLK] getNet]
  if {[lsearch -exact $leaf_nets $net] < 0} {
    lappend leaf_nets $net
  }
}
foreach net $leaf_nets {
  foreach master $leaf_masters {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $clock_feed_slew} break
    set driver [[$net getFirstOutput] getInst]
    puts [format "register clock gates: %s drives %s with %.1f ps, now a %s" [$driver getName] [$net getName] $worst $master]
    $driver swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# DIVIDED CLOCK BALANCE
# The builder does not balance the gated branch against the core tree. Delay buffers ahead of the clock gate
# bring the divided clock's registers to the mean of the core registers. The builder moves the gate to the
# centre of its registers, so the buffers go beside it and the tap drives the long wire.
set ::clock_tree_built 1
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_buffer_vt]
lassign [center $gate] gate_x gate_y
for {set count 0} {$count < 8} {incr count} {
  set lag [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_clk]}]
  puts [format "clock balance: axi_clk leads clk by %.1f ps after %d buffers" $lag $count]
  if {$lag < 8.0} break
  set input [[$gate findITerm CLK] getNet]
  set output [odb::dbNet_create $block clk_gate_delay_$count]
  $output setSigType CLOCK
  $gate_pin disconnect
  $gate_pin connect $output
  add_buffer $delay_master clk_gate_delay_buf_$count $input $output $gate_x [expr {$gate_y + 1.0}]
  estimate_parasitics -placement
}

# MEMORY CLOCKS
# Each memory gets a BUFx16f beside its clock pins, which drives the memory's one or two gates. The buffer is fed from
# the net ahead of the tree buffer that drives the nearest leaf buffer, so that it stands in parallel with that tree
# buffer and the memory is clocked with the registers around it. Hung straight on that tree buffer's net, two gates
# of 5.8 fF each raised its slew to 60 ps at SS.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set clocks [get_property [get_pins [$inst getName]/Y] clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $scan_flop_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_buffers $inst
      break
    }
  }
}

set memory_gate_pins {}
foreach gate $memory_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend memory_gate_pins [$iterm getInst] [list $gate $iterm]
    }
  }
}

set memory_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_buffer_vt]
set memory_feeds {}
dict for {macro gate_pins} $memory_gate_pins {
  set box [[lindex $gate_pins 0 1] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  set best 1e9
  foreach leaf $leaf_buffers {
    lassign [center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set tree_buffer [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  set feed [[$tree_buffer findITerm A] getNet]
  lappend memory_feeds $feed

  set west [expr {[$macro getOrient] ne "MY"}]
  set output [odb::dbNet_create $block [$macro getName]_clock]
  $output setSigType CLOCK
  set buffer_width [ord::dbu_to_microns [$memory_buffer_master getWidth]]
  set buffer_x [expr {$west ? $pin_x - 4.0 - $buffer_width : $pin_x + 4.0}]
  add_buffer $memory_buffer_master [$macro getName]_clock_buf $feed $output $buffer_x $pin_y

  foreach gate_pin $gate_pins {
    lassign $gate_pin gate pin
    set box [$pin getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
    set x [expr {$west ? $pin_x - 1.0 - $width : $pin_x + 1.0}]
    [$gate findITerm CLK] connect $output
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
  }
}
detailed_placement

# FEEDING NETS
estimate_parasitics -placement
set feeds [open $report_dir/cts_memory_gates.txt w]
foreach gate $memory_gates {
  set clock [[$gate findITerm CLK] getNet]
  set buffer [[$clock getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  puts $feeds [format "%-46s feed %-26s load %5.1f fF slew %5.1f ps  gate clock load %5.1f fF slew %5.1f ps  arrival %6.1f ps" \
    [$gate getName] [$feed getName] [expr {1e15 * [[sta::find_net [$feed getName]] capacitance [sta::cmd_scene] max]}] \
    [get_property [get_pins [$buffer getName]/A] slew_max_rise] \
    [expr {1e15 * [[sta::find_net [$clock getName]] capacitance [sta::cmd_scene] max]}] \
    [get_property [get_pins [$gate getName]/CLK] slew_max_rise] [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]]
}
close $feeds

# CONSTRAINTS AFTER THE TREE
# The scan enable is freed again, so that shift paths get hold repair.
read_sdc constraints/fse_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.txt
set latency [open $report_dir/cts_latency.txt w]
foreach clock {clk axi_clk} {
  puts $latency [format "%-8s mean %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $latency
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/cts_setup_before_repair.txt

# SETUP REPAIR
repair_setup 10

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_cts -out_file $report_dir/cts_tree.txt
set timing $report_dir/cts_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_flavours $timing

# SPARE FLOPS
# With the tree built, the spare flops take do-not-touch like the other spares.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

write_db $build_dir/cts.odb
