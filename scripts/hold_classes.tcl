proc fail {message} {
  puts "hold_classes: FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  if {[file size $path] == 0} {
    fail "empty file $path"
  }
}

# INPUTS
set odb_file [need HOLD_ODB]
set out_dir [need HOLD_OUT]
set lib_dir [need PLATFORM_DIR]/lib/NLDM
# The database's own constraints unless told otherwise (ORFS writes them beside it).
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
  set sdc_file $::env(HOLD_SDC)
} else {
  set sdc_file [file rootname $odb_file].sdc
}
set spef_file ""
if {[info exists ::env(HOLD_SPEF)]} {
  set spef_file $::env(HOLD_SPEF)
}

# FAST CORNER LIBRARIES
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
    SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib

foreach path [concat $libs [list $odb_file $sdc_file]] {
  need_file $path
}
if {$spef_file ne ""} {
  need_file $spef_file
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
if {[ord::get_db_block] eq "NULL"} {
  fail "$odb_file holds no design"
}
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# NETLIST HELPERS
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  return $net
}

# The one driver of a net: an output pin, or the name of an input port.
proc net_driver {net} {
  set ports [get_ports -quiet -of_objects $net]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      return [list port [get_full_name $port]]
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [list pin $drivers]
}

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_hold_buffer {cell_name} {
  return [regexp {^hold[0-9]+$} $cell_name]
}

proc is_register {ref} {
  return [regexp {^(DFF|SDF)} $ref]
}

proc is_macro {ref} {
  return [string match fakeram* $ref]
}

# CLOCK TREE OF A REGISTER
# From a clock pin up to the clock port: the leaf that drives the pin, and the first clock gate
# above it, if any. Results are kept by net, since many registers share a leaf.
set clock_nets [dict create]
proc clock_source {clock_pin} {
  set net [net_of $clock_pin]
  if {$net eq ""} {
    fail "[get_full_name $clock_pin] has no clock net"
  }
  set key [get_full_name $net]
  if {[dict exists $::clock_nets $key]} {
    return [dict get $::clock_nets $key]
  }
  set leaf ""
  set gate ""
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail "clock net [get_full_name $net] above [get_full_name $clock_pin] has no single driver"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      if {$leaf eq ""} {
        set leaf $object
      }
      set result [list $leaf $gate $object]
      dict set ::clock_nets $key $result
      return $result
    }
    set cell [get_cells -of_objects $object]
    set ref [get_property $cell ref_name]
    if {$leaf eq ""} {
      set leaf [get_full_name $cell]
    }
    if {[string match ICG* $ref]} {
      if {$gate eq ""} {
        set gate [get_full_name $cell]
      }
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(BUF|INV)} $ref]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } else {
      fail "clock of [get_full_name $clock_pin] passes $ref [get_full_name $cell]"
    }
    set net [net_of $input]
    if {$net eq ""} {
      fail "clock input of [get_full_name $cell] is not connected"
    }
  }
  fail "no clock port within 64 levels above [get_full_name $clock_pin]"
}

proc clock_pin_of {cell} {
  set ref [get_property $cell ref_name]
  set name [expr {[is_macro $ref] ? "clk" : "CLK"}]
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $cell] ($ref) has no clock pin $name"
  }
  return $pin
}

# CHAIN OF HOLD BUFFERS
# Back to the first driver that is not a hold buffer, and forward while the only load is one.
proc chain_head {cell} {
  set depth 1
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
  for {set steps 0} {$steps < 1000} {incr steps} {
    set net [net_of $pin]
    if {$net eq ""} {
      fail "hold buffer chain at [get_full_name $pin] is not connected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail "net [get_full_name $net] before [get_full_name $cell] has no single driver"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list $object $depth]
    }
    set upper [get_cells -of_objects $object]
    if {![is_hold_buffer [get_full_name $upper]]} {
      return [list [get_full_name $object] $depth]
    }
    incr depth
    set pin [get_pins -of_objects $upper -filter "lib_pin_name == A"]
  }
  fail "hold buffer chain before [get_full_name $cell] does not end"
}

proc chain_tail_loads {cell} {
  for {set steps 0} {$steps < 1000} {incr steps} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [net_of $output]
    if {$net eq ""} {
      fail "[get_full_name $cell] drives nothing"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] == 0} {
      fail "[get_full_name $cell] has no load"
    }
    if {[llength $ports] > 0 || [llength $loads] != 1} {
      break
    }
    set next [get_cells -of_objects $loads]
    if {![is_hold_buffer [get_full_name $next]]} {
      break
    }
    set cell $next
  }
  return [concat [lmap pin $loads {get_full_name $pin}] [lmap port $ports {get_full_name $port}]]
}

# ENDS OF THE WORST HOLD PATH
proc end_class {pin} {
  set pin_name [get_full_name $pin]
  if {[llength [get_ports -quiet $pin_name]] > 0} {
    return [list output ""]
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[is_macro $ref]} {
    return [list macro $cell]
  }
  if {[is_register $ref] && $lib_pin in {D SI SE}} {
    return [list $lib_pin $cell]
  }
  if {[string match ICG* $ref] && $lib_pin in {ENA SE}} {
    return [list gate_enable $cell]
  }
  fail "endpoint $pin_name ($ref/$lib_pin) is no register, macro, gate or port pin"
}

proc start_class {object} {
  set name [get_full_name $object]
  if {[llength [get_ports -quiet $name]] > 0} {
    return [list input ""]
  }
  set cell [get_cells -of_objects $object]
  set ref [get_property $cell ref_name]
  if {[is_register $ref]} {
    return [list register $cell]
  }
  if {[is_macro $ref]} {
    return [list macro $cell]
  }
  fail "startpoint $name ($ref) is neither a register, a macro nor an input port"
}

proc tree_of {cell} {
  if {$cell eq ""} {
    return [list port - - -]
  }
  lassign [clock_source [clock_pin_of $cell]] leaf gate root
  return [list [expr {$gate eq "" ? "ungated" : "gated"}] $leaf [expr {$gate eq "" ? "-" : $gate}] $root]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# CLASS EVERY HOLD BUFFER
set buffers [get_cells -quiet hold*]
set buffers [lsearch -all -inline -regexp [lmap cell $buffers {get_full_name $cell}] {^hold[0-9]+$}]
if {[llength $buffers] == 0} {
  fail "no hold buffer in $odb_file"
}
file mkdir $out_dir
set tsv [open $out_dir/hold_buffers.tsv w]
puts $tsv [join {buffer master head depth tail_loads reach endpoint end_pin path start start_kind
  launch_clock launch_tree launch_leaf launch_gate capture_clock capture_tree capture_leaf capture_gate
  leaves slack_ps launch_latency_ps capture_latency_ps skew_ps} "\t"]
set classes [dict create]
foreach name $buffers {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lassign [chain_head $cell] head depth
  set tail_loads [chain_tail_loads $cell]

  set path_ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    fail "no constrained hold path through $name"
  }
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  # Read the path end before any other timing query, which frees it.
  set end_pin [get_full_name [$worst pin]]
  set start [get_property $worst startpoint]
  set slack [$worst slack]
  set launch_clock [get_property [get_property $worst startpoint_clock] full_name]
  set capture_clock [get_property [get_property $worst endpoint_clock] full_name]
  set capture_latency [$worst target_clk_delay]
  set source_latency [$worst source_clk_latency]
  lassign [end_class [$worst pin]] end_kind end_cell
  lassign [start_class $start] start_kind start_cell
  set head_cell [lindex [split $head /] 0]
  if {([llength [get_ports -quiet $head]] > 0 || [is_register [get_property [get_cells -quiet $head_cell] ref_name]])
      && $head_cell ne [lindex [split [get_full_name $start] /] 0]} {
    fail "$name: chain starts at $head but its worst hold path at [get_full_name $start]"
  }
  set reach [expr {$end_pin in $tail_loads ? "direct" : "logic"}]
  set path [expr {$end_kind in {SI SE} ? "scan" : "func"}]

  lassign [tree_of $start_cell] launch_tree launch_leaf launch_gate launch_root
  lassign [tree_of $end_cell] capture_tree capture_leaf capture_gate capture_root
  if {$launch_tree eq "port" || $capture_tree eq "port"} {
    set leaves -
  } else {
    set leaves [expr {$launch_leaf eq $capture_leaf ? "same" : "different"}]
  }
  if {$start_kind eq "input"} {
    set launch_latency $source_latency
  } else {
    set launch_latency [sta::time_ui_sta [get_property [clock_pin_of $start_cell] arrival_min_rise]]
  }
  set skew [expr {$start_kind eq "input" || $end_kind eq "output" ? "-" : [ps [expr {$capture_latency - $launch_latency}]]}]

  set row [list $name [get_property $cell ref_name] $head $depth [join $tail_loads ,] $reach $end_pin \
    $end_kind $path [get_full_name $start] $start_kind $launch_clock $launch_tree $launch_leaf $launch_gate \
    $capture_clock $capture_tree $capture_leaf $capture_gate $leaves [ps $slack] [ps $launch_latency] \
    [ps $capture_latency] $skew]
  puts $tsv [join $row "\t"]

  set key [list $end_kind $path $start_kind $launch_tree $capture_tree $leaves]
  dict incr classes $key
}
close $tsv

# SUMMARY
set rows {}
dict for {key count} $classes {
  lappend rows [concat [list $count] $key]
}
set summary [open $out_dir/hold_classes.tsv w]
puts $summary [join {count end_pin path start launch_tree capture_tree leaves} "\t"]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $summary [join $row "\t"]
  puts "HOLD_CLASS [join $row { }]"
}
close $summary
puts "HOLD_TOTAL [llength $buffers] buffers in [dict size $classes] classes, $out_dir/hold_buffers.tsv"
