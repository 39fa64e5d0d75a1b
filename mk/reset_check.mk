# ----------------------------------------------------------------------------
# reset_check.mk : four-state start-up check of the top
# ----------------------------------------------------------------------------

RESET_CHECK_DIR := $(BUILD)/reset_check
RESET_CHECK_TB  := scripts/reset_check/reset_check_tb.sv
RESET_CHECK_SIM := $(wildcard tb/cells/*.sv tb/models/*.sv)

# The design files are those of synthesis, with the kit-cell and SRAM
# models of the testbench. Registers and memories are left unknown at start.
.PHONY: reset-check
reset-check: design.json $(RESET_CHECK_TB) $(RESET_CHECK_SIM)
	@mkdir -p $(RESET_CHECK_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))' \
	  design.json $(RESET_CHECK_SIM) $(RESET_CHECK_TB) > $(RESET_CHECK_DIR)/files.f
	set -o pipefail; $(SIM) -f $(RESET_CHECK_DIR)/files.f --top reset_check_tb --threads $(THREADS) 2>&1 \
	  | tee $(RESET_CHECK_DIR)/sim.log
	tail -n 1 $(RESET_CHECK_DIR)/sim.log | grep -qx 'RESET CHECK PASS'
