# Static IR-drop check of the routed block on VDD and VSS with the power of the specification.
#
# Run from the repository root:
#   openroad -no_init -exit scripts/ir_spec_power.tcl
# or through scripts/ir_spec_power.sh, which also checks the result.
#
# Power of each instance:
#   - every fakeram7_128x64 instance draws 1.5 mW and the fakeram_256x128 instance draws 4 mW,
#     as the specification states; these replace the power of the macros in the power file;
#   - every other instance draws total_w of its row in the power file (instance, cell,
#     internal_w, switching_w, leakage_w, total_w; tab separated; watts), which the sign-off
#     power analysis writes from the workload simulation.
# Supply 0.70 V (TT, the power corner). Each rail is fed only at the points of the [power]
# section of the sign-off configuration (sources.VDD and sources.VSS, layer and x, y in um).
# Limit: worst drop of 3 % of the supply per rail (21 mV).
#
# Environment variables (all optional; paths are relative to the repository root):
#   IR_ODB          routed database   (build/orfs/results/asap7/src_top/base/6_final.odb)
#   IR_POWER_FILE   instance power    (build/signoff/src_top/power/instances.tsv)
#   IR_CONFIG       feed points       (signoff/src_top.toml)
#   IR_OUT_DIR      directory for the source and voltage files (a new directory under /tmp)
#   IR_THREADS      thread count, at most 4 (4)
#   IR_MACRO_POWER  "spec" (default): the macros draw the specification's power; "listed": they
#                   draw the power that the power file lists for them (their Liberty power on
#                   the workload), for comparison with the sign-off analysis.
#   IR_SETRC        the kit's resistances (build/platform/asap7/setRC.tcl)
#   IR_MACRO_SCALE  test knob: factor on the two macro powers of the specification (1).
#                   A value of 10 must make the check fail; it exists only to show that the
#                   check reacts to the macro power.
#
# Output: one line "IR <net> <drop_mV> <drop_pct> <worst_location>" per rail, then
# "IR PASS" or "IR FAIL". The script exits with 1 on a failed check and on any error: a
# missing file, a power file without rows, a macro instance not found, an instance without
# power, a feed point off the rail, or an analysis that does not run or does not report.
#
# Liberty is not loaded. The power grid analysis (PSM) adds the Liberty power of every
# instance that has a Liberty cell to the power set with set_pdnsim_inst_power, so with
# Liberty loaded the instances would draw more than the power given here. The supply voltage
# is set with set_pdnsim_net_voltage, so the analysis needs no Liberty.
#
# Layer and via resistances are the kit's: the platform's setRC.tcl gives each routing layer
# in kohm per um of a minimum-width wire and each via layer in kohm per cut. Each layer's
# resistance is set in the database as ohm per square (the per-um value times the layer's
# minimum width) and each via's as ohm per cut, which replaces what the technology LEF gives.

set supply_v 0.70
set limit_pct 3.0
# Power of the macros as the specification states it, in watts, by master name.
set macro_power_w [dict create fakeram7_128x64 1.5e-3 fakeram_256x128 4.0e-3]

set root [file dirname [file dirname [file normalize [info script]]]]

# Returns the value of an environment variable, or the default when it is unset or empty.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Makes a path relative to the repository root absolute.
proc root_path {path} {
  if {[file pathtype $path] eq "relative"} {
    return [file join $::root $path]
  }
  return $path
}

proc fail {message} {
  error "IR_CHECK: $message"
}

# Reads the power file into a dictionary of instance name to total power in watts.
proc read_power_file {path} {
  set channel [open $path r]
  set header [split [string trimright [gets $channel] "\r"] "\t"]
  set expected {instance cell internal_w switching_w leakage_w total_w}
  if {$header ne $expected} {
    close $channel
    fail "$path: header is \"[join $header { }]\", expected \"[join $expected { }]\""
  }
  set power [dict create]
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trimright $line "\r"]
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $channel
      fail "$path line $line_number: [llength $fields] columns, expected 6"
    }
    set name [lindex $fields 0]
    set total [lindex $fields 5]
    if {![string is double -strict $total] || $total < 0} {
      close $channel
      fail "$path line $line_number: total_w \"$total\" is not a power"
    }
    if {[dict exists $power $name]} {
      close $channel
      fail "$path line $line_number: instance $name is listed twice"
    }
    dict set power $name $total
  }
  close $channel
  if {[dict size $power] == 0} {
    fail "$path has no rows"
  }
  return $power
}

# Reads the feed points of one net from the [power] section of the sign-off configuration.
# Returns a list of {layer x y} with x and y in um.
proc read_feed_points {path net} {
  set channel [open $path r]
  set in_power 0
  set points {}
  set found 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\[([^\]]+)\]$} $line -> section]} {
      set in_power [expr {$section eq "power"}]
      continue
    }
    if {$in_power && [regexp "^sources\\.$net\\s*=\\s*(.*)$" $line -> value]} {
      set found 1
      set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
      foreach {-> layer x y} [regexp -all -inline \
                                "\\\[\\s*\"(\[^\"\]+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]" $value] {
        lappend points [list $layer $x $y]
      }
    }
  }
  close $channel
  if {!$found} {
    fail "$path: no sources.$net in section \[power\]"
  }
  if {![llength $points]} {
    fail "$path: sources.$net lists no point"
  }
  return $points
}

# Returns the highest routing layer that carries special wires of the net. The analysis
# places voltage sources on this layer.
proc top_layer_of_net {net} {
  set top ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        set top $layer
      }
    }
  }
  if {$top eq ""} {
    fail "net [$net getName] has no special wires"
  }
  return $top
}

# Returns the width in database units of the net's wire on the layer under the point, or
# fails if no wire of the net on that layer covers the point.
proc strap_width_at {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      }
    }
  }
  return 0
}

# Finds the instance pin with the largest drop in a voltage file of the analysis
# (Instance,Terminal,Layer,X location,Y location,Voltage). Returns {drop_v instance pin layer x y}.
proc worst_pin {path net_voltage} {
  set channel [open $path r]
  gets $channel
  set worst {}
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] inst pin layer x y voltage
    if {$voltage eq ""} {
      continue
    }
    set drop [expr {abs($net_voltage - $voltage)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $drop $inst $pin $layer $x $y]
    }
  }
  close $channel
  if {![llength $worst]} {
    fail "$path lists no instance pin"
  }
  return $worst
}

# Sets the routing and via layers' resistances of the database from the kit's setRC.tcl.
proc set_kit_resistances {path} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set channel [open $path r]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        continue
      }
      set ohm_per_square [expr {$kohm_per_um * 1000.0 * [$layer getWidth] / double($dbu)}]
      $layer setResistance $ohm_per_square
      puts [format "IR_INFO resistance %s %.4f ohm/sq" $name $ohm_per_square]
      incr count
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        continue
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      puts [format "IR_INFO resistance %s %.2f ohm/cut" $name [expr {$kohm * 1000.0}]]
      incr count
    }
  }
  close $channel
  # Seven routing layers and six via layers up to M7.
  if {$count < 13} {
    fail "$path gave resistances for $count layers, expected 13 (M1 to M7, V1 to V6)"
  }
}

proc run_check {} {
  set odb_file [root_path [env_or IR_ODB build/orfs/results/asap7/src_top/base/6_final.odb]]
  set power_file [root_path [env_or IR_POWER_FILE build/signoff/src_top/power/instances.tsv]]
  set config_file [root_path [env_or IR_CONFIG signoff/src_top.toml]]
  set out_dir [env_or IR_OUT_DIR [file join /tmp "ir_spec_power.[pid]"]]
  set threads [env_or IR_THREADS 4]
  set macro_scale [env_or IR_MACRO_SCALE 1]
  set macro_power [env_or IR_MACRO_POWER spec]
  set setrc_file [root_path [env_or IR_SETRC build/platform/asap7/setRC.tcl]]
  if {$macro_power ni {spec listed}} {
    fail "IR_MACRO_POWER must be spec or listed, not \"$macro_power\""
  }

  foreach file [list $odb_file $power_file $config_file $setrc_file] {
    if {![file isfile $file]} {
      fail "missing file $file"
    }
  }
  if {![string is integer -strict $threads] || $threads < 1 || $threads > 4} {
    fail "IR_THREADS must be 1 to 4, not \"$threads\""
  }
  if {![string is double -strict $macro_scale] || $macro_scale <= 0} {
    fail "IR_MACRO_SCALE must be a positive number, not \"$macro_scale\""
  }
  set_thread_count $threads
  file mkdir $out_dir

  set listed_power [read_power_file $power_file]
  puts "IR_INFO power file $power_file: [dict size $listed_power] instances"

  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_kit_resistances $setrc_file

  # The power of each instance of the database: the specification for the macros, the power
  # file for all others. An instance that the power file does not list has no known power.
  set macro_count [dict create]
  dict for {master power} $::macro_power_w {
    dict set macro_count $master 0
  }
  set total_w 0.0
  set macro_w 0.0
  set unlisted {}
  set seen [dict create]
  set inst_power {}
  foreach inst [$block getInsts] {
    set db_name [$inst getName]
    # The database escapes brackets in instance names with a backslash; the power file does not.
    set name [string map {\\ {}} $db_name]
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_power_w $master]} {
      if {$macro_power eq "listed"} {
        if {![dict exists $listed_power $name]} {
          fail "macro $name has no power in $power_file"
        }
        set power [dict get $listed_power $name]
      } else {
        set power [expr {[dict get $::macro_power_w $master] * $macro_scale}]
      }
      dict incr macro_count $master
      set macro_w [expr {$macro_w + $power}]
    } elseif {[dict exists $listed_power $name]} {
      set power [dict get $listed_power $name]
    } else {
      lappend unlisted $name
      continue
    }
    dict set seen $name 1
    lappend inst_power $db_name $power
    set total_w [expr {$total_w + $power}]
  }
  dict for {master count} $macro_count {
    puts "IR_INFO macro $master: $count instances ($macro_power power)"
    if {$count == 0} {
      fail "no instance of macro $master in the database"
    }
  }
  if {[llength $unlisted]} {
    fail "[llength $unlisted] instances have no power in $power_file, e.g. [lrange $unlisted 0 4]"
  }
  set stale {}
  dict for {name power} $listed_power {
    if {![dict exists $seen $name]} {
      lappend stale $name
    }
  }
  if {[llength $stale]} {
    fail "[llength $stale] instances of $power_file are not in the database, e.g. [lrange $stale 0 4]"
  }

  foreach {db_name power} $inst_power {
    set_pdnsim_inst_power -inst $db_name -power $power
  }
  puts [format "IR_INFO power applied to %d instances: total %.6e W, of which macros %.6e W" \
          [expr {[llength $inst_power] / 2}] $total_w $macro_w]

  # Supply voltages of the two rails, found by their signal type.
  set rails {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "net $net_name not in the database"
    }
    set type [$net getSigType]
    if {$type eq "POWER"} {
      set_pdnsim_net_voltage -net $net_name -voltage $::supply_v
      dict set rails $net_name $::supply_v
    } elseif {$type eq "GROUND"} {
      set_pdnsim_net_voltage -net $net_name -voltage 0.0
      dict set rails $net_name 0.0
    } else {
      fail "net $net_name has signal type $type, expected POWER or GROUND"
    }
  }

  set all_pass 1
  dict for {net_name net_voltage} $rails {
    set net [$block findNet $net_name]
    set top_layer [top_layer_of_net $net]

    # Voltage source file: one line "x, y, size, voltage" per feed point, in um and V. The
    # analysis connects each source to the grid nodes of its top layer inside the square of
    # the given size around the point, or to the nearest node of that layer if none is inside.
    # The size is the width of the strap under the point, so the square covers the strap.
    set vsrc_file [file join $out_dir "$net_name.vsrc"]
    set channel [open $vsrc_file w]
    set points [read_feed_points $config_file $net_name]
    foreach point $points {
      lassign $point layer_name x y
      if {$layer_name ne [$top_layer getName]} {
        close $channel
        fail "feed point ($x, $y) of $net_name is on $layer_name, but the top layer of the rail is [$top_layer getName]"
      }
      set width [strap_width_at $net $top_layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      if {$width == 0} {
        close $channel
        fail "feed point ($x, $y) of $net_name is not on a $layer_name wire of $net_name"
      }
      puts $channel [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($width) / $dbu}] $net_voltage]
    }
    close $channel
    puts "IR_INFO $net_name: [llength $points] feed points on [$top_layer getName], sources in $vsrc_file"

    set voltage_file [file join $out_dir "$net_name.voltage.csv"]
    file delete $voltage_file
    # The report of the analysis is kept to read the total power and the worst drop from it.
    tee -variable report \
      [list analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file]

    # Values of the analysis report.
    foreach {key pattern} {
      power {Total power\s*:\s*(\S+) W}
      drop {Worstcase IR drop\s*:\s*(\S+) V}
    } {
      if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
        fail "analysis of $net_name did not report its $key"
      }
      set result($key) $value
    }
    if {[regexp {PSM-00(38|39|42)} $report]} {
      fail "the grid of $net_name has unconnected shapes or instances"
    }
    # Every instance that draws power connects to both rails, so the power the analysis
    # applied must be the total given (the report prints three digits).
    if {abs($result(power) - $total_w) > 0.006 * $total_w} {
      fail [format "analysis of %s applied %.3e W, expected %.3e W" $net_name $result(power) $total_w]
    }
    if {![file isfile $voltage_file]} {
      fail "analysis of $net_name wrote no voltage file"
    }

    # The report gives the worst drop over all grid nodes to three digits; the voltage file
    # gives each instance pin to 1 uV. The larger of the two is checked, and the location is
    # that of the worst instance pin.
    lassign [worst_pin $voltage_file $net_voltage] pin_drop inst pin layer x y
    set drop [expr {max($result(drop), $pin_drop)}]
    set drop_mv [expr {$drop * 1000.0}]
    set drop_pct [expr {100.0 * $drop / $::supply_v}]
    set pass [expr {$drop_pct <= $::limit_pct}]
    if {!$pass} {
      set all_pass 0
    }
    puts [format "IR %s %.3f %.3f (%s, %s) %s %s/%s %s" \
            $net_name $drop_mv $drop_pct $x $y $layer $inst $pin [expr {$pass ? "within" : "over"}]]
  }

  puts [format "IR_INFO limit %.3f mV (%.1f %% of %.2f V) per rail" \
          [expr {$::limit_pct / 100.0 * $::supply_v * 1000.0}] $::limit_pct $::supply_v]
  return $all_pass
}

if {[catch {run_check} all_pass]} {
  puts "IR_ERROR $all_pass"
  puts "IR FAIL"
  exit 1
}
if {$all_pass} {
  puts "IR PASS"
  exit 0
}
puts "IR FAIL"
exit 1
