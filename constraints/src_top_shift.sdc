# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# Scan shift: scan_en selects SI on every scan flop and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode bypasses the reset synchronizer, so rst_n reaches the registers directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# CLK PORTS
# Every port but rst_n has 30% of the 10 ns shift period each way, against the clock of its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {base_valid base_data[*] base_sid[*] base_init base_last enh_valid enh_data[*] enh_last bs_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {base_ready enh_ready bs_valid bs_data[*] bs_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# rst_n is bounded by its set_max_delay below, not by a budget, and keeps its hold checks.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# HCLK PORTS
set ahb_outside [at_mean_arrival hclk]

set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]
set_input_delay {*}$ahb_outside -max 3000 $hclk_inputs
set_input_delay {*}$ahb_outside -min 0 $hclk_inputs
set_output_delay {*}$ahb_outside -max 3000 $hclk_outputs
set_output_delay {*}$ahb_outside -min 0 $hclk_outputs

# RESET
# test_mode bypasses the reset synchronizer, so rst_n drives the synchronous reset of every core
# register directly and also enters the hclk side's core reset synchronizer, a crossing. A clk
# budget of 3 ns would leave no room in the 1 ns crossing bound, so rst_n takes that bound from
# the port on every path, with no outside budget. Its hold checks stand.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# CROSSINGS
# Every clk to hclk path goes through the u_cdc handshake and its synchronizers, so only the wire delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Every hclk to clk path goes through the u_cdc handshake and its synchronizers, so only the wire delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The asynchronous clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The asynchronous clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
