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

.PHONY: test ci model-test function function-tile function-cluster early early-tile early-cluster \
  floorplan-check cluster-floorplan-check tile-placed-check signoff views

# What CI runs on every landing
test: ci

ci: model-test check-selftest function tile-place tile-placed-check tile-placed-check-selftest floorplan-check \
  tile-equiv-placed early cluster-floorplan-check equiv-final-selftest
	@echo "CI: every step passed"

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench, mutants and coverage on the RTL
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8

function: function-tile function-cluster

function-tile:
	$(SIGNOFF) run signoff/tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/tile.function

function-cluster:
	$(SIGNOFF) run signoff/cluster.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/cluster.function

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
floorplan-check: tile-place
	$(PYTHON) scripts/check_floorplan.py --settings flow/tile/config.mk --def $(TILE_BUILD)/placed.def \
	  --lef views/thermal_sensor.lef

# Channels, strips, orientation, pin sides and layers of the placed cluster
cluster-floorplan-check: early-cluster
	$(PYTHON) scripts/check_cluster_floorplan.py $(BUILD_DIR)/cluster/placed.def $(TILE_BUILD)/attn_tile.lef \
	  flow/cluster/config.mk

# Both levels from a clean checkout to GDS, then sign-off and the project's own checks
# Every step runs even when an earlier one fails, so that one call shows every miss; the call fails at the end.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=
SIGNOFF_WHOLE_JOBS ?= 12

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) tile-views || status=1; \
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) cluster-final || status=1; \
	$(SIGNOFF) run signoff/cluster.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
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

# Hand-off views for chip integration
# The cluster's GDS, abstract, netlist, timing views and constraints, the tile's and the sensor's views, the
# parasitics of the last sign-off runs, the power-virus activity and the IR maps, gathered in one folder with a
# manifest. The read-back (views-check) reads them again in fresh sessions and writes the manifest. Every step
# runs even when an earlier one fails, so the manifest shows every miss; the call fails at the end.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work

.PHONY: views
views: tile-views cluster-views
	rm -rf $(HANDOFF_WORK)
	status=0; \
	$(MAKE) handoff-files || status=1; \
	$(MAKE) handoff-sdc || status=1; \
	$(MAKE) handoff-activity || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status
