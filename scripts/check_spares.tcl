set failures [dict create]
set checked [dict create]

proc fail {item message} {
  global failures
  dict lappend failures $item $message
  if {[llength [dict get $failures $item]] <= 10} {
    puts "FAIL $item: $message"
  }
}

proc checked {item} {
  global checked
  dict incr checked $item
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set items {read clusters masters tie outputs chains clock dont_touch distance}

# An item with nothing to check fails, because an empty database must not pass it.
proc finish {} {
  global failures checked items out_dir
  set file [open $out_dir/failures.txt w]
  foreach item $items {
    set count 0
    if {$item ne "read" && ![dict exists $checked $item]} {
      fail $item "nothing to check"
    }
    if {[dict exists $failures $item]} {
      set count [llength [dict get $failures $item]]
      foreach message [dict get $failures $item] {
        puts $file "$item: $message"
      }
    }
    set seen [expr {[dict exists $checked $item] ? [dict get $checked $item] : 0}]
    puts [format "spares: %-10s %-5s %5d checked, %d failed" $item [expr {$count ? "FAIL" : "PASS"}] $seen $count]
  }
  close $file
  if {[dict size $failures]} {
    puts "check_spares: FAIL"
    exit 1
  }
  puts "check_spares: PASS"
  exit 0
}

# INPUTS
set project [file normalize [file join [file dirname [info script]] ..]]
set odb_file [setting SPARE_ODB build/orfs/results/asap7/src_top/base/6_final.odb]
set chains_file [setting SPARE_CHAINS build/orfs/reports/asap7/src_top/base/scan_chains_cts.txt]
set out_dir [setting SPARE_OUT build/spares]
file mkdir $out_dir

# The flow's dont-use list lives in the Makefile, which passes it to ORFS on the command line.
set dont_use [setting SPARE_DONT_USE ""]
if {$dont_use eq ""} {
  set makefile [open $project/Makefile]
  regexp -line {^DONT_USE = (.*)$} [read $makefile] -> dont_use
  close $makefile
}
if {$dont_use eq ""} {
  fail read "no dont-use list in SPARE_DONT_USE or the Makefile"
  finish
}

# Spares wired in by a metal-only change are listed in SPARE_USED, one row each.
set used_file [setting SPARE_USED ""]
set inputs [list $odb_file $chains_file]
if {$used_file ne ""} {
  set items [linsert $items 2 listed wired]
  lappend inputs $used_file
}

foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail read "cannot read $path"
  }
  checked read
}
if {[dict size $failures]} {
  finish
}

# USED SPARES
set listed [dict create]
if {$used_file ne ""} {
  set file [open $used_file]
  set header ""
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne {instance cluster master use}} {
        fail read "$used_file: header is \"$line\", expected instance, cluster, master and use"
      }
      continue
    }
    if {[llength $fields] != 4 || [lsearch -exact [lmap field $fields {string trim $field}] ""] >= 0} {
      fail read "$used_file: bad row \"$line\", expected four tab-separated fields"
      continue
    }
    lassign $fields name cluster master use
    if {[dict exists $listed $name]} {
      fail read "$used_file lists $name twice"
    }
    dict set listed $name [list $cluster $master $use]
  }
  close $file
  if {[dict size $listed] == 0} {
    fail read "$used_file lists no spare"
  }
  puts "spares: [dict size $listed] spares listed as used in $used_file"
  if {[dict size $failures]} {
    finish
  }
}

# CELL MODELS
set lib_dir build/platform/asap7/lib/NLDM
if {![file isdirectory $lib_dir]} {
  set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
}
suppress_message STA 1212
foreach group {SIMPLE INVBUF AO OA SEQ} {
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib*]
  if {[llength $found] == 0} {
    fail read "no LVT TT Liberty of group $group in $lib_dir"
    continue
  }
  read_liberty [lindex [lsort $found] 0]
  checked read
}

read_db $odb_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FUNCTIONS
# Functions are compared by truth table over every order of the inputs, since pin names
# differ from cell to cell.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

proc liberty_expression {function} {
  if {![regexp {^[A-Za-z0-9_!*&+|^() ]+$} $function]} {
    return ""
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} expression
  return [string map {* && & && + || | ||} $expression]
}

proc table_of {expression inputs} {
  set rows {}
  set width [llength $inputs]
  for {set row 0} {$row < (1 << $width)} {incr row} {
    array unset value
    set index 0
    foreach input $inputs {
      set value($input) [expr {($row >> $index) & 1}]
      incr index
    }
    if {[catch {expr $expression} bit]} {
      return ""
    }
    lappend rows [expr {$bit ? 1 : 0}]
  }
  return $rows
}

# Returns why the master does not compute the function, or nothing.
proc function_of {master width function} {
  set name [$master getName]
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    return "$name has no Liberty model"
  }
  set outputs [signal_pins $master OUTPUT]
  set inputs [signal_pins $master INPUT]
  if {[llength $outputs] != 1 || [llength $inputs] != $width} {
    return "$name has [llength $inputs] inputs and [llength $outputs] outputs, expected $width and 1"
  }
  set wanted {}
  for {set row 0} {$row < (1 << $width)} {incr row} {
    set x {}
    for {set index 0} {$index < $width} {incr index} {
      lappend x [expr {($row >> $index) & 1}]
    }
    lappend wanted [expr {[apply [list x "expr {$function}"] $x] ? 1 : 0}]
  }
  set port [$cell find_liberty_port [lindex $outputs 0]]
  if {$port eq "NULL"} {
    return "$name has no Liberty pin [lindex $outputs 0]"
  }
  set expression [liberty_expression [$port function]]
  if {$expression eq ""} {
    return "cannot read the Liberty function of $name/[lindex $outputs 0] ([$port function])"
  }
  foreach order [permutations $inputs] {
    if {[table_of $expression $order] eq $wanted} {
      return ""
    }
  }
  return "$name computes [$port function]"
}

# CONVENTIONS
set kinds {
  sdff  2 3 {}
  nand2 4 2 {!([lindex $x 0] && [lindex $x 1])}
  nor2  4 2 {!([lindex $x 0] || [lindex $x 1])}
  aoi22 2 4 {!(([lindex $x 0] && [lindex $x 1]) || ([lindex $x 2] && [lindex $x 3]))}
  oai22 2 4 {!(([lindex $x 0] || [lindex $x 1]) && ([lindex $x 2] || [lindex $x 3]))}
  xnor2 2 2 {[lindex $x 0] == [lindex $x 1]}
  inv   6 1 {![lindex $x 0]}
  buf   2 1 {[lindex $x 0]}
  dly   2 1 {[lindex $x 0]}
  tielo 1 0 {0}
}
set kind_functions [dict create]
foreach {kind count width function} $kinds {
  dict set kind_functions $kind [list $width $function]
}
set fixed_masters {inv INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set smallest_kinds {nand2 nor2 aoi22 oai22 xnor2}

# Expected clusters
set core [$block getCoreArea]
set columns [expr {round([micron [$core dx]] / 30.0)}]
set rows [expr {round([micron [$core dy]] / 30.0)}]
set expected {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend expected g$column$row
  }
}
lappend expected ahb0 ahb1 seq0 seq1 packer0 packer1 ctx0 ctx1
puts [format "spares: core %.3f x %.3f um, grid %d x %d, %d clusters expected" \
  [micron [$core dx]] [micron [$core dy]] $columns $rows [llength $expected]]

# SPARE CELLS
set members [dict create]
set spares {}
set area 0.0
set kind_pattern [join [dict keys $kind_functions] |]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set master [$inst getMaster]
  set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {![regexp "^spare_(.+)_($kind_pattern)_(\[0-9\]+)\$" $name -> cluster kind index]
      || $cluster ni $expected} {
    fail clusters "$name is not a cell of any expected cluster"
    continue
  }
  dict lappend members $cluster [list $kind $index $inst]
}

# CLUSTERS
set clusters {}
foreach cluster $expected {
  if {![dict exists $members $cluster]} {
    fail clusters "cluster $cluster is missing"
    continue
  }
  lappend clusters $cluster
  checked clusters
  foreach {kind count width function} $kinds {
    set indices [lsort -integer [lmap member [dict get $members $cluster] {
      if {[lindex $member 0] ne $kind} continue
      lindex $member 1
    }]]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} {
      lappend wanted $index
    }
    if {$indices ne $wanted} {
      fail clusters "cluster $cluster has $kind cells {$indices}, expected 0 to [expr {$count - 1}]"
    }
  }
}
puts [format "spares: %d clusters of %d, %d cells, %.3f um2" \
  [llength $clusters] [llength $expected] [llength $spares] $area]

# LISTED SPARES
# A listed spare keeps its cell and master, since the change is in metal alone.
set used [dict create]
set used_clusters [dict create]
dict for {name row} $listed {
  lassign $row cluster master use
  checked listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail listed "$name is listed as used, but the database has no such cell"
    continue
  }
  if {![regexp "^spare_(.+)_($kind_pattern)_(\[0-9\]+)\$" $name -> name_cluster kind index]
      || $name_cluster ni $expected} {
    fail listed "$name is listed as used, but it is not a spare cell"
    continue
  }
  if {$cluster ne $name_cluster} {
    fail listed "$name is listed in cluster $cluster, but its name gives $name_cluster"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail listed "$name is [[$inst getMaster] getName], listed as $master"
  }
  dict set used $name $inst
  dict incr used_clusters $name_cluster
}
if {[dict size $listed]} {
  puts "spares: [dict size $used] used spares in [dict size $used_clusters] clusters\
    ([join [lmap {cluster count} $used_clusters {string cat $cluster " " $count}] ", "]),\
    [expr {[llength $clusters] - [dict size $used_clusters]}] clusters whole"
}

# MASTERS
set kind_masters [dict create]
dict for {cluster list} $members {
  foreach member $list {
    lassign $member kind index inst
    dict set kind_masters $kind [[$inst getMaster] getName] [$inst getMaster]
  }
}
set chosen [dict create]
dict for {kind found} $kind_masters {
  if {[dict size $found] != 1} {
    fail masters "$kind cells use [dict size $found] masters: [dict keys $found]"
    continue
  }
  set master [lindex [dict values $found] 0]
  dict set chosen $kind $master
  if {![string match *_ASAP7_75t_L [$master getName]] || ![string match *_L_* [[$master getLib] getName]]} {
    fail masters "$kind master [$master getName] from [[$master getLib] getName] is not LVT"
  }
}

# Chained flops
set chained [dict create]
set chain_masters [dict create]
set chain_file [open $chains_file]
foreach line [split [read $chain_file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Split on blanks, not as a Tcl list, which would drop the backslashes of the names.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4} {
    fail read "bad chain report line: $line"
    continue
  }
  set name [lindex $fields 3]
  dict set chained $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail read "chain report names $name, which the database does not hold"
    continue
  }
  dict incr chain_masters [[$inst getMaster] getName]
}
close $chain_file

proc most_used {counts} {
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  return $best
}

set chain_master [most_used $chain_masters]
puts "spares: [dict size $chained] chained flops, masters $chain_masters"

# Hold buffers
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set hold_master [most_used $hold_masters]
puts "spares: hold buffers [expr {[dict size $hold_masters] ? $hold_masters : "none"}]"

# Smallest allowed masters
proc dont_use {name} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set smallest [dict create]
foreach kind $smallest_kinds {
  lassign [dict get $kind_functions $kind] width function
  set best_area -1
  set best {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match *_ASAP7_75t_L $name] || [dont_use $name] || [$master getType] ne "CORE"} {
        continue
      }
      if {[sta::find_liberty_cell $name] eq "NULL" || [function_of $master $width $function] ne ""} {
        continue
      }
      set cell_area [expr {[$master getWidth] * [$master getHeight]}]
      if {$best_area < 0 || $cell_area < $best_area} {
        set best_area $cell_area
        set best [list $name]
      } elseif {$cell_area == $best_area} {
        lappend best $name
      }
    }
  }
  if {$best eq {}} {
    fail read "no LVT master of the $kind function outside the dont-use list"
  }
  puts "spares: smallest allowed LVT $kind: $best"
  dict set smallest $kind $best
}

foreach {kind count width function} $kinds {
  if {![dict exists $chosen $kind]} {
    continue
  }
  set master [dict get $chosen $kind]
  set name [$master getName]
  checked masters
  if {$kind eq "sdff"} {
    set wanted $chain_master
    set source "chained flop"
  } elseif {$kind eq "dly"} {
    set wanted $hold_master
    set source "hold buffer (hold*)"
  } elseif {[dict exists $fixed_masters $kind]} {
    set wanted [dict get $fixed_masters $kind]
    set source "$kind master"
  } else {
    set wanted [dict get $smallest $kind]
    set source "allowed LVT $kind"
  }
  if {$wanted eq ""} {
    fail masters "$kind master $name cannot be compared, the database has no $source"
  } elseif {$name ni $wanted} {
    fail masters "$kind master is $name, expected $wanted"
  }
  if {$function ne ""} {
    set problem [function_of $master $width $function]
    if {$problem ne ""} {
      fail masters "$kind: $problem"
    }
  } elseif {[sta::find_liberty_cell $name] eq "NULL"} {
    fail masters "$kind: $name has no Liberty model"
  }
  puts "spares: $kind $name"
}

# TIE NETS AND OUTPUTS
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

foreach cluster $clusters {
  set tie_name spare_${cluster}_lo
  set tie [$block findNet $tie_name]
  checked tie
  if {$tie eq "NULL"} {
    fail tie "cluster $cluster has no net $tie_name"
  }
  set allowed [dict create]
  foreach member [dict get $members $cluster] {
    lassign $member kind index inst
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        dict set allowed $pin 1
        if {$net eq "NULL"} {
          fail tie "$pin is unconnected, expected on $tie_name"
        } elseif {$net ne $tie} {
          fail tie "$pin is on [$net getName], not on the tie net $tie_name"
        }
      } elseif {$kind eq "tielo"} {
        dict set allowed $pin 1
        if {$net eq "NULL" || $net ne $tie} {
          fail tie "$pin does not drive $tie_name"
        }
      } else {
        checked outputs
        if {$net ne "NULL" && [loads_of $net] > 0} {
          fail outputs "$pin drives [loads_of $net] loads on [$net getName]"
        }
      }
    }
  }
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $allowed $pin] && ![dict exists $used [[$iterm getInst] getName]]} {
        fail tie "$tie_name also reaches $pin"
      }
    }
    foreach bterm [$tie getBTerms] {
      fail tie "$tie_name also reaches port [$bterm getName]"
    }
  }
}

# WIRED SPARES
# A tie net is one driven by a TIEHI or TIELO, the clusters' own and the logic's alike.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_tie {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

if {[dict size $listed]} {
  set wiring [open $out_dir/used.tsv w]
  puts $wiring "instance\tpin\tnet"
}
dict for {name inst} $used {
  checked wired
  set loaded 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    puts $wiring "$name\t[$mterm getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail wired "$pin is unconnected"
      } elseif {[is_tie $net]} {
        fail wired "$pin is on the tie net [$net getName]"
      } elseif {[driver_of $net] eq "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
        fail wired "$pin is on [$net getName], which has no driver"
      }
    } elseif {$net ne "NULL"} {
      if {[is_tie $net]} {
        fail wired "$pin drives the tie net [$net getName]"
      } elseif {[loads_of $net] > 0} {
        set loaded 1
      }
    }
  }
  if {!$loaded} {
    fail wired "$name drives no load"
  }
}
if {[dict size $listed]} {
  close $wiring
}

# CHAINS
# A used flop is placed in its chain by the change, and the scan check judges its place.
foreach inst $spares {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  checked chains
  if {[dict exists $chained [$inst getName]]} {
    fail chains "[$inst getName] is in the chain report"
  }
}

# CLOCKS
# The trace runs from the flop's CLK back to the port through buffers and inverters only. The
# flop's driver must be a register leaf of the tree builder (clkbuf_leaf_*_clk_regs or
# *_hclk_regs), because the gated subtrees hang under other names.
proc clock_source {flop clock} {
  set iterm [$flop findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "[$flop getName]/CLK is unconnected"
  }
  set net [$iterm getNet]
  set path {}
  set inversions 0
  for {set steps 0} {$steps < 64} {incr steps} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "[$flop getName]/CLK: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $master]
    if {[string match ICG* $master]} {
      return "[$flop getName]/CLK passes the clock gate [$inst getName]"
    }
    if {$cell eq "NULL"} {
      return "[$flop getName]/CLK passes [$inst getName] ($master), which has no Liberty model"
    }
    if {[$cell is_inverter]} {
      incr inversions
    } elseif {![$cell is_buffer]} {
      return "[$flop getName]/CLK passes [$inst getName] ($master), neither buffer nor inverter"
    }
    lappend path [$inst getName]
    set inputs [signal_pins [$inst getMaster] INPUT]
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
    if {$net eq "NULL"} {
      return "[$flop getName]/CLK: the input of [$inst getName] is unconnected"
    }
  }
  if {![llength $ports]} {
    return "[$flop getName]/CLK reaches no port within 64 cells"
  }
  set port [[lindex $ports 0] getName]
  if {$port ne $clock} {
    return "[$flop getName]/CLK comes from port $port, expected $clock"
  }
  if {![regexp "^clkbuf_leaf_\[0-9\]+_${clock}_regs\$" [lindex $path 0]]} {
    return "[$flop getName]/CLK is driven by [expr {[llength $path] ? [lindex $path 0] : "the port"}], not by a register leaf of $clock"
  }
  if {$inversions % 2} {
    return "[$flop getName]/CLK is inverted $inversions times from $clock"
  }
  return ""
}

set leaves [dict create]
foreach cluster $clusters {
  set clock [expr {[string match ahb* $cluster] ? "hclk" : "clk"}]
  foreach member [dict get $members $cluster] {
    lassign $member kind index inst
    if {$kind ne "sdff"} {
      continue
    }
    checked clock
    set problem [clock_source $inst $clock]
    if {$problem ne ""} {
      fail clock $problem
    } else {
      dict incr leaves $clock
    }
  }
}
puts "spares: flops on register leaves: [expr {[dict size $leaves] ? $leaves : "none"}]"

# DONT TOUCH
foreach cluster $clusters {
  foreach member [dict get $members $cluster] {
    lassign $member kind index inst
    if {$kind eq "sdff" || [dict exists $used [$inst getName]]} {
      continue
    }
    checked dont_touch
    if {![$inst isDoNotTouch]} {
      fail dont_touch "[$inst getName] is not dont_touch"
    }
  }
}

# DISTANCE
# Cluster centres
set centres {}
set report [open $out_dir/clusters.tsv w]
puts $report "cluster\tcells\tx_um\ty_um"
foreach cluster $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set list [dict get $members $cluster]
  foreach member $list {
    lassign [centre [lindex $member 2]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $list]}]
  set centre_y [expr {$sum_y / [llength $list]}]
  lappend centres $cluster $centre_x $centre_y
  puts $report [format "%s\t%d\t%.3f\t%.3f" $cluster [llength $list] $centre_x $centre_y]
}
close $report

# Nearest cluster of each cell
proc farthest_cell {centres} {
  set block [ord::get_db_block]
  set farthest -1.0
  set farthest_cell ""
  set farthest_cluster ""
  set measured 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || ![$inst isPlaced]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr measured
    lassign [centre $inst] x y
    set nearest -1.0
    foreach {cluster centre_x centre_y} $centres {
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
      set farthest_cluster $nearest_cluster
    }
  }
  return [list $measured $farthest $farthest_cell $farthest_cluster]
}

if {[llength $centres] == 0} {
  fail distance "no cluster to measure from"
  finish
}
lassign [farthest_cell $centres] measured farthest farthest_cell farthest_cluster
if {$measured == 0} {
  fail distance "no placed standard cell to measure"
} else {
  dict incr checked distance $measured
  puts [format "spares: farthest of %d cells is %s, %.2f um from cluster %s" \
    $measured $farthest_cell $farthest $farthest_cluster]
  if {$farthest > 30.0} {
    fail distance [format "%s is %.2f um from the nearest cluster (%s), over 30 um" \
      $farthest_cell $farthest $farthest_cluster]
  }
}

# The placement is frozen by a metal-only change, so the limit stays on every cluster. The
# figure for the clusters left whole tells how far the next change may have to reach.
if {[dict size $listed]} {
  set whole {}
  foreach {cluster centre_x centre_y} $centres {
    if {![dict exists $used_clusters $cluster]} {
      lappend whole $cluster $centre_x $centre_y
    }
  }
  if {[llength $whole] == 0} {
    fail distance "no whole cluster left"
  } else {
    lassign [farthest_cell $whole] measured farthest farthest_cell farthest_cluster
    puts [format "spares: whole clusters only (%d without a used spare): farthest of %d cells is %s, %.2f um from cluster %s%s" \
      [expr {[llength $whole] / 3}] $measured $farthest_cell $farthest $farthest_cluster \
      [expr {$farthest > 30.0 ? ", beyond the 30 um aim" : ""}]]
  }
}

finish
