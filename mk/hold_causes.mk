# ----------------------------------------------------------------------------
# hold_causes.mk : hold buffer chains by delayed pin and launch
# ----------------------------------------------------------------------------

HOLD_STAGE            ?= 6_final
HOLD_DIR              ?= $(BUILD)/checks/hold_causes
HOLD_NETLIST_fde_chan ?= $(BUILD)/fde_chan/$(HOLD_STAGE).v
HOLD_NETLIST_fde_top  ?= $(BUILD)/fde_top/$(HOLD_STAGE).v

.PHONY: hold-causes

hold-causes:
	@for level in fde_chan fde_top; do \
	  case $$level in \
	    fde_chan) netlist=$(HOLD_NETLIST_fde_chan);; \
	    fde_top)  netlist=$(HOLD_NETLIST_fde_top);; \
	  esac; \
	  $(PYTHON) scripts/hold_buffers/hold_causes.py --level $$level --netlist $$netlist \
	    $(addprefix --lef ,$(NETLIST_LEFS)) --report $(HOLD_DIR)/$$level.txt --json $(HOLD_DIR)/$$level.json \
	    || exit 1; \
	done
