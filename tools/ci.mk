# Checks of the placed tile that CI runs after placement

TILE_PLACED_LOG = $(TILE_BUILD)/logs/asap7/tile/base/check_placed.log

# The flow's run target pipes the tool through tee, so the result is read from the log.
.PHONY: tile-placed-check
tile-placed-check: tile-place
	rm -f $(TILE_PLACED_LOG)
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/check_placed.tcl REPORT_STAGE=3_place \
	  RUN_LOG_NAME_STEM=check_placed > /dev/null
	grep -E '^CHECK' $(TILE_PLACED_LOG)
	grep -q '^CHECK placed PASS' $(TILE_PLACED_LOG)

# The same check must fail on the global placement, whose cells are not yet on the rails.
TILE_PLACED_BAD_LOG = $(TILE_BUILD)/logs/asap7/tile/base/check_placed_bad.log

.PHONY: tile-placed-check-selftest
tile-placed-check-selftest: tile-place
	rm -f $(TILE_PLACED_BAD_LOG)
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tile/check_placed.tcl REPORT_STAGE=3_3_place_gp \
	  RUN_LOG_NAME_STEM=check_placed_bad > /dev/null
	grep -E '^CHECK (supply|placed)' $(TILE_PLACED_BAD_LOG)
	grep -q '^CHECK placed FAIL' $(TILE_PLACED_BAD_LOG)

# Equivalence of the placed netlist with the RTL
# Scan flops are compared in functional mode, with scan_en low and the chains' outputs removed on both sides.
TILE_EQUIV_PLACED = $(realpath $(TILE_BUILD))/equiv_placed

.PHONY: tile-equiv-placed
tile-equiv-placed: tile-place
	rm -rf $(TILE_EQUIV_PLACED) && mkdir -p $(TILE_EQUIV_PLACED)/in
	STAGE_DB=$(TILE_RESULTS)/3_place.odb STAGE_NETLIST=$(TILE_EQUIV_PLACED)/in/net.v \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/export_netlist.tcl > $(TILE_EQUIV_PLACED)/export.log 2>&1
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV_PLACED)/in/stages
	gatesyn ref --top attn_tile $(addprefix --lib ,$(TILE_EQUIV_LIBS)) --threads $(THREADS) --remove-port scan_out \
	  --findings $(TILE_EQUIV_PLACED)/in/ref.findings -o $(TILE_EQUIV_PLACED)/in/ref.v $(TILE_SOURCES) \
	  > $(TILE_EQUIV_PLACED)/ref.log 2>&1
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
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(TILE_EQUIV_PLACED)/job.yaml
	cd $(TILE_EQUIV_PLACED) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status

# Scan shift on the placed netlist, whose chains are stitched from global placement on
.PHONY: tile-scan-placed
tile-scan-placed: tile-place
	mkdir -p $(TILE_BUILD)/scan_placed
	STAGE_DB=$(TILE_RESULTS)/3_place.odb STAGE_NETLIST=$(TILE_BUILD)/scan_placed/placed.v STAGE_KEEP_SCAN=1 \
	  laypnr -exit $(PROJECT_DIR)/flow/tile/export_netlist.tcl > $(TILE_BUILD)/scan_placed/export.log 2>&1
	CHECK_BUILD=$(TILE_BUILD)/scan_placed SCAN_NAME=tile SCAN_TOP=attn_tile SCAN_DESIGN="$(TILE_BUILD)/scan_placed/placed.v" \
	  SCAN_SPARE_FLOPS=$(SCAN_SPARE_FLOPS_TILE) \
	  SCAN_LEFS=$(PROJECT_DIR)/views/thermal_sensor.lef SCAN_MODELS=$(PROJECT_DIR)/tb/thermal_sensor_model.sv \
	  $(PROJECT_DIR)/scripts/scan_shift.sh
