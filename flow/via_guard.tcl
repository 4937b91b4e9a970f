# V1 GUARDS ON CLOCK GATE CLOCK PINS
# The clock pin of an ICGx8DC has M1 fingers beside the cell's own V1 cuts, and the router's pin access put a V1 on the
# finger diagonally 18 nm from such a cut, under the kit rule of 23 nm between the corners of two V1 cuts with M2 end
# caps (V1.S.2), which the router does not know. In the first run with the register clock gates, all four such pairs of
# the die were of this kind. Before a detailed route every M1 shape of the clock pin of each ICGx8DC gets a V1
# obstruction, so the router reaches the pin on its M2 shape, and the obstructions are removed after the route, so
# that no database, DEF or GDS written later carries them.
proc via_guard_masters {} {
  return [list ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_SL]
}

# A point of the master, in database units, placed by the instance's orientation and lower-left corner.
proc via_guard_place {orient left bottom width height x y} {
  switch $orient {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
    default { error "via guards: orientation $orient of a clock gate is not handled" }
  }
}

proc via_guard_add {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set cut_layer [$tech findLayer V1]
  set margin [ord::microns_to_dbu 0.005]
  set ::via_guards {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [via_guard_masters] [[$inst getMaster] getName]] < 0} continue
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    set mterm [$master findMTerm CLK]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        lassign [via_guard_place $orient [$bbox xMin] [$bbox yMin] [$master getWidth] [$master getHeight] \
          [$box xMin] [$box yMin]] x1 y1
        lassign [via_guard_place $orient [$bbox xMin] [$bbox yMin] [$master getWidth] [$master getHeight] \
          [$box xMax] [$box yMax]] x2 y2
        lappend ::via_guards [odb::dbObstruction_create $block $cut_layer \
          [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
          [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
      }
    }
  }
  puts "via guards: [llength $::via_guards] V1 obstructions on the clock pins of the ICGx8DC cells"
}

proc via_guard_remove {} {
  foreach guard $::via_guards {
    odb::dbObstruction_destroy $guard
  }
  puts "via guards: [llength $::via_guards] V1 obstructions removed"
  set ::via_guards {}
}
