# Scan chains ordered by clock leaf once the tree is built. Each chain keeps its flops, and
# flops that share a leaf net follow one another, so that most shift paths see no skew and
# need no hold buffer. The leaves come in the order of their flops' mean place in the chain
# that scan_stitch.tcl drew, so the chain keeps its route north and back south.
# Writes scan_chains_cts.txt in the chain file's format: chain, position, inversions, flop.
set block [ord::get_db_block]

proc scan_master {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Driver and loads of a net, as instance terminals and ports.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The load that ties the chain's last flop to scan_out: the port itself, or the input of the
# first buffer towards the port that serves the port alone. A buffer whose output also feeds
# logic stays where it is, so that only the scan path moves.
proc chain_tail_load {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  for {set steps 0} {$steps < 32} {incr steps} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 141 "scan_out\[$chain\]: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_master $inst] || [net_load_count $net] > 1} {
      return [list $load $net]
    }
    if {![is_buffer $inst]} {
      utl::error FLW 142 "scan_out\[$chain\]: [$inst getName] is neither a buffer nor a scan flop"
    }
    set load [buffer_input $inst]
    set net [$load getNet]
  }
  utl::error FLW 143 "scan_out\[$chain\]: no scan flop within 32 buffers"
}

proc reconnect {load net} {
  $load disconnect
  $load connect $net
}

# Read the chains that scan_stitch.tcl drew.
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Split on blanks, not as a Tcl list, which would drop the backslashes of the names.
  lassign [regexp -all -inline {\S+} $line] chain position inversions name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 144 "chain $chain position $position: no instance $name"
  }
  dict lappend chains $chain $inst
}
close $chain_file
if {[dict size $chains] != 16} {
  utl::error FLW 145 "expected 16 chains in scan_chains.txt, found [dict size $chains]"
}

set report {}
set ::scan_reorder_unloaded {}
set before_leaves 0
set after_leaves 0
dict for {chain flops} $chains {
  # New order: groups by clock net, ranked by their flops' mean position.
  set groups [dict create]
  set index 0
  set previous_net ""
  # A leaf that both the north and the south run of the chain pass keeps a group in each, so
  # that no group's mean falls between the runs and pulls in a flop from the far end.
  set half [expr {[llength $flops] / 2}]
  foreach inst $flops {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    if {$clock_net ne $previous_net} {
      incr before_leaves
    }
    set previous_net $clock_net
    dict lappend groups [list $clock_net [expr {$index < $half}]] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    incr after_leaves
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # Rewire: the old first flop's SI net feeds the new first flop, each QN net the next SI,
  # and the tail load moves to the new last flop's QN net.
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  lassign [chain_tail_load $chain] tail_load tail_net
  set freed {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend freed [$si getNet]
    $si disconnect
  }
  set previous $head_net
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    incr position
    lappend report "$chain $position $position [$inst getName]"
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 146 "[$inst getName] has no QN net"
    }
  }
  reconnect $tail_load $previous

  # Buffers that fed an old SI and now drive nothing are listed here and removed at the start
  # of the global route step (flow/remove_unloaded.tcl): deleted in this session, after the
  # tree, they stopped the repair that follows (ORD-2018 in run full_1, a segmentation fault in
  # repair_design in run closure_1).
  foreach net $freed {
    if {[net_load_count $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend ::scan_reorder_unloaded [[$driver getInst] getName]
    }
  }
}

set file [open $::env(REPORTS_DIR)/scan_unloaded.txt w]
puts $file [join $::scan_reorder_unloaded "\n"]
close $file
set file [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $file [join $report "\n"]
close $file
puts "scan_reorder: [llength $::scan_reorder_unloaded] buffers left without load: $::scan_reorder_unloaded"
utl::info FLW 147 "scan chains reordered by clock net: $before_leaves leaf changes before, $after_leaves after"
