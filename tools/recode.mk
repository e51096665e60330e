# Release 1.3: synthesis of the recoded copy, the equivalence of its RTL with release 1.1's, and the comparison
# of its netlist with release 1.1's

RECODE_BUILD ?= $(BUILD_DIR)/recode
RECODE_SOURCES ?= $(RECODE_BUILD)/src
RECODE_SYNTH = $(RECODE_BUILD)/synth
RECODE_NETLIST = $(RECODE_SYNTH)/attn_cluster.v
RECODE_CLUSTER_SOURCES = $(subst $(PROJECT_DIR)/rtl/,$(RECODE_SOURCES)/rtl/,$(CLUSTER_SOURCES))

# Synthesis of the recoded copy, with the script, settings and tile views of release 1.1's synthesis
$(RECODE_NETLIST): $(RECODE_SOURCES)/applied $(CLUSTER_SDC) $(PROJECT_DIR)/tools/synth.tcl $(TILE_SLOW_LIB) $(TILE_LEF)
	mkdir -p $(RECODE_SYNTH)
	cd $(PROJECT_DIR) && SYNTH_TOP=attn_cluster SYNTH_OUT=$(RECODE_SYNTH) SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_SOURCES="$(RECODE_CLUSTER_SOURCES)" SYNTH_VT="RVT LVT SLVT" SYNTH_THREADS=$(THREADS) \
	  SYNTH_MACRO_LIBS=$(TILE_SLOW_LIB) SYNTH_MACRO_LEFS=$(TILE_LEF) \
	  gatesyn tools/synth.tcl > $(RECODE_SYNTH).log 2>&1
	grep -E '^(Note|Warning|ERROR)' $(RECODE_SYNTH).log > $(RECODE_SYNTH)/messages.txt || true

.PHONY: recode-synth recode-netlist-compare recode-netlist-compare-selftest
recode-synth: $(RECODE_NETLIST)

# The recoded copy's netlist against release 1.1's: cells, connections and register names
recode-netlist-compare: $(RECODE_NETLIST) $(ECO_NETLIST)
	$(PYTHON) $(PROJECT_DIR)/scripts/compare_netlists.py --name recode_netlist $(ECO_NETLIST) $(RECODE_NETLIST)

# The comparison must fail on a copy of the recoded netlist with two pins of one register's data swapped.
recode-netlist-compare-selftest: $(RECODE_NETLIST) $(ECO_NETLIST)
	if $(PYTHON) $(PROJECT_DIR)/scripts/compare_netlists.py --name recode_netlist_selftest --swap-first-data \
	  $(ECO_NETLIST) $(RECODE_NETLIST); then \
	  echo "SELFTEST FAIL recode_netlist passed a netlist with two registers' data swapped"; exit 1; \
	else echo "SELFTEST PASS recode_netlist failed on a netlist with two registers' data swapped"; fi

# Equivalence of the recoded RTL with release 1.1's
# Both sides are read from RTL by the synthesis tool's reference writer, with the tiles as library cells
# compared at their pins and registers free to pair. The prover takes word-level cells only in the golden, so
# Yosys lowers the recoded side to its generic gates (techmap) and writes its undefined constants as 0, which
# can only make the proof harder, since each x of the golden is free. RECODE_EQUIV_SOURCES gives the copy to
# prove; the self-test gives one with two stages swapped.
RECODE_EQUIV = $(realpath $(BUILD_DIR))/recode/equiv_rtl
RECODE_EQUIV_SOURCES ?= $(RECODE_CLUSTER_SOURCES)
RECODE_SWAPPED = $(RECODE_BUILD)/swapped
RECODE_SWAPPED_SOURCES = $(subst $(PROJECT_DIR)/rtl/,$(RECODE_SWAPPED)/rtl/,$(CLUSTER_SOURCES))

.PHONY: recode-equiv recode-equiv-selftest
recode-equiv: $(RECODE_SOURCES)/applied $(ECO_SOURCES)/applied $(TILE_SLOW_LIB)
	rm -rf $(RECODE_EQUIV) && mkdir -p $(RECODE_EQUIV)/in
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(RECODE_EQUIV)/in/ref.findings -o $(RECODE_EQUIV)/in/ref.v $(ECO_CLUSTER_SOURCES) \
	  > $(RECODE_EQUIV)/ref.log 2>&1
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(RECODE_EQUIV)/in/recode.findings -o $(RECODE_EQUIV)/in/recode.v $(RECODE_EQUIV_SOURCES) \
	  > $(RECODE_EQUIV)/recode.log 2>&1
	cd $(RECODE_EQUIV)/in && yosys -q -l ../lower.log -p "read_liberty -lib $(abspath $(TILE_SLOW_LIB)); \
	  read_verilog -icells recode.v; hierarchy -top attn_cluster; techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr recode_gates.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/recode_gates.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'attn_cluster'" \
	  "verilog_design2_top: 'attn_cluster'" \
	  "liberty_files: [$$(echo $(CLUSTER_EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(RECODE_EQUIV)/job.yaml
	cd $(RECODE_EQUIV) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log || echo "no verdict in $(RECODE_EQUIV)/eqcheck.log"; \
	  if [ $$status -eq 0 ]; then echo "CHECK equiv_recode PASS"; else echo "CHECK equiv_recode FAIL exit $$status"; fi; \
	  exit $$status

# The recoded copy with stages LAST-1 and LAST swapped between the s lane's valid and first pins and the
# row-leaving flag must fail the same proof.
$(RECODE_SWAPPED)/applied: $(RECODE_SOURCES)/applied $(PROJECT_DIR)/tests/faults/recode_stages_swapped.patch
	rm -rf $(RECODE_SWAPPED) && mkdir -p $(RECODE_SWAPPED)
	cp -r $(RECODE_SOURCES)/rtl $(RECODE_SWAPPED)/
	patch -d $(RECODE_SWAPPED) -p1 --no-backup-if-mismatch --batch < $(PROJECT_DIR)/tests/faults/recode_stages_swapped.patch
	touch $@

recode-equiv-selftest: $(RECODE_SWAPPED)/applied
	if $(MAKE) -f $(PROJECT_DIR)/Makefile recode-equiv RECODE_EQUIV=$(RECODE_EQUIV)_swapped \
	  RECODE_EQUIV_SOURCES="$(RECODE_SWAPPED_SOURCES)"; then \
	  echo "SELFTEST FAIL equiv_recode passed a copy with two stages swapped"; exit 1; \
	else echo "SELFTEST PASS equiv_recode failed on a copy with two stages swapped"; fi

# Equivalence of release 1.3's final netlist, the routed top of release 1.2, with the recoded RTL, with the
# recoded copy's synthesis stages as hints. The final netlist of release 1.0 must fail it.
RECODE_EQUIV_FINAL = $(realpath $(BUILD_DIR))/recode/equiv_final
RECODE_EQUIV_FINAL_SETTINGS = BUILD_DIR=$(BUILD_DIR) TILE_VIEWS=$(POWER_TILE_VIEWS) \
  CLUSTER_EQUIV_FINAL_SOURCES="$(RECODE_CLUSTER_SOURCES)" CLUSTER_EQUIV_FINAL_STAGES=$(RECODE_SYNTH)/stages

.PHONY: recode-equiv-final recode-equiv-final-selftest
recode-equiv-final: $(RECODE_NETLIST)
	$(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final $(RECODE_EQUIV_FINAL_SETTINGS) \
	  CLUSTER_EQUIV_FINAL=$(RECODE_EQUIV_FINAL) CLUSTER_EQUIV_FINAL_NETLIST=$(POWER_CLUSTER_BUILD)/final.v

recode-equiv-final-selftest: $(RECODE_NETLIST)
	if $(MAKE) -f $(PROJECT_DIR)/tools/cluster.mk cluster-equiv-final $(RECODE_EQUIV_FINAL_SETTINGS) \
	  CLUSTER_EQUIV_FINAL=$(RECODE_EQUIV_FINAL)_wrong CLUSTER_EQUIV_FINAL_NETLIST=$(CLUSTER_BUILD)/final.v; then \
	  echo "SELFTEST FAIL recode equiv_final passed the netlist of release 1.0"; exit 1; \
	else echo "SELFTEST PASS recode equiv_final failed on the netlist of release 1.0"; fi
