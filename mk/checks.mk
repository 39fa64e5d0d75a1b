# ----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# ----------------------------------------------------------------------------

STAGE     ?= 3_place
CHECK_DIR := $(BUILD)/checks/$(STAGE)

# Routed stages are extracted, earlier ones estimated from placement. The
# clock tree exists from stage 4 on.
stage_number := $(firstword $(subst _, ,$(STAGE)))
ROUTED       ?= $(if $(filter 5 6,$(stage_number)),1,0)
CLOCK_TREE   ?= $(if $(filter 4 5 6,$(stage_number)),1,0)
PARASITICS   := $(if $(filter 1,$(ROUTED)),extracted,estimated)

# The lane table is taken flat once both levels are routed.
LANE_VIEW  ?= $(if $(filter 1,$(ROUTED)),flat,partition)
LANE_TABLE ?= $(BUILD)/checks/lane_table.rst

CHECK_ENV := STAGE=$(STAGE) BUILD_ROOT=$(BUILD) CHECK_DIR=$(CHECK_DIR) PARASITICS=$(PARASITICS) CLOCK_TREE=$(CLOCK_TREE) \
             CHAN_BUILD_DIR=$(BUILD)/fde_chan THREADS=$(THREADS)
CHECK_RUN := $(CHECK_ENV) $(PNR) -threads $(THREADS) -exit

.PHONY: checks lane-table clock-skew flat-timing slvt-share ir-sum

# ----------------------------------------------------------------------------
# Parasitics of each level and corner
# ----------------------------------------------------------------------------

CHECK_CORNERS := ss tt ff
CHAN_SPEF := $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/fde_chan_$(corner).spef)
TOP_SPEF  := $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/fde_top_$(corner).spef)

$(CHECK_DIR)/fde_chan_%.spef: $(BUILD)/fde_chan/$(STAGE).odb scripts/flat_timing/write_parasitics.tcl
	@mkdir -p $(@D)
	$(CHECK_ENV) LEVEL=fde_chan CORNER=$* SPEF_FILE=$@ $(PNR) -threads $(THREADS) -exit \
	  scripts/flat_timing/write_parasitics.tcl > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

$(CHECK_DIR)/fde_top_%.spef: $(BUILD)/fde_top/$(STAGE).odb scripts/flat_timing/write_parasitics.tcl
	@mkdir -p $(@D)
	$(CHECK_ENV) LEVEL=fde_top CORNER=$* SPEF_FILE=$@ $(PNR) -threads $(THREADS) -exit \
	  scripts/flat_timing/write_parasitics.tcl > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLAT_COMMON := scripts/flat_timing/verdict.tcl scripts/flat_timing/flat_design.tcl

flat-timing: $(CHAN_SPEF) $(TOP_SPEF) $(FLAT_COMMON)
	$(CHECK_RUN) scripts/flat_timing/flat_timing.tcl

# Nothing is read before the clock tree, which the check then reports.
clock-skew: $(if $(filter 1,$(CLOCK_TREE)),$(CHAN_SPEF) $(TOP_SPEF)) $(FLAT_COMMON)
	$(CHECK_RUN) scripts/clock_tree/clock_skew.tcl

lane-table: $(CHAN_SPEF) $(if $(filter flat,$(LANE_VIEW)),$(TOP_SPEF)) $(FLAT_COMMON)
	@mkdir -p $(dir $(LANE_TABLE))
	LANE_VIEW=$(LANE_VIEW) LANE_TABLE=$(LANE_TABLE) \
	  $(CHECK_RUN) scripts/lane_table/lane_table.tcl

slvt-share: scripts/flat_timing/verdict.tcl
	$(CHECK_RUN) scripts/slvt_share/slvt_share.tcl

# Static drop results of the sign-off runs of both levels
IR_CHAN_DIR ?= $(BUILD)/signoff/fde_chan/ir
IR_TOP_DIR  ?= $(BUILD)/signoff/fde_top/ir

ir-sum: scripts/flat_timing/verdict.tcl
	IR_CHAN_DIR=$(IR_CHAN_DIR) IR_TOP_DIR=$(IR_TOP_DIR) $(CHECK_RUN) scripts/ir_sum/ir_sum.tcl

# Every check runs, and the target fails if any of them did.
CHECK_TARGETS := lane-table clock-skew flat-timing slvt-share ir-sum

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target STAGE=$(STAGE) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"
