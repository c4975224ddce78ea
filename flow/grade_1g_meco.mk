# -----------------------------------------------------------------------------
# grade_1g_meco.mk  Build settings of rri_1g_meco, revision 2 on metal
# -----------------------------------------------------------------------------

# Included by the top Makefile under GRADE=1g_meco, with BUILD at
# build/1g_meco. Kit, constraints and layout settings are the 1 GHz grade's.
# The RTL and testbench are a patched copy of the frozen ones, and the layout
# is the tagged base of the grade changed by eco/meco.tcl, on wires and vias
# only (eco/meco.mk).

include flow/grade_1g.mk

DESIGN_FILE    := design_1g_meco.json
SIGNOFF_CONFIG := signoff/rri_1g_meco.toml

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Made when make reads this file, because the design file names the copy's
# testbench and the bench file list is taken from it as make starts
MECO_PATCHES := eco/rev2_rtl.patch eco/rev2_tb.patch
RTL_COPY     := $(BUILD)/src
MECO_FROZEN  := $(sort $(wildcard rtl/*.sv)) tb/rri_ref_pkg.sv tb/rri_tb.sv

ifneq ($(shell python3 eco/patch_copy.py --out $(RTL_COPY) $(addprefix --patch ,$(MECO_PATCHES)) $(MECO_FROZEN) >&2 && echo ok),ok)
$(error the patched copy in $(RTL_COPY) could not be made)
endif

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The ECO's results in its own folder; the bump map and the base are the
# grade's
MECO_BASE_DIR   := build/1g/layout
LAYOUT_DIR      := $(BUILD)/layout
FINAL_DEF       := $(LAYOUT_DIR)/meco.def
FINAL_NETLIST   := $(LAYOUT_DIR)/meco.v
FINAL_GDS       := $(LAYOUT_DIR)/meco.gds
LAYOUT_GOALS    := $(FINAL_GDS)
PORT_SKEW_STAGE := meco
BUMP_LAYOUT_DIR := $(MECO_BASE_DIR)
GRADE_LAYOUT_MK := eco/meco.mk

# Spares that the ECO used lose the prefix, so islands need not be whole
SPARE_CHECK_FLAGS :=

# The spares left, the change record and base layers of the ECO, and the
# proof of the free list's population counts that the sign-off's equivalence
# check leaves undecided
GRADE_OWN_CHECKS := spare-check meco-results count-proof

# Hand-off views of the ECO, with the abstract of its base (flow/views.mk)
VIEWS_GRADE_DATABASE := meco

PICTURE_PNG         := doc/layout_1g_meco.png
PICTURE_ROUTED_PNG  := doc/layout_routed_1g_meco.png
PICTURE_ROUTED_DEF  := $(FINAL_DEF)

# The routed picture marks the spares left and those that the ECO used, and
# draws the nets that its change record lists as rerouted
MECO_USED_SPARES     := eco_rev2_,u_regport.request_wdata[2]$$_DFF_P_,u_regport.bank_fixed$$_SDFFE_PP0P_
PICTURE_ROUTED_NETS  := $(LAYOUT_DIR)/meco_rerouted_nets.txt
PICTURE_ROUTED_DEPS  := $(PICTURE_ROUTED_NETS)
PICTURE_ROUTED_FLAGS := --mark '$(SPARE_PREFIX)=unused spares' --mark '$(MECO_USED_SPARES)=used spares' \
                        --nets $(PICTURE_ROUTED_NETS) --nets-label 'nets rerouted by the ECO'

$(PICTURE_ROUTED_NETS): $(LAYOUT_DIR)/meco_changes.csv
	@awk -F, '$$1 == "net_rerouted" { print $$2 }' $< > $@
