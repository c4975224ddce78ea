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

# A speed grade's own layout settings, sourced after flow/settings.tcl, and
# further files that every stage of it reads; both empty for rri
LAYOUT_GRADE_TCL    ?=
LAYOUT_EXTRA_INPUTS ?=

# Command line that runs one layout Tcl script, given last. tools/ sets the
# router's; OpenROAD runs the same scripts.
PNR             ?= openroad -threads $(LAYOUT_THREADS) -no_splash -no_init -exit

PICTURE_RUN     ?= openroad -no_splash -no_init -exit
PICTURE_PNG     ?= doc/layout.png
PICTURE_WIDTH   ?= 800

LAYOUT_STAGES   := floorplan power_grid scan_swap global_place scan_stitch detail_place cts \
                   global_route detail_route eco final
LAYOUT_COMMON   := $(LAYOUT_FLOW)/common.tcl $(LAYOUT_FLOW)/settings.tcl

# Routed stage that the final views take
LAYOUT_FINAL_FROM ?= eco

# Results that the rest of the build takes from the layout; a metal-only
# change names its own
PLACED_DEF      ?= $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST  ?= $(LAYOUT_DIR)/detail_place.v
FINAL_DEF       ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST   ?= $(LAYOUT_DIR)/final.v
FINAL_GDS       ?= $(LAYOUT_DIR)/final.gds
LAYOUT_GOALS    ?= layout-final $(FINAL_GDS)

# Floorplan and grid that the bump map is held to
BUMP_LAYOUT_DIR ?= $(LAYOUT_DIR)

# -----------------------------------------------------------------------------
# Inputs and extra results of each stage
# -----------------------------------------------------------------------------

layout_inputs_floorplan    := $(LAYOUT_NETLIST)
layout_inputs_power_grid   := $(LAYOUT_DIR)/floorplan.odb
layout_inputs_scan_swap    := $(LAYOUT_DIR)/power_grid.odb
layout_inputs_global_place := $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_SDC_DEPS)
layout_inputs_scan_stitch  := $(LAYOUT_DIR)/global_place.odb
layout_inputs_detail_place := $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC_DEPS)
layout_inputs_cts          := $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_SDC_DEPS)
layout_inputs_global_route := $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC_DEPS)
layout_inputs_detail_route := $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SDC_DEPS)
layout_inputs_eco          := $(LAYOUT_DIR)/detail_route.odb $(LAYOUT_SDC_DEPS)
layout_inputs_final        := $(LAYOUT_DIR)/$(LAYOUT_FINAL_FROM).odb $(LAYOUT_SDC_DEPS)

layout_extra_detail_place  := $(LAYOUT_DIR)/detail_place.v
layout_extra_final         := $(LAYOUT_DIR)/final.v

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
	@{ sha256sum $$(filter-out layout-force,$$^) $$(LAYOUT_EXTRA_INPUTS); \
	   echo "router: $$(PNR)"; \
	   echo "die size: $$(LAYOUT_DIE_SIZE)"; \
	   echo "final from: $$(LAYOUT_FINAL_FROM)"; } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(layout_extra_$(1)) &: $(LAYOUT_DIR)/$(1).inputs
	@echo "layout: $(1) ($(LAYOUT_DIR)/logs/$(1).log)"
	@LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	 LAYOUT_THREADS=$$(LAYOUT_THREADS) LAYOUT_DIE_SIZE=$$(LAYOUT_DIE_SIZE) LAYOUT_GRADE_TCL=$(LAYOUT_GRADE_TCL) \
	 LAYOUT_FINAL_FROM=$(LAYOUT_FINAL_FROM) \
	 $$(PNR) $(LAYOUT_FLOW)/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	 { tail -20 $(LAYOUT_DIR)/logs/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def; exit 1; }
	@grep -h -E '^$(1) +cells|^worst slack|^tns|^scan flops|^bounding box|^clock tree cells|^router violations|^antenna violations|^eco cells' $(LAYOUT_DIR)/logs/$(1).log || true

.PHONY: layout-$(1)
layout-$(1): $(LAYOUT_DIR)/$(1).odb
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: layout layout-force layout-picture floorplan-check routed-check spare-check bump-check port-skew check-tests \
        spare-tests layout-clean timing-agree timing-compare-tests worst-paths
layout-force:

layout: $(LAYOUT_GOALS)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# Standard cells from the kit's GDS of each threshold flavour; the SRAM
# models have no drawn layout and stay empty cells
GDS_RUN          ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS         = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BLACK_BOXES  := fakeram_32x46|fakeregfile_64x64

$(FINAL_GDS): $(FINAL_DEF) $(LAYOUT_FLOW)/stream_gds.py
	@echo "layout: gds ($(LAYOUT_DIR)/logs/gds.log)"
	@rm -f $@
	@$(GDS_RUN) $(LAYOUT_FLOW)/stream_gds.py --def $< --top rri --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --black-box '$(GDS_BLACK_BOXES)' --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || \
	  { grep -v '^Warning: No mapping' $(LAYOUT_DIR)/logs/gds.log | tail -20; rm -f $@; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/gds.log

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

$(PICTURE_PNG): $(FINAL_DEF) $(LAYOUT_FLOW)/picture.tcl $(LAYOUT_FLOW)/settings.tcl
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

# -----------------------------------------------------------------------------
# Routed checks
# -----------------------------------------------------------------------------

# Floorplan, cell and scan targets on the routed layout
ROUTED_CHECK_FLAGS ?=

routed-check: $(FINAL_DEF)
	python3 $(LAYOUT_FLOW)/check_floorplan.py --stage routed --def $< --settings $(LAYOUT_FLOW)/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(ROUTED_CHECK_FLAGS)

# Options of the scan chain trace, such as the prefix of unused spares that
# the chains leave out; empty for rri
SCAN_SHIFT_FLAGS ?=

# Spare-cell islands of the grade's settings on the routed layout. No spare
# has been used before a metal-only change, so every island must be whole.
# A grade whose settings name no spares fails.
SPARE_CHECK_FLAGS ?= --complete

spare-check: $(FINAL_DEF)
	python3 $(LAYOUT_FLOW)/check_spares.py --stage routed --def $< \
	  --settings $(or $(LAYOUT_GRADE_TCL),$(LAYOUT_FLOW)/settings.tcl) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  $(SPARE_CHECK_FLAGS)

# The sign-off's supply feed points against the bump map of this outline and
# grid
bump-check: $(BUMP_LAYOUT_DIR)/floorplan.def $(BUMP_LAYOUT_DIR)/power_grid.odb $(SIGNOFF_CONFIG)
	python3 $(LAYOUT_FLOW)/bump_map.py $(BUMP_LAYOUT_DIR)/floorplan.def $(BUMP_LAYOUT_DIR)/logs/power_grid.log \
	  --check $(SIGNOFF_CONFIG)

# Clock arrival at the port registers, at the slow and the fast corner, on
# the final stage's extracted wires
PORT_SKEW_STAGE ?= final
PORT_SKEW_SPEF  ?= $(LAYOUT_DIR)/$(PORT_SKEW_STAGE).spef

port-skew: $(LAYOUT_DIR)/$(PORT_SKEW_STAGE).odb $(LAYOUT_FLOW)/port_skew.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@for corner in slow fast; do \
	  log=$(LAYOUT_DIR)/logs/port_skew_$$corner.log; status=0; \
	  LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_GRADE_TCL=$(LAYOUT_GRADE_TCL) \
	  PORT_SKEW_STAGE=$(PORT_SKEW_STAGE) PORT_SKEW_CORNER=$$corner PORT_SKEW_SPEF=$(PORT_SKEW_SPEF) \
	    $(PNR) $(LAYOUT_FLOW)/port_skew.tcl > $$log 2>&1 || status=$$?; \
	  grep -E '^(port skew|parasitics|clock tree|group|[a-z_]+ +(core|reg)_clk|(core|reg)_clk |PASS|FAIL|  [+-])' $$log || true; \
	  if [ $$status -ne 0 ]; then echo "port skew failed at the $$corner corner ($$log)"; exit 1; fi; \
	done

# The flow's timing of one routed database against a sign-off run of it:
# the 20 worst setup endpoints at SS and the 10 worst hold endpoints at FF,
# timed as the routed stages do and under the sign-off's timer. Only the
# latter must agree within 5 ps (runs/timing-agree.rst).
TIMING_AGREE_DB      ?= $(LAYOUT_DIR)/final.odb
TIMING_AGREE_SPEF    ?= $(LAYOUT_DIR)/final.spef
TIMING_AGREE_KIT     ?= installed
TIMING_AGREE_SIGNOFF ?= $(BUILD)/signoff/rri/timing/func
TIMING_AGREE_DIR     ?= $(BUILD)/timing_agree

timing-agree: $(TIMING_AGREE_DB) $(LAYOUT_FLOW)/timing_report.tcl $(LAYOUT_FLOW)/timing_compare.py
	@rm -rf $(TIMING_AGREE_DIR)
	@mkdir -p $(TIMING_AGREE_DIR)
	python3 $(LAYOUT_FLOW)/timing_compare.py ends --signoff $(TIMING_AGREE_SIGNOFF) \
	  --out-setup $(TIMING_AGREE_DIR)/setup_ends.txt --out-hold $(TIMING_AGREE_DIR)/hold_ends.txt
	@for setup in stage signoff; do \
	  for corner in slow fast; do \
	    ends=$$([ $$corner = slow ] && echo setup || echo hold); \
	    spef=$$([ $$setup = stage ] && echo $(TIMING_AGREE_SPEF) || echo $(TIMING_AGREE_DIR)/signoff.spef); \
	    log=$(TIMING_AGREE_DIR)/$${setup}_$$corner.log; \
	    LAYOUT_DIR=$(TIMING_AGREE_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    TIMING_DB=$(TIMING_AGREE_DB) TIMING_KIT=$(TIMING_AGREE_KIT) TIMING_CORNER=$$corner TIMING_SETUP=$$setup \
	    TIMING_SPEF=$$spef TIMING_ENDS=$(TIMING_AGREE_DIR)/$${ends}_ends.txt TIMING_OUT=$(TIMING_AGREE_DIR)/$${setup}_$$corner.tsv \
	      $(PNR) $(LAYOUT_FLOW)/timing_report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	-python3 $(LAYOUT_FLOW)/timing_compare.py compare --signoff $(TIMING_AGREE_SIGNOFF) --label "stage timer, " \
	  --setup $(TIMING_AGREE_DIR)/stage_slow.tsv --hold $(TIMING_AGREE_DIR)/stage_fast.tsv
	python3 $(LAYOUT_FLOW)/timing_compare.py compare --signoff $(TIMING_AGREE_SIGNOFF) --label "sign-off timer, " \
	  --setup $(TIMING_AGREE_DIR)/signoff_slow.tsv --hold $(TIMING_AGREE_DIR)/signoff_fast.tsv

# The worst setup paths of one stage at SS, by kind and unit, with the clock
# arrival at their launch and capture registers
PATHS_STAGE ?= final
PATHS_COUNT ?= 20

worst-paths: $(LAYOUT_DIR)/$(PATHS_STAGE).odb $(LAYOUT_FLOW)/worst_paths.tcl $(LAYOUT_FLOW)/path_kinds.py
	@LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_GRADE_TCL=$(LAYOUT_GRADE_TCL) \
	 PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(LAYOUT_DIR)/paths_$(PATHS_STAGE).tsv \
	 $(PNR) $(LAYOUT_FLOW)/worst_paths.tcl > $(LAYOUT_DIR)/logs/paths_$(PATHS_STAGE).log 2>&1 || \
	 { tail -20 $(LAYOUT_DIR)/logs/paths_$(PATHS_STAGE).log; exit 1; }
	@grep '^worst slack' $(LAYOUT_DIR)/logs/paths_$(PATHS_STAGE).log
	python3 $(LAYOUT_FLOW)/path_kinds.py $(LAYOUT_DIR)/paths_$(PATHS_STAGE).tsv --count $(PATHS_COUNT)

timing-compare-tests:
	python3 $(LAYOUT_FLOW)/tests/test_timing_compare.py

# Each layout check on good and broken layouts
check-tests: $(PLACED_DEF) $(LAYOUT_DIR)/cts.odb
	PNR="$(PNR)" LAYOUT_SDC=$(LAYOUT_SDC) CHECK_DEF=$(PLACED_DEF) CHECK_PLACED_DIR=$(LAYOUT_DIR) \
	  CHECK_TREE_DIR=$(LAYOUT_DIR) CHECK_TREE_STAGE=cts CHECK_WORK=$(BUILD)/chk/tests \
	  python3 $(LAYOUT_FLOW)/tests/test_checks.py

# The spare check and the spare exclusions of the scan checks on small
# layouts written by the tests, so no layout run is needed
spare-tests:
	SPARE_WORK=$(BUILD)/spare_tests python3 $(LAYOUT_FLOW)/tests/test_spares.py
