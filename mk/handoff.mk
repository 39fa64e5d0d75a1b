# ----------------------------------------------------------------------------
# handoff.mk : hand-off views and constraints of both levels
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  := fde_chan fde_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
TCLSH           ?= tclsh

# One thread a session, so that make -j 3 keeps to three cores
HANDOFF_RUN := BUILD_ROOT=$(BUILD) CHAN_BUILD_DIR=$(CHAN_DIR) $(PNR) -threads 1 -exit

HANDOFF_TIMING := scripts/handoff/read_level.tcl flow/common/read_kit.tcl flow/common/read_views.tcl

.PHONY: handoff handoff-sdc-check

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The layout's stamps always run, so a rule that named a final file of the
# flow would make make -n list every stage again. The hand-off names only
# files that the same sessions write and that have no rule of their own
# (database, SPEF, netlist), copies the rest by path and follows it by
# content. The manifest step fails where a stage's inputs no longer match
# its stamp, so a stale layout is never handed off.

# $(call handoff_layout,LEVEL): what the timing sessions of a level read
handoff_layout = $(BUILD)/$(1)/6_final.odb \
                 $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef) \
                 $(if $(filter fde_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(CHAN_DIR)/fde_chan_$(corner).spef))

HANDOFF_STAGES_fde_chan := 2_floorplan 3_1_global_place 3_place 4_cts 5_1_global_route 5_route 6_eco 6_final abstract
HANDOFF_STAGES_fde_top  := $(HANDOFF_STAGES_fde_chan)

# Each manifest also compares its files with the previous release's, whose
# LEF and pin files the candidate keeps.
HANDOFF_PREVIOUS_RELEASE  ?= 1.1
HANDOFF_PREVIOUS_fde_chan := tools/manifests/release_$(HANDOFF_PREVIOUS_RELEASE)_fde_chan.txt
HANDOFF_PREVIOUS_fde_top  := tools/manifests/release_$(HANDOFF_PREVIOUS_RELEASE)_fde_top.txt

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# $(call handoff_reference,LEVEL,MODE,NAME,CORNERS): the registers that the
# sign-off constraints take as budget references, at one corner or at all
define handoff_reference
$(HANDOFF_WORK)/$(1)_$(2).$(3).ref: $(call handoff_layout,$(1)) constraints/$(1)_$(2).sdc \
    scripts/handoff/resolve_reference.tcl $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) CORNERS="$(4)" REFERENCE_FILE=$$@ $$(HANDOFF_RUN) scripts/handoff/resolve_reference.tcl \
	  > $$(@:.ref=.ref.log) 2>&1 || { rm -f $$@; tail -n 20 $$(@:.ref=.ref.log); exit 1; }
endef

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(foreach name,$(HANDOFF_CORNERS) all,$(HANDOFF_WORK)/$(1)_$(2).$(name).ref) \
    constraints/$(1)_$(2).sdc scripts/handoff/write_sdc.tcl
	$(TCLSH) scripts/handoff/write_sdc.tcl $(1) $(2) $(HANDOFF_WORK) $$@
endef

# $(call handoff_slack,LEVEL,MODE,CORNER): worst slack of every path group
# with the sign-off and with the hand-off constraints
define handoff_slack
$(HANDOFF_WORK)/$(1)_$(2)_$(3).signoff.slack: $(call handoff_layout,$(1)) constraints/$(1)_$(2).sdc \
    scripts/handoff/time_sdc.tcl $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(3) SDC=constraints/$(1)_$(2).sdc SLACK_FILE=$$@ $$(HANDOFF_RUN) scripts/handoff/time_sdc.tcl \
	  > $$(@:.slack=.log) 2>&1 || { rm -f $$@; tail -n 20 $$(@:.slack=.log); exit 1; }

$(HANDOFF_WORK)/$(1)_$(2)_$(3).handoff.slack: $(call handoff_layout,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
    scripts/handoff/time_sdc.tcl $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(3) SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc SLACK_FILE=$$@ $$(HANDOFF_RUN) \
	  scripts/handoff/time_sdc.tcl > $$(@:.slack=.log) 2>&1 || { rm -f $$@; tail -n 20 $$(@:.slack=.log); exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_reference,$(level),$(mode),$(corner),$(corner)))\
    $(eval $(call handoff_slack,$(level),$(mode),$(corner))))\
  $(eval $(call handoff_reference,$(level),$(mode),all,$(HANDOFF_CORNERS)))\
  $(eval $(call handoff_sdc,$(level),$(mode)))))

HANDOFF_RUNS   := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                    $(foreach corner,$(HANDOFF_CORNERS),$(level):$(mode):$(corner))))
HANDOFF_SLACKS := $(foreach run,$(subst :,_,$(HANDOFF_RUNS)),\
                    $(HANDOFF_WORK)/$(run).signoff.slack $(HANDOFF_WORK)/$(run).handoff.slack)

# Both constraints must give every path group the same worst slack within
# 1 ps at every corner and in both modes.
$(HANDOFF_WORK)/sdc_compare.txt: $(HANDOFF_SLACKS) scripts/handoff/compare_sdc.tcl
	$(TCLSH) scripts/handoff/compare_sdc.tcl $(HANDOFF_WORK) $(HANDOFF_RUNS) > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# ----------------------------------------------------------------------------
# Exceptions left out of the top's view
# ----------------------------------------------------------------------------

HANDOFF_TOP_SDC := $(HANDOFF_DIR)/fde_top/fde_top_func.sdc

define handoff_view_figures
$(HANDOFF_WORK)/fde_top_func_$(1).own.fig: $(call handoff_layout,fde_top) $(HANDOFF_TOP_SDC) \
    scripts/handoff/view_exceptions.tcl $(HANDOFF_TIMING)
	KIND=own CORNER=$(1) SDC=$(HANDOFF_TOP_SDC) FIGURE_FILE=$$@ WORK_DIR=$(HANDOFF_WORK) $$(HANDOFF_RUN) \
	  scripts/handoff/view_exceptions.tcl > $$(@:.fig=.log) 2>&1 || { rm -f $$@; tail -n 20 $$(@:.fig=.log); exit 1; }

$(HANDOFF_WORK)/fde_top_func_$(1).view.fig: $(TOP_DIR)/fde_top_$(1).spef $(TOP_DIR)/fde_top.v $(HANDOFF_TOP_SDC) \
    scripts/handoff/view_exceptions.tcl $(HANDOFF_TIMING)
	KIND=view CORNER=$(1) SDC=$(HANDOFF_TOP_SDC) FIGURE_FILE=$$@ WORK_DIR=$(HANDOFF_WORK) $$(HANDOFF_RUN) \
	  scripts/handoff/view_exceptions.tcl > $$(@:.fig=.log) 2>&1 || { rm -f $$@; tail -n 20 $$(@:.fig=.log); exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_figures,$(corner))))

$(HANDOFF_DIR)/fde_top/fde_top_view_exceptions.txt: scripts/handoff/write_exceptions.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/fde_top_func_$(corner).own.fig $(HANDOFF_WORK)/fde_top_func_$(corner).view.fig)
	$(TCLSH) scripts/handoff/write_exceptions.tcl $(HANDOFF_WORK) $@

# ----------------------------------------------------------------------------
# Views and tables
# ----------------------------------------------------------------------------

# The lane table is taken flat on the final layout of both levels.
$(LANE_TABLE): $(CHAN_DIR)/6_final.odb $(TOP_DIR)/6_final.odb scripts/lane_table/lane_table.tcl
	$(MAKE) --no-print-directory lane-table STAGE=6_final

HANDOFF_PINS_fde_chan := fde_chan_north.pins fde_chan_south.pins
HANDOFF_PINS_fde_top  := fde_top_north.pins fde_top_west.pins lanes.pins llr.pins

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): FORCE
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "$(2) is missing, run make layout first"; exit 1; }
	@cmp -s $(2) $$@ || cp $(2) $$@
endef

# $(call handoff_level,LEVEL): every file of one level's folder
define handoff_level
HANDOFF_FILES_$(1) := $(1).gds $(1).def $(1).lef $(1).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
                      $(addprefix pins/,$(HANDOFF_PINS_$(1))) lane_table.rst scan_chains.rpt \
                      $(if $(filter fde_top,$(1)),fde_top_view_exceptions.txt)

$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(BUILD)/$(1)/6_final.gds)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).def,$(BUILD)/$(1)/6_final.def)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(BUILD)/$(1)/$(1).lef)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(BUILD)/$(1)/$(1).v)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/$(1)_$(corner).lib)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef,$(BUILD)/$(1)/$(1)_$(corner).spef))
$(foreach pins,$(HANDOFF_PINS_$(1)),
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/pins/$(pins),flow/pins/$(pins)))
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/lane_table.rst,$(LANE_TABLE))
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/scan_chains.rpt,$(BUILD)/$(1)/reports/scan_chains.rpt)

# The manifest is written anew on every run, since the commit and the
# tree's state are part of it.
$(HANDOFF_DIR)/$(1)/manifest.txt: FORCE $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_FILES_$(1))) \
    $(HANDOFF_WORK)/sdc_compare.txt scripts/handoff/write_manifest.tcl
	@for stamp in $(foreach stage,$(HANDOFF_STAGES_$(1)),$(BUILD)/$(1)/$(stage).stamp); do \
	  sha256sum --quiet -c $$$$stamp > /dev/null 2>&1 \
	    || { echo "$$$$stamp: inputs changed since the stage ran, run make layout first"; exit 1; }; \
	done
	{ $$(TOOL_VERSIONS); } > $(HANDOFF_WORK)/$(1).versions 2>&1
	$$(KLAYOUT_PYTHON) -c 'import klayout; print("klayout (Python module, GDS merge)", klayout.__version__)' \
	  >> $(HANDOFF_WORK)/$(1).versions
	HANDOFF_PREVIOUS=$(HANDOFF_PREVIOUS_$(1)) HANDOFF_PREVIOUS_NAME="release $(HANDOFF_PREVIOUS_RELEASE)" \
	  $(TCLSH) scripts/handoff/write_manifest.tcl $(1) $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1).versions $$@ \
	  $$(HANDOFF_FILES_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

handoff-sdc-check: $(HANDOFF_WORK)/sdc_compare.txt
