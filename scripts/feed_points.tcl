# Prints the [power] sources of signoff/src_top.toml: one point for each rail every 30 um in x
# and y, on the M7 strap of that rail nearest to each grid position.
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 30.0

puts "\[power\]"
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $straps]} {
    error "no M7 strap on $name"
  }

  set points {}
  for {set x [expr {[$core xMin] / double($dbu) + $pitch / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    set nearest [lindex [lsort -real -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $straps] 0]
    for {set y [expr {[$core yMin] / double($dbu) + $pitch / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M7", %.3f, %.3f]} $nearest $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
