# Commands of the project's own checks beside sign-off

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 4
CHECK_SEED ?= 1

CHECK_BUILD = $(BUILD_DIR)/checks
SIGNOFF_BUILD = $(BUILD_DIR)/signoff
export FLOW_HOME

# Tools
# The scripts get these command lines from the environment. The simulator's lines hold {top} and {files},
# which the scripts fill in with the bench and a file list.
export CHECK_TIMER = laypnr -no_splash -threads $(CHECK_THREADS) -exit
export CHECK_SIMULATE = poppy sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --top {top} -f {files}
export CHECK_SIMULATE_GATES = poppy sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS) -nospecify --top {top} -f {files}

# One check in the layout tool: its log goes to a file, its result line to the terminal.
# $(1) script, $(2) log, $(3) name for a missing result
define timer_check
mkdir -p $(dir $(2)); \
$(CHECK_TIMER) $(1) > $(2) 2>&1; status=$$?; \
if ! grep -E '^CHECK ' $(2); then echo "CHECK $(3) FAIL no result, log $(2)"; status=1; fi
endef

# Final layouts
# The sign-off run writes each level's final netlist, DEF and extracted parasitics. Any of these can be set
# on the command line to check an earlier stage, such as TILE_DESIGN=build/tile/placed.def.
TILE_DESIGN ?= $(SIGNOFF_BUILD)/tile/layout/final.def
CLUSTER_DESIGN ?= $(SIGNOFF_BUILD)/cluster/layout/final.def
TILE_NETLIST_FINAL ?= $(SIGNOFF_BUILD)/tile/layout/final.v
CLUSTER_NETLIST_FINAL ?= $(SIGNOFF_BUILD)/cluster/layout/final.v
TILE_SPEF ?= $(SIGNOFF_BUILD)/tile/parasitics/CORNER.spef
CLUSTER_SPEF ?= $(SIGNOFF_BUILD)/cluster/parasitics/CORNER.spef
TILE_LEF ?= $(BUILD_DIR)/tile/attn_tile.lef
SENSOR_LEF = $(PROJECT_DIR)/views/thermal_sensor.lef
SENSOR_MODEL = $(PROJECT_DIR)/tb/thermal_sensor_model.sv

.PHONY: checks check-fourstate check-fourstate-rtl check-fourstate-gates check-slvt check-slvt-tile \
  check-slvt-cluster check-scan check-scan-tile check-scan-cluster check-flat-timing check-skew check-hold-budget \
  check-selftest

checks: check-fourstate check-slvt check-scan check-flat-timing check-skew check-hold-budget cluster-equiv-final

# Four-state reset
# The RTL hides some unknowns behind if statements, so the final netlists run the same bench too.
check-fourstate: check-fourstate-rtl check-fourstate-gates

check-fourstate-rtl:
	CHECK_BUILD=$(CHECK_BUILD) $(PROJECT_DIR)/scripts/fourstate.sh

check-fourstate-gates:
	CHECK_BUILD=$(CHECK_BUILD)/gates FOURSTATE_NETLISTS="$(CLUSTER_NETLIST_FINAL) $(TILE_NETLIST_FINAL)" \
	  $(PROJECT_DIR)/scripts/fourstate.sh

# SLVT share
check-slvt: check-slvt-tile check-slvt-cluster

check-slvt-tile:
	@$(call timer_check,$(PROJECT_DIR)/scripts/check_slvt.tcl,$(CHECK_BUILD)/slvt_tile.log,slvt_tile) \
	  ; exit $$status
check-slvt-tile: export SLVT_DESIGN = $(TILE_DESIGN)
check-slvt-tile: export SLVT_TOP = attn_tile
check-slvt-tile: export SLVT_LEVEL = tile
check-slvt-tile: export SLVT_LEFS = $(SENSOR_LEF)

check-slvt-cluster:
	@$(call timer_check,$(PROJECT_DIR)/scripts/check_slvt.tcl,$(CHECK_BUILD)/slvt_cluster.log,slvt_cluster) \
	  ; exit $$status
check-slvt-cluster: export SLVT_DESIGN = $(CLUSTER_DESIGN)
check-slvt-cluster: export SLVT_TOP = attn_cluster
check-slvt-cluster: export SLVT_LEVEL = cluster
check-slvt-cluster: export SLVT_LEFS = $(SENSOR_LEF) $(TILE_LEF)

# Scan shift
check-scan: check-scan-tile check-scan-cluster

# A layout with spare islands gives the count of their flops, which the chains must hold.
SCAN_SPARE_FLOPS_TILE ?=
SCAN_SPARE_FLOPS_CLUSTER ?=

check-scan-tile:
	CHECK_BUILD=$(CHECK_BUILD) SCAN_NAME=tile SCAN_TOP=attn_tile SCAN_DESIGN="$(TILE_NETLIST_FINAL)" \
	  SCAN_SPARE_FLOPS=$(SCAN_SPARE_FLOPS_TILE) \
	  SCAN_LEFS=$(SENSOR_LEF) SCAN_MODELS=$(SENSOR_MODEL) $(PROJECT_DIR)/scripts/scan_shift.sh

check-scan-cluster:
	CHECK_BUILD=$(CHECK_BUILD) SCAN_NAME=cluster SCAN_TOP=attn_cluster SCAN_CLOCKS="clk hclk" \
	  SCAN_SPARE_FLOPS=$(SCAN_SPARE_FLOPS_CLUSTER) \
	  SCAN_DESIGN="$(CLUSTER_NETLIST_FINAL) $(TILE_NETLIST_FINAL)" SCAN_LEFS=$(SENSOR_LEF) \
	  SCAN_MODELS=$(SENSOR_MODEL) $(PROJECT_DIR)/scripts/scan_shift.sh

# Flat timing and skew
# Every tile instance gets the tile's own parasitics. The sensor's views stand beside the kit's libraries.
# The top's constraints of each mode are constraints/CHECK_SDC_PREFIX_MODE.sdc, a grade's with its own prefix.
CHECK_SDC_PREFIX ?= cluster
FLAT_SETTINGS = FLAT_TOP=attn_cluster FLAT_NETLISTS="$(CLUSTER_NETLIST_FINAL) $(TILE_NETLIST_FINAL)" \
  FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(CLUSTER_SPEF)) FLAT_BLOCKS=attn_tile=$(subst CORNER,$$corner,$(TILE_SPEF)) \
  FLAT_LIBS=$(PROJECT_DIR)/views/thermal_sensor_$$(echo $$corner | tr A-Z a-z).lib FLAT_CORNER=$$corner

check-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    export $(FLAT_SETTINGS) FLAT_MODE=$$mode FLAT_SDC=$(PROJECT_DIR)/constraints/$(CHECK_SDC_PREFIX)_$$mode.sdc; \
	    $(call timer_check,$(PROJECT_DIR)/scripts/flat_timing.tcl,$(CHECK_BUILD)/flat_timing_$${mode}_$$corner.log,flat_timing_$${mode}); \
	    [ $$status = 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

check-skew:
	@failed=0; \
	for corner in SS FF; do \
	  export $(FLAT_SETTINGS) FLAT_SDC=$(PROJECT_DIR)/constraints/$(CHECK_SDC_PREFIX)_func.sdc; \
	  $(call timer_check,$(PROJECT_DIR)/scripts/check_skew.tcl,$(CHECK_BUILD)/clock_skew_$$corner.log,clock_skew); \
	  [ $$status = 0 ] || failed=1; \
	done; \
	exit $$failed

# Lane input hold budget
# Flat, no tile lane input may change earlier than the tile's minimum input delay allows, counted from its
# tile's mean clock arrival: HOLD_BUDGET_PS before it (40 in release 1.0), or after it when negative.
HOLD_BUDGET_PS ?= 40

check-hold-budget:
	@failed=0; \
	for corner in FF SS; do \
	  export $(FLAT_SETTINGS) FLAT_SDC=$(PROJECT_DIR)/constraints/$(CHECK_SDC_PREFIX)_func.sdc HOLD_BUDGET_PS=$(HOLD_BUDGET_PS); \
	  $(call timer_check,$(PROJECT_DIR)/scripts/hold_budget.tcl,$(CHECK_BUILD)/hold_budget_$$corner.log,hold_budget); \
	  [ $$status = 0 ] || failed=1; \
	done; \
	exit $$failed

# Self-test
# Each check runs on an input that it must pass and on one that it must fail. The small design in
# tests/checks is synthesized and laid out here for the scan, timing and skew checks, in a clean and a
# faulty version each.
SELFTEST = $(CHECK_BUILD)/selftest
SELFTEST_CASES = $(PROJECT_DIR)/tests/checks
SELFTEST_LIBS = $(foreach flavour,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SELFTEST_SYNTH = gatesyn $(addprefix --lib ,$(SELFTEST_LIBS)) --threads $(CHECK_THREADS) --same-polarity \
  --dont-use 'SDF*' --dont-use 'ICG*' --dont-use 'DFFHQx4*' --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*'
SELFTEST_LAYOUT = $(CHECK_TIMER) $(SELFTEST_CASES)/mini_layout.tcl

$(SELFTEST)/mini_block.v: $(SELFTEST_CASES)/mini_block.sv
	mkdir -p $(SELFTEST)
	$(SELFTEST_SYNTH) --top mini_block -o $@ $< > $(SELFTEST)/synth_block.log 2>&1

$(SELFTEST)/mini_top.v: $(SELFTEST_CASES)/mini_top.sv $(SELFTEST_CASES)/mini_block.sv
	mkdir -p $(SELFTEST)
	$(SELFTEST_SYNTH) --top mini_top --blackbox mini_block -o $@ $^ > $(SELFTEST)/synth_top.log 2>&1

$(SELFTEST)/block/mini_block.spef: $(SELFTEST)/mini_block.v $(SELFTEST_CASES)/mini_layout.tcl $(SELFTEST_CASES)/mini.sdc
	MINI_LEVEL=block MINI_NETLIST=$< MINI_OUT=$(dir $@) $(SELFTEST_LAYOUT) > $(SELFTEST)/layout_block.log 2>&1

$(SELFTEST)/block_fault/mini_block.spef: $(SELFTEST)/mini_block.v $(SELFTEST_CASES)/mini_layout.tcl
	MINI_SCAN_FAULT=1 MINI_LEVEL=block MINI_NETLIST=$< MINI_OUT=$(dir $@) $(SELFTEST_LAYOUT) \
	  > $(SELFTEST)/layout_block_fault.log 2>&1

$(SELFTEST)/top/mini_top.spef: $(SELFTEST)/mini_top.v $(SELFTEST)/block/mini_block.spef
	MINI_LEVEL=top MINI_NETLIST=$< MINI_BLOCK=$(SELFTEST)/block MINI_OUT=$(dir $@) $(SELFTEST_LAYOUT) \
	  > $(SELFTEST)/layout_top.log 2>&1

$(SELFTEST)/top_skewed/mini_top.spef: $(SELFTEST)/mini_top.v $(SELFTEST)/block/mini_block.spef
	MINI_CLOCK_DELAY=2 MINI_LEVEL=top MINI_NETLIST=$< MINI_BLOCK=$(SELFTEST)/block MINI_OUT=$(dir $@) \
	  $(SELFTEST_LAYOUT) > $(SELFTEST)/layout_top_skewed.log 2>&1

# The RTL with STATUS out of reset
$(SELFTEST)/rtl_status_reset/rtl/attn_ctrl_core.sv: $(wildcard $(PROJECT_DIR)/rtl/*.sv) \
  $(SELFTEST_CASES)/fourstate_status_reset.patch
	rm -rf $(SELFTEST)/rtl_status_reset && mkdir -p $(SELFTEST)/rtl_status_reset
	cp -r $(PROJECT_DIR)/rtl $(SELFTEST)/rtl_status_reset/
	patch -d $(SELFTEST)/rtl_status_reset -p1 < $(SELFTEST_CASES)/fourstate_status_reset.patch

SELFTEST_FIXTURES = $(SELFTEST)/block/mini_block.spef $(SELFTEST)/block_fault/mini_block.spef \
  $(SELFTEST)/top/mini_top.spef $(SELFTEST)/top_skewed/mini_top.spef \
  $(SELFTEST)/rtl_status_reset/rtl/attn_ctrl_core.sv

# $(1) check, $(2) input, $(3) expected exit (pass or fail), $(4) command
define selftest_case
	@$(4) > $(SELFTEST)/$(1)_$(2).out 2>&1; status=$$?; \
	result=$$(grep -E '^CHECK ' $(SELFTEST)/$(1)_$(2).out | tail -1); \
	if [ -z "$$result" ]; then verdict=none; elif [ $$status = 0 ]; then verdict=pass; else verdict=fail; fi; \
	if [ $$verdict = $(3) ]; then mark=ok; else mark=WRONG; echo $(1)_$(2) >> $(SELFTEST)/wrong; fi; \
	printf '%-6s %-12s %-16s %s\n' $$mark $(1) $(2) "$${result:-no result line, see $(SELFTEST)/$(1)_$(2).out}"

endef

SELFTEST_MINI = FLAT_TOP=mini_top FLAT_SDC=$(SELFTEST_CASES)/mini.sdc FLAT_CORNER=SS \
  FLAT_NETLISTS="$(SELFTEST)/top/mini_top.v $(SELFTEST)/block/mini_block.v" \
  FLAT_TOP_SPEF=$(SELFTEST)/top/mini_top.spef FLAT_BLOCKS=mini_block=$(SELFTEST)/block/mini_block.spef
SELFTEST_SKEWED = FLAT_TOP=mini_top FLAT_SDC=$(SELFTEST_CASES)/mini.sdc FLAT_CORNER=SS \
  FLAT_NETLISTS="$(SELFTEST)/top_skewed/mini_top.v $(SELFTEST)/block/mini_block.v" \
  FLAT_TOP_SPEF=$(SELFTEST)/top_skewed/mini_top.spef FLAT_BLOCKS=mini_block=$(SELFTEST)/block/mini_block.spef
# The kit's RVT flops at SS, TT and FF, as three views of one block in corner order
# A missing file is named as such, so that the passing case fails on it.
SELFTEST_SEQ_LIBS = $(foreach corner,SS TT FF,$(or $(firstword $(wildcard \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_*.lib)), \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/no_SEQ_RVT_$(corner)_view.lib))
SELFTEST_RTL = $(SELFTEST)/rtl_status_reset/rtl
SELFTEST_PATCHED = $(SELFTEST_RTL)/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv,$(wildcard $(SELFTEST_RTL)/*.sv))

check-selftest: $(SELFTEST_FIXTURES)
	@rm -f $(SELFTEST)/wrong
	$(call selftest_case,slvt,at_limit,pass,SLVT_DESIGN=$(SELFTEST_CASES)/slvt_at_limit.v SLVT_TOP=slvt_at_limit \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/check_slvt.tcl)
	$(call selftest_case,slvt,over_limit,fail,SLVT_DESIGN=$(SELFTEST_CASES)/slvt_over_limit.v SLVT_TOP=slvt_over_limit \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/check_slvt.tcl)
	$(call selftest_case,fourstate,rtl,pass,CHECK_BUILD=$(SELFTEST)/rtl $(PROJECT_DIR)/scripts/fourstate.sh)
	$(call selftest_case,fourstate,status_reset,fail,CHECK_BUILD=$(SELFTEST)/status_reset \
	  FOURSTATE_SOURCES="$(SELFTEST_PATCHED)" $(PROJECT_DIR)/scripts/fourstate.sh)
	$(call selftest_case,scan_shift,stitched,pass,CHECK_BUILD=$(SELFTEST)/scan SCAN_TOP=mini_block \
	  SCAN_DESIGN=$(SELFTEST)/block/mini_block.v $(PROJECT_DIR)/scripts/scan_shift.sh)
	$(call selftest_case,scan_shift,spare_flops_missing,fail,CHECK_BUILD=$(SELFTEST)/scan_spare SCAN_TOP=mini_block \
	  SCAN_SPARE_FLOPS=2 SCAN_DESIGN=$(SELFTEST)/block/mini_block.v $(PROJECT_DIR)/scripts/scan_shift.sh)
	$(call selftest_case,scan_shift,enable_tied,fail,CHECK_BUILD=$(SELFTEST)/scan_fault SCAN_TOP=mini_block \
	  SCAN_DESIGN=$(SELFTEST)/block_fault/mini_block.v $(PROJECT_DIR)/scripts/scan_shift.sh)
	$(call selftest_case,flat_timing,clean,pass,$(SELFTEST_MINI) $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,flat_timing,tight_clock,fail,$(SELFTEST_MINI) FLAT_SDC=$(SELFTEST_CASES)/mini_tight.sdc \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,flat_timing,clean_ff,pass,$(SELFTEST_MINI) FLAT_CORNER=FF \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,flat_timing,setup_short,fail,$(SELFTEST_MINI) FLAT_SDC=$(SELFTEST_CASES)/mini_setup_short.sdc \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,flat_timing,hold_short,fail,$(SELFTEST_MINI) FLAT_CORNER=FF \
	  FLAT_SDC=$(SELFTEST_CASES)/mini_hold_short.sdc $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,flat_timing,missing_spef,fail,$(SELFTEST_MINI) FLAT_TOP_SPEF=$(SELFTEST)/none.spef \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/flat_timing.tcl)
	$(call selftest_case,clock_skew,clean,pass,$(SELFTEST_MINI) $(CHECK_TIMER) $(PROJECT_DIR)/scripts/check_skew.tcl)
	$(call selftest_case,clock_skew,delayed_block,fail,$(SELFTEST_SKEWED) \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/check_skew.tcl)
	$(call selftest_case,hold_budget,clean,pass,$(SELFTEST_MINI) HOLD_BUDGET_PS=40 \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_budget.tcl)
	$(call selftest_case,hold_budget,delayed_block,fail,$(SELFTEST_SKEWED) HOLD_BUDGET_PS=40 \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_budget.tcl)
	$(call selftest_case,views_corners,kit_flops,pass,python3 $(PROJECT_DIR)/scripts/liberty_corners.py \
	  --name views_corners $(SELFTEST_SEQ_LIBS))
	$(call selftest_case,views_corners,slow_as_fast,fail,python3 $(PROJECT_DIR)/scripts/liberty_corners.py \
	  --name views_corners $(wordlist 1,2,$(SELFTEST_SEQ_LIBS)) $(firstword $(SELFTEST_SEQ_LIBS)))
	@if [ -f $(SELFTEST)/wrong ]; then echo "SELFTEST FAIL $$(wc -l < $(SELFTEST)/wrong) cases wrong"; exit 1; fi
	@echo "SELFTEST PASS"
