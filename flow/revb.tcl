source flow/settings.tcl

# Revision B as a change of the metal layers alone, on a copy of the kit-update ECO's routed database. Only spare
# cells, revision ties and the tie of CONTROL bit 1 are joined: no cell is added, removed, resized or moved. Every
# net whose pins change loses its wires and gets guides, and flow/revb_route.tcl routes it.
set revb_dir build/${design}_revb
set revb_report_dir $revb_dir/reports
file mkdir $revb_report_dir

suppress_message STA 1212
read_db $::env(REVB_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set connect_only [expr {[info exists ::env(REVB_CONNECT_ONLY)] && $::env(REVB_CONNECT_ONLY) eq "1"}]

# The routed database keeps no guides, so the changed nets are routed again once the edits are done: their wires go,
# and a global route gives them guides. Nets that keep their wires lose their guides in the route stage.
if {!$connect_only} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

# NETLIST HELPERS
set changes {}

# An instance by its name with the escapes of the database taken out, given whole or as the start of a flop's name,
# which synthesis ends in $ and the flop's kind.
proc find_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revb: [llength $found] instances named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revb: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The net behind any buffers that drive this one.
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# The cell that drives a net, seen through buffers.
proc logic_driver {net} {
  set driver [driver_of [unbuffered $net]]
  if {$driver eq "NULL"} {
    error "revb: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

set changed_nets {}

proc connect {inst pin net} {
  global changes changed_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend changed_nets $net
  if {$old ne "NULL"} {
    lappend changed_nets $old
  }
  foreach object [list $inst $net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::touched $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::touched $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  lappend changes [format "%-40s %-6s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] \
    [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# An unused spare group: every cell present, every input still on the group's tie.
proc unused_group {group} {
  set block [ord::get_db_block]
  foreach kind {flop_a nand2 nor2 and2 or2 aoi22 oai22 inv buf} {
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc groups_by_distance {inst {clock ""}} {
  set block [ord::get_db_block]
  set groups {}
  foreach spare [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop_a$} [$spare getName] -> group]} continue
    if {![unused_group $group]} continue
    if {$clock ne "" && [clock_root [$spare findITerm CLK]] ne $clock} continue
    lappend groups [list $group [distance $spare $inst]]
  }
  return [lsort -real -index 1 $groups]
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [master_of [$driver getInst]]]} {
      return [$net getName]
    }
    set net [pin_net [$driver getInst] A]
  }
  return ""
}

set ::touched {}

# EXISTING NETS
# CONTROL bit 0 is the pattern for bit 1. Its next state is OA21(u, w, AOI21(v, w, reset)), where w is the write term
# of byte 0 of CONTROL and reset is the configuration reset. Synthesis gives w either polarity: with w low while the
# byte is written, u is the data bit and v the complement of the stored bit; with w high while it is written, u is the
# stored bit and v the complement of the data bit. The flop behind u tells which.
set hold_flop [find_inst cfg_capture_hold]
set next_state [logic_driver [pin_net $hold_flop D]]
if {![string match OA21x* [master_of $next_state]]} {
  error "revb: cfg_capture_hold's next state comes from [master_of $next_state], not an OA21"
}
set keep_term [logic_driver [pin_net $next_state B]]
if {![string match AOI21x* [master_of $keep_term]]} {
  error "revb: cfg_capture_hold's hold term comes from [master_of $keep_term], not an AOI21"
}
# Repair may have swapped the like inputs of either cell, so w is found as the one net that both share.
set write_term ""
set other_pin ""
foreach pin {A1 A2} {
  set candidate [unbuffered [pin_net $next_state $pin]]
  foreach other {A1 A2} {
    if {[unbuffered [pin_net $keep_term $other]] eq $candidate} {
      set write_term $candidate
      set other_pin [expr {$pin eq "A1" ? "A2" : "A1"}]
    }
  }
}
if {$write_term eq ""} {
  error "revb: the write term of cfg_capture_hold is not shared by its OA21 and AOI21"
}

# The cell that drives a net, seen through inverters and buffers.
proc source_cell {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [master_of $inst]] && ![string match INV* [master_of $inst]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

set data_flop [find_inst {u_axi_port.access_data[0]}]
set u_flop [source_cell [pin_net $next_state $other_pin]]
if {$u_flop eq $data_flop} {
  set write_active_high 0
} elseif {$u_flop eq $hold_flop} {
  set write_active_high 1
} else {
  error "revb: the OA21 of cfg_capture_hold has neither its data bit nor its stored bit beside the write term"
}
set configuration_reset [pin_net $keep_term B]
set data_n [pin_net [find_inst {u_axi_port.access_data[1]}] QN]
puts "revb: write term [$write_term getName] (high while written: $write_active_high),\
  reset [$configuration_reset getName], data_n [$data_n getName]"

# Outcome registers, each seen at the input of its port buffer.
proc port_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} {
    error "revb: port $port has no buffer"
  }
  return [list [$driver getInst] [pin_net [$driver getInst] A]]
}
lassign [port_input out_class\[1\]] class1_port_buffer class1
lassign [port_input out_class\[0\]] -> class0
set corrected {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend corrected [lindex [port_input out_corrected\[$bit\]] 1]
}
set class1_flop [find_inst {out_class[1]}]

# CONTROL BIT 1
# A spare flop on the AXI clock beside CONTROL bit 0 holds UNDETECTED_CLASS. Next state: AND2 of the write mux
# AOI22(write, ~data, write_n, ~bit) and NOR2(reset, low) as the reset's complement.
set register_group [lindex [lindex [groups_by_distance $hold_flop axi_clk] 0] 0]
if {$register_group eq ""} {
  error "revb: no unused spare group on axi_clk"
}
set register_flop [$block findInst ${register_group}_flop_a]
set register_low [$block findNet ${register_group}_low]
set bit_n [new_net cfg_undetected_class_n]
connect $register_flop QN $bit_n
# The group's inverter gives the write term's complement.
if {$write_active_high} {
  set write $write_term
  set write_n [new_net revb_control_write_n]
  connect [$block findInst ${register_group}_inv] A $write
  connect [$block findInst ${register_group}_inv] Y $write_n
} else {
  set write_n $write_term
  set write [new_net revb_control_write]
  connect [$block findInst ${register_group}_inv] A $write_n
  connect [$block findInst ${register_group}_inv] Y $write
}
set write_mux [new_net revb_control_mux]
set aoi [$block findInst ${register_group}_aoi22]
connect $aoi A1 $write
connect $aoi A2 $data_n
connect $aoi B1 $write_n
connect $aoi B2 $bit_n
connect $aoi Y $write_mux
set reset_n [new_net revb_control_reset_n]
set nor [$block findInst ${register_group}_nor2]
connect $nor A $configuration_reset
connect $nor Y $reset_n
set next_bit [new_net revb_control_next]
set and [$block findInst ${register_group}_and2]
connect $and A $write_mux
connect $and B $reset_n
connect $and Y $next_bit
connect $register_flop D $next_bit

# Read-back: the tie of CONTROL bit 1 gives its loads to the bit, made positive by the group's NAND2.
set bit [new_net cfg_undetected_class]
set nand [$block findInst ${register_group}_nand2]
connect $nand A $bit_n
connect $nand B $bit_n
connect $nand Y $bit
set control_tie [find_inst u_axi_port.u_registers.u_control_tie]
set tie_net [pin_net $control_tie L]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $bit
  }
}

# PORT CLASS
# out_class[1] = class bit 1 OR (UNDETECTED_CLASS AND class bit 0 AND no corrected symbol), from spares beside the
# outcome registers: two NOR2 and an AND2 for the zero test, NAND2 with class bit 0, OR2 of out_corrected[4] and
# the bit's complement, and OAI22 with ~class bit 1 on both of its second inputs.
set outcome_groups [groups_by_distance $class1_flop]
set first [lindex [lindex $outcome_groups 0] 0]
set second [lindex [lindex $outcome_groups 1] 0]
if {$second eq "" || $first eq $register_group || $second eq $register_group} {
  error "revb: fewer than two unused spare groups beside the outcome registers"
}
set zero_low [new_net revb_class_zero_low]
connect [$block findInst ${first}_nor2] A [lindex $corrected 0]
connect [$block findInst ${first}_nor2] B [lindex $corrected 1]
connect [$block findInst ${first}_nor2] Y $zero_low
set zero_high [new_net revb_class_zero_high]
connect [$block findInst ${second}_nor2] A [lindex $corrected 2]
connect [$block findInst ${second}_nor2] B [lindex $corrected 3]
connect [$block findInst ${second}_nor2] Y $zero_high
set zero [new_net revb_class_zero]
connect [$block findInst ${first}_and2] A $zero_low
connect [$block findInst ${first}_and2] B $zero_high
connect [$block findInst ${first}_and2] Y $zero
set miscorrected_n [new_net revb_class_miscorrected_n]
connect [$block findInst ${first}_nand2] A $zero
connect [$block findInst ${first}_nand2] B $class0
connect [$block findInst ${first}_nand2] Y $miscorrected_n

# The bit's complement runs from the register file to the outcome registers through spare buffers, one for
# every 50 um, taken from the unused groups nearest the straight line.
set far_bit_n $bit_n
set run [distance $register_flop $class1_flop]
set stages [expr {int($run / 50.0)}]
lassign [centre $register_flop] from_x from_y
lassign [centre $class1_flop] to_x to_y
set used_buffers {}
set previous_buffer $register_flop
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$from_x + ($to_x - $from_x) * $stage / ($stages + 1.0)}]
  set y [expr {$from_y + ($to_y - $from_y) * $stage / ($stages + 1.0)}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_buf$} [$inst getName] -> group]} continue
    if {$group in [list $register_group $first $second] || [lsearch $used_buffers $inst] >= 0} continue
    if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [centre $inst] bx by
    set gap [expr {hypot($bx - $x, $by - $y)}]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "revb: no spare buffer for stage $stage of the run"
  }
  set output [new_net revb_class_enable_$stage]
  connect $best A $far_bit_n
  connect $best Y $output
  set far_bit_n $output
  lappend used_buffers $best
}

set enable_n [new_net revb_class_enable_n]
connect [$block findInst ${first}_or2] A [lindex $corrected 4]
connect [$block findInst ${first}_or2] B $far_bit_n
connect [$block findInst ${first}_or2] Y $enable_n
# The OAI22 takes ~class bit 1 from the group's INV on the port buffer's old input, whose only load was the
# port buffer, so the register's own net, which feeds the interval memory's data with little slack, gets no
# load. The clean run of 39df8e1 had the two OAI22 inputs on the register's net: its path to the interval
# memory lost 15.6 ps and failed setup at SS by 4.8 ps.
set class1_port_n [new_net revb_class_1_n]
connect [$block findInst ${first}_inv] A $class1
connect [$block findInst ${first}_inv] Y $class1_port_n
set port_class [new_net revb_out_class_1]
set oai [$block findInst ${first}_oai22]
connect $oai A1 $miscorrected_n
connect $oai A2 $enable_n
connect $oai B1 $class1_port_n
connect $oai B2 $class1_port_n
connect $oai Y $port_class
connect $class1_port_buffer A $port_class

# REVISION
# Bits 0 and 1 of the revision change cell within their pairs: 0x01 becomes 0x02.
foreach {bit from to} {0 high low 1 low high} {
  set from_net [pin_net [find_inst "u_axi_port.u_registers.u_revision.g_bit\[$bit\].u_$from"] \
    [expr {$from eq "high" ? "H" : "L"}]]
  set to_inst [find_inst "u_axi_port.u_registers.u_revision.g_bit\[$bit\].u_$to"]
  set to_iterm [$to_inst findITerm [expr {$to eq "high" ? "H" : "L"}]]
  set to_net [$to_iterm getNet]
  if {$to_net eq "NULL"} {
    set to_net [new_net revb_revision_$bit]
    connect $to_inst [expr {$to eq "high" ? "H" : "L"}] $to_net
  }
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal]} {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $to_net
    }
  }
}

# SCAN
# The flop joins the AXI clock's part of the shortest chain, between two flops of that clock whose link has no
# hold buffer, nearest the flop. Its scan enable comes from the nearest flop's.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[master_of $inst] ne $scan_flop_master || [string match spare_* [$inst getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} continue
  set source [driver_of $si]
  if {$source eq "NULL" || [master_of [$source getInst]] ne $scan_flop_master} continue
  set predecessor [$source getInst]
  if {[clock_root [$inst findITerm CLK]] ne "axi_clk" || [clock_root [$predecessor findITerm CLK]] ne "axi_clk"} continue
  lappend chain_flops [list $inst [distance $inst $register_flop]]
}
set chain_flops [lsort -real -index 1 $chain_flops]

# Chain of a flop: the scan input port that its chain starts from.
proc chain_of {inst} {
  global scan_flop_master
  set steps 0
  while {1} {
    set net [[$inst findITerm SI] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      set cell [$driver getInst]
      if {[master_of $cell] eq $scan_flop_master} break
      set net [pin_net $cell A]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [[driver_of $net] getInst]
    if {[incr steps] > 100000} {
      error "revb: chain loop"
    }
  }
}

set lengths {}
set channel [open $::env(REVB_CHAIN_LENGTHS)]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $channel
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set successor ""
foreach entry $chain_flops {
  set inst [lindex $entry 0]
  regexp {\[(\d+)\]} [chain_of $inst] -> chain
  if {[dict get $lengths $chain] == $shortest} {
    set successor $inst
    break
  }
}
if {$successor eq ""} {
  error "revb: no link of the AXI clock in a shortest chain"
}
set link [[$successor findITerm SI] getNet]
connect $register_flop SI $link
connect $register_flop SE [pin_net $successor SE]
connect $successor SI $bit_n
dict incr lengths $chain
set channel [open $revb_report_dir/scan_chains.txt w]
dict for {number length} $lengths {
  puts $channel [format "chain %2d  %5d flops" $number $length]
}
close $channel

# DO-NOT-TOUCH
foreach object [lsort -unique $::touched] {
  $object setDoNotTouch 1
}

# REPORT
set report [open $revb_report_dir/revb_changes.txt w]
puts $report "register group $register_group, outcome groups $first $second, buffers [llength $used_buffers]"
puts $report "scan: chain $chain, before [$successor getName]"
foreach line $changes {
  puts $report $line
}
close $report
set used {}
foreach line $changes {
  set name [lindex $line 0]
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
}
puts "revb: [llength $changes] pin changes, [dict size $used] spare cells used, chain $chain"

# GLOBAL ROUTE
set rerouted 0
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "revb: wires of $rerouted changed nets destroyed"
set channel [open $revb_report_dir/changed_nets.txt w]
foreach net [lsort -unique $changed_nets] {
  puts $channel [$net getName]
}
close $channel
if {!$connect_only} {
  global_route -congestion_report_file $revb_report_dir/revb_congestion.rpt
}
write_db $::env(REVB_OUTPUT)
