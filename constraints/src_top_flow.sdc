# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# scan_en and test_mode stay free here, so that the flow times and repairs the shift paths behind the clock gates.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# FANOUT
# For the flow's repairs only: no signal net drives more than 32 loads. In run release_1 the
# enhancement skid's load enable (net7405) drove 122 registers along the west edge through one
# BUFx24; the flow's estimates passed it, while sign-off's extraction read up to 433 ps of slew
# at SS against the 320 ps limit and a setup miss of 6.7 ps through it. At 32 loads such a net
# is split into buffered branches of about a quarter of that span. Sign-off reads its own
# limits, not this file.
set_max_fanout 32 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_inputs [get_ports {base_valid base_data[*] base_sid[*] base_init base_last enh_valid enh_data[*] enh_last}]
set_input_delay {*}$outside -max 400 $west_inputs
# For the flow's hold repair only, the west inputs and the scan inputs may change 10 ps before
# the clock (sign-off: 0 ps). On run closure_3, timing every FF hold endpoint with the flow's
# global-route estimate and with sign-off's extracted parasitics (scripts/endpoint_slack.tcl,
# scripts/slack_gap.py) put the estimate up to 19.3 ps above the extraction on paths from these
# inputs (u_base_skid.out_data, u_cdc scan inputs), against 11.0 ps for 99.9% of the endpoints
# within 30 ps; sign-off read +0.19 ps on base_data[18]. With the 12 ps hold margin, these paths
# are repaired to 22 ps on the estimate.
set_input_delay {*}$outside -min -10 $west_inputs
set_output_delay {*}$outside -max 400 [get_ports {base_ready enh_ready}]
set_output_delay {*}$outside -min 0 [get_ports {base_ready enh_ready}]

set_input_delay {*}$outside -max 500 [get_ports bs_ready]
set_input_delay {*}$outside -min 0 [get_ports bs_ready]
set_output_delay {*}$outside -max 500 [get_ports {bs_valid bs_data[*] bs_last}]
set_output_delay {*}$outside -min 0 [get_ports {bs_valid bs_data[*] bs_last}]

# Scan ports of the clk chains get the shift budget, 30% of the period, so that the scan mux inputs stay timed.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 300 $clk_scan_inputs
set_input_delay {*}$outside -min -10 $clk_scan_inputs
set_output_delay {*}$outside -max 300 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# scan_en and test_mode are constant within each mode (case analysis in the func and shift
# constraints) and change only between shift and capture, which the tester spaces by whole
# shift periods of 10 ns. The flow times them from clk with no outside budget, so that their
# buffer trees stay within a clk period into clk flops and within the 1 ns crossing bound into
# hclk flops.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# rst_n keeps a hold check here, with the scan inputs' margin, because in shift test_mode bypasses
# the reset synchronizer and rst_n is timed there as a clk input.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min -10 [get_ports rst_n]

# HCLK PORTS
set ahb_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# The hclk chain (15) gets 30% of the hclk period, as the clk chains do of theirs.
set_input_delay {*}$ahb_outside -max 750 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min -10 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESET
# rst_n asserts asynchronously and is released through u_reset_sync, so only a bound on its wire delay applies.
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
