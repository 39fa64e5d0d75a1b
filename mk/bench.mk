# ----------------------------------------------------------------------------
# bench.mk : top-level testbench runs and their cases
# ----------------------------------------------------------------------------

BENCH_BUILD := $(BUILD)/bench

# Runs, RTL and bench files come from design.json, as sign-off reads them
bench_json  = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); $(1)')
BENCH_RUNS  := $(call bench_json,print(" ".join(p.split()[0].split("=")[1] for p in d["bench"]["plusargs"])))
BENCH_ARGS   = $(call bench_json,print([p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"][0]))
BENCH_FILES := $(call bench_json,print(" ".join(d["files"] + d["bench"]["files"])))

.PHONY: cases bench bench-sim bench-misses bench-phases bench-deskew-phases bench-chan bench-chan-sim bench-chan-misses \
        bench-chan-phases bench-chan-residency
# The main generator writes every case before it reports a case over its
# criterion, so it runs last.
cases:
	$(PYTHON) model/partition_cases.py --out tests/cases
	$(PYTHON) model/rounding_case.py --out tests/cases
	$(PYTHON) model/loop_case.py --out tests/cases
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

# Runs that fail on the present RTL and stay listed as misses (none)
BENCH_MISSES :=

bench-misses: $(BENCH_BUILD)/obj/sim
	@$(foreach run,$(BENCH_MISSES),$< $(BENCH_MISS_$(run)) > $(BENCH_BUILD)/miss_$(run).log 2>&1; \
	  echo "bench $(run): $$(grep -v '^- ' $(BENCH_BUILD)/miss_$(run).log | tail -n 1)";)

# ----------------------------------------------------------------------------
# Runs at two more lane phases, outside sign-off
# ----------------------------------------------------------------------------

# The twelve runs of the sign-off list take about 24 of their 40 s, so the
# runs whose tests rest on the lane timing run again here, with every lane
# phase moved by each shift.
PHASE_RUNS   := core_reset lane_reset late_lane_clock
PHASE_SHIFTS := 100 200

bench-phases: $(BENCH_BUILD)/obj/sim
	@mkdir -p $(BENCH_BUILD)/phases
	@for run in $(PHASE_RUNS); do for shift in $(PHASE_SHIFTS); do echo $$run $$shift; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c '$< +test=$$0 +lane_phase_ps=$$1 +verilator+error+limit+100 \
	      > $(BENCH_BUILD)/phases/$$0_$$1.log 2>&1; true'
	@failed=0; for log in $(BENCH_BUILD)/phases/*.log; do \
	  result=$$(grep -v '^- ' $$log | tail -n 1); echo "$$(basename $$log .log): $$result"; \
	  test "$$result" = "BENCH PASS" || failed=$$((failed + 1)); done; \
	  grep -h 'restart seen\|lane reset round' $(BENCH_BUILD)/phases/*.log | sort | uniq -c; \
	  test $$failed -eq 0

# ----------------------------------------------------------------------------
# Partition testbench, the partition's own bench in designs/fde_chan.json
# ----------------------------------------------------------------------------

CHAN_BENCH_BUILD := $(BUILD)/bench_chan

chan_json       = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/fde_chan.json")); b = d["bench"]; $(1)')
CHAN_RUNS      := $(call chan_json,print(" ".join(p.split()[0].split("=")[1] for p in b["plusargs"])))
CHAN_ARGS       = $(call chan_json,print([p for p in b["plusargs"] if p.split()[0] == "+test=$(1)"][0]))
CHAN_FILES     := $(call chan_json,print(" ".join(d["files"] + b["files"])))

$(CHAN_BENCH_BUILD)/files.f: designs/fde_chan.json $(CHAN_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHAN_FILES) > $@

$(CHAN_BENCH_BUILD)/obj/sim: $(CHAN_BENCH_BUILD)/files.f
	$(call verilate_build,$<,fde_chan_tb,$(@D)) > $(CHAN_BENCH_BUILD)/verilate.log 2>&1 \
	  || { grep -m 20 %Error $(CHAN_BENCH_BUILD)/verilate.log; exit 1; }

bench-chan: $(addprefix bench-chan-,$(CHAN_RUNS))

$(addprefix bench-chan-,$(CHAN_RUNS)): bench-chan-%: $(CHAN_BENCH_BUILD)/obj/sim
	$< $(call CHAN_ARGS,$*) > $(CHAN_BENCH_BUILD)/run_$*.log 2>&1 || { tail -n 20 $(CHAN_BENCH_BUILD)/run_$*.log; exit 1; }
	@grep -v '^- ' $(CHAN_BENCH_BUILD)/run_$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(CHAN_BENCH_BUILD)/run_$*.log; exit 1; }
	@echo "bench-chan $*: pass"

bench-chan-sim: $(addprefix bench-chan-sim-,$(CHAN_RUNS))

$(addprefix bench-chan-sim-,$(CHAN_RUNS)): bench-chan-sim-%: $(CHAN_BENCH_BUILD)/files.f
	$(call sim_run,$<,fde_chan_tb,$(call CHAN_ARGS,$*)) > $(CHAN_BENCH_BUILD)/sim_$*.log 2>&1 \
	  || { tail -n 20 $(CHAN_BENCH_BUILD)/sim_$*.log; exit 1; }
	@tail -n 1 $(CHAN_BENCH_BUILD)/sim_$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(CHAN_BENCH_BUILD)/sim_$*.log; exit 1; }
	@echo "bench-chan-sim $*: pass"

# Runs that fail on the present RTL and stay listed as misses (none)
CHAN_MISSES :=

bench-chan-misses: $(CHAN_BENCH_BUILD)/obj/sim
	@$(foreach run,$(CHAN_MISSES),$< $(CHAN_MISS_$(run)) > $(CHAN_BENCH_BUILD)/miss_$(run).log 2>&1; \
	  echo "bench-chan $(run): $$(grep -v '^- ' $(CHAN_BENCH_BUILD)/miss_$(run).log | tail -n 1)";)

# ----------------------------------------------------------------------------
# Partition runs over every lane phase, outside sign-off
# ----------------------------------------------------------------------------

# The lane's edges repeat against the core clock every 313.7 ps, so the
# integer phases 0 to 313 ps cover every place of the edges that the bench
# can set. The frame sample takes only a third of its places in that span,
# so the residency has a target of its own below.
CHAN_PHASE_RUNS := lane_reset lane_core_reset reset_pulse
CHAN_PHASES     := $(shell seq 0 313)

bench-chan-phases: $(CHAN_BENCH_BUILD)/obj/sim
	@mkdir -p $(CHAN_BENCH_BUILD)/phases
	@for run in $(CHAN_PHASE_RUNS); do for phase in $(CHAN_PHASES); do echo $$run $$phase; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c '$< +test=$$0 +lane_phase_ps=$$1 +verilator+error+limit+100 \
	      > $(CHAN_BENCH_BUILD)/phases/$$0_$$1.log 2>&1; true'
	@failed=$$(grep -L -x 'BENCH PASS' $(CHAN_BENCH_BUILD)/phases/*.log | wc -l); \
	  echo "bench-chan-phases: $$(ls $(CHAN_BENCH_BUILD)/phases/*.log | wc -l) runs, $$failed failed"; \
	  grep -h 'coef_clear falls' $(CHAN_BENCH_BUILD)/phases/*.log | awk '{print $$5}' | sort -n | uniq -c \
	    | awk '{printf "coef_clear falls %s cycles after the reset ends: %s times\n", $$2, $$1}'; \
	  grep -h 'STATUS bit 0 [01] read' $(CHAN_BENCH_BUILD)/phases/*.log | awk '{print $$NF, $$6, $$8}' | sort | uniq -c \
	    | awk '{printf "STATUS bit 0 %s, read %s cycles into the reset, %s: %s times\n", $$2, $$4, $$3 == 1 ? "reads 1" : "reads 0", $$1}'; \
	  grep -h 'FIFO residency from' $(CHAN_BENCH_BUILD)/phases/*.log \
	    | awk 'NR == 1 || $$4 < low {low = $$4} NR == 1 || $$10 > high {high = $$10} \
	        END {printf "FIFO residency from %s ns (last new sample) to %s ns (frame sample)\n", low, high}'; \
	  test $$failed -eq 0

# ----------------------------------------------------------------------------
# Partition FIFO residency over every lane phase, outside sign-off
# ----------------------------------------------------------------------------

# The frame sample's place against the core clock repeats every core period
# (941 ps) on each kind of edge, so the stream runs at every integer phase
# of one period with the frame sample on rising and on falling edges.
RESIDENCY_EDGES  := rising falling
RESIDENCY_PHASES := $(shell seq 0 940)

bench-chan-residency: $(CHAN_BENCH_BUILD)/obj/sim
	@rm -rf $(CHAN_BENCH_BUILD)/residency
	@mkdir -p $(CHAN_BENCH_BUILD)/residency
	@for edge in $(RESIDENCY_EDGES); do for phase in $(RESIDENCY_PHASES); do echo $$edge $$phase; done; done \
	  | xargs -P $(THREADS) -n 2 sh -c '$< +test=stream +residency +frame_edge=$$0 +lane_phase_ps=$$1 \
	      +verilator+error+limit+100 > $(CHAN_BENCH_BUILD)/residency/$$0_$$1.log 2>&1; true'
	@failed=$$(grep -L -x 'BENCH PASS' $(CHAN_BENCH_BUILD)/residency/*.log | wc -l); \
	  echo "bench-chan-residency: $$(ls $(CHAN_BENCH_BUILD)/residency/*.log | wc -l) runs, $$failed failed"; \
	  for log in $(CHAN_BENCH_BUILD)/residency/*.log; do \
	    echo "$$(basename $$log .log | tr _ ' ') $$(grep -h 'FIFO residency from' $$log | awk '{print $$4, $$10}')"; done \
	    | awk 'NF == 4 && (n == 0 || $$3 < low) {low = $$3; low_at = $$1 " " $$2} \
	           NF == 4 && (n == 0 || $$4 > high) {high = $$4; high_at = $$1 " " $$2} \
	           NF == 4 && (n == 0 || $$4 < frame_low) {frame_low = $$4; frame_low_at = $$1 " " $$2} \
	           NF == 4 {n++} \
	           END {printf "last new sample: shortest %s ns (%s ps)\n", low, low_at; \
	                printf "frame sample: shortest %s ns (%s ps), longest %s ns (%s ps)\n", frame_low, frame_low_at, high, high_at; \
	                printf "residency figures read from %d runs\n", n}'; \
	  test $$failed -eq 0

# ----------------------------------------------------------------------------
# Deskew at 256 symbols at the residency's extreme phases, outside sign-off
# ----------------------------------------------------------------------------

# Lane 0 leads with its frame sample on falling edges and lane 7 lags by
# exactly 256 symbols on rising ones (+pin_worst). The first run puts lane
# 0's frame sample where the partition's frame-sample residency is shortest
# (940.6 ps after a core_clk rising edge), the second puts lane 7's where it
# is longest (628.1 ps after one). A case is given as name, plusarg, lane,
# edge and place, and the run must print that place for that lane.
DESKEW_PHASE_CASES := shortest:+lead_phase_ns=0.470:0:falling:940.6 longest:+lag_phase_ns=2.039901:7:rising:628.1

bench-deskew-phases: $(BENCH_BUILD)/obj/sim
	@mkdir -p $(BENCH_BUILD)/deskew_phases
	@echo $(DESKEW_PHASE_CASES) | tr ' ' '\n' | cut -d: -f1,2 | tr ':' ' ' \
	  | xargs -P $(THREADS) -n 2 sh -c '$< +test=skew_256 +pin_worst $$1 +verilator+error+limit+100 \
	      > $(BENCH_BUILD)/deskew_phases/$$0.log 2>&1; true'
	@failed=0; for case in $(DESKEW_PHASE_CASES); do \
	  name=$${case%%:*}; lane=$$(echo $$case | cut -d: -f3); edge=$$(echo $$case | cut -d: -f4); \
	  place=$$(echo $$case | cut -d: -f5); log=$(BENCH_BUILD)/deskew_phases/$$name.log; \
	  result=$$(grep -v '^- ' $$log | tail -n 1); echo "skew 256, $$name frame-sample residency: $$result"; \
	  grep -h '^lane [07]:' $$log; \
	  grep -q "^lane $$lane: .* on $$edge edges of rx_fclk, $$place ps after" $$log \
	    || { echo "$$name: lane $$lane's frame sample is not on $$edge edges $$place ps after core_clk"; failed=$$((failed + 1)); }; \
	  test "$$result" = "BENCH PASS" || failed=$$((failed + 1)); done; \
	  test $$failed -eq 0
