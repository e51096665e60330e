# Commands that gather and check the hand-off folder

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7

HANDOFF_CLUSTER ?= $(BUILD_DIR)/cluster
HANDOFF_TILE ?= $(BUILD_DIR)/tile
HANDOFF_SIGNOFF = $(BUILD_DIR)/signoff
HANDOFF_CLUSTER_SIGNOFF ?= $(HANDOFF_SIGNOFF)/cluster
HANDOFF_TILE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/tile
HANDOFF_SOURCES ?= $(PROJECT_DIR)

# Tools
HANDOFF_TIMER = laypnr -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SIMULATE = poppy sim --seed 1 --threads $(HANDOFF_THREADS) --build-threads $(HANDOFF_THREADS) -nospecify \
  --top {top} -f {files}
HANDOFF_SIMULATE_RECORD = --activity {saif} --activity-scope attn_cluster_tb.dut --activity-from {from}

# Messages that the read-back accepts
# The sensor pins have no timing group (STA-9716), and three corners read in one session put one cell in
# several views (STA-9719). A design linked from Liberty without LEF (LPN-0068), the tiles' tied test pins
# (STA-3793) and a coupling capacitor with both ends on one net (STA-3493) are notes, not faults. So is
# STA-0106 ("NULL stands for nothing"), which the read-back's own queries print six times for each SPEF of the
# 1.2 GHz grade's tile while they sort its 31 drivers without parasitics, every one of them unread.
HANDOFF_ALLOW_ABSTRACT = STA-9716 STA-9719
HANDOFF_ALLOW_TIMING = STA-9716 LPN-0068 STA-3793
HANDOFF_ALLOW_SPEF = $(HANDOFF_ALLOW_TIMING) STA-3493 STA-0106

# $(1) check, $(2) script, $(3) allowed codes; the script's settings come from the target's exports
define handoff_session
mkdir -p $(HANDOFF_WORK); \
PLATFORM_DIR=$(HANDOFF_PLATFORM) $(HANDOFF_TIMER) $(PROJECT_DIR)/$(2) > $(HANDOFF_WORK)/$(1).log 2>&1; \
$(HANDOFF_PYTHON) $(PROJECT_DIR)/scripts/handoff_checks.py log --name $(1) --log $(HANDOFF_WORK)/$(1).log \
  --allow $(3) --out $(HANDOFF_WORK)/$(1).check || status=1
endef

.PHONY: handoff-files handoff-sdc handoff-activity views-check

# Files as they are built
# Every copy is tried, so that one call lists every missing file. The IR maps are those of both levels before
# and after the hot-spot fixes; earlier maps in doc/figures belong to older layouts and stay out.
HANDOFF_FIGURES ?= $(addprefix $(PROJECT_DIR)/doc/figures/,$(foreach level,tile cluster,$(foreach stage,before after, \
  $(level)_ir_spots_$(stage).png)))
HANDOFF_COPIES = $(HANDOFF_CLUSTER)/final.gds:attn_cluster.gds $(HANDOFF_CLUSTER)/attn_cluster.lef:attn_cluster.lef \
  $(HANDOFF_CLUSTER)/final.v:attn_cluster.v $(HANDOFF_TILE)/final.gds:attn_tile.gds \
  $(HANDOFF_TILE)/attn_tile.lef:attn_tile.lef $(HANDOFF_TILE)/final.v:attn_tile.v \
  $(foreach view,slow typical fast,$(HANDOFF_CLUSTER)/attn_cluster_$(view).lib:attn_cluster_$(view).lib \
    $(HANDOFF_TILE)/attn_tile_$(view).lib:attn_tile_$(view).lib) \
  $(foreach corner,SS TT FF,$(HANDOFF_CLUSTER_SIGNOFF)/parasitics/$(corner).spef:attn_cluster_$(corner).spef \
    $(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef:attn_tile_$(corner).spef) \
  $(PROJECT_DIR)/views/thermal_sensor.lef:thermal_sensor.lef \
  $(foreach corner,ss tt ff,$(PROJECT_DIR)/views/thermal_sensor_$(corner).lib:thermal_sensor_$(corner).lib) \
  $(PROJECT_DIR)/tb/thermal_sensor_model.sv:thermal_sensor_model.sv \
  $(foreach figure,$(HANDOFF_FIGURES),$(figure):$(notdir $(figure)))

handoff-files:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@status=0; \
	for pair in $(HANDOFF_COPIES); do \
	  if [ -f $${pair%%:*} ]; then cp $${pair%%:*} $(HANDOFF)/$${pair##*:}; \
	  else echo "handoff-files: no $${pair%%:*}"; status=1; fi; \
	done; \
	exit $$status

# Constraints of each mode, written out on the final netlist so that they name no file
# A grade's top takes its own constraints by their prefix. A hand-off that carries a second clock's constraints
# writes them with a suffix on the file and check names.
HANDOFF_SDC_PREFIX ?= cluster
HANDOFF_SDC_SUFFIX ?=
HANDOFF_MANIFEST_FLAGS ?=

handoff-sdc:
	@status=0; \
	for mode in func shift; do \
	  export HANDOFF_CHECK=write_sdc_$${mode}$(HANDOFF_SDC_SUFFIX) \
	    HANDOFF_MODE_SDC=$(PROJECT_DIR)/constraints/$(HANDOFF_SDC_PREFIX)_$$mode.sdc \
	    HANDOFF_SDC=$(HANDOFF)/attn_cluster_$${mode}$(HANDOFF_SDC_SUFFIX).sdc HANDOFF_NETLIST=$(HANDOFF)/attn_cluster.v \
	    HANDOFF_TILE_LIB=$(HANDOFF)/attn_tile_slow.lib HANDOFF_SENSOR_LIB=$(HANDOFF)/thermal_sensor_ss.lib; \
	  $(call handoff_session,write_sdc_$${mode}$(HANDOFF_SDC_SUFFIX),flow/handoff/write_sdc.tcl,$(HANDOFF_ALLOW_TIMING)); \
	done; \
	$(HANDOFF_PYTHON) $(PROJECT_DIR)/scripts/handoff_checks.py sdc --name handoff_sdc$(HANDOFF_SDC_SUFFIX) \
	  --out $(HANDOFF_WORK)/handoff_sdc$(HANDOFF_SDC_SUFFIX).check \
	  $(HANDOFF)/attn_cluster_func$(HANDOFF_SDC_SUFFIX).sdc $(HANDOFF)/attn_cluster_shift$(HANDOFF_SDC_SUFFIX).sdc || status=1; \
	exit $$status

# The second clock's constraints read back on the netlist, as views-check reads the first
.PHONY: views-check-sdc
views-check-sdc:
	@status=0; \
	for mode in func shift; do \
	  export READBACK_CHECK=readback_sdc_$${mode}$(HANDOFF_SDC_SUFFIX) READBACK_TOP=attn_cluster \
	    READBACK_NETLIST=$(HANDOFF)/attn_cluster.v READBACK_LIBS="$(HANDOFF)/attn_tile_slow.lib $(HANDOFF)/thermal_sensor_ss.lib" \
	    READBACK_SDC=$(HANDOFF)/attn_cluster_$${mode}$(HANDOFF_SDC_SUFFIX).sdc READBACK_SPEFS=; \
	  $(call handoff_session,readback_sdc_$${mode}$(HANDOFF_SDC_SUFFIX),flow/handoff/read_constraints.tcl,$(HANDOFF_ALLOW_TIMING)); \
	done; \
	exit $$status

# Power-virus activity of the final netlists
handoff-activity:
	mkdir -p $(HANDOFF_WORK)
	PLATFORM_DIR=$(HANDOFF_PLATFORM) ACTIVITY_BUILD=$(HANDOFF_WORK)/activity ACTIVITY_CHECK=$(HANDOFF_WORK)/handoff_activity.check \
	  ACTIVITY_SOURCES=$(HANDOFF_SOURCES) \
	  ACTIVITY_SAIF=$(HANDOFF)/attn_cluster_virus.saif ACTIVITY_NETLISTS="$(HANDOFF)/attn_cluster.v $(HANDOFF)/attn_tile.v" \
	  ACTIVITY_SIMULATE="$(HANDOFF_SIMULATE)" ACTIVITY_SIMULATE_RECORD="$(HANDOFF_SIMULATE_RECORD)" \
	  $(PROJECT_DIR)/scripts/handoff_activity.sh

# Read-back
# Each view is read in a fresh session, as the chip's flow would read it, and the manifest is written from the
# results. Every session runs even when an earlier one fails; the target fails at the end.
HANDOFF_CLUSTER_LIBS = $(foreach view,slow typical fast,$(HANDOFF)/attn_cluster_$(view).lib)
HANDOFF_TILE_LIBS = $(foreach view,slow typical fast,$(HANDOFF)/attn_tile_$(view).lib)
HANDOFF_SENSOR_LIBS = $(foreach corner,ss tt ff,$(HANDOFF)/thermal_sensor_$(corner).lib)

views-check:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(addprefix $(HANDOFF_WORK)/,$(addsuffix .check,readback_attn_cluster readback_attn_tile \
	  readback_thermal_sensor readback_sdc_func readback_sdc_shift readback_spef_cluster readback_spef_tile \
	  handoff_gds handoff_saif))
	@status=0; \
	export READBACK_CELL=attn_cluster READBACK_LEF=$(HANDOFF)/attn_cluster.lef READBACK_LIBS="$(HANDOFF_CLUSTER_LIBS)" \
	  READBACK_SUPPLY_LAYER=M9 READBACK_BUMP_PITCH=50 READBACK_BUMP_PAD=16; \
	$(call handoff_session,readback_attn_cluster,flow/handoff/read_abstract.tcl,$(HANDOFF_ALLOW_ABSTRACT)); \
	unset READBACK_SUPPLY_LAYER; \
	export READBACK_CELL=attn_tile READBACK_LEF=$(HANDOFF)/attn_tile.lef READBACK_LIBS="$(HANDOFF_TILE_LIBS)"; \
	$(call handoff_session,readback_attn_tile,flow/handoff/read_abstract.tcl,$(HANDOFF_ALLOW_ABSTRACT)); \
	export READBACK_CELL=thermal_sensor READBACK_LEF=$(HANDOFF)/thermal_sensor.lef READBACK_LIBS="$(HANDOFF_SENSOR_LIBS)"; \
	$(call handoff_session,readback_thermal_sensor,flow/handoff/read_abstract.tcl,$(HANDOFF_ALLOW_ABSTRACT)); \
	for mode in func shift; do \
	  export READBACK_CHECK=readback_sdc_$$mode READBACK_TOP=attn_cluster READBACK_NETLIST=$(HANDOFF)/attn_cluster.v \
	    READBACK_LIBS="$(HANDOFF)/attn_tile_slow.lib $(HANDOFF)/thermal_sensor_ss.lib" \
	    READBACK_SDC=$(HANDOFF)/attn_cluster_$$mode.sdc READBACK_SPEFS=; \
	  $(call handoff_session,readback_sdc_$$mode,flow/handoff/read_constraints.tcl,$(HANDOFF_ALLOW_TIMING)); \
	done; \
	export READBACK_CHECK=readback_spef_cluster READBACK_SDC=$(HANDOFF)/attn_cluster_func.sdc \
	  READBACK_SPEFS="$(foreach corner,SS TT FF,$(HANDOFF)/attn_cluster_$(corner).spef)"; \
	$(call handoff_session,readback_spef_cluster,flow/handoff/read_constraints.tcl,$(HANDOFF_ALLOW_SPEF)); \
	export READBACK_CHECK=readback_spef_tile READBACK_TOP=attn_tile READBACK_NETLIST=$(HANDOFF)/attn_tile.v \
	  READBACK_LIBS=$(HANDOFF)/thermal_sensor_ss.lib READBACK_SDC= \
	  READBACK_SPEFS="$(foreach corner,SS TT FF,$(HANDOFF)/attn_tile_$(corner).spef)"; \
	$(call handoff_session,readback_spef_tile,flow/handoff/read_constraints.tcl,$(HANDOFF_ALLOW_SPEF)); \
	$(HANDOFF_KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/handoff_checks.py gds --name handoff_gds --out $(HANDOFF_WORK)/handoff_gds.check \
	  --cluster $(HANDOFF)/attn_cluster.gds --tile-gds $(HANDOFF)/attn_tile.gds || status=1; \
	$(HANDOFF_PYTHON) $(PROJECT_DIR)/scripts/handoff_checks.py saif --name handoff_saif --out $(HANDOFF_WORK)/handoff_saif.check \
	  --saif $(HANDOFF)/attn_cluster_virus.saif --netlist $(HANDOFF)/attn_cluster.v \
	  --block-netlist $(HANDOFF)/attn_tile.v || status=1; \
	$(HANDOFF_PYTHON) $(PROJECT_DIR)/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK) \
	  --activity $(HANDOFF_WORK)/activity/activity.txt $(HANDOFF_MANIFEST_FLAGS) \
	  $(foreach figure,$(HANDOFF_FIGURES),--figure $(notdir $(figure))) || status=1; \
	exit $$status
