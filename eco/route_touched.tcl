read_db $::env(ECO_SCRATCH_IN)
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

# Only the touched nets are still ordinary signal nets, so both routers work on them alone.
global_route -congestion_report_file $::env(ECO_SCRATCH_DIR)/congestion.rpt -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DIR)/route_drc.rpt \
  -droute_end_iter 30 -or_seed 1 -verbose 1
check_antennas -report_file $::env(ECO_SCRATCH_DIR)/antenna.log
write_db $::env(ECO_SCRATCH_OUT)
