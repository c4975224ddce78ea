# -----------------------------------------------------------------------------
# gates.mk  R2 clock gate check on the RTL and its mutant
# -----------------------------------------------------------------------------

include tools/gates.mk

GATE_DIR     := $(BUILD)/gates
GATE_FILES   := tb/gates/rri_gate_tb.sv
GATE_TIMEOUT ?= 300

# Runs by name. The sustained workload has no mispredict; the random run and
# the branch cases bring recoveries, flushes of younger groups and wrong-path
# groups withdrawn at decode, and must hold R1 busy in a recovery cycle.
GATE_RUNS          := workload random branch
GATE_RUN_workload  := +test=workload
GATE_RUN_random    := +test=random +seed=1 +gate_recovery
GATE_RUN_branch    := +test=branch_cases +gate_recovery

# Copy of the RTL with the R2 gate's enable held at 1
GATE_MUTANT_DIR := $(GATE_DIR)/mutant
GATE_MUTANT_RTL := $(addprefix $(GATE_MUTANT_DIR)/,$(notdir $(RTL_FILES)))
GATE_RENAME_RTL := $(filter %/rri_rename.sv,$(RTL_FILES))

# $(call gate_sim,LOG,RTL_FILES,RUN)
gate_sim = timeout $(GATE_TIMEOUT) $(GATE_SIM) --top rri_gate_tb $(2) $(BENCH_MODELS) $(BENCH_FILES) \
  $(GATE_FILES) $(GATE_RUN_$(3)) $(BENCH_PERIOD) > $(1) 2>&1

.PHONY: gate-check gate-rtl gate-mutant gate-mutant-copy \
        $(addprefix gate-rtl-,$(GATE_RUNS)) $(addprefix gate-mutant-,$(GATE_RUNS))

gate-check: gate-rtl gate-mutant

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# The testbench runs unchanged inside rri_gate_tb, and both must pass
gate-rtl: $(addprefix gate-rtl-,$(GATE_RUNS))

$(addprefix gate-rtl-,$(GATE_RUNS)): gate-rtl-%:
	@test -n "$(BENCH_FILES)" || { echo "design.json names no testbench file"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/rtl_$*.log
	@$(call gate_sim,$(GATE_DIR)/rtl_$*.log,$(RTL_FILES),$*) \
	  && grep -qx 'BENCH PASS' $(GATE_DIR)/rtl_$*.log \
	  && ! grep -q 'BENCH FAIL' $(GATE_DIR)/rtl_$*.log \
	  && grep -v '$(GATE_SIM_NOTE)' $(GATE_DIR)/rtl_$*.log | tail -1 | grep -qx 'GATE PASS' \
	  && ! grep -qE 'GATE (MISMATCH|FAIL)' $(GATE_DIR)/rtl_$*.log \
	  || { echo "FAIL R2 gate check on the RTL, run $* ($(GATE_DIR)/rtl_$*.log)"; tail -20 $(GATE_DIR)/rtl_$*.log; exit 1; }
	@grep '^gate:' $(GATE_DIR)/rtl_$*.log | sed 's/^gate:/gate $*:/'
	@echo "PASS R2 gate check on the RTL, run $*"

# -----------------------------------------------------------------------------
# Mutant
# -----------------------------------------------------------------------------

# The sign-off's surviving mutant, made afresh on every run. The testbench
# cannot see it, so it must pass, while the gate rule must fail with its
# mismatch message in every run. A build failure, crash or time-out fails the
# target.
gate-mutant: $(addprefix gate-mutant-,$(GATE_RUNS))

gate-mutant-copy:
	@test -n "$(BENCH_FILES)" || { echo "design.json names no testbench file"; exit 1; }
	@rm -rf $(GATE_MUTANT_DIR)
	@mkdir -p $(GATE_MUTANT_DIR)
	@cp $(RTL_FILES) $(GATE_MUTANT_DIR)/
	@sed -i "/u_r2_gate (/,/);/ s/\(\.en *\)(|r1_valid)/\1(1'b1)/" $(GATE_MUTANT_DIR)/rri_rename.sv
	@test "$$(diff $(GATE_RENAME_RTL) $(GATE_MUTANT_DIR)/rri_rename.sv | grep -c '^[<>]')" = 2 \
	  || { echo "FAIL the R2 gate mutant was not made in rri_rename.sv"; exit 1; }
	@echo "mutant: rri_rename.sv line $$(diff $(GATE_RENAME_RTL) $(GATE_MUTANT_DIR)/rri_rename.sv | sed -n '1s/c.*//p'), R2 gate enable held at 1"

$(addprefix gate-mutant-,$(GATE_RUNS)): gate-mutant-%: gate-mutant-copy
	@rm -f $(GATE_DIR)/mutant_$*.log
	@status=0; $(call gate_sim,$(GATE_DIR)/mutant_$*.log,$(GATE_MUTANT_RTL),$*) || status=$$?; \
	  test $$status -ne 0 && test $$status -ne 124 \
	  && grep -qx 'BENCH PASS' $(GATE_DIR)/mutant_$*.log \
	  && grep -q 'GATE MISMATCH cycle [0-9]*: R2 gate enable 1 while R1 holds no group' $(GATE_DIR)/mutant_$*.log \
	  && grep -v '$(GATE_SIM_NOTE)' $(GATE_DIR)/mutant_$*.log | tail -1 | grep -q '^GATE FAIL: ' \
	  || { echo "FAIL R2 gate check did not fail on the mutant, run $* (exit $$status, $(GATE_DIR)/mutant_$*.log)"; \
	       tail -20 $(GATE_DIR)/mutant_$*.log; exit 1; }
	@grep -m 1 'GATE MISMATCH' $(GATE_DIR)/mutant_$*.log | sed 's/^/$*: /'
	@grep '^GATE FAIL' $(GATE_DIR)/mutant_$*.log | sed 's/^/$*: /'
	@echo "PASS R2 gate check fails on the mutant, run $*"
