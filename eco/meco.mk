# -----------------------------------------------------------------------------
# meco.mk  Metal-only ECO of revision 2 on the 1 GHz base
# -----------------------------------------------------------------------------

# Included by the top Makefile after the layout fragment, under
# GRADE=1g_meco (flow/grade_1g_meco.mk names LAYOUT_DIR, MECO_BASE_DIR and
# the results).

MECO_FLOW      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MECO_BASE_SUMS := $(MECO_FLOW)/meco_base.sha256
MECO_INPUTS    := $(MECO_FLOW)/meco.tcl $(MECO_FLOW)/rev2_changes.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC_DEPS)
MECO_RECORD    := runs/meco-changes.csv

.PHONY: meco-base meco meco-record meco-results count-proof

# -----------------------------------------------------------------------------
# Base
# -----------------------------------------------------------------------------

# The grade's own flow builds the base, and the ECO runs only on a base whose
# database, DEF and GDS have the tagged sums. The database is linked beside
# the results, and the link changes only with the base's content.
meco-base:
	@$(SUBMAKE) GRADE=1g layout
	@mkdir -p $(LAYOUT_DIR)/logs
	@sha256sum --quiet -c $(MECO_BASE_SUMS) || \
	  { echo "the base in $(MECO_BASE_DIR) differs from the tagged base ($(MECO_BASE_SUMS)); the ECO does not run on it"; \
	    exit 1; }
	@cmp -s $(MECO_BASE_DIR)/final.odb $(LAYOUT_DIR)/base.odb || ln -f $(MECO_BASE_DIR)/final.odb $(LAYOUT_DIR)/base.odb
	@echo "base: $(MECO_BASE_DIR) has the tagged sums"

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# As in the layout, the stage reruns when the content of what it reads
# changes, the base and the updated kit included, so the kit comes first
$(LAYOUT_DIR)/meco.inputs: meco-base $(GRADE_KIT_DIR)/summary.txt $(MECO_INPUTS) layout-force
	@{ sha256sum $(LAYOUT_DIR)/base.odb $(MECO_INPUTS) $(LAYOUT_EXTRA_INPUTS); \
	   echo "router: $(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/meco.odb $(LAYOUT_DIR)/meco.def $(LAYOUT_DIR)/meco.v $(LAYOUT_DIR)/meco_changes.csv &: $(LAYOUT_DIR)/meco.inputs
	@echo "eco: meco ($(LAYOUT_DIR)/logs/meco.log)"
	@LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	 LAYOUT_GRADE_TCL=$(LAYOUT_GRADE_TCL) \
	 $(PNR) $(MECO_FLOW)/meco.tcl > $(LAYOUT_DIR)/logs/meco.log 2>&1 || \
	 { tail -20 $(LAYOUT_DIR)/logs/meco.log; rm -f $(LAYOUT_DIR)/meco.odb $(LAYOUT_DIR)/meco.def; exit 1; }
	@grep -h -E '^(register|gate|scan:|chain lengths|nets rerouted|router violations|antenna violations|meco +cells|worst slack|tns)' \
	  $(LAYOUT_DIR)/logs/meco.log || true

meco: $(FINAL_GDS)

# -----------------------------------------------------------------------------
# Change record and results
# -----------------------------------------------------------------------------

# The committed change record is the ECO's own, and the base layers of the
# result are those of the base
meco-record: $(LAYOUT_DIR)/meco_changes.csv
	cp $< $(MECO_RECORD)

meco-results: $(LAYOUT_DIR)/meco_changes.csv $(FINAL_DEF)
	@status=0; \
	cmp -s $(LAYOUT_DIR)/meco_changes.csv $(MECO_RECORD) || \
	  { echo "FAIL $(MECO_RECORD) is not the change record of this ECO ($(LAYOUT_DIR)/meco_changes.csv)"; status=1; }; \
	$(ECO_RESULTS_RUN) base-layers --pre $(MECO_BASE_DIR)/final.def --post $(FINAL_DEF) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Population counts of the free list
# -----------------------------------------------------------------------------

# The sign-off's equivalence check leaves some of the free list's population
# counts (pop_q) undecided between the ECO's netlist, which carries the base's
# synthesis, and the synthesis of the patched RTL: the two map the unchanged
# count to different adder trees. This proof shows in both netlists that each
# bank's seven pop_q registers load the count of its 64 free registers, as
# the RTL's tree_count does, with the scan enable at 0; and it must fail on a
# copy of the patched synthesis in which the adder that drives pop_q[15] has
# its outputs swapped.
COUNT_PROOF_DIR     := $(BUILD)/count_proof
COUNT_PROOF_MUTATED := u_freelist.pop_q[15]$$_DFF_P_
COUNT_PROOF_LIBS    := $(foreach lib,$(SS_LIBS),--liberty $(lib))
COUNT_PROOF_ARGS    := --outputs 'u_freelist\.pop_q\[{}\]\$$_DFF_P_' --output-width 7 \
                       --inputs 'u_freelist\.free\[{}\]\$$.*' --input-width 64 --groups 4 \
                       --hold scan_en=0 $(COUNT_PROOF_LIBS)

count-proof: $(LAYOUT_DIR)/meco.v $(SYNTH_NETLIST) $(MECO_FLOW)/prove_counts.py $(MECO_FLOW)/tests/mutate_driver.py
	@rm -rf $(COUNT_PROOF_DIR)
	@mkdir -p $(COUNT_PROOF_DIR)
	@python3 $(MECO_FLOW)/prove_counts.py --netlist $(LAYOUT_DIR)/meco.v --netlist $(SYNTH_NETLIST) \
	  $(COUNT_PROOF_ARGS) > $(COUNT_PROOF_DIR)/proof.log 2>&1; status=$$?; \
	  sed 's/^/count-proof: /' $(COUNT_PROOF_DIR)/proof.log; test $$status -eq 0
	@python3 $(MECO_FLOW)/tests/mutate_driver.py --netlist $(SYNTH_NETLIST) $(COUNT_PROOF_LIBS) \
	  --register '$(COUNT_PROOF_MUTATED)' --out $(COUNT_PROOF_DIR)/mutated.v > $(COUNT_PROOF_DIR)/mutate.log 2>&1; \
	  status=$$?; sed 's/^/count-proof: /' $(COUNT_PROOF_DIR)/mutate.log; test $$status -eq 0
	@if python3 $(MECO_FLOW)/prove_counts.py --netlist $(COUNT_PROOF_DIR)/mutated.v $(COUNT_PROOF_ARGS) \
	    > $(COUNT_PROOF_DIR)/mutated.log 2>&1; then \
	  echo "count-proof: FAIL the proof passed the copy with a changed adder"; exit 1; \
	fi; \
	grep -E '^(FAIL|PROVED|PASS)' $(COUNT_PROOF_DIR)/mutated.log | sed 's/^/count-proof: changed copy: /'; \
	grep -q -E '^FAIL .* group 2: (undecided|.*remainder)' $(COUNT_PROOF_DIR)/mutated.log || \
	  { echo "count-proof: FAIL the changed copy did not fail in the group of pop_q[15]"; exit 1; }
