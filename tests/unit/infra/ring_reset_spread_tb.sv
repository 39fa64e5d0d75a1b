// ----------------------------------------------------------------------------
// ring_reset_spread_tb.sv : ring bridge replies under a spread core reset
// ----------------------------------------------------------------------------

module ring_reset_spread_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam int  NODES       = CHANNELS + 1;
  localparam real CORE_HALF   = 470.588;
  localparam real RING_PERIOD = 20000.0;
  localparam int  NETS        = 5;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The core clock can be stretched once, so that a rising edge falls at a
  // chosen time against the ring clock
  real core_next_ps = CORE_HALF;
  real core_stretch = 0.0;

  initial begin
    forever begin
      #(core_next_ps - $realtime);
      core_clk     = ~core_clk;
      core_next_ps = core_next_ps + CORE_HALF + core_stretch;
      core_stretch = 0.0;
    end
  end

  initial begin
    #(1234.5);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  real last_rise_ps = -1.0;

  always @(posedge ring_clk)
    last_rise_ps = $realtime;

  int errors  = 0;
  bit judging = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Bridge and chain
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0] ring_in_data  = '0;
  logic              ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_out_data;
  logic              ring_out_valid;
  logic [RING_W-1:0] link_data  [NODES+1];
  logic              link_valid [NODES+1];

  ring_bridge u_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .chain_out_data  (link_data[0]),
    .chain_out_valid (link_valid[0]),
    .chain_in_data   (link_data[NODES]),
    .chain_in_valid  (link_valid[NODES])
  );

  logic [7:0] registers [NODES][256];

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic       reg_write;
    logic       reg_read;
    logic [7:0] reg_addr;
    logic [7:0] reg_wdata;
    logic [7:0] reg_rdata;

    ring_node u_node (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (1'b0),
      .ring_in_data   (link_data[node]),
      .ring_in_valid  (link_valid[node]),
      .ring_out_data  (link_data[node+1]),
      .ring_out_valid (link_valid[node+1]),
      .reg_write      (reg_write),
      .reg_read       (reg_read),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_rdata      (reg_rdata)
    );

    assign reg_rdata = registers[node][reg_addr];
  end

  // ---------------------------------------------------------------------------
  // Reset spread
  // ---------------------------------------------------------------------------

  // Synchronous resets of the bridge's ring_clk registers. A change at a
  // ring_clk edge is a register output and needs no model. A change within
  // the window of an edge reaches the loads of the net at different times,
  // so after that edge each load flop holds, at random and on its own,
  // either its reset value or the value that it loaded. A change before the
  // edge is held off until the edge has passed, and the flops are then
  // reset at random. A release just after an edge is counted but not
  // modelled, since the loaded values of that edge are gone.
  localparam int READ_SIDE = 0;
  localparam int WRITE_SIDE = 1;
  localparam int LIVE       = 2;
  localparam int PIN_SIDE   = 3;
  localparam int RING_SIDE  = 4;

  string net_name [NETS] = '{"u_outbound.read_rst_n:", "u_inbound.write_rst_n:", "ring_hold_n:          ",
                             "ring_pin_rst_n:       ", "ring_side_rst_n:      "};

  real  window_ps = 100.0;
  bit   spreading = 1'b1;
  logic net_value [NETS];
  logic net_last  [NETS];
  bit   net_held  [NETS] = '{default: 1'b0};
  int   at_edge   [NETS] = '{default: 0};
  int   ahead     [NETS] = '{default: 0};
  int   behind    [NETS] = '{default: 0};
  int   outside   [NETS] = '{default: 0};
  int   unmodelled[NETS] = '{default: 0};
  int   spreads   [NETS] = '{default: 0};

  always_comb begin
    net_value[READ_SIDE]  = u_bridge.u_outbound.read_rst_n;
    net_value[WRITE_SIDE] = u_bridge.u_inbound.write_rst_n;
    net_value[LIVE]       = u_bridge.ring_hold_n;
    net_value[PIN_SIDE]   = u_bridge.ring_pin_rst_n;
    net_value[RING_SIDE]  = u_bridge.ring_side_rst_n;
  end

  task automatic hold_net(input int net, input bit hold);
    case (net)
      READ_SIDE:  if (hold) force u_bridge.u_outbound.read_rst_n = 1'b1;
                  else release u_bridge.u_outbound.read_rst_n;
      WRITE_SIDE: if (hold) force u_bridge.u_inbound.write_rst_n = 1'b1;
                  else release u_bridge.u_inbound.write_rst_n;
      LIVE:       if (hold) force u_bridge.ring_hold_n = 1'b1;
                  else release u_bridge.ring_hold_n;
      PIN_SIDE:   if (hold) force u_bridge.ring_pin_rst_n = 1'b1;
                  else release u_bridge.ring_pin_rst_n;
      RING_SIDE:  if (hold) force u_bridge.ring_side_rst_n = 1'b1;
                  else release u_bridge.ring_side_rst_n;
      default:    ;
    endcase
  endtask

  function automatic logic [31:0] any_bits();
    return $urandom;
  endfunction

  // Each mask bit set takes that flop to its reset value
  task automatic spread(input int net);
    if (!spreading || net == RING_SIDE)
      return;
    spreads[net]++;
    case (net)
      READ_SIDE: begin
        u_bridge.u_outbound.read_binary = u_bridge.u_outbound.read_binary & any_bits();
        u_bridge.u_outbound.read_gray   = u_bridge.u_outbound.read_gray & any_bits();
        u_bridge.u_outbound.read_valid  = u_bridge.u_outbound.read_valid & any_bits();
        u_bridge.u_outbound.read_data   = u_bridge.u_outbound.read_data & any_bits();
      end
      WRITE_SIDE: begin
        u_bridge.u_inbound.write_binary = u_bridge.u_inbound.write_binary & any_bits();
        u_bridge.u_inbound.write_gray   = u_bridge.u_inbound.write_gray & any_bits();
      end
      LIVE: begin
        u_bridge.ring_live = u_bridge.ring_live & any_bits();
      end
      PIN_SIDE: begin
        u_bridge.pin_index        = u_bridge.pin_index & any_bits();
        u_bridge.pin_accept       = u_bridge.pin_accept & any_bits();
        u_bridge.pin_packet_valid = u_bridge.pin_packet_valid & any_bits();
        u_bridge.pin_packet       = u_bridge.pin_packet & any_bits();
        u_bridge.ring_shift_count = u_bridge.ring_shift_count & any_bits();
        u_bridge.ring_out_valid   = u_bridge.ring_out_valid & any_bits();
        u_bridge.ring_shift       = u_bridge.ring_shift & any_bits();
      end
      default: ;
    endcase
  endtask

  task automatic spread_after_edge(input int net, input bit held);
    fork
      begin
        @(posedge ring_clk);
        #1.0;
        if (held) begin
          hold_net(net, 1'b0);
          net_held[net] = 1'b0;
        end
        spread(net);
      end
    join_none
  endtask

  // An initial block, because a level block that releases a force can miss
  // a change of its inputs in the four-state simulator
  initial forever begin
    real since;
    @(net_value[READ_SIDE] or net_value[WRITE_SIDE] or net_value[LIVE] or net_value[PIN_SIDE]
      or net_value[RING_SIDE]);
    for (int net = 0; net < NETS; net++) begin
      if (net_held[net] || net_value[net] === net_last[net])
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
      else if (RING_PERIOD - since <= window_ps) begin
        ahead[net]++;
        if (net_value[net] === 1'b0) begin
          net_held[net] = 1'b1;
          hold_net(net, 1'b1);
        end
        spread_after_edge(net, net_value[net] === 1'b0);
      end
      else begin
        outside[net]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packets at the ring pins
  // ---------------------------------------------------------------------------

  // A packet that leaves must be whole and be the reply that was waiting
  // (which may be lost to the reset) or the reply of the access after it
  logic [23:0] waiting_reply;
  bit          waiting_open = 1'b0;
  logic [23:0] later_reply;
  bit          later_open = 1'b0;
  int          out_count = 0;
  logic [23:0] out_packet;
  int          waiting_back = 0;
  int          waiting_lost = 0;
  int          later_back = 0;

  always @(negedge ring_clk) begin
    if (judging && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (judging && ring_out_valid === 1'b1) begin
      out_packet = {out_packet[15:0], ring_out_data};
      out_count++;
      if (out_count == 3) begin
        out_count = 0;
        if (waiting_open && out_packet === waiting_reply) begin
          waiting_open = 1'b0;
          waiting_back++;
        end
        else if (later_open && out_packet === later_reply) begin
          if (waiting_open) begin
            waiting_open = 1'b0;
            waiting_lost++;
          end
          later_open = 1'b0;
          later_back++;
        end
        else begin
          fail($sformatf("packet %06h left on ring_out, expected %s", out_packet,
                         waiting_open ? $sformatf("%06h or none", waiting_reply)
                                      : later_open ? $sformatf("%06h", later_reply) : "none"));
        end
      end
    end
    else if (judging && out_count != 0) begin
      fail($sformatf("packet cut after %0d bytes on ring_out", out_count));
      out_count = 0;
    end
  end

  task automatic send_read(input int hop, input logic [7:0] address);
    logic [7:0] bytes [3];
    bytes = '{{4'b0000, 4'(hop)}, address, 8'h00};
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_data  = bytes[index];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // A register value with many ones, so that a reset bit shows in the reply
  function automatic logic [7:0] loud_value();
    logic [7:0] value;
    value = 8'($urandom) | 8'h81;
    return value;
  endfunction

  // Time of the core edge at which the reply is written into the outbound FIFO
  task automatic wait_reply_written(output real written_ps);
    written_ps = -1.0;
    for (int cycle = 0; cycle < 400 && written_ps < 0.0; cycle++) begin
      @(posedge core_clk);
      if (u_bridge.u_outbound.write_valid === 1'b1 && u_bridge.u_outbound.write_open === 1'b1)
        written_ps = $realtime;
    end
    if (written_ps < 0.0)
      fail("reply never reached the outbound FIFO");
  endtask

  // Stretch the core clock once so that a rising edge comes at target_ps.
  // Called just after a core clock edge.
  task automatic place_core_edge(input real target_ps);
    real base_ps;
    real spare_ps;
    int  periods;
    base_ps  = core_clk ? core_next_ps + CORE_HALF : core_next_ps + 2.0 * CORE_HALF;
    periods  = int'($floor((target_ps - base_ps) / (2.0 * CORE_HALF)));
    spare_ps = target_ps - base_ps - real'(periods) * 2.0 * CORE_HALF;
    if (periods < 0)
      fail($sformatf("core edge at %0.1f ps cannot be placed", target_ps));
    core_stretch = spare_ps;
  endtask

  // ---------------------------------------------------------------------------
  // Attempts
  // ---------------------------------------------------------------------------

  int  seed;
  int  attempts;
  int  read_edges = 3;
  int  in_window = 0;

  // A read reply waits in the outbound FIFO and is read at ring edge E. The
  // core reset falls so that the core request, and with it the ring-side
  // reset, changes at E + offset. Most offsets lie in the window, the rest
  // anywhere in the ring period.
  task automatic attempt(input int number);
    int          hop;
    logic [7:0]  address;
    real         written_ps;
    real         read_edge_ps;
    real         offset_ps;
    int          waited;

    hop     = $urandom_range(NODES - 1);
    address = 8'($urandom);
    registers[hop][address] = loud_value();
    waiting_reply = {8'h40, address, registers[hop][address]};
    waiting_open  = 1'b1;
    fork
      send_read(hop, address);
      wait_reply_written(written_ps);
    join

    @(posedge ring_clk);
    read_edge_ps = $realtime + real'(read_edges - 1) * RING_PERIOD;
    if ($urandom_range(3) != 0)
      offset_ps = real'($urandom_range(2 * int'(window_ps) - 1)) - window_ps + 0.5;
    else
      offset_ps = real'($urandom_range(int'(RING_PERIOD) - 1)) - RING_PERIOD / 2.0 + 0.5;
    if (offset_ps > -window_ps && offset_ps < window_ps)
      in_window++;

    @(posedge core_clk or negedge core_clk);
    #1.0;
    place_core_edge(read_edge_ps + offset_ps);
    #(read_edge_ps + offset_ps - 100.0 - $realtime);
    core_rst_n = 1'b0;
    repeat (1 + $urandom_range(5)) @(posedge core_clk);
    repeat ($urandom_range(2)) @(negedge ring_clk);
    #($urandom_range(900) * 1.0);
    core_rst_n = 1'b1;

    // First access after the bridge is open again
    repeat (8) @(negedge ring_clk);
    hop     = $urandom_range(NODES - 1);
    address = 8'($urandom);
    registers[hop][address] = loud_value();
    later_reply = {8'h40, address, registers[hop][address]};
    later_open  = 1'b1;
    send_read(hop, address);
    waited = 0;
    while (later_open && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (later_open) begin
      fail($sformatf("attempt %0d: no reply to the access after the reset", number));
      later_open = 1'b0;
    end
    if (waiting_open) begin
      waiting_open = 1'b0;
      waiting_lost++;
    end
    repeat (2) @(negedge ring_clk);
  endtask

  // Ring edges from the FIFO write to read_valid, without a reset
  task automatic measure_read_edges();
    real written_ps;
    int  hop;
    hop = 3;
    registers[hop][8'h7E] = 8'hA5;
    waiting_reply = {8'h40, 8'h7E, 8'hA5};
    waiting_open  = 1'b1;
    fork
      send_read(hop, 8'h7E);
      wait_reply_written(written_ps);
    join
    read_edges = 0;
    do begin
      @(posedge ring_clk);
      #1.0;
      read_edges++;
    end while (u_bridge.u_outbound.read_valid !== 1'b1 && read_edges < 10);
    repeat (6) @(negedge ring_clk);
    if (waiting_open)
      fail("reply without a reset never returned");
    $display("reply read at ring edge %0d after its FIFO write", read_edges);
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
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 256; address++)
        registers[node][address] = 8'(node * 37 + address);
    for (int net = 0; net < NETS; net++)
      net_last[net] = net_value[net];

    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    judging = 1'b1;

    measure_read_edges();
    for (int number = 0; number < attempts; number++)
      attempt(number);

    $display("%0d attempts, %0d with the reset within %0.0f ps of the read edge", attempts, in_window, window_ps);
    $display("waiting reply returned whole %0d times, lost %0d times", waiting_back, waiting_lost);
    for (int net = 0; net < NETS; net++)
      $display("%s changes at an edge %0d, before one %0d, after one %0d, elsewhere %0d, spread %0d, release not modelled %0d",
               net_name[net], at_edge[net], ahead[net], behind[net], outside[net], spreads[net], unmodelled[net]);
    if (errors == 0) begin
      $display("ring_reset_spread_tb seed %0d: 1 passed, 0 failed", seed);
    end
    else begin
      $display("ring_reset_spread_tb seed %0d: 0 passed, 1 failed (%0d errors)", seed, errors);
      $error("ring reset spread test failed");
    end
    $finish;
  end

endmodule
