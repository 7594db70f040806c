proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "path_compare: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "path_compare: FAIL: $message"
  exit 1
}

# INPUTS
set odb [need COMPARE_ODB]
set spef [need COMPARE_SPEF]
set from [need COMPARE_FROM]
set to [need COMPARE_TO]
set out [need COMPARE_OUT]
set lib_dir [need PLATFORM_DIR]/lib/NLDM
set sdcs {constraints/src_top_func.sdc constraints/src_top_ports.sdc}
set libs [concat \
  [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] \
  [glob -nocomplain $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
if {[llength $libs] < 8} {
  fail "SS Liberty files missing under $lib_dir"
}
foreach path [concat $libs $sdcs [list $odb $spef]] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
file mkdir $out

# TIMING AT SS
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

sta::redirect_file_begin $out/path.rpt
report_checks -path_delay max -from [get_ports $from] -to [get_pins $to] \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3
sta::redirect_file_end
sta::redirect_file_begin $out/path.json
report_checks -path_delay max -from [get_ports $from] -to [get_pins $to] -format json
sta::redirect_file_end

# Path ends lapse at the next search, so this one is found after the reports.
set ends [sta::find_timing_paths -from [get_ports $from] -to [get_pins $to] -path_delay max]
if {[llength $ends] != 1} {
  fail "no path from $from to $to"
}
set end [lindex $ends 0]
set slack [sta::time_sta_ui [$end slack]]
set pins {}
foreach path [list [$end path] [$end target_clk_path]] {
  foreach pin [$path pins] {
    lappend pins [get_full_name $pin]
  }
}
set capture_pin [get_full_name [lindex [[$end target_clk_path] pins] 0]]

set summary [open $out/summary.tsv w]
puts $summary "start\t$from"
puts $summary "spef\t[file normalize $spef]"
puts $summary "slack_ps\t[format %.3f $slack]"
puts $summary "mean_clk_arrival_ps\t[format %.3f [mean_clock_arrival clk]]"

# SPARE CLUSTERS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_cells {}
set cluster_sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend spare_cells [list [$inst getName] $x $y]
  if {[dict exists $cluster_sums $cluster]} {
    lassign [dict get $cluster_sums $cluster] count sum_x sum_y
  } else {
    lassign {0 0.0 0.0} count sum_x sum_y
  }
  dict set cluster_sums $cluster [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set clusters {}
dict for {cluster sums} $cluster_sums {
  lassign $sums count sum_x sum_y
  lappend clusters [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts $summary "spare_cells\t[llength $spare_cells]"

# Distances are x plus y, as the spare check measures them.
proc nearest {items x y} {
  set best {- -1}
  foreach item $items {
    lassign $item name item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {[lindex $best 1] < 0 || $distance < [lindex $best 1]} {
      set best [list $name [format %.3f $distance]]
    }
  }
  return $best
}

# PLACES OF THE PATH'S CELLS
proc pin_instance {pin} {
  if {[regexp {^(.*)/[^/]+$} $pin -> inst]} {
    return $inst
  }
  return ""
}

set places [open $out/places.tsv w]
puts $places "instance\tmaster\tx_um\ty_um\tnearest_cluster\tcluster_um\tnearest_spare\tspare_um"
set seen {}
foreach pin $pins {
  set name [pin_instance $pin]
  if {$name eq "" || [dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL"} {
    fail "instance $name of the path is not in the database"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $places [join [list $name [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] \
    {*}[nearest $clusters $x $y] {*}[nearest $spare_cells $x $y]] "\t"]
}
close $places

# LAUNCH REFERENCE
# The port file takes each input's delay from the register nearest the mean clock arrival, which
# the SDC helper keeps in its own array.
set reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference [string range $key 4 end]
}
if {$reference eq ""} {
  fail "the port file chose no reference register for clk"
}
puts $summary "reference_pin\t$reference"
puts $summary "reference_late_ps\t[format %.3f [get_property [get_pins $reference] arrival_max_rise]]"
puts $summary "reference_early_ps\t[format %.3f [get_property [get_pins $reference] arrival_min_rise]]"

# REGISTER GROUPS
# Each register's clock net is followed up through the tree's buffers to a clock gate or a port.
set net_roots [dict create]
proc net_root {net} {
  global net_roots
  set name [$net getName]
  if {[dict exists $net_roots $name]} {
    return [dict get $net_roots $name]
  }
  set root ungated
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root gated
    } else {
      set root unknown
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set root [net_root [$iterm getNet]]
          break
        }
      }
    }
  }
  dict set net_roots $name $root
  return $root
}

set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] {sta::get_name $clock}]} {
    continue
  }
  set group [net_root [$iterm getNet]]
  if {[string match spare_* [$inst getName]]} {
    set group spare
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach key [list $group all] {
    if {![dict exists $groups $key]} {
      dict set groups $key {0 0.0 0.0}
    }
    lassign [dict get $groups $key] count sum_late sum_middle
    dict set groups $key [list [incr count] [expr {$sum_late + $late}] \
      [expr {$sum_middle + ($late + $early) / 2.0}]]
  }
}
if {![dict exists $groups all]} {
  fail "no clk register found"
}
dict for {group sums} $groups {
  lassign $sums count sum_late sum_middle
  puts $summary "registers_${group}\t$count"
  puts $summary "mean_late_${group}_ps\t[format %.3f [expr {$sum_late / $count}]]"
  puts $summary "mean_middle_${group}_ps\t[format %.3f [expr {$sum_middle / $count}]]"
}

# CAPTURE LEAF
# The last three buffers above the capture flop. Each one's sinks are the clock pins below it
# through further buffers, spare flops counted apart.
proc subtree_sinks {net} {
  set sinks 0
  set spares 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [subtree_sinks [$output getNet]] more more_spares
          incr sinks $more
          incr spares $more_spares
        }
      }
    } else {
      incr sinks
      if {[string match spare_* [$inst getName]]} {
        incr spares
      }
    }
  }
  return [list $sinks $spares]
}

puts $summary "clock_level\tbuffer\tx_um\ty_um\tloads\tsinks\tspare_sinks"
set level 0
set net [[sta::sta_to_db_pin [get_pins $capture_pin]] getNet]
while {$level < 3 && [$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set box [$driver getBBox]
  puts $summary [join [list clock_level_$level [$driver getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $loads {*}[subtree_sinks $net]] "\t"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  incr level
}
close $summary
puts "path_compare: wrote $out"
