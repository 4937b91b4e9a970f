source flow/settings.tcl

# The kit Liberty has timing groups on some output pins, which the timer ignores.
suppress_message STA 1212
read_db $::env(VIEW_ODB)
foreach lib [concat $::env(VIEW_LIBS) $macro_libs] {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
