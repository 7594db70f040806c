# Endpoint slacks of one database, for comparing the flow's estimate with sign-off's extraction.
# Environment: SLACK_ODB, SLACK_SDC (a list), SLACK_CORNER (slow or fast), SLACK_SPEF (a file, or
# "global_routing" for the flow's estimate after a global route with the flow's layer settings),
# SLACK_OUT, PLATFORM_DIR, FLOW_DIR.
# Writes one line a constrained endpoint: pin, setup slack at slow or hold slack at fast, in ps.
# Exits 1 on a missing file or when no endpoint is found.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoint_slack: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
set odb [need SLACK_ODB]
set corner [need SLACK_CORNER]
set spef [need SLACK_SPEF]
set out [need SLACK_OUT]
set lib_dir [need PLATFORM_DIR]/lib/NLDM
set key [dict get {slow SS fast FF} $corner]
set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_${key}_nldm_2*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_${key}_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_${key}_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
foreach path [concat $libs [list $odb] [need SLACK_SDC]] {
  if {![file exists $path]} {
    puts "endpoint_slack: FAIL: no file $path"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
  read_sdc $sdc
}
if {$spef eq "global_routing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  source [need FLOW_DIR]/route_layers.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}
set path_delay [dict get {slow max fast min} $corner]
set file [open $out w]
set count 0
foreach end [sta::find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  puts $file "$pin [format %.2f [expr {[$end slack] * 1e12}]]"
  incr count
}
close $file
puts "endpoint_slack: $count endpoints ($path_delay) written to $out"
if {$count == 0} {
  exit 1
}
