# ----------------------------------------------------------------------------
# ci.mk : what continuous integration runs on every landing
# ----------------------------------------------------------------------------

CI_FUNCTION ?= lock,design,bench
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-function-fde_chan ci-function-fde_top

ci: unit ci-function reset-check ci-place

# Sign-off's function checks on both levels, one at a time
ci-function: ci-function-fde_top ci-function-fde_chan

ci-function-fde_chan: ci-function-fde_top
ci-function-fde_chan ci-function-fde_top: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci_$*
