PROJECT_ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/src_top.toml
ORFS_WORK ?= $(PROJECT_ROOT)/build/orfs
RESULTS = $(ORFS_WORK)/results/asap7/src_top/base
PLATFORM_DIR := $(PROJECT_ROOT)/build/platform/asap7

comma := ,
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The platform's config.mk overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan
# twin, and the RVT library is loaded only for the clock gate that src_clock_gate instantiates.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES)

.PHONY: platform synth floorplan place early check-floorplan report-place check-vt feed-points scan-shift model-test unit bench probes ci clean-flow

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/make_platform.py
	python3 scripts/make_platform.py --output $(PLATFORM_DIR)

synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

.PHONY: cts global-route detail-route route final report-cts report-global-route report-route layout-picture

# Later stages run without ORFS's dependency checks, which would synthesise again whenever
# an RTL file is newer than the placed database.
cts: platform
	$(ORFS) do-cts

global-route: platform
	$(ORFS) do-5_1_grt

detail-route: platform
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: global-route
	$(MAKE) detail-route

final: platform
	$(ORFS) do-finish

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff_early

check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	SCAN_CHAINS=$(ORFS_WORK)/reports/asap7/src_top/base/scan_chains.txt \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

report-place:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

report-cts:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=report_cts \
	  REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement

report-global-route:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=report_grt \
	  REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing

report-route:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=report_route \
	  REPORT_ODB=5_route.odb REPORT_SDC=5_route.sdc REPORT_PARASITICS=extract REPORT_SPEF=$(RESULTS)/5_route.spef

# The LEF paths are absolute because KLayout reads relative ones from the DEF's folder.
LAYOUT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram_256x128.lef)
LAYOUT_STAGE ?= 3_place
LAYOUT_PICTURE ?= runs/place.png

layout-picture:
	LAYOUT_ODB=$(RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_DEF=$(ORFS_WORK)/$(LAYOUT_STAGE).def \
	  openroad -no_init -exit scripts/write_def.tcl
	klayout -zz -r scripts/save_layout.py -rd def_file=$(ORFS_WORK)/$(LAYOUT_STAGE).def \
	  -rd lef_files=$(subst $(eval) ,$(comma),$(LAYOUT_LEFS)) -rd png_file=$(LAYOUT_PICTURE) -rd width=800

check-vt:
	NETLIST_ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(RESULTS)/3_place.v openroad -no_init -exit scripts/write_netlist.tcl
	python3 scripts/check_vt.py $(RESULTS)/3_place.v

feed-points:
	FEED_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/feed_points.tcl | grep -E '^\[power|^sources'

SCAN_DESIGN ?= $(RESULTS)/3_place.odb

scan-shift:
	sh scripts/scan_shift.sh $(SCAN_DESIGN)

# CHECKS WITHOUT LAYOUT
model-test:
	python3 -m unittest discover -s tests -p 'test_model*.py'
	rm -rf build/cases_check
	python3 model/gen_cases.py --output build/cases_check
	diff -r -x README.rst tests/cases build/cases_check

unit:
	sh tests/unit/run_cfg.sh
	sh tests/unit/run_unit.sh
	bash tests/unit/run_front.sh

bench:
	signoff run signoff/src_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

probes:
	sh scripts/latency_probe.sh
	sh scripts/reset_x.sh

# CI
ci: model-test bench probes unit place check-floorplan check-vt early

clean-flow:
	rm -rf $(ORFS_WORK)
