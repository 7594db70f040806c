read_db $::env(IN_ODB)
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  puts "cut_hold_buffer: no hold buffer in $::env(IN_ODB)"
  exit 1
}
foreach load [[[$cut getFirstOutput] getNet] getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
  }
}
puts "cut_hold_buffer: [$cut getName] drives nothing"
write_db $::env(OUT_ODB)
