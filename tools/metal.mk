# Release 1.6: writes to read-only registers answered with ERROR, made in metal on release 1.5's routed top

METAL_BUILD = $(BUILD_DIR)/metal
METAL_SOURCES = $(METAL_BUILD)/src
METAL_PATCHES = $(SPARE_PATCHES) $(PROJECT_DIR)/eco/readonly.patch $(wildcard $(PROJECT_DIR)/eco/readonly_bench.patch)
METAL_CLUSTER_SOURCES = $(subst $(SPARE_SOURCES)/rtl/,$(METAL_SOURCES)/rtl/,$(SPARE_CLUSTER_SOURCES))

# Patched copy
.PHONY: metal-sources
metal-sources: $(METAL_SOURCES)/applied

$(METAL_SOURCES)/applied: $(wildcard $(PROJECT_DIR)/eco/*.patch $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv)
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCES) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched copy
# Release 1.5's script, settings, constraints and tile views, and no layout. Sign-off takes this netlist as the
# synthesized file, because after a change of function the fixed netlist is compared with a fresh synthesis.
CLUSTER_METAL_BUILD = $(BUILD_DIR)/cluster_metal
CLUSTER_METAL = CLUSTER_NAME=cluster_metal CLUSTER_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  CLUSTER_RTL=$(METAL_SOURCES)/rtl CLUSTER_SOURCES="$(METAL_CLUSTER_SOURCES)" \
  CLUSTER_SDC_PRE=$(PROJECT_DIR)/constraints/cluster_1200_clock.sdc TILE_VIEWS=$(TILE_SPARE_BUILD)

.PHONY: cluster-metal-synth
cluster-metal-synth: metal-sources
	$(MAKE) cluster-synth $(CLUSTER_METAL)

# The fix
# A copy of release 1.5's fill stage is the start. The fix stage rewires the spares that the change file names
# and routes the changed nets again, and the flow's final report and GDS merge go on from its database. The
# global-route run keeps its database apart and stops before the router.
METAL_START = $(CLUSTER_SPARE_BUILD)/results/asap7/cluster/base
METAL_RESULTS = $(CLUSTER_METAL_BUILD)/results/asap7/cluster/base
METAL_LOGS = $(CLUSTER_METAL_BUILD)/logs/asap7/cluster/base
METAL_CHANGES ?= $(PROJECT_DIR)/flow/metal/readonly_changes.txt
METAL_THREADS = 4
METAL_REPORT_NETS = readonly_* u_ahb_slave.u_revision.gen_bit[0].tie_high
METAL_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  WORK_HOME=$(CLUSTER_METAL_BUILD) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(METAL_THREADS) TILE_VIEWS=$(TILE_SPARE_BUILD) TILE_LEF=$(TILE_SPARE_BUILD)/attn_tile.lef \
  TILE_SLOW_LIB=$(TILE_SPARE_BUILD)/attn_tile_slow.lib TILE_FAST_LIB=$(TILE_SPARE_BUILD)/attn_tile_fast.lib \
  TILE_GDS=$(TILE_SPARE_BUILD)/final.gds LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl

# $(1) log name, $(2) 1 to stop at global route
define metal_fix
rm -rf $(foreach kind,results logs reports objects,$(CLUSTER_METAL_BUILD)/$(kind)/asap7/cluster/base)
mkdir -p $(METAL_RESULTS)
cp $(METAL_START)/6_1_fill.odb $(METAL_RESULTS)/6_0_start.odb
cp $(METAL_START)/6_1_fill.sdc $(METAL_RESULTS)/6_0_start.sdc
$(METAL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_fix/metal_fix.tcl SPARE_FIX_CHANGES=$(METAL_CHANGES) \
  SPARE_FIX_ROUTE_ARGS="$(SPARE_FIX_ROUTE_ARGS)" SPARE_FIX_GLOBAL_ONLY=$(2) \
  SPARE_FIX_REPORT_NETS="$(METAL_REPORT_NETS)" RUN_LOG_NAME_STEM=$(1) > /dev/null
endef

.PHONY: cluster-metal-global cluster-metal-fix cluster-metal-final cluster-metal-fault-def
cluster-metal-global:
	$(call metal_fix,6_0_metal_fix_grt,1)
	grep -E '^(changed net|new path|instances:)|GRT-0(096|097|103|115|116)|overflow|slack|\(VIOLATED\)|\(MET\)' \
	  $(METAL_LOGS)/6_0_metal_fix_grt.log
	test -s $(METAL_RESULTS)/6_0_metal_fix_grt.odb
	cp $(METAL_LOGS)/6_0_metal_fix_grt.log $(CLUSTER_METAL_BUILD)/fix_global_route.log

# A failed fix writes no fill stage, since the flow's run target hides the exit code.
cluster-metal-fix:
	$(call metal_fix,6_0_metal_fix,0)
	grep -E '^(changed net|changed wire|instances:)|FLW-097' $(METAL_LOGS)/6_0_metal_fix.log
	test -s $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_LOGS)/6_0_metal_fix.log $(CLUSTER_METAL_BUILD)/fix.log

cluster-metal-final: cluster-metal-fix
	test -f $(TILE_SPARE_BUILD)/final.gds || { echo "cluster-metal-final: no tile GDS in $(TILE_SPARE_BUILD)"; exit 1; }
	$(METAL_FLOW) do-6_report do-gds > /dev/null
	grep -E '^Design area' $(METAL_LOGS)/6_report.log
	cp $(METAL_RESULTS)/6_final.def $(CLUSTER_METAL_BUILD)/final.def
	cp $(METAL_RESULTS)/6_final.v $(CLUSTER_METAL_BUILD)/final.v
	cp $(METAL_RESULTS)/6_final.gds $(CLUSTER_METAL_BUILD)/final.gds

# The DEF of the fix stage alone, for the faults check, which needs no GDS
cluster-metal-fault-def: cluster-metal-fix
	STAGE_DB=$(METAL_RESULTS)/6_1_fill.odb STAGE_DEF=$(CLUSTER_METAL_BUILD)/final.def \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster/export.tcl > $(CLUSTER_METAL_BUILD)/export_final.log 2>&1

# Abstract and timing views of the fixed top, one session for each corner
.PHONY: cluster-metal-views
cluster-metal-views: cluster-metal-final
	$(MAKE) cluster-abstract $(CLUSTER_METAL)
	for corner in slow typical fast; do \
	  rm -f $(CLUSTER_METAL_BUILD)/attn_cluster_$$corner.lib; \
	  $(MAKE) $(CLUSTER_METAL) THREADS=$(METAL_THREADS) $(CLUSTER_METAL_BUILD)/attn_cluster_$$corner.lib || exit 1; \
	done
