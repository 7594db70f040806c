# Spare-cell clusters for metal-only fixes, placed after global placement and before detailed
# placement, which legalizes them among the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LIBRARY CELLS
# Each spare function is matched by its Liberty function over every input combination, among the
# LVT cells that the flow may use. Inputs are taken in the order of their names. The delay cells
# are the smallest usable buffer, which is what the hold repair inserts.
set spare_functions {
  nand2 {!($A && $B)}
  nor2  {!($A || $B)}
  aoi22 {!(($A1 && $A2) || ($B1 && $B2))}
  oai22 {!(($A1 || $A2) && ($B1 || $B2))}
  xnor2 {$A == $B}
  inv   {!$A}
  buf   {$A}
  dly   {$A}
  tielo {0}
}
# Drive strengths that the cluster fixes by name; the other functions take the smallest cell.
set spare_drives {inv x2 buf x4}
set spare_counts {sdff 2 nand2 4 nor2 4 aoi22 2 oai22 2 xnor2 2 inv 6 buf 2 dly 2 tielo 1}

proc liberty_to_tcl {function} {
  return [string map {! ! * " && " + " || "} [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$\1}]]
}

proc cell_matches {cell expected} {
  set inputs {}
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    switch [sta::liberty_port_direction $port] {
      input { lappend inputs [$port bus_name] }
      output { lappend outputs [$port function] }
    }
  }
  $iterator finish
  set inputs [lsort $inputs]
  set wanted [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9]*} $expected]]
  if {[llength $outputs] != 1 || $inputs ne $wanted || [lindex $outputs 0] eq ""} {
    return 0
  }
  set function [liberty_to_tcl [lindex $outputs 0]]
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach name $inputs {
      set $name [expr {($row >> $bit) & 1}]
      incr bit
    }
    if {[expr "($function) ? 1 : 0"] != [expr "($expected) ? 1 : 0"]} {
      return 0
    }
  }
  return 1
}

proc usable {name} {
  if {![string match *_ASAP7_75t_L $name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set spare_masters [dict create]
foreach {function expected} $spare_functions {
  set best ""
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![usable $name]} {
      continue
    }
    if {[dict exists $spare_drives $function] && ![string match *[dict get $spare_drives $function]_ASAP7* $name]} {
      continue
    }
    if {![cell_matches $cell $expected]} {
      continue
    }
    set area [get_property $cell area]
    if {$best eq "" || $area < $best_area || ($area == $best_area && $name < $best)} {
      set best $name
      set best_area $area
    }
  }
  if {$best eq ""} {
    utl::error FLW 170 "no usable LVT cell has the function of a spare $function"
  }
  dict set spare_masters $function $best
}

# The spare flops take the master of the chained flops, so that a used spare can join a chain.
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt]
set chain_masters {}
foreach line [split [read $chain_file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4} {
    set flop [$block findInst [lindex $fields 3]]
    if {$flop eq "NULL"} {
      utl::error FLW 171 "chained flop [lindex $fields 3] is not in the design"
    }
    lappend chain_masters [[$flop getMaster] getName]
  }
}
close $chain_file
set chain_masters [lsort -unique $chain_masters]
if {[llength $chain_masters] != 1} {
  utl::error FLW 172 "the chains hold [llength $chain_masters] flop masters: $chain_masters"
}
dict set spare_masters sdff [lindex $chain_masters 0]
puts "Spare masters: $spare_masters"

# CLUSTER BOX
# A cluster is three rows of cells side by side, which detailed placement then legalizes.
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
dict for {function count} $spare_counts {
  set master [$db findMaster [dict get $spare_masters $function]]
  if {$master eq "NULL"} {
    utl::error FLW 173 "no LEF master for [dict get $spare_masters $function]"
  }
  incr cluster_width [expr {$count * [$master getWidth]}]
}
set cluster_width [expr {($cluster_width / 3 / $site_width + 4) * $site_width}]
set cluster_height [expr {3 * $row_height}]

# FREE PLACES
# A point moves to the nearest place where the cluster box lies on rows, clear of every macro,
# halo and placement blockage.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The hook runs inside a procedure, so the procedures below read the geometry from one global.
set ::spare_geometry [dict create keepouts $keepouts core_x_min [$core xMin] core_y_min [$core yMin] \
  core_x_max [$core xMax] core_y_max [$core yMax] row_origin $row_origin row_height $row_height \
  site_width $site_width cluster_width $cluster_width cluster_height $cluster_height]

proc box_is_free {x y} {
  dict with ::spare_geometry {}
  set x_max [expr {$x + $cluster_width}]
  set y_max [expr {$y + $cluster_height}]
  if {$x < $core_x_min || $y < $core_y_min || $x_max > $core_x_max || $y_max > $core_y_max} {
    return 0
  }
  foreach box $keepouts {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x < $box_x_max && $box_x_min < $x_max && $y < $box_y_max && $box_y_min < $y_max} {
      return 0
    }
  }
  return 1
}

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction < 0 ? floor($steps) : ($direction > 0 ? ceil($steps) : round($steps))}]
  return [expr {$origin + int($steps) * $step}]
}

# Candidates are the snapped point itself and the places just beyond each side of every keep-out.
proc nearest_free {x y} {
  dict with ::spare_geometry {}
  set origin_x [snap [expr {$x - $cluster_width / 2}] $core_x_min $site_width 0]
  set origin_y [snap [expr {$y - $cluster_height / 2}] $row_origin $row_height 0]
  set candidates [list $origin_x $origin_y]
  foreach box $keepouts {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    set west [snap [expr {$box_x_min - $cluster_width}] $core_x_min $site_width -1]
    set east [snap $box_x_max $core_x_min $site_width 1]
    set south [snap [expr {$box_y_min - $cluster_height}] $row_origin $row_height -1]
    set north [snap $box_y_max $row_origin $row_height 1]
    lappend candidates $west $origin_y $east $origin_y $origin_x $south $origin_x $north \
      $west $south $west $north $east $south $east $north
  }
  set best ""
  foreach {try_x try_y} $candidates {
    set try_x [expr {min(max($try_x, $core_x_min), [snap [expr {$core_x_max - $cluster_width}] $core_x_min $site_width -1])}]
    set try_y [expr {min(max($try_y, $row_origin), [snap [expr {$core_y_max - $cluster_height}] $row_origin $row_height -1])}]
    if {![box_is_free $try_x $try_y]} {
      continue
    }
    set distance [expr {abs($try_x - $origin_x) + abs($try_y - $origin_y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $try_x $try_y $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 174 "no free place for a spare cluster near ($x, $y) in database units"
  }
  return [lrange $best 0 1]
}

# CLUSTER POINTS
# One cluster in each cell of a grid of about 30 um over the core, and two at the cell centroid
# of each control unit, where functional fixes are likeliest.
set columns [expr {max(1, round([$core dx] / double($dbu) / 30.0))}]
set grid_rows [expr {max(1, round([$core dy] / double($dbu) / 30.0))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($grid_rows))}]
    lappend points g$column$row clk $x $y
  }
}
foreach {unit id clock} {u_ahb ahb hclk u_seq seq clk u_packer packer clk u_ctx_store ctx clk} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] inst_x inst_y
      set sum_x [expr {$sum_x + $inst_x}]
      set sum_y [expr {$sum_y + $inst_y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 175 "unit $unit has no cells"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  lappend points ${id}0 $clock [expr {$x - $cluster_width / 2 - 2 * $site_width}] $y
  lappend points ${id}1 $clock [expr {$x + $cluster_width / 2 + 2 * $site_width}] $y
}

# CLUSTERS
# Every data input is on the cluster's TIELO net and every output is left open. The flops are on
# their unit's clock port from the start, so that the tree builder gives them ungated leaves;
# every other spare, and the tie net, is dont_touch so that no repair or swap changes it.
set clock_nets [dict create]
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 176 "clock port $clock has no net"
  }
  dict set clock_nets $clock [$port getNet]
}
set spare_count 0
set spare_area 0
foreach {cluster clock x y} $points {
  lassign [nearest_free $x $y] origin_x origin_y
  set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
  $tie_net setSigType SIGNAL
  set cells {}
  dict for {function count} $spare_counts {
    set master [$db findMaster [dict get $spare_masters $function]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_$index]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        if {$function eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$function eq "sdff" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }

  # A placed cluster keeps the next ones off its box.
  dict lappend ::spare_geometry keepouts [list [expr {$origin_x - 2 * $site_width}] $origin_y \
    [expr {$origin_x + $cluster_width + 2 * $site_width}] [expr {$origin_y + $cluster_height}]]

  set column_x $origin_x
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$column_x + $width > $origin_x + $cluster_width} {
      incr row
      set column_x $origin_x
    }
    $inst setLocation $column_x [expr {$origin_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr column_x $width
  }
  puts [format "Spare cluster %-8s %2d cells at (%.3f, %.3f), moved %.3f um from its point" $cluster \
    [llength $cells] [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
    [expr {(abs($origin_x + $cluster_width / 2 - $x) + abs($origin_y + $cluster_height / 2 - $y)) / double($dbu)}]]
}

# DONT TOUCH
# Supplies first: global_connect skips an instance that is already dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      utl::error FLW 178 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
  if {![string match spare_*_sdff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 177 [format "%d spare clusters, %d cells, %.2f um2" [expr {[llength $points] / 4}] $spare_count \
  [expr {$spare_area / double($dbu) / $dbu}]]
