include = "signoff/src_top.limits.toml"
design = "eco/design.json"
patience = 4

# Release 1.6: the core-reset interrupt, made in metal with release 1.5's spare cells on
# release 1.5's final database.
# The first trial's equiv reads the edited database before routing with -D final=5_1_edit.
[vars]
orfs = "build/orfs"
final = "6_final"

[files]
synth = "$orfs/results/asap7/src_top/eco/1_2_yosys_named.v"
odb = "$orfs/results/asap7/src_top/eco/$final.odb"
gds = "$orfs/results/asap7/src_top/eco/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/src_top_func.sdc", "constraints/src_top_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_top_shift.sdc", "constraints/src_top_ports.sdc"]

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"

# STRUCTURE
# The interface document, section Registers, defines these.

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave answers every access with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "only word accesses are defined, so hsize and the low address bits are ignored; a transfer is taken on htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["hwdata[6]", "hwdata[7]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit there: the QP fields are bits 5:0, 13:8 and 21:16, CTRL bits 3:0, APPLY bit 0, STATUS bits 1:0 and 4"

# CROSSINGS
# The specification, section Clocks and resets: clk and hclk are asynchronous to each
# other, and rst_n is asynchronous to clk.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_1"]
modes = ["func"]
reason = "rst_n is sampled as data by the two-flop core reset synchronizer, so both its edges reach the core on clk edges; test_mode bypasses it only in test"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage_2"]
to = ["u_cdc.u_core_reset_sync.stage_1"]
modes = ["func"]
reason = "the synchronized core reset enters the hclk side as a level, through a two-flop synchronizer, so that the AHB slave can see the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_ack", "u_cdc.apply_req", "u_cdc.snapshot_ack", "u_cdc.snapshot_req"]
reason = "four-phase request and acknowledgement levels of the parameter apply and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_parameters"]
to = ["u_cdc.active_parameters"]
reason = "the hold set is frozen while a request is pending; the core copies it through a clock gate enabled from the synchronized apply request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_data"]
to = ["u_ahb.framing_error", "u_ahb.previous_base_errors", "u_ahb.previous_enh_errors", "u_ahb.previous_windows", "u_ahb.window_done", "u_ahb.windows_snapshot"]
reason = "the snapshot register is loaded once per request and held; the AHB side takes it when the synchronized acknowledgement arrives"

# GOALS
# The workload's power at TT, macros included, at most 50.0 mW, as for release 1.5.
[[goal]]
figure = "power_mw"
max = 50.0

# FROZEN
# Release 1.5's final database, rebuilt by make signoff, is the start. Only metal and vias may
# change: every cell and fill cell stays where it was, and only the nets of the change are routed.
[frozen]
start = "$orfs/results/asap7/src_top/base/6_final.odb"
keep = ["ports", "base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MUTANTS
# Only the AHB slave changed, so every other module below the top is simulated as written (a kept
# module keeps the modules inside it), and the draw lands in the patched slave and the top's own
# lines; the top cannot be kept.
[[mutants.keep]]
module = "src_in_skid"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_seq"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_bank"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_lane"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_ctx_sel"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_bin_route"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_bac"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_ctx_store"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_packer"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_cdc"
reason = "unchanged since release 1.5, whose mutant run covered it"

[[mutants.keep]]
module = "src_reset_sync"
reason = "unchanged since release 1.5, whose mutant run covered it"

# POWER
# The chip feeds each rail on its M7 straps every 30 um in x and y. Generated by
# scripts/feed_points.tcl from the placed database (make feed-points).
[power]
sources.VDD = [["M7", 17.492, 17.160], ["M7", 17.492, 47.160], ["M7", 17.492, 77.160], ["M7", 17.492, 107.160], ["M7", 17.492, 137.160], ["M7", 49.492, 17.160], ["M7", 49.492, 47.160], ["M7", 49.492, 77.160], ["M7", 49.492, 107.160], ["M7", 49.492, 137.160], ["M7", 75.092, 17.160], ["M7", 75.092, 47.160], ["M7", 75.092, 77.160], ["M7", 75.092, 107.160], ["M7", 75.092, 137.160], ["M7", 107.092, 17.160], ["M7", 107.092, 47.160], ["M7", 107.092, 77.160], ["M7", 107.092, 107.160], ["M7", 107.092, 137.160], ["M7", 139.092, 17.160], ["M7", 139.092, 47.160], ["M7", 139.092, 77.160], ["M7", 139.092, 107.160], ["M7", 139.092, 137.160], ["M7", 164.692, 17.160], ["M7", 164.692, 47.160], ["M7", 164.692, 77.160], ["M7", 164.692, 107.160], ["M7", 164.692, 137.160], ["M7", 196.692, 17.160], ["M7", 196.692, 47.160], ["M7", 196.692, 77.160], ["M7", 196.692, 107.160], ["M7", 196.692, 137.160], ["M7", 228.692, 17.160], ["M7", 228.692, 47.160], ["M7", 228.692, 77.160], ["M7", 228.692, 107.160], ["M7", 228.692, 137.160]]
sources.VSS = [["M7", 16.852, 17.160], ["M7", 16.852, 47.160], ["M7", 16.852, 77.160], ["M7", 16.852, 107.160], ["M7", 16.852, 137.160], ["M7", 48.852, 17.160], ["M7", 48.852, 47.160], ["M7", 48.852, 77.160], ["M7", 48.852, 107.160], ["M7", 48.852, 137.160], ["M7", 74.452, 17.160], ["M7", 74.452, 47.160], ["M7", 74.452, 77.160], ["M7", 74.452, 107.160], ["M7", 74.452, 137.160], ["M7", 106.452, 17.160], ["M7", 106.452, 47.160], ["M7", 106.452, 77.160], ["M7", 106.452, 107.160], ["M7", 106.452, 137.160], ["M7", 138.452, 17.160], ["M7", 138.452, 47.160], ["M7", 138.452, 77.160], ["M7", 138.452, 107.160], ["M7", 138.452, 137.160], ["M7", 164.052, 17.160], ["M7", 164.052, 47.160], ["M7", 164.052, 77.160], ["M7", 164.052, 107.160], ["M7", 164.052, 137.160], ["M7", 196.052, 17.160], ["M7", 196.052, 47.160], ["M7", 196.052, 77.160], ["M7", 196.052, 107.160], ["M7", 196.052, 137.160], ["M7", 228.052, 17.160], ["M7", 228.052, 47.160], ["M7", 228.052, 77.160], ["M7", 228.052, 107.160], ["M7", 228.052, 137.160]]
