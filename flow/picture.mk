# -----------------------------------------------------------------------------
# picture.mk  Routed layout picture, for the top Makefile
# -----------------------------------------------------------------------------

PICTURE_ROUTED_FLOW  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PICTURE_ROUTED_PNG   ?= doc/layout_routed.png
PICTURE_ROUTED_DEF   ?= $(BUILD)/eco/final.def
PICTURE_ROUTED_WIDTH ?= 800
PICTURE_ROUTED_FLAGS ?=
PICTURE_ROUTED_DEPS  ?=
PICTURE_ROUTED_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                        $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                        $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: layout-picture-routed

# A grade adds marked cells and drawn nets in PICTURE_ROUTED_FLAGS, with the
# files that they read in PICTURE_ROUTED_DEPS
$(PICTURE_ROUTED_PNG): $(PICTURE_ROUTED_DEF) $(PICTURE_ROUTED_FLOW)/picture_routed.py $(PICTURE_ROUTED_DEPS)
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(GDS_RUN) $(PICTURE_ROUTED_FLOW)/picture_routed.py --def $< \
	  $(foreach lef,$(PICTURE_ROUTED_LEFS),--lef $(lef)) --out $@ --width $(PICTURE_ROUTED_WIDTH) \
	  $(PICTURE_ROUTED_FLAGS) || \
	  { rm -f $@; exit 1; }

layout-picture-routed: $(PICTURE_ROUTED_PNG)
