# Bad input for the ECO change-share check: a copy of the frozen start with every sixteenth standard cell moved
# by one site, about 6.2% of the cells against the 5% allowed. Fixed and locked cells stay. Written for the
# eco-share-bad target.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSpacing]
set index 0
set moved 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[incr index] % 16 == 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr moved
  }
}
puts "bad input: $moved of $index standard cells moved by one site"
write_db $::env(BAD_OUTPUT)
