# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of both levels
# ----------------------------------------------------------------------------

# Stage whose database gives the stitched netlist
SCAN_STAGE  ?= 3_place
SCAN_SEED   ?= 1
SCAN_DIR    := $(BUILD)/scan_shift
SCAN_TB     := scripts/scan_shift/scan_shift_tb.sv
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAMS  := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv

CHAINS_fde_chan := 2
CHAINS_fde_top  := 8

.PHONY: scan-shift scan-shift-fde_chan scan-shift-fde_top
scan-shift: scan-shift-fde_chan scan-shift-fde_top

$(SCAN_DIR)/cells.v: scripts/scan_shift/cell_models.tcl
	@mkdir -p $(@D)
	tclsh $< $(SCAN_MODELS) $@

# Netlist of the stitched layout, from the database saved with the DEF
$(SCAN_DIR)/%.v: $(BUILD)/%/$(SCAN_STAGE).def scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(<:.def=.odb) SCAN_NETLIST=$@ $(PNR) -exit scripts/scan_shift/write_netlist.tcl > $(SCAN_DIR)/$*_netlist.log 2>&1

# Lengths from the stitching reports, checked against the netlist's flops
$(SCAN_DIR)/fde_chan.args: $(SCAN_DIR)/fde_chan.v scripts/scan_shift/expected.tcl
	tclsh scripts/scan_shift/expected.tcl $< $(CHAN_DIR)/reports/scan_chains.rpt "" > $@

$(SCAN_DIR)/fde_top.args: $(SCAN_DIR)/fde_top.v $(SCAN_DIR)/fde_chan.v scripts/scan_shift/expected.tcl
	tclsh scripts/scan_shift/expected.tcl $< $(TOP_DIR)/reports/scan_chains.rpt \
	  $(CHAN_DIR)/reports/scan_chains.rpt > $@

SCAN_FILES_fde_chan := $(SCAN_DIR)/cells.v $(SCAN_DIR)/fde_chan.v
SCAN_FILES_fde_top  := $(SCAN_DIR)/cells.v $(SCAN_DIR)/fde_top.v $(SCAN_DIR)/fde_chan.v $(SCAN_SRAMS)

scan-shift-fde_chan scan-shift-fde_top: scan-shift-%: $(SCAN_DIR)/%.args $(SCAN_DIR)/cells.v $(SCAN_TB)
	set -o pipefail; $(SIM) -nospecify -D SCAN_DESIGN=$* -G CHAINS=$(CHAINS_$*) -f $< \
	  $(SCAN_FILES_$*) $(SCAN_TB) --top scan_shift_tb --seed $(SCAN_SEED) --threads $(THREADS) 2>&1 \
	  | tee $(SCAN_DIR)/$*.log
	tail -n 1 $(SCAN_DIR)/$*.log | grep -qx 'SCAN SHIFT PASS'
