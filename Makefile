# -----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of rri
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := handoff
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Build folder
# -----------------------------------------------------------------------------

# On a developer machine build/ links to a cache; a fresh checkout gets a
# plain folder, and a link whose target is gone gets its target back
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; \
        elif [ ! -e build ]; then mkdir build; fi)

# Speed grade: empty for the 900 MHz grade (rri, rri_eco); GRADE=1g builds
# the 1 GHz grade in build/1g from flow/grade_1g.mk
GRADE  ?=
BUILD  := build$(if $(GRADE),/$(GRADE))
STAMPS := $(BUILD)/stamps
$(shell mkdir -p $(BUILD))

comma := ,
empty :=
space := $(empty) $(empty)
define newline


endef

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME

# Liberty of one corner in every threshold flavour; the first file gives the
# units (ps, fF), so the macros' ns Liberty always comes last
VT_FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_32x46.lib
SS_LIBS    := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
FF_LIBS    := $(strip $(call corner_libs,FF) $(MACRO_LIBS))

# The specification's limit on SLVT cells, in percent of standard cells
SLVT_MAX_PCT := 25

# Design file, constraints and sign-off configuration of the grade
DESIGN_FILE    := design.json
SIGNOFF_CONFIG := signoff/rri.toml
SDC_FILES      := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC       := constraints/rri_func.sdc
SDC_SHIFT      := constraints/rri_shift.sdc

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The RTL and testbench stay as frozen, and every change after freeze is a
# patch in eco/ that make applies to a copy in the grade's build folder. The
# copy is made when make reads this file, because the design file names the
# copy's testbench and the bench file list is taken from it as make starts.
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/rri_ref_pkg.sv tb/rri_tb.sv
SOURCE_PATCHES ?= eco/mend_rtl.patch eco/mend_replay_rtl.patch eco/mend_tb.patch eco/mend_replay_tb.patch eco/mend_bench_tb.patch
RTL_COPY       := $(BUILD)/src

ifneq ($(shell python3 eco/patch_copy.py --out $(RTL_COPY) $(addprefix --patch ,$(SOURCE_PATCHES)) $(FROZEN_SOURCES) >&2 && echo ok),ok)
$(error the patched copy in $(RTL_COPY) could not be made)
endif

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Empty keeps the RTL's default queue depth; set it for a sizing trial only
IQ_DEPTH ?=

RTL_FILES := rtl/rri_pkg.sv $(filter-out rtl/rri_pkg.sv,$(sort $(wildcard rtl/*.sv)))

RTL_FILES := $(addprefix $(RTL_COPY)/,$(RTL_FILES))

# Testbench, runs and macro models, as the design file states them
BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["top"])')
BENCH_FILES    := $(shell python3 -c 'import json, glob; [print(name) for entry in json.load(open("$(DESIGN_FILE)"))["bench"]["files"] for name in sorted(glob.glob(entry))]')
BENCH_MODELS   := $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/cells/*.sv))
BENCH_PERIOD   := +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
BENCH_PLUSARGS := python3 -c 'import json; [print(words) for words in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]]'

# -----------------------------------------------------------------------------
# Layout results (flow/flow.mk builds them and may name them otherwise)
# -----------------------------------------------------------------------------

-include flow/flow.mk

# A metal-only change adds its own stages on a grade's base
ifneq ($(GRADE_LAYOUT_MK),)
include $(GRADE_LAYOUT_MK)
endif

PLACED_DEF     ?= $(BUILD)/layout/3_place.def
PLACED_NETLIST ?= $(BUILD)/layout/3_place.v
FINAL_DEF      ?= $(BUILD)/layout/final.def
FINAL_GDS      ?= $(BUILD)/layout/final.gds

# -----------------------------------------------------------------------------
# Scan netlist
# -----------------------------------------------------------------------------

# The routed netlist holds the stitched chains with the tree and repair cells
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR     := $(BUILD)/scan
SCAN_LIBS    := $(filter-out $(MACRO_LIBS),$(SS_LIBS))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(STAMPS)/NAME.hash holds the hash of its files and words, and is rewritten
# only when that changes, so a stage is redone on new content and not on a
# newer date.  $(call content_stamp,NAME,FILES,WORDS)
define content_stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# Routed picture, the updated kit, and the kit-update ECO with its results
include flow/picture.mk
include eco/kit.mk
include eco/eco.mk
include eco/results.mk
include flow/views.mk
include tb/gates/gates.mk

# Files that the synthesis recipe copies beside its netlist
$(SYNTH_SOURCES): $(SYNTH_NETLIST) ;

$(eval $(call content_stamp,synth,$(RTL_FILES) $(filter-out $(SDC_SHIFT),$(SDC_FILES)) tools/synth.tcl,$(IQ_DEPTH) $(SS_LIBS) $(SLVT_MAX_PCT)))
$(eval $(call content_stamp,equivalence-synth,$(SYNTH_NETLIST) $(SYNTH_SOURCES),$(EQ_WALL_S) $(EQ_LIBS)))
$(eval $(call content_stamp,equivalence-placed,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(SYNTH_SOURCES),$(EQ_WALL_S) $(EQ_LIBS)))
$(eval $(call content_stamp,equivalence-final,$(FINAL_NETLIST) $(SYNTH_NETLIST) $(SYNTH_SOURCES),$(EQ_WALL_S) $(EQ_LIBS)))
$(eval $(call content_stamp,bench,$(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES),$(BENCH_TOP)))
$(eval $(call content_stamp,bench-runs,$(DESIGN_FILE),$(BENCH_PERIOD)))
$(eval $(call content_stamp,sim,$(DESIGN_FILE) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES),$(BENCH_PERIOD)))

# -----------------------------------------------------------------------------
# Synthesis and equivalence
# -----------------------------------------------------------------------------

.PHONY: synth equivalence equivalence-placed equivalence-final sim

synth: $(SYNTH_NETLIST)

equivalence: $(BUILD)/equivalence/synth/pass

equivalence-placed: $(BUILD)/equivalence/placed/pass

equivalence-final: $(BUILD)/equivalence/final/pass

sim: $(SIM_DIR)/pass

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

# Every run of the design file's plusargs, from the project's root, passes when
# its last line before the simulator's own report is BENCH PASS and no line
# says BENCH FAIL
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench
bench: $(BENCH_DIR)/pass

$(BENCH_BIN): $(STAMPS)/bench.hash
	@echo "testbench build: $(BENCH_DIR)/build.log"
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@test -n "$(BENCH_FILES)" || { echo "design.json names no testbench file"; exit 1; }
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(THREADS) \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/pass: $(BENCH_BIN) $(STAMPS)/bench-runs.hash
	@rm -f $@ $(BENCH_DIR)/run*.log
	@failed=0; index=0; \
	while read -r words; do \
	  index=$$((index + 1)); \
	  log=$(BENCH_DIR)/run$$index.log; \
	  timeout 600 $(BENCH_BIN) +verilator+seed+1 $$words $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$words"; \
	  else \
	    echo "FAIL $$words ($$log)"; tail -10 $$log; failed=1; \
	  fi; \
	done < <($(BENCH_PLUSARGS)); \
	test $$index -gt 0 && test $$failed -eq 0
	@touch $@

# -----------------------------------------------------------------------------
# Scan shift and unknown outputs after reset
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,scan,$(SCAN_NETLIST) tb/scan/scan_shift.py tb/scan/scan_shift_tb.sv $(BENCH_MODELS),$(strip $(SCAN_LIBS) $(SCAN_SHIFT_FLAGS))))
$(eval $(call content_stamp,xcheck,$(XCHECK_RTL) $(BENCH_MODELS) $(XCHECK_FILES),$(BENCH_PERIOD)))

.PHONY: scan xcheck

scan: $(SCAN_DIR)/pass $(SCAN_DIR)/four_state.pass

xcheck: $(XCHECK_DIR)/pass

$(SCAN_DIR)/pass: $(STAMPS)/scan.hash
	@rm -rf $(SCAN_DIR)
	@python3 tb/scan/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) \
	  --liberty $(SCAN_LIBS) --models $(BENCH_MODELS) --threads $(THREADS) $(SCAN_SHIFT_FLAGS)
	@touch $@

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The hand-off views of every database with their tests: the 900 MHz
# layout before and after the ECO, then the 1 GHz grade and revision 2
.PHONY: handoff
handoff: views-tests
	$(if $(GRADE),,$(SUBMAKE) GRADE=1g views-tests)
	$(if $(GRADE),,$(SUBMAKE) GRADE=1g_meco views-tests)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: early signoff

# Constraints and taps on the placed layout, in every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The whole sign-off, outside CI: the project's own checks of what the
# sign-off command does not measure, then the command itself in every mode
# and corner, and then the same for the kit-update ECO, the 1 GHz grade and
# revision 2 in the 1 GHz grade. A grade adds its own checks in GRADE_OWN_CHECKS.
# GRADE=1g signs off that grade alone. Each own check runs even after another
# failed and leaves one line in $(OWN_DIR)/results.txt.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
OWN_DIR := $(BUILD)/own

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@rm -rf $(OWN_DIR)
	@mkdir -p $(OWN_DIR)
	$(call own_check,scan,$(SUBMAKE) scan)
	$(call own_check,xcheck,$(SUBMAKE) xcheck)
	$(call own_check,routed,$(SUBMAKE) routed-check)
	$(call own_check,bump-map,$(SUBMAKE) bump-check)
	$(call own_check,port-skew,$(SUBMAKE) port-skew)
	$(call own_check,views,$(SUBMAKE) views-tests)
	$(call own_check,gate,$(SUBMAKE) gate-check)
	$(foreach check,$(GRADE_OWN_CHECKS),$(call own_check,$(check),$(SUBMAKE) $(check))$(newline))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(if $(GRADE),,$(SUBMAKE) eco-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(SUBMAKE) GRADE=1g signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(SUBMAKE) GRADE=1g_meco signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1;) \
	! grep -q '^FAIL' $(OWN_DIR)/results.txt && test $$status -eq 0

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each check runs even after another failed, and leaves one line, PASS or
# FAIL, in $(CI_DIR)/results.txt.  $(call ci_check,NAME,COMMAND)
CI_DIR := $(BUILD)/ci

define own_check
	@echo "-- $(1)"; \
	if $(2) > $(OWN_DIR)/$(1).log 2>&1; then \
	  echo "PASS $(1)" | tee -a $(OWN_DIR)/results.txt; \
	else \
	  echo "FAIL $(1)" | tee -a $(OWN_DIR)/results.txt; tail -40 $(OWN_DIR)/$(1).log; \
	fi
endef

define ci_check
	@echo "-- $(1)"; \
	start=$$(date +%s); \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo "PASS $(1) $$(($$(date +%s) - start)) s" | tee -a $(CI_DIR)/results.txt; \
	else \
	  echo "FAIL $(1) $$(($$(date +%s) - start)) s" | tee -a $(CI_DIR)/results.txt; tail -40 $(CI_DIR)/$(1).log; \
	fi
endef

SUBMAKE := $(MAKE) --no-print-directory

# The sign-off command's function checks of one configuration, in a folder
# of their own.  $(call ci_function,CONFIG,FOLDER)
CI_FUNCTION_CHECKS := lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage
ci_function = signoff run $(1) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff/$(2)

# -----------------------------------------------------------------------------
# CI groups
# -----------------------------------------------------------------------------

# The function checks of each configuration and the checks of the sources
# alone run beside the build chain, which holds the layout's pinned threads.
# The early run needs only the placed layout, so it starts when placement is
# done and runs beside the rest of the layout. Once the layout is routed,
# its checks run in three groups side by side. Each group's jobs run one
# after another, and no two groups write one file.
CI_GROUPS := ci-function ci-revision-2 ci-sources ci-placed ci-early ci-layout ci-routed ci-scan ci-tests
CI_BACKGROUND = $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).out 2>&1 & $(2)=$$!

.PHONY: ci $(CI_GROUPS)
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(call CI_BACKGROUND,ci-function,function); \
	$(call CI_BACKGROUND,ci-revision-2,revision); \
	$(call CI_BACKGROUND,ci-sources,sources); \
	$(MAKE) --no-print-directory ci-placed || status=1; \
	$(call CI_BACKGROUND,ci-early,early); \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	$(call CI_BACKGROUND,ci-routed,routed); \
	$(call CI_BACKGROUND,ci-scan,scan); \
	$(MAKE) --no-print-directory ci-tests || status=1; \
	for job in $$function $$revision $$sources $$early $$routed $$scan; do wait $$job || status=1; done; \
	cat $(foreach group,ci-function ci-revision-2 ci-sources ci-early ci-routed ci-scan,$(CI_DIR)/$(group).out); \
	test $$status -eq 0
	@sort -k2 $(CI_DIR)/results.txt
	@! grep -q '^FAIL' $(CI_DIR)/results.txt

ci-function:
	$(call ci_check,function,$(call ci_function,signoff/rri.toml,function))

# Revision 2 is simulated on the patched copy that make writes when it reads
# the grade
ci-revision-2:
	$(call ci_check,revision-2,{ $(SUBMAKE) GRADE=1g_meco kit && $(call ci_function,signoff/rri_1g_meco.toml,revision-2); })

ci-sources:
	$(call ci_check,grade-design,{ $(SUBMAKE) GRADE=1g kit && signoff run signoff/rri_1g.toml --only design --out $(CI_DIR)/signoff/grade-design; })
	$(call ci_check,xcheck,$(SUBMAKE) xcheck)
	$(call ci_check,gate,$(SUBMAKE) gate-check)

ci-placed:
	$(call ci_check,synthesis,$(SUBMAKE) synth)
	$(call ci_check,placement,$(SUBMAKE) layout-detail_place)

# The early run reads the placed DEF that ci-placed left, without make, so
# that it never rebuilds a stage beside the layout
ci-early:
	$(call ci_check,early,test -f $(PLACED_DEF) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF))

ci-layout:
	$(call ci_check,layout,$(SUBMAKE) layout)

ci-routed:
	$(call ci_check,equivalence,$(SUBMAKE) equivalence-final)
	$(call ci_check,floorplan,$(SUBMAKE) floorplan-check)
	$(call ci_check,routed,$(SUBMAKE) routed-check)
	$(call ci_check,bump-map,$(SUBMAKE) bump-check)
	$(call ci_check,port-skew,$(SUBMAKE) port-skew)

ci-scan:
	$(call ci_check,scan,$(SUBMAKE) scan)

ci-tests:
	$(call ci_check,check-tests,$(SUBMAKE) check-tests timing-compare-tests spare-tests)
	$(call ci_check,eco-tests,$(SUBMAKE) kit-tests eco-results-tests eco-netlist-tests)

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing"; exit 1
endif
