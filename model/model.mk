# ------------------------------------------------------------------------------
# model.mk  Murphi model checks of the ownership and issue rules
# ------------------------------------------------------------------------------

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_NAMES   := ownership issue
MODEL_THREADS := 4
MODEL_LIMIT_S := 300

RUMUR    ?= rumur
MODEL_CC ?= cc

.PHONY: model model-clean
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verdict)
	@cat $^

# ------------------------------------------------------------------------------
# Checker generation and build
# ------------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A pass needs exit 0 within the limit and the checker's own "No error found".
# A time-out, a crash or an unhit cover is a failure.
$(MODEL_BUILD)/%.verdict: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,/^Startstate/p' $(MODEL_BUILD)/$*.log; \
	  grep "cover .* not hit" $(MODEL_BUILD)/$*.log; \
	  tail -4 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	{ printf 'model %s: PASS in %s s wall, ' $* $$((end - start)); \
	  grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'; \
	} > $@

model-clean:
	rm -f $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker) \
	      $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verdict)
