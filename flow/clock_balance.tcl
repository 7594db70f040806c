# LATE TREE BRANCHES
# The tree builder divides the die evenly, so where registers crowd, one buffer of the register
# tree's last level drives more leaf buffers over longer wires, and its leaves come late. In run
# closure_4 the enhancement skid's registers in the south-west corner hung on two such buffers
# (13 and 19 leaves, against a median of 10), and at TT they were clocked 34 ps after the
# earliest port registers in the east, over the plan's aim of 30 ps.
# Here the clock arrivals of the port registers (those that a clk data port reaches, or that
# drive a clk output port with no register between) are estimated from placement with the
# tree's wire setting, at the flow's slow corner. A last-level buffer under which a port register
# arrives more than clock_late_ps after the port registers' mean gets a twin on the same input.
# The 8 ps are about half the latest port register's lead over the mean in closure_4's tree at
# that corner (14 ps), so that the latest branches are taken and the bulk is left. Its leaves split
# between the two across the wider side of their spread, and each buffer moves to the middle of
# its own leaves. Detailed placement legalizes both later in this step.
set clock_late_ps 8.0
set clock_port_inputs {base_valid base_data[*] base_sid[*] base_init base_last enh_valid enh_data[*] enh_last bs_ready}
set clock_port_outputs {base_ready enh_ready bs_valid bs_data[*] bs_last}

proc balance_register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "name == CLK"]
}

proc balance_port_register_pins {inputs outputs} {
  set found [dict create]
  foreach port [get_ports $inputs] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set clock_pin [balance_register_clock_pin [get_property $path_end endpoint]]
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
      set clock_pin [balance_register_clock_pin $start]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

proc balance_driver {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc balance_place_at_middle {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

proc balance_split {block inst} {
  set loads {}
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend loads [list $x $y $load]
    }
  }
  set xs [lmap entry $loads {lindex $entry 0}]
  set ys [lmap entry $loads {lindex $entry 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  set out_net [[$inst getFirstOutput] getNet]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$out_net getName]_twin"]
  $twin_net setSigType CLOCK
  if {[$out_net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$out_net getNonDefaultRule]
  }
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set kept {}
  set moved {}
  foreach entry $loads {
    set load [lindex $entry 2]
    if {[llength $kept] < $half} {
      lappend kept $load
    } else {
      $load disconnect
      $load connect $twin_net
      lappend moved $load
    }
  }
  balance_place_at_middle $inst $kept
  balance_place_at_middle $twin $moved
  puts "Clock balance: [$inst getName] keeps [llength $kept] leaves, [$twin getName] takes [llength $moved]"
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_pins [balance_port_register_pins $clock_port_inputs $clock_port_outputs]
if {[llength $port_pins] == 0} {
  utl::error FLW 160 "Clock balance: no port register found"
}
set arrivals [dict create]
set sum 0.0
foreach pin $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [dict size $arrivals]}]
set clock_pin_names [dict create]

# SRAM clock pins hang on register leaves by now (post_cts.tcl), and every SRAM input has 50 ps
# of hold time. A late SRAM clock pin marks its branch as a late port register does. In release
# 1.4 the context macro and u_bank_2.u_mem_2 hung on leaves about 50 and 90 um from their
# last-level buffer, came 35 and 40 ps after the mean register at FF, and took 1,529 hold
# buffers.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set arrivals $name [get_property $pin arrival_max_rise]
  dict set clock_pin_names $name clk
}

set late_buffers [dict create]
dict for {name arrival} $arrivals {
  if {$arrival <= $mean + $clock_late_ps} {
    continue
  }
  set pin_name [expr {[dict exists $clock_pin_names $name] ? "clk" : "CLK"}]
  set leaf [balance_driver [string map {"[" "\\[" "]" "\\]"} $name] $pin_name]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  set parent [[[$leaf findITerm A] getNet] getITerms]
  foreach term $parent {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
      set buffer_name [$buffer getName]
      if {![dict exists $late_buffers $buffer_name] || [dict get $late_buffers $buffer_name] < $arrival} {
        dict set late_buffers $buffer_name $arrival
      }
    }
  }
}
puts [format "Clock balance: %d port registers, mean arrival %.1f ps, %d SRAM clock pins, %d late last-level buffers" \
  [llength $port_pins] $mean [dict size $clock_pin_names] [dict size $late_buffers]]
dict for {name latest} $late_buffers {
  set buffer [$block findInst $name]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  puts [format "Clock balance: %s, latest port register at %.1f ps" $name $latest]
  balance_split $block $buffer
}
global_connect
