# LVT and RVT are tried first. SLVT is freed only where they leave a clear miss, and stays free in later
# stages once it has been used.
proc repair_setup {margin args} {
  global barred_cells slvt_cells slvt_barred_cells
  set slvt_used [llength [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
  if {$slvt_used} {
    unset_dont_use [get_lib_cells $slvt_cells]
    set_dont_use [concat $barred_cells $slvt_barred_cells]
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose {*}$args
  if {!$slvt_used && [worst_slack -max] < $margin - 30} {
    unset_dont_use [get_lib_cells $slvt_cells]
    set_dont_use [concat $barred_cells $slvt_barred_cells]
    repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose {*}$args
  }
}

# Threshold flavours of the standard cells, fill and taps left out
proc report_flavours {file} {
  global slvt_limit_pct
  set count [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
      incr cells
    }
  }
  set report [open $file a]
  foreach flavour {L R SL} {
    puts $report [format "cells %-3s %6d (%.1f%%)" $flavour [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  close $report
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  if {$share > $slvt_limit_pct} {
    error [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit_pct]
  }
}
