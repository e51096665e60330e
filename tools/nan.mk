# Release 1.7: each NaN event by its own word's valid, made in metal on release 1.5's routed tile, with the
# revision moved in metal on release 1.6's routed top

NAN_BUILD = $(BUILD_DIR)/nan
NAN_SOURCES = $(NAN_BUILD)/src
NAN_PATCHES = $(METAL_PATCHES) $(PROJECT_DIR)/eco/nan.patch $(wildcard $(PROJECT_DIR)/eco/nan_bench.patch)
NAN_CLUSTER_SOURCES = $(subst $(METAL_SOURCES)/rtl/,$(NAN_SOURCES)/rtl/,$(METAL_CLUSTER_SOURCES))
NAN_TILE_SOURCES = $(subst $(PROJECT_DIR)/rtl/,$(NAN_SOURCES)/rtl/,$(TILE_SOURCES))
NAN_THREADS = 4

# Patched copy
.PHONY: nan-sources
nan-sources: $(NAN_SOURCES)/applied

$(NAN_SOURCES)/applied: $(wildcard $(PROJECT_DIR)/eco/*.patch $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv)
	rm -rf $(NAN_SOURCES)
	mkdir -p $(NAN_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(NAN_SOURCES)/
	for patch in $(NAN_PATCHES); do \
	  patch -d $(NAN_SOURCES) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched copy at both levels
# Release 1.5's scripts and settings, and no layout. Sign-off takes these netlists as the synthesized files,
# because after a change of function a fixed netlist is compared with a fresh synthesis.
TILE_NAN_BUILD = $(BUILD_DIR)/tile_nan
TILE_NAN = $(TILE_SPARE) TILE_BUILD=$(TILE_NAN_BUILD) TILE_SOURCES="$(NAN_TILE_SOURCES)" \
  TILE_SIGNOFF=$(BUILD_DIR)/signoff/tile_nan_1200
CLUSTER_NAN_BUILD = $(BUILD_DIR)/cluster_nan
CLUSTER_NAN = CLUSTER_NAME=cluster_nan CLUSTER_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  CLUSTER_RTL=$(NAN_SOURCES)/rtl CLUSTER_SOURCES="$(NAN_CLUSTER_SOURCES)" \
  CLUSTER_SDC_PRE=$(PROJECT_DIR)/constraints/cluster_1200_clock.sdc TILE_VIEWS=$(TILE_SPARE_BUILD)

.PHONY: tile-nan-synth cluster-nan-synth
tile-nan-synth: nan-sources
	$(MAKE) tile-synth $(TILE_NAN)

cluster-nan-synth: nan-sources
	$(MAKE) cluster-synth $(CLUSTER_NAN)

# The fixes
# Each level starts from a copy of its base's fill stage: release 1.5's tile and release 1.6's top. The fix
# stage rewires the spares that the change file names and routes the changed nets again, and the flow's final
# report and GDS merge go on from its database. A global-route run keeps its database apart and stops before
# the router. The top reads the fixed tile's views and GDS.
TILE_NAN_RESULTS = $(TILE_NAN_BUILD)/results/asap7/tile/base
TILE_NAN_LOGS = $(TILE_NAN_BUILD)/logs/asap7/tile/base
TILE_NAN_CHANGES ?= $(PROJECT_DIR)/flow/metal/nan_tile_changes.txt
TILE_NAN_REPORT_NETS = nan_* u_score_array._04511_ u_value_array._3267_
TILE_NAN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile_spare/config.mk \
  WORK_HOME=$(TILE_NAN_BUILD) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NAN_THREADS)

CLUSTER_NAN_RESULTS = $(CLUSTER_NAN_BUILD)/results/asap7/cluster/base
CLUSTER_NAN_LOGS = $(CLUSTER_NAN_BUILD)/logs/asap7/cluster/base
CLUSTER_NAN_CHANGES ?= $(PROJECT_DIR)/flow/metal/nan_cluster_changes.txt
CLUSTER_NAN_REPORT_NETS = u_ahb_slave.u_revision.gen_bit[*].tie_*
CLUSTER_NAN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/cluster_spare/config.mk \
  WORK_HOME=$(CLUSTER_NAN_BUILD) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(NAN_THREADS) TILE_VIEWS=$(TILE_NAN_BUILD) TILE_LEF=$(TILE_NAN_BUILD)/attn_tile.lef \
  TILE_SLOW_LIB=$(TILE_NAN_BUILD)/attn_tile_slow.lib TILE_FAST_LIB=$(TILE_NAN_BUILD)/attn_tile_fast.lib \
  TILE_GDS=$(TILE_NAN_BUILD)/final.gds LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl

# $(1) flow, $(2) build folder, $(3) level, $(4) base's results, $(5) change file, $(6) nets to report,
# $(7) log name, $(8) 1 to stop at global route
define nan_fix
rm -rf $(foreach kind,results logs reports objects,$(2)/$(kind)/asap7/$(3)/base)
mkdir -p $(2)/results/asap7/$(3)/base
cp $(strip $(4))/6_1_fill.odb $(2)/results/asap7/$(3)/base/6_0_start.odb
cp $(strip $(4))/6_1_fill.sdc $(2)/results/asap7/$(3)/base/6_0_start.sdc
$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_fix/metal_fix.tcl SPARE_FIX_CHANGES=$(strip $(5)) \
  SPARE_FIX_ROUTE_ARGS="$(SPARE_FIX_ROUTE_ARGS)" SPARE_FIX_GLOBAL_ONLY=$(strip $(8)) \
  SPARE_FIX_REPORT_NETS="$(strip $(6))" RUN_LOG_NAME_STEM=$(strip $(7)) > /dev/null
endef

NAN_GLOBAL_LINES = '^(changed net|new path|instances:)|GRT-0(096|097|103|115|116)|overflow|slack|\(VIOLATED\)|\(MET\)'
NAN_FIX_LINES = '^(changed net|changed wire|instances:)|FLW-097'

.PHONY: tile-nan-global tile-nan-fix tile-nan-final tile-nan-fault-def tile-nan-views
tile-nan-global:
	$(call nan_fix,$(TILE_NAN_FLOW),$(TILE_NAN_BUILD),tile,$(TILE_SPARE_BUILD)/results/asap7/tile/base,\
	  $(TILE_NAN_CHANGES),$(TILE_NAN_REPORT_NETS),6_0_metal_fix_grt,1)
	grep -E $(NAN_GLOBAL_LINES) $(TILE_NAN_LOGS)/6_0_metal_fix_grt.log
	test -s $(TILE_NAN_RESULTS)/6_0_metal_fix_grt.odb
	cp $(TILE_NAN_LOGS)/6_0_metal_fix_grt.log $(TILE_NAN_BUILD)/fix_global_route.log

# A failed fix writes no fill stage, since the flow's run target hides the exit code.
tile-nan-fix:
	$(call nan_fix,$(TILE_NAN_FLOW),$(TILE_NAN_BUILD),tile,$(TILE_SPARE_BUILD)/results/asap7/tile/base,\
	  $(TILE_NAN_CHANGES),$(TILE_NAN_REPORT_NETS),6_0_metal_fix,0)
	grep -E $(NAN_FIX_LINES) $(TILE_NAN_LOGS)/6_0_metal_fix.log
	test -s $(TILE_NAN_RESULTS)/6_1_fill.odb
	cp $(TILE_NAN_LOGS)/6_0_metal_fix.log $(TILE_NAN_BUILD)/fix.log

tile-nan-final: tile-nan-fix
	$(TILE_NAN_FLOW) do-6_report do-gds > /dev/null
	grep -E '^(setup|hold|cells|sensor net)' $(TILE_NAN_LOGS)/6_report.log
	cp $(TILE_NAN_RESULTS)/6_final.def $(TILE_NAN_BUILD)/final.def
	cp $(TILE_NAN_RESULTS)/6_final.v $(TILE_NAN_BUILD)/final.v
	cp $(TILE_NAN_RESULTS)/6_final.gds $(TILE_NAN_BUILD)/final.gds

# The DEF of the fix stage alone, for the faults check, which needs no GDS
tile-nan-fault-def: tile-nan-fix
	STAGE_DB=$(TILE_NAN_RESULTS)/6_1_fill.odb STAGE_DEF=$(TILE_NAN_BUILD)/final.def \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/export_def.tcl > $(TILE_NAN_BUILD)/export_final.log 2>&1

# Abstract and timing views of the fixed tile, one session for each corner
tile-nan-views: tile-nan-final
	$(MAKE) tile-abstract $(TILE_NAN)
	for corner in slow typical fast; do \
	  rm -f $(TILE_NAN_BUILD)/attn_tile_$$corner.lib; \
	  $(MAKE) $(TILE_NAN) THREADS=$(NAN_THREADS) $(TILE_NAN_BUILD)/attn_tile_$$corner.lib || exit 1; \
	done

.PHONY: cluster-nan-global cluster-nan-fix cluster-nan-final cluster-nan-fault-def cluster-nan-views
cluster-nan-global:
	$(call nan_fix,$(CLUSTER_NAN_FLOW),$(CLUSTER_NAN_BUILD),cluster,$(METAL_RESULTS),$(CLUSTER_NAN_CHANGES),\
	  $(CLUSTER_NAN_REPORT_NETS),6_0_metal_fix_grt,1)
	grep -E $(NAN_GLOBAL_LINES) $(CLUSTER_NAN_LOGS)/6_0_metal_fix_grt.log
	test -s $(CLUSTER_NAN_RESULTS)/6_0_metal_fix_grt.odb
	cp $(CLUSTER_NAN_LOGS)/6_0_metal_fix_grt.log $(CLUSTER_NAN_BUILD)/fix_global_route.log

cluster-nan-fix:
	$(call nan_fix,$(CLUSTER_NAN_FLOW),$(CLUSTER_NAN_BUILD),cluster,$(METAL_RESULTS),$(CLUSTER_NAN_CHANGES),\
	  $(CLUSTER_NAN_REPORT_NETS),6_0_metal_fix,0)
	grep -E $(NAN_FIX_LINES) $(CLUSTER_NAN_LOGS)/6_0_metal_fix.log
	test -s $(CLUSTER_NAN_RESULTS)/6_1_fill.odb
	cp $(CLUSTER_NAN_LOGS)/6_0_metal_fix.log $(CLUSTER_NAN_BUILD)/fix.log

cluster-nan-final: cluster-nan-fix
	test -f $(TILE_NAN_BUILD)/final.gds || { echo "cluster-nan-final: no tile GDS in $(TILE_NAN_BUILD)"; exit 1; }
	$(CLUSTER_NAN_FLOW) do-6_report do-gds > /dev/null
	grep -E '^Design area' $(CLUSTER_NAN_LOGS)/6_report.log
	cp $(CLUSTER_NAN_RESULTS)/6_final.def $(CLUSTER_NAN_BUILD)/final.def
	cp $(CLUSTER_NAN_RESULTS)/6_final.v $(CLUSTER_NAN_BUILD)/final.v
	cp $(CLUSTER_NAN_RESULTS)/6_final.gds $(CLUSTER_NAN_BUILD)/final.gds

cluster-nan-fault-def: cluster-nan-fix
	STAGE_DB=$(CLUSTER_NAN_RESULTS)/6_1_fill.odb STAGE_DEF=$(CLUSTER_NAN_BUILD)/final.def \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster/export.tcl > $(CLUSTER_NAN_BUILD)/export_final.log 2>&1

cluster-nan-views: cluster-nan-final
	$(MAKE) cluster-abstract $(CLUSTER_NAN) TILE_VIEWS=$(TILE_NAN_BUILD)
	for corner in slow typical fast; do \
	  rm -f $(CLUSTER_NAN_BUILD)/attn_cluster_$$corner.lib; \
	  $(MAKE) $(CLUSTER_NAN) TILE_VIEWS=$(TILE_NAN_BUILD) THREADS=$(NAN_THREADS) \
	    $(CLUSTER_NAN_BUILD)/attn_cluster_$$corner.lib || exit 1; \
	done
