source flow/settings.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# One corner only. The memories have a single typical view, which serves at every corner.
read_db $::env(VIEW_ODB)
foreach lib [concat $::env(VIEW_LIBS) $macro_libs] {
  read_liberty $lib
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set spef $view_dir/${design}_$corner.spef
write_spef $spef
read_spef $spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model is written under a scratch library name and renamed below, so that the read-back check doesn't
# meet the library that the model maker keeps in memory.
set model $view_dir/${design}_$corner.lib
set library ${level}_$corner
write_timing_model -library_name ${library}_written -cell_name $design $model

# SUPPLY PINS
# The model maker writes VDD and VSS as signal inputs. They are turned into supply pins, so that the
# model's signal pins are those of the abstract.
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub "library \\(${library}_written\\)" $text "library ($library)" text]} {
  error "$model: no library ${library}_written"
}
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]
}
if {$supplies != 2} {
  error "$model: found $supplies of the two supply pins"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "$model: no nominal voltage"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# The edited model must read back, with every port of the block and its supply pins as such.
read_liberty $model
set model_cell [get_lib_cells $library/$design]
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$model_cell find_liberty_port [$bterm getName]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$port eq "NULL" || [$port is_pwr_gnd] != $supply} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "$model: ports wrong or missing: [lrange $missing 0 9]"
}
