# -----------------------------------------------------------------------------
# results.mk  Results and change record of the kit-update ECO
# -----------------------------------------------------------------------------

ECO_RESULTS_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_PYTHON      ?= $(or $(PYTHON_EXE),python3)

# Paths follow the layout and ECO fragments where those are included
ECO_BANNED      ?= $(or $(ECO_KIT_DIR),build/kit)/banned_cells.txt
ECO_PRE_DEF     ?= $(or $(FINAL_DEF),build/layout/final.def)
ECO_POST_DEF    ?= $(or $(ECO_DEF),build/eco/final.def)
ECO_POST_GDS    ?= $(or $(ECO_GDS),build/eco/final.gds)
ECO_TOP         ?= rri
ECO_UNMOVED_PCT ?= 90
ECO_RECORD      ?= runs/eco-changes.csv
ECO_TEST_WORK   ?= build/eco_results_tests

# Macros are the CLASS BLOCK masters of these LEFs
ECO_LEF_DIR     ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)/lef
ECO_MACRO_LEFS  ?= $(ECO_LEF_DIR)/fakeram_32x46.lef $(ECO_LEF_DIR)/fakeregfile_64x64.lef

ECO_RESULTS_RUN = $(ECO_PYTHON) $(ECO_RESULTS_SRC)/eco_results.py
ECO_COMPARE     = --pre $(ECO_PRE_DEF) --post $(ECO_POST_DEF) $(foreach lef,$(ECO_MACRO_LEFS),--lef $(lef))

.PHONY: eco-results eco-record eco-results-tests

# Every result is measured, and the target fails afterwards if any of them did
eco-results:
	@status=0; \
	$(ECO_RESULTS_RUN) banned --banned $(ECO_BANNED) --gds $(ECO_POST_GDS) --top $(ECO_TOP) || status=1; \
	$(ECO_RESULTS_RUN) fixed $(ECO_COMPARE) || status=1; \
	$(ECO_RESULTS_RUN) unmoved $(ECO_COMPARE) --threshold $(ECO_UNMOVED_PCT) || status=1; \
	exit $$status

eco-record:
	$(ECO_RESULTS_RUN) record $(ECO_COMPARE) --out $(ECO_RECORD)

eco-results-tests:
	ECO_TEST_WORK=$(ECO_TEST_WORK) ECO_TEST_REAL_DEF=$(ECO_PRE_DEF) \
	  $(ECO_PYTHON) $(ECO_RESULTS_SRC)/tests/test_eco_results.py
