# -----------------------------------------------------------------------------
# kit.mk  Updated ASAP7 kit in the build folder
# -----------------------------------------------------------------------------

KIT_DIR      := $(BUILD)/kit
KIT_SCRIPT   := eco/kit_update.py
KIT_TESTS    := eco/tests/test_kit_update.py
KIT_CORNERS  := SS TT FF
KIT_FACTORS  := M1:1.12 M2:1.12 M3:1.12 M4:1.08 M5:1.08 M6:1.08 M7:1.08
KIT_THREADS  ?= 4

KIT_INPUTS   := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
                $(foreach corner,$(KIT_CORNERS),$(call corner_libs,$(corner)))

$(eval $(call content_stamp,kit,$(KIT_SCRIPT) $(KIT_INPUTS),$(PLATFORM_DIR) $(KIT_CORNERS) $(VT_FLAVOURS) $(KIT_FACTORS)))

.PHONY: kit kit-tests

kit: $(KIT_DIR)/summary.txt

# The script writes the summary last, so a failed run leaves no target
$(KIT_DIR)/summary.txt: $(STAMPS)/kit.hash
	@rm -rf $(KIT_DIR)
	python3 $(KIT_SCRIPT) --platform $(PLATFORM_DIR) --out $(KIT_DIR) \
	  --corners $(KIT_CORNERS) --flavours $(VT_FLAVOURS) --factors $(KIT_FACTORS) --jobs $(KIT_THREADS)

kit-tests:
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_TEST_WORK=$(BUILD)/kit_tests KIT_THREADS=$(KIT_THREADS) \
	  python3 $(KIT_TESTS) -v
