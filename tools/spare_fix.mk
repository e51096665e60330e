# Release 1.5: metal-only fix trials on the spare cells of the routed tile and top, in the flow variant trial

SPARE_TRIAL = $(BUILD_DIR)/spare_trial
SPARE_FIX_THREADS = 4
SPARE_FIX_SCRIPT = $(PROJECT_DIR)/flow/spare_fix/metal_fix.tcl
# laypnr's detailed_route cures antenna violations by default, with diodes or repeaters, and a metal-only fix
# may add neither.
SPARE_FIX_ROUTE_ARGS = -skip_antennas -verbose 1

# The base's flow, with its settings and, at the top, the tile's views as the base top read them
SPARE_FIX_TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile_spare/config.mk \
  WORK_HOME=$(TILE_SPARE_BUILD) FLOW_VARIANT=trial OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(SPARE_FIX_THREADS)
SPARE_FIX_CLUSTER_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  WORK_HOME=$(CLUSTER_SPARE_BUILD) FLOW_VARIANT=trial OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(SPARE_FIX_THREADS) TILE_VIEWS=$(TILE_SPARE_BUILD) TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  TILE_SLOW_LIB=$(TILE_SPARE_BUILD)/attn_tile_slow.lib TILE_FAST_LIB=$(TILE_SPARE_BUILD)/attn_tile_fast.lib \
  TILE_GDS=$(TILE_SPARE_BUILD)/final.gds LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl

# A trial: $(1) level, $(2) its flow, $(3) its build folder, $(4) change file
# The fix works on a copy of the base's fill stage, and the flow's final report and GDS merge go on from the
# trial's own. A failed fix writes no fill stage, since the flow's run target hides the exit code.
define spare_fix_trial
rm -rf $(foreach kind,results logs reports objects,$(3)/$(kind)/asap7/$(1)/trial)
mkdir -p $(3)/results/asap7/$(1)/trial $(SPARE_TRIAL)/$(1)
cp $(3)/results/asap7/$(1)/base/6_1_fill.odb $(3)/results/asap7/$(1)/trial/6_0_start.odb
cp $(3)/results/asap7/$(1)/base/6_1_fill.sdc $(3)/results/asap7/$(1)/trial/6_0_start.sdc
$(2) run RUN_SCRIPT=$(SPARE_FIX_SCRIPT) SPARE_FIX_CHANGES=$(4) SPARE_FIX_ROUTE_ARGS="$(SPARE_FIX_ROUTE_ARGS)" \
  RUN_LOG_NAME_STEM=6_0_metal_fix > /dev/null
grep -E '^(changed net|instances:)|FLW-097' $(3)/logs/asap7/$(1)/trial/6_0_metal_fix.log
test -s $(3)/results/asap7/$(1)/trial/6_1_fill.odb
$(2) do-6_report do-gds > /dev/null
cp $(3)/results/asap7/$(1)/trial/6_final.def $(SPARE_TRIAL)/$(1)/final.def
cp $(3)/results/asap7/$(1)/trial/6_final.gds $(SPARE_TRIAL)/$(1)/final.gds
cp $(3)/results/asap7/$(1)/trial/6_final.v $(SPARE_TRIAL)/$(1)/final.v
endef

.PHONY: tile-spare-trial cluster-spare-trial
tile-spare-trial:
	$(call spare_fix_trial,tile,$(SPARE_FIX_TILE_FLOW),$(TILE_SPARE_BUILD),$(PROJECT_DIR)/flow/spare_fix/tile_trial.tcl)
	grep -E '^(setup|hold|cells|sensor net)' $(TILE_SPARE_BUILD)/logs/asap7/tile/trial/6_report.log

cluster-spare-trial:
	test -f $(TILE_SPARE_BUILD)/final.gds || { echo "cluster-spare-trial: no tile GDS in $(TILE_SPARE_BUILD)"; exit 1; }
	$(call spare_fix_trial,cluster,$(SPARE_FIX_CLUSTER_FLOW),$(CLUSTER_SPARE_BUILD),$(PROJECT_DIR)/flow/spare_fix/cluster_trial.tcl)
