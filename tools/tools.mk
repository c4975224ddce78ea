# -----------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis, equivalence and simulation tools
# -----------------------------------------------------------------------------

# Included by the top Makefile, which sets BUILD, STAMPS, RTL_FILES, SDC_FUNC,
# SS_LIBS, IQ_DEPTH and the stage stamps named below.

# The router's results repeat exactly only at one thread count, and every
# layout stage hashes its command line, so the count is pinned here
THREADS ?= 8

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Runs one layout Tcl script: $(PNR) flow/STAGE.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit

# The router's own settings under the flow's sign-off timer (flow_timer)
export LAYOUT_TIMER_SETTINGS := tools/signoff_timer.tcl

# Hand-off views, written beside other jobs with fewer threads
VIEWS_THREADS ?= 4
VIEWS_PNR     := laypnr -threads $(VIEWS_THREADS) -no_splash -exit

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rri.v
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/src/,$(notdir $(RTL_FILES)))
SYNTH_SETRC   ?=

# The RTL is copied first, so that the reference of the equivalence check is
# built from exactly the text that was synthesized
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@rm -rf $(addprefix $(SYNTH_DIR)/,src stages reports rri.v synth.log)
	@mkdir -p $(SYNTH_DIR)/src
	@cp $(RTL_FILES) $(SYNTH_DIR)/src/
	@SYNTH_LIBS="$(SS_LIBS)" SYNTH_RTL="$(SYNTH_SOURCES)" SYNTH_SETRC="$(SYNTH_SETRC)" \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(IQ_DEPTH) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/units.txt $(SYNTH_DIR)/reports/vt.txt
	@awk '$$1 == "SLVT" { share = $$3 + 0 } END { if (share > $(SLVT_MAX_PCT)) { print "SLVT share " share "% is over $(SLVT_MAX_PCT)%"; exit 1 } }' \
	  $(SYNTH_DIR)/reports/vt.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working folder,
# so each job runs in the real folder with its inputs in in/. Where the
# reference holds x or undriven nets, an x of the RTL may take any value.
#   $(call equivalence,JOB_DIR,NETLIST,HINT_DIR)
define equivalence
	@echo "equivalence: $(1)/run.log"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top rri $(foreach lib,$(SS_LIBS),--lib $(lib)) $(if $(IQ_DEPTH),-G IQ_DEPTH=$(IQ_DEPTH)) \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(SYNTH_SOURCES) \
	  > $(1)/ref.log 2>&1 || { tail -30 $(1)/ref.log; exit 1; }
	@perl -0pe 's/(module\s+rri\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/,\s*scan_out\s*\)/)/s; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(2) > $(1)/in/rri.v
	@cp -al $(3) $(1)/in/hints 2>/dev/null || cp -r $(3) $(1)/in/hints
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/rri.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rri'"; \
	  echo "verilog_design2_top: 'rri'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@cd "$$(realpath $(1))"; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|diagnosis|Found difference|PASS|pass' run.log || tail -20 run.log; exit $$status
endef

# The checker runs in the job's real folder, so a Liberty file given from
# the project's root (a grade's updated kit) is named by its real path
EQ_WALL_S ?= 3600
EQ_LIBS    = $(foreach lib,$(SS_LIBS),$(if $(filter /%,$(lib)),$(lib),$(realpath $(lib))))

$(BUILD)/equivalence/synth/pass: $(STAMPS)/equivalence-synth.hash
	$(call equivalence,$(@D),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

$(BUILD)/equivalence/placed/pass: $(STAMPS)/equivalence-placed.hash
	$(call equivalence,$(@D),$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

$(BUILD)/equivalence/final/pass: $(STAMPS)/equivalence-final.hash
	$(call equivalence,$(@D),$(FINAL_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

# Each run of design.json's plusargs in four states, from X, with the macro
# models and the kit's clock gate model. A run passes with exit code 0, BENCH
# PASS as its last line before the simulator's own notes, and no BENCH FAIL.
SIM_DIR := $(BUILD)/sim

$(SIM_DIR)/pass: $(STAMPS)/sim.hash
	@rm -rf $(SIM_DIR)
	@mkdir -p $(SIM_DIR)
	@test -n "$(BENCH_FILES)" || { echo "design.json names no testbench file"; exit 1; }
	@index=0; \
	while read -r words; do \
	  index=$$((index + 1)); \
	  poppy sim --threads $(THREADS) --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	    $$words $(BENCH_PERIOD) > $(SIM_DIR)/run$$index.log 2>&1 \
	    && grep -v '^poppy: ' $(SIM_DIR)/run$$index.log | tail -1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(SIM_DIR)/run$$index.log \
	    || { echo "FAIL $$words"; tail -20 $(SIM_DIR)/run$$index.log; exit 1; }; \
	  echo "PASS $$words"; \
	done < <($(BENCH_PLUSARGS)); \
	test $$index -gt 0
	@touch $@

# -----------------------------------------------------------------------------
# Unknown outputs after reset
# -----------------------------------------------------------------------------

# One four-state run of tb/xcheck from X, on the RTL with the macro models and
# the kit's clock gate model. XCHECK_RTL lets a changed copy of the RTL run.
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_RTL   ?= $(RTL_FILES)
XCHECK_FILES := tb/xcheck/xcheck_tb.sv

$(XCHECK_DIR)/pass: $(STAMPS)/xcheck.hash
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@poppy sim --threads $(THREADS) --timescale 1ns/1ps --top xcheck_tb \
	  $(XCHECK_RTL) $(BENCH_MODELS) $(XCHECK_FILES) $(BENCH_PERIOD) > $(XCHECK_DIR)/run.log 2>&1 \
	  && grep -v '^poppy: ' $(XCHECK_DIR)/run.log | tail -1 | grep -qx 'XCHECK PASS' \
	  && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/run.log \
	  || { echo "FAIL xcheck ($(XCHECK_DIR)/run.log)"; tail -25 $(XCHECK_DIR)/run.log; exit 1; }
	@grep '^checked' $(XCHECK_DIR)/run.log
	@touch $@

# -----------------------------------------------------------------------------
# Scan shift in four states
# -----------------------------------------------------------------------------

# The scan testbench again from X, on the cell models and chain header that
# the scan rule wrote, so that an unknown scan_out fails the compare
$(SCAN_DIR)/four_state.pass: $(SCAN_DIR)/pass
	@rm -f $@
	@poppy sim --threads $(THREADS) --timescale 1ns/1ps --top scan_shift_tb +incdir+$(SCAN_DIR) \
	  $(SCAN_DIR)/cells.v $(SCAN_DIR)/physical.v $(BENCH_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv \
	  > $(SCAN_DIR)/four_state.log 2>&1 \
	  && grep -v '^poppy: ' $(SCAN_DIR)/four_state.log | tail -1 | grep -qx 'SCAN PASS' \
	  && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/four_state.log \
	  || { echo "FAIL scan in four states ($(SCAN_DIR)/four_state.log)"; tail -20 $(SCAN_DIR)/four_state.log; exit 1; }
	@grep -c '^chain .* mismatches 0$$' $(SCAN_DIR)/four_state.log | sed 's/$$/ chains pass in four states/'
	@touch $@

# -----------------------------------------------------------------------------
# Installed tools
# -----------------------------------------------------------------------------

# The four team tools and the sign-off command come with the machine; a
# missing one fails here rather than deep inside a later step
.PHONY: tools-check
tools-check:
	@for command in gatesyn laypnr eqcheck poppy signoff verilator; do \
	  command -v $$command > /dev/null 2>&1 || { echo "$$command is not installed"; exit 1; }; \
	done
	@echo "tools installed"
