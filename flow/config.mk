# DESIGN
export DESIGN_NAME = src_top
export DESIGN_NICKNAME = src_top
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export FLOW_DIR = $(PROJECT_ROOT)/flow

# The Makefile passes the RTL list of design.json.
export VERILOG_FILES ?= $(error VERILOG_FILES is empty: run make from the project root)
export SYNTH_HDL_FRONTEND ?= slang

# The flow SDC is the func timing with scan_en and test_mode free. ORFS unsets SDC_FILE
# after synthesis, so POST_CTS_TCL reads it again under its own name.
export SDC_FILE = $(PROJECT_ROOT)/constraints/src_top_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
MACRO_NAMES = fakeram7_128x64 fakeram_256x128
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# src_clock_gate instantiates the RVT clock gate, so the RVT sequential views come along.
# Every other RVT cell is kept out by DONT_USE_CELLS.
RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RVT_SEQ_SLOW)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SEQ_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SEQ_FAST)

# DONT_USE_CELLS is given on make's command line by the project Makefile, because the
# platform's config.mk overwrites any value set here.

# SYNTHESIS
export ADDER_MAP_FILE :=
# The flow passes SYNTH_ARGS to Yosys's synth from its fine step on, whose generic ABC pass it
# skips; the flow then maps with its own ABC script. Without it the frozen RTL gave 85,998 cells
# in place of 85,649 (runs/closure_1.rst).
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# flow/outline.tcl sets DIE_AREA and CORE_AREA. The die is release 1.2's, sized at RTL freeze for
# 48% starting utilization of that netlist in a die 1.6 times as wide as it is tall, and held
# since, as the chip holds the outline. The core keeps 2 um margins.
export OUTLINE_DIE = 232.848 145.530
export OUTLINE_UTILIZATION = 48
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Flops become scan flops, then the outline is computed (flow/pre_floorplan.tcl).
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
# Spare-cell clusters go in after the resizer and ahead of detailed placement.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The leaves stay the builder's own, BUFx12 over about 13 registers. With BUFx4 leaves over up to
# 30 registers within 60 um the gated netlist's tree took 2.9 mW at TT before routing, but once
# routed their clock edges reached 157.7 ps at TT on 677 register clock pins against sign-off's
# 60 ps (run power_3).

# TIMING REPAIR
# Margins over the flow's own estimate, measured in run full_2 by timing each endpoint with the
# global-route estimate of the flow and with sign-off's extracted parasitics
# (scripts/endpoint_slack.tcl, runs/closure_1.rst):
# - setup: the estimate was up to 24.7 ps more optimistic than sign-off on endpoints within 50 ps
#   (engine loop paths through a net of 70 loads), so the repairs keep 25 ps;
# - hold: on endpoints within 30 ps of the estimate, it was at most 11.4 ps more optimistic
#   (99.9% within 8.8 ps), so the repairs keep 12 ps in place of the 20 ps of run full_2, whose
#   margin buffered shift paths within one clock leaf.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The routed database's last setup misses are repaired by VT swap alone (flow/eco.tcl), keeping
# this margin (ps) over the flow's extracted slack, which read 8.9 ps below sign-off's on the
# worst path of run full_2.
export ECO_SETUP_MARGIN = 5
# Hold misses that the routed database still has are mended to this margin (ps) over the flow's
# extracted hold slack at the fast corner, by swaps towards slower twins (flow/eco.tcl).
export ECO_HOLD_MARGIN = 2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The RVT clock gates sit in RVT implant, so the RVT fillers join the platform's list.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
  DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# RUN
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 1
