# ----------------------------------------------------------------------------
# signoff.mk : every level to GDS, then the sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_LEVELS := fde_chan fde_top
SIGNOFF_FLAGS  ?=

# The partition is judged before the top, whose levels check reads its run.
# Every step runs even after a failure, and the summary names the misses.
# A level whose only misses are pending rows ends SIGNOFF OPEN with exit 0,
# so its verdict is read from its report and named too.
.PHONY: signoff signoff-layout
signoff: signoff-layout
	@failed=""; opened=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff-$$level"; \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo none); \
	  case $$verdict in \
	    PASS) ;; \
	    OPEN) opened="$$opened signoff-$$level" ;; \
	    *) case "$$failed" in *signoff-$$level*) ;; *) failed="$$failed signoff-$$level" ;; esac ;; \
	  esac; \
	done; \
	$(MAKE) checks STAGE=6_final || failed="$$failed checks"; \
	$(MAKE) scan-shift SCAN_STAGE=6_final || failed="$$failed scan-shift"; \
	$(MAKE) reset-check || failed="$$failed reset-check"; \
	$(MAKE) floorplan-check || failed="$$failed floorplan-check"; \
	$(MAKE) targets || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "signoff: misses:$$failed$${opened:+; open:$$opened}"; exit 1; fi; \
	if [ -n "$$opened" ]; then echo "signoff: every own check passed; open, with pending rows:$$opened"; exit 0; fi; \
	echo "signoff: every level and check passed"

signoff-layout: layout-chan layout-top base
