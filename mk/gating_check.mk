# ----------------------------------------------------------------------------
# gating_check.mk : flops behind clock gates, and the listed exceptions
# ----------------------------------------------------------------------------

# Cell views that give the pin directions of a final netlist
CHAN_LEF     ?= $(BUILD)/fde_chan/fde_chan.lef
NETLIST_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CHAN_LEF)

GATING_STAGE            ?= 6_final
GATING_DIR              ?= $(BUILD)/checks/gating
GATING_NETLIST_fde_chan ?= $(BUILD)/fde_chan/$(GATING_STAGE).v
GATING_NETLIST_fde_top  ?= $(BUILD)/fde_top/$(GATING_STAGE).v
GATING_LIST_fde_chan    ?= flow/fde_chan/ungated.list
GATING_LIST_fde_top     ?= flow/fde_top/ungated.list

.PHONY: gating-check

# Both levels are checked, and the target fails if either failed.
gating-check:
	@failed=""; \
	for level in fde_chan fde_top; do \
	  case $$level in \
	    fde_chan) netlist=$(GATING_NETLIST_fde_chan); list=$(GATING_LIST_fde_chan);; \
	    fde_top)  netlist=$(GATING_NETLIST_fde_top);  list=$(GATING_LIST_fde_top);; \
	  esac; \
	  $(PYTHON) scripts/clock_gating/check_gating.py --level $$level --netlist $$netlist --list $$list \
	    $(addprefix --lef ,$(NETLIST_LEFS)) --report $(GATING_DIR)/$$level.json || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "gating check: failed at$$failed"; exit 1; fi
