# Release 1.2: the routed top of release 1.1 with the tile of release 1.2

POWER_CLUSTER_BUILD ?= $(BUILD_DIR)/cluster_power
POWER_TILE_VIEWS ?= $(BUILD_DIR)/tile_power
POWER_CLUSTER_RESULTS = $(POWER_CLUSTER_BUILD)/results/asap7/cluster/power
POWER_CLUSTER_LOGS = $(POWER_CLUSTER_BUILD)/logs/asap7/cluster/power
POWER_TILE_FILES = $(addprefix $(POWER_TILE_VIEWS)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib final.gds)

# The stock flow's report and GDS steps run in a variant of their own, power, with the new tile's views.
POWER_CLUSTER_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/cluster/config.mk \
  WORK_HOME=$(POWER_CLUSTER_BUILD) FLOW_VARIANT=power OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
  TILE_LEF=$(abspath $(POWER_TILE_VIEWS)/attn_tile.lef) TILE_SLOW_LIB=$(abspath $(POWER_TILE_VIEWS)/attn_tile_slow.lib) \
  TILE_FAST_LIB=$(abspath $(POWER_TILE_VIEWS)/attn_tile_fast.lib) TILE_GDS=$(abspath $(POWER_TILE_VIEWS)/final.gds) \
  LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl

# The routed database of release 1.1 is the start, unchanged.
$(POWER_CLUSTER_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_fill.odb $(POWER_TILE_FILES)
	mkdir -p $(POWER_CLUSTER_RESULTS)
	rm -f $(POWER_CLUSTER_RESULTS)/6_* $(POWER_CLUSTER_LOGS)/6_*
	cp $(ECO_RESULTS)/6_1_fill.odb $(POWER_CLUSTER_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(POWER_CLUSTER_RESULTS)/6_1_fill.sdc

# Final report, netlist, DEF and GDS with the new tiles merged in
.PHONY: power-cluster-final
power-cluster-final: $(POWER_CLUSTER_RESULTS)/6_1_fill.odb
	$(POWER_CLUSTER_FLOW) do-6_report do-gds
	cp $(POWER_CLUSTER_RESULTS)/6_final.def $(POWER_CLUSTER_BUILD)/final.def
	cp $(POWER_CLUSTER_RESULTS)/6_final.v $(POWER_CLUSTER_BUILD)/final.v
	cp $(POWER_CLUSTER_RESULTS)/6_final.gds $(POWER_CLUSTER_BUILD)/final.gds
	grep -E '^(setup|hold)' $(POWER_CLUSTER_LOGS)/6_report.log || true

# Hand-off views of release 1.2: the top's abstract and Liberty views with the new tiles, one session a corner
.PHONY: power-cluster-abstract power-cluster-views
power-cluster-abstract: power-cluster-final
	STAGE_DB=$(POWER_CLUSTER_RESULTS)/6_final.odb ABSTRACT_LEF=$(POWER_CLUSTER_BUILD)/attn_cluster.lef \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster/abstract.tcl > $(POWER_CLUSTER_BUILD)/abstract.log 2>&1

POWER_CLUSTER_VIEW_LIBS = $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(POWER_CLUSTER_BUILD)/attn_cluster_$(corner).lib)

$(POWER_CLUSTER_BUILD)/attn_cluster_%.lib: $(POWER_CLUSTER_RESULTS)/6_1_fill.odb
	$(POWER_CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster/views.tcl VIEW_CORNER=$* VIEW_LIB=$@ \
	  RUN_LOG_NAME_STEM=views_$* > /dev/null
	test -s $@

power-cluster-views: power-cluster-final power-cluster-abstract $(POWER_CLUSTER_VIEW_LIBS)

# Equivalence of the final netlist with the RTL of release 1.1, whose tile is unchanged
# Stands in for sign-off's rtl check as for release 1.1. The final netlist of release 1.0 must fail it.
POWER_EQUIV_FINAL = $(realpath $(BUILD_DIR))/cluster_power/equiv_final

.PHONY: power-equiv-final power-equiv-final-selftest
power-equiv-final:
	$(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final BUILD_DIR=$(BUILD_DIR) TILE_VIEWS=$(POWER_TILE_VIEWS) \
	  CLUSTER_EQUIV_FINAL=$(POWER_EQUIV_FINAL) CLUSTER_EQUIV_FINAL_NETLIST=$(POWER_CLUSTER_BUILD)/final.v \
	  $(ECO_EQUIV_SETTINGS)

power-equiv-final-selftest:
	if $(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final BUILD_DIR=$(BUILD_DIR) TILE_VIEWS=$(POWER_TILE_VIEWS) \
	  CLUSTER_EQUIV_FINAL=$(POWER_EQUIV_FINAL)_wrong CLUSTER_EQUIV_FINAL_NETLIST=$(CLUSTER_BUILD)/final.v \
	  $(ECO_EQUIV_SETTINGS); then \
	  echo "SELFTEST FAIL power equiv_final passed the netlist of release 1.0"; exit 1; \
	else echo "SELFTEST PASS power equiv_final failed on the netlist of release 1.0"; fi
