PROJECT_ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/src_top.toml
ORFS_WORK ?= $(PROJECT_ROOT)/build/orfs
RESULTS = $(ORFS_WORK)/results/asap7/src_top/base
PLATFORM_DIR := $(PROJECT_ROOT)/build/platform/asap7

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

.PHONY: platform synth floorplan place early check-floorplan report-place check-vt model-test unit bench probes ci clean-flow

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/make_platform.py
	python3 scripts/make_platform.py --output $(PLATFORM_DIR)

synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff_early

check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	SCAN_CHAINS=$(ORFS_WORK)/reports/asap7/src_top/base/scan_chains.txt \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

report-place:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

check-vt:
	NETLIST_ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(RESULTS)/3_place.v openroad -no_init -exit scripts/write_netlist.tcl
	python3 scripts/check_vt.py $(RESULTS)/3_place.v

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
	signoff run signoff/src_top.toml --only lock,design,bench,mutants --out build/signoff_bench

probes:
	sh scripts/latency_probe.sh
	sh scripts/reset_x.sh

# CI
ci: model-test bench probes unit place check-floorplan check-vt early

clean-flow:
	rm -rf $(ORFS_WORK)
