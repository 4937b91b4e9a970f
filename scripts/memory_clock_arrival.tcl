source flow/settings.tcl
suppress_message STA 1212

proc fail {message} {
  puts "memory_clock_arrival: FAIL: $message"
  exit 1
}

# LIBRARIES
set corner $::env(CORNER)
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : $lib_dir}]
foreach vt {L R SL} {
  foreach {family ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$ending
    if {![file isfile $lib]} {
      fail "no Liberty file $lib"
    }
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN AND PARASITICS
if {![file isfile $::env(ODB)] || ![file isfile $::env(SPEF)]} {
  fail "no database $::env(ODB) or parasitics $::env(SPEF)"
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/fse_func.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Rising clock arrival and slew at each memory clock pin, early and late, with the SDC's derates.
set count 0
foreach inst [get_cells -hierarchical *] {
  if {![string match fake* [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$early eq "" || $late eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    puts [format "%-42s %s early %6.1f ps late %6.1f ps slew %5.1f ps" [get_full_name $pin] $corner $early $late $slew]
    incr count
  }
}
if {$count != 16} {
  fail "expected 16 memory clock pins, found $count"
}
