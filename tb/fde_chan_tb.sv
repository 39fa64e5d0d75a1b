// ----------------------------------------------------------------------------
// fde_chan_tb.sv : self-checking testbench of the channel partition
// ----------------------------------------------------------------------------

module fde_chan_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import fde_pkg::N;

  // Frame sizes from the transform length
  localparam int LOG2N  = $clog2(N);
  localparam int NEW    = 3 * N / 4;
  localparam int OVL    = N / 4;
  localparam int DLY    = N / 8;
  localparam int UW_LEN = N / 8;
  localparam int BLOCKS = 1024 / N;
  localparam int FRAME  = BLOCKS * NEW;
  localparam int MARKER = OVL + DLY;

  // Latencies in cycles from a block's coef_first, which is the cycle after
  // the forward transform presents its bin 0
  localparam int TRANSFORM_LATENCY = N + LOG2N + 3 * ((LOG2N - 1) / 2) + 1;
  localparam int PHASE_LEAD        = 5;
  localparam int TRAIN_LAG         = 3;
  localparam int INVERSE_LAG       = 6 + TRANSFORM_LATENCY;
  localparam int LLR_LAG           = INVERSE_LAG + 6;
  localparam int PILOT_LAG         = INVERSE_LAG + MARKER + UW_LEN - 1 + 29;
  localparam int RECORD_SPAN       = LLR_LAG + N + PILOT_LAG;

  // A block start off the grid discards what the transforms hold. Counted
  // from the new block's coef_first, coef_ren falls FETCH_CUT cycles before
  // it, and llr_valid LLR_CUT cycles after it (inverse input, its output a
  // cycle later, then the demapper).
  localparam int FETCH_CUT = TRANSFORM_LATENCY - 1;
  localparam int LLR_CUT   = 7 + 6;

  localparam int MAX_FRAMES  = 8;
  localparam int MAX_CHECKS  = 2;
  localparam int MAX_PRINTED = 30;

  localparam logic [7:0] LANE_CTRL    = 8'h00;
  localparam logic [7:0] MOD          = 8'h01;
  localparam logic [7:0] NOISE        = 8'h02;
  localparam logic [7:0] STATUS       = 8'h03;
  localparam logic [7:0] MOD_ACTIVE   = 8'h04;
  localparam logic [7:0] NOISE_ACTIVE = 8'h05;

  localparam logic [7:0] NOISE_RESET = 8'h20;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real  core_period_ns = 0.941176;
  logic core_clk       = 1'b0;
  logic scan_clk;
  bit   core_running   = 1'b1;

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

  // The top feeds scan_clk from its muxed core clock, so in func the pin
  // carries core_clk
  assign scan_clk = core_clk;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  // Every input is driven on the falling core edge from the bench's own
  // variables, and every variable that a clocked process reads is set in
  // its declaration.
  logic             rst_n         = 1'b0;
  logic             test_mode     = 1'b0;
  logic [31:0]      coef_rdata    = '0;
  logic             coef_rvalid   = 1'b0;
  logic             coef_ready    = 1'b0;
  logic [11:0]      phase         = '0;
  logic [7:0]       ring_in_data  = '0;
  logic             ring_in_valid = 1'b0;
  logic             ring_commit   = 1'b0;

  logic             rx_fclk;
  logic [19:0]      rx_data;
  logic             rx_frame;
  logic [1:0]       scan_out;
  logic [LOG2N-1:0] coef_raddr;
  logic             coef_ren;
  logic             coef_first;
  logic             coef_clear;
  logic [31:0]      train_data;
  logic             train_valid;
  logic             train_first;
  logic [11:0]      pilot_err;
  logic             pilot_valid;
  logic [23:0]      llr_data;
  logic             llr_valid;
  logic             llr_first;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;

  fde_chan dut (
    .rx_fclk        (rx_fclk),
    .rx_data        (rx_data),
    .rx_frame       (rx_frame),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .coef_raddr     (coef_raddr),
    .coef_ren       (coef_ren),
    .coef_first     (coef_first),
    .coef_rdata     (coef_rdata),
    .coef_rvalid    (coef_rvalid),
    .coef_ready     (coef_ready),
    .coef_clear     (coef_clear),
    .train_data     (train_data),
    .train_valid    (train_valid),
    .train_first    (train_first),
    .pilot_err      (pilot_err),
    .pilot_valid    (pilot_valid),
    .phase          (phase),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_commit    (ring_commit)
  );

  // ----------------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------------

  logic [31:0] case_settings [32];
  logic [19:0] lane_words    [FRAME];
  logic [31:0] coef_words    [N];
  logic [11:0] phase_words   [MAX_FRAMES * BLOCKS];
  logic [31:0] symbol_words  [MAX_FRAMES * BLOCKS * N];
  logic [31:0] train_words   [MAX_FRAMES * N];
  logic [11:0] pilot_words   [MAX_FRAMES * BLOCKS];
  logic [23:0] llr_words     [MAX_CHECKS * MAX_FRAMES * BLOCKS * N];
  int          case_frames = 1;
  string       case_name   = "partition";

  // Sent bits of a top case, eight lanes of one frame, and the lane whose
  // decisions are judged (none if negative)
  localparam int CASE_LANES = 8;

  logic [7:0] bit_words [CASE_LANES * FRAME];
  int         decision_lane = -1;

  task automatic load_case();
    string directory;
    int    checks;
    int    count;
    int    mod;
    int    noise;
    int    wrong;
    directory = {"tests/cases/", case_name};
    $readmemh({directory, "/case.hex"}, case_settings);
    $readmemh({directory, "/lane.hex"}, lane_words);
    $readmemh({directory, "/coef.hex"}, coef_words);
    $readmemh({directory, "/phase.hex"}, phase_words);
    $readmemh({directory, "/symbols.hex"}, symbol_words);
    $readmemh({directory, "/train.hex"}, train_words);
    $readmemh({directory, "/pilot.hex"}, pilot_words);
    $readmemh({directory, "/llr.hex"}, llr_words);
    case_frames = case_settings[1];
    checks      = case_settings[2];
    if (case_settings[0] != N || case_frames < 1 || case_frames > MAX_FRAMES || checks < 1 || checks > MAX_CHECKS)
      report($sformatf("case: made for N = %0d with %0d frames and %0d demapper settings, bench has N = %0d",
                       case_settings[0], case_frames, checks, N));

    // The demapper below must reproduce the model's words at every setting
    count = case_frames * BLOCKS * N;
    for (int check = 0; check < checks && check < MAX_CHECKS; check++) begin
      mod   = case_settings[3 + 2 * check];
      noise = case_settings[4 + 2 * check];
      wrong = 0;
      for (int index = 0; index < count; index++)
        if (demap(symbol_words[index], mod, noise) !== llr_words[check * count + index])
          wrong = wrong + 1;
      if (wrong != 0)
        report($sformatf("case: expected demapper differs from the model in %0d words at MOD %0d, NOISE %0d", wrong,
                         mod, noise));
    end
    $display("case %s: N = %0d, %0d frames of phases", case_name, N, case_frames);
  endtask

  // ----------------------------------------------------------------------------
  // Expected demapper
  // ----------------------------------------------------------------------------

  function automatic logic [3:0] scale(input int metric, input int noise);
    int value;
    if (metric > 8191)
      metric = 8191;
    if (metric < -8192)
      metric = -8192;
    value = (metric * noise + 512) >>> 10;
    if (value > 7)
      value = 7;
    if (value < -8)
      value = -8;
    return value[3:0];
  endfunction

  function automatic logic [23:0] demap(input logic [31:0] symbol, input int mod, input int noise);
    logic [23:0] word;
    int          part;
    int          first;
    int          second;
    word = 24'h0;
    for (int component = 0; component < 2; component++) begin
      part   = component == 0 ? int'($signed(symbol[15:0])) : int'($signed(symbol[31:16]));
      first  = 256 - (part < 0 ? -part : part);
      second = 128 - (first < 0 ? -first : first);
      word[4 * component +: 4] = scale(part, noise);
      if (mod != 0)
        word[8 + 4 * component +: 4] = scale(first, noise);
      if (mod >= 2)
        word[16 + 4 * component +: 4] = scale(second, noise);
    end
    return word;
  endfunction

  function automatic logic [LOG2N-1:0] bit_reverse(input int value);
    logic [LOG2N-1:0] result;
    for (int bit_index = 0; bit_index < LOG2N; bit_index++)
      result[bit_index] = value[LOG2N-1-bit_index];
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------------------

  // The lane repeats the case's frame. Traffic starts one block ahead of a
  // frame start, so that the first block's window is whole.
  logic        lane_running  = 1'b1;
  real         lane_rate     = 1.0;
  real         lane_phase_ns = 0.3;
  string       frame_edge    = "";
  bit          traffic       = 1'b0;
  int          traffic_from  = 0;
  int          lane_index;
  logic [19:0] lane_sample;
  logic        lane_frame;

  function automatic int lane_position(input int index);
    return (index - traffic_from + FRAME - NEW) % FRAME;
  endfunction

  always_comb lane_sample = (traffic && lane_index >= traffic_from) ? lane_words[lane_position(lane_index)] : 20'h0;
  always_comb lane_frame  = traffic && lane_index >= traffic_from && lane_position(lane_index) == 0;

  lane_source u_lane (
    .core_period_ns (core_period_ns),
    .rate           (lane_rate),
    .running        (lane_running),
    .phase_ns       (lane_phase_ns),
    .sample         (lane_sample),
    .frame          (lane_frame),
    .index          (lane_index),
    .rx_fclk        (rx_fclk),
    .rx_data        (rx_data),
    .rx_frame       (rx_frame)
  );

  // ----------------------------------------------------------------------------
  // Errors and the end of a run
  // ----------------------------------------------------------------------------

  int     errors = 0;
  longint cycle  = 0;
  string  test;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= MAX_PRINTED)
      $error("cycle %0d: %s", cycle, text);
  endtask

  // Watchdog
  initial begin
    #1.0;
    #(40000.0);
    report($sformatf("watchdog: test %s still running", test));
    $display("BENCH FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Block records
  // ----------------------------------------------------------------------------

  // A record is opened at every coef_first and gives the expected value of
  // every output that the block drives, cycle by cycle, from its phase slot
  // in the case.
  typedef struct {
    longint first;
    longint fetch_end;
    longint llr_end;
    int     frame;
    int     block;
    int     slot;
    bit     ready;
    bit     dirty;
    bit     cut;
    bit     pilot_free;
  } block_record;

  block_record records [$];

  bit     judging      = 1'b0;
  longint judged_from  = 0;
  bit     have_grid    = 1'b0;
  longint last_first   = 0;
  int     last_block   = 0;
  int     frame_count  = -1;

  // Lane disturbances: a block may then be missing, a new acquisition may
  // start off the grid, and blocks read around the fault are not compared.
  bit     disturbed    = 1'b0;
  bit     dirty_blocks = 1'b0;
  longint cut_cycle    = -1;
  bit     lane_fault   = 1'b0;
  int     cut_bins     [$];

  // Lane held in reset by a run, and its release after the last reset. The
  // write side leaves reset two rising lane edges after the request ends, at
  // least one lane period (2.7 cycles), and its release then passes a
  // two-stage synchronizer, the read side's register, the pipeline reset and
  // the coef_clear register. coef_clear therefore falls no earlier than
  // CLEAR_MIN cycles after the last cycle of the reset, and once low stays
  // low for a frame.
  localparam int CLEAR_MIN = 8;
  localparam int CLEAR_MAX = 24;

  bit     hold_clear   = 1'b0;
  longint release_from = -1;
  longint low_until    = 0;
  int     releases     = 0;
  int     falls_seen   = 0;

  // STATUS bit 0 in a lane reset. The interface lets it read 1 for up to
  // BIT0_OPEN cycles after the lane domain enters reset, and gives 0 from
  // then on until the domain is released. The domain enters reset in the
  // cycle before coef_clear rises.
  localparam int BIT0_OPEN  = 20;
  localparam int BIT0_FREE  = 0;
  localparam int BIT0_MASK  = 1;
  localparam int BIT0_ZERO  = 2;

  longint clear_rose   = -1;
  int     bit0_masked  = 0;
  int     bit0_checked = 0;

  // Counters
  int blocks_seen      = 0;
  int fetches_checked  = 0;
  int train_checked    = 0;
  int symbols_checked  = 0;
  int pilots_checked   = 0;
  int ready_blocks     = 0;
  int quiet_checked    = 0;
  int ring_bytes       = 0;
  int acquisitions     = 0;
  int decisions        = 0;
  int quadrant_blocks  [4] = '{default: 0};

  function automatic int slot_of(input int frame, input int block);
    return (frame % case_frames) * BLOCKS + block;
  endfunction

  // ----------------------------------------------------------------------------
  // Inputs of the top side
  // ----------------------------------------------------------------------------

  // Pin history by cycle, for the registered inputs
  logic             ready_pin     [8] = '{default: 1'b0};
  logic             fetch_valid   [2] = '{default: 1'b0};
  logic [LOG2N-1:0] fetch_address [2] = '{default: '0};

  // coef_ready: planned value, and cycles at which the plan changes
  bit     ready_plan = 1'b0;
  longint ready_at     [$];
  bit     ready_values [$];

  task automatic plan_ready(input longint at, input bit value);
    int place;
    place = ready_at.size();
    while (place > 0 && ready_at[place-1] > at)
      place = place - 1;
    ready_at.insert(place, at);
    ready_values.insert(place, value);
  endtask

  // Phase: the slot value is driven only in the cycle that the partition
  // samples, and a scrambled word in every other cycle
  logic [31:0] scramble = 32'h1ACE_B00C;

  // Ring commit and the shadow registers
  bit         commit_request = 1'b0;
  bit         commit_pending = 1'b0;
  longint     commit_cycle   = 0;
  logic [1:0] mod_shadow     = '0;
  logic [7:0] noise_shadow   = NOISE_RESET;

  // Settings in use at the demapper input, by inverse output cycle
  longint settings_from  [$];
  int     settings_mod   [$];
  int     settings_noise [$];

  // The settings in use before a reset stay listed, because the symbols
  // already past the demapper input still reach llr_data in the first
  // cycle of rst_n.
  task automatic reset_settings(input longint from);
    mod_shadow     = '0;
    noise_shadow   = NOISE_RESET;
    commit_pending = 1'b0;
    settings_from.push_back(from);
    settings_mod.push_back(0);
    settings_noise.push_back(NOISE_RESET);
  endtask

  function automatic int settings_index(input longint at);
    int index;
    index = 0;
    for (int entry = 0; entry < settings_from.size(); entry++)
      if (settings_from[entry] <= at)
        index = entry;
    return index;
  endfunction

  // Reset requests from the runs, applied on the next falling edge
  bit reset_request = 1'b0;
  bit reset_value   = 1'b0;

  // ----------------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------------

  // Bytes to send, with the byte and mask expected back two cycles later
  logic [7:0] ring_send        [$];
  logic [7:0] ring_send_expect [$];
  logic [7:0] ring_send_mask   [$];
  logic [7:0] ring_drop        [$];
  longint     ring_due         [$];
  logic [7:0] ring_due_data    [$];
  logic [7:0] ring_due_mask    [$];
  int         ring_send_bit0   [$];
  int         ring_due_bit0    [$];

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                             input logic [7:0] header_back, input logic [7:0] data_back, input logic [7:0] mask);
    ring_send.push_back(header);
    ring_send_expect.push_back(header_back);
    ring_send_mask.push_back(8'hFF);
    ring_send.push_back(address);
    ring_send_expect.push_back(address);
    ring_send_mask.push_back(8'hFF);
    ring_send.push_back(data);
    ring_send_expect.push_back(data_back);
    ring_send_mask.push_back(mask);
    ring_send_bit0.push_back(BIT0_FREE);
    ring_send_bit0.push_back(BIT0_FREE);
    ring_send_bit0.push_back(BIT0_FREE);
  endtask

  // Access of this node (hop 0), which comes back with done set. A run
  // waits for its writes to land before it commits them.
  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_packet({1'b1, 1'b0, 6'h00}, address, data, {1'b1, 1'b1, 6'h00}, data, 8'hFF);
    case (address)
      MOD     : mod_shadow   = data[1:0];
      NOISE   : noise_shadow = data;
      default : ;
    endcase
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [7:0] value, input logic [7:0] mask);
    ring_packet({1'b0, 1'b0, 6'h00}, address, 8'h5A, {1'b0, 1'b1, 6'h00}, value, mask);
  endtask

  // STATUS read in a lane reset, with bit 0 judged by check_running_bit
  task automatic ring_check_reset_status(input logic [7:0] value, input logic [7:0] mask, input int bit0);
    ring_check(STATUS, value, mask & 8'hFE);
    ring_send_bit0[ring_send_bit0.size() - 1] = bit0;
  endtask

  // Packets for later nodes and returning packets pass unchanged but for the hop
  task automatic ring_pass(input logic write, input logic [3:0] hop, input logic [7:0] address,
                           input logic [7:0] data);
    ring_packet({write, 1'b0, 2'b00, hop}, address, data, {write, 1'b0, 2'b00, hop - 4'd1}, data, 8'hFF);
    ring_packet({write, 1'b1, 2'b00, hop}, address, data, {write, 1'b1, 2'b00, hop}, data, 8'hFF);
  endtask

  task automatic ring_wait();
    int waited;
    waited = 0;
    while ((ring_send.size() > 0 || ring_due.size() > 0) && waited < 1000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (ring_send.size() > 0 || ring_due.size() > 0)
      report("ring: bytes still outstanding");
  endtask

  // ----------------------------------------------------------------------------
  // Per-cycle checks and drive
  // ----------------------------------------------------------------------------

  // Values that the outputs must show between transfers. train_data and
  // pilot_err hold their last load and are 0 after coef_clear; llr_data
  // demaps whatever leaves the inverse transform, which is a zero symbol
  // between blocks once the pipeline holds nothing from before a reset.
  logic [31:0] train_expect;
  bit          train_known = 1'b0;
  logic [11:0] pilot_expect;
  bit          pilot_known = 1'b0;
  longint      llr_settled = 0;
  logic        clear_last  = 1'b1;
  logic        reset_last  = 1'b0;
  logic        reset_older = 1'b0;

  // coef_raddr counts on between blocks in the grid of the next block,
  // which it takes N - 1 cycles before that block's coef_first. From the
  // first cycle with coef_clear low, the position pipeline refills from its
  // reset for TRANSFORM_LATENCY - N + 2 cycles, and the address then runs
  // in the grid of a block that would start TRANSFORM_LATENCY cycles later.
  localparam int HISTORY = 2 * N;

  logic [LOG2N-1:0] address_seen [HISTORY];
  logic             clear_seen   [HISTORY];
  longint           grid_first   [$];
  longint           transient_to = 0;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (judging) begin
      check_cycle();
      check_ring();
    end
    drive_cycle();
    clear_last  = coef_clear;
    reset_older = reset_last;
    reset_last  = rst_n;
  end

  task automatic check_cycle();
    block_record record;
    int          fetch_index;
    int          train_index;
    int          llr_index;
    int          pilot_index;
    int          n;
    int          settings;
    bit          expect_valid;
    logic [23:0] expected_llr;

    // scan_out is 0 in RTL and the last register of its chain once stitched,
    // so only its being known is judged
    if ($isunknown({coef_ren, coef_first, coef_clear, train_valid, train_first, pilot_valid, llr_valid, llr_first,
                    ring_out_valid, scan_out}))
      report("unknown control output");
    // coef_clear is the pipeline reset one cycle late. In the first cycle of
    // rst_n the outputs continue the cycle before and are judged with the
    // blocks in flight. With the lane steady, coef_clear must keep its level.
    if (reset_last === 1'b0 && reset_older === 1'b1) begin
      $display("cycle %0d: first cycle of rst_n, coef_clear %b, ren %b, train %b, pilot %b, llr %b", cycle,
               coef_clear, coef_ren, train_valid, pilot_valid, llr_valid);
      if (!disturbed && coef_clear !== clear_last)
        report($sformatf("coef_clear %b in the first cycle of rst_n, %b in the cycle before", coef_clear,
                         clear_last));
    end
    if (reset_older === 1'b0 && coef_clear !== 1'b1)
      report("coef_clear low from the second cycle of rst_n");
    check_release();
    if (coef_clear === 1'b1 && clear_last !== 1'b1)
      clear_rose = cycle;

    // A lane reset or core reset empties the channel
    if (coef_clear === 1'b1) begin
      records.delete();
      grid_first.delete();
      have_grid     = 1'b0;
      cut_cycle     = -1;
      quiet_checked = quiet_checked + 1;
      train_expect  = '0;
      train_known   = 1'b1;
      pilot_expect  = '0;
      pilot_known   = 1'b1;
      llr_settled   = cycle + LLR_LAG + N;
      if ({coef_ren, coef_first, train_valid, train_first, pilot_valid, llr_valid, llr_first} !== 7'b0)
        report($sformatf("valid output while coef_clear is high: ren %b first %b train %b %b pilot %b llr %b %b",
                         coef_ren, coef_first, train_valid, train_first, pilot_valid, llr_valid, llr_first));
      if (llr_data !== 24'h0)
        report($sformatf("llr: data %06h while coef_clear is high", llr_data));
    end
    else if (clear_last === 1'b1) begin
      transient_to = cycle + TRANSFORM_LATENCY - N + 2;
      grid_first.push_back(cycle + TRANSFORM_LATENCY);
    end
    check_address();

    // New block
    if (coef_first === 1'b1)
      open_block();

    fetch_index = -1;
    train_index = -1;
    llr_index   = -1;
    pilot_index = -1;
    for (int index = 0; index < records.size(); index++) begin
      if (cycle >= records[index].first && cycle < records[index].fetch_end)
        fetch_index = index;
      if (records[index].block == 0 && cycle >= records[index].first + TRAIN_LAG
          && cycle < records[index].fetch_end + TRAIN_LAG)
        train_index = index;
      if (cycle >= records[index].first + LLR_LAG && cycle < records[index].llr_end)
        llr_index = index;
      if (records[index].block != 0 && cycle == records[index].first + PILOT_LAG)
        pilot_index = index;
      if (records[index].block == 0 && cycle == records[index].first + INVERSE_LAG + MARKER)
        frame_marker();
    end

    // Coefficient fetch in the forward transform's bin order. During a lane
    // fault the fetch may stop inside a block, which a block start off the
    // grid must then explain.
    if (fetch_index >= 0 && disturbed && cycle > records[fetch_index].first
        && coef_ren === 1'b0 && coef_first === 1'b0) begin
      cut_block(fetch_index);
      fetch_index = -1;
    end
    if (fetch_index >= 0) begin
      record = records[fetch_index];
      n = int'(cycle - record.first);
      fetches_checked = fetches_checked + 1;
      if (coef_ren !== 1'b1 || coef_first !== (n == 0))
        report($sformatf("fetch: bin %0d of block %0d: ren %b first %b", n, record.block, coef_ren, coef_first));
    end
    else if (coef_ren !== 1'b0 || coef_first !== 1'b0)
      report($sformatf("fetch: ren %b first %b outside a block", coef_ren, coef_first));
    if (cut_cycle >= 0 && cycle > cut_cycle + FETCH_CUT) begin
      report($sformatf("fetch: stopped in cycle %0d without a block start off the grid", cut_cycle));
      cut_cycle = -1;
    end

    // Training tap, and train_data held between training blocks
    if (train_index >= 0) begin
      record = records[train_index];
      n = int'(cycle - record.first - TRAIN_LAG);
      train_expect = train_words[(record.frame % case_frames) * N + n];
      train_known  = !record.dirty;
      if (train_valid !== 1'b1 || train_first !== (n == 0))
        report($sformatf("train: position %0d: valid %b first %b", n, train_valid, train_first));
      if (train_known)
        train_checked = train_checked + 1;
    end
    else if (train_valid !== 1'b0 || train_first !== 1'b0)
      report($sformatf("train: valid %b first %b outside a training block", train_valid, train_first));
    if (train_known && train_data !== train_expect)
      report($sformatf("train: data %08h with valid %b, expected %08h", train_data, train_valid, train_expect));

    // LLR symbols, their valid from the block's ready state and the
    // registered coef_ready, and the demapped word in every kept cycle. A
    // block cut short in the forward transform may leave its first outputs,
    // ready or not, but never a frame marker.
    if (llr_index >= 0) begin
      record = records[llr_index];
      n = int'(cycle - record.first - LLR_LAG);
      expect_valid = n >= OVL && record.ready && ready_pin[(cycle - 2) % 8] === 1'b1;
      if (record.cut) begin
        if (llr_first !== 1'b0 || (llr_valid === 1'b1 && n < OVL))
          report($sformatf("llr: block %0d cut short, output %0d: valid %b first %b", record.block, n, llr_valid,
                           llr_first));
      end
      else if (llr_valid !== expect_valid || llr_first !== (expect_valid && record.block == 0 && n == MARKER))
        report($sformatf("llr: block %0d output %0d: valid %b first %b, expected valid %b", record.block, n,
                         llr_valid, llr_first, expect_valid));
      if (!record.dirty) begin
        settings     = settings_index(cycle - 6);
        expected_llr = demap(symbol_words[record.slot * N + n], settings_mod[settings], settings_noise[settings]);
        symbols_checked = symbols_checked + 1;
        if (llr_data !== expected_llr)
          report($sformatf("llr: frame %0d block %0d output %0d: %06h, expected %06h (mod %0d, noise %0d)",
                           record.frame, record.block, n, llr_data, expected_llr, settings_mod[settings],
                           settings_noise[settings]));
        if (decision_lane >= 0 && llr_valid === 1'b1)
          check_decision(record.block, n, settings_mod[settings]);
      end
      if (llr_settled <= cycle)
        llr_settled = cycle + 1;
    end
    else begin
      if (llr_valid !== 1'b0 || llr_first !== 1'b0)
        report($sformatf("llr: valid %b first %b outside a block", llr_valid, llr_first));
      if (cycle >= llr_settled && coef_clear !== 1'b1) begin
        settings     = settings_index(cycle - 6);
        expected_llr = demap(32'h0, settings_mod[settings], settings_noise[settings]);
        if (llr_data !== expected_llr)
          report($sformatf("llr: %06h between blocks, expected the zero symbol's %06h", llr_data, expected_llr));
      end
    end

    // One pilot error per block but block 0, loaded for a block that
    // is not ready too, and held until the next
    if (pilot_index >= 0) begin
      record = records[pilot_index];
      expect_valid = record.ready && ready_pin[(cycle - 2) % 8] === 1'b1;
      if (pilot_valid !== expect_valid && !record.pilot_free)
        report($sformatf("pilot: block %0d: valid %b, expected %b", record.block, pilot_valid, expect_valid));
      pilot_expect = pilot_words[record.slot];
      pilot_known  = !record.dirty && !record.pilot_free;
      if (pilot_known)
        pilots_checked = pilots_checked + 1;
    end
    else if (pilot_valid !== 1'b0)
      report("pilot: valid outside its cycle");
    if (pilot_known && pilot_err !== pilot_expect)
      report($sformatf("pilot: pilot_err %0d with valid %b, expected %0d", $signed(pilot_err), pilot_valid,
                       $signed(pilot_expect)));

    // Records that have finished
    while (records.size() > 0 && cycle > records[0].first + RECORD_SPAN)
      void'(records.pop_front());
  endtask

  task automatic check_release();
    if (hold_clear && coef_clear !== 1'b1)
      report("coef_clear low while the lane is held in reset");
    if (release_from >= 0) begin
      if (coef_clear !== 1'b1) begin
        $display("cycle %0d: coef_clear falls %0d cycles after the reset ends", cycle, cycle - release_from);
        falls_seen = falls_seen + 1;
        if (cycle - release_from < CLEAR_MIN)
          report($sformatf("coef_clear fell %0d cycles after the reset ended, before the write side can be out of reset",
                           cycle - release_from));
        low_until    = cycle + FRAME;
        release_from = -1;
      end
      else if (cycle - release_from > CLEAR_MAX) begin
        report($sformatf("coef_clear still high %0d cycles after the reset ended", cycle - release_from));
        release_from = -1;
      end
    end
    else if (cycle < low_until && coef_clear !== 1'b0) begin
      report("coef_clear high again after the release, with no reset");
      low_until = 0;
    end
  endtask

  // A read masked in bit 0 must lie inside the open window, and a read
  // after it must give 0. Both need the lane domain still in reset, with
  // coef_clear high since it rose. The read is taken in the cycle in which
  // the data byte is offered, two before it returns.
  task automatic check_running_bit(input logic value, input int kind);
    longint since;
    string  judged;
    since  = cycle - 2 - (clear_rose - 1);
    judged = "checked";
    if (kind == BIT0_MASK)
      judged = "masked";
    $display("cycle %0d: STATUS bit 0 %b read %0d cycles after the lane domain entered reset, %s", cycle, value,
             since, judged);
    if (clear_rose < 0 || coef_clear !== 1'b1)
      report("STATUS bit 0: lane domain out of reset at the read, where neither its mask nor its check applies");
    else if (kind == BIT0_MASK && since >= BIT0_OPEN)
      report($sformatf("STATUS bit 0 masked %0d cycles after the lane domain entered reset, past the %0d cycles in which it may read 1",
                       since, BIT0_OPEN));
    else if (kind == BIT0_ZERO && since < BIT0_OPEN)
      report($sformatf("STATUS bit 0 checked %0d cycles after the lane domain entered reset, inside the %0d cycles in which it may read 1",
                       since, BIT0_OPEN));
    else if (kind == BIT0_ZERO && value !== 1'b0)
      report($sformatf("STATUS bit 0 reads %b %0d cycles after the lane domain entered reset, expected 0", value, since));
    if (kind == BIT0_MASK)
      bit0_masked = bit0_masked + 1;
    else
      bit0_checked = bit0_checked + 1;
  endtask

  // Ring bytes come back two cycles after they are sent, and the output is
  // 0 in every other cycle
  task automatic check_ring();
    if (ring_due.size() > 0 && ring_due[0] == cycle) begin
      ring_bytes = ring_bytes + 1;
      if (ring_out_valid !== 1'b1 || ((ring_out_data ^ ring_due_data[0]) & ring_due_mask[0]) != 8'h00)
        report($sformatf("ring: valid %b byte %02h, expected %02h (mask %02h)", ring_out_valid, ring_out_data,
                         ring_due_data[0], ring_due_mask[0]));
      if (ring_due_bit0[0] != BIT0_FREE)
        check_running_bit(ring_out_data[0], ring_due_bit0[0]);
      void'(ring_due.pop_front());
      void'(ring_due_data.pop_front());
      void'(ring_due_mask.pop_front());
      void'(ring_due_bit0.pop_front());
    end
    else if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
      report($sformatf("ring: valid %b byte %02h out of turn", ring_out_valid, ring_out_data));
  endtask

  // Every LLR in use of a data symbol must be nonzero with the sent bit's sign
  task automatic check_decision(input int block, input int n, input int mod);
    int         position;
    int         used;
    logic [7:0] sent;
    position = (block * NEW + n - OVL - DLY + FRAME) % FRAME;
    sent     = bit_words[decision_lane * FRAME + position];
    if (!sent[7])
      return;
    used      = mod == 0 ? 2 : (mod == 1 ? 4 : 6);
    decisions = decisions + 1;
    for (int index = 0; index < used; index++)
      if (llr_data[4 * index +: 4] == 4'h0 || llr_data[4 * index + 3] != sent[index]) begin
        report($sformatf("decision: frame position %0d, LLR %0d is %0d, sent bit %b", position, index,
                         $signed(llr_data[4 * index +: 4]), sent[index]));
        break;
      end
  endtask

  // coef_raddr in every cycle, judged N cycles late, when the grid that
  // applied is known
  task automatic check_address();
    longint at;
    longint first;
    address_seen[cycle % HISTORY] = coef_raddr;
    clear_seen[cycle % HISTORY]   = coef_clear;
    at = cycle - N;
    if (at < judged_from)
      return;
    while (grid_first.size() > 1 && grid_first[1] - N + 1 <= at)
      void'(grid_first.pop_front());
    if (clear_seen[at % HISTORY] === 1'b1) begin
      if (address_seen[at % HISTORY] !== '0)
        report($sformatf("fetch: address %0d in cycle %0d while coef_clear is high", address_seen[at % HISTORY], at));
      return;
    end
    if (at < transient_to || grid_first.size() == 0 || grid_first[0] - N + 1 > at)
      return;
    first = grid_first[0];
    if (address_seen[at % HISTORY] !== bit_reverse(int'(((at - first) % N + N) % N)))
      report($sformatf("fetch: address %0d in cycle %0d, expected %0d in the grid of cycle %0d",
                       address_seen[at % HISTORY], at, bit_reverse(int'(((at - first) % N + N) % N)), first));
  endtask

  // A block on the grid continues the count; one off the grid is block 0 of
  // a new acquisition
  task automatic open_block();
    block_record record;
    bit          on_grid;
    on_grid = have_grid && cycle == last_first + N;
    foreach (records[index])
      if (cycle > records[index].first && cycle < records[index].fetch_end)
        report($sformatf("fetch: coef_first %0d cycles into block %0d", cycle - records[index].first,
                         records[index].block));
    if (have_grid && !on_grid && !disturbed)
      report($sformatf("grid: block %0d cycles after the previous one", cycle - last_first));

    if (on_grid) begin
      record.block = (last_block + 1) % BLOCKS;
      record.dirty = dirty_blocks;
    end
    else begin
      record.block = 0;
      record.dirty = lane_fault;
      dirty_blocks = lane_fault;
      acquisitions = acquisitions + 1;
      $display("cycle %0d: block 0 of a new acquisition", cycle);
      discard_blocks();
    end
    if (record.block == 0)
      frame_count = frame_count + 1;
    grid_first.push_back(cycle);
    record.first      = cycle;
    record.fetch_end  = cycle + N;
    record.llr_end    = cycle + LLR_LAG + N;
    record.cut        = 1'b0;
    record.pilot_free = 1'b0;
    record.frame      = frame_count;
    record.slot       = slot_of(frame_count, record.block);
    record.ready      = 1'b0;
    if (!record.dirty)
      quadrant_blocks[phase_words[record.slot][11:10]] += 1;
    records.push_back(record);
    blocks_seen = blocks_seen + 1;
    have_grid   = 1'b1;
    last_first  = cycle;
    last_block  = record.block;
  endtask

  // Block whose bins stop at the forward transform's output
  task automatic cut_block(input int index);
    records[index].cut       = 1'b1;
    records[index].dirty     = 1'b1;
    records[index].fetch_end = cycle;
    if (cut_cycle < 0)
      cut_cycle = cycle;
    cut_bins.push_back(int'(cycle - records[index].first));
    $display("cycle %0d: block %0d stops after %0d bins", cycle, records[index].block, cycle - records[index].first);
  endtask

  // A block start off the grid. Every earlier block still in the forward
  // transform must have stopped FETCH_CUT cycles before it, and every output
  // of the inverse transform stops LLR_CUT cycles after it. A block whose
  // pilot error is due after the discard may give it or not.
  task automatic discard_blocks();
    if (cut_cycle >= 0 && cut_cycle != cycle - FETCH_CUT)
      report($sformatf("fetch: stopped in cycle %0d, %0d cycles before a block start off the grid", cut_cycle,
                       cycle - cut_cycle));
    cut_cycle = -1;
    foreach (records[index]) begin
      if (records[index].fetch_end > cycle - FETCH_CUT)
        report($sformatf("fetch: block %0d runs past cycle %0d, where a block start off the grid stops it",
                         records[index].block, cycle - FETCH_CUT));
      if (records[index].llr_end > cycle + LLR_CUT) begin
        records[index].llr_end = cycle + LLR_CUT;
        records[index].cut     = 1'b1;
        records[index].dirty   = 1'b1;
      end
      if (records[index].first + PILOT_LAG > cycle - FETCH_CUT)
        records[index].pilot_free = 1'b1;
    end
    llr_settled = cycle + LLR_LAG;
  endtask

  // The symbol of frame position 0 enters the demapper and loads a pending commit
  task automatic frame_marker();
    if (commit_pending && commit_cycle + 2 <= cycle) begin
      commit_pending = 1'b0;
      settings_from.push_back(cycle);
      settings_mod.push_back(mod_shadow);
      settings_noise.push_back(noise_shadow);
      $display("cycle %0d: MOD %0d and NOISE %0d load at the frame marker", cycle, mod_shadow, noise_shadow);
    end
  endtask

  task automatic drive_cycle();
    longint next_sample;
    int     next_block;
    int     next_frame;

    // Reset. The block records stay until coef_clear is seen high.
    if (reset_request) begin
      reset_request = 1'b0;
      rst_n         = reset_value;
      if (!reset_value) begin
        ring_send.delete();
        ring_send_expect.delete();
        ring_send_mask.delete();
        ring_due.delete();
        ring_due_data.delete();
        ring_due_mask.delete();
        ring_send_bit0.delete();
        ring_due_bit0.delete();
        reset_settings(cycle + 1);
      end
    end

    // Coefficient return, two registers after the address
    coef_rvalid = fetch_valid[1];
    coef_rdata  = fetch_valid[1] ? coef_words[fetch_address[1]] : 32'h0;
    fetch_valid[1]   = fetch_valid[0];
    fetch_address[1] = fetch_address[0];
    fetch_valid[0]   = coef_ren === 1'b1;
    fetch_address[0] = coef_raddr;

    // Readiness: the top clears it while coef_clear is high
    while (ready_at.size() > 0 && ready_at[0] <= cycle) begin
      void'(ready_at.pop_front());
      ready_plan = ready_values.pop_front();
    end
    coef_ready = ready_plan && coef_clear !== 1'b1 && rst_n;
    ready_pin[cycle % 8] = coef_ready;
    foreach (records[index])
      if (records[index].first + 1 == cycle) begin
        records[index].ready = coef_ready;
        if (coef_ready)
          ready_blocks = ready_blocks + 1;
      end

    // Phase for the next block on the grid, else the block 0 of the next frame
    scramble = {scramble[30:0], scramble[31] ^ scramble[21] ^ scramble[1] ^ scramble[0]};
    next_sample = last_first + N - PHASE_LEAD;
    next_block  = (last_block + 1) % BLOCKS;
    next_frame  = next_block == 0 ? frame_count + 1 : frame_count;
    if (!have_grid || disturbed)
      phase = phase_words[slot_of(frame_count + 1, 0)];
    else if (cycle == next_sample)
      phase = phase_words[slot_of(next_frame, next_block)];
    else
      phase = scramble[11:0];

    // Commit pulse
    ring_commit = commit_request;
    if (commit_request) begin
      commit_request = 1'b0;
      commit_pending = 1'b1;
      commit_cycle   = cycle;
    end

    // Ring byte; bytes offered in reset are dropped
    if (ring_drop.size() > 0) begin
      ring_in_data  = ring_drop.pop_front();
      ring_in_valid = 1'b1;
    end
    else if (ring_send.size() > 0 && rst_n) begin
      ring_in_data  = ring_send.pop_front();
      ring_in_valid = 1'b1;
      ring_due.push_back(cycle + 2);
      ring_due_data.push_back(ring_send_expect.pop_front());
      ring_due_mask.push_back(ring_send_mask.pop_front());
      ring_due_bit0.push_back(ring_send_bit0.pop_front());
    end
    else begin
      ring_in_data  = 8'h00;
      ring_in_valid = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run steps
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Cycle of the coef_first of block b of frame f, waiting for it if need be
  task automatic wait_block(input int frame, input int block, output longint first);
    int waited;
    waited = 0;
    first  = -1;
    while (first < 0 && waited < 4 * BLOCKS * N) begin
      foreach (records[index])
        if (records[index].frame == frame && records[index].block == block)
          first = records[index].first;
      if (first < 0) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
    end
    if (first < 0)
      report($sformatf("no block %0d of frame %0d", block, frame));
  endtask

  task automatic reset_for(input int count);
    @(posedge core_clk);
    reset_request = 1'b1;
    reset_value   = 1'b0;
    wait_cycles(count);
    reset_request = 1'b1;
    reset_value   = 1'b1;
    @(posedge core_clk);
  endtask

  // Sample i is captured on edge i + 1 of rx_fclk, a rising edge for even
  // i. A run that names the frame edge moves the start by one sample where
  // needed, so that frame position 0 falls on that edge.
  task automatic start_traffic();
    traffic_from = lane_index + 4;
    if (frame_edge != "" && (frame_edge == "falling") == ((traffic_from + NEW) % 2 == 0))
      traffic_from = traffic_from + 1;
    traffic = 1'b1;
  endtask

  task automatic commit();
    @(posedge core_clk);
    commit_request = 1'b1;
    @(posedge core_clk);
  endtask

  // Ready from block b of frame f: the top raises coef_ready at the swap
  // edge, one cycle after coef_first, and a bench one cycle later misses
  // the block
  task automatic ready_from(input int frame, input int block, input int late);
    longint first;
    wait_block(frame, block, first);
    plan_ready(first + 1 + late, 1'b1);
  endtask

  // Lane clock stopped. Every block whose window is read after this cycle
  // may hold zeros, until the next acquisition.
  task automatic stop_lane();
    lane_running = 1'b0;
    disturb_lane();
  endtask

  task automatic disturb_lane();
    disturbed = 1'b1;
    foreach (records[index])
      if (records[index].first > cycle + TRANSFORM_LATENCY - N)
        records[index].dirty = 1'b1;
    dirty_blocks = 1'b1;
  endtask

  // coef_clear watch around the runs' resets
  task automatic hold_lane();
    hold_clear   = 1'b1;
    release_from = -1;
    low_until    = 0;
  endtask

  task automatic release_lane(input longint from);
    hold_clear   = 1'b0;
    release_from = from;
    releases     = releases + 1;
  endtask

  // ----------------------------------------------------------------------------
  // FIFO residency
  // ----------------------------------------------------------------------------

  // The frame sample leaves the FIFO FIRST_LAG cycles before the llr_first
  // register holds it, and the block's last new sample leaves 23/3 cycles
  // sooner after its capture edge. Every run measures both. With +residency
  // a run also requires them inside the specification's range for new
  // samples, and the range must meet what its two users need of it.
  localparam real RESIDENCY_MIN_NS = 14.43;
  localparam real RESIDENCY_MAX_NS = 23.85;
  localparam int  FIRST_LAG        = 105;

  // The deskew window of 346 cycles leaves 346 - 4 * 256 / 3 = 4.67 cycles
  // for the spread of frame-sample residency between two lanes 256 symbols
  // apart. The top testbench's short stop assumes that no new sample leaves
  // sooner than 14.43 ns.
  localparam real DESKEW_WINDOW     = 346.0;
  localparam real SKEW_256_CYCLES   = 4.0 * 256.0 / 3.0;
  localparam real SHORT_STOP_MIN_NS = 14.43;

  real frame_edges [$];
  bit  residency_check = 1'b0;
  real residency_low   = 1.0e9;
  real residency_high  = 0.0;
  int  residencies     = 0;
  real core_rise_ns    = 0.0;
  real frame_offset_ns = -1.0;
  bit  frame_rising    = 1'b0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(lane_index)
    if (traffic && lane_index > traffic_from && lane_position(lane_index - 1) == 0) begin
      frame_edges.push_back($realtime);
      if (frame_edges.size() > 4)
        void'(frame_edges.pop_front());
      frame_offset_ns = $realtime - core_rise_ns;
      frame_rising    = rx_fclk;
    end

  always @(negedge core_clk)
    if (judging && llr_first === 1'b1 && !disturbed && lane_rate == 1.0)
      check_residency();

  task automatic check_residency_range();
    real spread_cycles;
    spread_cycles = (RESIDENCY_MAX_NS - RESIDENCY_MIN_NS) / core_period_ns - real'(NEW - 1) / 3.0;
    if (spread_cycles > DESKEW_WINDOW - SKEW_256_CYCLES)
      report($sformatf("residency: the range lets frame samples spread by %0.2f cycles, beyond the %0.2f that the deskew window leaves at 256 symbols",
                       spread_cycles, DESKEW_WINDOW - SKEW_256_CYCLES));
    if (RESIDENCY_MIN_NS < SHORT_STOP_MIN_NS)
      report($sformatf("residency: the range starts at %0.2f ns, below the %0.2f ns that the top's short stop assumes",
                       RESIDENCY_MIN_NS, SHORT_STOP_MIN_NS));
  endtask

  task automatic check_residency();
    real read_ns;
    real first_ns;
    real last_ns;
    read_ns  = $realtime - core_period_ns / 2.0 - real'(FIRST_LAG) * core_period_ns;
    first_ns = -1.0;
    foreach (frame_edges[index])
      if (frame_edges[index] < read_ns)
        first_ns = read_ns - frame_edges[index];
    if (first_ns < 0.0) begin
      report("residency: no frame sample captured before the read of llr_first");
      return;
    end
    last_ns = first_ns - real'(NEW - 1) / 3.0 * core_period_ns;
    residencies = residencies + 1;
    if (first_ns > residency_high)
      residency_high = first_ns;
    if (last_ns < residency_low)
      residency_low = last_ns;
    if (!residency_check)
      return;
    if (first_ns > RESIDENCY_MAX_NS || last_ns < RESIDENCY_MIN_NS)
      report($sformatf("residency: frame sample %0.3f ns and last new sample %0.3f ns after capture, outside %0.2f to %0.2f ns",
                       first_ns, last_ns, RESIDENCY_MIN_NS, RESIDENCY_MAX_NS));
    if (last_ns < SHORT_STOP_MIN_NS)
      report($sformatf("residency: last new sample %0.3f ns after capture, sooner than the %0.2f ns that the top's short stop assumes",
                       last_ns, SHORT_STOP_MIN_NS));
  endtask

  // Check of the status bits under a mask
  task automatic check_status(input logic [7:0] value, input logic [7:0] mask);
    ring_check(STATUS, value, mask);
    ring_wait();
  endtask

  // Reset and register settings
  task automatic reset_up();
    load_case();
    reset_settings(0);
    wait_cycles(4);
    judged_from = cycle + 1;
    judging     = 1'b1;
    reset_for(8);

    // Access in the first cycle after the reset, then every register
    ring_check(LANE_CTRL, 8'h00, 8'hFF);
    ring_check(MOD, 8'h00, 8'hFF);
    ring_check(NOISE, NOISE_RESET, 8'hFF);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    ring_check(8'h06, 8'h00, 8'hFF);
    ring_check(8'hFF, 8'h00, 8'hFF);
    ring_wait();
  endtask

  // Reset, register settings, traffic and the first ready block
  task automatic start_up(input int ready_block, input int late = 0);
    reset_up();
    start_traffic();
    ready_from(0, ready_block, late);
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  // A lane's edges take the same places against the core clock every
  // 313.7 ps of phase, by which 8 lane periods exceed 21 core periods, so
  // +lane_phase_ps from 0 to 313 covers every place of the edges. Each such
  // step moves the frame sample to a neighbouring edge, so its own place
  // against the core clock repeats only after a whole core period, on each
  // kind of edge.
  initial begin
    int phase_ps;
    #0.001;
    if (!$value$plusargs("test=%s", test))
      test = "stream";
    $display("test %s", test);
    residency_check = $test$plusargs("residency");
    if ($value$plusargs("lane_phase_ps=%d", phase_ps)) begin
      lane_phase_ns = real'(phase_ps) / 1000.0;
      $display("lane phase %0d ps", phase_ps);
    end
    if ($value$plusargs("frame_edge=%s", frame_edge) && frame_edge != "rising" && frame_edge != "falling")
      report($sformatf("frame_edge=%s, expected rising or falling", frame_edge));
    if (residency_check)
      check_residency_range();
    case (test)
      "stream":          run_stream();
      "residency_long":  run_residency("rising", 790);
      "residency_short": run_residency("falling", 465);
      "lane_reset":      run_lane_reset();
      "core_reset":      run_core_reset();
      "lane_clock":      run_lane_clock();
      "late_lane_clock": run_late_lane_clock();
      "frame_edge":      run_frame_edge();
      "leading_path":    run_leading_path();
      "saturate":        run_saturate();
      "lane_core_reset": run_lane_core_reset();
      "reset_pulse":     run_reset_pulse();
      "overflow":        run_overflow();
      default:           report($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    string edge_kind;
    wait_cycles(RECORD_SPAN);
    ring_wait();
    $display("blocks %0d (%0d ready, %0d acquisitions), fetches %0d, training bins %0d, LLR words %0d, pilot errors %0d",
             blocks_seen, ready_blocks, acquisitions, fetches_checked, train_checked, symbols_checked,
             pilots_checked);
    $display("ring bytes %0d, cycles with coef_clear %0d", ring_bytes, quiet_checked);
    $display("releases %0d with %0d falls of coef_clear, STATUS bit 0 masked %0d and checked %0d times in resets",
             releases, falls_seen, bit0_masked, bit0_checked);
    if (residencies > 0) begin
      edge_kind = "falling";
      if (frame_rising)
        edge_kind = "rising";
      $display("FIFO residency from %0.3f ns (last new sample) to %0.3f ns (frame sample) at %0d frame markers",
               residency_low, residency_high, residencies);
      $display("frame sample captured on %s edges of rx_fclk, %0.1f ps after a rising edge of core_clk",
               edge_kind, 1000.0 * frame_offset_ns);
    end
    if (falls_seen != releases)
      report($sformatf("coef_clear: %0d releases watched, %0d falls measured", releases, falls_seen));
    $display("blocks compared by phase quadrant: %0d, %0d, %0d, %0d", quadrant_blocks[0], quadrant_blocks[1],
             quadrant_blocks[2], quadrant_blocks[3]);
    if (decision_lane >= 0)
      $display("data symbols with their decisions checked %0d", decisions);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Steady traffic with the phase stepped through every quadrant, the
  // readiness boundary, a commit, and coef_ready dropped in mid-block
  // The stream next to the longest and the shortest residency over every
  // lane phase, with the range checked. The steps of the residency lie at
  // 784.4 ps on rising edges and 470.5 ps on falling ones, and each run
  // stands 5.5 ps inside its step, so that a small change of the lane timing
  // keeps it on the same side.
  task automatic run_residency(input string edge_name, input int phase_ps);
    frame_edge      = edge_name;
    lane_phase_ns   = real'(phase_ps) / 1000.0;
    residency_check = 1'b1;
    check_residency_range();
    run_stream();
  endtask

  task automatic run_stream();
    longint first;

    // Raised one cycle late at block 3 of frame 0, so block 4 is the first ready one
    start_up(3, 1);

    // Packets for later nodes and returning packets
    ring_pass(1'b1, 4'd3, MOD, 8'h02);
    ring_pass(1'b0, 4'd7, STATUS, 8'h00);
    ring_write(MOD, 8'h02);
    ring_write(NOISE, 8'h2C);
    ring_check(MOD, 8'h02, 8'hFF);
    ring_check(NOISE, 8'h2C, 8'hFF);

    // Read-only and unused addresses ignore writes
    ring_write(MOD_ACTIVE, 8'h03);
    ring_write(NOISE_ACTIVE, 8'h77);
    ring_write(8'h06, 8'hFF);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    ring_check(8'h06, 8'h00, 8'hFF);
    ring_wait();

    // The commit loads at the next frame marker
    wait_block(1, 2, first);
    commit();
    wait_block(2, 3, first);
    ring_check(MOD_ACTIVE, 8'h02, 8'hFF);
    ring_check(NOISE_ACTIVE, 8'h2C, 8'hFF);
    check_status(8'h03, 8'h1F);

    // coef_ready low for a few cycles in the kept outputs of a ready block,
    // then across the sampling cycle of block 9, which stays not ready
    wait_block(2, 6, first);
    plan_ready(first + LLR_LAG + OVL + 10, 1'b0);
    plan_ready(first + LLR_LAG + OVL + 17, 1'b1);
    wait_block(2, 8, first);
    plan_ready(first + N - 2, 1'b0);
    plan_ready(first + N + 3, 1'b1);

    // A second setting, 16-QAM, committed in the middle of a frame
    ring_write(MOD, 8'h01);
    ring_write(NOISE, 8'h51);
    ring_wait();
    wait_block(3, 9, first);
    commit();
    wait_block(5, 4, first);
    ring_check(MOD_ACTIVE, 8'h01, 8'hFF);
    ring_check(NOISE_ACTIVE, 8'h51, 8'hFF);
    check_status(8'h03, 8'h1F);
  endtask

  // Lane soft reset in mid-traffic; the lane keeps sending and the channel
  // acquires again and trains as a new channel
  task automatic run_lane_reset();
    longint first;
    start_up(2);
    ring_write(MOD, 8'h03);
    ring_write(NOISE, 8'h30);
    ring_wait();
    commit();

    // A commit pending across the lane reset still loads after it
    wait_block(1, 7, first);
    ring_write(NOISE, 8'h45);
    ring_wait();
    commit();
    disturbed = 1'b1;
    ring_write(LANE_CTRL, 8'h01);
    ring_check(LANE_CTRL, 8'h01, 8'hFF);
    ring_wait();
    plan_ready(cycle + 1, 1'b0);
    ring_check_reset_status(8'h04, 8'h06, BIT0_MASK);
    ring_wait();
    wait_cycles(3 * N);
    check_status(8'h04, 8'h07);

    // Access in the first cycle after the reset ends
    ring_write(LANE_CTRL, 8'h00);
    ring_check(MOD_ACTIVE, 8'h03, 8'hFF);
    ring_wait();
    wait_block(frame_count + 1, 0, first);
    disturbed = 1'b0;
    ready_from(frame_count, 2, 0);
    wait_block(frame_count + 2, 3, first);
    ring_check(NOISE_ACTIVE, 8'h45, 8'hFF);
    check_status(8'h03, 8'h1F);
  endtask

  // Core reset with its first cycle of rst_n in cycle at. The lane counts as
  // disturbed only after that cycle, in which the blocks in flight continue.
  task automatic core_reset_at(input longint at);
    longint first;
    while (cycle < at - 2)
      @(posedge core_clk);
    reset_request = 1'b1;
    reset_value   = 1'b0;
    plan_ready(cycle + 1, 1'b0);
    wait_cycles(2);
    disturbed = 1'b1;
    ring_drop.push_back(8'h80);
    ring_drop.push_back(LANE_CTRL);
    ring_drop.push_back(8'h01);
    wait_cycles(N);
    reset_request = 1'b1;
    reset_value   = 1'b1;

    // Access in the first cycle after the reset
    ring_check(MOD, 8'h00, 8'hFF);
    ring_check(NOISE, NOISE_RESET, 8'hFF);
    ring_check(LANE_CTRL, 8'h00, 8'hFF);
    ring_wait();
    wait_block(frame_count + 1, 0, first);
    disturbed = 1'b0;
    ready_from(frame_count, 3, 0);
    wait_block(frame_count + 2, 1, first);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    check_status(8'h03, 8'h1F);
  endtask

  // Core reset in mid-traffic: registers return to their reset values and
  // bytes offered during the reset are dropped. The first reset comes with
  // LLR symbols in flight. The second comes in the cycle of a pilot error
  // inside the training tap, so that coef_ren, train_valid and pilot_valid
  // are all high in its first cycle.
  task automatic run_core_reset();
    longint first;
    start_up(1);
    ring_write(MOD, 8'h02);
    ring_wait();
    commit();
    wait_block(1, 5, first);
    ring_write(NOISE, 8'h11);
    ring_wait();
    commit();
    core_reset_at(cycle + 3);

    ring_write(MOD, 8'h01);
    ring_wait();
    commit();
    wait_block(frame_count + 1, 0, first);
    core_reset_at(first + TRAIN_LAG + (PILOT_LAG - TRAIN_LAG) % N);
  endtask

  // Lane clock stopped inside a block: the block in flight reads zeros, the
  // status shows the re-acquisition, and the channel acquires again
  task automatic run_lane_clock();
    longint first;
    start_up(1);
    wait_block(1, 6, first);
    wait_cycles(N / 3);
    stop_lane();
    wait_cycles(4 * N);
    check_status(8'h12, 8'h1F);
    lane_running = 1'b1;
    wait_block(frame_count + 1, 0, first);
    disturbed = 1'b0;
    check_status(8'h13, 8'h1F);
    ring_write(STATUS, 8'h10);
    check_status(8'h03, 8'h1F);
    wait_block(frame_count + 1, 2, first);
  endtask

  // Lane clock started only after the core reset has ended. The write side
  // stays in reset until two edges of its own clock, and the read side waits
  // for it, so coef_clear stays high and STATUS shows the lane in reset. The
  // channel then acquires and trains as after any reset. Last, a frame in
  // test mode leaves no trace.
  task automatic run_late_lane_clock();
    longint first;
    int     low_cycles;
    lane_running = 1'b0;
    reset_up();
    start_traffic();
    check_status(8'h04, 8'h07);
    low_cycles = 0;
    repeat (4 * N) begin
      @(posedge core_clk);
      if (coef_clear !== 1'b1)
        low_cycles = low_cycles + 1;
    end
    if (low_cycles != 0)
      report($sformatf("coef_clear low in %0d cycles with the lane clock not started", low_cycles));
    check_status(8'h04, 8'h07);

    lane_running = 1'b1;
    ready_from(0, 1, 0);
    wait_block(1, 2, first);
    check_status(8'h03, 8'h1F);
    hold_in_test_mode();
    wait_block(frame_count + 1, 2, first);
    check_status(8'h03, 8'h1F);
  endtask

  function automatic logic [127:0] output_word();
    return {coef_raddr, coef_ren, coef_first, coef_clear, train_data, train_valid, train_first, pilot_err, pilot_valid,
            llr_data, llr_valid, llr_first, ring_out_data, ring_out_valid, scan_out};
  endfunction

  // Test mode with the core clock, and so scan_clk, stopped: every clock
  // root selects scan_clk, so no register may change while the lane sends a
  // whole frame. Its stream then goes on at the same frame position, and
  // every later output must be exact.
  task automatic hold_in_test_mode();
    logic [127:0] held;
    int           target;
    int           changes;
    ring_wait();
    core_running = 1'b0;
    lane_running = 1'b0;
    wait (core_clk === 1'b0 && rx_fclk === 1'b0);
    test_mode = 1'b1;
    #1.0;
    held = output_word();

    // The lane stops after a falling edge, so it is told one edge early
    target       = lane_index + FRAME;
    changes      = 0;
    lane_running = 1'b1;
    while (lane_index < target) begin
      #0.1;
      if (lane_index >= target - 1)
        lane_running = 1'b0;
      if (output_word() !== held)
        changes = changes + 1;
    end
    wait (rx_fclk === 1'b0);
    $display("cycle %0d: %0d lane samples sent in test mode", cycle, FRAME);
    if (changes != 0)
      report($sformatf("test mode: outputs changed in %0d steps with scan_clk stopped", changes));

    test_mode = 1'b0;
    #1.0;
    core_running = 1'b1;
    lane_running = 1'b1;
  endtask

  // Lane clock stopped briefly in the new samples of block b, so that the
  // acquisition after the underrun starts soon after the missed slot. A
  // pause of 12 cycles drops block 31 inside the forward transform, one of
  // 8 cuts block 30 short in both transforms after 28 bins, and one of 10
  // after 30 bins. The last lets the equalizer count past bin 29 in a block
  // that never leaves the inverse transform. Each pause must cut the bins
  // that it is chosen for (0 for none, -1 unchecked).
  task automatic run_frame_edge();
    longint first;
    int     block;
    int     position;
    int     pauses [$];
    int     cuts   [$];
    int     pause;
    int     length;
    if (!$value$plusargs("edge_block=%d", block))
      block = BLOCKS - 1;
    if (!$value$plusargs("edge_position=%d", position))
      position = NEW / 2;
    if ($value$plusargs("edge_pause=%d", pause)) begin
      if (!$value$plusargs("edge_bins=%d", length))
        length = -1;
      pauses.push_back(pause);
      cuts.push_back(length);
    end
    else begin
      pauses = '{12, 8, 10};
      cuts   = '{0, 28, 30};
    end
    start_up(1);
    foreach (pauses[index]) begin
      wait_block(frame_count + 1, 2, first);
      while (lane_position(lane_index) != block * NEW + position)
        @(posedge core_clk);
      cut_bins.delete();
      stop_lane();
      wait_cycles(pauses[index]);
      lane_running = 1'b1;
      wait_block(frame_count + 1, 0, first);
      disturbed = 1'b0;
      if (cuts[index] == 0 && cut_bins.size() != 0)
        report($sformatf("frame edge: pause of %0d cut a block after %0d bins, expected none", pauses[index],
                         cut_bins[0]));
      if (cuts[index] > 0 && (cut_bins.size() != 1 || cut_bins[0] != cuts[index]))
        report($sformatf("frame edge: pause of %0d cut %0d blocks, expected one after %0d bins", pauses[index],
                         cut_bins.size(), cuts[index]));
    end
    wait_block(frame_count + 1, 3, first);
  endtask

  // Lane soft reset held, then LANE_CTRL checked and the lane watched
  task automatic hold_soft_reset();
    disturbed = 1'b1;
    ring_write(LANE_CTRL, 8'h01);
    ring_check(LANE_CTRL, 8'h01, 8'hFF);
    ring_wait();
    plan_ready(cycle + 1, 1'b0);
    ring_check_reset_status(8'h04, 8'h06, BIT0_MASK);
    ring_wait();
    hold_lane();
    wait_cycles(2 * N);
    check_status(8'h04, 8'h07);
  endtask

  // rst_n low for N cycles while the soft reset is held, with a write of 1
  // to LANE_CTRL offered and dropped. rst_n clears LANE_CTRL, so the soft
  // reset ends in its first cycle and the lane is released when rst_n ends,
  // unless the host sets the soft reset again in the first cycle after it.
  task automatic held_core_reset(input bit again);
    @(posedge core_clk);
    reset_request = 1'b1;
    reset_value   = 1'b0;
    ring_drop.push_back(8'h80);
    ring_drop.push_back(LANE_CTRL);
    ring_drop.push_back(8'h01);
    wait_cycles(N);
    reset_request = 1'b1;
    reset_value   = 1'b1;

    // Access in the first cycle after the reset
    if (again) begin
      ring_write(LANE_CTRL, 8'h01);
      ring_check_reset_status(8'h04, 8'h06, BIT0_ZERO);
    end
    else begin
      ring_check_reset_status(8'h04, 8'h1E, BIT0_ZERO);
      ring_check(LANE_CTRL, 8'h00, 8'hFF);
    end
    ring_check(MOD, 8'h00, 8'hFF);
    ring_check(NOISE, NOISE_RESET, 8'hFF);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    @(posedge core_clk);
    if (!again)
      release_lane(cycle);
    ring_wait();
  endtask

  // The channel acquires, trains from block 2 and is ready again
  task automatic acquire_again();
    longint first;
    int     compared;
    wait_block(frame_count + 1, 0, first);
    disturbed = 1'b0;
    ready_from(frame_count, 2, 0);
    compared = symbols_checked;
    wait_block(frame_count + 1, 3, first);
    if (symbols_checked == compared)
      report("no LLR word compared after the reset");
    check_status(8'h03, 8'h1F);
  endtask

  // Core reset while a lane soft reset is held, in both release orders. A
  // commit pending across the soft reset is cleared by rst_n, so shadows
  // written after rst_n do not load until the next commit.
  task automatic run_lane_core_reset();
    longint first;
    start_up(1);
    ring_write(MOD, 8'h02);
    ring_write(NOISE, 8'h3A);
    ring_wait();
    commit();
    wait_block(1, 7, first);
    ring_write(NOISE, 8'h45);
    ring_wait();
    commit();
    hold_soft_reset();

    // Soft reset ending first, inside the core reset
    held_core_reset(1'b0);
    ring_write(MOD, 8'h03);
    ring_write(NOISE, 8'h51);
    ring_wait();
    acquire_again();
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    ring_wait();
    commit();
    wait_block(frame_count + 1, 2, first);
    ring_check(MOD_ACTIVE, 8'h03, 8'hFF);
    ring_check(NOISE_ACTIVE, 8'h51, 8'hFF);

    // Core reset ending first, with the soft reset set again after it
    hold_soft_reset();
    held_core_reset(1'b1);
    wait_cycles(3 * N);
    check_status(8'h04, 8'h07);
    ring_check(LANE_CTRL, 8'h01, 8'hFF);

    // Access in the first cycle after the soft reset ends, which is the
    // cycle after the data byte of the write
    ring_write(LANE_CTRL, 8'h00);
    release_lane(cycle + ring_send.size());
    ring_check(LANE_CTRL, 8'h00, 8'hFF);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_wait();
    acquire_again();
  endtask

  // rst_n low for exactly one cycle, at. The request that it raises must be
  // held until the write side is seen in reset, so the channel comes out as
  // from any core reset. A header offered in that cycle is dropped, and the
  // node takes the next byte as a header.
  task automatic reset_pulse_at(input longint at);
    while (cycle < at - 2)
      @(posedge core_clk);
    reset_request = 1'b1;
    reset_value   = 1'b0;
    plan_ready(cycle + 1, 1'b0);
    ring_drop.push_back(8'h80);
    @(posedge core_clk);
    reset_request = 1'b1;
    reset_value   = 1'b1;

    // Access in the first cycle after the reset
    ring_check_reset_status(8'h04, 8'h1E, BIT0_MASK);
    ring_check(LANE_CTRL, 8'h00, 8'hFF);
    ring_check(MOD, 8'h00, 8'hFF);
    ring_check(NOISE, NOISE_RESET, 8'hFF);
    ring_check(MOD_ACTIVE, 8'h00, 8'hFF);
    ring_check(NOISE_ACTIVE, NOISE_RESET, 8'hFF);
    @(posedge core_clk);
    disturbed = 1'b1;
    release_lane(cycle);
    ring_wait();
  endtask

  // One-cycle core reset in mid-traffic, first with LLR symbols in flight,
  // then in the cycle of a pilot error inside the training tap
  task automatic run_reset_pulse();
    longint first;
    start_up(1);
    ring_write(MOD, 8'h02);
    ring_write(NOISE, 8'h3A);
    ring_wait();
    commit();
    wait_block(1, 4, first);
    reset_pulse_at(first + LLR_LAG + OVL + 7);
    acquire_again();

    ring_write(MOD, 8'h01);
    ring_wait();
    commit();
    wait_block(frame_count + 1, 0, first);
    reset_pulse_at(first + TRAIN_LAG + (PILOT_LAG - TRAIN_LAG) % N);
    acquire_again();
  endtask

  // Lane clock 25% fast. The capture FIFO fills until the write side drops
  // a word, the read side then starts no block at the next slot, and both
  // sticky bits are set until each is cleared by its own write of 1. The
  // lane returns to its rate while the channel acquires again.
  task automatic run_overflow();
    longint first;
    int     waited;
    start_up(1);
    wait_block(1, 2, first);
    check_status(8'h03, 8'h1F);
    lane_fault = 1'b1;
    lane_rate  = 1.25;
    disturb_lane();
    waited = 0;
    while (cycle <= last_first + N && waited < 16 * N) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (cycle <= last_first + N)
      report("overflow: every slot started a block with the lane 25% fast");
    lane_rate  = 1.0;
    lane_fault = 1'b0;
    $display("cycle %0d: slot missed %0d cycles after the lane became fast", cycle, waited);
    check_status(8'h1B, 8'h1F);
    ring_write(STATUS, 8'h08);
    check_status(8'h13, 8'h1F);
    ring_write(STATUS, 8'h10);
    check_status(8'h03, 8'h1F);
    wait_block(frame_count + 1, 0, first);
    disturbed = 1'b0;
    wait_block(frame_count + 1, 3, first);
    check_status(8'h03, 8'h1F);
  endtask

  // Lane 6 of the top's leading-path case (h proportional to [0.5, 1] at
  // 30 dB), with the loop open at phase 0 as the top runs it. The model
  // follows every output exactly, and every data symbol must be decided
  // right. Its coefficients reach a gain of about 3.5 in the bins that the
  // leading path weakens.
  task automatic run_leading_path();
    longint first;
    case_name     = "leading/lane6";
    decision_lane = 6;
    $readmemh("tests/cases/leading/bits.hex", bit_words);
    reset_up();
    ring_write(MOD, case_settings[3][7:0]);
    ring_write(NOISE, case_settings[4][7:0]);
    ring_wait();
    commit();
    start_traffic();
    ready_from(0, 1, 0);
    wait_block(2, BLOCKS - 1, first);
    ring_check(MOD_ACTIVE, case_settings[3][7:0], 8'hFF);
    ring_check(NOISE_ACTIVE, case_settings[4][7:0], 8'hFF);
    check_status(8'h03, 8'h1F);
    if (decisions == 0)
      report("leading path: no decision checked");
  endtask

  // Lane samples at full scale through coefficients at the corners of their
  // range, from the case saturate. The inverse output reaches both limits in
  // both parts, also in the unique word, many other outputs lie beyond the
  // demapper's metric range, and one bin reaches the equalizer's limit. The
  // first setting is committed before traffic, so that it loads at the first
  // frame marker.
  task automatic run_saturate();
    longint first;
    case_name = "saturate";
    reset_up();
    ring_write(MOD, 8'h02);
    ring_write(NOISE, 8'h01);
    ring_wait();
    commit();
    start_traffic();
    ready_from(0, 1, 0);

    // Products at their limit from frame 2
    wait_block(1, BLOCKS / 2, first);
    ring_write(MOD, 8'h03);
    ring_write(NOISE, 8'hFF);
    ring_wait();
    commit();
    wait_block(3, BLOCKS - 1, first);
    ring_check(MOD_ACTIVE, 8'h03, 8'hFF);
    ring_check(NOISE_ACTIVE, 8'hFF, 8'hFF);
    check_status(8'h03, 8'h1F);
  endtask

endmodule
