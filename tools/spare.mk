# Release 1.5, the spare-cell base: the patched copy, its synthesis for the 1.2 GHz grade, and the equivalence
# of its RTL with release 1.3's

SPARE_BUILD = $(BUILD_DIR)/spare
SPARE_SOURCES = $(SPARE_BUILD)/src
SPARE_PATCHES = $(RECODE_PATCHES) $(PROJECT_DIR)/eco/revision.patch
SPARE_CLUSTER_SOURCES = $(foreach file,$(subst $(RECODE_SOURCES)/rtl/,$(SPARE_SOURCES)/rtl/,$(RECODE_CLUSTER_SOURCES)), \
  $(if $(filter %/attn_ahb_slave.sv,$(file)),$(SPARE_SOURCES)/rtl/attn_revision.sv) $(file))
SPARE_THREADS ?= 4

# Patched copy
# The Makefile sets the earlier releases' patch lists after its includes, so the copy is made again whenever
# any patch in eco/ changes.
.PHONY: spare-sources
spare-sources: $(SPARE_SOURCES)/applied

$(SPARE_SOURCES)/applied: $(wildcard $(PROJECT_DIR)/eco/*.patch $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv)
	rm -rf $(SPARE_SOURCES)
	mkdir -p $(SPARE_SOURCES)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(SPARE_SOURCES)/
	for patch in $(SPARE_PATCHES); do \
	  patch -d $(SPARE_SOURCES) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# Synthesis
# The script, settings, clock and tile views of the 1.2 GHz grade's top, on the patched copy
SPARE_SYNTH = $(SPARE_BUILD)/synth
SPARE_NETLIST = $(SPARE_SYNTH)/attn_cluster.v
SPARE_SDC_PRE = $(PROJECT_DIR)/constraints/cluster_1200_clock.sdc
SPARE_TILE_VIEWS ?= $(BUILD_DIR)/tile_1200

$(SPARE_NETLIST): $(SPARE_SOURCES)/applied $(SPARE_SDC_PRE) $(CLUSTER_SDC) $(PROJECT_DIR)/tools/synth.tcl \
  $(SPARE_TILE_VIEWS)/attn_tile_slow.lib $(SPARE_TILE_VIEWS)/attn_tile.lef
	mkdir -p $(SPARE_SYNTH)
	cat $(SPARE_SDC_PRE) $(CLUSTER_SDC) > $(SPARE_SYNTH)/synth.sdc
	cd $(PROJECT_DIR) && SYNTH_TOP=attn_cluster SYNTH_OUT=$(SPARE_SYNTH) SYNTH_SDC=$(SPARE_SYNTH)/synth.sdc \
	  SYNTH_SOURCES="$(SPARE_CLUSTER_SOURCES)" SYNTH_VT="RVT LVT SLVT" SYNTH_THREADS=$(SPARE_THREADS) \
	  SYNTH_MACRO_LIBS=$(SPARE_TILE_VIEWS)/attn_tile_slow.lib SYNTH_MACRO_LEFS=$(SPARE_TILE_VIEWS)/attn_tile.lef \
	  gatesyn tools/synth.tcl > $(SPARE_SYNTH).log 2>&1
	grep -E '^(Note|Warning|ERROR)' $(SPARE_SYNTH).log > $(SPARE_SYNTH)/messages.txt || true

.PHONY: spare-synth
spare-synth: $(SPARE_NETLIST)

# Equivalence of the patched RTL with release 1.3's
# As for release 1.3: both sides come from the synthesis tool's reference writer, and Yosys lowers the patched
# side to generic gates. The tie cells stay library cells on that side, so the prover reads their constants
# from the libraries. SPARE_EQUIV_SOURCES gives the copy to prove. The exit code of the prover is kept in
# eqcheck.exit, because only a proof that ends in NOT-EQUIVALENT counts for the self-test.
SPARE_EQUIV_RTL = $(realpath $(BUILD_DIR))/spare/equiv_rtl
SPARE_EQUIV_SOURCES ?= $(SPARE_CLUSTER_SOURCES)
SPARE_FLIPPED = $(SPARE_BUILD)/flipped
SPARE_FLIPPED_SOURCES = $(subst $(SPARE_SOURCES)/rtl/,$(SPARE_FLIPPED)/rtl/,$(SPARE_CLUSTER_SOURCES))

.PHONY: spare-equiv-rtl spare-equiv-rtl-selftest
spare-equiv-rtl: $(SPARE_SOURCES)/applied $(RECODE_SOURCES)/applied
	rm -rf $(SPARE_EQUIV_RTL) && mkdir -p $(SPARE_EQUIV_RTL)/in
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(SPARE_THREADS) \
	  --findings $(SPARE_EQUIV_RTL)/in/ref.findings -o $(SPARE_EQUIV_RTL)/in/ref.v $(RECODE_CLUSTER_SOURCES) \
	  > $(SPARE_EQUIV_RTL)/ref.log 2>&1
	gatesyn ref --top attn_cluster $(addprefix --lib ,$(CLUSTER_EQUIV_LIBS)) --threads $(SPARE_THREADS) \
	  --findings $(SPARE_EQUIV_RTL)/in/spare.findings -o $(SPARE_EQUIV_RTL)/in/spare.v $(SPARE_EQUIV_SOURCES) \
	  > $(SPARE_EQUIV_RTL)/spare.log 2>&1
	cd $(SPARE_EQUIV_RTL)/in && yosys -q -l ../lower.log -p "read_liberty -lib $(abspath $(TILE_SLOW_LIB)); \
	  read_verilog -icells spare.v; hierarchy -top attn_cluster; techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr spare_gates.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/spare_gates.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'attn_cluster'" \
	  "verilog_design2_top: 'attn_cluster'" \
	  "liberty_files: [$$(echo $(CLUSTER_EQUIV_LIBS) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "threads: $(SPARE_THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(SPARE_EQUIV_RTL)/job.yaml
	cd $(SPARE_EQUIV_RTL) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; echo $$status > eqcheck.exit; \
	  grep -h 'Verdict' eqcheck.log || echo "no verdict in $(SPARE_EQUIV_RTL)/eqcheck.log"; \
	  if [ $$status -eq 0 ]; then echo "CHECK equiv_revision PASS"; else echo "CHECK equiv_revision FAIL exit $$status"; fi; \
	  exit $$status

# The patched copy with revision bit 0 on its tie-high cell (ID 0x46410703) must fail the same proof.
$(SPARE_FLIPPED)/applied: $(SPARE_SOURCES)/applied $(PROJECT_DIR)/tests/faults/revision_bit_flipped.patch
	rm -rf $(SPARE_FLIPPED) && mkdir -p $(SPARE_FLIPPED)
	cp -r $(SPARE_SOURCES)/rtl $(SPARE_FLIPPED)/
	patch -d $(SPARE_FLIPPED) -p1 --no-backup-if-mismatch --batch < $(PROJECT_DIR)/tests/faults/revision_bit_flipped.patch
	touch $@

spare-equiv-rtl-selftest: $(SPARE_FLIPPED)/applied
	rm -f $(SPARE_EQUIV_RTL)_flipped/eqcheck.exit
	if $(MAKE) -f $(PROJECT_DIR)/Makefile spare-equiv-rtl SPARE_EQUIV_RTL=$(SPARE_EQUIV_RTL)_flipped \
	  SPARE_EQUIV_SOURCES="$(SPARE_FLIPPED_SOURCES)"; then \
	  echo "SELFTEST FAIL equiv_revision passed a copy with revision bit 0 flipped"; exit 1; \
	elif [ "$$(cat $(SPARE_EQUIV_RTL)_flipped/eqcheck.exit 2>/dev/null)" != 1 ]; then \
	  echo "SELFTEST FAIL equiv_revision reached no verdict on a copy with revision bit 0 flipped"; exit 1; \
	else echo "SELFTEST PASS equiv_revision failed on a copy with revision bit 0 flipped"; fi
