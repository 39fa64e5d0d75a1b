# ----------------------------------------------------------------------------
# signoff.mk : every level to GDS, then the sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_LEVELS := fde_chan fde_top
SIGNOFF_FLAGS  ?=

# The partition is judged before the top, whose levels check reads its run.
# Every step runs even after a failure, and the summary names the misses.
.PHONY: signoff signoff-layout
signoff: signoff-layout
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff-$$level"; \
	done; \
	$(MAKE) checks STAGE=6_final || failed="$$failed checks"; \
	$(MAKE) scan-shift SCAN_STAGE=6_final || failed="$$failed scan-shift"; \
	$(MAKE) reset-check || failed="$$failed reset-check"; \
	$(MAKE) floorplan-check || failed="$$failed floorplan-check"; \
	$(MAKE) targets || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "signoff: misses:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-layout: layout-chan layout-top base
