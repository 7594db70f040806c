# Sixteen chains stitched by location: 0 to 14 on clk in vertical strips from west to east,
# 15 on hclk. Each chain runs north through the west half of its strip and back south through
# the east half, so it starts and ends near the south edge where the scan pins are.
# SDFH has only QN, so every stage inverts. The chain file gives each flop's inversion count
# from scan_in, which the shift test needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops_of {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set north [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $north $south] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    # The RTL ties scan_out low: remove the tie once nothing else uses it.
    if {[llength [$old_net getBTerms]] == 0} {
      set users [$old_net getITerms]
      if {[llength $users] == 1} {
        set tie [[lindex $users 0] getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set previous $in_net
  set lines {}
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    incr position
    lappend lines "$chain $position $position [$inst getName]"
    set previous [net_of_output $inst QN]
  }
  drive_port "scan_out\[$chain\]" $previous
  return $lines
}

set clk_flops [scan_flops_of clk]
set hclk_flops [scan_flops_of hclk]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $clk_flops $inst] < 0 && [lsearch -exact $hclk_flops $inst] < 0} {
    utl::error FLW 131 "scan flop [$inst getName] is clocked by neither clk nor hclk"
  }
}
if {[llength $clk_flops] < 15 || [llength $hclk_flops] < 1} {
  utl::error FLW 132 "too few scan flops: [llength $clk_flops] on clk, [llength $hclk_flops] on hclk"
}

# Equal counts in strips ordered by x.
set by_x {}
foreach inst $clk_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
set report {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $total / 15}]
  set last [expr {($chain + 1) * $total / 15 - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 0]
  }
  lappend report {*}[stitch $chain [serpentine $strip]]
}
lappend report {*}[stitch 15 [serpentine $hclk_flops]]

# Chain file: chain, position, inversions from scan_in to the flop's QN, flop.
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
utl::info FLW 133 "16 chains stitched: [llength $clk_flops] flops on clk, [llength $hclk_flops] on hclk"
