set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Region bounds follow the plan's 190 um core and scale with the core that synthesis gives.
set scale [expr {$core_width / 190.0}]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The macro pins are on M4, so the macro's origin must sit on a row and also put its pins on the
# M4 tracks. Rows step 0.27 um and tracks 0.048 um, so the search goes down at most eight rows.
proc aligned_row_y {inst y} {
  global core_y row_height dbu
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set pin [lindex [[[$inst getMaster] findMTerm {addr_in[0]}] getMPins] 0]
  set pin_box [lindex [$pin getGeometry] 0]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {int(floor($y / $row_height + 1e-6))}]
  for {set step 0} {$step < 8} {incr step} {
    set origin [expr {round(($core_y + ($row - $step) * $row_height) * $dbu)}]
    if {($origin + $pin_centre - $track_origin) % $track_step == 0} {
      return [expr {double($origin) / $dbu}]
    }
  }
  utl::error FLW 104 "no row near $y um puts [$inst getName] pins on the M4 tracks"
}

proc place_on_grid {inst x y orientation} {
  global core_x site_width
  set x [expr {$core_x + [snap_down $x $site_width]}]
  set y [aligned_row_y $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# BANK COLUMNS
# Three columns between x 12 and 100 um, each a stack of three macros in MY so that the pins
# face east into the column's channel. Gaps of 8 rows keep each macro's pins on the M4 tracks.
set bank_master fakeram7_128x64
set bank_width [expr {[[[find_macro $bank_master {^u_bank_0[./]u_mem_0[./]u_macro$}] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[find_macro $bank_master {^u_bank_0[./]u_mem_0[./]u_macro$}] getMaster] getHeight] / double($dbu)}]
set stack_gap [expr {8 * $row_height}]
set stack_height [expr {3 * $bank_height + 2 * $stack_gap}]
set stack_y [snap_down [expr {($core_height - $stack_height) / 2.0}] $row_height]
set bank_region_x 12.0
set column_pitch [expr {(100.0 - 12.0) * $scale / 3.0}]

if {$stack_y < 0 || $column_pitch < $bank_width + 8.0} {
  utl::error FLW 102 "core of $core_width x $core_height um is too small for the bank columns"
}

for {set bank 0} {$bank < 3} {incr bank} {
  set column_x [expr {$bank_region_x * $scale + $bank * $column_pitch}]
  for {set mem 0} {$mem < 3} {incr mem} {
    set inst [find_macro $bank_master "^u_bank_${bank}\[./\]u_mem_${mem}\[./\]u_macro\$"]
    set y [expr {$stack_y + $mem * ($bank_height + $stack_gap)}]
    place_on_grid $inst $column_x $y MY
  }
}

# CONTEXT MACRO
# Against the north core edge at the start of the engine region, pins facing west to the engines
# and lanes. It ends less than a row below the edge, so no short row is left above it.
set context [find_macro fakeram_256x128 {^u_ctx_store[./]u_mem[./]u_macro$}]
set context_height [expr {[[$context getMaster] getHeight] / double($dbu)}]
set context_x [expr {130.0 * $scale}]
set context_y [snap_down [expr {$core_height - $context_height}] $row_height]
place_on_grid $context $context_x $context_y R0

# HALOS
# Hard placement blockages over each macro and its halo keep global placement out; tapcell cuts
# the rows there with the same halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    utl::info FLW 103 "[$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
  }
}
