# Release 1.1: synthesis of the patched copy and the ECO on the routed cluster of release 1.0

ECO_BUILD ?= $(BUILD_DIR)/eco1
ECO_SOURCES ?= $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/attn_cluster.v
ECO_RESULTS = $(ECO_BUILD)/results/asap7/cluster/eco1
ECO_LOGS = $(ECO_BUILD)/logs/asap7/cluster/eco1
ECO_CLUSTER_SOURCES = $(subst $(PROJECT_DIR)/rtl/,$(ECO_SOURCES)/rtl/,$(CLUSTER_SOURCES))

# Synthesis of the patched copy, with the script and settings of release 1.0
$(ECO_NETLIST): $(ECO_SOURCES)/applied $(CLUSTER_SDC) $(PROJECT_DIR)/tools/synth.tcl $(TILE_SLOW_LIB) $(TILE_LEF)
	mkdir -p $(ECO_SYNTH)
	cd $(PROJECT_DIR) && SYNTH_TOP=attn_cluster SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_SOURCES="$(ECO_CLUSTER_SOURCES)" SYNTH_VT="RVT LVT SLVT" SYNTH_THREADS=$(THREADS) \
	  SYNTH_MACRO_LIBS=$(TILE_SLOW_LIB) SYNTH_MACRO_LEFS=$(TILE_LEF) \
	  gatesyn tools/synth.tcl > $(ECO_SYNTH).log 2>&1
	grep -E '^(Note|Warning|ERROR)' $(ECO_SYNTH).log > $(ECO_SYNTH)/messages.txt || true

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The ECO runs the stock flow's scripts in a variant of its own, eco1, whose fill stage it writes.
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/cluster/config.mk \
  WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco1 OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
  TILE_LEF=$(abspath $(TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SLOW_LIB)) TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB)) \
  TILE_GDS=$(abspath $(TILE_GDS)) LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl

# Registers and scan chains of the routed release 1.0
$(ECO_BUILD)/scan_record.tsv: $(CLUSTER_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/cluster_eco/scan_record.tcl
	mkdir -p $(ECO_BUILD)
	ECO_START_DB=$(CLUSTER_RESULTS)/6_final.odb ECO_SCAN_RECORD=$@ \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster_eco/scan_record.tcl > $(ECO_BUILD)/scan_record.log 2>&1

# Target netlist: the patched synthesis with the register cells and chains of release 1.0
$(ECO_BUILD)/target.v: $(ECO_NETLIST) $(ECO_BUILD)/scan_record.tsv $(PROJECT_DIR)/flow/cluster_eco/target.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster_eco/target.tcl ECO_SYNTH_NETLIST=$(ECO_NETLIST) \
	  ECO_SCAN_RECORD=$(ECO_BUILD)/scan_record.tsv ECO_TARGET_NETLIST=$@ RUN_LOG_NAME_STEM=eco_target > /dev/null
	grep -E 'FLW-09' $(ECO_LOGS)/eco_target.log

# The ECO itself, from the routed database of release 1.0 to the fill stage of eco1
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/target.v $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.sdc \
  $(PROJECT_DIR)/flow/cluster_eco/eco.tcl $(PROJECT_DIR)/tools/eco_netlist.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	cp $(CLUSTER_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(CLUSTER_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster_eco/eco.tcl ECO_TARGET_NETLIST=$(ECO_BUILD)/target.v \
	  ECO_NETLIST_HOOK=$(PROJECT_DIR)/tools/eco_netlist.tcl \
	  ECO_REMOVED_CELLS=$(ECO_BUILD)/removed_cells.txt RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep -E 'FLW-09[56]|ECO-00|ECO global route' $(ECO_LOGS)/6_0_eco.log
	test -s $@

# Final report, netlist, DEF and GDS with the tiles merged in, as for release 1.0
.PHONY: eco-final
eco-final: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

# Equivalence of the ECO's final netlist with the patched RTL
# Stands in for sign-off's rtl check, which pairs the east edges' stage arrays with the wrong registers at
# this level too. The proof is that of release 1.0, on the patched copy and its synthesis stages.
ECO_EQUIV_FINAL = $(realpath $(BUILD_DIR))/eco1/equiv_final
ECO_EQUIV_SETTINGS = CLUSTER_EQUIV_FINAL_SOURCES="$(ECO_CLUSTER_SOURCES)" CLUSTER_EQUIV_FINAL_STAGES=$(ECO_SYNTH)/stages

.PHONY: eco-equiv-final eco-equiv-final-selftest
eco-equiv-final:
	$(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final BUILD_DIR=$(BUILD_DIR) \
	  CLUSTER_EQUIV_FINAL=$(ECO_EQUIV_FINAL) CLUSTER_EQUIV_FINAL_NETLIST=$(ECO_BUILD)/final.v $(ECO_EQUIV_SETTINGS)

# The final netlist of release 1.0, which has no counters, must fail against the RTL of 1.1.
eco-equiv-final-selftest:
	if $(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final BUILD_DIR=$(BUILD_DIR) \
	  CLUSTER_EQUIV_FINAL=$(ECO_EQUIV_FINAL)_wrong CLUSTER_EQUIV_FINAL_NETLIST=$(CLUSTER_BUILD)/final.v \
	  $(ECO_EQUIV_SETTINGS); then \
	  echo "SELFTEST FAIL eco equiv_final passed the netlist of release 1.0"; exit 1; \
	else echo "SELFTEST PASS eco equiv_final failed on the netlist of release 1.0"; fi

# Hand-off views of release 1.1: abstract and Liberty views of the ECO's database, one session a corner
.PHONY: eco-abstract eco-views
eco-abstract: eco-final
	STAGE_DB=$(ECO_RESULTS)/6_final.odb ABSTRACT_LEF=$(ECO_BUILD)/attn_cluster.lef \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster/abstract.tcl > $(ECO_BUILD)/abstract.log 2>&1

ECO_VIEW_LIBS = $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(ECO_BUILD)/attn_cluster_$(corner).lib)

$(ECO_BUILD)/attn_cluster_%.lib: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster/views.tcl VIEW_CORNER=$* VIEW_LIB=$@ \
	  RUN_LOG_NAME_STEM=views_$* > /dev/null
	test -s $@

eco-views: eco-final eco-abstract $(ECO_VIEW_LIBS)

# Tie cells without a load in the routed databases of both tiles, of release 1.0 and of the ECO
.PHONY: tie-cells
tie-cells:
	@for stage in tile:$(TILE_RESULTS)/6_final.odb tile_power:$(BUILD_DIR)/tile_power/results/asap7/tile/base/6_final.odb \
	  cluster:$(CLUSTER_RESULTS)/6_final.odb cluster_eco1:$(ECO_RESULTS)/6_final.odb; do \
	  STAGE_NAME=$${stage%%:*} STAGE_DB=$${stage#*:} laypnr -exit $(PROJECT_DIR)/flow/cluster_eco/tie_cells.tcl \
	    2>&1 | grep '^TIES' || echo "TIES $${stage%%:*}: no result"; \
	done
