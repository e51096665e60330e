# Synthesis, layout and equivalence commands for the cluster top

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

# A grade of the top builds in a folder of its own, with its own settings, RTL copy and clock period.
CLUSTER_NAME ?= cluster
CLUSTER_CONFIG ?= $(PROJECT_DIR)/flow/cluster/config.mk
CLUSTER_RTL ?= $(PROJECT_DIR)/rtl
CLUSTER_SDC_PRE ?=
CLUSTER_BUILD = $(BUILD_DIR)/$(CLUSTER_NAME)
CLUSTER_SYNTH = $(CLUSTER_BUILD)/synth
CLUSTER_NETLIST = $(CLUSTER_SYNTH)/attn_cluster.v
CLUSTER_RESULTS = $(CLUSTER_BUILD)/results/asap7/cluster/base
CLUSTER_SOURCES = $(addprefix $(CLUSTER_RTL)/, attn_pkg.sv attn_clock_gate.sv attn_sync.sv attn_reset_sync.sv \
  attn_normalizer.sv attn_west_edge.sv attn_north_edge.sv attn_south_edge.sv attn_east_edge.sv attn_ahb_slave.sv \
  attn_ctrl_core.sv attn_cluster.sv)
CLUSTER_SDC = $(PROJECT_DIR)/constraints/cluster.sdc
CLUSTER_SYNTH_SDC = $(if $(CLUSTER_SDC_PRE),$(CLUSTER_SYNTH)/synth.sdc,$(CLUSTER_SDC))

# Tile views
# The tiles are hardened blocks, read through their abstract and timing views alone.
TILE_VIEWS ?= $(BUILD_DIR)/tile
TILE_LEF ?= $(TILE_VIEWS)/attn_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/attn_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/attn_tile_fast.lib
TILE_GDS ?= $(TILE_VIEWS)/final.gds

# Synthesis
# The tiles are black boxes, known by their slow view.
$(CLUSTER_NETLIST): $(CLUSTER_SOURCES) $(CLUSTER_SDC_PRE) $(CLUSTER_SDC) $(PROJECT_DIR)/tools/synth.tcl $(TILE_SLOW_LIB) $(TILE_LEF)
	mkdir -p $(CLUSTER_SYNTH)
	$(if $(CLUSTER_SDC_PRE),cat $(CLUSTER_SDC_PRE) $(CLUSTER_SDC) > $(CLUSTER_SYNTH_SDC))
	cd $(PROJECT_DIR) && SYNTH_TOP=attn_cluster SYNTH_OUT=$(CLUSTER_SYNTH) SYNTH_SDC=$(CLUSTER_SYNTH_SDC) \
	  SYNTH_SOURCES="$(CLUSTER_SOURCES)" SYNTH_VT="RVT LVT SLVT" SYNTH_THREADS=$(THREADS) \
	  SYNTH_MACRO_LIBS=$(TILE_SLOW_LIB) SYNTH_MACRO_LEFS=$(TILE_LEF) \
	  gatesyn tools/synth.tcl > $(CLUSTER_SYNTH).log 2>&1
	grep -E '^(Note|Warning|ERROR)' $(CLUSTER_SYNTH).log > $(CLUSTER_SYNTH)/messages.txt || true

.PHONY: cluster-synth
cluster-synth: $(CLUSTER_NETLIST)

# Layout
# The stock flow runs on the router's own executable and starts from the synthesized netlist, which is put in
# place of its synthesis results. The -o options keep make from rebuilding those. Every stage reads the wire
# values and repair settings of cluster_session.tcl.
CLUSTER_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CLUSTER_CONFIG) \
  WORK_HOME=$(CLUSTER_BUILD) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
  TILE_LEF=$(abspath $(TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SLOW_LIB)) TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB)) \
  TILE_GDS=$(abspath $(TILE_GDS)) LAYER_PARASITICS_FILE=$(PROJECT_DIR)/tools/cluster_session.tcl \
  -o $(CLUSTER_RESULTS)/1_2_yosys.v -o $(CLUSTER_RESULTS)/1_2_yosys.sdc
CLUSTER_LOGS = $(CLUSTER_BUILD)/logs/asap7/cluster/base

# A new netlist, SDC or tile view removes every later stage, because make reads the flow's own results as
# up to date. The views' checksums tell whether they changed.
CLUSTER_INPUTS = $(CLUSTER_NETLIST) $(CLUSTER_SDC_PRE) $(CLUSTER_SDC) $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

$(CLUSTER_RESULTS)/1_2_yosys.v: $(CLUSTER_INPUTS)
	mkdir -p $(CLUSTER_RESULTS)
	sha256sum $(abspath $(CLUSTER_INPUTS)) > $(CLUSTER_RESULTS)/inputs.sha256.new
	if cmp -s $(CLUSTER_RESULTS)/inputs.sha256.new $(CLUSTER_RESULTS)/inputs.sha256; then \
	  touch $@; \
	else \
	  rm -f $(CLUSTER_RESULTS)/1_synth.* $(CLUSTER_RESULTS)/[2-9]_* $(CLUSTER_LOGS)/[2-9]_*; \
	  cp $(CLUSTER_NETLIST) $@; \
	  cat $(CLUSTER_SDC_PRE) $(CLUSTER_SDC) > $(CLUSTER_RESULTS)/1_2_yosys.sdc; \
	fi
	mv $(CLUSTER_RESULTS)/inputs.sha256.new $(CLUSTER_RESULTS)/inputs.sha256

# A stage's database as DEF in the build folder: $(1) stage of the flow, $(2) name of the DEF
define cluster_export
STAGE_DB=$(CLUSTER_RESULTS)/$(1).odb STAGE_DEF=$(CLUSTER_BUILD)/$(2).def \
  laypnr -exit $(PROJECT_DIR)/flow/cluster/export.tcl > $(CLUSTER_BUILD)/export_$(2).log 2>&1
endef

.PHONY: cluster-floorplan cluster-place cluster-cts cluster-route cluster-final
cluster-floorplan: $(CLUSTER_RESULTS)/1_2_yosys.v
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_RESULTS)/2_floorplan.sdc
	$(call cluster_export,2_floorplan,floorplan)

# The grid is complete from the floorplan on, so the supply sources for sign-off come from its DEF.
cluster-place: cluster-floorplan
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_RESULTS)/3_place.sdc
	$(call cluster_export,3_3_place_gp,global_placed)
	$(call cluster_export,3_place,placed)
	python3 $(PROJECT_DIR)/scripts/bumps.py $(CLUSTER_BUILD)/floorplan.def $(CLUSTER_BUILD)/power_sources.toml

cluster-cts: cluster-place
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_RESULTS)/4_cts.sdc
	$(call cluster_export,4_cts,cts)

cluster-route: cluster-cts
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route.sdc
	$(call cluster_export,5_1_grt,global_routed)
	$(call cluster_export,5_route,routed)

# Final database, DEF and netlist, then the GDS with the tiles' own layout merged in
cluster-final: cluster-route
	$(CLUSTER_FLOW) $(CLUSTER_LOGS)/6_report.log $(CLUSTER_RESULTS)/6_final.sdc
	cp $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_BUILD)/final.def
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_BUILD)/final.v
	python3 $(PROJECT_DIR)/scripts/bumps.py $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/power_sources.toml
	cmp -s $(CLUSTER_BUILD)/power_sources.toml $(PROJECT_DIR)/signoff/cluster_power_sources.toml || \
	  { echo "cluster-final: the bump sources moved; commit $(CLUSTER_BUILD)/power_sources.toml as signoff/cluster_power_sources.toml"; exit 1; }
	test -f $(TILE_GDS) || { echo "cluster-final: no tile GDS at $(TILE_GDS)"; exit 1; }
	$(CLUSTER_FLOW) $(CLUSTER_RESULTS)/6_final.gds
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final.gds

# Pictures of a stage, placed or routed, such as CLUSTER_PICTURE=routed
CLUSTER_PICTURE ?= placed
CLUSTER_PICTURE_HIDDEN ?= M1 M2 M7 M8 M9 V1 V2 V6 V7 V8
CLUSTER_PICTURE_WIDTH ?= 2400
.PHONY: cluster-picture
cluster-picture: $(TILE_LEF)
	PICTURE_DEF=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE).def PICTURE_PNG=$(CLUSTER_BUILD)/$(CLUSTER_PICTURE).png \
	  PICTURE_HIDDEN="$(CLUSTER_PICTURE_HIDDEN)" PICTURE_WIDTH=$(CLUSTER_PICTURE_WIDTH) TILE_LEF=$(abspath $(TILE_LEF)) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/cluster/picture.tcl > $(CLUSTER_BUILD)/picture_$(CLUSTER_PICTURE).log 2>&1

# Figures of one stage, such as CLUSTER_STAGE=4_cts
CLUSTER_STAGE ?= 3_place
CLUSTER_STAGE_SDC ?= $(CLUSTER_STAGE)
.PHONY: cluster-report
cluster-report:
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster/report.tcl REPORT_STAGE=$(CLUSTER_STAGE) \
	  REPORT_SDC=$(CLUSTER_STAGE_SDC) RUN_LOG_NAME_STEM=report_$(CLUSTER_STAGE) > /dev/null
	grep -E '^(setup|hold|cells|R:|L:|SL:|Clock tree)' $(CLUSTER_LOGS)/report_$(CLUSTER_STAGE).log

# Equivalence of the synthesized netlist with the RTL
# The tiles are black boxes on both sides, compared at their pins. The two clocks are asynchronous, so the
# rule that ties every register to one clock is off, and crossings and glitches are left to sign-off.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the build folder's real
# path with its inputs one folder below.
CLUSTER_EQUIV = $(realpath $(BUILD_DIR))/$(CLUSTER_NAME)/equiv
CLUSTER_EQUIV_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(abspath $(TILE_SLOW_LIB))

.PHONY: cluster-equiv
cluster-equiv: $(CLUSTER_NETLIST)
	rm -rf $(CLUSTER_EQUIV) && mkdir -p $(CLUSTER_EQUIV)/in
	cp $(CLUSTER_NETLIST) $(CLUSTER_EQUIV)/in/net.v
	cp -r $(CLUSTER_SYNTH)/stages $(CLUSTER_EQUIV)/in/stages
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(CLUSTER_EQUIV)/in/ref.findings -o $(CLUSTER_EQUIV)/in/ref.v $(CLUSTER_SOURCES) \
	  > $(CLUSTER_EQUIV)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'attn_cluster'" \
	  "verilog_design2_top: 'attn_cluster'" \
	  "liberty_files: [$$(echo $(CLUSTER_EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(CLUSTER_EQUIV)/job.yaml
	cd $(CLUSTER_EQUIV) && eqcheck --config job.yaml > eqcheck.log 2>&1

# Equivalence of the final netlist with the RTL
# Stands in for sign-off's rtl check at the top, which pairs the east edges' stage arrays with the wrong
# netlist registers. Scan is compared in functional mode: scan_en is held at 0 and scan_out, which the RTL
# ties low, is left out on both sides. CLUSTER_EQUIV_REWIRE makes a wrong netlist for the self-test.
CLUSTER_EQUIV_FINAL = $(realpath $(BUILD_DIR))/$(CLUSTER_NAME)/equiv_final
CLUSTER_EQUIV_FINAL_NETLIST ?= $(CLUSTER_BUILD)/final.v
CLUSTER_EQUIV_REWIRE ?=
CLUSTER_EQUIV_FINAL_SOURCES ?= $(CLUSTER_SOURCES)
CLUSTER_EQUIV_FINAL_STAGES ?= $(CLUSTER_SYNTH)/stages

.PHONY: cluster-equiv-final cluster-equiv-final-selftest
cluster-equiv-final:
	rm -rf $(CLUSTER_EQUIV_FINAL) && mkdir -p $(CLUSTER_EQUIV_FINAL)/in
	$(PYTHON) $(PROJECT_DIR)/scripts/drop_output.py $(CLUSTER_EQUIV_FINAL_NETLIST) scan_out $(CLUSTER_EQUIV_REWIRE) \
	  > $(CLUSTER_EQUIV_FINAL)/in/net.v
	cp -r $(CLUSTER_EQUIV_FINAL_STAGES) $(CLUSTER_EQUIV_FINAL)/in/stages
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(CLUSTER_EQUIV_FINAL)/in/ref.findings -o $(CLUSTER_EQUIV_FINAL)/in/ref.v --remove-port scan_out \
	  $(CLUSTER_EQUIV_FINAL_SOURCES) > $(CLUSTER_EQUIV_FINAL)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'attn_cluster'" \
	  "verilog_design2_top: 'attn_cluster'" \
	  "liberty_files: [$$(echo $(CLUSTER_EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(CLUSTER_EQUIV_FINAL)/job.yaml
	cd $(CLUSTER_EQUIV_FINAL) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log || echo "no verdict in $(CLUSTER_EQUIV_FINAL)/eqcheck.log"; \
	  if [ $$status -eq 0 ]; then echo "CHECK equiv_final PASS"; else echo "CHECK equiv_final FAIL exit $$status"; fi; \
	  exit $$status

# The same proof on a netlist whose stage-10 clock gate of the first east edge takes stage 7's enable must fail.
cluster-equiv-final-selftest:
	if $(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final BUILD_DIR=$(BUILD_DIR) \
	  CLUSTER_EQUIV_FINAL=$(CLUSTER_EQUIV_FINAL)_wrong \
	  CLUSTER_EQUIV_REWIRE="--rewire '\gen_east[0].u_east_edge.gen_stage[10].u_gate_s.u_icg' ENA \
	  '\gen_east[0].u_east_edge.gen_stage[7].u_gate_s._01_ '"; then \
	  echo "SELFTEST FAIL equiv_final passed a wrong netlist"; exit 1; \
	else echo "SELFTEST PASS equiv_final failed on a wrong netlist"; fi

# Abstract of the routed cluster, for the chip's floorplan
.PHONY: cluster-abstract
cluster-abstract:
	STAGE_DB=$(CLUSTER_RESULTS)/6_final.odb ABSTRACT_LEF=$(CLUSTER_BUILD)/attn_cluster.lef \
	  laypnr -exit $(PROJECT_DIR)/flow/cluster/abstract.tcl > $(CLUSTER_BUILD)/abstract.log 2>&1

# Liberty views of the routed cluster, one session for each corner
CLUSTER_VIEW_CORNERS = slow typical fast
CLUSTER_VIEW_LIBS = $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(CLUSTER_BUILD)/attn_cluster_$(corner).lib)

$(CLUSTER_BUILD)/attn_cluster_%.lib: $(CLUSTER_RESULTS)/6_final.odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cluster/views.tcl VIEW_CORNER=$* VIEW_LIB=$@ \
	  RUN_LOG_NAME_STEM=views_$* > /dev/null
	test -s $@

.PHONY: cluster-views
cluster-views: cluster-final cluster-abstract $(CLUSTER_VIEW_LIBS)
