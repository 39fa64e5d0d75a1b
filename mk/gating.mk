# ----------------------------------------------------------------------------
# gating.mk : load share of every clock gate in the workload runs
# ----------------------------------------------------------------------------

GATING_BUILD := $(BUILD)/gating
GATE_PROBE   := tests/gating/gate_probe.sv

# The workload runs are the sign-off power runs: the partition's [power]
# run and the first run of the top's bench.
GATING_ARGS_fde_chan := $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/fde_chan.toml", "rb"))["power"]["workload"])')
GATING_ARGS_fde_top  := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])')

GATING_JSON_fde_chan := designs/fde_chan.json
GATING_JSON_fde_top  := design.json

.PHONY: gating-shares
gating-shares: $(GATING_BUILD)/shares_fde_chan.txt $(GATING_BUILD)/shares_fde_top.txt

$(GATING_BUILD)/%/files.f: $(GATE_PROBE) design.json designs/fde_chan.json $(RTL_SOURCES)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"] + [sys.argv[2]]))' \
	  $(GATING_JSON_$*) $(GATE_PROBE) > $@

$(GATING_BUILD)/%/obj/sim: $(GATING_BUILD)/%/files.f
	$(call verilate_build,$<,$(shell $(PYTHON) -c 'import json; print(json.load(open("$(GATING_JSON_$*)"))["bench"]["top"])'),$(@D)) \
	  > $(GATING_BUILD)/$*/verilate.log 2>&1 || { grep -m 20 %Error $(GATING_BUILD)/$*/verilate.log; exit 1; }

# One line a gate: path, cycles with the enable high, cycles of its clock
# and their share. The run must pass, or its counts are not taken.
$(GATING_BUILD)/shares_%.txt: $(GATING_BUILD)/%/obj/sim
	$< $(GATING_ARGS_$*) > $(GATING_BUILD)/$*/run.log 2>&1 || { tail -n 20 $(GATING_BUILD)/$*/run.log; exit 1; }
	@grep -qx 'BENCH PASS' $(GATING_BUILD)/$*/run.log || { tail -n 20 $(GATING_BUILD)/$*/run.log; exit 1; }
	@echo "# $* $(GATING_ARGS_$*)" > $@.new
	@grep '^GATE ' $(GATING_BUILD)/$*/run.log | sed -e 's/\.u_probe / /' -e 's/^GATE [^.]*\.dut\./GATE /' \
	  | awk '{printf "%-64s %10d %10d %6.1f%%\n", $$2, $$3, $$4, $$4 ? 100.0 * $$3 / $$4 : 0}' | sort >> $@.new
	@mv $@.new $@
	@cat $@
