PROJECT_ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# make signoff runs every stage at this thread count, whatever NUM_CORES says, so that a run
# repeats another one exactly.
SIGNOFF_CORES = 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/src_top.toml
ORFS_WORK ?= $(PROJECT_ROOT)/build/orfs
# The checks of the final layout read the flow variant VARIANT (base unless a run is kept apart).
VARIANT ?= base
RESULTS = $(ORFS_WORK)/results/asap7/src_top/$(VARIANT)
BASE_RESULTS = $(ORFS_WORK)/results/asap7/src_top/base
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

.PHONY: power-stage power-groups rand-reset rand-reset-bad framing-wrap-bad bank-rw-bad gated-clock-bad mutant-proofs platform synth floorplan place early check-floorplan report-place check-vt feed-points scan-shift model-test unit bench probes ci clean-flow

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/make_platform.py
	python3 scripts/make_platform.py --output $(PLATFORM_DIR)
	touch $@

synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

.PHONY: cts global-route detail-route route eco final report-cts report-global-route report-route layout-picture layout-units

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

# Setup repair on the routed database by VT swap alone, with extracted parasitics; no cell moves
# and no wire changes (flow/eco.tcl): reads 5_3_fillcell.odb, writes 5_route.odb.
eco: platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

final: platform
	$(ORFS) do-finish do-gds

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff_early

PLACED_STAGE ?= 3_place
PLACED_CHAINS ?= $(ORFS_WORK)/reports/asap7/src_top/$(VARIANT)/scan_chains.txt
OUTLINE_DIE = $(shell sed -n 's/^export OUTLINE_DIE = //p' flow/config.mk)
check-floorplan:
	OUTLINE_DIE="$(OUTLINE_DIE)" FLOORPLAN_ODB=$(BASE_RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/$(PLACED_STAGE).odb \
	SCAN_CHAINS=$(PLACED_CHAINS) \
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

VT_STAGE ?= 3_place

# The README's picture: macros, cells coloured by unit, pins on their sides, no routing.
LAYOUT_UNITS_STAGE ?= 6_final
layout-units:
	PICTURE_ODB=$(RESULTS)/$(LAYOUT_UNITS_STAGE).odb PICTURE_DATA=build/layout_units.txt \
	  openroad -no_init -exit scripts/unit_picture.tcl
	python3 scripts/unit_picture.py build/layout_units.txt runs/layout.png

check-vt:
	NETLIST_ODB=$(RESULTS)/$(VT_STAGE).odb NETLIST_OUT=build/$(VT_STAGE)_vt.v openroad -no_init -exit scripts/write_netlist.tcl
	python3 scripts/check_vt.py build/$(VT_STAGE)_vt.v

feed-points:
	FEED_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/feed_points.tcl | grep -E '^\[power|^sources'

SCAN_DESIGN ?= $(RESULTS)/3_place.odb
SCAN_CHAINS_FILE ?= $(ORFS_WORK)/reports/asap7/src_top/base/scan_chains.txt

scan-shift:
	sh scripts/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS_FILE)

# FINAL CHECKS AND VIEWS
PYTHON_EXE ?= /opt/eda/bin/python3
CHAINS_CTS = $(ORFS_WORK)/reports/asap7/src_top/$(VARIANT)/scan_chains_cts.txt
VIEW_DIR ?= build/views

.PHONY: hold-classes hold-classes-bad ir-spec ir-listed ir-spec-bad scan-shift-bad check-gds-layers clock-tt scan-shift-final views integration-tables signoff-checks signoff
.PHONY: check-spares check-spares-bad

check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(RESULTS)/6_final.gds

clock-tt:
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_SDC=constraints/src_top_func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/clock_tt.tcl > build/clock_tt.log 2>&1 || \
	  { tail -n 20 build/clock_tt.log; exit 1; }
	grep -E "^CLOCK" build/clock_tt.log

# The same figures on the globally routed database, from the routes' estimates, to judge a tree
# change before detailed routing.
clock-tt-grt:
	CLOCK_ODB=$(RESULTS)/5_1_grt.odb CLOCK_SPEF=global_route CLOCK_SDC=constraints/src_top_func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/clock_tt.tcl > build/clock_tt_grt.log 2>&1 || \
	  { tail -n 20 build/clock_tt_grt.log; exit 1; }
	grep -E "^CLOCK" build/clock_tt_grt.log

SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

# Least FF hold slack on paths from the inputs, with sign-off's parasitics (integration notes).
input-hold:
	HOLD_ODB=$(RESULTS)/6_final.odb HOLD_SPEF=build/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads 2 -exit scripts/input_hold.tcl > build/input_hold.log 2>&1 || \
	  { tail -n 20 build/input_hold.log; exit 1; }
	grep -E "^INHOLD|^worst slack" build/input_hold.log

# Every hold buffer (hold*) classed by the ends of its worst FF hold path and their clock leaves.
HOLD_STAGE ?= 6_final
HOLD_ODB ?= $(RESULTS)/$(HOLD_STAGE).odb
HOLD_SPEF ?= $(if $(filter 6_final,$(HOLD_STAGE)),$(RESULTS)/6_final.spef)
HOLD_OUT ?= build/hold_classes/$(HOLD_STAGE)
HOLD_THREADS ?= 4
hold-classes:
	mkdir -p $(HOLD_OUT)
	HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl > $(HOLD_OUT)/hold_classes.log 2>&1 || \
	  { tail -n 20 $(HOLD_OUT)/hold_classes.log; exit 1; }
	grep -E "^HOLD_" $(HOLD_OUT)/hold_classes.log

# The classes on a copy of the tree database with one hold buffer cut from its loads: must fail.
hold-classes-bad:
	rm -rf build/hold_bad && mkdir -p build/hold_bad
	IN_ODB=$(RESULTS)/4_cts.odb OUT_ODB=build/hold_bad/cut.odb openroad -no_init -exit scripts/cut_hold_buffer.tcl
	if HOLD_ODB=build/hold_bad/cut.odb HOLD_SDC=$(RESULTS)/4_cts.sdc HOLD_OUT=build/hold_bad PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl > build/hold_bad.log 2>&1; then \
	  echo "hold-classes-bad: the classes passed a hold buffer without load"; exit 1; fi
	grep "^hold_classes: FAIL" build/hold_bad.log

# SPARE_USED names the used-spare list of a metal-only change for the scan and spare checks.
# Without it every spare must be unused.
SPARE_USED ?=

scan-shift-final:
	SPARE_USED=$(SPARE_USED) SCAN_OUT=build/scan_final sh scripts/scan_shift.sh $(RESULTS)/6_final.odb $(CHAINS_CTS)

# The shift test on a chain report with 20 flops of chain 0 in reverse order: it must fail.
scan-shift-bad:
	mkdir -p build/scan_bad
	python3 scripts/reverse_chain_block.py $(SCAN_CHAINS_FILE) build/scan_bad/chains_reversed.txt
	if SCAN_OUT=build/scan_bad sh scripts/scan_shift.sh $(SCAN_DESIGN) build/scan_bad/chains_reversed.txt \
	  > build/scan_bad.log 2>&1; then echo "scan-shift-bad: the shift test passed a mis-ordered chain"; exit 1; fi
	grep -E "^order:|^SCAN" build/scan_bad.log
	grep -q "^order: .* FAIL" build/scan_bad.log

# Spare clusters of a database against the insertion's conventions. The chain report must be the
# one of the same stage (scan_chains.txt before the tree, scan_chains_cts.txt after it).
SPARE_ODB ?= $(RESULTS)/6_final.odb
SPARE_CHAINS ?= $(CHAINS_CTS)
SPARE_OUT ?= build/spares
SPARE_RUN = SPARE_DONT_USE="$(DONT_USE)" openroad -no_init -threads 1 -exit scripts/check_spares.tcl
SPARE_CHECK = SPARE_CHAINS=$(SPARE_CHAINS) SPARE_USED=$(SPARE_USED) $(SPARE_RUN)

check-spares:
	mkdir -p $(SPARE_OUT)
	SPARE_ODB=$(SPARE_ODB) SPARE_OUT=$(SPARE_OUT) $(SPARE_CHECK) > $(SPARE_OUT)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^spares:|^FAIL|^check_spares|^Error" $(SPARE_OUT)/check_spares.log; \
	  [ $$status -eq 0 ] && grep -q "^check_spares: PASS" $(SPARE_OUT)/check_spares.log

# The check on three copies of SPARE_ODB, each with one fault: a spare input on a logic net, the
# cluster g34 removed, a spare flop's CLK left open. Each copy must fail, and for its own reason.
SPARE_BAD_DIR = build/spares_bad
check-spares-bad:
	rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	for fault in input_moved cluster_deleted clock_open; do \
	  bad=$(SPARE_BAD_DIR)/$$fault; \
	  SPARE_ODB=$(SPARE_ODB) SPARE_FAULT=$$fault SPARE_BAD_ODB=$$bad.odb \
	    openroad -no_init -threads 1 -exit scripts/spare_faults.tcl > $$bad.log 2>&1 || { tail -n 20 $$bad.log; exit 1; }; \
	  if SPARE_ODB=$$bad.odb SPARE_OUT=$$bad $(SPARE_CHECK) > $$bad.check.log 2>&1; then \
	    echo "check-spares-bad: the check passed the copy with $$fault"; exit 1; fi; \
	  echo "$$fault: $$(grep -c '^FAIL' $$bad.check.log) failure lines, among them:"; \
	  grep -F -x -f $$bad.odb.reason $$bad.check.log || \
	    { echo "check-spares-bad: $$fault did not fail for its reason"; grep "^FAIL" $$bad.check.log; exit 1; }; \
	done

# Static IR drop with the specification's macro power (1.5 and 4 mW in place of the macros' own),
# on the instance power of the last full sign-off run (build/signoff/src_top/power/instances.tsv),
# with the kit's layer resistances. ir-listed gives the macros their own Liberty power instead,
# as sign-off's analysis does; it is a figure for the record, not a check of the specification.
IR_SPEC_DIR ?= build/ir_spec
IR_LISTED_DIR ?= build/ir_listed
ir-spec:
	IR_OUT_DIR=$(IR_SPEC_DIR) bash scripts/ir_spec_power.sh

ir-listed:
	IR_OUT_DIR=$(IR_LISTED_DIR) IR_MACRO_POWER=listed bash scripts/ir_spec_power.sh

# The check on a copy of the final database without the 256x128 macro: it must fail.
ir-spec-bad:
	mkdir -p build/ir_bad
	IN_ODB=$(RESULTS)/6_final.odb OUT_ODB=build/ir_bad/no_macro.odb openroad -no_init -exit scripts/remove_macro.tcl
	if IR_ODB=build/ir_bad/no_macro.odb IR_OUT_DIR=build/ir_bad bash scripts/ir_spec_power.sh > build/ir_bad.log 2>&1; then \
	  echo "ir-spec-bad: the check passed a database without its 256x128 macro"; exit 1; fi
	grep -E "^IR_ERROR|^IR FAIL" build/ir_bad.log
	grep -q "^IR_ERROR .*no instance of macro fakeram_256x128" build/ir_bad.log

# WORKLOAD POWER BEFORE ROUTING
# sign-off's power check simulates the workload on the netlist of a stage's database, then stops
# at extraction, which needs detailed routes; its activity file serves power_estimate.tcl, which
# takes placement or global-route parasitics. POWER_STAGE is 4_cts or 5_1_grt.
POWER_STAGE ?= 4_cts
POWER_JUDGE = build/power_$(POWER_STAGE)
POWER_PARASITICS = $(if $(filter 5_1_grt,$(POWER_STAGE)),global_routing,placement)
power-stage:
	rm -rf $(POWER_JUDGE)
	mkdir -p $(POWER_JUDGE)/orfs/results/asap7/src_top/base
	ln -s $(RESULTS)/$(POWER_STAGE).odb $(POWER_JUDGE)/orfs/results/asap7/src_top/base/6_final.odb
	ln -s $(RESULTS)/1_2_yosys.v $(POWER_JUDGE)/orfs/results/asap7/src_top/base/1_2_yosys.v
	-signoff run $(SIGNOFF_CONFIG) --only power -D orfs=$(POWER_JUDGE)/orfs --out $(POWER_JUDGE)/signoff \
	  > $(POWER_JUDGE)/signoff.log 2>&1
	test -s $(POWER_JUDGE)/signoff/activity/activity.tcl
	POWER_ODB=$(RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_JUDGE)/signoff/activity/activity.tcl \
	  POWER_PARASITICS=$(POWER_PARASITICS) POWER_GUIDES=$(RESULTS)/route.guide POWER_OUT=$(POWER_JUDGE)/instances.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -threads 2 -exit scripts/power_estimate.tcl > $(POWER_JUDGE)/estimate.log 2>&1 || \
	  { tail -n 20 $(POWER_JUDGE)/estimate.log; exit 1; }
	grep "^POWER_PINS" $(POWER_JUDGE)/estimate.log
	python3 scripts/power_groups.py $(POWER_JUDGE)/instances.tsv --limits signoff/src_top.limits.toml \
	  --activity $(POWER_JUDGE)/signoff/activity/activity.tcl --groups 40 | tee $(POWER_JUDGE)/groups.txt

# The same grouping of a full sign-off run's instance power (make power-groups POWER_REPORT=build/signoff/src_top).
POWER_REPORT ?= build/signoff/src_top
power-groups:
	python3 scripts/power_groups.py $(POWER_REPORT)/power/instances.tsv --limits signoff/src_top.limits.toml \
	  --activity $(POWER_REPORT)/activity/activity.tcl --groups 40

# One OpenROAD session a step and corner, so that each timing model has only its own corner's delays.
VIEW_RUN ?= $(error name the run of the final database, e.g. VIEW_RUN=release_1)
VIEW_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_LOGS = $(VIEW_DIR)_logs
VIEW_IR_LOGS ?= build/ir_spec_$(VARIANT)/ir_spec_power.log build/ir_listed_$(VARIANT)/ir_spec_power.log
# Sign-off's report whose power and ir figures the integration notes give (make signoff-checks writes it).
VIEW_CONFIG ?= $(SIGNOFF_CONFIG)
VIEW_SIGNOFF ?= build/signoff/$(basename $(notdir $(VIEW_CONFIG)))/report.json

views:
	rm -rf $(VIEW_DIR) $(VIEW_LOGS)
	mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	for item in abstract parasitics constraints:typ:func constraints:typ:shift model:slow:func model:typ:func \
	  model:fast:func model:slow:shift model:typ:shift model:fast:shift; do \
	  set -- $$(echo $$item | tr : ' '); log=$(VIEW_LOGS)/$$(echo $$item | tr : _).log; \
	  VIEW_STEP=$$1 VIEW_CORNER=$$2 VIEW_MODE=$$3 VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_DIR)/src_top.spef \
	    VIEW_DIR=$(VIEW_DIR) VIEW_RULES=$(VIEW_RULES) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
	    openroad -no_init -threads 1 -exit scripts/write_views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep "^write_views" $$log; \
	done
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/src_top.gds
	cp $(CHAINS_CTS) $(VIEW_DIR)/src_top_scan_chains.txt
	cp scripts/make_platform.py $(VIEW_DIR)/make_platform.py
	python3 scripts/views_manifest.py $(VIEW_DIR) --run $(VIEW_RUN)

# Clock insertion at SS, TT and FF, then the generated tables of the integration notes.
# The spare clusters as make signoff's spare check wrote them.
VIEW_SPARES ?= build/spares_$(VARIANT)/clusters.tsv
integration-tables:
	mkdir -p $(VIEW_LOGS)
	for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(VIEW_DIR)/src_top.spef \
	    CLOCK_SDC=$(VIEW_DIR)/src_top_func.sdc CLOCK_PORTS=constraints/src_top_ports.sdc \
	    CLOCK_OUT=$(VIEW_LOGS)/clock_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -threads 2 -exit scripts/clock_latency.tcl > $(VIEW_LOGS)/clock_$$corner.log 2>&1 || \
	    { tail -n 20 $(VIEW_LOGS)/clock_$$corner.log; exit 1; }; \
	  grep "^CLOCK" $(VIEW_LOGS)/clock_$$corner.log; \
	done
	python3 scripts/views_tables.py --run $(VIEW_RUN) --views $(VIEW_DIR) \
	  --clocks $(VIEW_LOGS)/clock_slow.txt $(VIEW_LOGS)/clock_typ.txt $(VIEW_LOGS)/clock_fast.txt \
	  --config $(VIEW_CONFIG) --ir $(VIEW_IR_LOGS) --signoff $(VIEW_SIGNOFF) --out doc
	python3 scripts/spare_table.py --run $(VIEW_RUN) --clusters $(VIEW_SPARES) --out doc/integration_spares.rst

# The sign-off run and the project's own checks of the final layout, each run whatever the others gave.
signoff-checks: bench-src
	sh scripts/signoff_checks.sh $(VARIANT)

# From a clean checkout: the flow to GDS at SIGNOFF_CORES threads, then sign-off and every check
# of the final layout.
signoff: bench-src
	$(MAKE) place NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) cts NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) route NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) final NUM_CORES=$(SIGNOFF_CORES)
	sh scripts/signoff_checks.sh base

# BENCH
# The locked bench with tb/src_tb.patch applied, which design.json names: revision 2's ID and
# CTRL, and the runs core_reset_irq and framing_wrap.
BENCH_SRC = build/bench
.PHONY: bench-src
bench-src:
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp tb/src_tb.sv $(BENCH_SRC)/src_tb.sv
	patch -d $(BENCH_SRC) -p2 --no-backup-if-mismatch --quiet < tb/src_tb.patch

# CHECKS WITHOUT LAYOUT
model-test:
	python3 -m unittest discover -s tests -p 'test_model*.py'
	rm -rf build/cases_check
	python3 model/gen_cases.py --output build/cases_check
	diff -r -x README.rst tests/cases build/cases_check

unit: bench-src
	bash tests/bank_rw/run_bench.sh
	sh tests/unit/run_cfg.sh
	sh tests/unit/run_unit.sh
	bash tests/unit/run_front.sh
	$(PYTHON_EXE) tests/gds_layers/test_check_gds_layers.py
	python3 tests/views_tables/test_views_tables.py
	python3 tests/check_vt/test_check_vt.py
	python3 tests/eco_table/test_eco_table.py -k used_counted_apart -k cluster_short_of_cells -k used_cluster_unknown

bench: bench-src
	signoff run signoff/src_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Every bench run with random initial values, seeds 1 and 42, so that nothing depends on the
# state before the first reset.
rand-reset: bench-src
	OUT=$(PROJECT_ROOT)/build/rand_reset SEEDS="1 42" RESET_INIT=random bash tests/bank_rw/run_bench.sh

# The same on a copy of the RTL whose checks start at once, as release 1.3's did: must fail.
rand-reset-bad: bench-src
	rm -rf build/rand_reset_bad && mkdir -p build/rand_reset_bad
	cp rtl/*.sv build/rand_reset_bad/
	sed -i 's/if (rst_n \&\& checks_armed) begin/if (rst_n) begin/' build/rand_reset_bad/src_seq.sv
	! cmp -s rtl/src_seq.sv build/rand_reset_bad/src_seq.sv
	if RTL=build/rand_reset_bad OUT=$(PROJECT_ROOT)/build/rand_reset_bad/out SEEDS="1 42" RESET_INIT=random \
	  bash tests/bank_rw/run_bench.sh > build/rand_reset_bad.log 2>&1; then \
	  echo "rand-reset-bad: the runs passed on checks that read the state before reset"; exit 1; fi
	grep -m 3 "^FAIL\|runs passed" build/rand_reset_bad.log
	grep -q "Assertion failed in src_tb.dut.u_seq" build/rand_reset_bad.log

# The framing_wrap run on a copy of the RTL whose error counters stop at 255 and whose framing
# bits are set only by a higher count, as before the counters wrapped: must fail.
FRAMING_BAD = build/framing_wrap_bad
framing-wrap-bad: bench-src
	rm -rf $(FRAMING_BAD) && mkdir -p $(FRAMING_BAD)
	cp -r rtl $(FRAMING_BAD)/rtl
	sed -i 's/\(base\|enh\)_errors <= \1_errors + 8.d1;/\1_errors <= (\1_errors == 8'"'"'hff) ? \1_errors : \1_errors + 8'"'"'d1;/' \
	  $(FRAMING_BAD)/rtl/src_seq.sv
	sed -i 's/!= previous_\(base\|enh\)_errors)/> previous_\1_errors)/' $(FRAMING_BAD)/rtl/src_ahb_regs.sv
	test "$$(diff rtl/src_seq.sv $(FRAMING_BAD)/rtl/src_seq.sv | grep -c '^[<>]')" = 4
	test "$$(diff rtl/src_seq.sv $(FRAMING_BAD)/rtl/src_seq.sv | grep -c '^> .*_errors == 8.hff')" = 2
	test "$$(diff rtl/src_ahb_regs.sv $(FRAMING_BAD)/rtl/src_ahb_regs.sv | grep -c '^[<>]')" = 4
	test "$$(diff rtl/src_ahb_regs.sv $(FRAMING_BAD)/rtl/src_ahb_regs.sv | grep -c '^> .*> previous_.*_errors)')" = 2
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --x-assign unique --x-initial unique -j 2 --top-module src_tb -Mdir $(FRAMING_BAD)/obj -o bench \
	  sim/fakeram7_128x64.sv sim/fakeram_256x128.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(addprefix $(FRAMING_BAD)/,$(RTL_FILES)) $(BENCH_SRC)/src_tb.sv > $(FRAMING_BAD)/build.log 2>&1 || \
	  { tail -n 20 $(FRAMING_BAD)/build.log; exit 1; }
	-timeout 300 $(FRAMING_BAD)/obj/bench +test=framing_wrap +period_ns=1.0 > $(FRAMING_BAD).log 2>&1
	if grep -q "^BENCH PASS" $(FRAMING_BAD).log; then \
	  echo "framing-wrap-bad: the run passed counters that stop at 255"; exit 1; fi
	grep "^BENCH FAIL" $(FRAMING_BAD).log
	for port in base enhancement; do \
	  grep -q "^BENCH FAIL framing_wrap: $$port port, STATUS after the 256th error: " $(FRAMING_BAD).log && \
	  grep -q "^BENCH FAIL framing_wrap: $$port port, irq low after the 256th error " $(FRAMING_BAD).log || \
	  { echo "framing-wrap-bad: no STATUS or irq failure after the $$port port's 256th error"; exit 1; }; \
	done

# The bank checks on a copy of the RTL whose pass 1 writes back into the bank it reads: must fail.
bank-rw-bad: bench-src
	rm -rf build/bank_rw_bad && mkdir -p build/bank_rw_bad
	cp -r rtl build/bank_rw_bad/rtl
	sed -i 's/bank_7 <= bank_plus(tag\[6\].bank, 2.d1);/bank_7 <= bank_plus(tag[6].bank, 2'"'"'d0);/' build/bank_rw_bad/rtl/src_seq.sv
	! cmp -s rtl/src_seq.sv build/bank_rw_bad/rtl/src_seq.sv
	if RTL=build/bank_rw_bad/rtl OUT=build/bank_rw_bad/out bash tests/bank_rw/run_bench.sh > build/bank_rw_bad.log 2>&1; then \
	  echo "bank-rw-bad: the bank checks passed a bank that is read in the cycle of its write"; exit 1; fi
	grep -m 3 "BENCH FAIL\|runs passed" build/bank_rw_bad.log

# The clock check on a copy of the RTL whose gate of queue entry 5 in g_bac[0] takes the inverted
# clock, as mutant 7 of sign-off's draw does: must fail.
gated-clock-bad: bench-src
	rm -rf build/gated_clock_bad && mkdir -p build/gated_clock_bad
	cp -r rtl build/gated_clock_bad/rtl
	sed -i '/begin : g_entry$$/,/\.gated_clk/ s/^      \.clk       (clk),$$/      .clk       (INDEX == 0 \&\& entry == 5 ? ~clk : clk),/' \
	  build/gated_clock_bad/rtl/src_bac.sv
	test "$$(diff rtl/src_bac.sv build/gated_clock_bad/rtl/src_bac.sv | grep -c '^>')" = 1
	if RTL=build/gated_clock_bad/rtl OUT=$(PROJECT_ROOT)/build/gated_clock_bad/out bash tests/bank_rw/run_bench.sh \
	  > build/gated_clock_bad.log 2>&1; then \
	  echo "gated-clock-bad: the clock check passed a gate on the inverted clock"; exit 1; fi
	grep -m 3 "^FAIL\|runs passed" build/gated_clock_bad.log
	grep -q "g_bac\[0\].u_bac.g_entry\[5\].u_gate.u_icg.u_gated_clock_check: gated clock rose at" build/gated_clock_bad.log

# Evidence for the surviving mutants: sby proofs of the spill and synchronizer mutants, and the
# window-lag runs of the front-end bench on the window_sids mutant (about 5 minutes).
mutant-proofs:
	sh tests/mutants/run_proofs.sh

PROBE_OUT ?= build
probes: bench-src
	DESIGN_JSON=$(DESIGN_JSON) PROBE_OUT=$(PROBE_OUT) sh scripts/latency_probe.sh
	DESIGN_JSON=$(DESIGN_JSON) PROBE_OUT=$(PROBE_OUT) sh scripts/reset_x.sh

# CI
# The checks without layout run beside the flow through placement (scripts/ci.sh).
ci:
	sh scripts/ci.sh

clean-flow:
	rm -rf $(ORFS_WORK)
