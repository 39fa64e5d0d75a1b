# ----------------------------------------------------------------------------
# patch.mk : reports of the top's metal patch
# ----------------------------------------------------------------------------

ifneq ($(LAYOUT_BASE),)

PATCH_REPORTS := $(TOP_DIR)/reports/metal_patch.rpt $(TOP_DIR)/reports/patched_paths.rpt

.PHONY: patch-reports
patch-reports: $(PATCH_REPORTS)

# Cells, nets and wires against the base. The boxes of the rerouted wires
# serve the DRC draws.
$(TOP_DIR)/reports/metal_patch.rpt: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_base.def scripts/metal_patch/patch_report.py \
    flow/fde_top/metal_patch.map
	$(PYTHON) scripts/metal_patch/patch_report.py --base $(TOP_DIR)/6_base.def --patched $(TOP_DIR)/6_final.def \
	  --map flow/fde_top/metal_patch.map --out $@ --boxes $(TOP_DIR)/reports/metal_patch_boxes.tsv > /dev/null

# Slack at the patched registers in the base and the patched layout, one
# session a layout, corner and mode, from each layout's own extraction
PATCH_CASES := $(foreach layout,base final,$(foreach corner,ss tt ff,$(foreach mode,func shift,$(layout):$(corner):$(mode))))

$(TOP_DIR)/reports/patched_paths.rpt: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_base.def scripts/metal_patch/patched_paths.tcl \
    constraints/fde_top_func.sdc constraints/fde_top_shift.sdc $(TOP_VIEWS) $(CHAN_DIR)/fde_chan_TT.lib
	@mkdir -p $(TOP_DIR)/reports/patched_paths
	@rm -f $(TOP_DIR)/reports/patched_paths/*.txt
	@echo $(PATCH_CASES) | tr ' ' '\n' | xargs -P $(THREADS) -I{} sh -c 'case={}; \
	  layout=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; mode=$${rest#*:}; \
	  env LEVEL=fde_top BUILD_DIR=$(TOP_DIR) CHAN_BUILD_DIR=$(CHAN_DIR) CORNER=$$corner MODE=$$mode LABEL=$$layout \
	    LAYOUT_ODB=$(TOP_DIR)/6_$$layout.odb LAYOUT_SPEF=$(TOP_DIR)/6_$$layout.spef \
	    OUT_FILE=$(TOP_DIR)/reports/patched_paths/$$layout.$$corner.$$mode.txt \
	    PATCH_REGISTERS="u_ring_node.ring_out_data*" PATCH_CELLS="$(PATCH_CELLS)" PATCH_REPORT=1 \
	    $(PNR) -threads 1 -exit scripts/metal_patch/patched_paths.tcl \
	    > $(TOP_DIR)/reports/patched_paths/$$layout.$$corner.$$mode.log 2>&1 \
	    || { tail -n 5 $(TOP_DIR)/reports/patched_paths/$$layout.$$corner.$$mode.log; exit 255; }'
	@{ printf "%-8s %-4s %-6s %10s %10s %14s %14s\n" layout corner mode setup_ps hold_ps patch_setup_ps patch_hold_ps; \
	   for case in $(PATCH_CASES); do cat $(TOP_DIR)/reports/patched_paths/$$(echo $$case | tr : .).txt || exit 1; done; } > $@
	@cat $@

# The patch's wires alone over its corner of the top, with cell names
PATCH_IMAGE_AREA ?= 126 248 178 280

doc/images/fde_top_patch.png: $(TOP_DIR)/6_final.def $(TOP_DIR)/reports/metal_patch.rpt flow/common/image.tcl
	DESIGN_NAME=fde_top IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.025 IMAGE_ROUTED=1 \
	  IMAGE_AREA="$(PATCH_IMAGE_AREA)" IMAGE_NETS_FILE=$(TOP_DIR)/reports/metal_patch_boxes.tsv \
	  CHAN_BUILD_DIR=$(CHAN_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/image.tcl \
	  > $(TOP_DIR)/image_patch.log 2>&1

# The cells that the map names as spares
PATCH_CELLS = $(shell awk '!/^\#/ && NF == 5 && $$2 ~ /^spare_/ {print $$2}' flow/fde_top/metal_patch.map | sort -u | tr '\n' ' ')

endif
