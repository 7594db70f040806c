# Least hold slack at FF on paths from the block's inputs, with sign-off's extracted parasitics and
# the func constraints and port file. Prints one INHOLD line a path (slack in ps, input, endpoint),
# least first, for the integration notes' statement of the block's own hold margin at its inputs.
# Environment: HOLD_ODB, HOLD_SPEF (sign-off's FF.spef), PLATFORM_DIR.
# Exits 1 on a missing file or when no path from an input is found.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "input_hold: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
set lib_dir [need PLATFORM_DIR]/lib/NLDM
set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
set sdcs {constraints/src_top_func.sdc constraints/src_top_ports.sdc}
foreach path [concat $libs $sdcs [list [need HOLD_ODB] [need HOLD_SPEF]]] {
  if {![file exists $path]} {
    puts "input_hold: FAIL: no file $path"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -min
set lines {}
foreach end [sta::find_timing_paths -from [all_inputs] -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
  lappend lines [list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
}
if {[llength $lines] == 0} {
  puts "input_hold: FAIL: no path from an input"
  exit 1
}
foreach line [lrange [lsort -real -index 0 $lines] 0 9] {
  puts [format "INHOLD %.2f %s -> %s" {*}$line]
}
