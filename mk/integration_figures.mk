# ----------------------------------------------------------------------------
# integration_figures.mk : measured tables of the integration guide
# ----------------------------------------------------------------------------

FIGURES_DIR     ?= $(BUILD)/integration_figures
FIGURES_DOC     ?= doc/integration_figures.rst
FIGURES_THREADS ?= 2
FIGURES_SCRIPTS := scripts/integration_figures

# Release 1.1's figures stand beside the candidate's. FIGURES_SAVE with
# FIGURES_RELEASE keeps a build's own figures for a later comparison.
FIGURES_REFERENCE ?= doc/figures/release_1.1.json
FIGURES_SAVE      ?=
FIGURES_RELEASE   ?=

FIGURES_ENV := BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
FIGURES_RUN := $(PNR) -threads $(FIGURES_THREADS) -exit

# Sessions of the timer: view, mode and corner
FIGURES_SESSIONS := $(foreach corner,ss tt ff,flat:func:$(corner) flat:shift:$(corner) partition:func:$(corner))

.PHONY: integration-figures

# The run's name and commit are given on the command line, since the build
# folder does not record them.
integration-figures:
	@test -n "$(RUN_NAME)" -a -n "$(RUN_COMMIT)" || { echo "integration figures: give RUN_NAME and RUN_COMMIT"; exit 1; }
	@mkdir -p $(FIGURES_DIR)
	@for level in fde_chan fde_top; do \
	  $(FIGURES_ENV) LEVEL=$$level OUTPUT_FILE=$(FIGURES_DIR)/layout_$$level.tsv \
	    $(FIGURES_RUN) $(FIGURES_SCRIPTS)/layout_figures.tcl > $(FIGURES_DIR)/layout_$$level.log 2>&1 \
	    || { tail -n 20 $(FIGURES_DIR)/layout_$$level.log; exit 1; }; \
	done
	@for session in $(FIGURES_SESSIONS); do \
	  IFS=: read view mode corner <<< "$$session"; \
	  stem=$(FIGURES_DIR)/clock_$${view}_$${mode}_$${corner}; \
	  $(FIGURES_ENV) VIEW=$$view MODE=$$mode CORNER=$$corner OUTPUT_FILE=$$stem.tsv \
	    $(FIGURES_RUN) $(FIGURES_SCRIPTS)/clock_timing.tcl > $$stem.log 2>&1 \
	    || { tail -n 20 $$stem.log; exit 1; }; \
	done
	$(PYTHON) $(FIGURES_SCRIPTS)/integration_figures.py --build $(BUILD) --figures $(FIGURES_DIR) \
	  --run-name $(RUN_NAME) --run-commit $(RUN_COMMIT) --output $(FIGURES_DOC) \
	  $(if $(FIGURES_REFERENCE),--reference $(FIGURES_REFERENCE)) \
	  $(if $(FIGURES_SAVE),--save-figures $(FIGURES_SAVE) --release $(FIGURES_RELEASE))
