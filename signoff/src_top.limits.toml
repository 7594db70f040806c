kind = "block"
kit = "asap7"
cells = 100000                      # twice the specification's 50,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The analysis adds these to each macro's own Liberty power, which the workload puts at about
# 2.82 mW for either macro, and takes only figures above zero. The 256x128 is brought up to its
# 4 mW. The 128x64 has no entry and keeps its Liberty power, which is above its 1.5 mW, so the
# drop is judged at a heavier macro load than the specification's.
[power]
macro_mw = { fakeram_256x128 = 1.2 }

[timing]
max_delay_ns = 1.0                  # crossings between clk and hclk, asynchronous inputs

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# PORTS

# West streams abut the base coder and transform, and the ready returns share their budget.
[[timing.port]]
name = ["base_*", "enh_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The stream muxer sits across the die.
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready*", "hresp*", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports have no function in func and keep the shift share of their chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# GOALS

[[goal]]
figure = "bench_coefficients_per_cycle"
min = 3.5

# Outline at RTL freeze: 48% starting utilization (47.5 to 48.5%) of the frozen netlist's
# 15,506 um2 of cells and macros, in a 1.6:1 die with 2 um core margins.
[[goal]]
figure = "die_area_um2"
min = 33450
max = 34150

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
