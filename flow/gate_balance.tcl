# GATED SUBTREES
# The tree builder hangs the clock gates on a tree of their own and builds each gate's subtree
# after it, so a gate's registers can be clocked well before or after those of the register tree.
# In the first tree of the gated netlist (run power_2) their mean arrival lay from 29 ps before to
# 46 ps after the ungated registers' mean. Here each gate whose registers lead that mean by more
# than gate_early_ps gets a delay buffer in front of its clock pin, up to gate_delay_limit, and a
# gate whose registers trail it by more than gate_late_ps takes its clock from one level higher
# in its tree. Arrivals are placement estimates at the flow's slow corner.
set gate_early_ps 10.0
set gate_late_ps 20.0
set gate_delay_limit 3
set gate_delay_cell BUFx2_ASAP7_75t_L

proc gate_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Mean arrival of the ungated clk registers, and of the registers behind each gate.
proc gate_arrivals {} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set gate_sum [dict create]
  set gate_count [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} [get_full_name $cell]]]
    set net [[$inst findITerm CLK] getNet]
    set driver [gate_driver $net]
    set gate ""
    while {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gate eq ""} {
          set gate [$driver getName]
        }
        set net [[$driver findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
      set driver [gate_driver $net]
    }
    if {[$net getName] ne "clk" || [string match spare_* [$inst getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    } else {
      dict incr gate_count $gate
      if {![dict exists $gate_sum $gate]} {
        dict set gate_sum $gate 0.0
      }
      dict set gate_sum $gate [expr {[dict get $gate_sum $gate] + $arrival}]
    }
  }
  if {$count == 0} {
    utl::error FLW 161 "Gate balance: no ungated clk register found"
  }
  set leads [dict create]
  dict for {gate total} $gate_sum {
    dict set leads $gate [expr {$sum / $count - $total / [dict get $gate_count $gate]}]
  }
  return [list [expr {$sum / $count}] $leads $gate_count]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $gate_delay_cell]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [gate_arrivals] mean leads
puts [format "Gate balance: ungated clk registers at %.1f ps, %d gates" $mean [dict size $leads]]

# Register tree first. When the gated registers as a whole trail the ungated ones by more than
# gate_lag_ps, the register tree's root takes a tree buffer of delay, one a round, rather than
# many gates moving up: in run spare_1 the register tree came 19 ps earlier than in release 1.4,
# 87 gates moved up and loaded their upper nets, and gated groups ended up to 79 ps late. The
# aim is the middle of the window that the gates are held to, 20 ps behind to 10 ps ahead.
set gate_lag_ps [expr {($gate_late_ps - $gate_early_ps) / 2.0}]
set root_delay_limit 3
set root_delay_cell $::env(CTS_BUF_LIST)
set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} {
  utl::error FLW 163 "Gate balance: the register tree's root net clk_regs is missing"
}
for {set round 1} {$round <= $root_delay_limit} {incr round} {
  lassign [gate_arrivals] mean leads counts
  set weighted 0.0
  set gated 0
  dict for {gate lead} $leads {
    set weighted [expr {$weighted + $lead * [dict get $counts $gate]}]
    incr gated [dict get $counts $gate]
  }
  set lag [expr {-$weighted / $gated}]
  puts [format "Gate balance: gated registers trail the ungated mean by %.1f ps" $lag]
  if {$lag <= $gate_lag_ps} {
    break
  }
  set root_driver [gate_driver $root_net]
  set root_input [$root_driver findITerm A]
  set upstream [$root_input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_cell] clk_regs_delay_$round]
  set delayed [odb::dbNet_create $block clk_regs_delay_${round}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $delayed
  $root_input disconnect
  $root_input connect $delayed
  lassign [$root_input getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
lassign [gate_arrivals] mean leads

# Late gates next: their clock pin moves to the input net of the buffer that drives it. A move
# is kept only where the gate's registers then trail less, because an upper net that takes many
# gates slows down: in run spare_1 one such net took 66 pins and a 214 ps edge.
set moves [dict create]
dict for {gate lead} $leads {
  if {$lead >= -$gate_late_ps} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set lower [$clock_pin getNet]
  set driver [gate_driver $lower]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  dict set moves $gate [list $lower $lead]
  puts [format "Gate balance: %s trails by %.1f ps, clock taken above %s" $gate [expr {-$lead}] [$driver getName]]
}
if {[dict size $moves]} {
  estimate_parasitics -placement
  lassign [gate_arrivals] mean leads
  set undone 0
  dict for {gate move} $moves {
    lassign $move lower lead
    if {[dict get $leads $gate] < $lead} {
      set clock_pin [[$block findInst $gate] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $lower
      incr undone
    }
  }
  puts "Gate balance: [dict size $moves] gates moved up, $undone moved back"
}

# Early gates: one delay buffer a round in front of the clock pin.
for {set round 1} {$round <= $gate_delay_limit} {incr round} {
  estimate_parasitics -placement
  lassign [gate_arrivals] mean leads
  set added 0
  dict for {gate lead} $leads {
    if {$lead <= $gate_early_ps} {
      continue
    }
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set name "[$inst getName]_delay_$round"
    set buffer [odb::dbInst_create $block $delay_master [string map {"\\" "" "[" "_" "]" "_" "." "_"} $name]]
    set delayed [odb::dbNet_create $block "[$buffer getName]_net"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Gate balance: round $round, $added delay buffers"
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
lassign [gate_arrivals] mean leads
set spread [lsort -real [dict values $leads]]
puts [format "Gate balance: gates' registers from %.1f ps after to %.1f ps before the ungated mean (%.1f ps)" \
  [expr {-[lindex $spread 0]}] [lindex $spread end] $mean]
global_connect
