# ----------------------------------------------------------------------------
# tools.mk : commands of the team's tools
# ----------------------------------------------------------------------------

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy sim
VERILATE ?= poppy verilate
EQUIV    ?= eqcheck

# One version line a tool, as each prints it, for the hand-off manifest
TOOL_VERSIONS ?= $(SYNTH) --version; $(PNR) --version; poppy --version; $(EQUIV) --version

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The synthesis script reads the kit's path from the environment, so the
# default is exported too.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS   := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
               $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SRAM_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4
RTL_SOURCES   := $(wildcard rtl/*.sv rtl/*/*.sv)

DESIGN_JSON_fde_chan := designs/fde_chan.json
DESIGN_JSON_fde_top  := design.json

build/fde_chan/synth.v: designs/fde_chan.json
build/fde_top/synth.v: design.json

# The netlist, its cell reports and the stages that guide equivalence
build/%/synth.v: tools/synth.tcl constraints/%_func.sdc $(RTL_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(DESIGN_JSON_$*) > $(@D)/rtl.f
	$(SYNTH) tools/synth.tcl $* $(@D)/rtl.f constraints/$*_func.sdc $(@D) $(SYNTH_THREADS) stages \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow is proved against the RTL. The layout's
# netlist can be named here in place of the synthesized one.
EQUIV_NETLIST_fde_chan ?= build/fde_chan/synth.v
EQUIV_NETLIST_fde_top  ?= build/fde_top/synth.v

EQUIV_CLOCKS_fde_chan := core_clk rx_fclk scan_clk
EQUIV_CLOCKS_fde_top  := core_clk ring_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_fclk_$(lane))
EQUIV_BOXES_fde_top   := --blackbox fde_chan

comma      := ,
equiv_list  = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))

.PHONY: equivalence equivalence-fde_chan equivalence-fde_top
equivalence: equivalence-fde_chan equivalence-fde_top

# eqcheck refuses paths through links and inputs beside the job, so the job
# runs in the real folder with its inputs in in/. Scan outputs are taken off
# both designs, since the chains are stitched after synthesis.
equivalence-fde_chan equivalence-fde_top: equivalence-%: build/%/synth.v tools/equiv.yaml
	rm -rf build/$*/equiv
	mkdir -p build/$*/equiv/in
	$(SYNTH) ref --top $* $(EQUIV_BOXES_$*) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  -o build/$*/equiv/in/ref.v --findings build/$*/equiv/in/ref.found $$(cat build/$*/rtl.f) \
	  > build/$*/equiv/ref.log 2>&1 || { tail -n 20 build/$*/equiv/ref.log; exit 1; }
	sed -e '0,/);/{s/, scan_out)/)/;s/scan_out, //}' -e 's/^\( *\)output \(\[[0-9]*:0\] \)scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_NETLIST_$*) > build/$*/equiv/in/net.v
	cp -r build/$*/stages build/$*/equiv/in/stages
	sed -e "s|'TOP'|'$*'|" -e "s|\[LIBS\]|[$(call equiv_list,$(SS_LIBS) $(SRAM_LIBS))]|" \
	  -e "s|\[CLOCKS\]|[$(call equiv_list,$(EQUIV_CLOCKS_$*))]|" tools/equiv.yaml > build/$*/equiv/job.yaml
	cd $$(realpath build/$*/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@grep -h "Verdict" build/$*/equiv/run.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call sim_run,FILE_LIST,TOP,PLUSARGS): one four-state run
sim_run = $(SIM) -f $(1) --top $(2) --threads $(THREADS) $(3)

# $(call verilate_build,FILE_LIST,TOP,DIR,EXTRA): two-state build of DIR/sim,
# with the options that sign-off's bench build uses
verilate_build = $(VERILATE) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
                   $(4) --top-module $(2) -Mdir $(3) -o sim -f $(1)
