// ----------------------------------------------------------------------------
// fde_top_tb.sv : self-checking testbench of the top level
// ----------------------------------------------------------------------------

module fde_top_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import fde_pkg::N;

  // Frame sizes from the transform length
  localparam int LANES            = 8;
  localparam int LOG2N            = $clog2(N);
  localparam int NEW              = 3 * N / 4;
  localparam int BLOCKS_PER_FRAME = 1024 / N;
  localparam int FRAME            = BLOCKS_PER_FRAME * NEW;
  localparam int FRAME_CYCLES     = BLOCKS_PER_FRAME * N;
  localparam int MAX_PRINTED      = 20;

  // Partition timing, in cycles from the coef_first of a partition's block 0
  // to llr_block_start when that partition is the lagging member. It adds
  // the transform latency, the path through the equalizer, the frame
  // position of llr_first at the inverse output and the deskew.
  localparam int TRANSFORM_LATENCY = N + LOG2N + 3 * ((LOG2N - 1) / 2) + 1;
  localparam int START_LEAD        = 6 + TRANSFORM_LATENCY + 6 + 3 * N / 8 + 13;

  localparam logic [3:0] TOP = 4'd0;

  localparam logic [7:0] LANE_CTRL    = 8'h00;
  localparam logic [7:0] MOD          = 8'h01;
  localparam logic [7:0] NOISE        = 8'h02;
  localparam logic [7:0] CHAN_STATUS  = 8'h03;
  localparam logic [7:0] MOD_ACTIVE   = 8'h04;
  localparam logic [7:0] NOISE_ACTIVE = 8'h05;

  localparam logic [7:0] COMMIT       = 8'h00;
  localparam logic [7:0] CHMAP        = 8'h01;
  localparam logic [7:0] LOOP         = 8'h04;
  localparam logic [7:0] LOOP_CTRL    = 8'h05;
  localparam logic [7:0] EST_NOISE    = 8'h08;
  localparam logic [7:0] TOP_STATUS   = 8'h10;
  localparam logic [7:0] READY        = 8'h11;
  localparam logic [7:0] CLEAR        = 8'h12;
  localparam logic [7:0] REVISION     = 8'h13;

  // Release 1.1, major number in bits 7:4 and minor in 3:0
  localparam logic [7:0] RELEASE_NUMBER = 8'h11;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  // Every variable that a clocked process reads carries its value from the
  // declaration, because a gate-level run starts the bench's other variables
  // at random and time-zero processes may run in any order.
  real  core_period_ns = 0.941176;
  logic core_clk       = 1'b0;
  logic ring_clk       = 1'b0;
  logic scan_clk       = 1'b0;
  logic core_rst_n     = 1'b0;
  logic ring_rst_n     = 1'b0;
  logic test_mode      = 1'b0;
  bit   core_running   = 1'b1;
  bit   ring_running   = 1'b1;
  bit   scan_running   = 1'b1;

  // A stopped clock finishes its high phase and stays low
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core clock period %0.6f ns", core_period_ns);
    forever begin
      #(core_period_ns / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #10.0;
      if (ring_running || ring_clk)
        ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      if (scan_running || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic [LANES-1:0] rx_fclk;
  logic [19:0]      rx_data  [LANES];
  logic [LANES-1:0] rx_frame;
  logic [7:0]       ring_in_data;
  logic             ring_in_valid;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic [191:0]     llr_data;
  logic [7:0]       llr_valid;
  logic             llr_block_start;
  logic [7:0]       scan_out;

  fde_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rx_fclk_0       (rx_fclk[0]),
    .rx_data_0       (rx_data[0]),
    .rx_frame_0      (rx_frame[0]),
    .rx_fclk_1       (rx_fclk[1]),
    .rx_data_1       (rx_data[1]),
    .rx_frame_1      (rx_frame[1]),
    .rx_fclk_2       (rx_fclk[2]),
    .rx_data_2       (rx_data[2]),
    .rx_frame_2      (rx_frame[2]),
    .rx_fclk_3       (rx_fclk[3]),
    .rx_data_3       (rx_data[3]),
    .rx_frame_3      (rx_frame[3]),
    .rx_fclk_4       (rx_fclk[4]),
    .rx_data_4       (rx_data[4]),
    .rx_frame_4      (rx_frame[4]),
    .rx_fclk_5       (rx_fclk[5]),
    .rx_data_5       (rx_data[5]),
    .rx_frame_5      (rx_frame[5]),
    .rx_fclk_6       (rx_fclk[6]),
    .rx_data_6       (rx_data[6]),
    .rx_frame_6      (rx_frame[6]),
    .rx_fclk_7       (rx_fclk[7]),
    .rx_data_7       (rx_data[7]),
    .rx_frame_7      (rx_frame[7]),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------------

  string       case_directory;
  logic [31:0] case_settings [32];
  logic [31:0] lane_words    [LANES * FRAME];
  int          case_kind;
  int          case_fraction;
  longint      phase_step;

  task automatic load_case(input string name);
    case_directory = {"tests/cases/", name};
    $readmemh({case_directory, "/case.hex"}, case_settings);
    $readmemh({case_directory, "/lanes.hex"}, lane_words);
    case_kind     = case_settings[0];
    case_fraction = case_settings[18];
    phase_step    = longint'(case_settings[19]);
    for (int lane = 0; lane < LANES; lane++)
      u_check.case_noise[lane] = case_settings[1 + lane];
    if (case_kind == 0)
      u_check.load_symbols(case_directory);
    if (case_settings[20] != 0)
      u_check.load_other(case_directory);
    if (name == "static" || name == "rounding")
      u_check.self_check(case_directory, case_settings[17]);
    u_check.load_bits(case_directory);
    $display("case %s: kind %0d, fraction bits %0d, phase step %0d", name, case_kind, case_fraction,
             phase_step);
  endtask

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  logic             lane_running [LANES] = '{default: 1'b1};
  logic             lane_framed  [LANES] = '{default: 1'b1};
  logic             traffic      [LANES] = '{default: 1'b0};
  int               traffic_from [LANES] = '{default: 0};
  real              lane_phase   [LANES] = '{0.0, 0.15, 0.3, 0.45, 0.6, 0.75, 0.9, 1.05};
  real              lane_rate    [LANES] = '{default: 1.0};
  int               lane_skew    [LANES] = '{default: 0};
  int               lane_index   [LANES];
  logic [19:0]      lane_sample  [LANES];
  logic             lane_frame   [LANES];
  real              last_fall_ns [LANES] = '{default: 0.0};
  real              phase_shift_ns        = 0.0;
  real              lane_at_pins  [LANES];
  real              frame_offset_ns [LANES] = '{default: -1.0};
  bit               frame_rising    [LANES] = '{default: 1'b0};
  real              core_rise_ns          = 0.0;
  int               stop_position [LANES] = '{default: -1};
  int               stop_delay    [LANES] = '{default: 0};
  int               stop_missing  [LANES] = '{default: 0};
  bit               stop_done     [LANES] = '{default: 1'b0};
  real              stop_margin   [LANES] = '{default: 0.0};

  function automatic int frame_position(input int lane, input int index);
    int at;
    at = (index - lane_skew[lane]) % FRAME;
    return at < 0 ? at + FRAME : at;
  endfunction

  function automatic int convert(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 511)
      rounded = 511;
    if (rounded < -512)
      rounded = -512;
    return rounded;
  endfunction

  // Converter word of a lane, with the common frequency offset applied here
  function automatic logic [19:0] lane_word(input int lane, input int index);
    logic [31:0] word;
    real         scale;
    real         angle;
    real         in_phase;
    real         quadrature;
    int          i_part;
    int          q_part;
    if (!traffic[lane] || index < traffic_from[lane])
      return 20'h0;
    word = lane_words[lane * FRAME + frame_position(lane, index)];
    if (case_fraction == 0 && phase_step == 0)
      return word[19:0];
    scale      = 1.0 / real'(1 << case_fraction);
    in_phase   = real'($signed(word[15:0])) * scale;
    quadrature = real'($signed(word[31:16])) * scale;
    angle      = 2.0 * 3.14159265358979323846 * real'((phase_step * longint'(index)) & 64'hFFFF_FFFF)
                 / 4294967296.0;
    i_part = convert(in_phase * $cos(angle) - quadrature * $sin(angle));
    q_part = convert(in_phase * $sin(angle) + quadrature * $cos(angle));
    return {q_part[9:0], i_part[9:0]};
  endfunction

  // The stopped block's last read comes at least the FIFO's shortest
  // residency after the capture edge of its last new sample. The word of the
  // first missing sample is written at the first rising edge after the
  // restart, and the core sees it within two cycles. The result is the time
  // between the two, in core cycles, and must be positive for the read side
  // to meet the late samples inside the block. The bound is the low end of
  // the specification's FIFO latency, which the partition testbench holds
  // over every lane phase.
  localparam real RESIDENCY_MIN_NS = 14.43;

  function automatic real restart_margin(input int lane);
    real sample_ns;
    real last_read_ns;
    real seen_ns;
    int  edge_at;
    int  block_end;
    sample_ns    = core_period_ns * 4.0 / 3.0;
    edge_at      = frame_position(lane, lane_index[lane]);
    block_end    = (stop_missing[lane] / NEW) * NEW + NEW - 1;
    last_read_ns = last_fall_ns[lane] + real'(block_end - edge_at + 1) * sample_ns + RESIDENCY_MIN_NS;
    seen_ns      = last_fall_ns[lane] + real'(1 + stop_delay[lane]) * sample_ns + 2.0 * core_period_ns;
    return (last_read_ns - seen_ns) / core_period_ns;
  endfunction

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    always_comb lane_at_pins[lane] = lane_phase[lane] + phase_shift_ns;
    always_comb lane_sample[lane] = lane_word(lane, lane_index[lane]);
    always_comb lane_frame[lane]  = traffic[lane] && lane_framed[lane] && lane_index[lane] >= traffic_from[lane]
                                    && frame_position(lane, lane_index[lane]) == 0;

    always @(negedge rx_fclk[lane])
      last_fall_ns[lane] = $realtime;

    always @(rx_fclk[lane])
      if (rx_frame[lane] === 1'b1) begin
        frame_offset_ns[lane] = $realtime - core_rise_ns;
        frame_rising[lane]    = rx_fclk[lane];
      end

    // Short stop at a frame position, for a run that asks for one. The lane
    // stops after its next falling edge. The sample of that edge and the pair
    // before it are written only at later rising edges, so the first missing
    // sample is three before the edge count.
    initial begin
      forever begin
        wait (stop_position[lane] >= 0);
        wait_lane_position(lane, stop_position[lane]);
        stop_lane_clock(lane);
        stop_missing[lane]       = frame_position(lane, lane_index[lane]) - 3;
        stop_margin[lane]        = restart_margin(lane);
        u_check.skip[lane]       = 1'b1;
        u_check.tail_from[lane]  = stop_missing[lane] + 6;
        u_check.tail_to[lane]    = (stop_missing[lane] / NEW) * NEW + NEW - 1 - N / 8;
        u_check.tail_seen[lane]  = 0;
        u_check.tail_armed[lane] = 1'b1;
        restart_lane_clock(lane, stop_delay[lane], $realtime);
        stop_position[lane] = -1;
        stop_done[lane]     = 1'b1;
      end
    end

    lane_source u_lane (
      .core_period_ns (core_period_ns),
      .rate           (lane_rate[lane]),
      .running        (lane_running[lane]),
      .phase_ns       (lane_at_pins[lane]),
      .sample         (lane_sample[lane]),
      .frame          (lane_frame[lane]),
      .index          (lane_index[lane]),
      .rx_fclk        (rx_fclk[lane]),
      .rx_data        (rx_data[lane]),
      .rx_frame       (rx_frame[lane])
    );
  end

  // ----------------------------------------------------------------------------
  // Ring and LLR checks
  // ----------------------------------------------------------------------------

  // Frame that lane 0's pins are sending, counted from its first frame marker
  always @(posedge core_clk)
    if (traffic[0] && lane_index[0] >= traffic_from[0] + NEW)
      u_check.pin_frame = (lane_index[0] - traffic_from[0] - NEW) / FRAME;

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  llr_checker u_check (
    .core_clk        (core_clk),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start)
  );

  // ----------------------------------------------------------------------------
  // Bench errors and the end of a run
  // ----------------------------------------------------------------------------

  int    errors = 0;
  string test;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= MAX_PRINTED)
      $error("%s", text);
  endtask

  task automatic finish_run();
    int total;
    u_ring.wait_idle();
    total = errors + u_ring.errors + u_check.errors;
    $display("checked %0d symbols in %0d frames, %0d decision errors, %0d resyncs",
             u_check.symbols_checked, u_check.frames_checked, u_check.decision_errors, u_check.resyncs);
    $display("errors: bench %0d, ring %0d, llr %0d", errors, u_ring.errors, u_check.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  real time_limit_ns;

  initial begin
    time_limit_ns = 60000.0;
    #1.0;
    #(time_limit_ns);
    report($sformatf("watchdog: test %s still running at %0.0f ns", test, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------------------

  // Outputs are judged only once the first core reset has reached the output
  // registers. Before that a gate-level run shows their random start state.
  bit     judging        = 1'b0;
  bit     check_quiet    = 1'b0;
  longint core_cycles    = 0;
  real    first_valid_ns [LANES] = '{default: -1.0};
  bit     valid_expected [LANES] = '{default: 1'b1};

  task automatic clear_first_valid();
    for (int s = 0; s < LANES; s++) begin
      first_valid_ns[s] = -1.0;
      valid_expected[s] = 1'b1;
    end
  endtask

  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (judging) begin
      for (int s = 0; s < LANES; s++) begin
        if (llr_valid[s] === 1'b1 && first_valid_ns[s] < 0.0)
          first_valid_ns[s] = $realtime;
        if (llr_valid[s] === 1'b1 && !valid_expected[s])
          report($sformatf("llr: slot %0d valid while its channel must be idle", s));
      end
      if (check_quiet && (llr_valid !== 8'h00 || llr_block_start !== 1'b0))
        report($sformatf("llr: valid %b, block start %b during reset", llr_valid, llr_block_start));
    end
  end

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------

  function automatic logic [3:0] hop(input int lane);
    return 4'(lane + 1);
  endfunction

  task automatic write_chmap(input int map [LANES]);
    logic [23:0] bits;
    for (int s = 0; s < LANES; s++)
      bits[3 * s +: 3] = 3'(map[s]);
    u_ring.write(TOP, CHMAP, bits[7:0]);
    u_ring.write(TOP, CHMAP + 8'd1, bits[15:8]);
    u_ring.write(TOP, CHMAP + 8'd2, bits[23:16]);
  endtask

  // Case settings, a modulation, the loop and lanes held in soft reset
  task automatic configure(input logic [7:0] active, input int mod, input bit loop_on, input bit as_next = 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.write(TOP, EST_NOISE + 8'(lane), case_settings[9 + lane][7:0]);
      u_ring.write(hop(lane), LANE_CTRL, {7'h0, !active[lane]});
      u_ring.write(hop(lane), MOD, 8'(mod));
      u_ring.write(hop(lane), NOISE, case_settings[1 + lane][7:0]);
      if (as_next) begin
        u_check.mod_next[lane]   = mod;
        u_check.noise_next[lane] = case_settings[1 + lane];
      end
      else begin
        u_check.mod_now[lane]   = mod;
        u_check.noise_now[lane] = case_settings[1 + lane];
      end
    end
    u_ring.write(TOP, LOOP, 8'h75);
    u_ring.write(TOP, LOOP_CTRL, {7'h0, loop_on});
    u_ring.write(TOP, COMMIT, 8'h01);
    u_ring.wait_idle();
  endtask

  // Poll READY until the mask is set; a slot must not be valid before its channel is ready
  logic [7:0] first_ready = 8'h00;
  logic [7:0] ready_steps [$];

  task automatic wait_ready(input logic [7:0] mask, input real limit_ns);
    logic [7:0] ready;
    logic [7:0] seen;
    real        start_ns;
    real        asked_ns;
    start_ns = $realtime;
    seen     = 8'h00;
    ready    = 8'h00;
    while ((ready & mask) != mask && $realtime - start_ns < limit_ns) begin
      asked_ns = $realtime;
      u_ring.read(TOP, READY, ready);
      if ((seen & ~ready) != 8'h00)
        report($sformatf("READY fell from %b to %b without a reset", seen, ready));
      if (ready != seen) begin
        $display("%0.0f ns: READY %b", $realtime, ready);
        ready_steps.push_back(ready);
      end
      if (seen == 8'h00)
        first_ready = ready;
      seen = seen | ready;
      for (int s = 0; s < LANES; s++)
        if (!ready[u_check.map_now[s]] && first_valid_ns[s] >= 0.0 && first_valid_ns[s] < asked_ns)
          report($sformatf("slot %0d valid at %0.0f ns before channel %0d was ready", s, first_valid_ns[s],
                           u_check.map_now[s]));
      repeat (20) @(negedge ring_clk);
    end
    if ((ready & mask) != mask)
      report($sformatf("READY %b after %0.0f ns, expected %b set", ready, limit_ns, mask));
  endtask

  // READY must grow along the model's training order. A poll may miss a
  // step but never sees one out of order.
  task automatic check_ready_order(input logic [7:0] order [LANES]);
    int step;
    int at;
    if (first_ready != order[0])
      report($sformatf("closed loop: READY first %b, the model's training order starts with %b", first_ready,
                       order[0]));
    step = 0;
    foreach (ready_steps[index]) begin
      at = -1;
      for (int k = LANES - 1; k >= step; k--)
        if (ready_steps[index] == order[k])
          at = k;
      if (at < 0)
        report($sformatf("closed loop: READY %b after %b, not a later step of the model's training order",
                         ready_steps[index], order[step]));
      else
        step = at;
    end
  endtask

  task automatic wait_frames(input int count);
    int target;
    real start_ns;
    target   = u_check.frames + count;
    start_ns = $realtime;
    while (u_check.frames < target && $realtime - start_ns < 2.0 * count * FRAME_CYCLES * core_period_ns + 2000.0)
      @(negedge core_clk);
    if (u_check.frames < target)
      report($sformatf("no block start for %0.0f ns", $realtime - start_ns));
  endtask

  // Steady state of every active channel and of the top. A dead lane runs
  // its clock out of reset but never acquires.
  task automatic check_status(input logic [7:0] active, input logic overflow, input logic [7:0] dead = 8'h00);
    for (int lane = 0; lane < LANES; lane++) begin
      if (active[lane])
        u_ring.check(hop(lane), CHAN_STATUS, 8'h03, 8'h1F);
      else if (dead[lane])
        u_ring.check(hop(lane), CHAN_STATUS, 8'h01, 8'h1F);
      else
        u_ring.check(hop(lane), CHAN_STATUS, 8'h04, 8'h06);
    end
    u_ring.check(TOP, TOP_STATUS, {6'h0, 1'b1, overflow}, 8'h03);
    u_ring.check(TOP, READY, active, 8'hFF);
    u_ring.check(TOP, CLEAR, ~(active | dead), 8'hFF);
    u_ring.wait_idle();
  endtask

  // ----------------------------------------------------------------------------
  // Start-up
  // ----------------------------------------------------------------------------

  // The core reset reaches the output registers through its synchronizer, the
  // three-stage reset pipeline and the partitions' pipeline reset, and the ring
  // outputs through the ring synchronizer. Both are held for four ring cycles,
  // far longer than that, and the outputs must then be quiet.
  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    if (llr_valid !== 8'h00 || llr_block_start !== 1'b0)
      report($sformatf("llr: valid %b, block start %b in reset", llr_valid, llr_block_start));
    if (ring_out_valid !== 1'b0)
      report("ring: ring_out_valid not low in reset");
    clear_first_valid();
    judging          = 1'b1;
    u_ring.listening = 1'b1;
    #3.0;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // The ring bridge takes packets from the seventh ring edge after the release
    repeat (8) @(posedge ring_clk);
  endtask

  // Data starts one block ahead of a frame start, so that the first training window is whole
  task automatic start_traffic(input logic [7:0] active);
    int ahead;
    for (int lane = 0; lane < LANES; lane++)
      if (active[lane] && !traffic[lane]) begin
        ahead = FRAME - NEW - frame_position(lane, lane_index[lane] + 4);
        traffic_from[lane] = lane_index[lane] + 4 + (ahead < 0 ? ahead + FRAME : ahead);
        traffic[lane]      = 1'b1;
      end
  endtask

  task automatic enable_checks();
    u_check.clear();
    u_check.enabled     = 1'b1;
    u_check.exact       = case_kind == 0;
    u_check.decisions   = u_check.decisions || case_kind != 0;
    u_check.check_known = 1'b1;
  endtask

  // Throughput over whole frames of output, with equal occupancy at both ends
  task automatic measure_throughput(input int frames, input logic [7:0] slots_on, input bit print_figure);
    longint filled_start;
    longint cycles_start;
    longint slots;
    longint cycles;
    longint in_flight_start [LANES];
    longint in_flight_end   [LANES];
    wait_frames(1);
    filled_start = u_check.filled - $countones(llr_valid);
    cycles_start = u_check.cycles - 1;
    for (int s = 0; s < LANES; s++)
      in_flight_start[s] = longint'(lane_index[u_check.map_now[s]]) - u_check.received[s];
    wait_frames(frames);
    slots  = u_check.filled - $countones(llr_valid) - filled_start;
    cycles = u_check.cycles - 1 - cycles_start;
    for (int s = 0; s < LANES; s++)
      in_flight_end[s] = longint'(lane_index[u_check.map_now[s]]) - u_check.received[s];
    if (cycles != longint'(frames) * FRAME_CYCLES)
      report($sformatf("throughput window of %0d frames took %0d cycles", frames, cycles));
    if (print_figure)
      $display("FIGURE llr_slots_per_kcycle %0d", slots * 1000 / cycles);
    else
      $display("filled LLR slots per 1000 cycles: %0d", slots * 1000 / cycles);
    if (slots * 1000 != 750 * $countones(slots_on) * cycles)
      report($sformatf("%0d filled slots in %0d cycles, expected exactly %0d per 1000", slots, cycles,
                       750 * $countones(slots_on)));
    for (int s = 0; s < LANES; s++) begin
      if (!slots_on[s])
        continue;
      $display("slot %0d: samples in flight %0d at the window start, %0d at its end", s, in_flight_start[s],
               in_flight_end[s]);
      if (in_flight_start[s] != in_flight_end[s])
        report($sformatf("slot %0d occupancy changed over the window", s));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  // A run can add a second test (+then=NAME), which starts again from the
  // bench's defaults with both resets
  initial begin
    int    shift_ps;
    string then_test;
    // Start after the time-zero settings of the other processes, which would
    // otherwise overwrite a run's own settings in some simulators
    #0.001;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s", test);
    if ($value$plusargs("lane_phase_ps=%d", shift_ps)) begin
      phase_shift_ns = real'(shift_ps) / 1000.0;
      $display("every lane phase moved by %0d ps", shift_ps);
    end
    if (test == "dead_lane" || test == "lane_reset")
      time_limit_ns = 150000.0;
    if ($value$plusargs("then=%s", then_test))
      time_limit_ns = time_limit_ns + 60000.0;
    run_test(test);
    if (then_test != "") begin
      test = then_test;
      $display("%0.0f ns: test %s", $realtime, test);
      restore_defaults();
      run_test(test);
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload":         run_workload();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "lane_reset":       run_lane_reset();
      "late_lane_clock":  run_late_lane_clock();
      "skew_256":         run_skew_aligned($test$plusargs("pin_worst"));
      "skew_257":         run_skew_over(257);
      "skew_range":       run_skew_range();
      "commit":           run_commit();
      "offset":           run_offset();
      "leading_path":     run_leading_path();
      "lane_clock":       run_lane_clock();
      "coefficient":      run_coefficient();
      "dead_lane":        run_dead_lane();
      "commit_late_lane": run_commit_late_lane();
      "ready_return":     run_ready_return();
      default:            report($sformatf("unknown test %s", name));
    endcase
  endtask

  // Lanes and checks as at time zero. Traffic stops, so that no channel
  // acquires before the next test starts its own.
  task automatic restore_defaults();
    real phases [LANES] = '{0.0, 0.15, 0.3, 0.45, 0.6, 0.75, 0.9, 1.05};
    u_ring.wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane]      = 0;
      lane_phase[lane]     = phases[lane];
      lane_rate[lane]      = 1.0;
      lane_framed[lane]    = 1'b1;
      lane_running[lane]   = 1'b1;
      traffic[lane]        = 1'b0;
      valid_expected[lane] = 1'b1;
      stop_position[lane]  = -1;
      u_check.map_now[lane]    = lane;
      u_check.map_next[lane]   = lane;
      u_check.mod_now[lane]    = 2;
      u_check.mod_next[lane]   = 2;
      u_check.noise_now[lane]  = 32;
      u_check.noise_next[lane] = 32;
      u_check.bank[lane]       = 0;
      u_check.bank_next[lane]  = 0;
      u_check.skip[lane]       = 1'b0;
      u_check.skip_ends[lane]  = 1'b0;
      u_check.tail_armed[lane] = 1'b0;
    end
    u_check.enabled        = 1'b0;
    u_check.exact          = 1'b0;
    u_check.decisions      = 1'b0;
    u_check.commit_check   = 1'b0;
    u_check.bank_check     = 1'b0;
    u_check.loop_on        = 1'b0;
    u_check.resync_allowed = 1'b0;
    u_check.settle_frames  = 0;
    held_slot   = -1;
    first_ready = 8'h00;
    ready_steps.delete();
  endtask

  // Reset, settings, traffic and readiness of the active lanes
  task automatic start_up(input string name, input logic [7:0] active, input int mod, input bit loop_on);
    load_case(name);
    reset_all();
    configure(active, mod, loop_on);
    enable_checks();
    u_check.resync_allowed = 1'b1;
    start_traffic(8'hFF);
    wait_ready(active, (4.0 + 1.5 * $countones(active)) * FRAME_CYCLES * core_period_ns);
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (active[lane]) begin
        u_ring.check(hop(lane), MOD_ACTIVE, 8'(mod), 8'hFF);
        u_ring.check(hop(lane), NOISE_ACTIVE, case_settings[1 + lane][7:0], 8'hFF);
      end
    u_ring.wait_idle();
  endtask

  // Sustained traffic on all lanes with the skew spread over them. The case
  // puts twiddle products of every lane's inverse transform at their rounding
  // points, and its noise factor of 255 gives the LLRs their finest step.
  task automatic run_workload();
    int skews [LANES] = '{120, 0, 200, 60, 170, 30, 90, 150};
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = skews[lane];
    start_up("rounding", 8'hFF, 2, 1'b0);
    measure_throughput(2, 8'hFF, 1'b1);
    check_status(8'hFF, 1'b0);
  endtask

  // Core reset alone; a packet in the first ring cycle after it is dropped whole.
  // Every register returns to its reset value, the lane soft resets included,
  // so all eight lanes train again under the reset settings until the host
  // programs the run once more. Before the reset the eight lanes run with
  // equal timing and the loop on. They become ready one per frame, and every
  // slot's words follow the model's closed loop exactly for three frames from
  // the first that the deskew reads with all eight.
  task automatic run_core_reset();
    logic [7:0] ready_order [LANES];
    for (int lane = 0; lane < LANES; lane++)
      lane_phase[lane] = 0.0;
    reset_all();
    short_core_reset();

    u_check.load_loop("tests/cases/loop");
    $readmemh("tests/cases/loop/ready.hex", ready_order);
    u_check.loop_first = LANES;
    u_check.loop_on    = 1'b1;
    ready_steps.delete();
    start_up("static", 8'hFF, 2, 1'b1);
    check_ready_order(ready_order);
    while (u_check.pin_frame < LANES + u_check.LOOP_FRAMES + 1)
      wait_frames(1);
    if (u_check.loop_checked != LANES * u_check.LOOP_FRAMES * FRAME)
      report($sformatf("closed loop: %0d words compared, expected %0d", u_check.loop_checked,
                       LANES * u_check.LOOP_FRAMES * FRAME));
    u_check.loop_on = 1'b0;

    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    $display("%0.0f ns: core reset", $realtime);
    repeat (8) @(negedge core_clk);
    check_quiet = 1'b1;
    repeat (10) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      report("ring: ring_out_valid high during the core reset");
    check_quiet = 1'b0;
    u_ring.flush();
    u_check.clear();
    clear_first_valid();

    // Reset settings: QPSK, NOISE 0x20, EST_NOISE 4 and the loop on. The loop
    // makes the words depend on timing, so only decisions are compared.
    for (int lane = 0; lane < LANES; lane++) begin
      u_check.mod_now[lane]   = 0;
      u_check.noise_now[lane] = 32;
    end
    u_check.exact          = 1'b0;
    u_check.decisions      = 1'b1;
    u_check.resync_allowed = 1'b1;

    @(posedge ring_clk);
    #3.0;
    core_rst_n = 1'b1;
    $display("%0.0f ns: core reset released", $realtime);
    u_ring.dropped(1'b1, hop(0), NOISE, 8'h55);
    repeat (8) @(negedge ring_clk);
    accept_after_reset();
    check_reset_values();
    wait_ready(8'hFF, 14.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(2);
    check_status(8'hFF, 1'b0);

    // Settings of the run again, with lanes 2 to 7 back in soft reset. The sign
    // decisions hold under both settings while the two channels retrain.
    configure(8'h03, 1, 1'b0, 1'b1);
    for (int s = 2; s < LANES; s++)
      valid_expected[s] = 1'b0;
    wait_frames(8);
    for (int lane = 0; lane < LANES; lane++) begin
      u_check.mod_now[lane]   = u_check.mod_next[lane];
      u_check.noise_now[lane] = u_check.noise_next[lane];
    end
    u_check.exact     = 1'b1;
    u_check.decisions = 1'b0;
    wait_frames(1);
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'h03, 1'b0);
  endtask

  // Core reset of two cycles while a write crosses the ring bridge. The
  // packet is dropped whole, and its write never lands. The reset starts
  // 5 ns after the header reaches the framing, on the third rising ring edge
  // after it is driven (pin register and second stage).
  task automatic short_core_reset();
    @(negedge ring_clk);
    #1.0;
    u_ring.dropped(1'b1, TOP, EST_NOISE, 8'h55);
    @(negedge ring_clk);
    #55.0;
    core_rst_n = 1'b0;
    #(2.0 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    accept_after_reset();
    u_ring.wait_idle();
  endtask

  // Every register that can be read, at its reset value. A channel can be
  // ready about 250 cycles after the reset, so READY and the aligned bit are
  // left to the later checks.
  task automatic check_reset_values();
    check_top_values();
    for (int lane = 0; lane < LANES; lane++)
      u_ring.check(hop(lane), LANE_CTRL, 8'h00, 8'hFF);
    u_ring.check(hop(5), MOD, 8'h00, 8'hFF);
    u_ring.check(hop(5), NOISE, 8'h20, 8'hFF);
    u_ring.check(hop(5), CHAN_STATUS, 8'h01, 8'h1D);
    u_ring.check(hop(5), MOD_ACTIVE, 8'h00, 8'hFF);
    u_ring.check(hop(5), NOISE_ACTIVE, 8'h20, 8'hFF);
    u_ring.check(hop(5), 8'h06, 8'h00, 8'hFF);

    // Read-only registers ignore writes
    u_ring.write(hop(5), MOD_ACTIVE, 8'h03);
    u_ring.write(TOP, CLEAR, 8'hFF);
    u_ring.check(hop(5), MOD_ACTIVE, 8'h00, 8'hFF);
    u_ring.check(TOP, CLEAR, 8'h00, 8'hFF);

    // REVISION ignores a write of its complement, which differs in every
    // bit, and the write reaches no other top register
    u_ring.write(TOP, REVISION, ~RELEASE_NUMBER);
    check_top_values();
    u_ring.wait_idle();
  endtask

  // Top registers after a core reset, with every lane running
  task automatic check_top_values();
    u_ring.check(TOP, TOP_STATUS, 8'h00, 8'hFD);
    u_ring.check(TOP, COMMIT, 8'h00, 8'hFF);
    u_ring.check(TOP, CHMAP, 8'h88, 8'hFF);
    u_ring.check(TOP, CHMAP + 8'd1, 8'hC6, 8'hFF);
    u_ring.check(TOP, CHMAP + 8'd2, 8'hFA, 8'hFF);
    u_ring.check(TOP, LOOP, 8'h75, 8'hFF);
    u_ring.check(TOP, LOOP_CTRL, 8'h01, 8'hFF);
    u_ring.check(TOP, 8'h06, 8'h00, 8'hFF);
    for (int lane = 0; lane < LANES; lane++)
      u_ring.check(TOP, EST_NOISE + 8'(lane), 8'h04, 8'hFF);
    u_ring.check(TOP, CLEAR, 8'h00, 8'hFF);
    u_ring.check(TOP, REVISION, RELEASE_NUMBER, 8'hFF);
    u_ring.check(TOP, 8'h14, 8'h00, 8'hFF);
  endtask

  // The first packet taken after a reset must come back whole
  task automatic accept_after_reset();
    int waited;
    waited = 0;
    u_ring.check(TOP, EST_NOISE, 8'h04, 8'hFF);
    while (u_ring.packets_back != u_ring.packets_sent && waited < 100) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (u_ring.packets_back != u_ring.packets_sent)
      report("ring: no packet taken within 7 ring cycles of the reset");
  endtask

  // Ring reset alone; the LLR stream runs on untouched
  task automatic run_ring_reset();
    lane_skew[0] = 100;
    start_up("static", 8'h03, 2, 1'b0);
    u_ring.write(TOP, EST_NOISE, 8'h04);
    u_ring.wait_idle();

    @(negedge ring_clk);
    #4.0;
    ring_rst_n = 1'b0;
    u_ring.dropped(1'b0, hop(0), MOD, 8'h00);
    repeat (4) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      report("ring: ring_out_valid high during the ring reset");
    u_ring.flush();
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;

    // Header in the first ring cycle after the reset: dropped whole, framing intact
    u_ring.dropped(1'b1, hop(0), NOISE, 8'h55);
    repeat (6) @(negedge ring_clk);
    accept_after_reset();
    u_ring.check(hop(0), MOD_ACTIVE, 8'h02, 8'hFF);
    u_ring.check(hop(0), NOISE, case_settings[1][7:0], 8'hFF);
    u_ring.wait_idle();
    wait_frames(2);
    check_status(8'h03, 1'b0);
  endtask

  // Lane soft reset alone; the lane keeps sending through and after it
  task automatic run_lane_reset();
    int skews [LANES] = '{0, 0, 100, 130, 160, 190, 220, 250};
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = skews[lane];
    start_up("static", 8'h07, 2, 1'b0);

    u_check.resync_allowed = 1'b1;
    u_ring.write(hop(1), LANE_CTRL, 8'h01);
    u_ring.wait_idle();
    u_ring.check(hop(1), CHAN_STATUS, 8'h04, 8'h06);
    u_ring.check(TOP, READY, 8'h05, 8'hFF);
    u_ring.check(TOP, CLEAR, 8'hFA, 8'hFF);
    u_ring.wait_idle();
    repeat (200) @(negedge core_clk);
    valid_expected[1] = 1'b0;
    repeat (500) @(negedge core_clk);
    valid_expected[1] = 1'b1;
    first_valid_ns[1] = -1.0;

    u_ring.write(hop(1), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    wait_ready(8'h07, 12.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(3);
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'h07, 1'b0);

    // Lane 1's clock stops inside block 2, so that re-acquisition starts
    // block 0 after an odd number of blocks. The frame markers must still
    // fall on frame position 0.
    u_check.resync_allowed = 1'b1;
    u_check.skip[1]        = 1'b1;
    wait_lane_position(1, 2 * NEW + NEW / 2);
    lane_running[1] = 1'b0;
    repeat (100) @(negedge core_clk);
    lane_running[1] = 1'b1;
    repeat (3 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.check(hop(1), CHAN_STATUS, 8'h13, 8'h1F);
    u_ring.write(hop(1), CHAN_STATUS, 8'h18);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.wait_idle();
    u_check.skip_ends[1] = 1'b1;
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'h07, 1'b0);

    // Lanes 3 to 7 join, and all eight are reset in turn while the deskew
    // reads aligned
    for (int lane = 3; lane < LANES; lane++)
      u_ring.write(hop(lane), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    wait_ready(8'hFF, 12.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(2);
    check_status(8'hFF, 1'b0);
    for (int round = 0; round < 4; round++)
      reset_every_lane(round);
  endtask

  // Slots going off during a round of lane soft resets, in cycles. A slot is
  // off at its first cycle of two without valid, which the 3-in-4 read
  // pattern never gives while the slot is read.
  bit     round_watch  = 1'b0;
  longint round_cycle  = 0;
  longint round_marker = -1;
  bit     slot_on   [LANES] = '{default: 1'b0};
  int     slot_idle [LANES] = '{default: 0};
  longint slot_off  [LANES] = '{default: -1};

  function automatic int slots_on();
    int count;
    count = 0;
    for (int s = 0; s < LANES; s++)
      if (slot_off[s] < 0)
        count = count + 1;
    return count;
  endfunction

  task automatic watch_round();
    round_marker = round_cycle;
    for (int s = 0; s < LANES; s++) begin
      slot_on[s]   = 1'b0;
      slot_idle[s] = 0;
      slot_off[s]  = -1;
    end
    round_watch = 1'b1;
  endtask

  always @(negedge core_clk) begin
    round_cycle = round_cycle + 1;
    if (round_watch)
      for (int s = 0; s < LANES; s++) begin
        if (llr_valid[s] === 1'b1) begin
          slot_on[s]   = 1'b1;
          slot_idle[s] = 0;
        end
        else if (slot_on[s] && slot_off[s] < 0) begin
          slot_idle[s] = slot_idle[s] + 1;
          if (slot_idle[s] == 2)
            slot_off[s] = round_cycle - 1;
        end
      end
  end

  // Lane soft resets of all eight channels, one packet after another and in
  // reverse order in odd rounds, from `delay` ring cycles after an output
  // block start. A channel that leaves the ready state is dropped from the
  // output at once, and the deskew reads on to the frame boundary without an
  // overflow, wherever the reset cuts the channel's burst of LLR symbols. A
  // cut after an odd number of symbols leaves the writer with half a word.
  task automatic reset_every_lane(input int delay);
    real   at_ns;
    int    extra;
    int    waited;
    string offsets;
    if (!$value$plusargs("round_delay=%d", extra))
      extra = 0;
    u_check.resync_allowed = 1'b1;
    wait_block_start(at_ns);
    watch_round();
    repeat (delay + extra) @(negedge ring_clk);
    for (int count = 0; count < LANES; count++)
      u_ring.write(hop(delay % 2 ? LANES - 1 - count : count), LANE_CTRL, 8'h01);
    u_ring.check(TOP, READY, 8'h00, 8'hFF);
    u_ring.wait_idle();

    // Every slot must have gone off inside the aligned frame
    waited = 0;
    while (slots_on() != 0 && waited < FRAME_CYCLES) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    round_watch = 1'b0;
    offsets     = "";
    for (int s = 0; s < LANES; s++) begin
      offsets = {offsets, $sformatf(" %0d", slot_off[s] < 0 ? -1 : slot_off[s] - round_marker)};
      if (slot_off[s] < 0)
        report($sformatf("lane reset round %0d: slot %0d never went off", delay, s));
      else if (slot_off[s] - round_marker >= FRAME_CYCLES - 4)
        report($sformatf("lane reset round %0d: slot %0d went off %0d cycles after the aligned frame marker, where the read stops, so its reset did not land in aligned reading",
                         delay, s, slot_off[s] - round_marker));
    end
    $display("lane reset round %0d: slots off at%s cycles after the aligned frame marker", delay, offsets);

    clear_first_valid();
    for (int lane = 0; lane < LANES; lane++)
      u_ring.write(hop(lane), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    wait_ready(8'hFF, 12.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(1);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFF, 1'b0);
  endtask

  // First core cycle with a given frame position on a lane's pins
  task automatic wait_lane_position(input int lane, input int position);
    do
      @(negedge core_clk);
    while (frame_position(lane, lane_index[lane]) != position);
  endtask

  // A lane stops after its next falling edge, within three sample periods
  task automatic stop_lane_clock(input int lane);
    lane_running[lane] = 1'b0;
    #(4.0 * core_period_ns);
  endtask

  // Restart a stopped lane so that its samples come exactly delay sample
  // periods later than without the stop, plus whole frames until not_before_ns
  // has passed. The lane's next edge is half a sample and its phase after the
  // restart.
  task automatic restart_lane_clock(input int lane, input int delay, input real not_before_ns);
    real sample_ns;
    real restart_ns;
    sample_ns  = core_period_ns * 4.0 / 3.0;
    restart_ns = last_fall_ns[lane] + sample_ns / 2.0 - lane_at_pins[lane] + real'(delay) * sample_ns;
    while (restart_ns < not_before_ns || restart_ns < $realtime)
      restart_ns = restart_ns + real'(FRAME) * sample_ns;
    #(restart_ns - $realtime);
    lane_running[lane] = 1'b1;
  endtask

  // Lane clocks start after the core reset, lane 5's last; channels become ready in turn
  task automatic run_late_lane_clock();
    int stop_samples;
    for (int lane = 0; lane < LANES; lane++)
      lane_running[lane] = 1'b0;
    load_case("static");
    reset_all();
    configure(8'hFF, 2, 1'b0);
    enable_checks();
    u_check.resync_allowed = 1'b1;
    start_traffic(8'hFF);

    // Every lane clock stopped: no lane runs, and each is held in reset
    for (int lane = 0; lane < LANES; lane++)
      u_ring.check(hop(lane), CHAN_STATUS, 8'h04, 8'h07);
    u_ring.check(TOP, CLEAR, 8'hFF, 8'hFF);
    u_ring.wait_idle();
    for (int lane = 0; lane < LANES; lane++)
      lane_running[lane] = lane != 5;

    repeat (2000) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 5)
        u_ring.check(hop(lane), CHAN_STATUS, 8'h01, 8'h05);
    u_ring.check(hop(5), CHAN_STATUS, 8'h04, 8'h07);
    u_ring.check(TOP, CLEAR, 8'h20, 8'h20);
    u_ring.wait_idle();
    lane_running[5] = 1'b1;
    wait_ready(8'hFF, 16.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFF, 1'b0);

    // A frame in test mode leaves no trace: no status bit, exact LLRs on
    hold_in_test_mode(FRAME);
    wait_frames(2);
    check_status(8'hFF, 1'b0);

    if (!$value$plusargs("stop_samples=%d", stop_samples))
      stop_samples = 19;
    stop_inside_block(10, stop_samples);
  endtask

  // Every lane clock stops early in block `block` of a frame and runs again
  // `delay` sample periods later. The read of the first missing sample gives
  // zeros for the rest of the block, so from six positions after it to the
  // block's last kept position the symbols carry no energy. The lanes then
  // re-acquire at their next frame marker and keep their skew, and the
  // deskew underflows and realigns. With 19 samples (25 cycles) and the write
  // and synchronizer cycles, the missing sample comes later than the FIFO's
  // latency of at most 25.3 cycles, so the read misses it, and the lane runs
  // again well before the block's last read.
  task automatic stop_inside_block(input int block, input int delay);
    u_check.resync_allowed = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      stop_done[lane]     = 1'b0;
      stop_delay[lane]    = delay;
      stop_position[lane] = block * NEW + 7;
    end
    for (int lane = 0; lane < LANES; lane++)
      wait (stop_done[lane]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stop_missing[lane] < block * NEW + 4 || stop_missing[lane] > block * NEW + 5)
        report($sformatf("lane %0d: first missing sample at frame position %0d", lane, stop_missing[lane]));
      $display("lane %0d: first missing sample at frame position %0d, restart seen %0.1f cycles before the block's last read at the earliest",
               lane, stop_missing[lane], stop_margin[lane]);
      if (stop_margin[lane] <= 0.0)
        report($sformatf("lane %0d: stop of %0d samples ends %0.1f cycles after block %0d's last read can come, so a read side that goes on after a missing sample is not tested",
                         lane, delay, -stop_margin[lane], block));
    end

    // Re-acquisition of every lane and a deskew underflow, then a clean restart
    repeat (4 * FRAME_CYCLES) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_check.tail_armed[lane] || u_check.tail_seen[lane] != u_check.tail_to[lane] - u_check.tail_from[lane] + 1)
        report($sformatf("slot %0d: %0d symbols of the stopped block seen, expected %0d", lane,
                         u_check.tail_seen[lane], u_check.tail_to[lane] - u_check.tail_from[lane] + 1));
      u_check.tail_armed[lane] = 1'b0;
      u_ring.check(hop(lane), CHAN_STATUS, 8'h13, 8'h1F);
      u_ring.write(hop(lane), CHAN_STATUS, 8'h18);
      u_check.skip_ends[lane] = 1'b1;
    end
    u_ring.check(TOP, TOP_STATUS, 8'h01, 8'h01);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.wait_idle();
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFF, 1'b0);
  endtask

  // Skew at the pins
  // Lane 7 lags lane 0 by exactly skew sample periods at the pins, and lane 3
  // lies half way. A skew of S symbols reaches the deskew as 4S/3 cycles plus
  // the difference of the two lanes' latencies from the pins, which depends
  // on the edge that carries each frame sample and on the lane's phase
  // against the core clock. With both frame samples on rising edges at one
  // phase, 256 symbols give 341 or 342 cycles. The worst pair puts lane 0's
  // frame sample on a falling edge and lane 7's on a rising one, with lane 7
  // one sample period later in phase where the sample count differs by one
  // less, and gives 342 or 343 cycles at 256 symbols and 344 at 257. Lane
  // 0's phase of 0.2 ns gives the larger figure of each pair.
  // A run can place lane 0's phase (+lead_phase_ns) or lane 7's
  // (+lag_phase_ns), and the other lane follows at exactly the skew.
  task automatic place_skew(input int skew, input bit worst);
    real sample_ns;
    real lead_ns;
    real lag_ns;
    real apart_ns;
    sample_ns = core_period_ns * 4.0 / 3.0;
    lane_skew[0] = worst ? 1 : 0;
    lane_skew[3] = skew / 2;
    lane_skew[7] = 2 * ((lane_skew[0] + skew) / 2);
    apart_ns     = real'(skew - lane_skew[7] + lane_skew[0]) * sample_ns;
    if (!$value$plusargs("lead_phase_ns=%f", lead_ns))
      lead_ns = 0.2;
    if ($value$plusargs("lag_phase_ns=%f", lag_ns))
      lead_ns = lag_ns - apart_ns;
    if (lead_ns < 0.0)
      report($sformatf("lane 0 phase %0.4f ns, below 0", lead_ns));
    lane_phase[0] = lead_ns;
    lane_phase[7] = lead_ns + apart_ns;
  endtask

  // Place of each active lane's frame sample against the core clock
  task automatic show_frame_phases(input logic [7:0] active);
    string edge_kind;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!active[lane])
        continue;
      edge_kind = "falling";
      if (frame_rising[lane])
        edge_kind = "rising";
      $display("lane %0d: phase %0.4f ns, frame sample captured on %s edges of rx_fclk, %0.1f ps after a rising edge of core_clk",
               lane, lane_at_pins[lane], edge_kind, 1000.0 * frame_offset_ns[lane]);
    end
  endtask

  // 256 symbols: exact LLRs, whole throughput and no overflow
  task automatic run_skew_aligned(input bit worst);
    place_skew(256, worst);
    start_up("static", 8'h89, 2, 1'b0);
    measure_throughput(1, 8'h89, 1'b0);
    check_status(8'h89, 1'b0);
    show_frame_phases(8'h89);
  endtask

  // A skew beyond the range from the start
  task automatic run_skew_over(input int skew);
    place_skew(skew, 1'b1);
    load_case("static");
    reset_all();
    configure(8'h89, 2, 1'b0);
    enable_checks();
    u_check.resync_allowed = 1'b1;
    start_traffic(8'hFF);
    wait_ready(8'h89, 8.0 * FRAME_CYCLES * core_period_ns);
    expect_overflow();
  endtask

  // The worst pair at 256 symbols, then lane 7 leaves, comes back
  // over_skew - 256 samples later and trains again
  task automatic run_skew_range();
    int over_skew;
    if (!$value$plusargs("over_skew=%d", over_skew))
      over_skew = 257;
    run_skew_aligned(1'b1);

    u_check.resync_allowed = 1'b1;
    u_ring.write(hop(7), LANE_CTRL, 8'h01);
    u_ring.wait_idle();
    stop_lane_clock(7);
    restart_lane_clock(7, over_skew - 256, $realtime);
    repeat (2 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.check(TOP, TOP_STATUS, 8'h02, 8'h03);
    u_ring.write(hop(7), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    first_valid_ns[7] = -1.0;
    wait_ready(8'h89, 8.0 * FRAME_CYCLES * core_period_ns);
    expect_overflow();
  endtask

  // Out of range: overflow set and the output off while the skew lasts. Lane
  // 7 out: the others realign, and the cleared status stays clear.
  task automatic expect_overflow();
    repeat (3 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.check(TOP, TOP_STATUS, 8'h01, 8'h03);
    u_ring.wait_idle();
    for (int s = 0; s < LANES; s++)
      valid_expected[s] = 1'b0;
    repeat (FRAME_CYCLES) @(negedge core_clk);
    for (int s = 0; s < LANES; s++)
      valid_expected[s] = 1'b1;

    u_ring.write(hop(7), LANE_CTRL, 8'h01);
    u_ring.wait_idle();
    repeat (3 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.wait_idle();
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'h09, 1'b0);
  endtask

  // Channel map and modulation change together on one frame boundary in every slot
  task automatic run_commit();
    int map [LANES] = '{1, 0, 3, 2, 4, 5, 6, 7};
    lane_skew[1] = 64;
    lane_skew[2] = 150;
    lane_skew[3] = 31;
    start_up("static", 8'h0F, 2, 1'b0);

    for (int lane = 0; lane < 4; lane++) begin
      u_check.mod_next[lane]   = 1;
      u_check.noise_next[lane] = 40 + 8 * lane;
    end
    for (int s = 0; s < LANES; s++)
      u_check.map_next[s] = map[s];
    u_check.commit_check = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.write(hop(lane), MOD, 8'h01);
      u_ring.write(hop(lane), NOISE, 8'(40 + 8 * lane));
    end
    write_chmap(map);
    u_ring.write(TOP, COMMIT, 8'h01);
    u_ring.wait_idle();
    wait_frames(4);
    for (int lane = 0; lane < 4; lane++)
      u_ring.check(hop(lane), MOD_ACTIVE, 8'h01, 8'hFF);
    u_ring.check(TOP, COMMIT, 8'h00, 8'h01);
    u_ring.wait_idle();
    u_check.check_switch(8'h0F);
    check_status(8'h0F, 1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // Commits that meet a partition's first frame marker
  // ----------------------------------------------------------------------------

  localparam logic [7:0] COMMITTED_NOISE = 8'h28;
  localparam logic [7:0] LATER_NOISE     = 8'h4D;

  // Settings of every channel with the loop off, written and returned
  task automatic program_channels(input int mod, input logic [7:0] noise);
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.write(TOP, EST_NOISE + 8'(lane), case_settings[9 + lane][7:0]);
      u_ring.write(hop(lane), LANE_CTRL, 8'h00);
      u_ring.write(hop(lane), MOD, 8'(mod));
      u_ring.write(hop(lane), NOISE, noise);
      u_check.mod_now[lane]   = mod;
      u_check.noise_now[lane] = noise;
    end
    u_ring.write(TOP, LOOP_CTRL, 8'h00);
    u_ring.wait_idle();
  endtask

  // Commit while no channel is ready, which acts at once
  task automatic commit_unready();
    u_ring.check(TOP, READY, 8'h00, 8'hFF);
    u_ring.wait_idle();
    u_ring.write(TOP, COMMIT, 8'h01);
    u_ring.check(TOP, COMMIT, 8'h00, 8'hFF);
    u_ring.wait_idle();
  endtask

  task automatic check_active(input logic [7:0] channels, input int mod, input logic [7:0] noise);
    for (int lane = 0; lane < LANES; lane++)
      if (channels[lane]) begin
        u_ring.check(hop(lane), MOD_ACTIVE, 8'(mod), 8'hFF);
        u_ring.check(hop(lane), NOISE_ACTIVE, noise, 8'hFF);
      end
    u_ring.wait_idle();
  endtask

  // A commit of new settings for some channels, on one frame in their slots
  task automatic commit_channels(input logic [7:0] channels, input int mod, input logic [7:0] noise);
    for (int lane = 0; lane < LANES; lane++) begin
      u_check.mod_next[lane]   = channels[lane] ? mod : u_check.mod_now[lane];
      u_check.noise_next[lane] = channels[lane] ? int'(noise) : u_check.noise_now[lane];
      u_check.map_next[lane]   = u_check.map_now[lane];
    end
    u_check.commit_check = 1'b1;
    u_ring.write(TOP, COMMIT, 8'h01);
    u_ring.wait_idle();
    wait_frames(4);
    check_active(channels, mod, noise);
    u_ring.check(TOP, COMMIT, 8'h00, 8'h01);
    u_ring.wait_idle();
    u_check.check_switch(channels);
    u_check.commit_check = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      u_check.mod_now[lane]   = u_check.mod_next[lane];
      u_check.noise_now[lane] = u_check.noise_next[lane];
    end
  endtask

  // A commit that acts at once, while no channel is ready, is followed by
  // writes of the next MOD and NOISE without a commit. Channel 3 gets its
  // MOD before its first frame marker and its NOISE after it, and channel 5
  // gets both before its lane clock starts. Every channel must load the
  // committed 16-QAM at scale 0x28, and the later writes must wait for the
  // next commit.
  task automatic run_commit_late_lane();
    real frame_ns;
    if (last_fall_ns[5] > 0.0)
      stop_lane_clock(5);
    else
      lane_running[5] = 1'b0;
    load_case("static");
    reset_all();
    program_channels(1, COMMITTED_NOISE);
    commit_unready();
    u_ring.write(hop(3), MOD, 8'h03);
    u_ring.wait_idle();
    enable_checks();
    u_check.resync_allowed = 1'b1;
    start_traffic(8'hFF);
    wait_ready(8'hDF, 12.0 * FRAME_CYCLES * core_period_ns);
    u_ring.write(hop(3), NOISE, LATER_NOISE);
    u_ring.write(hop(5), MOD, 8'h03);
    u_ring.write(hop(5), NOISE, LATER_NOISE);
    u_ring.check(TOP, COMMIT, 8'h00, 8'hFF);
    u_ring.wait_idle();

    // Lane 5 keeps the frame phase of the others, so the skew stays in range
    if (last_fall_ns[5] > 0.0)
      restart_lane_clock(5, 0, $realtime);
    else begin
      frame_ns = real'(FRAME) * core_period_ns * 4.0 / 3.0;
      #(frame_ns * $ceil($realtime / frame_ns) - $realtime);
      lane_running[5] = 1'b1;
    end
    wait_ready(8'hFF, 12.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    check_active(8'hFF, 1, COMMITTED_NOISE);
    u_ring.check(hop(5), MOD, 8'h03, 8'hFF);
    u_ring.check(hop(5), NOISE, LATER_NOISE, 8'hFF);
    u_ring.wait_idle();

    commit_channels(8'h28, 3, LATER_NOISE);
    check_status(8'hFF, 1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // Ready state lost and regained inside one output frame
  // ----------------------------------------------------------------------------

  // Slot that must stay at valid 0 and data 0 until the output restarts
  int  held_slot     = -1;
  int  held_errors   = 0;
  real held_until_ns = -1.0;

  always @(negedge core_clk)
    if (held_slot >= 0) begin
      if (llr_block_start === 1'b1) begin
        held_until_ns = $realtime;
        held_slot     = -1;
      end
      else if (llr_valid[held_slot] !== 1'b0 || llr_data[24 * held_slot +: 24] !== 24'h0) begin
        held_errors = held_errors + 1;
        if (held_errors <= 4)
          report($sformatf("llr: slot %0d valid %b data %06h before the realignment", held_slot,
                           llr_valid[held_slot], llr_data[24 * held_slot +: 24]));
      end
    end

  // Frame samples in lane order 30 symbols apart, so that every channel is
  // trained in every frame. A short lane soft reset of a leading channel
  // lands after an output block start (+return_delay, in core cycles, before
  // the first packet is sent). Where the channel is ready again before the
  // deskew's next aligned frame marker, its slot must stay off until the
  // realignment there and then carry the lane's own symbols. Where the
  // estimator's turn comes too late for that, the next channel is tried.
  task automatic run_ready_return();
    int  delay;
    int  channel;
    bit  shown;
    if (!$value$plusargs("return_delay=%d", delay))
      delay = 150;
    if (!$value$plusargs("return_channel=%d", channel))
      channel = 2;
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = 30 * lane;
    start_up("static", 8'hFF, 2, 1'b0);
    u_check.resync_allowed = 1'b1;

    shown = 1'b0;
    for (int attempt = 0; attempt < 4 && !shown; attempt++) begin
      return_within_frame(channel + attempt, delay, shown);
      if (!shown) begin
        wait_ready(8'hFF, 6.0 * FRAME_CYCLES * core_period_ns);
        wait_frames(3);
      end
    end
    if (!shown)
      report("no channel was ready again before the aligned frame marker");
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFF, 1'b0);
  endtask

  task automatic return_within_frame(input int channel, input int delay, output bit shown);
    int     other;
    real    block_ns;
    real    ready_ns;
    real    off_ns;
    longint received_from;
    other = channel == 0 ? 1 : 0;
    wait_block_start(block_ns);
    repeat (delay) @(negedge core_clk);
    u_ring.write(hop(channel), LANE_CTRL, 8'h01);
    u_ring.write(hop(channel), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    held_slot = channel;
    $display("%0.0f ns: channel %0d reset, %0.0f cycles after the block start", $realtime, channel,
             ($realtime - block_ns) / core_period_ns);

    // READY is read back to back while the other slots read on to the
    // aligned marker. The top node samples READY at least 60 ns before the
    // reply's last byte is taken (16 core cycles through the partitions, the
    // crossing and two more bytes), which bounds the time at which the
    // channel was ready again.
    ready_ns = -1.0;
    fork
      begin
        int seen;
        seen = u_ring.read_values.size();
        while (ready_ns < 0.0 && $realtime - block_ns < 2.0 * FRAME_CYCLES * core_period_ns) begin
          u_ring.check(TOP, READY, 8'h00, 8'h00);
          repeat (3) @(negedge ring_clk);
          for (; seen < u_ring.read_values.size(); seen++)
            if (u_ring.read_values[seen] == 8'hFF && ready_ns < 0.0)
              ready_ns = $realtime - 60.0;
        end
        u_ring.wait_idle();
      end
      wait_slot_off(other, off_ns);
    join
    shown = ready_ns >= 0.0 && ready_ns < off_ns;
    $display("READY 0xFF by %0.0f cycles after the block start, slot %0d off at %0.0f cycles",
             (ready_ns - block_ns) / core_period_ns, other, (off_ns - block_ns) / core_period_ns);
    if (!shown)
      $display("channel %0d is not ready again within the frame, so the next channel is tried", channel);

    // Output restart after the realignment
    while (held_slot >= 0 && $realtime - block_ns < 4.0 * FRAME_CYCLES * core_period_ns)
      @(negedge core_clk);
    if (held_slot >= 0) begin
      report("no output block start after the realignment");
      held_slot = -1;
    end
    $display("output restarted %0.0f cycles after the block start, slot %0d valid or not 0 in %0d cycles before it",
             (held_until_ns - block_ns) / core_period_ns, channel, held_errors);
    held_errors = 0;
    if (!shown)
      return;
    received_from = u_check.received[channel];
    wait_frames(2);
    if (u_check.received[channel] - received_from < 2 * FRAME - 1)
      report($sformatf("slot %0d carried %0d symbols in the two frames after the realignment", channel,
                       u_check.received[channel] - received_from));
  endtask

  // Common offset of -20 kHz through a full round of training, loop on. The
  // broadcast phase falls from 0 through the fourth quadrant into the third.
  task automatic run_offset();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = 23 * lane;
    u_check.settle_frames = 1000000;
    start_up("offset", 8'hFF, 2, 1'b1);
    u_check.settle_frames = u_check.frames + 3;
    wait_frames(6);
    if (u_check.symbols_checked == 0)
      report("offset: no decision checked");

    // Loop settings written without a commit stay in their shadows. Either
    // value taken at once would stop or upset the loop, and decisions fail.
    u_ring.write(TOP, LOOP, 8'h00);
    u_ring.write(TOP, LOOP_CTRL, 8'h00);
    u_ring.check(TOP, LOOP_CTRL, 8'h00, 8'hFF);
    u_ring.wait_idle();
    wait_frames(2);
    u_ring.write(TOP, LOOP, 8'h75);
    u_ring.write(TOP, LOOP_CTRL, 8'h01);
    check_status(8'hFF, 1'b0);
  endtask

  // Leading weaker path at 30 dB: exact LLRs and correct decisions at every kept position
  task automatic run_leading_path();
    lane_skew[1] = 77;
    lane_skew[2] = 5;
    lane_skew[3] = 140;
    u_check.decisions = 1'b1;
    start_up("leading", 8'h0F, 1, 1'b0);
    wait_frames(2);
    for (int k = 0; k < NEW; k++)
      if (u_check.kept_errors[k] != 0)
        report($sformatf("leading path: %0d wrong decisions at kept index %0d", u_check.kept_errors[k], k));
    check_status(8'h0F, 1'b0);
  endtask

  // Lane 0 runs its clock from the reset but sends no frame marker, and all
  // eight channels are configured. Channels 1 to 7 must become ready, and a
  // lane soft reset of channel 3 must recover while lane 0 stays dead. Lane
  // 0 then joins once its markers come. Last, its clock stops after
  // acquisition, and a lane soft reset of channel 5 must recover while it is
  // stopped. Each wait allows the eight channels' training twice over.
  task automatic run_dead_lane();
    real limit_ns;
    limit_ns = 2.0 * (1.0 + LANES) * FRAME_CYCLES * core_period_ns;
    lane_framed[0]    = 1'b0;
    valid_expected[0] = 1'b0;
    lane_skew[2] = 60;
    lane_skew[5] = 140;
    lane_skew[6] = 25;
    load_case("static");
    reset_all();
    configure(8'hFF, 2, 1'b0);
    enable_checks();
    u_check.resync_allowed = 1'b1;
    start_traffic(8'hFF);

    // A failed wait ends the run, because every later step needs the channels
    wait_ready(8'hFE, limit_ns);
    if (errors != 0)
      finish_run();
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFE, 1'b0, 8'h01);

    // Lane soft reset of channel 3
    u_check.resync_allowed = 1'b1;
    u_ring.write(hop(3), LANE_CTRL, 8'h01);
    u_ring.wait_idle();
    u_ring.check(TOP, READY, 8'hF6, 8'hFF);
    u_ring.wait_idle();
    repeat (200) @(negedge core_clk);
    valid_expected[3] = 1'b0;
    repeat (500) @(negedge core_clk);
    valid_expected[3] = 1'b1;
    first_valid_ns[3] = -1.0;
    u_ring.write(hop(3), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    wait_ready(8'hFE, limit_ns);
    if (errors != 0)
      finish_run();
    wait_frames(3);
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'hFE, 1'b0, 8'h01);

    // Lane 0's markers come, and it joins
    u_check.resync_allowed = 1'b1;
    lane_framed[0]    = 1'b1;
    valid_expected[0] = 1'b1;
    wait_ready(8'hFF, limit_ns);
    if (errors != 0)
      finish_run();
    wait_frames(3);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'hFF, 1'b0);

    // Lane 0's clock stops and channel 5 is reset. Channel 0 stays ready
    // without data, so the deskew keeps the output off. The lane restarts
    // whole frames later, at its old frame position.
    u_check.resync_allowed = 1'b1;
    u_check.skip[0]        = 1'b1;
    stop_lane_clock(0);
    u_ring.write(hop(5), LANE_CTRL, 8'h01);
    u_ring.wait_idle();
    u_ring.check(TOP, READY, 8'hDF, 8'hFF);
    u_ring.write(hop(5), LANE_CTRL, 8'h00);
    u_ring.wait_idle();
    for (int s = 0; s < LANES; s++)
      first_valid_ns[s] = -1.0;
    wait_ready(8'hFF, limit_ns);
    u_ring.check(hop(0), CHAN_STATUS, 8'h02, 8'h07);
    u_ring.wait_idle();
    if (errors != 0)
      finish_run();
    restart_lane_clock(0, 0, $realtime);
    u_check.skip_ends[0] = 1'b1;
    repeat (3 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.write(hop(0), CHAN_STATUS, 8'h18);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.wait_idle();
    wait_frames(2);
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'hFF, 1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // Test mode
  // ----------------------------------------------------------------------------

  // Every clock stops low before test_mode changes, so that no clock root
  // sees an edge from the switch itself
  task automatic stop_clocks();
    core_running = 1'b0;
    ring_running = 1'b0;
    scan_running = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_running[lane] = 1'b0;
    wait (core_clk === 1'b0 && ring_clk === 1'b0 && scan_clk === 1'b0 && rx_fclk === '0);
  endtask

  task automatic start_clocks();
    core_running = 1'b1;
    ring_running = 1'b1;
    scan_running = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_running[lane] = 1'b1;
  endtask

  // Test mode with scan_clk stopped. Every clock root selects scan_clk, so the
  // design must hold every register and output while the core, ring and lane
  // clocks run. Each lane sends a whole number of frames meanwhile, so its
  // stream goes on at the same frame position once test mode ends.
  task automatic hold_in_test_mode(input int samples);
    logic [191:0] data_held;
    logic [7:0]   valid_held;
    logic         start_held;
    logic [7:0]   ring_held;
    logic         ring_valid_held;
    logic [7:0]   scan_held;
    int           target [LANES];
    bit           sending;

    u_ring.wait_idle();
    repeat (2) @(negedge ring_clk);
    stop_clocks();
    u_check.enabled = 1'b0;
    test_mode       = 1'b1;
    #1.0;
    data_held       = llr_data;
    valid_held      = llr_valid;
    start_held      = llr_block_start;
    ring_held       = ring_out_data;
    ring_valid_held = ring_out_valid;
    scan_held       = scan_out;
    core_running    = 1'b1;
    ring_running    = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane]       = lane_index[lane] + samples;
      lane_running[lane] = 1'b1;
    end

    // A lane stops after its falling edge, so it is told one edge early
    sending = 1'b1;
    while (sending) begin
      #0.1;
      sending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_index[lane] >= target[lane] - 1)
          lane_running[lane] = 1'b0;
        sending = sending || lane_index[lane] < target[lane];
      end
      if (llr_data !== data_held || llr_valid !== valid_held || llr_block_start !== start_held
          || ring_out_data !== ring_held || ring_out_valid !== ring_valid_held || scan_out !== scan_held)
        report($sformatf("test mode: outputs changed with scan_clk stopped, valid %b to %b", valid_held,
                         llr_valid));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (lane_index[lane] != target[lane])
        report($sformatf("test mode: lane %0d sent %0d samples, expected %0d", lane,
                         lane_index[lane] - target[lane] + samples, samples));

    stop_clocks();
    test_mode = 1'b0;
    #1.0;
    start_clocks();
    u_check.enabled = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Model-checking cases
  // ----------------------------------------------------------------------------

  // Output timing of one slot, for ring writes placed against the block grid
  real write_latency_ns = 0.0;

  task automatic wait_block_start(output real at_ns);
    do
      @(negedge core_clk);
    while (llr_block_start !== 1'b1);
    at_ns = $realtime;
  endtask

  // First cycle of a gap of at least four cycles in a slot's valid
  task automatic wait_slot_off(input int s, output real off_ns);
    int idle;
    idle   = 0;
    off_ns = $realtime;
    while (idle < 4) begin
      @(negedge core_clk);
      if (llr_valid[s] === 1'b1)
        idle = 0;
      else begin
        if (idle == 0)
          off_ns = $realtime;
        idle = idle + 1;
      end
    end
  endtask

  // Write so that the data byte takes effect in the 20 ns after land_ns. The
  // header leaves on the second falling ring edge after the request.
  task automatic write_landing(input logic [3:0] node, input logic [7:0] address, input logic [7:0] data,
                               input real land_ns);
    real data_ns;
    u_ring.wait_sent();
    do begin
      @(negedge ring_clk);
      #1.0;
      data_ns = $realtime - 1.0 + 60.0;
    end while (data_ns + write_latency_ns < land_ns);
    if (data_ns + write_latency_ns > land_ns + 20.0)
      report($sformatf("ring: write lands %0.0f ns late", data_ns + write_latency_ns - land_ns));
    u_ring.write(node, address, data);
  endtask

  // Lane clock faults on lane 4 while lanes 0 and 6 run on. MOD 3 is the
  // second code of 64-QAM.
  task automatic run_lane_clock();
    lane_skew[4] = 50;
    lane_skew[6] = 20;
    start_up("static", 8'h51, 3, 1'b0);
    u_check.resync_allowed = 1'b1;

    // Clock stopped for 100 cycles inside a block: underrun and re-acquisition.
    // The block that read the missing samples leaves with zeros in it.
    u_check.skip[4] = 1'b1;
    lane_running[4] = 1'b0;
    repeat (100) @(negedge core_clk);
    lane_running[4] = 1'b1;
    repeat (4 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.check(hop(4), CHAN_STATUS, 8'h13, 8'h1F);
    u_ring.check(TOP, TOP_STATUS, 8'h01, 8'h01);

    // Ones written to read-only and unused addresses, and to another
    // channel's STATUS, leave the sticky bits set
    u_ring.write(TOP, 8'h06, 8'hFF);
    u_ring.write(TOP, READY, 8'hFF);
    u_ring.write(TOP, REVISION, 8'hFF);
    u_ring.write(hop(4), MOD_ACTIVE, 8'hFF);
    u_ring.write(hop(4), 8'h06, 8'hFF);
    u_ring.write(hop(5), CHAN_STATUS, 8'h18);
    u_ring.check(hop(4), CHAN_STATUS, 8'h13, 8'h1F);
    u_ring.check(TOP, TOP_STATUS, 8'h01, 8'h01);
    u_ring.check(hop(4), MOD_ACTIVE, 8'h03, 8'hFF);
    u_ring.check(TOP, REVISION, RELEASE_NUMBER, 8'hFF);
    u_ring.write(hop(4), CHAN_STATUS, 8'h18);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.check(hop(4), CHAN_STATUS, 8'h03, 8'h1F);
    u_ring.check(TOP, TOP_STATUS, 8'h02, 8'h03);
    u_ring.wait_idle();
    u_check.skip_ends[4] = 1'b1;
    wait_frames(2);

    // Clock 2% fast: the capture FIFO overflows until the rate is locked again
    u_check.skip[4] = 1'b1;
    lane_rate[4]    = 1.02;
    repeat (3 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.check(hop(4), CHAN_STATUS, 8'h1B, 8'h1F);
    u_ring.wait_idle();
    lane_rate[4] = 1.0;
    repeat (4 * FRAME_CYCLES) @(negedge core_clk);
    u_ring.write(hop(4), CHAN_STATUS, 8'h18);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.check(hop(4), CHAN_STATUS, 8'h03, 8'h1F);
    u_ring.check(TOP, TOP_STATUS, 8'h02, 8'h03);
    u_ring.wait_idle();
    u_check.skip_ends[4] = 1'b1;
    wait_frames(2);

    // Shortest lane soft reset that the ring allows, with the lane clock
    // stopped. The lane must stay in reset until its clock runs again.
    u_check.skip[4] = 1'b1;
    lane_running[4] = 1'b0;
    repeat (100) @(negedge core_clk);
    u_ring.write(hop(4), LANE_CTRL, 8'h01);
    u_ring.write(hop(4), LANE_CTRL, 8'h00);
    u_ring.check(hop(4), CHAN_STATUS, 8'h04, 8'h1F);
    u_ring.check(TOP, CLEAR, 8'hBE, 8'hFF);
    u_ring.check(TOP, READY, 8'h41, 8'hFF);
    u_ring.wait_idle();
    repeat (20) @(negedge core_clk);
    lane_running[4] = 1'b1;
    first_valid_ns[4] = -1.0;
    u_check.skip_ends[4] = 1'b1;
    wait_ready(8'h51, 8.0 * FRAME_CYCLES * core_period_ns);
    wait_frames(3);
    u_ring.write(TOP, TOP_STATUS, 8'h01);
    u_ring.wait_idle();
    u_check.resync_allowed = 1'b0;
    wait_frames(2);
    check_status(8'h51, 1'b0);
  endtask

  // Bank swaps of lane 2 alone, which is trained in every frame. Its block 2
  // makes the swap, and starts START_LEAD - 2N cycles before llr_block_start
  // (17 at N = 32). The training of a frame is taken START_LEAD - 3 cycles
  // before that frame's llr_block_start (78), and its shadow writes run from
  // START_LEAD - 20 (61) to START_LEAD - 19 - N (30) cycles before it.
  task automatic run_coefficient();
    real sent_ns;
    real off_ns;
    real frame_start_ns;
    real frame_ns;
    real swap_block_ns;
    real take_ns;
    real writes_ns;
    lane_skew[2] = 30;
    start_up("static", 8'h04, 2, 1'b0);
    u_check.bank_check     = 1'b1;
    u_check.resync_allowed = 1'b1;
    frame_ns      = FRAME_CYCLES * core_period_ns;
    swap_block_ns = (2 * N - START_LEAD) * core_period_ns;
    take_ns       = (START_LEAD - 3) * core_period_ns;
    writes_ns     = (START_LEAD - 20) * core_period_ns;

    // Short lane soft reset, which also gives the write latency. The output
    // falls about five cycles after the reset takes effect.
    u_ring.write(hop(2), LANE_CTRL, 8'h01);
    u_ring.wait_sent();
    sent_ns = u_ring.sent_ns;
    u_ring.write(hop(2), LANE_CTRL, 8'h00);
    wait_slot_off(2, off_ns);
    write_latency_ns = off_ns - sent_ns - 5.0 * core_period_ns;
    $display("ring write latency %0.1f ns", write_latency_ns);
    u_ring.wait_idle();
    first_valid_ns[2] = -1.0;
    wait_ready(8'h04, 6.0 * frame_ns);
    wait_frames(2);

    // Second coefficient set: every block comes whole from one bank
    u_check.bank_next[2] = 1;
    u_ring.write(TOP, EST_NOISE + 8'd2, case_settings[20][7:0]);
    u_ring.wait_idle();
    wait_frames(3);
    if (u_check.bank[2] != 1 || u_check.bank_switches[2] != 1)
      report($sformatf("slot 2 on coefficient set %0d after %0d changes, expected set 1 after one",
                       u_check.bank[2], u_check.bank_switches[2]));

    // Short lane soft reset in the block that made the swap
    wait_block_start(frame_start_ns);
    write_landing(hop(2), LANE_CTRL, 8'h01, frame_start_ns + frame_ns + swap_block_ns + 6.0 * core_period_ns);
    u_ring.write(hop(2), LANE_CTRL, 8'h00);
    u_ring.check(TOP, READY, 8'h00, 8'hFF);
    u_ring.wait_idle();
    first_valid_ns[2] = -1.0;
    wait_ready(8'h04, 6.0 * frame_ns);
    wait_frames(2);

    // Lane soft reset inside the shadow writes of the first training with the
    // first set, which leaves the shadow bank mixed. The first set is written
    // after the next training was taken, so the output stays on the second
    // set up to the reset, and no swap may follow until a later training is
    // complete.
    wait_block_start(frame_start_ns);
    write_landing(TOP, EST_NOISE + 8'd2, case_settings[11][7:0], frame_start_ns + frame_ns - take_ns
                  + 300.0 * core_period_ns);
    write_landing(hop(2), LANE_CTRL, 8'h01, frame_start_ns + 2.0 * frame_ns - writes_ns + 6.0 * core_period_ns);
    u_ring.write(hop(2), LANE_CTRL, 8'h00);
    u_ring.check(TOP, READY, 8'h00, 8'hFF);
    u_ring.wait_idle();
    u_check.bank[2]      = 0;
    u_check.bank_next[2] = 0;
    first_valid_ns[2]    = -1.0;
    wait_ready(8'h04, 6.0 * frame_ns);
    wait_frames(3);

    // Short lane soft reset while the estimator takes the training block,
    // which it abandons. The channel trains again on the same set.
    wait_block_start(frame_start_ns);
    write_landing(hop(2), LANE_CTRL, 8'h01, frame_start_ns + frame_ns - take_ns + 4.0 * core_period_ns);
    u_ring.write(hop(2), LANE_CTRL, 8'h00);
    u_ring.check(TOP, READY, 8'h00, 8'hFF);
    u_ring.wait_idle();
    first_valid_ns[2] = -1.0;
    wait_ready(8'h04, 6.0 * frame_ns);
    wait_frames(3);
    u_check.resync_allowed = 1'b0;
    wait_frames(1);
    check_status(8'h04, 1'b0);
  endtask

endmodule
