// ----------------------------------------------------------------------------
// llr_reset_spread_tb.sv : LLR pins under a spread core reset
// ----------------------------------------------------------------------------

module llr_reset_spread_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam real                   PERIOD   = 941.176;
  localparam int                    WORDS_W  = CHANNELS * LLR_SYM_W;
  localparam int                    NETS     = 2;
  localparam int                    BLOCK    = 12;
  localparam logic [3*CHANNELS-1:0] IDENTITY = 24'hFAC688;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  initial forever #(PERIOD / 2.0) core_clk = ~core_clk;

  real last_rise_ps = -PERIOD;

  always @(posedge core_clk)
    last_rise_ps = $realtime;

  int errors  = 0;
  bit judging = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.0f ps: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Reset control and remapper
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0] chan_rst_n;
  logic                top_rst_n;
  logic                remap_source_n;

`ifdef LLR_RESET_FROM_TOP_PIPELINE
  reset_control u_reset_control (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .chan_rst_n (chan_rst_n),
    .top_rst_n  (top_rst_n)
  );

  assign remap_source_n = top_rst_n;
`else
  logic llr_rst_n;

  reset_control u_reset_control (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .chan_rst_n (chan_rst_n),
    .top_rst_n  (top_rst_n),
    .llr_rst_n  (llr_rst_n)
  );

  assign remap_source_n = llr_rst_n;
`endif

  // A hold keeps a reset net deasserted at its loads over one edge, so
  // that they load before the spread is applied.
  logic upstream_hold = 1'b0;
  logic remap_hold    = 1'b0;
  logic upstream_rst_n;
  logic remap_rst_n;

  assign upstream_rst_n = top_rst_n | upstream_hold;
  assign remap_rst_n    = remap_source_n | remap_hold;

  logic [CHANNELS-1:0][LLR_SYM_W-1:0] upstream_symbol;
  logic [CHANNELS-1:0]                upstream_valid;
  logic                               upstream_frame;
  logic                               upstream_load;
  logic [3*CHANNELS-1:0]              upstream_map;
  logic                               upstream_load_now;
  logic [WORDS_W-1:0]                 llr_data;
  logic [CHANNELS-1:0]                llr_valid;
  logic                               llr_block_start;

  remapper u_remapper (
    .clk             (core_clk),
    .rst_n           (remap_rst_n),
    .scan_en         (1'b0),
    .symbol          (upstream_symbol),
    .symbol_valid    (upstream_valid),
    .symbol_frame    (upstream_frame),
    .symbol_load     (upstream_load),
    .map_shadow      (upstream_map),
    .map_load_now    (upstream_load_now),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start)
  );

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // Three read cycles in four, every slot valid in a read cycle. A new map
  // is committed now and then and loaded a few cycles later, either tagged
  // on a block's first symbol or at once.
  int                                 cycle        = 0;
  int                                 block_reads  = 0;
  logic [3*CHANNELS-1:0]              commit_map   = IDENTITY;
  int                                 load_wait    = -1;
  bit                                 load_tagged  = 1'b0;
  int                                 map_loads    = 0;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] offer_symbol;
  logic [CHANNELS-1:0]                offer_valid;
  logic                               offer_frame;
  logic                               offer_load;
  logic                               offer_load_now;

  function automatic logic [3*CHANNELS-1:0] any_map();
    int                    order [CHANNELS];
    int                    pick;
    int                    swap;
    logic [3*CHANNELS-1:0] map;
    for (int c = 0; c < CHANNELS; c++)
      order[c] = c;
    for (int c = CHANNELS - 1; c > 0; c--) begin
      pick        = $urandom_range(c);
      swap        = order[c];
      order[c]    = order[pick];
      order[pick] = swap;
    end
    for (int s = 0; s < CHANNELS; s++)
      map[3*s +: 3] = 3'(order[s]);
    return map;
  endfunction

  task automatic make_offer(input bit in_reset);
    bit read;
    read = (cycle % 4) != 3;
    cycle++;
    if (in_reset) begin
      commit_map = IDENTITY;
      load_wait  = -1;
    end
    else if (load_wait < 0 && $urandom_range(23) == 0) begin
      commit_map  = any_map();
      load_wait   = 2 + $urandom_range(4);
      load_tagged = $urandom_range(1);
    end

    offer_frame = read && block_reads == 0;
    if (read)
      block_reads = (block_reads + 1) % BLOCK;
    for (int c = 0; c < CHANNELS; c++)
      offer_symbol[c] = read ? LLR_SYM_W'($urandom | $urandom) | LLR_SYM_W'(1) : '0;
    offer_valid    = read ? '1 : '0;
    offer_load     = 1'b0;
    offer_load_now = 1'b0;

    if (load_wait > 0) begin
      load_wait--;
    end
    else if (load_wait == 0 && (!load_tagged || offer_frame)) begin
      offer_load     = load_tagged;
      offer_load_now = !load_tagged;
      load_wait      = -1;
      map_loads++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Upstream registers and reference
  // ---------------------------------------------------------------------------

  // The upstream registers stand for the deskew read registers and the top
  // registers' map, which reset from top_rst_n. The reference follows the
  // remapper from what those registers would hold without a spread, and its
  // data path takes no reset, so a pin word must equal it or be 0. Each
  // word carries the era of its offer, or -1 for a reset word, and the era
  // counts core resets.
  int era = 0;

  logic [CHANNELS-1:0][LLR_SYM_W-1:0] nominal_symbol   = '0;
  logic [CHANNELS-1:0]                nominal_valid    = '0;
  logic                               nominal_frame    = 1'b0;
  logic                               nominal_load     = 1'b0;
  logic [3*CHANNELS-1:0]              nominal_map      = IDENTITY;
  logic                               nominal_load_now = 1'b0;
  int                                 nominal_era      = -1;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] ref_input_data   = '0;
  logic [CHANNELS-1:0]                ref_input_valid  = '0;
  logic                               ref_input_frame  = 1'b0;
  logic                               ref_input_load   = 1'b0;
  int                                 ref_input_era    = -1;
  logic [3*CHANNELS-1:0]              ref_map          = IDENTITY;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] ref_cross_data   = '0;
  logic [CHANNELS-1:0]                ref_cross_valid  = '0;
  logic                               ref_cross_frame  = 1'b0;
  int                                 ref_cross_era    = -1;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] ref_out_data     = '0;
  logic [CHANNELS-1:0]                ref_out_valid    = '0;
  logic                               ref_out_frame    = 1'b0;
  int                                 ref_out_era      = -1;

  always @(posedge core_clk) begin
    logic [3*CHANNELS-1:0] used;
    bit                    upstream_reset;
    bit                    remap_reset;

    upstream_reset = top_rst_n !== 1'b1;
    remap_reset    = remap_source_n !== 1'b1;
    make_offer(upstream_reset);

    // Upstream registers
    if (!upstream_rst_n) begin
      upstream_symbol   <= '0;
      upstream_valid    <= '0;
      upstream_frame    <= 1'b0;
      upstream_load     <= 1'b0;
      upstream_map      <= IDENTITY;
      upstream_load_now <= 1'b0;
    end
    else begin
      upstream_symbol   <= offer_symbol;
      upstream_valid    <= offer_valid;
      upstream_frame    <= offer_frame;
      upstream_load     <= offer_load;
      upstream_map      <= commit_map;
      upstream_load_now <= offer_load_now;
    end

    // Reference, oldest stage first
    ref_out_data  = ref_cross_data;
    ref_out_valid = ref_cross_valid;
    ref_out_frame = ref_cross_frame;
    ref_out_era   = ref_cross_era;

    used = ref_input_load ? nominal_map : ref_map;
    for (int s = 0; s < CHANNELS; s++) begin
      ref_cross_data[s]  = ref_input_data[used[3*s +: 3]];
      ref_cross_valid[s] = ref_input_valid[used[3*s +: 3]];
    end
    ref_cross_frame = ref_input_frame;
    ref_cross_era   = ref_input_era;

    if (remap_reset)
      ref_map = IDENTITY;
    else if (ref_input_load || nominal_load_now)
      ref_map = nominal_map;

    ref_input_data  = nominal_symbol;
    ref_input_valid = nominal_valid;
    ref_input_frame = nominal_frame;
    ref_input_load  = nominal_load;
    ref_input_era   = nominal_era;

    if (upstream_reset) begin
      nominal_symbol   = '0;
      nominal_valid    = '0;
      nominal_frame    = 1'b0;
      nominal_load     = 1'b0;
      nominal_map      = IDENTITY;
      nominal_load_now = 1'b0;
      nominal_era      = -1;
    end
    else begin
      nominal_symbol   = offer_symbol;
      nominal_valid    = offer_valid;
      nominal_frame    = offer_frame;
      nominal_load     = offer_load;
      nominal_map      = commit_map;
      nominal_load_now = offer_load_now;
      nominal_era      = era;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset spread
  // ---------------------------------------------------------------------------

  // A change at an edge is a register output and needs no model. A change
  // within the window of an edge reaches the loads of the net at different
  // times, so after that edge each load flop holds, at random and on its
  // own, either its reset value or the value that it loaded. A change
  // before the edge is held off at the loads until the edge has passed, and
  // the flops are then reset at random. A release just after an edge is
  // counted but not modelled, since the loaded values of that edge are gone.
  localparam int UPSTREAM = 0;
  localparam int REMAPPER = 1;

`ifdef LLR_RESET_FROM_TOP_PIPELINE
  string net_name [NETS] = '{"top_rst_n at the upstream registers:", "top_rst_n at the remapper:          "};
`else
  string net_name [NETS] = '{"top_rst_n at the upstream registers:", "llr_rst_n at the remapper:          "};
`endif

  real  window_ps = 100.0;
  bit   spreading = 1'b1;
  logic net_value [NETS];
  logic net_last  [NETS];
  int   at_edge   [NETS] = '{default: 0};
  int   ahead     [NETS] = '{default: 0};
  int   behind    [NETS] = '{default: 0};
  int   outside   [NETS] = '{default: 0};
  int   unmodelled[NETS] = '{default: 0};
  int   spreads   [NETS] = '{default: 0};

  always_comb begin
    net_value[UPSTREAM] = top_rst_n;
    net_value[REMAPPER] = remap_source_n;
  end

  task automatic hold_net(input int net, input logic hold);
    if (net == UPSTREAM)
      upstream_hold = hold;
    else
      remap_hold = hold;
  endtask

  function automatic logic [255:0] any_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [3*CHANNELS-1:0] any_reset_map(input logic [3*CHANNELS-1:0] map);
    logic [3*CHANNELS-1:0] keep;
    keep = 24'(any_bits());
    return (map & keep) | (IDENTITY & ~keep);
  endfunction

  // Each mask bit clear takes that flop to its reset value
  task automatic spread(input int net);
    if (!spreading)
      return;
    spreads[net]++;
    if (net == UPSTREAM) begin
      upstream_symbol   = upstream_symbol & WORDS_W'(any_bits());
      upstream_valid    = upstream_valid & CHANNELS'(any_bits());
      upstream_frame    = upstream_frame & 1'($urandom);
      upstream_load     = upstream_load & 1'($urandom);
      upstream_map      = any_reset_map(upstream_map);
      upstream_load_now = upstream_load_now & 1'($urandom);
    end
    else begin
      u_remapper.input_data      = u_remapper.input_data & WORDS_W'(any_bits());
      u_remapper.input_valid     = u_remapper.input_valid & CHANNELS'(any_bits());
      u_remapper.input_frame     = u_remapper.input_frame & 1'($urandom);
      u_remapper.input_load      = u_remapper.input_load & 1'($urandom);
      u_remapper.map_active      = any_reset_map(u_remapper.map_active);
      u_remapper.cross_data      = u_remapper.cross_data & WORDS_W'(any_bits());
      u_remapper.cross_valid     = u_remapper.cross_valid & CHANNELS'(any_bits());
      u_remapper.cross_frame     = u_remapper.cross_frame & 1'($urandom);
      u_remapper.llr_data        = u_remapper.llr_data & WORDS_W'(any_bits());
      u_remapper.llr_valid       = u_remapper.llr_valid & CHANNELS'(any_bits());
      u_remapper.llr_block_start = u_remapper.llr_block_start & 1'($urandom);
    end
  endtask

  task automatic spread_after_edge(input int net, input bit held);
    fork
      begin
        @(posedge core_clk);
        #1.0;
        if (held)
          hold_net(net, 1'b0);
        spread(net);
      end
    join_none
  endtask

  initial forever begin
    real since;
    @(net_value[UPSTREAM] or net_value[REMAPPER]);
    for (int net = 0; net < NETS; net++) begin
      if (net_value[net] === net_last[net])
        continue;
      net_last[net] = net_value[net];
      if (!judging)
        continue;
      since = $realtime - last_rise_ps;
      if (since == 0.0) begin
        at_edge[net]++;
      end
      else if (since <= window_ps) begin
        behind[net]++;
        if (net_value[net] === 1'b0)
          spread(net);
        else
          unmodelled[net]++;
      end
      else if (PERIOD - since <= window_ps) begin
        ahead[net]++;
        if (net_value[net] === 1'b0)
          hold_net(net, 1'b1);
        spread_after_edge(net, net_value[net] === 1'b0);
      end
      else begin
        outside[net]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release cycle
  // ---------------------------------------------------------------------------

  // The remapper must leave reset in the same cycle as the top's pipeline,
  // so that it never runs while the registers ahead of it are still held.
  logic last_top_n   = 1'b0;
  logic last_remap_n = 1'b0;
  int   releases     = 0;

  always @(posedge core_clk) begin
    if (judging && top_rst_n === 1'b1 && last_top_n === 1'b0) begin
      releases++;
      if (remap_source_n !== 1'b1 || last_remap_n !== 1'b0)
        fail($sformatf("the remapper's reset was %b before and %b after the edge at which the top's ended",
                       last_remap_n, remap_source_n));
    end
    else if (judging && remap_source_n === 1'b1 && last_remap_n === 1'b0) begin
      fail("the remapper's reset ended before the top's");
    end
    last_top_n   <= top_rst_n;
    last_remap_n <= remap_source_n;
  end

  // ---------------------------------------------------------------------------
  // Pin checks
  // ---------------------------------------------------------------------------

  // Once a reset has reached the pins, every word offered before it is
  // either whole or 0, and a slot that has shown a reset word stays 0 until
  // the first word offered after the release. From that word on the pins
  // must equal the reference.
  bit gone       [CHANNELS] = '{default: 1'b0};
  bit frame_gone = 1'b0;
  int exact_words = 0;
  int reset_words = 0;

  function automatic string word_text(input logic valid, input logic [LLR_SYM_W-1:0] data);
    return $sformatf("valid %b data %06h", valid, data);
  endfunction

  always @(negedge core_clk) begin
    logic                 seen_valid;
    logic [LLR_SYM_W-1:0] seen_data;
    bit                   whole;
    bit                   zero;
    bit                   settled;

    if (judging) begin
      settled = ref_out_era == era;
      for (int s = 0; s < CHANNELS; s++) begin
        seen_valid = llr_valid[s];
        seen_data  = llr_data[LLR_SYM_W*s +: LLR_SYM_W];
        whole      = seen_valid === ref_out_valid[s] && seen_data === ref_out_data[s];
        zero       = seen_valid === 1'b0 && seen_data === '0;
        if (settled) begin
          gone[s] = 1'b0;
          if (!whole)
            fail($sformatf("slot %0d %s, expected %s", s, word_text(seen_valid, seen_data),
                           word_text(ref_out_valid[s], ref_out_data[s])));
          else if (seen_valid === 1'b1)
            exact_words++;
        end
        else begin
          if (!whole && !zero)
            fail($sformatf("slot %0d in reset %s, expected %s or 0", s, word_text(seen_valid, seen_data),
                           word_text(ref_out_valid[s], ref_out_data[s])));
          else if (gone[s] && !zero)
            fail($sformatf("slot %0d in reset %s after 0, expected 0", s, word_text(seen_valid, seen_data)));
          if (zero && ref_out_valid[s] === 1'b1) begin
            gone[s] = 1'b1;
            reset_words++;
          end
        end
      end

      if (settled) begin
        frame_gone = 1'b0;
        if (llr_block_start !== ref_out_frame)
          fail($sformatf("llr_block_start %b, expected %b", llr_block_start, ref_out_frame));
      end
      else begin
        if (llr_block_start !== ref_out_frame && llr_block_start !== 1'b0)
          fail($sformatf("llr_block_start in reset %b, expected %b or 0", llr_block_start, ref_out_frame));
        else if (frame_gone && llr_block_start !== 1'b0)
          fail("llr_block_start in reset 1 after 0, expected 0");
        if (llr_block_start === 1'b0 && ref_out_frame === 1'b1)
          frame_gone = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Attempts
  // ---------------------------------------------------------------------------

  int seed;
  int attempts;
  int before_edge = 0;
  int after_edge  = 0;
  int elsewhere   = 0;

  task automatic attempt(input int number);
    real since;
    int  waited;

    repeat (12 + $urandom_range(40)) @(posedge core_clk);

    // Assertion, mostly within the window of an edge
    case ($urandom_range(9))
      0, 1, 2, 3, 4: #(PERIOD - real'(1 + $urandom_range(98)));
      5, 6:          #(real'(1 + $urandom_range(98)));
      default:       #(real'($urandom_range(939)) + 0.5);
    endcase
    since = $realtime - last_rise_ps;
    if (PERIOD - since < window_ps)
      before_edge++;
    else if (since < window_ps)
      after_edge++;
    else
      elsewhere++;
    era++;
    core_rst_n = 1'b0;

    repeat (1 + $urandom_range(7)) @(posedge core_clk);
    #(real'($urandom_range(940)) + 0.25);
    core_rst_n = 1'b1;

    // Traffic offered after the release reaches the pins
    waited = 0;
    while (ref_out_era != era && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (ref_out_era != era)
      fail($sformatf("attempt %0d: no word offered after the release reached the pins", number));
  endtask

  initial begin
    real window;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("attempts=%d", attempts))
      attempts = 200;
    if ($value$plusargs("window_ps=%f", window))
      window_ps = window;
    if ($test$plusargs("no_spread"))
      spreading = 1'b0;
    void'($urandom(seed));

    repeat (3) @(posedge core_clk);
    #(PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    for (int net = 0; net < NETS; net++)
      net_last[net] = net_value[net];
    judging = 1'b1;

    for (int number = 0; number < attempts; number++)
      attempt(number);
    repeat (20) @(posedge core_clk);

    $display("%0d attempts, reset asserted 1 to 99 ps before an edge %0d times, after one %0d, elsewhere %0d",
             attempts, before_edge, after_edge, elsewhere);
    $display("%0d map loads, %0d words checked whole, %0d slot words reset, %0d releases checked",
             map_loads, exact_words, reset_words, releases);
    for (int net = 0; net < NETS; net++)
      $display("%s changes at an edge %0d, in the window before one %0d, after one %0d, elsewhere %0d, spread %0d, release not modelled %0d",
               net_name[net], at_edge[net], ahead[net], behind[net], outside[net], spreads[net], unmodelled[net]);
    if (!spreading)
      $display("spread model off");

    if (before_edge == 0)
      fail("no reset was asserted within 99 ps before an edge");
    if (spreading && spreads.sum() == 0)
      fail("no reset change was spread");
    if (!spreading && ahead.sum() + behind.sum() == 0)
      fail("no reset change fell within the window");
    if (exact_words == 0)
      fail("no word reached the pins");
    if (releases == 0)
      fail("no release was checked");

    if (errors == 0) begin
      $display("UNIT PASS llr_reset_spread seed %0d, %0d attempts", seed, attempts);
    end
    else begin
      $fatal(1, "UNIT FAIL llr_reset_spread seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
