# Clock insertion delay and skew among the port registers at TT, against the aims of the
# specification (Implementation plan, Clock tree): 300 ps of insertion and 30 ps of skew on clk.
# Reads the TT views of the cells in use, the database, its extracted parasitics and the func
# constraints. Derates are taken off, so the figures are nominal TT. A port register is one that
# a clk data port reaches or that drives a clk output port with no register between.
# Environment: CLOCK_ODB, CLOCK_SPEF (a SPEF file; none: placement estimates; global_route: the
# estimates of a globally routed database), CLOCK_SDC, PLATFORM_DIR.
# Exits 1 when a file is missing or no port register is found; an aim missed is reported, not failed.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tt: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb [need CLOCK_ODB]
set spef [need CLOCK_SPEF]
set sdc [need CLOCK_SDC]
set lib_dir [need PLATFORM_DIR]/lib/NLDM
set files [list $odb $sdc]
if {$spef ne "none" && $spef ne "global_route"} {
  lappend files $spef
}
foreach path $files {
  if {![file exists $path]} {
    puts "clock_tt: FAIL: no file $path"
    exit 1
  }
}

set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
if {$spef eq "none"} {
  # Before routing: placement estimates, with the platform's layer values and the clock wires
  # on M5 as the tree step assumed. Without the layer values the clock wires count no load.
  source [need PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "CLOCK parasitics: placement estimates"
} elseif {$spef eq "global_route"} {
  # After global routing: the routes that the database keeps, with the platform's layer values.
  source [need PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -global_routing
  puts "CLOCK parasitics: global-route estimates"
} else {
  read_spef $spef
  puts "CLOCK parasitics: $spef"
}
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
report_worst_slack -max

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "name == CLK"]
}

proc port_register_pins {inputs outputs} {
  set found [dict create]
  foreach port [get_ports $inputs] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set clock_pin [register_clock_pin [get_property $path_end endpoint]]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports $outputs] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
      set start [get_property $path_end startpoint]
      if {[get_full_name $start] eq [get_full_name $port]} {
        continue
      }
      set clock_pin [register_clock_pin $start]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

proc report_clock_set {clock inputs outputs insertion_aim skew_aim} {
  set pins [port_register_pins $inputs $outputs]
  if {[llength $pins] == 0} {
    puts "clock_tt: FAIL: no port register found on $clock"
    exit 1
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "clock_tt: FAIL: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "CLOCK %s port registers %d" $clock [llength $arrivals]]
  puts [format "CLOCK %s insertion mean %.1f ps, min %.1f ps (%s), max %.1f ps (%s)" $clock $mean \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
  if {$insertion_aim ne ""} {
    puts [format "CLOCK %s insertion max %.1f ps against the aim of %d ps: %s" $clock [lindex $latest 0] \
      $insertion_aim [expr {[lindex $latest 0] <= $insertion_aim ? "meets" : "misses"}]]
    puts [format "CLOCK %s skew %.1f ps against the aim of %d ps: %s" $clock $skew $skew_aim \
      [expr {$skew <= $skew_aim ? "meets" : "misses"}]]
  } else {
    puts [format "CLOCK %s skew %.1f ps (no aim)" $clock $skew]
  }
}

report_clock_set clk \
  {base_valid base_data[*] base_sid[*] base_init base_last enh_valid enh_data[*] enh_last bs_ready} \
  {base_ready enh_ready bs_valid bs_data[*] bs_last} 300 30
report_clock_set hclk \
  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} \
  {hreadyout hresp hrdata[*] irq} "" ""
