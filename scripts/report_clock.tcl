# Setup and hold at each corner, with clock insertion and skew, of a database after the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

set_propagated_clock [all_clocks]
if { $::env(REPORT_PARASITICS) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_SPEF)

  # One extraction serves both corners, and each corner reads it, or the fast one keeps estimates.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  # The tree's trunks run on M5, as the tree step assumed, not at the platform's clock estimate.
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set wns [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
    puts "REPORT $corner $check wns $wns tns $tns"
  }
}

foreach corner {slow fast} {
  puts "REPORT $corner clock latency"
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -scenes fast -path_delay min -fields {slew cap} -digits 1
report_design_area
