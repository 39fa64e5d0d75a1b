// ----------------------------------------------------------------------------
// llr_checker.sv : slot-by-slot check of the LLR output
// ----------------------------------------------------------------------------

module llr_checker (
  input  logic         core_clk,
  input  logic [191:0] llr_data,
  input  logic [7:0]   llr_valid,
  input  logic         llr_block_start
);

  timeunit 1ns;
  timeprecision 1fs;

  import fde_pkg::N;

  localparam int NEW         = 3 * N / 4;
  localparam int DLY         = N / 8;
  localparam int FRAME       = 1024 / N * NEW;
  localparam int SLOTS       = 8;
  localparam int MAX_PRINTED = 20;
  localparam int LOOP_FRAMES = 3;

  // ----------------------------------------------------------------------------
  // Expected values and settings
  // ----------------------------------------------------------------------------

  logic [31:0] expected_symbols [SLOTS * FRAME];
  logic [31:0] other_symbols    [SLOTS * FRAME];
  logic [23:0] expected_llr     [SLOTS * FRAME];
  logic [7:0]  expected_bits    [SLOTS * FRAME];
  logic [31:0] loop_symbols     [SLOTS * LOOP_FRAMES * FRAME];

  bit enabled        = 1'b0;
  bit exact          = 1'b0;
  bit decisions      = 1'b0;
  bit commit_check   = 1'b0;
  bit resync_allowed = 1'b0;
  bit check_known    = 1'b0;
  bit bank_check     = 1'b0;
  bit loop_on        = 1'b0;
  int loop_first     = 0;
  int pin_frame      = 0;
  int settle_frames  = 0;
  int map_now     [SLOTS];
  int map_next    [SLOTS];
  int mod_now     [SLOTS];
  int mod_next    [SLOTS];
  int noise_now   [SLOTS];
  int noise_next  [SLOTS];
  int case_noise  [SLOTS];
  int bank        [SLOTS];
  int bank_next   [SLOTS];
  bit skip        [SLOTS];
  bit skip_ends   [SLOTS];

  // Frame positions whose symbols come from zero samples only
  bit tail_armed  [SLOTS];
  int tail_from   [SLOTS];
  int tail_to     [SLOTS];
  int tail_seen   [SLOTS];

  // ----------------------------------------------------------------------------
  // State and counters
  // ----------------------------------------------------------------------------

  int     position       [SLOTS];
  int     frame_index    [SLOTS];
  int     slot_frames    [SLOTS];
  int     loop_frame     [SLOTS];
  bit     frame_now_ok   [SLOTS];
  bit     frame_next_ok  [SLOTS];
  bit     switched       [SLOTS];
  int     switch_frame   [SLOTS];
  longint received       [SLOTS];
  bit     block_fits     [SLOTS][2];
  int     bank_switches  [SLOTS];
  int     kept_errors    [NEW];
  int     frames;
  int     resyncs;
  int     errors = 0;
  int     decision_errors;
  int     symbols_checked;
  int     frames_checked;
  int     loop_checked;
  longint cycles;
  longint filled;
  longint marker_cycle;
  longint last_marker_cycle;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      map_now[s]  = s;
      map_next[s] = s;
      mod_now[s]    = 2;
      mod_next[s]   = 2;
      noise_now[s]  = 32;
      noise_next[s] = 32;
      case_noise[s] = 32;
      bank[s]       = 0;
      bank_next[s]  = 0;
      skip[s]       = 1'b0;
      skip_ends[s]  = 1'b0;
      tail_armed[s] = 1'b0;
      tail_seen[s]  = 0;
    end
    clear();
  end

  task automatic clear();
    for (int s = 0; s < SLOTS; s++) begin
      position[s]     = -1;
      frame_index[s]  = -1;
      slot_frames[s]  = 0;
      frame_now_ok[s] = 1'b1;
      frame_next_ok[s] = 1'b1;
      switched[s]     = 1'b0;
      switch_frame[s] = -1;
      received[s]     = 0;
      block_fits[s]   = '{1'b1, 1'b1};
      bank_switches[s] = 0;
    end
    for (int k = 0; k < NEW; k++)
      kept_errors[k] = 0;
    frames            = 0;
    resyncs           = 0;
    decision_errors   = 0;
    symbols_checked   = 0;
    frames_checked    = 0;
    loop_checked      = 0;
    cycles            = 0;
    filled            = 0;
    marker_cycle      = -1;
    last_marker_cycle = -1;
  endtask

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= MAX_PRINTED)
      $error("%s", text);
  endtask

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  task automatic load_symbols(input string directory);
    $readmemh({directory, "/symbols.hex"}, expected_symbols);
  endtask

  task automatic load_other(input string directory);
    $readmemh({directory, "/symbols_other.hex"}, other_symbols);
  endtask

  task automatic load_loop(input string directory);
    $readmemh({directory, "/symbols.hex"}, loop_symbols);
  endtask

  task automatic load_bits(input string directory);
    $readmemh({directory, "/bits.hex"}, expected_bits);
  endtask

  // The demapper below must reproduce the model's words of the case
  task automatic self_check(input string directory, input int mod);
    int wrong;
    $readmemh({directory, "/llr.hex"}, expected_llr);
    wrong = 0;
    for (int lane = 0; lane < SLOTS; lane++)
      for (int at = 0; at < FRAME; at++)
        if (demap(expected_symbols[lane * FRAME + at], mod, case_noise[lane]) !== expected_llr[lane * FRAME + at])
          wrong = wrong + 1;
    if (wrong != 0)
      report($sformatf("llr: expected demapper differs from the model in %0d words", wrong));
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

  function automatic logic [23:0] expected_word(input int mod, input int noise, input int lane, input int at);
    return demap(expected_symbols[lane * FRAME + at], mod, noise);
  endfunction

  function automatic logic [23:0] other_word(input int mod, input int noise, input int lane, input int at);
    return demap(other_symbols[lane * FRAME + at], mod, noise);
  endfunction

  // ----------------------------------------------------------------------------
  // Per-cycle check
  // ----------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (enabled)
      sample();
  end

  task automatic sample();
    logic [23:0] word;
    cycles = cycles + 1;

    if (check_known && ($isunknown(llr_valid) || $isunknown(llr_block_start)))
      report($sformatf("llr: unknown valid %b or block start %b", llr_valid, llr_block_start));

    if (llr_block_start === 1'b1) begin
      frames            = frames + 1;
      last_marker_cycle = marker_cycle;
      marker_cycle      = cycles;
    end

    for (int s = 0; s < SLOTS; s++) begin
      if (llr_valid[s] !== 1'b1)
        continue;
      word        = llr_data[24 * s +: 24];
      filled      = filled + 1;
      received[s] = received[s] + 1;

      if (llr_block_start === 1'b1) begin
        if (position[s] > 0) begin
          if (resync_allowed)
            resyncs = resyncs + 1;
          else
            report($sformatf("llr: slot %0d block start at frame position %0d", s, position[s]));
        end
        if (position[s] != 0)
          block_fits[s] = '{1'b1, 1'b1};
        if (skip_ends[s]) begin
          skip[s]      = 1'b0;
          skip_ends[s] = 1'b0;
        end
        if (position[s] >= 0)
          slot_frames[s] = slot_frames[s] + 1;
        position[s]    = 0;
        frame_index[s] = frames;
        loop_frame[s]  = pin_frame;
      end
      else if (position[s] < 0) begin
        report($sformatf("llr: slot %0d valid before its first block start", s));
        continue;
      end
      else if (position[s] == 0) begin
        report($sformatf("llr: slot %0d frame position 0 without block start", s));
        frame_index[s] = frame_index[s] + 1;
      end

      if ($isunknown(word))
        report($sformatf("llr: slot %0d unknown data %h at frame position %0d", s, word, position[s]));
      else if (!skip[s])
        compare(s, word);
      if (tail_armed[s] && position[s] >= tail_from[s] && position[s] <= tail_to[s])
        check_tail(s, word);

      position[s] = position[s] + 1;
      if (position[s] == FRAME) begin
        position[s] = 0;
        frame_done(s);
      end
    end
  endtask

  task automatic compare(input int s, input logic [23:0] word);
    logic [23:0] now_word;
    logic [23:0] next_word;
    int          at;
    at = position[s];

    // Closed-loop frames of every slot, by the frame that the lanes' pins
    // were sending at the slot's block start
    if (loop_on) begin
      if (loop_frame[s] >= loop_first && loop_frame[s] < loop_first + LOOP_FRAMES) begin
        now_word = demap(loop_symbols[(s * LOOP_FRAMES + loop_frame[s] - loop_first) * FRAME + at],
                         mod_now[map_now[s]], noise_now[map_now[s]]);
        loop_checked = loop_checked + 1;
        if (word != now_word)
          report($sformatf("llr: slot %0d closed-loop frame %0d position %0d: %06h, expected %06h", s,
                           loop_frame[s], at, word, now_word));
      end
    end
    else if (exact && bank_check) begin
      now_word  = expected_word(mod_now[map_now[s]], noise_now[map_now[s]], map_now[s], at);
      next_word = other_word(mod_now[map_now[s]], noise_now[map_now[s]], map_now[s], at);
      symbols_checked = symbols_checked + 1;
      if (word != now_word)
        block_fits[s][0] = 1'b0;
      if (word != next_word)
        block_fits[s][1] = 1'b0;
      if (at % NEW == NEW - 1 - DLY)
        block_done(s, at);
    end
    else if (exact) begin
      now_word = expected_word(mod_now[map_now[s]], noise_now[map_now[s]], map_now[s], at);
      symbols_checked = symbols_checked + 1;
      if (commit_check) begin
        next_word = expected_word(mod_next[map_next[s]], noise_next[map_next[s]], map_next[s], at);
        if (word != now_word)
          frame_now_ok[s] = 1'b0;
        if (word != next_word)
          frame_next_ok[s] = 1'b0;
        if (word != now_word && word != next_word)
          report($sformatf("llr: slot %0d frame %0d position %0d: %06h, expected %06h or %06h",
                           s, frame_index[s], at, word, now_word, next_word));
      end
      else if (word != now_word)
        report($sformatf("llr: slot %0d lane %0d frame %0d position %0d: %06h, expected %06h",
                         s, map_now[s], frame_index[s], at, word, now_word));
    end

    if (decisions)
      compare_bits(s, word, at);
  endtask

  // A symbol equalized from zero samples carries no energy, so its first I
  // and Q LLRs are within one step of 0
  task automatic check_tail(input int s, input logic [23:0] word);
    int level;
    tail_seen[s] = tail_seen[s] + 1;
    for (int component = 0; component < 2; component++) begin
      level = int'($signed(word[4 * component +: 4]));
      if (level > 1 || level < -1)
        report($sformatf("llr: slot %0d frame position %0d: %06h, expected a symbol of zero samples", s,
                         position[s], word));
    end
    if (position[s] == tail_to[s])
      tail_armed[s] = 1'b0;
  endtask

  // Hard decisions against the sent bits, data positions only
  task automatic compare_bits(input int s, input logic [23:0] word, input int at);
    logic [7:0]  bits;
    logic [3:0]  llr;
    int          used;
    int          wrong;
    bits = expected_bits[map_now[s] * FRAME + at];
    if (!bits[7] || frame_index[s] < settle_frames)
      return;
    used  = 2 * (mod_now[map_now[s]] >= 2 ? 3 : mod_now[map_now[s]] + 1);
    wrong = 0;
    for (int b = 0; b < used; b++) begin
      llr = word[4 * b +: 4];
      if (llr == 4'h0 || llr[3] != bits[b])
        wrong = wrong + 1;
    end
    symbols_checked = symbols_checked + 1;
    if (wrong != 0) begin
      decision_errors = decision_errors + 1;
      kept_errors[(at + DLY) % NEW] = kept_errors[(at + DLY) % NEW] + 1;
      report($sformatf("llr: slot %0d lane %0d frame %0d position %0d: %06h decides against bits %02h",
                       s, map_now[s], frame_index[s], at, word, bits[5:0]));
    end
  endtask

  // Whole blocks: every block comes from one coefficient set, the slot's own
  // or the one it may change to
  task automatic block_done(input int s, input int at);
    if (!block_fits[s][bank[s]]) begin
      if (block_fits[s][bank_next[s]]) begin
        bank[s]          = bank_next[s];
        bank_switches[s] = bank_switches[s] + 1;
        $display("slot %0d: coefficient set %0d from frame %0d position %0d", s, bank[s], frame_index[s],
                 at - NEW + 1);
      end
      else if (block_fits[s][1 - bank[s]])
        report($sformatf("llr: slot %0d frame %0d block ending at position %0d comes from coefficient set %0d",
                         s, frame_index[s], at, 1 - bank[s]));
      else
        report($sformatf("llr: slot %0d frame %0d block ending at position %0d matches neither coefficient set",
                         s, frame_index[s], at));
    end
    block_fits[s] = '{1'b1, 1'b1};
  endtask

  // Whole frames: the change of setting must fall on one frame boundary
  task automatic frame_done(input int s);
    frames_checked = frames_checked + 1;
    if (commit_check) begin
      if (!switched[s] && !frame_now_ok[s] && frame_next_ok[s]) begin
        switched[s]     = 1'b1;
        switch_frame[s] = frame_index[s];
      end
      else if (switched[s] && !frame_next_ok[s])
        report($sformatf("llr: slot %0d frame %0d returns to the old setting", s, frame_index[s]));
      else if (!frame_now_ok[s] && !frame_next_ok[s])
        report($sformatf("llr: slot %0d frame %0d mixes the old and new settings", s, frame_index[s]));
    end
    frame_now_ok[s]  = 1'b1;
    frame_next_ok[s] = 1'b1;
  endtask

  // Every checked slot changed setting, all on the same frame
  task automatic check_switch(input logic [7:0] slots);
    int first;
    first = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slots[s])
        continue;
      if (!switched[s])
        report($sformatf("llr: slot %0d never changed to the new setting", s));
      else if (first < 0)
        first = switch_frame[s];
      else if (switch_frame[s] != first)
        report($sformatf("llr: slot %0d changed on frame %0d, slot 0 on frame %0d", s, switch_frame[s], first));
    end
    $display("setting changed on output frame %0d", first);
  endtask

endmodule
