# -----------------------------------------------------------------------------
# views.mk  Hand-off views of rri for chip integration
# -----------------------------------------------------------------------------

VIEWS_FLOW      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_DIR       := $(BUILD)/views
VIEWS_DATABASES := $(if $(GRADE),$(or $(VIEWS_GRADE_DATABASE),grade),pre post)
VIEWS_CORNERS   := SS TT FF
VIEWS_MODES     := func shift
VIEWS_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The abstract obstructs up to the grid's top layer; the Pad layer above it
# stays open for the bumps over the M9 straps
VIEWS_TOP_LAYER := M9

ECO_DIR         ?= $(BUILD)/eco
ECO_KIT_DIR     ?= $(BUILD)/kit

# Views are written beside other jobs, so tools/ may give their sessions
# fewer threads than the layout stages. No view depends on the count.
VIEWS_THREADS   ?= 4
VIEWS_PNR       ?= $(PNR)

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

# Each routed database with its kit's constraint reader, the environment of
# its timing sessions, and extraction rules. The frozen layout is timed with
# the installed kit, the ECO with the updated one, and a speed grade (GRADE)
# with its own copy of the updated kit.
views_source_pre    := $(LAYOUT_DIR)
views_common_pre    := $(VIEWS_FLOW)/common.tcl
views_session_pre   := ECO_KIT_DIR=$(ECO_KIT_DIR)
views_rules_pre     := $(PLATFORM_DIR)/rcx_patterns.rules
views_kit_pre       :=

views_source_post   := $(ECO_DIR)
views_common_post   := eco/common.tcl
views_session_post  := ECO_KIT_DIR=$(ECO_KIT_DIR)
views_rules_post    := $(ECO_KIT_DIR)/rcx_patterns.rules
views_kit_post      := $(ECO_KIT_DIR)/summary.txt

views_source_grade  := $(LAYOUT_DIR)
views_common_grade  := $(VIEWS_FLOW)/common.tcl
views_session_grade := LAYOUT_GRADE_TCL=$(LAYOUT_GRADE_TCL) LAYOUT_KIT_DIR=$(LAYOUT_KIT_DIR)
views_rules_grade   := $(GRADE_KIT_DIR)/rcx_patterns.rules
views_kit_grade     := $(GRADE_KIT_DIR)/summary.txt
views_spef_grade    := $(LAYOUT_DIR)/final.spef

# Results of the final stage that a database hands off
views_result   = $(views_source_$(1))/final

# Liberty of one corner, $(call views_liberty_DATABASE,CORNER). The updated
# kit keeps the installed file names, uncompressed.
views_liberty_pre   = $(call corner_libs,$(1)) $(MACRO_LIBS)
views_liberty_post  = $(patsubst %.gz,%,$(addprefix $(ECO_KIT_DIR)/lib/,$(notdir $(call corner_libs,$(1))))) \
                      $(MACRO_LIBS)
views_liberty_grade = $(call grade_corner_libs,$(1)) $(MACRO_LIBS)

# Constraint file of each mode
views_constraints_func  := $(SDC_FUNC)
views_constraints_shift := $(SDC_SHIFT)

views_files = $(addprefix $(VIEWS_DIR)/$(1)/,rri.gds rri.lef rri.v rri_physical.v \
                $(foreach corner,$(VIEWS_CORNERS),rri_$(corner).lib rri_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),rri_$(mode).sdc))

# -----------------------------------------------------------------------------
# Constraints of the timing models
# -----------------------------------------------------------------------------

# Every constraint file less its set_driving_cell lines, continuations
# included, because the model would count the driving cell into every arc
VIEWS_MODEL_DIR := $(VIEWS_DIR)/model_sdc
VIEWS_MODEL_SDC := $(VIEWS_MODEL_DIR)/$(patsubst constraints/%,%,$(SDC_FUNC))

# Each copy keeps its path below constraints/, because a grade's files
# source ../rri_common.sdc from their own folder; the 900 MHz files all lie
# in constraints/ itself
ifeq ($(GRADE),)
views_model_copy = $(@D)/$$(basename $$sdc)
else
views_model_copy = $(VIEWS_MODEL_DIR)/$$(realpath --relative-to=constraints $$sdc)
endif

$(VIEWS_MODEL_SDC): $(SDC_FILES)
	@rm -rf $(VIEWS_MODEL_DIR)
	@mkdir -p $(@D)
	@dropped=0; \
	for sdc in $(SDC_FILES); do \
	  count=$$(grep -c '^[[:space:]]*set_driving_cell' $$sdc || true); \
	  dropped=$$((dropped + count)); \
	  awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' \
	    $$sdc > $(views_model_copy); \
	done; \
	echo "views: set_driving_cell lines left out of the model constraints: $$dropped ($(@D))"

# -----------------------------------------------------------------------------
# Views of one database
# -----------------------------------------------------------------------------

define views_database
$(VIEWS_DIR)/$(1)/rri.gds: $(call views_result,$(1)).gds
	@mkdir -p $$(@D)
	@echo "views: $(1) gds"
	@cp $$< $$@

$(VIEWS_DIR)/$(1)/rri.lef: $(call views_result,$(1)).def $(VIEWS_FLOW)/views_lef.py
	@mkdir -p $$(@D)/logs
	@python3 $(VIEWS_FLOW)/views_lef.py --def $$< --tech-lef $(VIEWS_TECH_LEF) --macro rri \
	  --top-layer $(VIEWS_TOP_LAYER) --out $$@ > $$(@D)/logs/lef.log 2>&1 || \
	  { cat $$(@D)/logs/lef.log; rm -f $$@; exit 1; }
	@sed 's/^/views: $(1) /' $$(@D)/logs/lef.log

$(VIEWS_DIR)/$(1)/rri.v $(VIEWS_DIR)/$(1)/rri_physical.v &: $(call views_result,$(1)).odb \
    $(VIEWS_FLOW)/views_netlist.tcl $(VIEWS_FLOW)/settings.tcl
	@mkdir -p $$(@D)/logs
	@echo "views: $(1) netlists ($$(@D)/logs/netlist.log)"
	@VIEWS_DB=$$< VIEWS_DIR=$$(@D) VIEWS_THREADS=$(VIEWS_THREADS) \
	 $$(VIEWS_PNR) $(VIEWS_FLOW)/views_netlist.tcl > $$(@D)/logs/netlist.log 2>&1 || \
	 { tail -20 $$(@D)/logs/netlist.log; rm -f $$(@D)/rri.v $$(@D)/rri_physical.v; exit 1; }
endef

# The kit has one set of extraction rules, so one extraction gives the
# three corners' SPEF of a database, equal byte for byte. A grade timed on
# the sign-off's extraction hands off the SPEF that its final stage wrote
# that way (views_spef_DATABASE), so that its views and its timing agree.
define views_parasitics
ifeq ($(views_spef_$(1)),)
$(addprefix $(VIEWS_DIR)/$(1)/,$(foreach corner,$(VIEWS_CORNERS),rri_$(corner).spef)) &: \
    $(call views_result,$(1)).odb $(VIEWS_FLOW)/views_spef.tcl $(views_kit_$(1))
	@mkdir -p $$(@D)/logs
	@echo "views: $(1) parasitics ($$(@D)/logs/spef.log)"
	@VIEWS_DB=$$< VIEWS_DIR=$$(@D) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_RULES=$(views_rules_$(1)) \
	 VIEWS_THREADS=$(VIEWS_THREADS) $$(VIEWS_PNR) $(VIEWS_FLOW)/views_spef.tcl > $$(@D)/logs/spef.log 2>&1 || \
	 { tail -20 $$(@D)/logs/spef.log; rm -f $$(@D)/rri_*.spef; exit 1; }
	@grep -h 'RCX-0045' $$(@D)/logs/spef.log | sed 's/^/views: $(1) /'
else
$(addprefix $(VIEWS_DIR)/$(1)/,$(foreach corner,$(VIEWS_CORNERS),rri_$(corner).spef)) &: $(views_spef_$(1))
	@mkdir -p $$(@D)
	@echo "views: $(1) parasitics from $$<"
	@for corner in $(VIEWS_CORNERS); do cp $$< $$(@D)/rri_$$$$corner.spef; done
endif
endef

# Timing model of one corner, on the database's extraction
define views_corner
$(VIEWS_DIR)/$(1)/rri_$(2).lib: $(VIEWS_DIR)/$(1)/rri_$(2).spef $(call views_result,$(1)).odb \
    $(VIEWS_MODEL_SDC) $(VIEWS_FLOW)/views_timing.tcl $(views_common_$(1)) $(views_kit_$(1)) $(LAYOUT_GRADE_TCL)
	@mkdir -p $$(@D)/logs
	@echo "views: $(1) $(2) timing model ($$(@D)/logs/timing_$(2).log)"
	@LAYOUT_DIR=$$(@D) LAYOUT_SDC=$(VIEWS_MODEL_SDC) LAYOUT_THREADS=$(VIEWS_THREADS) $(views_session_$(1)) \
	 VIEWS_COMMON=$(views_common_$(1)) VIEWS_CORNER=$(2) VIEWS_DB=$(call views_result,$(1)).odb \
	 VIEWS_LIBERTY="$$(call views_liberty_$(1),$(2))" VIEWS_SPEF=$$< VIEWS_OUTPUT=$$@ \
	 $$(VIEWS_PNR) $(VIEWS_FLOW)/views_timing.tcl > $$(@D)/logs/timing_$(2).log 2>&1 || \
	 { tail -20 $$(@D)/logs/timing_$(2).log; rm -f $$@; exit 1; }
	@grep -E '^worst slack' $$(@D)/logs/timing_$(2).log | sed 's/^/views: $(1) $(2) /'
endef

# Constraints as the routed block reads them at the slow corner
define views_mode
$(VIEWS_DIR)/$(1)/rri_$(2).sdc: $(call views_result,$(1)).odb $(VIEWS_DIR)/$(1)/rri_SS.spef $(SDC_FILES) \
    $(VIEWS_FLOW)/views_sdc.tcl $(views_kit_$(1))
	@mkdir -p $$(@D)/logs
	@echo "views: $(1) $(2) constraints ($$(@D)/logs/sdc_$(2).log)"
	@VIEWS_DB=$$< VIEWS_SDC=$(views_constraints_$(2)) VIEWS_OUTPUT=$$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	 VIEWS_LIBERTY="$$(call views_liberty_$(1),SS)" VIEWS_SPEF=$$(@D)/rri_SS.spef \
	 $$(VIEWS_PNR) $(VIEWS_FLOW)/views_sdc.tcl > $$(@D)/logs/sdc_$(2).log 2>&1 || \
	 { tail -20 $$(@D)/logs/sdc_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach database,$(VIEWS_DATABASES), \
  $(eval $(call views_database,$(database))) \
  $(eval $(call views_parasitics,$(database))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(database),$(corner)))) \
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(database),$(mode)))))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: views views-tests

views: $(foreach database,$(VIEWS_DATABASES),$(call views_files,$(database)))
	@ls -l $^ | awk '{ printf "views: %11d  %s\n", $$5, $$9 }'

# The folder of a database's results that the tests read
views_test_results = VIEWS_SOURCE_$(1)=$(views_source_$(1))

# The views held to each other and to the layout, each check also on a
# broken copy made in VIEWS_WORK from the first database's views
views-tests: private export VIEWS_DATABASES := $(VIEWS_DATABASES)
views-tests: views
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(BUILD)/views_tests VIEWS_PNR="$(VIEWS_PNR)" VIEWS_THREADS=$(VIEWS_THREADS) \
	  VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
	  $(foreach database,$(VIEWS_DATABASES),$(call views_test_results,$(database))) \
	  $(foreach database,$(VIEWS_DATABASES),VIEWS_LIBERTY_$(database)="$(call views_liberty_$(database),SS)") \
	  python3 $(VIEWS_FLOW)/tests/test_views.py -v
