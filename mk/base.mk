# ----------------------------------------------------------------------------
# base.mk : release 1.0's layouts, rebuilt from its own commit
# ----------------------------------------------------------------------------

# Both levels keep release 1.0's footprint, which the frozen check compares
# with release 1.0's final layouts. These are rebuilt here from the release
# commit's own RTL and flow, in a folder of their own, and must match the
# release manifests byte for byte before anything uses them.
FROZEN_BASE        ?= 1.0
BASE_COMMIT_1.0    := 2cdf2e888acfafd00e29233ff0e7f76babeeb4bf
BASE_MANIFESTS_1.0 := tools/manifests/release_1.0_fde_chan.txt tools/manifests/release_1.0_fde_top.txt

# The release runs were made at these counts, and a layout repeats exactly
# only at the same count.
BASE_THREADS   := 4
BASE_NUM_CORES := 8

BASE_DIR   := $(BUILD)/base_$(FROZEN_BASE)
BASE_BUILD := $(BASE_DIR)/source/build

BASE_COMPARED := $(BASE_DIR)/compared.txt

.PHONY: base base-layout script-tests
base: $(BASE_COMPARED)

# The project's own scripts on the small inputs of tests/cases
script-tests:
	$(PYTHON) -m unittest discover -s tests/scripts -p 'test_*.py'

# ----------------------------------------------------------------------------
# Source and layout
# ----------------------------------------------------------------------------

# The source is the commit's tree as git holds it, so a clone without that
# commit stops here.
$(BASE_DIR)/source.stamp: FORCE
	@mkdir -p $(BASE_DIR)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT_$(FROZEN_BASE))" ]; then \
	  git cat-file -e "$(BASE_COMMIT_$(FROZEN_BASE))^{commit}" \
	    || { echo "base: commit $(BASE_COMMIT_$(FROZEN_BASE)) is not in this clone"; exit 1; }; \
	  rm -rf $(BASE_DIR)/source && mkdir -p $(BASE_DIR)/source; \
	  git archive "$(BASE_COMMIT_$(FROZEN_BASE))" | tar -x -C $(BASE_DIR)/source || exit 1; \
	  echo "$(BASE_COMMIT_$(FROZEN_BASE))" > $@; \
	fi

# The release's own make builds both levels in its own build folder. The
# caller's flags and variables are kept from it.
base-layout: $(BASE_DIR)/source.stamp
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) -C $(BASE_DIR)/source layout \
	  THREADS=$(BASE_THREADS) SYNTH_THREADS=$(BASE_THREADS) NUM_CORES=$(BASE_NUM_CORES) \
	  > $(BASE_DIR)/layout.log 2>&1 || { tail -n 30 $(BASE_DIR)/layout.log; exit 1; }

# ----------------------------------------------------------------------------
# Comparison with the release manifests
# ----------------------------------------------------------------------------

BASE_FILES := fde_chan.def=$(BASE_BUILD)/fde_chan/6_final.def fde_chan.gds=$(BASE_BUILD)/fde_chan/6_final.gds \
              fde_top.def=$(BASE_BUILD)/fde_top/6_final.def   fde_top.gds=$(BASE_BUILD)/fde_top/6_final.gds

# The result keeps its date while the sums stay the same, so the stages
# that read the base run again only when it changes.
$(BASE_COMPARED): base-layout scripts/release/compare_manifest.py $(BASE_MANIFESTS_$(FROZEN_BASE))
	$(PYTHON) scripts/release/compare_manifest.py $(addprefix --manifest ,$(BASE_MANIFESTS_$(FROZEN_BASE))) \
	  $(addprefix --file ,$(BASE_FILES)) --out $@.new > $(BASE_DIR)/compare.log 2>&1 \
	  || { cat $(BASE_DIR)/compare.log; rm -f $@.new; exit 1; }
	@tail -n 1 $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
