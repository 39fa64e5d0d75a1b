# ----------------------------------------------------------------------------
# ci.mk : what continuous integration runs on every landing
# ----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

# The partition is tested where it stands, by the top's testbench, so the
# mutants drawn at the top cover its RTL too.
CI_FUNCTION_fde_top  := lock,design,bench,coverage,mutants
CI_FUNCTION_fde_chan := lock,design,bench

.PHONY: ci ci-quick ci-long ci-function ci-function-fde_chan ci-function-fde_top

# The sign-off function checks and the placement run side by side.
ci: ci-quick
	$(MAKE) -j 2 ci-long

# The partition testbench counts in the partition's mutant draw, which CI
# does not run, so its runs are made here.
ci-quick: unit reset-check bench-chan bench-chan-sim

ci-long: ci-function ci-place

ci-function: ci-function-fde_top ci-function-fde_chan

ci-function-fde_chan: ci-function-fde_top
ci-function-fde_chan ci-function-fde_top: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_$*) --out $(SIGNOFF_OUT)/ci_$*
