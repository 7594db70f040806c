# Hand-off views of the final database, one step a session. A timing model is written in a
# session that holds only its own corner's cell views: with several corners loaded, the fast
# model would take the slow corner's clock-to-output.
# VIEW_STEP: abstract (LEF and netlists), parasitics (SPEF), model (Liberty of VIEW_MODE at
# VIEW_CORNER) or constraints (integration SDC of VIEW_MODE).

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "write_views: FAIL: $message"
  exit 1
}

set step [need VIEW_STEP]
set odb [need VIEW_ODB]
set out [need VIEW_DIR]
set platform [need PLATFORM_DIR]
file mkdir $out
if {![file exists $odb]} {
  fail "no database $odb"
}

# LEF READ-BACK
# Every routing layer must carry obstructions that together cover the whole outline.
proc check_abstract {path layers pin_count} {
  set text [read [set handle [open $path]]]
  close $handle
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    fail "$path: no SIZE"
  }
  set rects [dict create]
  set inside 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    } elseif {$inside && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend rects $layer [list $x0 $y0 $x1 $y1]
    }
  }
  foreach name $layers {
    if {![dict exists $rects $name]} {
      fail "$path: no OBS on $name"
    }
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach rect [dict get $rects $name] {
      lassign $rect x0 y0 x1 y1
      lappend xs [expr {min(max($x0, 0), $width)}] [expr {min(max($x1, 0), $width)}]
      lappend ys [expr {min(max($y0, 0), $height)}] [expr {min(max($y1, 0), $height)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        set covered 0
        foreach rect [dict get $rects $name] {
          lassign $rect x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          fail [format "%s: OBS on %s leaves (%.3f, %.3f) of the %s by %s outline open" $path $name $x $y $width $height]
        }
      }
    }
  }
  set pins [regexp -all {\n\s*PIN\s+\S+} $text]
  if {$pins != $pin_count} {
    fail "$path: $pins pins, the database has $pin_count ports"
  }
  puts "write_views: $path: OBS covers the outline on [join $layers {, }], $pins pins"
}

# NETLIST READ-BACK
proc count_masters {path pattern} {
  set handle [open $path]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*($pattern)\\s" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# ABSTRACT AND NETLISTS
if {$step eq "abstract"} {
  read_db $odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "routing layers are $routing, not M1 to M7"
  }

  # The bloated obstruction spans only the shapes' bounding box, which stops short of the
  # outline (2 um short at the north edge in run full_2). An obstruction over the whole die on
  # every routing layer, made in this session only, brings it out to the outline.
  foreach name $routing {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out/src_top.lef

  check_abstract $out/src_top.lef $routing [llength [$block getBTerms]]

  # Taps, fillers and decaps are physical only. Tie cells stay, since they drive logic.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/src_top.v
  write_verilog -include_pwr_gnd $out/src_top_physical_pg.v

  set pattern [join [lmap name $physical {string map {. \\.} $name}] |]
  set in_logical [count_masters $out/src_top.v $pattern]
  set in_physical [count_masters $out/src_top_physical_pg.v $pattern]
  set placed [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} continue
    set inst
  }]]
  if {$in_logical != 0 || $in_physical != $placed || $placed == 0} {
    fail "physical cells: $in_logical in src_top.v, $in_physical in src_top_physical_pg.v, $placed placed"
  }
  puts "write_views: wrote src_top.v (no physical cells) and src_top_physical_pg.v ($placed physical cells, supply pins)"
  exit 0
}

# PARASITICS
# Sign-off extracts once, with the kit's rules and the kit's via resistances, and times every
# corner with that one SPEF. The view is the same extraction, since the database's cuts carry
# no resistance and the flow's own SPEF (reduced rules, no via resistance) differs from it.
if {$step eq "parasitics"} {
  set rules [need VIEW_RULES]
  read_db $odb
  set handle [open $platform/setRC.tcl]
  set via_count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
      incr via_count
    }
  }
  close $handle
  if {$via_count != 6} {
    fail "$platform/setRC.tcl gives $via_count via resistances, expected V1 to V6"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/src_top.spef
  puts "write_views: wrote $out/src_top.spef with $rules"
  exit 0
}

# CORNER LIBRARIES
set corner [need VIEW_CORNER]
set mode [need VIEW_MODE]
set root [need PROJECT_ROOT]
switch $corner {
  slow { set tag SS }
  typ { set tag TT }
  fast { set tag FF }
  default { fail "unknown corner $corner" }
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set lib_dir $platform/lib/NLDM
set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set spef [need VIEW_SPEF]
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
set sdc $root/constraints/src_top_$mode.sdc

# TIMING MODEL
# The mode's constraints without src_top_ports.sdc, so that the model carries no driving cell.
if {$step eq "model"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set name src_top_${mode}_$corner
  write_timing_model -library_name $name $out/$name.lib
  puts "write_views: wrote $out/$name.lib from [llength $libs] cell libraries"
  exit 0
}

# INTEGRATION CONSTRAINTS
# The budgets are counted from the register nearest the clock's mean arrival, which the
# procedures of the sign-off command pick on the built tree. Its choice is written in as a fixed reference pin,
# so that the file reads without them.
if {$step eq "constraints"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set text [read [set handle [open $sdc]]]
  close $handle
  set pins [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict set pins $clock $label
  }
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
      if {![dict exists $pins $clock]} {
        fail "no reference register chosen for $clock"
      }
      set pin [dict get $pins $clock]
      lappend lines "# Register nearest the mean $clock arrival at $corner in the final layout."
      set line [string map [list "\[at_mean_arrival $clock\]" \
        "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
    }
    lappend lines $line
  }
  set handle [open $out/src_top_$mode.sdc w]
  puts $handle [join $lines \n]
  close $handle
  puts "write_views: wrote $out/src_top_$mode.sdc, reference pins [dict values $pins]"
  exit 0
}

fail "unknown step $step"
