# Writes a copy of a database without the 256x128 context macro, as a bad input for the IR check.
# Environment: IN_ODB, OUT_ODB.
read_db $::env(IN_ODB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 1} {
  puts "remove_macro: expected one fakeram_256x128, found $removed"
  exit 1
}
write_db $::env(OUT_ODB)
