# ----------------------------------------------------------------------------
# ci.mk : what continuous integration runs on every landing
# ----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

CI_FUNCTION_fde_top  := lock,design,bench,coverage,mutants
CI_FUNCTION_fde_chan := lock,design,bench,coverage,mutants

.PHONY: ci ci-quick ci-long ci-function ci-function-fde_chan ci-function-fde_top

# The sign-off function checks and the placement run side by side.
ci: ci-quick
	$(MAKE) -j 2 ci-long

# Sign-off's bench check runs the partition testbench in two states, so the
# four-state runs are made here.
ci-quick: unit script-tests reset-check bench-chan-sim

ci-long: ci-function ci-place

ci-function: ci-function-fde_top ci-function-fde_chan

ci-function-fde_chan: ci-function-fde_top
ci-function-fde_chan ci-function-fde_top: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_$*) --out $(SIGNOFF_OUT)/ci_$*
