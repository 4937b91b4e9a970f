source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# NAME CLASHES
# A Verilog netlist cannot hold a cell and a net of one name, and an ECO can add such a cell.
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] instances share their name with a net: [lrange $clashes 0 9]"
}

# NETLISTS
# Taps, decap and filler carry no logic, so the netlist for simulation and timing leaves them out. The
# netlist with supply pins keeps every instance of the layout.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_pg.v

# ABSTRACT
# Obstructions follow the block's own shapes on each layer, so the room between the M8 and M9 straps stays
# free. The supply pins are the M9 straps.
write_abstract_lef $view_dir/$design.lef
