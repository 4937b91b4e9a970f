proc fail {message} {
  puts "check_clocks: FAIL: $message"
  exit 1
}

proc measured {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# ARGUMENTS
foreach name {ODB SDC CLOCK_SLEW_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
if {[llength $corners] == 0} {
  fail "no corner to time"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]

# ONE SESSION PER CORNER
# Each corner is timed in an openroad session of its own, because with several corners loaded a generated clock's
# latency up to its gate mixes the corners.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "check_clocks: FAIL in $mode at [join $failed {, }]"
    exit 1
  }
  puts "check_clocks: PASS in $mode at [join $corners {, }]"
  exit 0
}
set corner $::env(CORNER)

# DATABASE
if {![file isfile $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)

# LIBRARIES
# Only the flavours that the layout uses are read, since OpenROAD marks Liberty cells without a LEF master as dont-use.
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macros($master) 1
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set flavours($flavour) 1
  }
  if {[string match ICG* $master]} {
    incr clock_gates
  }
}

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_libs $flow_home/platforms/asap7/lib/NLDM
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : $kit_libs}]
suppress_message STA 1212
foreach {flavour vt} {R RVT L LVT SL SLVT} {
  if {![info exists flavours($flavour)]} {
    continue
  }
  foreach {family ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$ending
    if {![file isfile $lib]} {
      fail "no Liberty file $lib"
    }
    if {$family ne "SEQ" || $clock_gates == 0} {
      read_liberty $lib
      continue
    }
    # A clock gate held open by its test enable passes no rising edge in OpenSTA, because the condition on its
    # falling-only arc disables the default arc. A copy without that condition is read instead.
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set channel [file tempfile copy /tmp/check_clocks_seq.lib]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    file delete $copy
  }
}

set macro_lib_dir [expr {[info exists ::env(MACRO_LIB_DIR)] ? $::env(MACRO_LIB_DIR) : $kit_libs}]
foreach name [array names macros] {
  set lib $macro_lib_dir/$name.lib
  if {![file isfile $lib]} {
    fail "no Liberty file for macro $name in $macro_lib_dir"
  }
  read_liberty $lib
}

# PARASITICS
set spef_name SPEF_$corner
if {![info exists ::env($spef_name)] || ![file isfile $::env($spef_name)]} {
  fail "no parasitics for corner $corner (set $spef_name)"
}
set spef $::env($spef_name)
# A flat layout's SPEF may use another divider, so that a slash stays part of a name.
set channel [open $spef]
set header [read $channel 4000]
close $channel
set divider /
regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
}
sta::set_path_divider /

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::find_timing

# CLOCK TREE
# Walk from each clock's root through buffers, inverters and gates to the pins where no clock leaves the cell.
set roots {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend roots {*}[get_property $clock sources]
  }
}
if {[llength $roots] == 0} {
  fail "$corner $mode: no clock"
}
set tree_pins $roots
set drivers {}
set sinks {}
set frontier $roots
while {[llength $frontier] > 0} {
  set next {}
  foreach driver $frontier {
    if {[get_property $driver is_port]} {
      set port [[ord::get_db_block] findBTerm [get_full_name $driver]]
      set net [get_nets -quiet [[$port getNet] getName]]
    } else {
      set net [$driver net]
    }
    # Dummy loads that the tree builder adds for balance have no output net.
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    lappend drivers [get_full_name $driver]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[info exists seen($name)] || [get_property $load is_port]} {
        continue
      }
      set seen($name) 1
      lappend tree_pins $load
      if {[get_property [get_cells -of_objects $load] liberty_cell] eq ""} {
        fail "$corner: $name is on the clock tree, but its cell has no Liberty model"
      }
      set outputs {}
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] == 0} {
        lappend sinks $load
        continue
      }
      foreach output $outputs {
        set output_name [get_full_name $output]
        if {![info exists seen($output_name)]} {
          set seen($output_name) 1
          lappend tree_pins $output
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}]
foreach driver $drivers {
  if {[lsearch -exact $unannotated $driver] >= 0} {
    fail "$corner: the clock net driven by $driver has no parasitics in $spef"
  }
}

# REGISTER SINKS
# A sink's latency is taken midway between its early and late arrival, as the sign-off tool takes it, so that the
# 5% derates of the SDC widen neither the insertion delay nor the skew.
foreach pin $sinks {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [lmap each [get_property $pin clocks] {get_property $each name}]
  if {[llength $clocks] != 1} {
    fail "$corner: [get_full_name $pin] is clocked by [llength $clocks] clocks ([join $clocks { }])"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![measured $early] || ![measured $late]} {
    fail "$corner: no clock arrival at [get_full_name $pin]"
  }
  set clock [get_clocks $clocks]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  dict lappend latencies $clocks [expr {($early + $late) / 2.0 - $edge}]
}
if {![info exists latencies]} {
  fail "$corner $mode: no clock reaches a register"
}

# INSERTION DELAY AND SKEW
set limits {clk 350.0 axi_clk 420.0}
set skew_limit 80.0
set judged [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk axi_clk"}]
set misses 0
set together {}
foreach clock_name $judged {
  if {![dict exists $limits $clock_name]} {
    fail "no insertion limit for clock $clock_name"
  }
  if {[get_clocks -quiet $clock_name] eq ""} {
    fail "$corner $mode: no clock $clock_name"
  }
  if {![dict exists $latencies $clock_name]} {
    fail "$corner $mode: $clock_name reaches no register clock pin"
  }
  set values [dict get $latencies $clock_name]
  lappend together {*}$values
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set limit [dict get $limits $clock_name]

  set verdict [expr {$high <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %s insertion max %.1f ps mean %.1f ps min %.1f ps limit %.0f ps sinks %d %s" \
    $corner $mode $clock_name $high $mean $low $limit [llength $values] $verdict]
  incr misses [expr {$verdict ne "PASS"}]

  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %s skew %.1f ps limit %.0f ps %s" $corner $mode $clock_name $skew $skew_limit $verdict]
  incr misses [expr {$verdict ne "PASS"}]
}

dict for {clock_name values} $latencies {
  if {$clock_name ni $judged} {
    puts [format "%s %s %s sinks %d, insertion and skew not judged in this mode" $corner $mode $clock_name [llength $values]]
  }
}

if {[llength $judged] > 1} {
  set sorted [lsort -real $together]
  set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %s skew %.1f ps limit %.0f ps %s" $corner $mode [join $judged +] $skew $skew_limit $verdict]
  incr misses [expr {$verdict ne "PASS"}]
}

# CLOCK SLEW
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set worst 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![measured $rise] || ![measured $fall]} {
    fail "$corner: no slew at [get_full_name $pin]"
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  incr over [expr {$slew > $slew_limit}]
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "%s %s clock slew max %.1f ps at %s limit %s ps pins %d over %d %s" \
  $corner $mode $worst $worst_pin $slew_limit [llength $tree_pins] $over $verdict]
incr misses [expr {$verdict ne "PASS"}]

if {$misses > 0} {
  exit 1
}
