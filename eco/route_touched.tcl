read_db $::env(ECO_SCRATCH_IN)
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

# Only the touched nets are still ordinary signal nets, so both routers work on them alone.
# The router takes its pin access points from the start database (-no_pin_access): with its own
# pin access it crashed while writing the new points back (signal 11 in dbITerm::setAccessPoint).
global_route -congestion_report_file $::env(ECO_SCRATCH_DIR)/congestion.rpt -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DIR)/route_drc.rpt \
  -no_pin_access -droute_end_iter 30 -or_seed 1 -verbose 1
write_db $::env(ECO_SCRATCH_OUT)
