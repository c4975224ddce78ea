# -----------------------------------------------------------------------------
# flow.mk  Layout stages of rri, for the top Makefile
# -----------------------------------------------------------------------------

LAYOUT_FLOW     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

LAYOUT_DIR      ?= build/layout
LAYOUT_NETLIST  ?= build/synth/rri.v
LAYOUT_SDC      ?= constraints/rri_func.sdc
LAYOUT_SDC_DEPS ?= $(sort $(wildcard $(dir $(LAYOUT_SDC))*.sdc))
LAYOUT_THREADS  ?= $(or $(THREADS),4)
LAYOUT_DIE_SIZE ?=

# Command line that runs one layout Tcl script, given last. tools/ sets the
# router's; OpenROAD runs the same scripts.
PNR             ?= openroad -threads $(LAYOUT_THREADS) -no_splash -no_init -exit

PICTURE_RUN     ?= openroad -no_splash -no_init -exit
PICTURE_PNG     ?= doc/layout.png
PICTURE_WIDTH   ?= 400

LAYOUT_STAGES   := floorplan power_grid scan_swap global_place scan_stitch detail_place
LAYOUT_COMMON   := $(LAYOUT_FLOW)/common.tcl $(LAYOUT_FLOW)/settings.tcl

# Results that the rest of the build takes from the layout
PLACED_DEF      := $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST  := $(LAYOUT_DIR)/detail_place.v

# -----------------------------------------------------------------------------
# Inputs and extra results of each stage
# -----------------------------------------------------------------------------

layout_inputs_floorplan    := $(LAYOUT_NETLIST)
layout_inputs_power_grid   := $(LAYOUT_DIR)/floorplan.odb
layout_inputs_scan_swap    := $(LAYOUT_DIR)/power_grid.odb
layout_inputs_global_place := $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_SDC_DEPS)
layout_inputs_scan_stitch  := $(LAYOUT_DIR)/global_place.odb
layout_inputs_detail_place := $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC_DEPS)

layout_extra_detail_place  := $(PLACED_NETLIST)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# STAGE.inputs holds the hashes of everything the stage reads and is written
# only when one of them changes, so a stage reruns on a change of content
# and not on a new time stamp. A stage that writes the same database as
# before leaves the next one alone.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(LAYOUT_FLOW)/$(1).tcl $(LAYOUT_COMMON) $(layout_inputs_$(1)) layout-force
	@mkdir -p $(LAYOUT_DIR)/logs
	@{ sha256sum $$(filter-out layout-force,$$^); \
	   echo "router: $$(PNR)"; \
	   echo "die size: $$(LAYOUT_DIE_SIZE)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(layout_extra_$(1)) &: $(LAYOUT_DIR)/$(1).inputs
	@echo "layout: $(1) ($(LAYOUT_DIR)/logs/$(1).log)"
	@LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	 LAYOUT_THREADS=$$(LAYOUT_THREADS) LAYOUT_DIE_SIZE=$$(LAYOUT_DIE_SIZE) \
	 $$(PNR) $(LAYOUT_FLOW)/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	 { tail -20 $(LAYOUT_DIR)/logs/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def; exit 1; }
	@grep -h -E '^$(1) +cells|^worst slack|^tns|^scan flops|^bounding box' $(LAYOUT_DIR)/logs/$(1).log || true

.PHONY: layout-$(1)
layout-$(1): $(LAYOUT_DIR)/$(1).odb
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: layout layout-force layout-picture floorplan-check layout-clean
layout-force:

layout: layout-detail_place

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

$(PICTURE_PNG): $(PLACED_DEF) $(LAYOUT_FLOW)/picture.tcl $(LAYOUT_FLOW)/settings.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/logs
	@rm -f $@
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	 $(PICTURE_RUN) $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || \
	 { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written; see $(LAYOUT_DIR)/logs/picture.log"; exit 1; }

layout-picture: $(PICTURE_PNG)

floorplan-check: $(PLACED_DEF)
	python3 $(LAYOUT_FLOW)/check_floorplan.py --def $< --settings $(LAYOUT_FLOW)/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

layout-clean:
	rm -rf $(LAYOUT_DIR)
