# ----------------------------------------------------------------------------
# model.mk : Murphi model checks
# ----------------------------------------------------------------------------

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODELS        := capture_fifo coef_swap

RUMUR    ?= rumur
MODEL_CC ?= cc

.PHONY: model
.SECONDARY:
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on any failed property, deadlock or missed cover
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.check
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -A 6 '^Status' $@
