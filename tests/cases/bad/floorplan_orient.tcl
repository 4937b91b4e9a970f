# Bad input for the floorplan check: a copy of a placed database with one memory turned to the S orientation,
# which the plan does not allow. Written for scripts/check_bad_inputs.
read_db $::env(BAD_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "bad input: [$inst getName] turned to R180"
    break
  }
}
write_db $::env(BAD_OUTPUT)
