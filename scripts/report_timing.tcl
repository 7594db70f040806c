# Setup timing of a placed or routed database at the slow corner, with placement parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

estimate_parasitics -placement

puts "REPORT wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "REPORT tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "REPORT hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_design_area
