# ----------------------------------------------------------------------------
# bench.mk : top-level testbench runs and their cases
# ----------------------------------------------------------------------------

BENCH_BUILD := $(BUILD)/bench

# Runs, RTL and bench files come from design.json, as sign-off reads them
bench_json  = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); $(1)')
BENCH_RUNS  := $(call bench_json,print(" ".join(p.split()[0].split("=")[1] for p in d["bench"]["plusargs"])))
BENCH_ARGS   = $(call bench_json,print([p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"][0]))
BENCH_FILES := $(call bench_json,print(" ".join(d["files"] + d["bench"]["files"])))

.PHONY: cases bench bench-sim
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

$(BENCH_BUILD)/files.f: design.json $(BENCH_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_BUILD)/obj/sim: $(BENCH_BUILD)/files.f
	$(call verilate_build,$<,fde_top_tb,$(@D)) > $(BENCH_BUILD)/verilate.log 2>&1 \
	  || { grep -m 20 %Error $(BENCH_BUILD)/verilate.log; exit 1; }

# ----------------------------------------------------------------------------
# Two-state runs, as sign-off runs them
# ----------------------------------------------------------------------------

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/obj/sim
	$< $(call BENCH_ARGS,$*) > $(BENCH_BUILD)/run_$*.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/run_$*.log; exit 1; }
	@grep -v '^- ' $(BENCH_BUILD)/run_$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(BENCH_BUILD)/run_$*.log; exit 1; }
	@grep -h '^FIGURE' $(BENCH_BUILD)/run_$*.log || true
	@echo "bench $*: pass"

# ----------------------------------------------------------------------------
# Four-state runs in the simulator
# ----------------------------------------------------------------------------

bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))

$(addprefix bench-sim-,$(BENCH_RUNS)): bench-sim-%: $(BENCH_BUILD)/files.f
	$(call sim_run,$<,fde_top_tb,$(call BENCH_ARGS,$*)) > $(BENCH_BUILD)/sim_$*.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/sim_$*.log; exit 1; }
	@tail -n 1 $(BENCH_BUILD)/sim_$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(BENCH_BUILD)/sim_$*.log; exit 1; }
	@echo "bench-sim $*: pass"
