# OUTLINE
# The die is OUTLINE_DIE_RATIO wide for each unit of height, with CORE_MARGIN between die and
# core on every side, and the core holds the cells and macros of the scan-swapped netlist at
# OUTLINE_UTILIZATION percent. Both areas are computed here, ahead of initialize_floorplan, so
# that the outline follows the netlist rather than a core aspect ratio plus margins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set ratio $::env(OUTLINE_DIE_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {$cell_area * 100.0 / $::env(OUTLINE_UTILIZATION)}]

# Die height h solves (ratio * h - 2 * margin) * (h - 2 * margin) = core_target.
set b [expr {2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# The core starts on the placement grid (site width, row height) and spans whole rows and sites;
# the die adds the same margin on the far sides.
set site_width 0.054
set row_height 0.27
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set rows [expr {round(($die_height - 2.0 * $core_y0) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_y0}]
set sites [expr {round(($ratio * $die_height - 2.0 * $core_x0) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_x0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 \
  [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
utl::info FLW 130 [format "outline: cells and macros %.1f um2, core %.3f x %.3f um (%.2f%%),\
  die %.3f x %.3f um = %.1f um2, ratio %.4f" $cell_area $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
