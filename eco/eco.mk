# -----------------------------------------------------------------------------
# eco.mk  Kit-update ECO stages and checks of rri
# -----------------------------------------------------------------------------

ECO_FLOW     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_DIR      ?= $(BUILD)/eco
ECO_KIT_DIR  ?= $(BUILD)/kit
ECO_START    ?= $(LAYOUT_DIR)/final.odb
ECO_STAGES   := swap repair final
ECO_COMMON   := $(ECO_FLOW)/common.tcl $(ECO_FLOW)/settings.tcl $(LAYOUT_COMMON)

# Expanded when a recipe runs, after the kit is built
ECO_KIT_FILES = $(ECO_KIT_DIR)/setRC.tcl $(ECO_KIT_DIR)/rcx_patterns.rules $(ECO_KIT_DIR)/banned_cells.txt \
                $(sort $(wildcard $(ECO_KIT_DIR)/lib/*.lib))

ECO_DEF      := $(ECO_DIR)/final.def
ECO_SYNTH    := $(ECO_DIR)/synth.v
ECO_GDS      := $(ECO_DIR)/final.gds
ECO_NETLIST  := $(ECO_DIR)/final.v

eco_inputs_swap   := $(ECO_START)
eco_inputs_repair := $(ECO_DIR)/swap.odb
eco_inputs_final  := $(ECO_DIR)/repair.odb
eco_extra_final   := $(ECO_NETLIST)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# As in the layout, STAGE.inputs changes only with the content of what the
# stage reads, the updated kit included
define eco_stage
$(ECO_DIR)/$(1).inputs: $(ECO_FLOW)/$(1).tcl $(ECO_COMMON) $(eco_inputs_$(1)) $(LAYOUT_SDC_DEPS) kit layout-force
	@mkdir -p $(ECO_DIR)/logs
	@{ sha256sum $$(filter-out kit layout-force,$$^) $$(ECO_KIT_FILES); \
	   echo "router: $$(PNR)"; } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(ECO_DIR)/$(1).odb $(ECO_DIR)/$(1).def $(eco_extra_$(1)) &: $(ECO_DIR)/$(1).inputs
	@echo "eco: $(1) ($(ECO_DIR)/logs/$(1).log)"
	@LAYOUT_DIR=$(ECO_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$$(LAYOUT_THREADS) \
	 ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_START=$(ECO_START) \
	 $$(PNR) $(ECO_FLOW)/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || \
	 { tail -20 $(ECO_DIR)/logs/$(1).log; rm -f $(ECO_DIR)/$(1).odb $(ECO_DIR)/$(1).def; exit 1; }
	@grep -h -E '^(banned instances|swapped in place|instances changed|eco cells|timing under|worst slack|tns|router violations|eco_final|threshold mix)' \
	  $(ECO_DIR)/logs/$(1).log || true

.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1).odb
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

.PHONY: eco eco-checks eco-routed-check eco-bump-check eco-port-skew eco-scan eco-signoff eco-netlist-tests \
        count-tests

eco: eco-final $(ECO_GDS) $(ECO_SYNTH)

# The frozen synthesis with each banned cell taken to its twin, as the
# layout's swap stage takes it: the synthesized netlist under the updated kit
$(ECO_SYNTH): $(SYNTH_NETLIST) $(ECO_FLOW)/swap_netlist.py kit
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	@python3 $(ECO_FLOW)/swap_netlist.py --netlist $(SYNTH_NETLIST) --banned $(ECO_KIT_DIR)/banned_cells.txt \
	  --lib-dir $(ECO_KIT_DIR)/lib --out $@

eco-netlist-tests:
	ECO_TEST_WORK=$(BUILD)/eco_netlist_tests python3 $(ECO_FLOW)/tests/test_swap_netlist.py

$(ECO_GDS): $(ECO_DEF) $(LAYOUT_FLOW)/stream_gds.py
	@echo "eco: gds ($(ECO_DIR)/logs/gds.log)"
	@rm -f $@
	@$(GDS_RUN) $(LAYOUT_FLOW)/stream_gds.py --def $< --top rri --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --black-box '$(GDS_BLACK_BOXES)' --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { grep -v '^Warning: No mapping' $(ECO_DIR)/logs/gds.log | tail -20; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log

# -----------------------------------------------------------------------------
# Own checks on the post-ECO layout
# -----------------------------------------------------------------------------

# Utilization of the L, notch, pins, threshold mix with no banned cell left,
# clock gating and chains
eco-routed-check: $(ECO_DEF) kit
	python3 $(LAYOUT_FLOW)/check_floorplan.py --stage routed --def $< --settings $(LAYOUT_FLOW)/settings.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --banned $(ECO_KIT_DIR)/banned_cells.txt

# The ECO's sign-off feeds the grid at the same bumps
eco-bump-check: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/power_grid.odb signoff/rri_eco.toml
	python3 $(LAYOUT_FLOW)/bump_map.py $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/logs/power_grid.log \
	  --check signoff/rri_eco.toml

# Port registers on the post-ECO tree and its wires, extracted with the
# updated rules. The timing views of the cells it holds are the same in the
# updated kit, which only drops banned cells.
eco-port-skew: $(ECO_DIR)/final.odb $(LAYOUT_FLOW)/port_skew.tcl
	@for corner in slow fast; do \
	  log=$(ECO_DIR)/logs/port_skew_$$corner.log; status=0; \
	  LAYOUT_DIR=$(ECO_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  PORT_SKEW_STAGE=final PORT_SKEW_CORNER=$$corner PORT_SKEW_SPEF=$(ECO_DIR)/final.spef \
	    $(PNR) $(LAYOUT_FLOW)/port_skew.tcl > $$log 2>&1 || status=$$?; \
	  grep -E '^(port skew|parasitics|clock tree|group|[a-z_]+ +(core|reg)_clk|(core|reg)_clk |PASS|FAIL|  [+-])' $$log || true; \
	  if [ $$status -ne 0 ]; then echo "port skew failed at the $$corner corner ($$log)"; exit 1; fi; \
	done

# Shift through every chain of the post-ECO netlist
eco-scan: $(ECO_NETLIST)
	$(SUBMAKE) scan SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(BUILD)/eco_scan STAMPS=$(BUILD)/eco_stamps

# Each own check runs even after another failed
eco-checks: eco
	@rm -rf $(ECO_DIR)/own
	@mkdir -p $(ECO_DIR)/own
	$(call eco_check,scan,$(SUBMAKE) eco-scan)
	$(call eco_check,xcheck,$(SUBMAKE) xcheck)
	$(call eco_check,routed,$(SUBMAKE) eco-routed-check)
	$(call eco_check,bump-map,$(SUBMAKE) eco-bump-check)
	$(call eco_check,port-skew,$(SUBMAKE) eco-port-skew)
	$(call eco_check,results,$(SUBMAKE) eco-results)
	@! grep -q '^FAIL' $(ECO_DIR)/own/results.txt

define eco_check
	@echo "-- $(1)"; \
	if $(2) > $(ECO_DIR)/own/$(1).log 2>&1; then \
	  echo "PASS $(1)" | tee -a $(ECO_DIR)/own/results.txt; \
	else \
	  echo "FAIL $(1)" | tee -a $(ECO_DIR)/own/results.txt; tail -40 $(ECO_DIR)/own/$(1).log; \
	fi
endef

# The whole sign-off of the post-ECO layout under the updated kit
eco-signoff: eco-checks
	signoff run signoff/rri_eco.toml $(SIGNOFF_FLAGS)
