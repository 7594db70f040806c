read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DATA) w]

proc microns {box} {
  global dbu
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {double($value) / $dbu}]]
  }
  return [join $values]
}

# DIE AND PINS
puts $out "die [microns [$block getDieArea]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  puts $out "pin [$bterm getName] [$bterm getIoType] [microns [$bterm getBBox]]"
}

# INSTANCES
# Fill, decap, tap and end cells carry no logic and are left out.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} { continue }
  puts $out "inst [$inst getId] [$inst getName] [$master getName] $type [microns [$inst getBBox]]"
  incr count
}

# NETS
# Clock nets are left out, so a cell is never tied to a unit through its clock pin.
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set ids {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
    lappend ids [[$iterm getInst] getId]
  }
  if {$clock || [llength $ids] < 2} { continue }
  puts $out "net [join $ids]"
  incr written
}

close $out
puts "unit_picture: $count instances and $written nets written to $::env(PICTURE_DATA)"
