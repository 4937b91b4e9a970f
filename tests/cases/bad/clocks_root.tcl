# Bad input for the clock check: a copy of a routed database whose clock-tree root buffer is swapped to the
# smallest buffer, which slows every register's clock edge. The pins keep their names, so the sign-off
# parasitics still apply. Written for scripts/check_bad_inputs.
read_db $::env(BAD_SOURCE)
set inst [[ord::get_db_block] findInst clkbuf_0_clk_root]
if {$inst eq "NULL"} {
  error "bad input: no clkbuf_0_clk_root"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {![$inst swapMaster $master]} {
  error "bad input: swap failed"
}
puts "bad input: clkbuf_0_clk_root is now BUFx2_ASAP7_75t_L"
write_db $::env(BAD_OUTPUT)
