# Furlong-ATTN: build, layout, checks and sign-off of the tile and the cluster

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/flow.mk
-include tools/cluster.mk
include tools/checks.mk
include tools/ci.mk
include tools/handoff.mk
include tools/eco.mk
include tools/cluster_power.mk
include tools/recode.mk
include tools/spare.mk
include tools/spare_fix.mk
include tools/metal.mk
include tools/nan.mk

.PHONY: test ci model-test function function-tile function-cluster function-eco function-recode early early-tile early-cluster \
  floorplan-check cluster-floorplan-check tile-placed-check signoff views

# What CI runs on every landing
test: ci

# The testbench runs of each release and the layout steps go side by side, each group in order.
# The benches with their mutants run ahead of the layouts. Beside all six groups, the sign-off command's mutant
# runner once failed to start a bench run ("Text file busy").
ci: model-test check-selftest islands-selftest handoff-selftest
	$(MAKE) -j 3 --output-sync=recurse ci-function ci-function-eco ci-function-metal SIGNOFF_JOBS=5
	$(MAKE) function-cluster-faults
	$(MAKE) -j 4 --output-sync=recurse ci-layout ci-power ci-1200 ci-spare
	@echo "CI: every step passed"

.PHONY: ci-function ci-function-eco ci-function-metal ci-layout ci-power ci-1200 ci-spare
ci-function:
	$(MAKE) -j 1 function-tile function-cluster

# The benches of releases 1.6 and 1.7, the read-only writes and then the NaN events, with mutants and coverage on
# each patched copy
ci-function-metal:
	$(MAKE) -j 1 function-metal
	$(MAKE) -j 1 function-nan

# Release 1.1's bench with mutants and coverage, and the locked bench alone on release 1.3's recoded copy
ci-function-eco:
	$(MAKE) -j 1 function-eco FUNCTION_ECO_CHECKS=$(FUNCTION_CHECKS)
	$(MAKE) -j 1 function-recode

# After the tile's views: release 1.3's proof of the recoded RTL against release 1.1's, with its failing case
ci-layout:
	$(MAKE) -j 1 tile-place tile-placed-check tile-placed-check-selftest floorplan-check tile-equiv-placed early \
	  cluster-floorplan-check equiv-final-selftest recode-equiv recode-equiv-selftest

# Release 1.2's tile through placement, with its early sign-off, floorplan, scan and equivalence checks
ci-power:
	$(MAKE) -j 1 power-tile-place power-tile-placed-check power-floorplan-check power-tile-scan-placed \
	  power-tile-equiv-placed power-early-tile

# The 1.2 GHz grade's tile through placement, with its early sign-off, floorplan, scan and equivalence checks
ci-1200:
	$(MAKE) -j 1 tile-1200-place tile-1200-placed-check tile-1200-floorplan-check tile-1200-scan-placed \
	  tile-1200-equiv-placed early-tile-1200

# The base's tile through the island step, with its early sign-off, floorplan, scan, equivalence and island checks
ci-spare:
	$(MAKE) -j 1 tile-spare-place tile-spare-placed-check tile-spare-floorplan-check tile-spare-scan-placed \
	  tile-spare-equiv-placed early-tile-spare islands-tile

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The hand-off manifest's list: a picture that a hand-off names must be in its folder
.PHONY: handoff-selftest
handoff-selftest:
	$(PYTHON) -m pytest -q tests/test_handoff_manifest.py

# Testbench, mutants and coverage on the RTL
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8

function: function-tile function-cluster function-eco

# The locked bench, and release 1.7's patched copy, with one more run: running max words that tie with a block
# max of zero. Sign-off takes these as second benches of the same top, in its mutants and coverage.
TIES_PATCH = $(PROJECT_DIR)/tests/bench/max_ties.patch
TIES_BENCH = $(BUILD_DIR)/bench/attn_cluster_ties_tb.sv
TIES_BENCH_NAN = $(BUILD_DIR)/bench/nan/attn_cluster_ties_tb.sv
ties_bench = mkdir -p $(dir $@) && patch --no-backup-if-mismatch --batch -o $@ $(1) < $(TIES_PATCH)

.PHONY: ties-bench ties-bench-nan ties-run
ties-bench: $(TIES_BENCH)
ties-bench-nan: $(TIES_BENCH_NAN)

$(TIES_BENCH): $(PROJECT_DIR)/tb/attn_cluster_tb.sv $(TIES_PATCH)
	$(call ties_bench,$<)

$(TIES_BENCH_NAN): $(NAN_SOURCES)/applied $(TIES_PATCH)
	$(call ties_bench,$(NAN_SOURCES)/tb/attn_cluster_tb.sv)

# The same run in the simulator on the RTL, as an own test that sign-off's fault entry can watch fail
ties-run: $(TIES_BENCH)
	scripts/bench_run.sh bench_max_ties attn_cluster_ties_tb $(TIES_BENCH) +test=max_ties +seed=1 +period_ns=0.8888

function-tile: ties-bench
	$(SIGNOFF) run signoff/tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/tile.function

function-cluster: ties-bench
	$(SIGNOFF) run signoff/cluster.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/cluster.function

# The top's fault entry, which watches the second bench's run fail in the simulator. CI runs it once the
# benches are done, because the sign-off command copies the build folder for the faulted copy.
.PHONY: function-cluster-faults
function-cluster-faults: ties-bench
	$(SIGNOFF) run signoff/cluster.toml --only faults -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/cluster.faults

# Release 1.1 on its patched copy, with the fault that runs its bench on the RTL of 1.0. CI leaves the fault to
# make signoff, whose whole run has it too.
FUNCTION_ECO_CHECKS ?= $(FUNCTION_CHECKS),faults

function-eco: eco-sources
	$(SIGNOFF) run signoff/cluster_eco1.toml --only $(FUNCTION_ECO_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/cluster_eco1.function

# Release 1.3: the locked bench, unchanged and with all its runs, on the recoded copy
FUNCTION_RECODE_CHECKS ?= lock,design,bench

.PHONY: function-recode
function-recode: recode-sources
	$(SIGNOFF) run signoff/cluster_recode.toml --only $(FUNCTION_RECODE_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/cluster_recode.function

# Release 1.6 on its patched copy: its own bench patch on the locked bench, with mutants and coverage
FUNCTION_METAL_CHECKS ?= $(FUNCTION_CHECKS)

.PHONY: function-metal
function-metal: metal-sources
	$(SIGNOFF) run signoff/cluster_metal_1200.toml --only $(FUNCTION_METAL_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/cluster_metal_1200.function

# Release 1.7 on its patched copy: its bench patch after release 1.6's, with mutants and coverage in the tile
# and at the top
FUNCTION_NAN_CHECKS ?= $(FUNCTION_CHECKS)

.PHONY: function-nan
function-nan: nan-sources ties-bench-nan
	$(SIGNOFF) run signoff/tile_nan_1200.toml --only $(FUNCTION_NAN_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/tile_nan_1200.function
	$(SIGNOFF) run signoff/cluster_nan_1200.toml --only $(FUNCTION_NAN_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/cluster_nan_1200.function

# Constraints and taps of every level before routing
early: early-tile early-cluster

early-tile: tile-place
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_BUILD)/placed.def

# The top is synthesized against the tile's timing views, so the tile is laid out first. The top is judged
# once placed, because its scan chains are stitched there.
early-cluster:
	$(MAKE) tile-views
	$(MAKE) cluster-place
	$(SIGNOFF) run signoff/cluster.toml --early $(BUILD_DIR)/cluster/placed.def

# The top's own equivalence check, seen to fail on a wrong netlist. CI has no routed top, so it proves the
# synthesized netlist, which has the same clock gates.
.PHONY: equiv-final-selftest
equiv-final-selftest: early-cluster
	$(MAKE) cluster-equiv-final CLUSTER_EQUIV_FINAL_NETLIST=$(CLUSTER_NETLIST)
	$(MAKE) cluster-equiv-final-selftest CLUSTER_EQUIV_FINAL_NETLIST=$(CLUSTER_NETLIST)

# Floorplan and scan targets of the placed tile
FLOORPLAN_CHECK_ISLANDS ?=
floorplan-check: tile-place
	$(PYTHON) scripts/check_floorplan.py --settings flow/tile/config.mk --def $(TILE_BUILD)/placed.def \
	  --lef views/thermal_sensor.lef $(if $(FLOORPLAN_CHECK_ISLANDS),--islands $(FLOORPLAN_CHECK_ISLANDS))

# Channels, strips, orientation, pin sides and layers of the placed cluster
cluster-floorplan-check: early-cluster
	$(PYTHON) scripts/check_cluster_floorplan.py $(BUILD_DIR)/cluster/placed.def $(TILE_BUILD)/attn_tile.lef \
	  flow/cluster/config.mk

# Releases 1.0 to 1.7 from a clean checkout to GDS, then sign-off and the project's own checks of each
# Each level is built with its abstract and timing views before its sign-off run, so that the hand-off targets
# find every file and take the judged GDS as it is.
# Every step runs even when an earlier one fails, so that one call shows every miss; the call fails at the end.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=
SIGNOFF_WHOLE_JOBS ?= 12

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) ties-bench || status=1; \
	$(MAKE) tile-views || status=1; \
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-views || status=1; \
	$(SIGNOFF) run signoff/cluster.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(SIGNOFF) run signoff/cluster_eco1.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) power-tile-views || status=1; \
	$(SIGNOFF) run signoff/tile_power.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) power-cluster-views || status=1; \
	$(SIGNOFF) run signoff/cluster_power.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) -k checks-power || status=1; \
	$(MAKE) hold-path-report || status=1; \
	$(MAKE) recode-synth || status=1; \
	$(SIGNOFF) run signoff/cluster_recode.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-recode || status=1; \
	$(MAKE) tile-1200-views || status=1; \
	$(SIGNOFF) run signoff/tile_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-1200-views || status=1; \
	$(SIGNOFF) run signoff/cluster_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-1200 || status=1; \
	$(MAKE) spare-sources || status=1; \
	$(MAKE) tile-spare-views || status=1; \
	$(SIGNOFF) run signoff/tile_spare_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/tile_spare_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-spare-views || status=1; \
	$(SIGNOFF) run signoff/cluster_spare_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/cluster_spare_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-spare || status=1; \
	$(MAKE) metal-sources cluster-metal-synth || status=1; \
	$(MAKE) cluster-metal-global || status=1; \
	$(MAKE) cluster-metal-views || status=1; \
	$(SIGNOFF) run signoff/cluster_metal_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/cluster_metal_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-metal || status=1; \
	$(MAKE) nan-sources ties-bench-nan tile-nan-synth cluster-nan-synth || status=1; \
	$(MAKE) tile-nan-global || status=1; \
	$(MAKE) tile-nan-views || status=1; \
	$(SIGNOFF) run signoff/tile_nan_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/tile_nan_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-nan-global || status=1; \
	$(MAKE) cluster-nan-views || status=1; \
	$(SIGNOFF) run signoff/cluster_nan_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/cluster_nan_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-nan || status=1; \
	exit $$status

# The project's own checks on release 1.1: the same scripts on the ECO's final netlist, layout and parasitics,
# and the equivalence of its netlist with the patched RTL, which must fail on the netlist of release 1.0
ECO_SIGNOFF = $(BUILD_DIR)/signoff/cluster_eco1
ECO_CHECK_SETTINGS = CHECK_BUILD=$(BUILD_DIR)/checks_eco CLUSTER_DESIGN=$(ECO_SIGNOFF)/layout/final.def \
  CLUSTER_NETLIST_FINAL=$(ECO_SIGNOFF)/layout/final.v CLUSTER_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
  FOURSTATE_SOURCES="$(ECO_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv,$(wildcard $(ECO_SOURCES)/rtl/*.sv))"

.PHONY: checks-eco
checks-eco: eco-sources
	status=0; \
	$(MAKE) -k check-fourstate check-slvt-cluster check-scan-cluster check-flat-timing check-skew check-hold-budget \
	  $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) eco-equiv-final || status=1; \
	$(MAKE) eco-equiv-final-selftest || status=1; \
	exit $$status

# The project's own checks on release 1.2: the same scripts on the new tile's and the top's final netlists,
# layouts and parasitics, with the new lane hold budget, and the top's equivalence with the RTL of release 1.1
POWER_SIGNOFF = $(BUILD_DIR)/signoff
POWER_CHECK_SETTINGS = CHECK_BUILD=$(BUILD_DIR)/checks_power HOLD_BUDGET_PS=-12 \
  TILE_DESIGN=$(POWER_SIGNOFF)/tile_power/layout/final.def TILE_NETLIST_FINAL=$(POWER_SIGNOFF)/tile_power/layout/final.v \
  TILE_SPEF=$(POWER_SIGNOFF)/tile_power/parasitics/CORNER.spef TILE_LEF=$(POWER_TILE_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(POWER_SIGNOFF)/cluster_power/layout/final.def \
  CLUSTER_NETLIST_FINAL=$(POWER_SIGNOFF)/cluster_power/layout/final.v \
  CLUSTER_SPEF=$(POWER_SIGNOFF)/cluster_power/parasitics/CORNER.spef \
  FOURSTATE_SOURCES="$(ECO_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv,$(wildcard $(ECO_SOURCES)/rtl/*.sv))"

.PHONY: checks-power
checks-power: eco-sources
	status=0; \
	$(MAKE) -k check-fourstate check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(POWER_CHECK_SETTINGS) || status=1; \
	$(MAKE) power-equiv-final || status=1; \
	$(MAKE) power-equiv-final-selftest || status=1; \
	$(MAKE) power-frozen-check || status=1; \
	$(MAKE) power-frozen-check-selftest || status=1; \
	exit $$status

# The top of release 1.2 is that of release 1.1: its final DEF and netlist equal the ECO's, byte for byte.
# Stands in for sign-off's frozen check, which refuses a layout equal to its start.
POWER_FROZEN_DEF ?= $(POWER_CLUSTER_BUILD)/final.def

.PHONY: power-frozen-check power-frozen-check-selftest
power-frozen-check:
	@if cmp -s $(ECO_BUILD)/final.def $(POWER_FROZEN_DEF) && cmp -s $(ECO_BUILD)/final.v $(POWER_CLUSTER_BUILD)/final.v; \
	then echo "CHECK frozen_top PASS final DEF and netlist equal to release 1.1's"; \
	else echo "CHECK frozen_top FAIL the top differs from release 1.1's"; exit 1; fi

# The comparison must fail on a copy of the DEF with one placed cell moved by a site.
power-frozen-check-selftest:
	mkdir -p $(BUILD_DIR)/checks_power
	awk '!done && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10) + 54; \
	  $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(POWER_CLUSTER_BUILD)/final.def > $(BUILD_DIR)/checks_power/moved_cell.def
	if $(MAKE) -s power-frozen-check POWER_FROZEN_DEF=$(BUILD_DIR)/checks_power/moved_cell.def; \
	then echo "SELFTEST FAIL frozen_top passed a moved cell"; exit 1; \
	else echo "SELFTEST PASS frozen_top failed on a moved cell"; fi

# The worst hold paths at FF, flat and as the top's own timing with the tile's views sees them, with the port
# budgets' reference register that each analysis takes, and in the flat view the worst path inside one tile.
# A report for the run records, on the layouts and parasitics of release 1.2's sign-off runs.
HOLD_PATH_CORNER ?= FF
HOLD_PATH_TO ?= gen_west[1].u_west_edge.tile_s_data[9]$$_DFFE_PP_/D
HOLD_PATH_SETTINGS = FLAT_TOP=attn_cluster FLAT_CORNER=$(HOLD_PATH_CORNER) FLAT_SDC=$(PROJECT_DIR)/constraints/cluster_func.sdc \
  FLAT_LIBS=$(PROJECT_DIR)/views/thermal_sensor_$(shell echo $(HOLD_PATH_CORNER) | tr A-Z a-z).lib \
  FLAT_TOP_SPEF=$(POWER_SIGNOFF)/cluster_power/parasitics/$(HOLD_PATH_CORNER).spef HOLD_PATH_TO='$(HOLD_PATH_TO)'

.PHONY: hold-path-report
hold-path-report:
	mkdir -p $(BUILD_DIR)/checks_power
	status=0; \
	$(HOLD_PATH_SETTINGS) HOLD_PATH_VIEW=flat \
	  FLAT_NETLISTS="$(POWER_SIGNOFF)/cluster_power/layout/final.v $(POWER_SIGNOFF)/tile_power/layout/final.v" \
	  FLAT_BLOCKS=attn_tile=$(POWER_SIGNOFF)/tile_power/parasitics/$(HOLD_PATH_CORNER).spef \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_path_report.tcl > $(BUILD_DIR)/checks_power/hold_paths_flat.log 2>&1 || status=1; \
	grep '^CHECK' $(BUILD_DIR)/checks_power/hold_paths_flat.log || status=1; \
	$(HOLD_PATH_SETTINGS) HOLD_PATH_VIEW=views FLAT_TOP_NETLIST=$(POWER_SIGNOFF)/cluster_power/layout/final.v \
	  HOLD_PATH_TILE_LIB=$(POWER_TILE_BUILD)/attn_tile_$(if $(filter FF,$(HOLD_PATH_CORNER)),fast,slow).lib \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_path_report.tcl > $(BUILD_DIR)/checks_power/hold_paths_views.log 2>&1 || status=1; \
	grep '^CHECK' $(BUILD_DIR)/checks_power/hold_paths_views.log || status=1; \
	exit $$status

# The project's own checks on release 1.3: the same scripts on the sign-off run of cluster_recode, whose layout
# is release 1.2's, with the recoded RTL; the equivalence of the recoded RTL with release 1.1's and of the final
# netlist with the recoded RTL, the comparison of the recoded synthesis with release 1.1's, and the byte
# comparison of the top with release 1.1's, each with its failing case
RECODE_SIGNOFF = $(BUILD_DIR)/signoff/cluster_recode
RECODE_CHECK_SETTINGS = CHECK_BUILD=$(BUILD_DIR)/checks_recode HOLD_BUDGET_PS=-12 \
  TILE_DESIGN=$(POWER_SIGNOFF)/tile_power/layout/final.def TILE_NETLIST_FINAL=$(POWER_SIGNOFF)/tile_power/layout/final.v \
  TILE_SPEF=$(POWER_SIGNOFF)/tile_power/parasitics/CORNER.spef TILE_LEF=$(POWER_TILE_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(RECODE_SIGNOFF)/layout/final.def CLUSTER_NETLIST_FINAL=$(RECODE_SIGNOFF)/layout/final.v \
  CLUSTER_SPEF=$(RECODE_SIGNOFF)/parasitics/CORNER.spef \
  FOURSTATE_SOURCES="$(RECODE_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv, \
    $(patsubst $(PROJECT_DIR)/rtl/%,$(RECODE_SOURCES)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))"

.PHONY: checks-recode
checks-recode: recode-sources eco-sources
	status=0; \
	$(MAKE) -k check-fourstate check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(RECODE_CHECK_SETTINGS) || status=1; \
	for step in recode-equiv recode-equiv-selftest recode-netlist-compare recode-netlist-compare-selftest \
	  recode-equiv-final recode-equiv-final-selftest power-frozen-check power-frozen-check-selftest; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

# Figures of the grade: both levels' final layouts, and their IR drop at the power virus from their sign-off runs
# The hand-off draws its own IR maps into the build folder.
FIGURES_1200 ?= $(PROJECT_DIR)/doc/figures

.PHONY: figures-1200 figures-1200-ir
figures-1200-ir:
	mkdir -p $(FIGURES_1200)
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/tile_1200/ir $(FIGURES_1200)/tile_1200_ir.png \
	  --title "Tile of the 1.2 GHz grade at the power virus, TT"
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/cluster_1200/ir $(FIGURES_1200)/cluster_1200_ir.png \
	  --title "Cluster of the 1.2 GHz grade at the power virus, TT"

figures-1200: figures-1200-ir
	PICTURE_DEF=$(TILE_1200_BUILD)/final.def PICTURE_PNG=$(PROJECT_DIR)/doc/figures/tile_1200_final.png \
	  PICTURE_RESOLUTION=0.12 PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/tile/picture.tcl > $(TILE_1200_BUILD)/picture.log 2>&1
	$(MAKE) cluster-1200-picture CLUSTER_PICTURE=final CLUSTER_PICTURE_WIDTH=1200
	cp $(CLUSTER_1200_BUILD)/final.png $(PROJECT_DIR)/doc/figures/cluster_1200_final.png

# The project's own checks on the 1.2 GHz grade: the same scripts on both levels' final netlists, layouts and
# parasitics from their sign-off runs, with the grade's constraints and release 1.2's lane hold budget, and the
# top's final netlist proved equal to the recoded RTL, with its failing case
GRADE_SIGNOFF_TILE ?= $(BUILD_DIR)/signoff/tile_1200
GRADE_SIGNOFF_CLUSTER ?= $(BUILD_DIR)/signoff/cluster_1200
GRADE_CHECK_SETTINGS = CHECK_BUILD=$(BUILD_DIR)/checks_1200 HOLD_BUDGET_PS=-12 CHECK_SDC_PREFIX=cluster_1200 \
  TILE_DESIGN=$(GRADE_SIGNOFF_TILE)/layout/final.def TILE_NETLIST_FINAL=$(GRADE_SIGNOFF_TILE)/layout/final.v \
  TILE_SPEF=$(GRADE_SIGNOFF_TILE)/parasitics/CORNER.spef TILE_LEF=$(TILE_1200_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(GRADE_SIGNOFF_CLUSTER)/layout/final.def CLUSTER_NETLIST_FINAL=$(GRADE_SIGNOFF_CLUSTER)/layout/final.v \
  CLUSTER_SPEF=$(GRADE_SIGNOFF_CLUSTER)/parasitics/CORNER.spef \
  FOURSTATE_SOURCES="$(RECODE_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv, \
    $(patsubst $(PROJECT_DIR)/rtl/%,$(RECODE_SOURCES)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))"

.PHONY: checks-1200
checks-1200: recode-sources
	status=0; \
	$(MAKE) -k check-fourstate check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(GRADE_CHECK_SETTINGS) || status=1; \
	for step in cluster-1200-equiv-final cluster-1200-equiv-final-selftest; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

# Release 1.1
# The RTL and bench of release 1.0 stay as they are, so that make rebuilds 1.0. Release 1.1 is a patch of
# both in eco/, applied to a copy in the build folder, which designs/cluster_eco1.json names.
ECO_BUILD = $(BUILD_DIR)/eco1
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(wildcard $(PROJECT_DIR)/eco/tb.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# Picture of the ECO: the cells it added and removed over the placed cells of release 1.0
.PHONY: eco-picture
eco-picture:
	$(PYTHON) scripts/eco_picture.py $(CLUSTER_BUILD)/final.def $(ECO_BUILD)/final.def doc/figures/cluster_eco1_cells.png \
	  --title "Release 1.1: cells added and removed by the ECO on the routed top of release 1.0"

# Release 1.2
# The tile is laid out again for power in a folder of its own, with its own settings, hooks and lane hold
# budget, so that the tile of release 1.0 still builds as it was. Every tile target has a twin for it, such as
# power-tile-place or power-tile-views.
POWER_TILE_BUILD = $(BUILD_DIR)/tile_power
POWER_TILE = TILE_BUILD=$(POWER_TILE_BUILD) TILE_CONFIG=$(PROJECT_DIR)/flow/tile_power/config.mk \
  TILE_SDC_EXTRA=$(PROJECT_DIR)/constraints/tile_power.sdc TILE_VIEW_SDC=$(PROJECT_DIR)/constraints/tile_power_views.sdc \
  TILE_EXTRA_HOOKS_FLOORPLAN=$(PROJECT_DIR)/flow/tile_power/scan_stitch.tcl \
  TILE_EXTRA_HOOKS_CTS=$(PROJECT_DIR)/flow/tile_power/post_cts.tcl TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_power

power-tile-%:
	$(MAKE) tile-$* $(POWER_TILE)

# Figures of release 1.2: the tile's IR drop before and after, from both tiles' sign-off runs, and its layout
.PHONY: power-figures
power-figures:
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/tile/ir doc/figures/tile_power_ir_before.png \
	  --title "Tile of release 1.0 at the power virus, TT"
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/tile_power/ir doc/figures/tile_power_ir_after.png \
	  --title "Tile of release 1.2 at the power virus, TT"
	PICTURE_DEF=$(POWER_TILE_BUILD)/final.def PICTURE_PNG=$(PROJECT_DIR)/doc/figures/tile_power_final.png \
	  PICTURE_RESOLUTION=0.12 PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/tile/picture.tcl > $(POWER_TILE_BUILD)/picture.log 2>&1

.PHONY: power-floorplan-check power-early-tile tile-1200-floorplan-check early-tile-1200
tile-1200-floorplan-check:
	$(MAKE) floorplan-check $(TILE_1200)

early-tile-1200: tile-1200-place recode-sources
	$(SIGNOFF) run signoff/tile_1200.toml --early $(TILE_1200_BUILD)/placed.def

power-floorplan-check:
	$(MAKE) floorplan-check $(POWER_TILE)

power-early-tile: power-tile-place
	$(SIGNOFF) run signoff/tile_power.toml --early $(POWER_TILE_BUILD)/placed.def

# Release 1.3
# The east edge's stage arrays written with falling ranges, every element keeping its index, as a patch applied
# after release 1.1's to a copy of its own, which designs/cluster_recode.json names. The bench is release 1.1's.
RECODE_BUILD = $(BUILD_DIR)/recode
RECODE_SOURCES = $(RECODE_BUILD)/src
RECODE_PATCHES = $(ECO_PATCHES) $(PROJECT_DIR)/eco/recode.patch

.PHONY: recode-sources
recode-sources: $(RECODE_SOURCES)/applied

$(RECODE_SOURCES)/applied: $(RECODE_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv)
	rm -rf $(RECODE_SOURCES)
	mkdir -p $(RECODE_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(RECODE_SOURCES)/
	for patch in $(RECODE_PATCHES); do \
	  patch -d $(RECODE_SOURCES) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# Release 1.4, the 1.2 GHz grade
# Release 1.3's RTL laid out again at both levels for a core clock of 833.3 ps, each level in a folder of its
# own with its own settings, so that every earlier release still builds as it was. Every tile target has a
# twin for the grade, such as tile-1200-place or tile-1200-views.
TILE_1200_BUILD = $(BUILD_DIR)/tile_1200
TILE_1200 = TILE_BUILD=$(TILE_1200_BUILD) TILE_CONFIG=$(PROJECT_DIR)/flow/tile_1200/config.mk \
  TILE_SDC_PRE=$(PROJECT_DIR)/constraints/tile_1200_clock.sdc TILE_SDC_EXTRA=$(PROJECT_DIR)/constraints/tile_power.sdc \
  TILE_VIEW_SDC=$(PROJECT_DIR)/constraints/tile_1200_views.sdc \
  TILE_EXTRA_HOOKS_FLOORPLAN="$(PROJECT_DIR)/flow/tile_power/scan_stitch.tcl $(PROJECT_DIR)/flow/tile_power/config.mk" \
  TILE_EXTRA_HOOKS_CTS=$(PROJECT_DIR)/flow/tile_power/post_cts.tcl TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_1200

tile-1200-%:
	$(MAKE) tile-$* $(TILE_1200)

# Timing budget of the grade: release 1.3's routed tile, and the cluster flat with it, timed at 833.3 ps on the
# parasitics of their sign-off runs, with the setup paths under 20 ps in families
BUDGET_1200 = $(BUILD_DIR)/budget_1200

.PHONY: budget-1200
budget-1200:
	mkdir -p $(BUDGET_1200)
	PATHS_DB=$(POWER_TILE_BUILD)/results/asap7/tile/base/6_final.odb PATHS_SPEF=$(POWER_SIGNOFF)/tile_power/parasitics/SS.spef \
	  PATHS_SDC=$(PROJECT_DIR)/constraints/tile_1200_func.sdc PATHS_LIBS=$(PROJECT_DIR)/views/thermal_sensor_ss.lib \
	  PATHS_SLACK_PS=20 FLOW_HOME=$(FLOW_HOME) $(CHECK_TIMER) $(PROJECT_DIR)/scripts/path_families.tcl > $(BUDGET_1200)/tile.log 2>&1
	FLAT_TOP=attn_cluster FLAT_CORNER=SS FLAT_SDC=$(PROJECT_DIR)/constraints/cluster_1200_func.sdc \
	  FLAT_NETLISTS="$(RECODE_SIGNOFF)/layout/final.v $(POWER_SIGNOFF)/tile_power/layout/final.v" \
	  FLAT_TOP_SPEF=$(RECODE_SIGNOFF)/parasitics/SS.spef FLAT_BLOCKS=attn_tile=$(POWER_SIGNOFF)/tile_power/parasitics/SS.spef \
	  FLAT_LIBS=$(PROJECT_DIR)/views/thermal_sensor_ss.lib PATHS_SLACK_PS=20 FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_TIMER) $(PROJECT_DIR)/scripts/path_families.tcl > $(BUDGET_1200)/flat.log 2>&1
	grep -E '^(worst|FAMILY)' $(BUDGET_1200)/tile.log $(BUDGET_1200)/flat.log

# The grade's top is synthesized from release 1.3's recoded RTL against the grade's tile views and laid out
# anew. Every top target has a twin for it, such as cluster-1200-place.
CLUSTER_1200_BUILD = $(BUILD_DIR)/cluster_1200
CLUSTER_1200 = CLUSTER_NAME=cluster_1200 CLUSTER_CONFIG=$(PROJECT_DIR)/flow/cluster_1200/config.mk \
  CLUSTER_RTL=$(RECODE_SOURCES)/rtl CLUSTER_SDC_PRE=$(PROJECT_DIR)/constraints/cluster_1200_clock.sdc \
  TILE_VIEWS=$(TILE_1200_BUILD)

cluster-1200-%: recode-sources
	$(MAKE) cluster-$* $(CLUSTER_1200)

# Hand-off views for chip integration
# The cluster's GDS, abstract, netlist, timing views and constraints, the tile's and the sensor's views, the
# parasitics of the last sign-off runs, the power-virus activity and the IR maps, gathered in one folder with a
# manifest. The read-back (views-check) reads them again in fresh sessions and writes the manifest. Every step
# runs even when an earlier one fails, so the manifest shows every miss; the call fails at the end.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work

.PHONY: views views-1.0 views-1.1 views-1.2 views-pins views-pins-selftest views-corners views-corners-selftest handoff-tile-power
HANDOFF_1_1 = HANDOFF_CLUSTER=$(ECO_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_eco1 \
  HANDOFF_SOURCES=$(ECO_SOURCES)
HANDOFF_1_2 = HANDOFF_CLUSTER=$(POWER_CLUSTER_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_power \
  HANDOFF_SOURCES=$(ECO_SOURCES) HANDOFF_TILE=$(POWER_TILE_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_power \
  HANDOFF_FIGURES="$(addprefix $(PROJECT_DIR)/doc/figures/,tile_power_ir_before.png tile_power_ir_after.png \
    cluster_ir_spots_before.png cluster_ir_spots_after.png)"

HANDOFF_1_3 = HANDOFF_CLUSTER=$(POWER_CLUSTER_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_recode \
  HANDOFF_SOURCES=$(RECODE_SOURCES) HANDOFF_TILE=$(POWER_TILE_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_power \
  HANDOFF_FIGURES="$(addprefix $(PROJECT_DIR)/doc/figures/,tile_power_ir_before.png tile_power_ir_after.png \
    cluster_ir_spots_before.png cluster_ir_spots_after.png)"

# Release 1.3: the layout, netlist and constraints of release 1.2, whose routed top the recoded RTL keeps; the
# recoded copy's bench gives the power-virus activity, and the top's parasitics come from its own sign-off run.
# The abstract pins must equal those of 1.0 at both levels. The tile's typical view also carries its power at
# the power virus.
views: have-tile-views have-cluster-views have-power-tile-views have-power-cluster-views recode-sources
	rm -rf $(HANDOFF_WORK)
	status=0; \
	$(MAKE) handoff-files $(HANDOFF_1_3) || status=1; \
	$(MAKE) handoff-tile-power || status=1; \
	$(MAKE) handoff-sdc $(HANDOFF_1_3) || status=1; \
	$(MAKE) handoff-activity $(HANDOFF_1_3) || status=1; \
	$(MAKE) views-check $(HANDOFF_1_3) || status=1; \
	$(MAKE) views-pins || status=1; \
	$(MAKE) views-pins-selftest || status=1; \
	$(MAKE) views-corners || status=1; \
	$(MAKE) views-corners-selftest || status=1; \
	$(MAKE) views-signed $(HANDOFF_SIGNED_1_3) || status=1; \
	$(MAKE) views-signed-selftest $(HANDOFF_SIGNED_1_3) || status=1; \
	exit $$status

# Release 1.2, in a folder of its own, with its corner-order check
views-1.2: have-tile-views have-cluster-views have-power-tile-views have-power-cluster-views eco-sources
	status=0; \
	for step in handoff-files handoff-tile-power handoff-sdc handoff-activity views-check views-corners views-signed; do \
	  $(MAKE) $$step $(HANDOFF_1_2) $(HANDOFF_SIGNED_1_2) HANDOFF=$(BUILD_DIR)/handoff_1.2 \
	    HANDOFF_WORK=$(BUILD_DIR)/handoff_1.2_work || status=1; \
	done; \
	exit $$status

HANDOFF_POWER_REPORT ?= $(BUILD_DIR)/signoff/tile_power/report.json

handoff-tile-power:
	$(PYTHON) scripts/liberty_power.py $(HANDOFF)/attn_tile_typical.lib $(HANDOFF_POWER_REPORT) \
	  $(HANDOFF)/attn_tile_typical.lib.power
	mv $(HANDOFF)/attn_tile_typical.lib.power $(HANDOFF)/attn_tile_typical.lib

# Release 1.1, in a folder of its own
views-1.1: have-tile-views have-cluster-views have-eco-views
	status=0; \
	for step in handoff-files handoff-sdc handoff-activity views-check; do \
	  $(MAKE) $$step $(HANDOFF_1_1) HANDOFF=$(BUILD_DIR)/handoff_1.1 HANDOFF_WORK=$(BUILD_DIR)/handoff_1.1_work || status=1; \
	done; \
	exit $$status

# Release 1.0, in a folder of its own
views-1.0: have-tile-views have-cluster-views
	status=0; \
	for step in handoff-files handoff-sdc handoff-activity views-check; do \
	  $(MAKE) $$step HANDOFF=$(BUILD_DIR)/handoff_1.0 HANDOFF_WORK=$(BUILD_DIR)/handoff_1.0_work || status=1; \
	done; \
	exit $$status

# Release 1.4, the 1.2 GHz grade, in a folder of its own: the grade's layouts, netlists, timing views and
# constraints, parasitics and IR maps from its sign-off runs, and the power-virus activity of the recoded copy's
# bench on its final netlists. Its abstracts must equal those of 1.0 at both levels, so that either grade fits
# the same slot.
HANDOFF_1200 = HANDOFF=$(BUILD_DIR)/handoff_1200 HANDOFF_WORK=$(BUILD_DIR)/handoff_1200_work \
  HANDOFF_CLUSTER=$(CLUSTER_1200_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_1200 \
  HANDOFF_TILE=$(TILE_1200_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_1200 HANDOFF_SOURCES=$(RECODE_SOURCES) \
  HANDOFF_SDC_PREFIX=cluster_1200 HANDOFF_POWER_REPORT=$(BUILD_DIR)/signoff/tile_1200/report.json \
  HANDOFF_FIGURES="$(addprefix $(BUILD_DIR)/figures_1200/,tile_1200_ir.png cluster_1200_ir.png)" \
  PINS_CLUSTER_LEF=$(CLUSTER_1200_BUILD)/attn_cluster.lef PINS_TILE_LEF=$(TILE_1200_BUILD)/attn_tile.lef \
  HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_1200/report.json HANDOFF_SIGNED_CLUSTER=build/cluster_1200 \
  HANDOFF_SIGNED_TILE=build/tile_1200

.PHONY: views-1200
views-1200: have-tile-views have-cluster-views have-tile-1200-views have-cluster-1200-views recode-sources
	status=0; \
	$(MAKE) figures-1200-ir FIGURES_1200=$(BUILD_DIR)/figures_1200 || status=1; \
	for step in handoff-files handoff-tile-power handoff-sdc handoff-activity views-check views-pins views-pins-selftest \
	  views-corners views-corners-selftest views-signed views-signed-selftest; do \
	  $(MAKE) $$step $(HANDOFF_1200) || status=1; \
	done; \
	exit $$status

# The levels that the hand-off gathers, built only where a file is missing
# The flow merges a level's GDS again on every call of its final step, and the new file, equal in its shapes,
# differs from the one that sign-off judged in the date in its header. So the hand-off targets build a level
# only when one of its files is missing, and take the judged files as they are otherwise.
HAVE_FILES_tile-views = $(addprefix $(TILE_BUILD)/,final.gds final.v attn_tile.lef) $(TILE_VIEW_LIBS)
HAVE_FILES_cluster-views = $(addprefix $(CLUSTER_BUILD)/,final.gds final.v attn_cluster.lef) $(CLUSTER_VIEW_LIBS)
HAVE_FILES_power-tile-views = $(addprefix $(POWER_TILE_BUILD)/,final.gds final.v attn_tile.lef \
  attn_tile_slow.lib attn_tile_typical.lib attn_tile_fast.lib)
HAVE_FILES_power-cluster-views = $(addprefix $(POWER_CLUSTER_BUILD)/,final.gds final.v attn_cluster.lef) \
  $(POWER_CLUSTER_VIEW_LIBS)
HAVE_FILES_eco-views = $(addprefix $(ECO_BUILD)/,final.gds final.v attn_cluster.lef) $(ECO_VIEW_LIBS)
HAVE_FILES_tile-1200-views = $(addprefix $(TILE_1200_BUILD)/,final.gds final.v attn_tile.lef \
  attn_tile_slow.lib attn_tile_typical.lib attn_tile_fast.lib)
HAVE_FILES_cluster-1200-views = $(addprefix $(CLUSTER_1200_BUILD)/,final.gds final.v attn_cluster.lef \
  attn_cluster_slow.lib attn_cluster_typical.lib attn_cluster_fast.lib)

.PHONY: have-tile-views have-cluster-views have-power-tile-views have-power-cluster-views have-eco-views \
  have-tile-1200-views have-cluster-1200-views
have-tile-views have-cluster-views have-power-tile-views have-power-cluster-views have-eco-views \
  have-tile-1200-views have-cluster-1200-views:
	@missing=0; for file in $(HAVE_FILES_$(@:have-%=%)); do [ -f $$file ] || missing=1; done; \
	if [ $$missing = 1 ]; then $(MAKE) $(@:have-%=%); else echo "$(@:have-%=%): every file present, taken as built"; fi

# The hand-off's GDS, abstracts and timing views of the tile are the files that the cluster's sign-off run
# judged, byte for byte. The tile's typical view is left out: the hand-off adds the tile's power to it.
.PHONY: views-signed views-signed-selftest
HANDOFF_SIGNED_PAIRS = $(HANDOFF)/attn_cluster.gds=$(HANDOFF_SIGNED_CLUSTER)/final.gds \
  $(HANDOFF)/attn_tile.gds=$(HANDOFF_SIGNED_TILE)/final.gds $(HANDOFF)/attn_tile.lef=$(HANDOFF_SIGNED_TILE)/attn_tile.lef \
  $(HANDOFF)/attn_tile_slow.lib=$(HANDOFF_SIGNED_TILE)/attn_tile_slow.lib \
  $(HANDOFF)/attn_tile_fast.lib=$(HANDOFF_SIGNED_TILE)/attn_tile_fast.lib
HANDOFF_SIGNED_1_3 = HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_recode/report.json \
  HANDOFF_SIGNED_CLUSTER=build/cluster_power HANDOFF_SIGNED_TILE=build/tile_power
HANDOFF_SIGNED_1_2 = HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_power/report.json \
  HANDOFF_SIGNED_CLUSTER=build/cluster_power HANDOFF_SIGNED_TILE=build/tile_power

views-signed:
	$(PYTHON) scripts/signed_files.py --name views_signed --report $(HANDOFF_SIGNED_REPORT) $(HANDOFF_SIGNED_PAIRS)

# The comparison must fail on a copy of the tile's GDS with one byte of its header changed.
views-signed-selftest:
	mkdir -p $(BUILD_DIR)/checks
	cp $(HANDOFF)/attn_tile.gds $(BUILD_DIR)/checks/changed_tile.gds
	printf '\001' | dd of=$(BUILD_DIR)/checks/changed_tile.gds bs=1 seek=20 conv=notrunc status=none
	if $(PYTHON) scripts/signed_files.py --name views_signed_selftest --report $(HANDOFF_SIGNED_REPORT) \
	  $(BUILD_DIR)/checks/changed_tile.gds=$(HANDOFF_SIGNED_TILE)/final.gds; \
	then echo "SELFTEST FAIL views_signed passed a changed GDS"; exit 1; \
	else echo "SELFTEST PASS views_signed failed on a changed GDS"; fi

# The timing views of the hand-off in corner order: each block's clock-to-output falls from the slow view to
# the fast one, which a view written with several corners loaded would not show. Every view set is tried.
VIEWS_CORNER_SETS = attn_tile attn_cluster
views-corners:
	mkdir -p $(HANDOFF_WORK)
	status=0; \
	for cell in $(VIEWS_CORNER_SETS); do \
	  $(PYTHON) scripts/liberty_corners.py --name views_corners_$$cell --out $(HANDOFF_WORK)/views_corners_$$cell.check \
	    $(foreach view,slow typical fast,$(HANDOFF)/$${cell}_$(view).lib) || status=1; \
	done; \
	exit $$status

# The corner check must fail on a fast view that carries the slow view's delays.
views-corners-selftest:
	mkdir -p $(BUILD_DIR)/checks
	if $(PYTHON) scripts/liberty_corners.py --name views_corners_selftest $(HANDOFF)/attn_tile_slow.lib \
	  $(HANDOFF)/attn_tile_typical.lib $(HANDOFF)/attn_tile_slow.lib; \
	then echo "SELFTEST FAIL views_corners passed a fast view with the slow delays"; exit 1; \
	else echo "SELFTEST PASS views_corners failed on a fast view with the slow delays"; fi

# The abstracts of release 1.2, or of another release, against those of release 1.0, the top's and the tile's
PINS_CLUSTER_LEF ?= $(POWER_CLUSTER_BUILD)/attn_cluster.lef
PINS_TILE_LEF ?= $(POWER_TILE_BUILD)/attn_tile.lef

views-pins:
	status=0; \
	$(PYTHON) scripts/compare_pins.py $(CLUSTER_BUILD)/attn_cluster.lef $(PINS_CLUSTER_LEF) || status=1; \
	$(PYTHON) scripts/compare_pins.py $(TILE_BUILD)/attn_tile.lef $(PINS_TILE_LEF) || status=1; \
	exit $$status

# The comparison must fail on an abstract with one pin shape moved by a track, at either level.
views-pins-selftest:
	mkdir -p $(BUILD_DIR)/checks
	status=0; \
	for pair in $(CLUSTER_BUILD)/attn_cluster.lef:$(PINS_CLUSTER_LEF) $(TILE_BUILD)/attn_tile.lef:$(PINS_TILE_LEF); do \
	  moved=$(BUILD_DIR)/checks/moved_pin_$$(basename $${pair##*:}); \
	  if [ ! -f $${pair%%:*} ] || [ ! -f $${pair##*:} ]; then echo "SELFTEST FAIL no abstract $${pair}"; status=1; continue; fi; \
	  awk '!done && /^ *RECT/ { $$2 = $$2 + 0.036; done = 1 } { print }' $${pair##*:} > $$moved; \
	  if $(PYTHON) scripts/compare_pins.py $${pair%%:*} $$moved; \
	  then echo "SELFTEST FAIL abstract_pins passed a moved pin in $$(basename $$moved)"; status=1; \
	  else echo "SELFTEST PASS abstract_pins failed on a moved pin in $$(basename $$moved)"; fi; \
	done; \
	exit $$status

# Release 1.5, the spare-cell base
# Release 1.3's function laid out once at both levels with the 1.2 GHz grade's flow and settings, with
# spare-cell islands at both levels and the revision byte in tie-cell pairs at the top, each level in a
# folder of its own. Every tile target has a twin for it, such as tile-spare-place or tile-spare-views.
TILE_SPARE_BUILD = $(BUILD_DIR)/tile_spare
TILE_SPARE = TILE_BUILD=$(TILE_SPARE_BUILD) TILE_CONFIG=$(PROJECT_DIR)/flow/tile_spare/config.mk \
  TILE_SDC_PRE=$(PROJECT_DIR)/constraints/tile_1200_clock.sdc TILE_SDC_EXTRA=$(PROJECT_DIR)/constraints/tile_power.sdc \
  TILE_VIEW_SDC=$(PROJECT_DIR)/constraints/tile_1200_views.sdc \
  TILE_EXTRA_HOOKS_FLOORPLAN="$(addprefix $(PROJECT_DIR)/flow/,tile_power/scan_stitch.tcl tile_power/config.mk \
    tile_1200/config.mk spare/islands.tcl tile_spare/scan_stitch.tcl)" \
  TILE_EXTRA_HOOKS_CTS=$(PROJECT_DIR)/flow/tile_power/post_cts.tcl TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_spare_1200

tile-spare-%:
	$(MAKE) tile-$* $(TILE_SPARE) SCAN_SPARE_FLOPS_TILE=$(SPARE_TILE_FLOPS)

# Islands of the base: their count in each level, the flops that the chains must hold, and the reach of the
# tile's islands over its cells
SPARE_TILE_ISLANDS = 15
SPARE_TILE_FLOPS = 30
SPARE_CLUSTER_ISLANDS = 25
SPARE_CLUSTER_FLOPS = 50
SPARE_TILE_REACH = 15
ISLANDS_TILE_DEF ?= $(TILE_SPARE_BUILD)/placed.def
ISLANDS_CLUSTER_DEF ?= $(CLUSTER_SPARE_BUILD)/placed.def
ISLANDS_OUT ?= $(BUILD_DIR)/checks_spare
ISLANDS_FLAGS ?=
ISLANDS_TILE_FLAGS ?=

.PHONY: tile-spare-floorplan-check early-tile-spare islands-tile islands-cluster islands-selftest
tile-spare-floorplan-check:
	$(MAKE) floorplan-check $(TILE_SPARE) FLOORPLAN_CHECK_ISLANDS=$(SPARE_TILE_ISLANDS)

early-tile-spare: tile-spare-place spare-sources
	$(SIGNOFF) run signoff/tile_spare_1200.toml --early $(TILE_SPARE_BUILD)/placed.def

islands-tile:
	mkdir -p $(ISLANDS_OUT)
	$(PYTHON) scripts/check_islands.py --name islands_tile --def $(ISLANDS_TILE_DEF) \
	  --lef $(PROJECT_DIR)/views/thermal_sensor.lef --islands $(SPARE_TILE_ISLANDS) \
	  --reach $(SPARE_TILE_REACH) $(ISLANDS_TILE_FLAGS) --report $(ISLANDS_OUT)/islands_tile.txt

islands-cluster:
	mkdir -p $(ISLANDS_OUT)
	$(PYTHON) scripts/check_islands.py --name islands_cluster --def $(ISLANDS_CLUSTER_DEF) \
	  --lef $(TILE_SPARE_BUILD)/attn_tile.lef --islands $(SPARE_CLUSTER_ISLANDS) --revision $(ISLANDS_FLAGS) \
	  --report $(ISLANDS_OUT)/islands_cluster.txt

# The islands' check, the trial fix's base-layer comparison and the metal fix's layer comparison on small
# layouts of their own, good and faulty
islands-selftest:
	$(PYTHON) -m pytest -q tests/test_check_islands.py tests/test_compare_base_layers.py tests/test_compare_gds_layers.py

# The base's top is synthesized from the patched copy against the base's tile views and laid out anew. Every
# top target has a twin for it, such as cluster-spare-place.
CLUSTER_SPARE_BUILD = $(BUILD_DIR)/cluster_spare
CLUSTER_SPARE = CLUSTER_NAME=cluster_spare CLUSTER_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  CLUSTER_RTL=$(SPARE_SOURCES)/rtl CLUSTER_SOURCES="$(SPARE_CLUSTER_SOURCES)" \
  CLUSTER_SDC_PRE=$(PROJECT_DIR)/constraints/cluster_1200_clock.sdc TILE_VIEWS=$(TILE_SPARE_BUILD)

cluster-spare-%: spare-sources
	$(MAKE) cluster-$* $(CLUSTER_SPARE)

# The project's own checks on the base: the same scripts on both levels' final netlists, layouts and parasitics
# from the sign-off runs of each clock, with that clock's constraints and release 1.2's lane hold budget; the
# four-state reset on the patched RTL and the final netlists, the top's final netlist proved equal to the
# patched RTL with its failing case, and the islands and revision pairs of both final layouts
SPARE_SIGNOFF = $(BUILD_DIR)/signoff
spare_check_settings = CHECK_BUILD=$(BUILD_DIR)/checks_spare_$(1) HOLD_BUDGET_PS=-12 CHECK_SDC_PREFIX=$(2) \
  TILE_DESIGN=$(SPARE_SIGNOFF)/tile_spare_$(1)/layout/final.def \
  TILE_NETLIST_FINAL=$(SPARE_SIGNOFF)/tile_spare_$(1)/layout/final.v \
  TILE_SPEF=$(SPARE_SIGNOFF)/tile_spare_$(1)/parasitics/CORNER.spef TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(SPARE_SIGNOFF)/cluster_spare_$(1)/layout/final.def \
  CLUSTER_NETLIST_FINAL=$(SPARE_SIGNOFF)/cluster_spare_$(1)/layout/final.v \
  CLUSTER_SPEF=$(SPARE_SIGNOFF)/cluster_spare_$(1)/parasitics/CORNER.spef \
  SCAN_SPARE_FLOPS_TILE=$(SPARE_TILE_FLOPS) SCAN_SPARE_FLOPS_CLUSTER=$(SPARE_CHAINED_FLOPS) \
  FOURSTATE_SOURCES="$(SPARE_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv, \
    $(patsubst $(PROJECT_DIR)/rtl/%,$(SPARE_SOURCES)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
    $(SPARE_SOURCES)/rtl/attn_revision.sv)"
# The top's chains run through every tile, so they hold the top's spare flops and eight tiles' worth.
SPARE_CHAINED_FLOPS = $(shell echo $$(( $(SPARE_CLUSTER_FLOPS) + 8 * $(SPARE_TILE_FLOPS) )))

.PHONY: checks-spare checks-spare-1200 checks-spare-1125
checks-spare-1200: spare-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call spare_check_settings,1200,cluster_1200)

checks-spare-1125: spare-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call spare_check_settings,1125,cluster)

checks-spare: spare-sources
	status=0; \
	$(MAKE) checks-spare-1200 || status=1; \
	$(MAKE) checks-spare-1125 || status=1; \
	$(MAKE) check-fourstate $(call spare_check_settings,1200,cluster_1200) || status=1; \
	for step in spare-equiv-rtl spare-equiv-rtl-selftest cluster-spare-equiv-final cluster-spare-equiv-final-selftest; do \
	  $(MAKE) $$step || status=1; \
	done; \
	$(MAKE) islands-tile ISLANDS_TILE_DEF=$(SPARE_SIGNOFF)/tile_spare_1200/layout/final.def || status=1; \
	$(MAKE) islands-cluster ISLANDS_CLUSTER_DEF=$(SPARE_SIGNOFF)/cluster_spare_1200/layout/final.def || status=1; \
	exit $$status

# Hand-off of the base, in a folder of its own: both levels' layouts, netlists and timing views, the parasitics
# and IR maps of the 833.3 ps sign-off runs, the constraints of both clocks, the power-virus activity of the
# patched copy's bench, the chain list of each level read back against the hand-off's netlists, and the
# islands' list of each level from the judged DEF. Its abstracts must equal those of 1.0 at both levels.
HANDOFF_SPARE = HANDOFF=$(BUILD_DIR)/handoff_spare HANDOFF_WORK=$(BUILD_DIR)/handoff_spare_work \
  HANDOFF_CLUSTER=$(CLUSTER_SPARE_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_spare_1200 \
  HANDOFF_TILE=$(TILE_SPARE_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_spare_1200 HANDOFF_SOURCES=$(SPARE_SOURCES) \
  HANDOFF_SDC_PREFIX=cluster_1200 HANDOFF_POWER_REPORT=$(BUILD_DIR)/signoff/tile_spare_1200/report.json \
  HANDOFF_FIGURES="$(addprefix $(BUILD_DIR)/figures_spare/,tile_spare_ir.png cluster_spare_ir.png)" \
  PINS_CLUSTER_LEF=$(CLUSTER_SPARE_BUILD)/attn_cluster.lef PINS_TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_spare_1200/report.json HANDOFF_SIGNED_CLUSTER=build/cluster_spare \
  HANDOFF_SIGNED_TILE=build/tile_spare HANDOFF_MANIFEST_FLAGS=--base
HANDOFF_SPARE_DIR = $(BUILD_DIR)/handoff_spare
HANDOFF_SPARE_WORK = $(BUILD_DIR)/handoff_spare_work
FIGURES_SPARE ?= $(BUILD_DIR)/figures_spare

.PHONY: views-spare figures-spare figures-spare-ir handoff-spare-lists views-chains
figures-spare-ir:
	mkdir -p $(FIGURES_SPARE)
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/tile_spare_1200/ir $(FIGURES_SPARE)/tile_spare_ir.png \
	  --title "Tile of release 1.5 at the power virus, 833.3 ps, TT"
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/cluster_spare_1200/ir $(FIGURES_SPARE)/cluster_spare_ir.png \
	  --title "Cluster of release 1.5 at the power virus, 833.3 ps, TT"

# Layouts and islands of the base, for the documents
figures-spare: figures-spare-ir
	PICTURE_DEF=$(TILE_SPARE_BUILD)/final.def PICTURE_PNG=$(FIGURES_SPARE)/tile_spare_final.png \
	  PICTURE_RESOLUTION=0.12 PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/tile/picture.tcl > $(TILE_SPARE_BUILD)/picture.log 2>&1
	$(MAKE) cluster-spare-picture CLUSTER_PICTURE=final CLUSTER_PICTURE_WIDTH=1200
	cp $(CLUSTER_SPARE_BUILD)/final.png $(FIGURES_SPARE)/cluster_spare_final.png
	$(PYTHON) scripts/islands_picture.py $(TILE_SPARE_BUILD)/final.def $(FIGURES_SPARE)/tile_spare_islands.png \
	  --reach $(SPARE_TILE_REACH) --width 6 --title "Tile of release 1.5: spare islands and their 15 um reach"
	$(PYTHON) scripts/islands_picture.py $(CLUSTER_SPARE_BUILD)/final.def $(FIGURES_SPARE)/cluster_spare_islands.png \
	  --width 12 --title "Top of release 1.5: spare islands and revision tie cells"

# Chain lists from the scan checks on the sign-off runs' final netlists, and the islands' lists from the judged
# DEFs, with the islands checks' results
handoff-spare-lists:
	mkdir -p $(HANDOFF_SPARE_WORK)
	status=0; \
	for level in cluster tile; do \
	  if [ -f $(BUILD_DIR)/checks_spare_1200/scan_$$level/chain_list.txt ]; then \
	    cp $(BUILD_DIR)/checks_spare_1200/scan_$$level/chain_list.txt $(HANDOFF_SPARE_DIR)/attn_$${level}_chains.txt; \
	  else echo "handoff-spare-lists: no chain list of the $$level, run make checks-spare"; status=1; fi; \
	done; \
	$(MAKE) -s islands-tile ISLANDS_OUT=$(HANDOFF_SPARE_WORK) \
	  ISLANDS_TILE_DEF=$(BUILD_DIR)/signoff/tile_spare_1200/layout/final.def > $(HANDOFF_SPARE_WORK)/islands_tile.check || status=1; \
	$(MAKE) -s islands-cluster ISLANDS_OUT=$(HANDOFF_SPARE_WORK) \
	  ISLANDS_CLUSTER_DEF=$(BUILD_DIR)/signoff/cluster_spare_1200/layout/final.def > $(HANDOFF_SPARE_WORK)/islands_cluster.check || status=1; \
	grep -h '^CHECK' $(HANDOFF_SPARE_WORK)/islands_tile.check $(HANDOFF_SPARE_WORK)/islands_cluster.check; \
	cp $(HANDOFF_SPARE_WORK)/islands_tile.txt $(HANDOFF_SPARE_DIR)/attn_tile_islands.txt || status=1; \
	cp $(HANDOFF_SPARE_WORK)/islands_cluster.txt $(HANDOFF_SPARE_DIR)/attn_cluster_islands.txt || status=1; \
	exit $$status

# Each level's chains traced again from the hand-off's netlists must equal its chain list, flop by flop.
views-chains:
	mkdir -p $(HANDOFF_SPARE_WORK)
	status=0; \
	CHECK_BUILD=$(HANDOFF_SPARE_WORK)/chains SCAN_NAME=cluster SCAN_TOP=attn_cluster SCAN_CLOCKS="clk hclk" \
	  SCAN_DESIGN="$(HANDOFF_SPARE_DIR)/attn_cluster.v $(HANDOFF_SPARE_DIR)/attn_tile.v" \
	  SCAN_LEFS=$(HANDOFF_SPARE_DIR)/thermal_sensor.lef SCAN_MODELS=$(HANDOFF_SPARE_DIR)/thermal_sensor_model.sv \
	  $(PROJECT_DIR)/scripts/scan_shift.sh > $(HANDOFF_SPARE_WORK)/chains_cluster.log 2>&1 || status=1; \
	CHECK_BUILD=$(HANDOFF_SPARE_WORK)/chains SCAN_NAME=tile SCAN_TOP=attn_tile SCAN_DESIGN=$(HANDOFF_SPARE_DIR)/attn_tile.v \
	  SCAN_LEFS=$(HANDOFF_SPARE_DIR)/thermal_sensor.lef SCAN_MODELS=$(HANDOFF_SPARE_DIR)/thermal_sensor_model.sv \
	  $(PROJECT_DIR)/scripts/scan_shift.sh > $(HANDOFF_SPARE_WORK)/chains_tile.log 2>&1 || status=1; \
	for level in cluster tile; do \
	  traced=$(HANDOFF_SPARE_WORK)/chains/scan_$$level/chain_list.txt; \
	  listed=$(HANDOFF_SPARE_DIR)/attn_$${level}_chains.txt; \
	  if [ -f $$traced ] && [ -f $$listed ] && cmp -s $$traced $$listed; then \
	    echo "CHECK chain_list_$$level PASS $$(wc -l < $$listed) flops in $$(cut -d' ' -f1 $$listed | sort -u | wc -l) chains, as traced from the hand-off netlists"; \
	  else echo "CHECK chain_list_$$level FAIL the chain list differs from the chains of the hand-off netlists"; status=1; fi \
	    | tee $(HANDOFF_SPARE_WORK)/chain_list_$$level.check; \
	done; \
	grep -q FAIL $(HANDOFF_SPARE_WORK)/chain_list_*.check && status=1; \
	exit $$status

views-spare: have-tile-views have-cluster-views spare-sources
	status=0; \
	[ -f $(TILE_SPARE_BUILD)/attn_tile_fast.lib ] && [ -f $(CLUSTER_SPARE_BUILD)/attn_cluster_fast.lib ] || \
	  { $(MAKE) tile-spare-views && $(MAKE) cluster-spare-views; } || status=1; \
	$(MAKE) figures-spare-ir || status=1; \
	for step in handoff-files handoff-tile-power handoff-sdc; do \
	  $(MAKE) $$step $(HANDOFF_SPARE) || status=1; \
	done; \
	$(MAKE) handoff-sdc views-check-sdc $(HANDOFF_SPARE) HANDOFF_SDC_PREFIX=cluster HANDOFF_SDC_SUFFIX=_1125 || status=1; \
	$(MAKE) handoff-spare-lists views-chains || status=1; \
	for step in handoff-activity views-check views-pins views-pins-selftest views-corners views-corners-selftest \
	  views-signed views-signed-selftest; do \
	  $(MAKE) $$step $(HANDOFF_SPARE) || status=1; \
	done; \
	exit $$status

# Release 1.6: writes to read-only registers answered with ERROR, made in metal on release 1.5's routed top
# The tile is release 1.5's. The fix's stages, its synthesis of the patched copy and its views are in the make
# include of the flow's commands; the targets below judge it.

# Layers of the fixed GDS against release 1.5's: only metal and via layers may change, and each one that did is
# named. The self-test adds a shape on a base layer to a copy of the fixed GDS.
METAL_GDS_CHECK = $(BUILD_DIR)/checks_metal
METAL_GDS ?= $(CLUSTER_METAL_BUILD)/final.gds

.PHONY: metal-gds-layers metal-gds-layers-selftest
metal-gds-layers:
	mkdir -p $(METAL_GDS_CHECK)
	$(HANDOFF_KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(CLUSTER_SPARE_BUILD)/final.gds --fixed $(METAL_GDS) \
	  --top attn_cluster --report $(METAL_GDS_CHECK)/layers_changed.txt

metal-gds-layers-selftest:
	mkdir -p $(METAL_GDS_CHECK)
	$(HANDOFF_KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(CLUSTER_SPARE_BUILD)/final.gds \
	  --fixed $(CLUSTER_METAL_BUILD)/final.gds --top attn_cluster --selftest-copy $(METAL_GDS_CHECK)/base_layer_changed.gds
	if $(MAKE) -s metal-gds-layers METAL_GDS=$(METAL_GDS_CHECK)/base_layer_changed.gds \
	  METAL_GDS_CHECK=$(METAL_GDS_CHECK)/selftest; \
	then echo "SELFTEST FAIL gds_layers passed a base layer changed"; exit 1; \
	else echo "SELFTEST PASS gds_layers failed on a base layer changed"; fi

# The project's own checks on the fixed top at each clock: the same scripts on the fixed top's final netlist,
# layout and parasitics from that clock's sign-off run, with release 1.5's tile from its own runs
metal_check_settings = CHECK_BUILD=$(BUILD_DIR)/checks_metal_$(1) HOLD_BUDGET_PS=-12 CHECK_SDC_PREFIX=$(2) \
  TILE_DESIGN=$(SPARE_SIGNOFF)/tile_spare_$(1)/layout/final.def \
  TILE_NETLIST_FINAL=$(SPARE_SIGNOFF)/tile_spare_$(1)/layout/final.v \
  TILE_SPEF=$(SPARE_SIGNOFF)/tile_spare_$(1)/parasitics/CORNER.spef TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(SPARE_SIGNOFF)/cluster_metal_$(1)/layout/final.def \
  CLUSTER_NETLIST_FINAL=$(SPARE_SIGNOFF)/cluster_metal_$(1)/layout/final.v \
  CLUSTER_SPEF=$(SPARE_SIGNOFF)/cluster_metal_$(1)/parasitics/CORNER.spef \
  SCAN_SPARE_FLOPS_TILE=$(SPARE_TILE_FLOPS) SCAN_SPARE_FLOPS_CLUSTER=$(SPARE_CHAINED_FLOPS) \
  FOURSTATE_SOURCES="$(METAL_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv, \
    $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCES)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
    $(METAL_SOURCES)/rtl/attn_revision.sv)"

# The new paths of the fix at SS and FF, with each clock's constraints, the top's parasitics from that clock's
# sign-off run and the tile's views. A report for the run record.
METAL_NEW_NETS = readonly_*

.PHONY: metal-new-paths
metal-new-paths:
	mkdir -p $(BUILD_DIR)/checks_metal
	status=0; \
	for pair in 1200:cluster_1200 1125:cluster; do \
	  for corner in SS FF; do \
	    view=$$([ $$corner = SS ] && echo slow || echo fast); \
	    HOLD_PATH_VIEW=views FLAT_TOP=attn_cluster FLAT_CORNER=$$corner \
	      FLAT_TOP_NETLIST=$(SPARE_SIGNOFF)/cluster_metal_$${pair%%:*}/layout/final.v \
	      FLAT_TOP_SPEF=$(SPARE_SIGNOFF)/cluster_metal_$${pair%%:*}/parasitics/$$corner.spef \
	      FLAT_SDC=$(PROJECT_DIR)/constraints/$${pair##*:}_func.sdc \
	      FLAT_LIBS=$(PROJECT_DIR)/views/thermal_sensor_$$(echo $$corner | tr A-Z a-z).lib \
	      HOLD_PATH_TILE_LIB=$(TILE_SPARE_BUILD)/attn_tile_$$view.lib HOLD_PATH_THROUGH='$(METAL_NEW_NETS)' \
	      $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_path_report.tcl \
	      > $(BUILD_DIR)/checks_metal/new_paths_$${pair%%:*}_$$corner.log 2>&1 || status=1; \
	    grep -h '^THROUGH\|^CHECK' $(BUILD_DIR)/checks_metal/new_paths_$${pair%%:*}_$$corner.log | sed "s/^/$${pair%%:*} /"; \
	  done; \
	done; \
	exit $$status

# The spares that the fix uses, and revision 0x03
METAL_USED_SPARES = spare_2_xor,spare_2_nand_0,spare_2_aoi,spare_2_nor_0,spare_2_inv_0
METAL_REVISION = 0x03

# No flop is used, so the top's chains, traced through the fixed netlist, must equal release 1.5's list.
METAL_CHAINS ?= $(BUILD_DIR)/checks_metal_1200/scan_cluster/chain_list.txt
METAL_BASE_CHAINS = $(BUILD_DIR)/checks_spare_1200/scan_cluster/chain_list.txt

.PHONY: checks-metal checks-metal-1200 checks-metal-1125 metal-chains metal-chains-selftest islands-metal
checks-metal-1200: metal-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call metal_check_settings,1200,cluster_1200)

checks-metal-1125: metal-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call metal_check_settings,1125,cluster)

metal-chains:
	@if [ -f $(METAL_CHAINS) ] && [ -f $(METAL_BASE_CHAINS) ] && cmp -s $(METAL_CHAINS) $(METAL_BASE_CHAINS); then \
	  echo "CHECK chain_list_base PASS $$(wc -l < $(METAL_CHAINS)) flops in the same chains and order as release 1.5"; \
	else echo "CHECK chain_list_base FAIL the top's chains differ from release 1.5's list, or a list is missing"; exit 1; fi

# The comparison must fail on a copy of the list with two flops swapped.
metal-chains-selftest:
	mkdir -p $(BUILD_DIR)/checks_metal
	awk 'NR == 2 { held = $$0; next } NR == 3 { print; print held; next } { print }' $(METAL_CHAINS) \
	  > $(BUILD_DIR)/checks_metal/swapped_chains.txt
	if $(MAKE) -s metal-chains METAL_CHAINS=$(BUILD_DIR)/checks_metal/swapped_chains.txt; \
	then echo "SELFTEST FAIL chain_list_base passed two flops swapped"; exit 1; \
	else echo "SELFTEST PASS chain_list_base failed on two flops swapped"; fi

islands-metal:
	$(MAKE) islands-cluster ISLANDS_CLUSTER_DEF=$(SPARE_SIGNOFF)/cluster_metal_1200/layout/final.def \
	  ISLANDS_FLAGS="--revision-value $(METAL_REVISION) --expect-used $(METAL_USED_SPARES)"

checks-metal: metal-sources
	status=0; \
	$(MAKE) checks-metal-1200 || status=1; \
	$(MAKE) checks-metal-1125 || status=1; \
	$(MAKE) check-fourstate $(call metal_check_settings,1200,cluster_1200) || status=1; \
	for step in metal-chains metal-chains-selftest islands-metal metal-gds-layers metal-gds-layers-selftest \
	  metal-new-paths; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

# Hand-off of release 1.6, in a folder of its own: the fixed top's GDS, abstract, netlist and timing views, the
# parasitics and IR map of its 833.3 ps sign-off run, the constraints of both clocks, the power-virus activity
# of the patched copy's bench, the chain lists, the islands' list with the spares that the fix used, the change
# file and the layers that changed. The tile's files are release 1.5's. The top's abstract must equal release
# 1.5's, and both abstracts' pins those of 1.0.
HANDOFF_METAL_DIR = $(BUILD_DIR)/handoff_metal
HANDOFF_METAL_WORK = $(BUILD_DIR)/handoff_metal_work
FIGURES_METAL ?= $(BUILD_DIR)/figures_metal
HANDOFF_METAL = HANDOFF=$(HANDOFF_METAL_DIR) HANDOFF_WORK=$(HANDOFF_METAL_WORK) \
  HANDOFF_CLUSTER=$(CLUSTER_METAL_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_metal_1200 \
  HANDOFF_TILE=$(TILE_SPARE_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_spare_1200 HANDOFF_SOURCES=$(METAL_SOURCES) \
  HANDOFF_SDC_PREFIX=cluster_1200 HANDOFF_POWER_REPORT=$(BUILD_DIR)/signoff/tile_spare_1200/report.json \
  HANDOFF_FIGURES="$(FIGURES_SPARE)/tile_spare_ir.png $(FIGURES_METAL)/cluster_metal_ir.png" \
  PINS_CLUSTER_LEF=$(CLUSTER_METAL_BUILD)/attn_cluster.lef PINS_TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_metal_1200/report.json HANDOFF_SIGNED_CLUSTER=build/cluster_metal \
  HANDOFF_SIGNED_TILE=build/tile_spare HANDOFF_MANIFEST_FLAGS="--base --metal"

.PHONY: views-metal figures-metal figures-metal-ir handoff-metal-lists
figures-metal-ir:
	mkdir -p $(FIGURES_METAL)
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/cluster_metal_1200/ir $(FIGURES_METAL)/cluster_metal_ir.png \
	  --title "Cluster of release 1.6 at the power virus, 833.3 ps, TT"

# The fixed top's layout and a close-up of the fix over release 1.5's wires, for the documents
figures-metal: figures-metal-ir
	$(MAKE) cluster-picture CLUSTER_NAME=cluster_metal TILE_VIEWS=$(TILE_SPARE_BUILD) CLUSTER_PICTURE=final \
	  CLUSTER_PICTURE_WIDTH=1200
	cp $(CLUSTER_METAL_BUILD)/final.png $(FIGURES_METAL)/cluster_metal_final.png
	$(PYTHON) scripts/fix_picture.py --def $(CLUSTER_METAL_BUILD)/final.def --base $(CLUSTER_SPARE_BUILD)/final.def \
	  --changes $(METAL_CHANGES) --out $(FIGURES_METAL)/cluster_metal_fix.png \
	  --title "Release 1.6: island 2 rewired into the AHB-Lite slave"

# Chain lists, islands' lists, change file and layers, each with its check's result
handoff-metal-lists:
	mkdir -p $(HANDOFF_METAL_WORK)
	status=0; \
	for pair in $(BUILD_DIR)/checks_metal_1200/scan_cluster/chain_list.txt:attn_cluster_chains.txt \
	  $(BUILD_DIR)/checks_spare_1200/scan_tile/chain_list.txt:attn_tile_chains.txt \
	  $(METAL_CHANGES):attn_cluster_changes.txt; do \
	  if [ -f $${pair%%:*} ]; then cp $${pair%%:*} $(HANDOFF_METAL_DIR)/$${pair##*:}; \
	  else echo "handoff-metal-lists: no $${pair%%:*}, run make checks-spare checks-metal"; status=1; fi; \
	done; \
	$(MAKE) -s metal-chains > $(HANDOFF_METAL_WORK)/chain_list_base.check || status=1; \
	$(MAKE) -s islands-tile ISLANDS_OUT=$(HANDOFF_METAL_WORK) \
	  ISLANDS_TILE_DEF=$(BUILD_DIR)/signoff/tile_spare_1200/layout/final.def > $(HANDOFF_METAL_WORK)/islands_tile.check || status=1; \
	$(MAKE) -s islands-metal ISLANDS_OUT=$(HANDOFF_METAL_WORK) > $(HANDOFF_METAL_WORK)/islands_cluster.check || status=1; \
	$(MAKE) -s metal-gds-layers METAL_GDS=$(HANDOFF_METAL_DIR)/attn_cluster.gds METAL_GDS_CHECK=$(HANDOFF_METAL_WORK) \
	  > $(HANDOFF_METAL_WORK)/gds_layers.check || status=1; \
	grep -h '^CHECK' $(addprefix $(HANDOFF_METAL_WORK)/,chain_list_base.check islands_tile.check islands_cluster.check \
	  gds_layers.check); \
	cp $(HANDOFF_METAL_WORK)/islands_tile.txt $(HANDOFF_METAL_DIR)/attn_tile_islands.txt || status=1; \
	cp $(HANDOFF_METAL_WORK)/islands_cluster.txt $(HANDOFF_METAL_DIR)/attn_cluster_islands.txt || status=1; \
	cp $(HANDOFF_METAL_WORK)/layers_changed.txt $(HANDOFF_METAL_DIR)/attn_cluster_layers_changed.txt || status=1; \
	exit $$status

# The top's abstract against release 1.5's, byte for byte and pin by pin
METAL_ABSTRACT ?= $(HANDOFF_METAL_DIR)/attn_cluster.lef

.PHONY: views-metal-abstract views-metal-abstract-selftest
views-metal-abstract:
	mkdir -p $(HANDOFF_METAL_WORK)
	@if cmp -s $(CLUSTER_SPARE_BUILD)/attn_cluster.lef $(METAL_ABSTRACT) && \
	  $(PYTHON) scripts/compare_pins.py $(CLUSTER_SPARE_BUILD)/attn_cluster.lef $(METAL_ABSTRACT) > /dev/null; \
	then echo "CHECK abstract_base PASS the top's abstract equals release 1.5's" > $(HANDOFF_METAL_WORK)/abstract_base.check; \
	else echo "CHECK abstract_base FAIL the top's abstract differs from release 1.5's" > $(HANDOFF_METAL_WORK)/abstract_base.check; fi; \
	cat $(HANDOFF_METAL_WORK)/abstract_base.check; grep -q PASS $(HANDOFF_METAL_WORK)/abstract_base.check

# The comparison must fail on a copy of the abstract with one pin shape moved by a track.
views-metal-abstract-selftest:
	mkdir -p $(BUILD_DIR)/checks_metal
	awk '!done && /^ *RECT/ { $$2 = $$2 + 0.036; done = 1 } { print }' $(METAL_ABSTRACT) \
	  > $(BUILD_DIR)/checks_metal/moved_pin_attn_cluster.lef
	if $(MAKE) -s views-metal-abstract METAL_ABSTRACT=$(BUILD_DIR)/checks_metal/moved_pin_attn_cluster.lef \
	  HANDOFF_METAL_WORK=$(BUILD_DIR)/checks_metal; \
	then echo "SELFTEST FAIL abstract_base passed a moved pin"; exit 1; \
	else echo "SELFTEST PASS abstract_base failed on a moved pin"; fi

views-metal: have-tile-views have-cluster-views spare-sources metal-sources
	status=0; \
	[ -f $(TILE_SPARE_BUILD)/attn_tile_fast.lib ] || $(MAKE) tile-spare-views || status=1; \
	[ -f $(CLUSTER_METAL_BUILD)/attn_cluster_fast.lib ] && [ -f $(CLUSTER_METAL_BUILD)/attn_cluster.lef ] || \
	  $(MAKE) cluster-metal-views || status=1; \
	[ -f $(FIGURES_SPARE)/tile_spare_ir.png ] || $(MAKE) figures-spare-ir || status=1; \
	$(MAKE) figures-metal-ir || status=1; \
	for step in handoff-files handoff-tile-power handoff-sdc; do \
	  $(MAKE) $$step $(HANDOFF_METAL) || status=1; \
	done; \
	$(MAKE) handoff-sdc views-check-sdc $(HANDOFF_METAL) HANDOFF_SDC_PREFIX=cluster HANDOFF_SDC_SUFFIX=_1125 || status=1; \
	$(MAKE) handoff-metal-lists views-metal-abstract views-metal-abstract-selftest || status=1; \
	$(MAKE) views-chains HANDOFF_SPARE_DIR=$(HANDOFF_METAL_DIR) HANDOFF_SPARE_WORK=$(HANDOFF_METAL_WORK) || status=1; \
	for step in handoff-activity views-check views-pins views-pins-selftest views-corners views-corners-selftest \
	  views-signed views-signed-selftest; do \
	  $(MAKE) $$step $(HANDOFF_METAL) || status=1; \
	done; \
	exit $$status

# Release 1.7: each NaN event by its own word's valid, in metal on release 1.5's tile, and revision 0x04 in metal
# on release 1.6's top. The fixes are drawn by the include of the flow's commands; the targets below judge them.

# Layers of each level's fixed GDS against its base's: release 1.5's tile and release 1.6's top
NAN_CHECK = $(BUILD_DIR)/checks_nan
NAN_TILE_GDS ?= $(TILE_NAN_BUILD)/final.gds
NAN_CLUSTER_GDS ?= $(CLUSTER_NAN_BUILD)/final.gds

.PHONY: nan-gds-layers nan-gds-layers-selftest
nan-gds-layers:
	mkdir -p $(NAN_CHECK)
	status=0; \
	for level in tile:attn_tile:$(TILE_SPARE_BUILD)/final.gds:$(NAN_TILE_GDS) \
	  cluster:attn_cluster:$(CLUSTER_METAL_BUILD)/final.gds:$(NAN_CLUSTER_GDS); do \
	  set -- $$(echo $$level | tr : ' '); \
	  $(HANDOFF_KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $$3 --fixed $$4 --top $$2 \
	    --report $(NAN_CHECK)/layers_changed_$$1.txt > $(NAN_CHECK)/gds_layers_$$1.out 2>&1 || status=1; \
	  sed "s/^CHECK gds_layers /CHECK gds_layers_$$1 /" $(NAN_CHECK)/gds_layers_$$1.out; \
	done; \
	exit $$status

nan-gds-layers-selftest:
	mkdir -p $(NAN_CHECK)
	$(HANDOFF_KLAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(TILE_SPARE_BUILD)/final.gds \
	  --fixed $(TILE_NAN_BUILD)/final.gds --top attn_tile --selftest-copy $(NAN_CHECK)/base_layer_changed_tile.gds
	if $(MAKE) -s nan-gds-layers NAN_TILE_GDS=$(NAN_CHECK)/base_layer_changed_tile.gds NAN_CHECK=$(NAN_CHECK)/selftest; \
	then echo "SELFTEST FAIL gds_layers_tile passed a base layer changed"; exit 1; \
	else echo "SELFTEST PASS gds_layers_tile failed on a base layer changed"; fi

# The project's own checks on both fixed levels at each clock: the same scripts on the final netlists, layouts and
# parasitics of that clock's sign-off runs
nan_check_settings = CHECK_BUILD=$(BUILD_DIR)/checks_nan_$(1) HOLD_BUDGET_PS=-12 CHECK_SDC_PREFIX=$(2) \
  TILE_DESIGN=$(SPARE_SIGNOFF)/tile_nan_$(1)/layout/final.def \
  TILE_NETLIST_FINAL=$(SPARE_SIGNOFF)/tile_nan_$(1)/layout/final.v \
  TILE_SPEF=$(SPARE_SIGNOFF)/tile_nan_$(1)/parasitics/CORNER.spef TILE_LEF=$(TILE_NAN_BUILD)/attn_tile.lef \
  CLUSTER_DESIGN=$(SPARE_SIGNOFF)/cluster_nan_$(1)/layout/final.def \
  CLUSTER_NETLIST_FINAL=$(SPARE_SIGNOFF)/cluster_nan_$(1)/layout/final.v \
  CLUSTER_SPEF=$(SPARE_SIGNOFF)/cluster_nan_$(1)/parasitics/CORNER.spef \
  SCAN_SPARE_FLOPS_TILE=$(SPARE_TILE_FLOPS) SCAN_SPARE_FLOPS_CLUSTER=$(SPARE_CHAINED_FLOPS) \
  FOURSTATE_SOURCES="$(NAN_SOURCES)/rtl/attn_pkg.sv $(filter-out %/attn_pkg.sv %/thermal_sensor.sv, \
    $(patsubst $(PROJECT_DIR)/rtl/%,$(NAN_SOURCES)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
    $(NAN_SOURCES)/rtl/attn_revision.sv)"

# The tile fix's new paths at SS and FF, flat with both levels' parasitics from each clock's sign-off runs and
# that clock's constraints. A report for the run record.
NAN_NEW_NETS = u_tile_0_0/nan_* u_tile_0_0/u_score_array._04511_ u_tile_0_0/u_value_array._3267_

.PHONY: nan-new-paths
nan-new-paths:
	mkdir -p $(NAN_CHECK)
	status=0; \
	for pair in 1200:cluster_1200 1125:cluster; do \
	  for corner in SS FF; do \
	    HOLD_PATH_VIEW=flat FLAT_TOP=attn_cluster FLAT_CORNER=$$corner \
	      FLAT_NETLISTS="$(SPARE_SIGNOFF)/cluster_nan_$${pair%%:*}/layout/final.v $(SPARE_SIGNOFF)/tile_nan_$${pair%%:*}/layout/final.v" \
	      FLAT_TOP_SPEF=$(SPARE_SIGNOFF)/cluster_nan_$${pair%%:*}/parasitics/$$corner.spef \
	      FLAT_BLOCKS=attn_tile=$(SPARE_SIGNOFF)/tile_nan_$${pair%%:*}/parasitics/$$corner.spef \
	      FLAT_SDC=$(PROJECT_DIR)/constraints/$${pair##*:}_func.sdc \
	      FLAT_LIBS=$(PROJECT_DIR)/views/thermal_sensor_$$(echo $$corner | tr A-Z a-z).lib \
	      HOLD_PATH_THROUGH='$(NAN_NEW_NETS)' \
	      $(CHECK_TIMER) $(PROJECT_DIR)/scripts/hold_path_report.tcl \
	      > $(NAN_CHECK)/new_paths_$${pair%%:*}_$$corner.log 2>&1 || status=1; \
	    grep -h '^THROUGH\|^CHECK' $(NAN_CHECK)/new_paths_$${pair%%:*}_$$corner.log | sed "s/^/$${pair%%:*} /"; \
	  done; \
	done; \
	exit $$status

# The spares that each fix uses, and revision 0x04. The top keeps release 1.6's five.
NAN_TILE_SPARES_12 = spare_12_nand_0,spare_12_nand_1,spare_12_nor_0,spare_12_inv_0,spare_12_oai
NAN_TILE_SPARES = $(NAN_TILE_SPARES_12),spare_13_nand_0,spare_14_nand_0,spare_14_nor_0,spare_14_inv_0
NAN_REVISION = 0x04

# No flop is used, so the chains, traced through each fixed level's routed netlist, must equal those traced through
# release 1.5's at both levels. Release 1.6's top has release 1.5's chains.
NAN_CHAIN_CHECK = $(BUILD_DIR)/checks_nan_chains
NAN_CHAIN_SETTINGS = SCAN_SPARE_FLOPS_TILE=$(SPARE_TILE_FLOPS) SCAN_SPARE_FLOPS_CLUSTER=$(SPARE_CHAINED_FLOPS)

.PHONY: checks-nan checks-nan-1200 checks-nan-1125 nan-chains nan-chains-selftest islands-nan
checks-nan-1200: nan-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call nan_check_settings,1200,cluster_1200)

checks-nan-1125: nan-sources
	$(MAKE) -k check-slvt check-scan check-flat-timing check-skew check-hold-budget \
	  $(call nan_check_settings,1125,cluster)

$(NAN_CHAIN_CHECK)/base/scan_cluster/chain_list.txt: $(TILE_SPARE_BUILD)/final.v $(CLUSTER_SPARE_BUILD)/final.v
	mkdir -p $(NAN_CHAIN_CHECK)
	$(MAKE) -s check-scan CHECK_BUILD=$(NAN_CHAIN_CHECK)/base TILE_NETLIST_FINAL=$(TILE_SPARE_BUILD)/final.v \
	  CLUSTER_NETLIST_FINAL=$(CLUSTER_SPARE_BUILD)/final.v $(NAN_CHAIN_SETTINGS) > $(NAN_CHAIN_CHECK)/base.log 2>&1 || \
	  { grep '^CHECK' $(NAN_CHAIN_CHECK)/base.log; exit 1; }

NAN_FIXED_CHAINS ?= $(NAN_CHAIN_CHECK)/fixed

nan-chains: $(NAN_CHAIN_CHECK)/base/scan_cluster/chain_list.txt
	status=0; \
	if [ $(NAN_FIXED_CHAINS) = $(NAN_CHAIN_CHECK)/fixed ]; then \
	  $(MAKE) -s check-scan CHECK_BUILD=$(NAN_CHAIN_CHECK)/fixed TILE_NETLIST_FINAL=$(TILE_NAN_BUILD)/final.v \
	    CLUSTER_NETLIST_FINAL=$(CLUSTER_NAN_BUILD)/final.v $(NAN_CHAIN_SETTINGS) > $(NAN_CHAIN_CHECK)/fixed.log 2>&1 || status=1; \
	fi; \
	for pair in cluster:chain_list_base tile:chain_list_tile_base; do \
	  level=$${pair%%:*}; name=$${pair##*:}; \
	  base=$(NAN_CHAIN_CHECK)/base/scan_$$level/chain_list.txt; fixed=$(NAN_FIXED_CHAINS)/scan_$$level/chain_list.txt; \
	  if [ -s $$base ] && [ -f $$fixed ] && cmp -s $$base $$fixed; then \
	    echo "CHECK $$name PASS $$(wc -l < $$fixed) flops of the $$level in the same chains and order as release 1.5"; \
	  else echo "CHECK $$name FAIL the $$level's chains differ from release 1.5's, or a list is missing"; status=1; fi; \
	done; \
	exit $$status

# The comparison must fail on a copy of the tile's list with two flops swapped.
nan-chains-selftest: nan-chains
	rm -rf $(NAN_CHAIN_CHECK)/swapped && mkdir -p $(NAN_CHAIN_CHECK)/swapped/scan_tile
	cp -r $(NAN_CHAIN_CHECK)/fixed/scan_cluster $(NAN_CHAIN_CHECK)/swapped/
	awk 'NR == 2 { held = $$0; next } NR == 3 { print; print held; next } { print }' \
	  $(NAN_CHAIN_CHECK)/fixed/scan_tile/chain_list.txt > $(NAN_CHAIN_CHECK)/swapped/scan_tile/chain_list.txt
	if $(MAKE) -s nan-chains NAN_FIXED_CHAINS=$(NAN_CHAIN_CHECK)/swapped; \
	then echo "SELFTEST FAIL chain_list_tile_base passed two flops swapped"; exit 1; \
	else echo "SELFTEST PASS chain_list_tile_base failed on two flops swapped"; fi

islands-nan:
	status=0; \
	$(MAKE) islands-tile ISLANDS_TILE_DEF=$(SPARE_SIGNOFF)/tile_nan_1200/layout/final.def \
	  ISLANDS_TILE_FLAGS="--expect-used $(NAN_TILE_SPARES)" || status=1; \
	$(MAKE) islands-cluster ISLANDS_CLUSTER_DEF=$(SPARE_SIGNOFF)/cluster_nan_1200/layout/final.def \
	  ISLANDS_FLAGS="--revision-value $(NAN_REVISION) --expect-used $(METAL_USED_SPARES)" || status=1; \
	exit $$status

# Release 1.7 alone from a clean checkout: release 1.5's layouts and release 1.6's fixed top as its bases, its
# two fixes, sign-off of its four configurations and its own checks. make signoff does the same after releases
# 1.0 to 1.6.
.PHONY: signoff-nan
signoff-nan:
	status=0; \
	$(MAKE) spare-sources || status=1; \
	$(MAKE) tile-spare-views || status=1; \
	$(MAKE) cluster-spare-views || status=1; \
	$(MAKE) metal-sources || status=1; \
	$(MAKE) cluster-metal-views || status=1; \
	$(MAKE) nan-sources ties-bench-nan tile-nan-synth cluster-nan-synth || status=1; \
	$(MAKE) tile-nan-global || status=1; \
	$(MAKE) tile-nan-views || status=1; \
	$(SIGNOFF) run signoff/tile_nan_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/tile_nan_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-nan-global || status=1; \
	$(MAKE) cluster-nan-views || status=1; \
	$(SIGNOFF) run signoff/cluster_nan_1200.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/cluster_nan_1125.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks-nan || status=1; \
	exit $$status

checks-nan: nan-sources
	status=0; \
	$(MAKE) checks-nan-1200 || status=1; \
	$(MAKE) checks-nan-1125 || status=1; \
	$(MAKE) check-fourstate $(call nan_check_settings,1200,cluster_1200) || status=1; \
	for step in nan-chains nan-chains-selftest islands-nan nan-gds-layers nan-gds-layers-selftest nan-new-paths; do \
	  $(MAKE) $$step || status=1; \
	done; \
	exit $$status

# Hand-off of release 1.7, in a folder of its own: both fixed levels' GDS, abstracts, netlists and timing views,
# the parasitics and IR maps of their 833.3 ps sign-off runs, the constraints of both clocks, the power-virus
# activity of the patched copy's bench, the chain lists, the islands' lists with the spares that the fixes used,
# both change files and the layers that changed. Both abstracts must equal release 1.5's, and their pins those
# of 1.0.
HANDOFF_NAN_DIR = $(BUILD_DIR)/handoff_nan
HANDOFF_NAN_WORK = $(BUILD_DIR)/handoff_nan_work
FIGURES_NAN ?= $(BUILD_DIR)/figures_nan
HANDOFF_NAN = HANDOFF=$(HANDOFF_NAN_DIR) HANDOFF_WORK=$(HANDOFF_NAN_WORK) \
  HANDOFF_CLUSTER=$(CLUSTER_NAN_BUILD) HANDOFF_CLUSTER_SIGNOFF=$(BUILD_DIR)/signoff/cluster_nan_1200 \
  HANDOFF_TILE=$(TILE_NAN_BUILD) HANDOFF_TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_nan_1200 HANDOFF_SOURCES=$(NAN_SOURCES) \
  HANDOFF_SDC_PREFIX=cluster_1200 HANDOFF_POWER_REPORT=$(BUILD_DIR)/signoff/tile_nan_1200/report.json \
  HANDOFF_FIGURES="$(FIGURES_NAN)/tile_nan_ir.png $(FIGURES_NAN)/cluster_nan_ir.png" \
  PINS_CLUSTER_LEF=$(CLUSTER_NAN_BUILD)/attn_cluster.lef PINS_TILE_LEF=$(TILE_NAN_BUILD)/attn_tile.lef \
  HANDOFF_SIGNED_REPORT=$(BUILD_DIR)/signoff/cluster_nan_1200/report.json HANDOFF_SIGNED_CLUSTER=build/cluster_nan \
  HANDOFF_SIGNED_TILE=build/tile_nan HANDOFF_MANIFEST_FLAGS="--base --metal --tile-fix"

.PHONY: views-nan figures-nan figures-nan-ir handoff-nan-lists views-nan-abstract views-nan-abstract-selftest
figures-nan-ir:
	mkdir -p $(FIGURES_NAN)
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/tile_nan_1200/ir $(FIGURES_NAN)/tile_nan_ir.png \
	  --title "Tile of release 1.7 at the power virus, 833.3 ps, TT"
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/signoff/cluster_nan_1200/ir $(FIGURES_NAN)/cluster_nan_ir.png \
	  --title "Cluster of release 1.7 at the power virus, 833.3 ps, TT"

# A close-up of the tile's fix over release 1.5's wires, for the documents
figures-nan: figures-nan-ir
	$(PYTHON) scripts/fix_picture.py --def $(TILE_NAN_BUILD)/final.def --base $(TILE_SPARE_BUILD)/final.def \
	  --changes $(TILE_NAN_CHANGES) --out $(FIGURES_NAN)/tile_nan_fix.png \
	  --title "Release 1.7: islands 12 to 14 rewired into the score array"

# Chain lists, islands' lists, change files and layers, each with its check's result
handoff-nan-lists:
	mkdir -p $(HANDOFF_NAN_WORK)
	status=0; \
	for pair in $(BUILD_DIR)/checks_nan_1200/scan_cluster/chain_list.txt:attn_cluster_chains.txt \
	  $(BUILD_DIR)/checks_nan_1200/scan_tile/chain_list.txt:attn_tile_chains.txt \
	  $(CLUSTER_NAN_CHANGES):attn_cluster_changes.txt $(TILE_NAN_CHANGES):attn_tile_changes.txt; do \
	  if [ -f $${pair%%:*} ]; then cp $${pair%%:*} $(HANDOFF_NAN_DIR)/$${pair##*:}; \
	  else echo "handoff-nan-lists: no $${pair%%:*}, run make checks-spare checks-nan"; status=1; fi; \
	done; \
	$(MAKE) -s nan-chains > $(HANDOFF_NAN_WORK)/chains_base.out || status=1; \
	grep '^CHECK chain_list_base ' $(HANDOFF_NAN_WORK)/chains_base.out > $(HANDOFF_NAN_WORK)/chain_list_base.check; \
	grep '^CHECK chain_list_tile_base ' $(HANDOFF_NAN_WORK)/chains_base.out > $(HANDOFF_NAN_WORK)/chain_list_tile_base.check; \
	$(MAKE) -s islands-tile ISLANDS_OUT=$(HANDOFF_NAN_WORK) ISLANDS_TILE_FLAGS="--expect-used $(NAN_TILE_SPARES)" \
	  ISLANDS_TILE_DEF=$(BUILD_DIR)/signoff/tile_nan_1200/layout/final.def > $(HANDOFF_NAN_WORK)/islands_tile.check || status=1; \
	$(MAKE) -s islands-cluster ISLANDS_OUT=$(HANDOFF_NAN_WORK) \
	  ISLANDS_CLUSTER_DEF=$(BUILD_DIR)/signoff/cluster_nan_1200/layout/final.def \
	  ISLANDS_FLAGS="--revision-value $(NAN_REVISION) --expect-used $(METAL_USED_SPARES)" \
	  > $(HANDOFF_NAN_WORK)/islands_cluster.check || status=1; \
	$(MAKE) -s nan-gds-layers NAN_TILE_GDS=$(HANDOFF_NAN_DIR)/attn_tile.gds NAN_CLUSTER_GDS=$(HANDOFF_NAN_DIR)/attn_cluster.gds \
	  NAN_CHECK=$(HANDOFF_NAN_WORK) > $(HANDOFF_NAN_WORK)/gds_layers.out || status=1; \
	grep '^CHECK gds_layers_tile ' $(HANDOFF_NAN_WORK)/gds_layers.out > $(HANDOFF_NAN_WORK)/gds_layers_tile.check; \
	grep '^CHECK gds_layers_cluster ' $(HANDOFF_NAN_WORK)/gds_layers.out | sed 's/^CHECK gds_layers_cluster /CHECK gds_layers /' \
	  > $(HANDOFF_NAN_WORK)/gds_layers.check; \
	grep -h '^CHECK' $(addprefix $(HANDOFF_NAN_WORK)/,chain_list_base.check chain_list_tile_base.check islands_tile.check \
	  islands_cluster.check gds_layers_tile.check gds_layers.check); \
	cp $(HANDOFF_NAN_WORK)/islands_tile.txt $(HANDOFF_NAN_DIR)/attn_tile_islands.txt || status=1; \
	cp $(HANDOFF_NAN_WORK)/islands_cluster.txt $(HANDOFF_NAN_DIR)/attn_cluster_islands.txt || status=1; \
	cp $(HANDOFF_NAN_WORK)/layers_changed_cluster.txt $(HANDOFF_NAN_DIR)/attn_cluster_layers_changed.txt || status=1; \
	cp $(HANDOFF_NAN_WORK)/layers_changed_tile.txt $(HANDOFF_NAN_DIR)/attn_tile_layers_changed.txt || status=1; \
	exit $$status

# Both abstracts against release 1.5's, byte for byte and pin by pin
NAN_ABSTRACTS ?= $(HANDOFF_NAN_DIR)/attn_cluster.lef $(HANDOFF_NAN_DIR)/attn_tile.lef

views-nan-abstract:
	mkdir -p $(HANDOFF_NAN_WORK)
	@status=0; \
	for pair in abstract_base:$(CLUSTER_SPARE_BUILD)/attn_cluster.lef:$(word 1,$(NAN_ABSTRACTS)) \
	  abstract_tile_base:$(TILE_SPARE_BUILD)/attn_tile.lef:$(word 2,$(NAN_ABSTRACTS)); do \
	  set -- $$(echo $$pair | tr : ' '); \
	  if cmp -s $$2 $$3 && $(PYTHON) scripts/compare_pins.py $$2 $$3 > /dev/null; \
	  then echo "CHECK $$1 PASS $$(basename $$3) equals release 1.5's" > $(HANDOFF_NAN_WORK)/$$1.check; \
	  else echo "CHECK $$1 FAIL $$(basename $$3) differs from release 1.5's" > $(HANDOFF_NAN_WORK)/$$1.check; status=1; fi; \
	  cat $(HANDOFF_NAN_WORK)/$$1.check; \
	done; \
	exit $$status

# The comparison must fail on a copy of the tile's abstract with one pin shape moved by a track.
views-nan-abstract-selftest:
	mkdir -p $(BUILD_DIR)/checks_nan
	awk '!done && /^ *RECT/ { $$2 = $$2 + 0.036; done = 1 } { print }' $(word 2,$(NAN_ABSTRACTS)) \
	  > $(BUILD_DIR)/checks_nan/moved_pin_attn_tile.lef
	if $(MAKE) -s views-nan-abstract NAN_ABSTRACTS="$(word 1,$(NAN_ABSTRACTS)) $(BUILD_DIR)/checks_nan/moved_pin_attn_tile.lef" \
	  HANDOFF_NAN_WORK=$(BUILD_DIR)/checks_nan; \
	then echo "SELFTEST FAIL abstract_tile_base passed a moved pin"; exit 1; \
	else echo "SELFTEST PASS abstract_tile_base failed on a moved pin"; fi

views-nan: have-tile-views have-cluster-views spare-sources nan-sources
	status=0; \
	[ -f $(TILE_NAN_BUILD)/attn_tile_fast.lib ] || $(MAKE) tile-nan-views || status=1; \
	[ -f $(CLUSTER_NAN_BUILD)/attn_cluster_fast.lib ] && [ -f $(CLUSTER_NAN_BUILD)/attn_cluster.lef ] || \
	  $(MAKE) cluster-nan-views || status=1; \
	$(MAKE) figures-nan-ir || status=1; \
	for step in handoff-files handoff-tile-power handoff-sdc; do \
	  $(MAKE) $$step $(HANDOFF_NAN) || status=1; \
	done; \
	$(MAKE) handoff-sdc views-check-sdc $(HANDOFF_NAN) HANDOFF_SDC_PREFIX=cluster HANDOFF_SDC_SUFFIX=_1125 || status=1; \
	$(MAKE) handoff-nan-lists views-nan-abstract views-nan-abstract-selftest || status=1; \
	$(MAKE) views-chains HANDOFF_SPARE_DIR=$(HANDOFF_NAN_DIR) HANDOFF_SPARE_WORK=$(HANDOFF_NAN_WORK) || status=1; \
	for step in handoff-activity views-check views-pins views-pins-selftest views-corners views-corners-selftest \
	  views-signed views-signed-selftest; do \
	  $(MAKE) $$step $(HANDOFF_NAN) || status=1; \
	done; \
	exit $$status
