# ----------------------------------------------------------------------------
# flow.mk : layout of both levels, GDS and hand-off views
# ----------------------------------------------------------------------------

PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES        ?= 8
OPENROAD         ?= openroad
IMAGE_RESOLUTION ?= 0.14

export PLATFORM_DIR NUM_CORES

CHAN_DIR := $(BUILD)/fde_chan
TOP_DIR  := $(BUILD)/fde_top

FLOW_COMMON := flow/common/read_kit.tcl flow/common/read_views.tcl flow/common/pin_order.tcl \
               flow/common/scan_swap.tcl flow/common/save_stage.tcl flow/common/checks.tcl \
               flow/common/spare_cells.tcl
SCAN_STITCH := flow/common/scan_stitch.tcl
STAGE_COMMON := flow/common/open_stage.tcl flow/common/clock_tree.tcl

KLAYOUT_PYTHON ?= $(PYTHON)

# A stage reruns when the content of its inputs changes. Each stamp holds
# their hashes and keeps its date while they stay the same.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE place place-chan place-top layout layout-chan layout-top floorplan-check images route-images

place: place-chan place-top
layout: layout-chan layout-top

# $(call layout_stage,LEVEL,STAGE,PREVIOUS,SCRIPT,EXTRA): one stage after
# placement, run from the previous stage's database
define layout_stage
$(BUILD)/$(1)/$(2).stamp: FORCE $(BUILD)/$(1)/$(3).def $(FLOW_COMMON) $(STAGE_COMMON) \
    flow/$(1)/setup.tcl $(4) constraints/$(1)_func.sdc $(5)
	$$(update_stamp)

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).stamp
	$$(LAYOUT_ENV_$(1)) LEVEL=$(1) $$(PNR) -exit $(4) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(BUILD)/$(1)/$(2).log | tail -n 30; exit 1; }
endef

# $(call layout_gds,LEVEL,BLOCK_GDS,BLOCK_LEF): the final DEF merged with
# the GDS of its cells and hardened blocks
define layout_gds
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def flow/common/gds_merge.py $(2) $(3)
	$$(KLAYOUT_PYTHON) flow/common/gds_merge.py --def $$< --top $(1) --out $$@ \
	  $(if $(2),--cells $(2)) $(if $(3),--lefs $(3)) > $(BUILD)/$(1)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

CHAN_ENV := BUILD_DIR=$(CHAN_DIR) SYNTH_NETLIST=$(CHAN_DIR)/synth.v \
            SDC_FILE=constraints/fde_chan_func.sdc

CHAN_VIEW_STAGE ?= 6_final

$(CHAN_DIR)/2_floorplan.stamp: FORCE $(CHAN_DIR)/synth.v $(FLOW_COMMON) \
    flow/fde_chan/setup.tcl flow/fde_chan/floorplan.tcl flow/fde_chan/pdn.tcl \
    flow/pins/fde_chan_north.pins flow/pins/fde_chan_south.pins
	$(update_stamp)

$(CHAN_DIR)/2_floorplan.def: $(CHAN_DIR)/2_floorplan.stamp
	$(CHAN_ENV) $(PNR) -exit flow/fde_chan/floorplan.tcl > $(CHAN_DIR)/2_floorplan.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(CHAN_DIR)/2_floorplan.log | tail -n 30; exit 1; }

$(CHAN_DIR)/3_1_global_place.stamp: FORCE $(CHAN_DIR)/2_floorplan.def $(FLOW_COMMON) \
    flow/fde_chan/setup.tcl flow/fde_chan/global_place.tcl constraints/fde_chan_func.sdc \
    $(SCAN_STITCH) flow/common/clock_tree.tcl
	$(update_stamp)

$(CHAN_DIR)/3_1_global_place.def: $(CHAN_DIR)/3_1_global_place.stamp
	$(CHAN_ENV) $(PNR) -exit flow/fde_chan/global_place.tcl > $(CHAN_DIR)/3_1_global_place.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(CHAN_DIR)/3_1_global_place.log | tail -n 30; exit 1; }

$(CHAN_DIR)/3_place.stamp: FORCE $(CHAN_DIR)/3_1_global_place.def $(FLOW_COMMON) \
    flow/fde_chan/setup.tcl flow/fde_chan/place.tcl constraints/fde_chan_func.sdc
	$(update_stamp)

$(CHAN_DIR)/3_place.def: $(CHAN_DIR)/3_place.stamp
	$(CHAN_ENV) $(PNR) -exit flow/fde_chan/place.tcl > $(CHAN_DIR)/3_place.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(CHAN_DIR)/3_place.log | tail -n 30; exit 1; }

LAYOUT_ENV_fde_chan := $(CHAN_ENV)

$(eval $(call layout_stage,fde_chan,4_cts,3_place,flow/fde_chan/cts.tcl,$(SCAN_STITCH)))
$(eval $(call layout_stage,fde_chan,5_1_global_route,4_cts,flow/common/global_route.tcl))
$(eval $(call layout_stage,fde_chan,5_route,5_1_global_route,flow/common/route.tcl))
$(eval $(call layout_stage,fde_chan,6_eco,5_route,flow/common/eco.tcl,constraints/fde_chan_shift.sdc))
$(eval $(call layout_stage,fde_chan,6_final,6_eco,flow/common/final.tcl))
$(eval $(call layout_gds,fde_chan))

# One session a corner; the slow session also writes the LEF and the
# netlist. CI writes the views from global placement, for the top's early
# sign-off.

$(CHAN_DIR)/abstract.stamp: FORCE $(CHAN_DIR)/$(CHAN_VIEW_STAGE).def $(FLOW_COMMON) \
    flow/fde_chan/setup.tcl flow/fde_chan/abstract.tcl constraints/fde_chan_func.sdc
	$(update_stamp)

$(CHAN_DIR)/fde_chan.lef $(CHAN_DIR)/fde_chan_SS.lib &: $(CHAN_DIR)/abstract.stamp
	$(CHAN_ENV) ABSTRACT_CORNER=ss ABSTRACT_STAGE=$(CHAN_VIEW_STAGE) \
	  $(PNR) -exit flow/fde_chan/abstract.tcl > $(CHAN_DIR)/abstract_ss.log 2>&1

$(CHAN_DIR)/fde_chan_TT.lib: $(CHAN_DIR)/abstract.stamp
	$(CHAN_ENV) ABSTRACT_CORNER=tt ABSTRACT_STAGE=$(CHAN_VIEW_STAGE) \
	  $(PNR) -exit flow/fde_chan/abstract.tcl > $(CHAN_DIR)/abstract_tt.log 2>&1

$(CHAN_DIR)/fde_chan_FF.lib: $(CHAN_DIR)/abstract.stamp
	$(CHAN_ENV) ABSTRACT_CORNER=ff ABSTRACT_STAGE=$(CHAN_VIEW_STAGE) \
	  $(PNR) -exit flow/fde_chan/abstract.tcl > $(CHAN_DIR)/abstract_ff.log 2>&1

CHAN_VIEWS := $(CHAN_DIR)/fde_chan.lef $(CHAN_DIR)/fde_chan_SS.lib \
              $(CHAN_DIR)/fde_chan_TT.lib $(CHAN_DIR)/fde_chan_FF.lib

place-chan: $(CHAN_DIR)/3_place.def
layout-chan: $(CHAN_DIR)/6_final.gds $(CHAN_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_ENV := BUILD_DIR=$(TOP_DIR) CHAN_BUILD_DIR=$(CHAN_DIR) SYNTH_NETLIST=$(TOP_DIR)/synth.v \
           SDC_FILE=constraints/fde_top_func.sdc
TOP_VIEWS := $(CHAN_DIR)/fde_chan_SS.lib $(CHAN_DIR)/fde_chan_FF.lib

$(TOP_DIR)/2_floorplan.stamp: FORCE $(TOP_DIR)/synth.v $(CHAN_DIR)/fde_chan.lef \
    $(CHAN_DIR)/fde_chan_SS.lib $(FLOW_COMMON) \
    flow/fde_top/setup.tcl flow/fde_top/floorplan.tcl flow/fde_top/pdn.tcl \
    flow/pins/lanes.pins flow/pins/llr.pins flow/pins/fde_top_west.pins flow/pins/fde_top_north.pins
	$(update_stamp)

$(TOP_DIR)/2_floorplan.def: $(TOP_DIR)/2_floorplan.stamp
	$(TOP_ENV) $(PNR) -exit flow/fde_top/floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(TOP_DIR)/2_floorplan.log | tail -n 30; exit 1; }

$(TOP_DIR)/3_1_global_place.stamp: FORCE $(TOP_DIR)/2_floorplan.def $(CHAN_DIR)/fde_chan_SS.lib \
    $(FLOW_COMMON) flow/fde_top/setup.tcl flow/fde_top/global_place.tcl constraints/fde_top_func.sdc \
    $(SCAN_STITCH) flow/common/clock_tree.tcl
	$(update_stamp)

$(TOP_DIR)/3_1_global_place.def: $(TOP_DIR)/3_1_global_place.stamp
	$(TOP_ENV) $(PNR) -exit flow/fde_top/global_place.tcl > $(TOP_DIR)/3_1_global_place.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(TOP_DIR)/3_1_global_place.log | tail -n 30; exit 1; }

$(TOP_DIR)/3_place.stamp: FORCE $(TOP_DIR)/3_1_global_place.def $(CHAN_DIR)/fde_chan_SS.lib $(FLOW_COMMON) \
    flow/fde_top/setup.tcl flow/fde_top/place.tcl constraints/fde_top_func.sdc
	$(update_stamp)

$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.stamp
	$(TOP_ENV) $(PNR) -exit flow/fde_top/place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
	  || { grep -h -B 20 "CHECK FAILED\|Error" $(TOP_DIR)/3_place.log | tail -n 30; exit 1; }

LAYOUT_ENV_fde_top := $(TOP_ENV)

$(eval $(call layout_stage,fde_top,4_cts,3_place,flow/fde_top/cts.tcl,$(TOP_VIEWS) $(SCAN_STITCH)))
$(eval $(call layout_stage,fde_top,5_1_global_route,4_cts,flow/common/global_route.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,fde_top,5_route,5_1_global_route,flow/common/route.tcl,$(TOP_VIEWS)))
$(eval $(call layout_stage,fde_top,6_eco,5_route,flow/common/eco.tcl,$(TOP_VIEWS) constraints/fde_top_shift.sdc))
$(eval $(call layout_stage,fde_top,6_final,6_eco,flow/common/final.tcl,$(TOP_VIEWS)))

$(eval $(call layout_gds,fde_top,$(CHAN_DIR)/6_final.gds,$(CHAN_DIR)/fde_chan.lef))

# The top's hand-off views, one session a corner as for the partition
$(TOP_DIR)/abstract.stamp: FORCE $(TOP_DIR)/6_final.def $(TOP_VIEWS) $(CHAN_DIR)/fde_chan_TT.lib \
    $(FLOW_COMMON) flow/fde_top/setup.tcl flow/fde_top/abstract.tcl constraints/fde_top_func.sdc
	$(update_stamp)

$(TOP_DIR)/fde_top.lef $(TOP_DIR)/fde_top_SS.lib &: $(TOP_DIR)/abstract.stamp
	$(TOP_ENV) ABSTRACT_CORNER=ss $(PNR) -exit flow/fde_top/abstract.tcl > $(TOP_DIR)/abstract_ss.log 2>&1

$(TOP_DIR)/fde_top_TT.lib: $(TOP_DIR)/abstract.stamp
	$(TOP_ENV) ABSTRACT_CORNER=tt $(PNR) -exit flow/fde_top/abstract.tcl > $(TOP_DIR)/abstract_tt.log 2>&1

$(TOP_DIR)/fde_top_FF.lib: $(TOP_DIR)/abstract.stamp
	$(TOP_ENV) ABSTRACT_CORNER=ff $(PNR) -exit flow/fde_top/abstract.tcl > $(TOP_DIR)/abstract_ff.log 2>&1

TOP_ABSTRACTS := $(TOP_DIR)/fde_top.lef $(TOP_DIR)/fde_top_SS.lib \
                 $(TOP_DIR)/fde_top_TT.lib $(TOP_DIR)/fde_top_FF.lib

place-top: $(TOP_DIR)/3_place.def
layout-top: $(TOP_DIR)/6_final.gds $(TOP_ABSTRACTS)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

floorplan-check: $(CHAN_DIR)/3_place.def $(TOP_DIR)/3_place.def
	LEVEL=fde_chan BUILD_DIR=$(CHAN_DIR) $(PNR) -exit scripts/check_floorplan.tcl
	LEVEL=fde_top BUILD_DIR=$(TOP_DIR) CHAN_BUILD_DIR=$(CHAN_DIR) $(PNR) -exit scripts/check_floorplan.tcl

doc/images/%_place.png: $(BUILD)/%/3_place.def flow/common/image.tcl
	DESIGN_NAME=$* IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) CHAN_BUILD_DIR=$(CHAN_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/image.tcl > $(BUILD)/$*/image.log 2>&1

# Spare cells highlighted on the placed view
doc/images/%_spares.png: $(BUILD)/%/3_place.def flow/common/image.tcl
	DESIGN_NAME=$* IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_SPARES=1 \
	  IMAGE_SPARES_PATTERN='spare_*' CHAN_BUILD_DIR=$(CHAN_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/common/image.tcl > $(BUILD)/$*/image_spares.log 2>&1

# Routed pictures show the metal, so each level gets its own scale to stay
# small.
ROUTE_RESOLUTION_fde_chan ?= 0.30
ROUTE_RESOLUTION_fde_top  ?= 0.55

doc/images/%_route.png: $(BUILD)/%/6_final.def flow/common/image.tcl
	DESIGN_NAME=$* IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(ROUTE_RESOLUTION_$*) IMAGE_ROUTED=1 \
	  CHAN_BUILD_DIR=$(CHAN_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/image.tcl \
	  > $(BUILD)/$*/image_route.log 2>&1

images: doc/images/fde_chan_place.png doc/images/fde_top_place.png \
        doc/images/fde_chan_spares.png doc/images/fde_top_spares.png
route-images: doc/images/fde_chan_route.png doc/images/fde_top_route.png

# Constraints and taps of each level on its placed DEF
PLACED_LEVELS := fde_chan fde_top

.PHONY: early-place $(addprefix early-place-,$(PLACED_LEVELS))
early-place: $(addprefix early-place-,$(PLACED_LEVELS))

$(addprefix early-place-,$(PLACED_LEVELS)): early-place-%: $(BUILD)/%/3_place.def
	signoff run signoff/$*.toml --early $< --out $(BUILD)/signoff/$*.early.place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI takes the partition through global placement and its checks, and proves
# the netlist of the last stage that it ran.
CHAN_LAST_STAGE ?= 3_place

.PHONY: equivalence-place-fde_chan ci-place

# The equivalence rule takes scan_out off a port list that is written with
# a space after each comma, so the header of the layout's netlist gets one.
equivalence-place-fde_chan: $(CHAN_DIR)/$(CHAN_LAST_STAGE).def
	sed -e '0,/);/s/,$$/, /' $(CHAN_DIR)/$(CHAN_LAST_STAGE).v > $(CHAN_DIR)/$(CHAN_LAST_STAGE).equiv.v
	$(MAKE) equivalence-fde_chan EQUIV_NETLIST_fde_chan=$(CHAN_DIR)/$(CHAN_LAST_STAGE).equiv.v

ci-place: CHAN_LAST_STAGE = 3_1_global_place
ci-place: $(CHAN_DIR)/3_1_global_place.def $(TOP_DIR)/synth.v
	LEVEL=fde_chan BUILD_DIR=$(CHAN_DIR) PLACE_STAGE=$(CHAN_LAST_STAGE) $(PNR) -exit scripts/check_floorplan.tcl
	$(MAKE) equivalence-place-fde_chan CHAN_LAST_STAGE=$(CHAN_LAST_STAGE)
	signoff run signoff/fde_chan.toml --early $(CHAN_DIR)/$(CHAN_LAST_STAGE).def --out $(BUILD)/signoff/fde_chan.early
	$(MAKE) $(CHAN_VIEWS) CHAN_VIEW_STAGE=$(CHAN_LAST_STAGE)
	signoff run signoff/fde_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff/fde_top.early
