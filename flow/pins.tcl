set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set scale [expr {[$core dx] / double($dbu) / 190.0}]

proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 111 "no port matches $args"
  }
  return $names
}

proc side_range {side low high} {
  return [format "%s:%.3f-%.3f" $side $low $high]
}

# WEST
# Base levels on the north half, enhancement coefficients on the south half.
set middle_y [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [ports_matching base_*] -region [side_range left [expr {$middle_y + 1.0}] [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names [ports_matching enh_*] -region [side_range left 2.0 [expr {$middle_y - 1.0}]]

# EAST
set_io_pin_constraint -pin_names [ports_matching bs_*] -region [side_range right 2.0 [expr {$die_height - 2.0}]]

# SOUTH
# clk enters at the middle of the edge, the root of its tree. AHB takes x 80 to 140 um of the core,
# with hclk and hresetn among its pins, scan inputs to the west of it and scan outputs to the east.
set middle_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {clk} -region [side_range bottom [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}]]
set_io_pin_constraint -pin_names {rst_n} -region [side_range bottom [expr {$middle_x - 4.0}] [expr {$middle_x - 2.0}]]

set ahb_ports [ports_matching hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq]
set ahb_low [expr {$core_x + 80.0 * $scale}]
set ahb_high [expr {$core_x + 140.0 * $scale}]
set_io_pin_constraint -pin_names $ahb_ports -region [side_range bottom $ahb_low $ahb_high]

set_io_pin_constraint -pin_names [ports_matching scan_en test_mode scan_in*] -region [side_range bottom [expr {$core_x + 10.0 * $scale}] [expr {$ahb_low - 2.0}]]
set_io_pin_constraint -pin_names [ports_matching scan_out*] -region [side_range bottom [expr {$ahb_high + 2.0}] [expr {$die_width - 4.0}]]
