# Bad input for the Vt share check: a copy of a database with every RVT standard cell swapped to its SLVT
# twin, which puts the SLVT share far over 25%. Written for scripts/check_bad_inputs. Do-not-touch cells (the spares and
# revision ties) keep their masters, since the database refuses to swap them.
read_db $::env(BAD_SOURCE)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "bad input: $swapped cells swapped to SLVT"
write_db $::env(BAD_OUTPUT)
