# -----------------------------------------------------------------------------
# grade_1g.mk  Build settings of the 1 GHz grade rri_1g
# -----------------------------------------------------------------------------

# Included by the top Makefile under GRADE=1g, with BUILD at build/1g. The
# grade is built on the updated kit from synthesis on, with its own design
# file, constraints, layout settings and sign-off configuration; the outline
# and pins are those of the 900 MHz layout.

DESIGN_FILE    := design_1g.json
SIGNOFF_CONFIG := signoff/rri_1g.toml
SDC_FILES      := $(sort $(wildcard constraints/rri_1g/*.sdc)) constraints/rri_common.sdc
SDC_FUNC       := constraints/rri_1g/func.sdc
SDC_SHIFT      := constraints/rri_1g/shift.sdc

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

# The grade's own copy of the updated kit (eco/kit.mk), whose Liberty keeps
# the installed file names, uncompressed
GRADE_KIT_DIR := $(BUILD)/kit
export LAYOUT_KIT_DIR := $(abspath $(GRADE_KIT_DIR))
grade_corner_libs = $(patsubst %.gz,%,$(addprefix $(GRADE_KIT_DIR)/lib/,$(notdir $(call corner_libs,$(1)))))

SS_LIBS := $(strip $(call grade_corner_libs,SS) $(MACRO_LIBS))
FF_LIBS := $(strip $(call grade_corner_libs,FF) $(MACRO_LIBS))

# Synthesis estimates wires with the updated kit's raised capacitance
SYNTH_SETRC := $(GRADE_KIT_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT_DIR          := $(BUILD)/layout
LAYOUT_NETLIST      := $(BUILD)/synth/rri.v
LAYOUT_SDC          := $(SDC_FUNC)
LAYOUT_SDC_DEPS     := $(SDC_FILES)
LAYOUT_GRADE_TCL    := flow/settings_1g.tcl

# Every stage also reads the updated kit, whose files are expanded when a
# stage's inputs are hashed, after the kit is built
LAYOUT_EXTRA_INPUTS  = $(LAYOUT_GRADE_TCL) flow/spares.tcl $(GRADE_KIT_DIR)/setRC.tcl $(GRADE_KIT_DIR)/rcx_patterns.rules \
                       $(GRADE_KIT_DIR)/banned_cells.txt $(sort $(wildcard $(GRADE_KIT_DIR)/lib/*.lib))

# Pictures of the grade's own layout, the routed one with its spare islands
PICTURE_PNG         := doc/layout_1g.png
PICTURE_ROUTED_PNG  := doc/layout_routed_1g.png
PICTURE_ROUTED_DEF  := $(LAYOUT_DIR)/final.def
PICTURE_ROUTED_FLAGS = --mark '$(SPARE_PREFIX)=spare cells'

# Unused spare cells keep the prefix that the layout settings give them. The
# routed and scan checks leave them out, and no cell that the kit update bans
# may stand in the routed layout.
SPARE_PREFIX        := $(shell awk '$$1 == "set" && $$2 == "spare_prefix" { print $$3; exit }' $(LAYOUT_GRADE_TCL))
ifeq ($(SPARE_PREFIX),)
$(error $(LAYOUT_GRADE_TCL) sets no spare_prefix)
endif

ROUTED_CHECK_FLAGS  := --banned $(GRADE_KIT_DIR)/banned_cells.txt --spare-prefix $(SPARE_PREFIX)
SCAN_SHIFT_FLAGS    := --spare-prefix $(SPARE_PREFIX)

# The spares are checked with the grade's other own checks
GRADE_OWN_CHECKS    := spare-check

# The kit comes before synthesis and before any stage
$(BUILD)/synth/rri.v: $(GRADE_KIT_DIR)/summary.txt
$(LAYOUT_DIR)/floorplan.inputs: $(GRADE_KIT_DIR)/summary.txt
