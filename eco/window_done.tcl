# FUNCTIONAL ECO ON RELEASE 1.2
# Reads 5_0_start.odb (release 1.2's final database) and the cone edits from eco/cones.py
# (ECO_CONES), and writes 5_1_grt.odb with the patch placed and globally routed, for the flow's
# detailed route. Start cells keep their places and masters; only new cells move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)

proc eco_error {message} {
  utl::error FLW 171 "ECO: $message"
}

# START STATE
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO start: [dict size $start_cells] cells without fill"

remove_fillers
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# NETS
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The net that a cone input is taken from: a start flop's output, an input port's buffer
# output, or a net of the patch.
proc resolve {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      return [new_net [lindex $reference 1]]
    }
    flop {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        eco_error "no start flop [lindex $reference 1]"
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        eco_error "start flop [lindex $reference 1] has no net on [lindex $reference 2]"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        eco_error "no port [lindex $reference 1]"
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        eco_error "input [lindex $reference 1] does not feed a single port buffer"
      }
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  eco_error "unread reference $reference"
}

# CELLS
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_error "cell $name exists in the start database"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

# New registers are the scan flops of their drive strength, as in the flow's scan swap.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name q_net
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
    eco_error "register $name is a $master_name"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {[$block findInst $name] ne "NULL"} {
    eco_error "register $name exists in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm QN] connect [new_net $q_net]
  lappend new_flops $inst
  lappend new_cells $inst
}

foreach entry $eco_connections {
  lassign $entry name pin
  set net [resolve [lrange $entry 2 end]]
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}

# POINTS
# A register point's D pin and an output point's port buffer are moved to the patch's net; what
# drove them before is swept below once it drives nothing.
set freed {}
foreach entry $eco_register_points {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed $old
    touch $old
  }
  set net [resolve [lrange $entry 1 end]]
  $iterm connect $net
  touch $net
}
foreach entry $eco_output_points {
  set bterm [$block findBTerm [lindex $entry 0]]
  set driver [[$bterm getNet] getITerms]
  if {[llength $driver] != 1 || ![string match BUF* [[[[lindex $driver 0] getInst] getMaster] getName]]} {
    eco_error "output [lindex $entry 0] is not driven by a single port buffer"
  }
  set iterm [[[lindex $driver 0] getInst] findITerm A]
  set old [$iterm getNet]
  $iterm disconnect
  lappend freed $old
  touch $old
  set net [resolve [lrange $entry 1 end]]
  $iterm connect $net
  touch $net
}

# SWEEP
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $freed
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_has_loads $net]} {
    continue
  }
  set driver_inst "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  if {$driver_inst eq "NULL"} {
    continue
  }
  set master_name [[$driver_inst getMaster] getName]
  if {[string match SDF* $master_name] || [string match DFF* $master_name] || [[$driver_inst getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $input_net
    }
  }
  lappend removed [list [$driver_inst getName] $master_name]
  odb::dbInst_destroy $driver_inst
  foreach input_net $inputs {
    touch $input_net
    lappend queue $input_net
  }
}
set dead_nets 0
foreach {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "ECO patch: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $removed] removed, $dead_nets nets removed"
foreach entry $removed {
  puts "ECO removed: [lindex $entry 0] [lindex $entry 1]"
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, repeated so that cells fed
# only by the patch follow their neighbours, and is then legalized with every start cell fixed.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fallback [list 0 0 0]
foreach inst [$block getInsts] {
  if {[string match u_ahb.* [$inst getName]]} {
    lassign [pin_centre [$inst findITerm CLK]] x y
    set fallback [list [expr {[lindex $fallback 0] + $x}] [expr {[lindex $fallback 1] + $y}] [expr {[lindex $fallback 2] + 1}]]
  }
}
set fallback_x [expr {[lindex $fallback 0] / [lindex $fallback 2]}]
set fallback_y [expr {[lindex $fallback 1] / [lindex $fallback 2]}]

set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
          continue
        }
        lassign [pin_centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    } else {
      set x $fallback_x
      set y $fallback_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

proc hold_start_cells {lock} {
  global start_cells start_status
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

hold_start_cells 1
detailed_placement
hold_start_cells 0

# CLOCK AND SCAN
# Each new flop takes the clock leaf and scan enable of the nearest start flop of u_ahb.
set ahb_flops {}
foreach inst [$block getInsts] {
  if {[string match u_ahb.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] && \
      [lsearch -exact $new_flops $inst] < 0} {
    lappend ahb_flops $inst
  }
}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $ahb_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# The new flops join the end of chain 15, in order of x, ahead of its scan_out buffer.
set chain_end [[[lindex [[[$block findBTerm "scan_out\[15\]"] getNet] getITerms] 0] getInst] findITerm A]
set previous [$chain_end getNet]
set ordered {}
foreach inst $new_flops {
  lappend ordered [list $inst [lindex [$inst getLocation] 0]]
}
set chain_lines {}
set position [expr {[llength [split [string trim [exec grep {^15 } $::env(ECO_CHAINS_START)]] "\n"]] + 0}]
foreach entry [lsort -integer -index 1 $ordered] {
  set inst [lindex $entry 0]
  [$inst findITerm SI] connect $previous
  touch $previous
  set previous [[$inst findITerm QN] getNet]
  incr position
  lappend chain_lines "15 $position $position [$inst getName]"
}
set old_end [$chain_end getNet]
$chain_end disconnect
touch $old_end
$chain_end connect $previous
touch $previous
set chains [open $::env(ECO_CHAINS_START)]
set chain_text [read $chains]
close $chains
set chains [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts -nonewline $chains $chain_text
puts $chains [join $chain_lines "\n"]
close $chains

global_connect

# REPAIR
# Start cells and the nets that the patch leaves alone are out of the resizer's reach, so
# repair can only add cells on the patch's nets.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [sta::find_instance [$inst getName]]
}
foreach {name net} $touched {
  unset_dont_touch [sta::find_net $name]
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "ECO patched timing (global route): setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# The resizer cannot build trees from the incremental router's routes of start nets (RSZ-0074),
# so repair reads placement estimates. repair_design is left out: it stops on a touched scan
# enable net whose loads are start cells (RSZ-3006), and sign-off judges slew and load.
global_route -start_incremental
estimate_parasitics -placement

# The resizer stops where a patch net is driven by a start cell (RSZ-3009), so hold is mended
# here: each endpoint of the patch below the flow's hold margin gets port-style buffers in front
# of its pin, one at a time, as the flow's hold repair uses.
proc pin_slack {pin kind} {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set endpoints {}
foreach inst $new_flops {
  foreach pin {D SI SE} {
    lappend endpoints "[$inst getName]/$pin"
  }
}
set repair_cells {}
set hold_count 0
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  for {set step 0} {$step < 8} {incr step} {
    set slack [pin_slack $pin min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set iterm [$block findITerm $endpoint]
    lassign [pin_centre $iterm] x y
    set name eco_hold_$hold_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [[$iterm getNet] getName]] \
      -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr hold_count
    estimate_parasitics -placement
  }
  puts "ECO hold: $endpoint [format %.1f [pin_slack $pin min]] ps, setup [format %.1f [pin_slack $pin max]] ps"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && \
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $inst
  }
}
if {[llength $repair_cells] != $hold_count} {
  eco_error "$hold_count hold buffers inserted, [llength $repair_cells] cells found"
}
set new_cells [concat $new_cells $repair_cells]
hold_start_cells 1
detailed_placement
hold_start_cells 0
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# The marks are kept in the database, where dont_touch supply nets would stop the final
# global_connect from tying the fill, so the start's own marks are put back.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "ECO dont_touch: [llength $held_cells] cells and [llength $held_nets] nets marked in the start"
global_connect

# ROUTE
# Every net with a changed pin loses its wires, so that the detailed router draws it again.
set rerouted 0
foreach {name net} $touched {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "ECO repaired timing (global route): setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# CHECKS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  if {[dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "ECO moved: $name"
    incr moved
  }
}
utl::info FLW 172 "ECO: [llength $new_cells] cells added ([llength $repair_cells] by repair), [llength $removed] removed,\
  $moved start cells moved or resized, $rerouted nets to route"
if {$moved > 0} {
  eco_error "$moved start cells moved or resized"
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
