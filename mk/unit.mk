# ----------------------------------------------------------------------------
# unit.mk : unit testbenches in both simulators
# ----------------------------------------------------------------------------

UNIT_BUILD := $(BUILD)/unit
UNIT_PASS  := UNIT PASS|: PASS|: 1 passed, 0 failed
UNIT_ARGS  := +verilator+error+limit+100

# ----------------------------------------------------------------------------
# Tests: name, top module, files, and one plusargs set per run (commas for
# spaces inside a run)
# ----------------------------------------------------------------------------

UNIT_TESTS :=

UNIT_TESTS += transform
transform_TOP   := tb_transform
transform_FILES := rtl/fde_pkg.sv $(sort $(wildcard rtl/chan/fft_*.sv)) \
                   tests/unit/transform/transform_bench.sv tests/unit/transform/tb_transform.sv
transform_RUNS  := +cases=tests/cases/transform

UNIT_TESTS += capture_fifo
capture_fifo_TOP   := capture_fifo_tb
capture_fifo_FILES := rtl/fde_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                      rtl/chan/lane_capture.sv rtl/chan/lane_clock_monitor.sv \
                      rtl/chan/capture_fifo_write.sv rtl/chan/capture_fifo_read.sv rtl/chan/capture_fifo.sv \
                      $(wildcard tb/cells/*.sv) tests/unit/infra/capture_fifo_tb.sv
capture_fifo_RUNS  := $(foreach seed,1 2 3 4,+seed=$(seed),+jitter_ps=100)
capture_fifo_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += capture_fifo_hazard
capture_fifo_hazard_TOP   := capture_fifo_hazard_tb
capture_fifo_hazard_FILES := $(filter-out tests/unit/infra/capture_fifo_tb.sv,$(capture_fifo_FILES)) \
                             tests/unit/infra/capture_fifo_hazard_tb.sv
capture_fifo_hazard_RUNS  := $(capture_fifo_RUNS)
capture_fifo_hazard_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += capture_fifo_reset_spread
capture_fifo_reset_spread_TOP   := capture_fifo_reset_spread_tb
capture_fifo_reset_spread_FILES := $(filter-out tests/unit/infra/capture_fifo_tb.sv,$(capture_fifo_FILES)) \
                                   tests/unit/infra/capture_fifo_reset_spread_tb.sv
capture_fifo_reset_spread_RUNS  := $(foreach seed,1 2 3,+seed=$(seed),+attempts=150,+jitter_ps=100)
capture_fifo_reset_spread_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += equalizer_ready
equalizer_ready_TOP   := equalizer_ready_tb
equalizer_ready_FILES := rtl/fde_pkg.sv rtl/common/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/chan/cmult.sv \
                         rtl/chan/cos_sin.sv rtl/chan/equalizer.sv tests/unit/chan/equalizer_ready_tb.sv
equalizer_ready_RUNS  := +run
equalizer_ready_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += reacquire
reacquire_TOP   := reacquire_tb
reacquire_FILES := rtl/fde_pkg.sv $(filter-out rtl/common/sram_%.sv,$(sort $(wildcard rtl/common/*.sv))) \
                   $(sort $(wildcard rtl/chan/*.sv)) $(wildcard tb/cells/*.sv) tests/unit/chan/reacquire_tb.sv
reacquire_RUNS  := +pause_edges=0 +pause_at=0,+pause_edges=6,+gap_min=33,+gap_max=43 \
                   +pause_at=0,+pause_edges=10,+gap_min=44,+gap_max=75
reacquire_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += ring
ring_TOP   := ring_tb
ring_FILES := rtl/fde_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv rtl/common/async_fifo.sv \
              rtl/common/ring_node.sv rtl/top/ring_bridge.sv $(wildcard tb/cells/*.sv) tests/unit/infra/ring_tb.sv
ring_RUNS  := $(foreach seed,1 2 3 4,+seed=$(seed),+jitter_ps=100)
ring_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += ring_reset_spread
ring_reset_spread_TOP   := ring_reset_spread_tb
ring_reset_spread_FILES := $(filter-out tests/unit/infra/ring_tb.sv,$(ring_FILES)) tests/unit/infra/ring_reset_spread_tb.sv
ring_reset_spread_RUNS  := $(foreach seed,1 2 3,+seed=$(seed),+attempts=500) \
                           $(foreach seed,1 2 3,+seed=$(seed),+attempts=500,+core_spread)
ring_reset_spread_EXTRA := --timescale 1ps/1fs

UNIT_TESTS += demapper
demapper_TOP   := demapper_tb
demapper_FILES := rtl/fde_pkg.sv rtl/chan/demapper.sv tests/unit/chan/demapper_tb.sv
demapper_RUNS  := +run

UNIT_TESTS += cos_sin
cos_sin_TOP   := cos_sin_tb
cos_sin_FILES := rtl/chan/cos_sin.sv tests/unit/chan/cos_sin_tb.sv
cos_sin_RUNS  := +run

UNIT_TESTS += pilot
pilot_TOP   := pilot_tb
pilot_FILES := rtl/fde_pkg.sv rtl/common/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/chan/pilot_phase.sv \
               tests/unit/chan/pilot_tb.sv
pilot_RUNS  := +run

UNIT_TESTS += estimator
estimator_TOP   := estimator_tb
estimator_FILES := rtl/fde_pkg.sv rtl/common/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
                   rtl/top/training_estimator.sv tests/unit/top/estimator_tb.sv
estimator_RUNS  := +run

UNIT_TESTS += estimator_turn
estimator_turn_TOP   := estimator_turn_tb
estimator_turn_FILES := $(estimator_FILES:tests/unit/top/estimator_tb.sv=tests/unit/top/estimator_turn_tb.sv)
estimator_turn_RUNS  := $(foreach case,silent edge cut order,+case=$(case))

UNIT_TESTS += phase_loop
phase_loop_TOP   := phase_loop_tb
phase_loop_FILES := rtl/fde_pkg.sv rtl/top/phase_loop.sv tests/unit/top/phase_loop_tb.sv
phase_loop_RUNS  := +run

UNIT_TESTS += coef_control
coef_control_TOP   := coef_control_tb
coef_control_FILES := rtl/fde_pkg.sv rtl/common/sram_coef.sv tb/models/fakeregfile_64x64.sv \
                      rtl/top/coef_control.sv tests/unit/top/coef_control_tb.sv
coef_control_RUNS  := +run

UNIT_TESTS += coef_swap
coef_swap_TOP   := coef_swap_tb
coef_swap_FILES := rtl/fde_pkg.sv rtl/common/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/common/sram_coef.sv \
                   tb/models/fakeregfile_64x64.sv rtl/top/training_estimator.sv rtl/top/coef_control.sv \
                   tests/unit/top/coef_swap_tb.sv
coef_swap_RUNS  := $(foreach case,m4 m5 m7,+case=$(case))

UNIT_TESTS += deskew
deskew_TOP   := deskew_tb
deskew_FILES := rtl/fde_pkg.sv rtl/common/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/common/sram_deskew.sv \
                tb/models/fakeregfile_128x64.sv rtl/top/deskew_writer.sv rtl/top/deskew_control.sv \
                rtl/top/remapper.sv tests/unit/top/deskew_tb.sv
deskew_RUNS  := $(foreach case,aligned pins skew change slip,+case=$(case))

UNIT_TESTS += llr_reset_spread
llr_reset_spread_TOP   := llr_reset_spread_tb
llr_reset_spread_FILES := rtl/fde_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_stage.sv rtl/common/reset_copy_stage.sv \
                          rtl/common/clock_gate.sv rtl/top/reset_control.sv rtl/top/remapper.sv $(wildcard tb/cells/*.sv) \
                          tests/unit/top/llr_reset_spread_tb.sv
llr_reset_spread_RUNS  := $(foreach seed,1 2 3,+seed=$(seed),+attempts=300)
llr_reset_spread_EXTRA := --timescale 1ps/1fs

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

comma := ,
space := $(empty) $(empty)

# Each run passes when the simulator exits 0 and the log holds a pass line.
define unit_rules
$(UNIT_BUILD)/$(1)/files.f: $$($(1)_FILES)
	@mkdir -p $$(@D)
	@printf '%s\n' $$^ > $$@

$(UNIT_BUILD)/$(1)/obj/sim: $(UNIT_BUILD)/$(1)/files.f
	$$(call verilate_build,$$<,$$($(1)_TOP),$$(@D),$$($(1)_EXTRA)) > $(UNIT_BUILD)/$(1)/verilate.log 2>&1 \
	  || { grep -m 20 %Error $(UNIT_BUILD)/$(1)/verilate.log; exit 1; }

.PHONY: unit-$(1) unit-$(1)-sim unit-$(1)-verilate
unit-$(1): unit-$(1)-sim unit-$(1)-verilate

unit-$(1)-sim: $(UNIT_BUILD)/$(1)/files.f
	@set -e; for run in $$($(1)_RUNS); do \
	  args=$$$$(echo $$$$run | tr ',' ' '); \
	  log=$(UNIT_BUILD)/$(1)/sim_$$$$(echo $$$$run | tr -c 'a-zA-Z0-9\n' '_').log; \
	  $$(call sim_run,$$<,$$($(1)_TOP),$$$$args) > $$$$log 2>&1 || { tail -n 20 $$$$log; exit 1; }; \
	  grep -qE '$(UNIT_PASS)' $$$$log || { tail -n 20 $$$$log; exit 1; }; \
	  echo "unit $(1) $$$$args: simulator pass"; \
	done

unit-$(1)-verilate: $(UNIT_BUILD)/$(1)/obj/sim
	@set -e; for run in $$($(1)_RUNS); do \
	  args=$$$$(echo $$$$run | tr ',' ' '); \
	  log=$(UNIT_BUILD)/$(1)/run_$$$$(echo $$$$run | tr -c 'a-zA-Z0-9\n' '_').log; \
	  $$< $$$$args $(UNIT_ARGS) > $$$$log 2>&1 || { tail -n 20 $$$$log; exit 1; }; \
	  grep -qE '$(UNIT_PASS)' $$$$log || { tail -n 20 $$$$log; exit 1; }; \
	  echo "unit $(1) $$$$args: two-state pass"; \
	done
endef

$(foreach test,$(UNIT_TESTS),$(eval $(call unit_rules,$(test))))

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_TESTS))
