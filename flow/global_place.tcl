source flow/settings.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $build_dir/pdn.odb
foreach lib $slow_corner_libs {
  read_liberty $lib
}
set block [ord::get_db_block]

# CONSTRAINTS
# A warning while the constraints are read, such as a pattern that matches nothing, stops the stage.
utl::teeStringBegin
read_sdc constraints/fse_func.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[^\n]*} $messages warning]} {
  error "constraints: $warning"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# MACRO CHECK
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY CHECK
set supply_nets {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# GLOBAL PLACEMENT
# The Chien array is dense XOR logic that is bound by wiring, so its cells, found as the fan-in of its
# registers, are padded to lower the local density.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
set chien_registers [dict values [dict filter $registers key $chien_pattern]]
set chien_cells $chien_registers
foreach cell [get_fanin -to [get_pins -of_objects $chien_registers -filter "direction == input"] -flat -only_cells] {
  if {![dict exists $registers [get_full_name $cell]]} {
    lappend chien_cells $cell
  }
}
puts "Chien search: [llength $chien_registers] registers, [llength $chien_cells] cells padded"
set_placement_padding -instances $chien_cells -left $chien_padding -right $chien_padding
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
# Flops are ordered by clock domain, then along a serpentine through vertical stripes, and the order is cut
# into equal chains. Each chain then changes clock at most once.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_master} {
    lappend flops $inst
  }
}
# A flop behind a register clock gate belongs to the domain of the gate's own clock, so that the gated flops are
# stitched by place with the rest of the core clock's flops. Taken by their gated nets, they formed 201 small domains
# that the chains visited one after another, and the AXI clock's flops no longer ended the last chain.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::register_gate_master} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

set domain_size {}
foreach inst $flops {
  dict incr domain_size [clock_domain $inst]
}
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_size]

set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe_width * $dbu)}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set domain [expr {[lsearch -exact $domains [clock_domain $inst]] / 2}]
  set column [expr {$x / $stripe}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $domain $column $along $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend order [lindex $entry 3]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# The scan outputs lose the tie cells and buffers that held them low in the RTL.
proc remove_dead_drivers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "" || $input eq "NULL"} {
      return
    }
    set net $input
  }
}

set enable [port_net $scan_enable_port]
set count [llength $order]
set report [open $report_dir/scan_chains.txt w]
# The longer chains come first, so the last chain, which holds the AXI clock's flops, is never longer than the
# others and can take a spare flop in a metal change.
set short_length [expr {$count / $scan_chain_count}]
set long_chains [expr {$count % $scan_chain_count}]
set last -1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$last + 1}]
  set last [expr {$first + $short_length + ($chain < $long_chains) - 1}]
  set previous [port_net $scan_in_ports\[$chain\]]
  set clocks {}
  foreach inst [lrange $order $first $last] {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set clock [clock_domain $inst]
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
  }
  set port [$block findBTerm $scan_out_ports\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_dead_drivers $tied
  }
  puts $report [format "chain %2d  %5d flops  clocks %s" $chain [expr {$last - $first + 1}] [join $clocks " then "]]
}
close $report

# SETUP CHECK
# Any unconstrained endpoint, unclocked register, loop or clock problem stops the stage.
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  error "check_setup: $messages"
}

write_db $build_dir/global_place.odb
