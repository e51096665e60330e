# Synthesis, layout and equivalence commands for the tile

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# A variant of the tile builds in a folder of its own, with its own settings and an SDC added to the shared one.
TILE_BUILD ?= $(BUILD_DIR)/tile
TILE_CONFIG ?= $(PROJECT_DIR)/flow/tile/config.mk
TILE_SDC_EXTRA ?=
TILE_VIEW_SDC ?= $(PROJECT_DIR)/constraints/tile_views.sdc
TILE_FLOW_SETTINGS ?=
TILE_EXTRA_HOOKS_FLOORPLAN ?=
TILE_EXTRA_HOOKS_CTS ?=
TILE_EXTRA_HOOKS_ROUTE ?=
TILE_SYNTH = $(TILE_BUILD)/synth
TILE_NETLIST = $(TILE_SYNTH)/attn_tile.v
TILE_RESULTS = $(TILE_BUILD)/results/asap7/tile/base
TILE_SOURCES = $(addprefix $(PROJECT_DIR)/rtl/, attn_pkg.sv attn_tile.sv attn_score_array.sv attn_softmax.sv \
  attn_exp2.sv attn_exp2_table.sv attn_value_array.sv attn_rescale.sv attn_leading_zeros.sv attn_clock_gate.sv \
  thermal_sensor.sv)
TILE_SDC = $(PROJECT_DIR)/constraints/tile.sdc
# A grade's clock period is set ahead of the shared SDC, which keeps its own default otherwise.
TILE_SDC_PRE ?=
TILE_SYNTH_SDC = $(if $(TILE_SDC_PRE),$(TILE_SYNTH)/synth.sdc,$(TILE_SDC))

# Synthesis
# All three flavours are read at SS, and the sensor is a black box with its own views.
$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_SDC) $(TILE_SDC_PRE) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(TILE_SYNTH)
	$(if $(TILE_SDC_PRE),cat $(TILE_SDC_PRE) $(TILE_SDC) > $(TILE_SYNTH_SDC))
	cd $(PROJECT_DIR) && SYNTH_TOP=attn_tile SYNTH_OUT=$(TILE_SYNTH) SYNTH_SDC=$(TILE_SYNTH_SDC) \
	  SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_VT="RVT LVT SLVT" SYNTH_THREADS=$(THREADS) \
	  SYNTH_MACRO_LIBS=views/thermal_sensor_ss.lib SYNTH_MACRO_LEFS=views/thermal_sensor.lef \
	  gatesyn tools/synth.tcl > $(TILE_SYNTH).log 2>&1
	grep -E '^(Note|Warning|ERROR)' $(TILE_SYNTH).log > $(TILE_SYNTH)/messages.txt || true

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

# Layout
# The stock flow runs on the router's own executable and starts from the synthesized netlist, which is put in
# place of its synthesis results. The -o options keep make from rebuilding those.
TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
  $(TILE_FLOW_SETTINGS) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# A new netlist or SDC removes every later stage, because make reads the flow's own results as up to date.
# The flow reads one SDC file, so a variant's added SDC is appended to the shared one.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC_PRE) $(TILE_SDC) $(TILE_SDC_EXTRA)
	mkdir -p $(TILE_RESULTS)
	cat $(TILE_SDC_PRE) $(TILE_SDC) $(TILE_SDC_EXTRA) > $(TILE_BUILD)/flow.sdc
	if cmp -s $(TILE_NETLIST) $@ && cmp -s $(TILE_BUILD)/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc; then \
	  touch $@; \
	else \
	  rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/[2-9]_*; \
	  cp $(TILE_NETLIST) $@; \
	  cp $(TILE_BUILD)/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc; \
	fi

# A changed floorplan or grid hook, or a new sensor abstract, removes every stage from the floorplan on.
TILE_HOOKS_FLOORPLAN = $(addprefix $(PROJECT_DIR)/flow/tile/,floorplan.tcl scan_swap.tcl pdn.tcl supply_pins.tcl \
  sensor_pair.tcl scan_stitch.tcl) $(PROJECT_DIR)/views/thermal_sensor.lef $(TILE_CONFIG) $(TILE_EXTRA_HOOKS_FLOORPLAN)

$(TILE_BUILD)/hooks_floorplan.stamp: $(TILE_HOOKS_FLOORPLAN)
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/[2-6]_* $(TILE_RESULTS)/route.guide
	touch $@

.PHONY: tile-floorplan tile-place
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/hooks_floorplan.stamp
	$(TILE_FLOW) $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc

# Each stage's database stays in the results. The floorplan, the global placement and the legal placement
# are also written as DEF for sign-off, the floorplan check and pictures.
tile-place: tile-floorplan
	$(TILE_FLOW) $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc
	for stage in 2_floorplan:floorplan 3_3_place_gp:global_placed 3_place:placed; do \
	  STAGE_DB=$(TILE_RESULTS)/$${stage%%:*}.odb STAGE_DEF=$(TILE_BUILD)/$${stage##*:}.def \
	    laypnr -exit $(PROJECT_DIR)/flow/tile/export_def.tcl > $(TILE_BUILD)/export_$${stage##*:}.log 2>&1 || exit 1; \
	done

# Placement figures of one stage, such as TILE_STAGE=3_5_place_dp
TILE_STAGE ?= 3_3_place_gp
.PHONY: tile-report
tile-report:
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/report_place.tcl REPORT_STAGE=$(TILE_STAGE) \
	  RUN_LOG_NAME_STEM=report_$(TILE_STAGE) > /dev/null
	grep -E '^(setup|hold|cells|R:|L:|SL:)' $(TILE_BUILD)/logs/asap7/tile/base/report_$(TILE_STAGE).log

# Clock tree, routing and GDS
# A changed hook of a stage removes that stage and the ones after it, because make reads the flow's own
# results as up to date. Each stage's database stays in the results, and the tree and the routes are also
# written as DEF.
TILE_HOOKS_CTS = $(addprefix $(PROJECT_DIR)/flow/tile/,clock_tree.tcl post_cts.tcl) $(TILE_EXTRA_HOOKS_CTS)
TILE_HOOKS_ROUTE = $(addprefix $(PROJECT_DIR)/flow/tile/,global_route.tcl timing_figures.tcl sensor_wires.tcl) \
  $(TILE_EXTRA_HOOKS_ROUTE)
TILE_HOOKS_FINAL = $(PROJECT_DIR)/flow/tile/final_report.tcl

$(TILE_BUILD)/hooks_cts.stamp: $(TILE_HOOKS_CTS)
	rm -f $(TILE_RESULTS)/[4-6]_* $(TILE_RESULTS)/route.guide
	touch $@

$(TILE_BUILD)/hooks_route.stamp: $(TILE_HOOKS_ROUTE) $(TILE_BUILD)/hooks_cts.stamp
	rm -f $(TILE_RESULTS)/[5-6]_* $(TILE_RESULTS)/route.guide
	touch $@

$(TILE_BUILD)/hooks_final.stamp: $(TILE_HOOKS_FINAL) $(TILE_BUILD)/hooks_route.stamp
	rm -f $(TILE_RESULTS)/6_*
	touch $@

.PHONY: tile-cts tile-route tile-final
tile-cts: tile-place $(TILE_BUILD)/hooks_cts.stamp
	$(TILE_FLOW) $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc
	STAGE_DB=$(TILE_RESULTS)/4_cts.odb STAGE_DEF=$(TILE_BUILD)/cts.def \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/export_def.tcl > $(TILE_BUILD)/export_cts.log 2>&1
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/report_clock.tcl REPORT_STAGE=4_cts \
	  RUN_LOG_NAME_STEM=report_4_cts > /dev/null
	grep -E '^(setup|hold|latency|port registers|cells)' $(TILE_BUILD)/logs/asap7/tile/base/report_4_cts.log

tile-route: tile-cts $(TILE_BUILD)/hooks_route.stamp
	$(TILE_FLOW) $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc
	STAGE_DB=$(TILE_RESULTS)/5_route.odb STAGE_DEF=$(TILE_BUILD)/route.def \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/export_def.tcl > $(TILE_BUILD)/export_route.log 2>&1

# The final DEF, GDS and routed netlist are copied beside the other views for sign-off and the cluster.
tile-final: tile-route $(TILE_BUILD)/hooks_final.stamp
	$(TILE_FLOW) $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc \
	  $(TILE_RESULTS)/6_final.gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v
	grep -E '^(setup|hold|latency|port registers|cells|sensor net)' $(TILE_BUILD)/logs/asap7/tile/base/6_report.log

# Abstract for the cluster, from the final database by default. TILE_ABSTRACT_STAGE=3_place gives an
# early one for the cluster's floorplan. The LEF keeps its date when its content is unchanged, so that the
# cluster's layout, which depends on it, is not run again.
TILE_ABSTRACT_STAGE ?= 6_final
.PHONY: tile-abstract
tile-abstract:
	STAGE_DB=$(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb ABSTRACT_LEF=$(TILE_BUILD)/attn_tile.lef.new \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/abstract.tcl > $(TILE_BUILD)/abstract.log 2>&1
	cmp -s $(TILE_BUILD)/attn_tile.lef.new $(TILE_BUILD)/attn_tile.lef && rm $(TILE_BUILD)/attn_tile.lef.new || \
	  mv $(TILE_BUILD)/attn_tile.lef.new $(TILE_BUILD)/attn_tile.lef

# Liberty views of the routed tile, one session for each corner
TILE_VIEW_CORNERS = slow typical fast
TILE_VIEW_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_BUILD)/attn_tile_$(corner).lib)

$(TILE_BUILD)/attn_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
  $(TILE_VIEW_SDC) $(TILE_SDC_PRE) $(TILE_SDC) $(TILE_SDC_EXTRA) $(PROJECT_DIR)/flow/tile/views.tcl
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/views.tcl VIEW_CORNER=$* VIEW_LIB=$@ \
	  RUN_LOG_NAME_STEM=views_$* > /dev/null

# Supply source points for the tile's IR drop, where the cluster's M7 straps land on its M6 pins. The sign-off
# configuration includes the committed copy, so a change stops here until it is committed. The supply pins are
# made with the grid, so TILE_SOURCES_DEF may name the floorplan's DEF before the tile is routed.
TILE_SOURCES_DEF ?= $(TILE_BUILD)/final.def

.PHONY: tile-power-sources
tile-power-sources:
	python3 $(PROJECT_DIR)/scripts/tile_power_sources.py --tile-def $(TILE_SOURCES_DEF) \
	  --cluster-def $(BUILD_DIR)/cluster/placed.def --output $(TILE_BUILD)/power_sources.toml
	cmp -s $(TILE_BUILD)/power_sources.toml $(PROJECT_DIR)/signoff/tile_power_sources.toml || \
	  { echo "tile-power-sources: the landing points moved; commit $(TILE_BUILD)/power_sources.toml as signoff/tile_power_sources.toml"; exit 1; }

.PHONY: tile-views
tile-views: tile-final tile-abstract $(TILE_VIEW_LIBS)
	$(MAKE) -f $(PROJECT_DIR)/tools/flow.mk tile-power-sources

# Equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the build folder's real path
# with its inputs one folder below.
TILE_EQUIV = $(realpath $(TILE_BUILD))/equiv
TILE_SS_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
TILE_EQUIV_LIBS = $(TILE_SS_LIBS) $(PROJECT_DIR)/views/thermal_sensor_ss.lib

.PHONY: tile-equiv
tile-equiv: $(TILE_NETLIST)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	cp $(TILE_NETLIST) $(TILE_EQUIV)/in/net.v
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	gatesyn ref --top attn_tile $(addprefix --lib ,$(TILE_EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(TILE_EQUIV)/in/ref.findings -o $(TILE_EQUIV)/in/ref.v $(TILE_SOURCES) > $(TILE_EQUIV)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'attn_tile'" \
	  "verilog_design2_top: 'attn_tile'" \
	  "liberty_files: [$$(echo $(TILE_EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(TILE_EQUIV)/job.yaml
	cd $(TILE_EQUIV) && eqcheck --config job.yaml > eqcheck.log 2>&1

# The worst setup paths at SS of the routed tile and the hold cells on each, timed on the parasitics and
# constraints of its sign-off run. Register ends agree with sign-off's setup report; outputs are left out.
TILE_SIGNOFF ?= $(BUILD_DIR)/signoff/tile

.PHONY: tile-setup-paths
tile-setup-paths:
	PATHS_SDC_NS=1 PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PATHS_DB=$(TILE_RESULTS)/6_final.odb \
	  PATHS_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef PATHS_SDC=$(TILE_SIGNOFF)/timing/func/SS/effective.sdc \
	  laypnr -threads $(THREADS) -exit $(PROJECT_DIR)/flow/tile/setup_paths.tcl > $(TILE_BUILD)/setup_paths.log 2>&1
	grep '^PATH' $(TILE_BUILD)/setup_paths.log

# Power of a stage at TT under the power-virus activity of the tile's sign-off run, such as TILE_STAGE=4_cts
TILE_POWER_ACTIVITY ?= $(BUILD_DIR)/signoff/tile/activity/activity.tcl

.PHONY: tile-power-estimate
tile-power-estimate:
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/power_estimate.tcl POWER_STAGE=$(TILE_STAGE) \
	  POWER_ACTIVITY=$(TILE_POWER_ACTIVITY) RUN_LOG_NAME_STEM=power_$(TILE_STAGE) > /dev/null
	grep -E '^POWER' $(TILE_BUILD)/logs/asap7/tile/base/power_$(TILE_STAGE).log
