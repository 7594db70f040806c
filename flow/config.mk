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
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Flops become scan flops before the core is sized, so that 48% holds with the scan area.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# The RVT clock gates sit in RVT implant, so the RVT fillers join the platform's list.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
  DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# RUN
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 1
