set slvt_limit_pct 25.0

# DATABASE
if {![info exists ::env(ODB)]} {
  puts "check_vt: FAIL: ODB is not set"
  exit 1
}
if {![file isfile $::env(ODB)]} {
  puts "check_vt: FAIL: no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_vt: FAIL: $::env(ODB) holds no block"
  exit 1
}

# COUNT BY THRESHOLD FLAVOUR
# Fill, decap and tap cells are left out, because they carry no logic and come in the primary flavour only.
array set count {R 0 L 0 SL 0 SRAM 0 other 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  if {![string match CORE* $type]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
    puts "check_vt: cell of no known flavour: [$inst getName] ([$master getName])"
  }
}

# REPORT
set cells 0
foreach flavour {R L SL SRAM other} {
  incr cells $count($flavour)
}
if {$cells == 0} {
  puts "check_vt: FAIL: no standard-cell instance in $::env(ODB)"
  exit 1
}
foreach flavour {R L SL SRAM other} {
  puts [format "vt %-5s %7d cells %6.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "cells %d standard cells, %d fill, decap and tap cells left out" $cells $physical]

set slvt_pct [expr {100.0 * $count(SL) / $cells}]
set verdict [expr {$slvt_pct <= $slvt_limit_pct && $count(other) == 0 ? "PASS" : "FAIL"}]
puts [format "slvt_share %.2f%% limit %.1f%% %s" $slvt_pct $slvt_limit_pct $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
