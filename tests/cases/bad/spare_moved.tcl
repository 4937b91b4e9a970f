# Bad input for the spare report: a copy of a database with one spare group's NAND2 moved by one site. The cell
# is released first, since the database refuses to move a fixed or do-not-touch cell, and fixed again after.
# Written for scripts/check_bad_inputs.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst spare_00_nand2]
if {$inst eq "NULL"} {
  error "no spare_00_nand2"
}
set site_width [[lindex [$block getRows] 0] getSpacing]
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
puts "bad input: spare_00_nand2 moved by one site"
write_db $::env(BAD_OUTPUT)
