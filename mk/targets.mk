# ----------------------------------------------------------------------------
# targets.mk : area and power targets of the release 1.2 candidate
# ----------------------------------------------------------------------------

TARGETS_PENDING ?= signoff/pending

.PHONY: targets

# Both feeding checks run first, from fresh outputs. Their own verdicts are
# judged by the target check, so a failed gating check does not stop it.
targets:
	@rm -f $(addprefix $(GATING_DIR)/,fde_chan.json fde_top.json) $(addprefix $(HOLD_DIR)/,fde_chan.json fde_top.json)
	-@$(MAKE) --no-print-directory gating-check
	-@$(MAKE) --no-print-directory hold-causes > /dev/null
	$(PYTHON) scripts/targets/check_targets.py --build $(BUILD) --hold-dir $(HOLD_DIR) --gating-dir $(GATING_DIR) \
	  --pending $(TARGETS_PENDING)
