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

  // Core reset as its loads see it, in the bridge and in each node
  logic bridge_rst_n = 1'b0;
  logic node_rst_n [NODES] = '{default: 1'b0};

  // The core clock can be stretched once, so that a rising edge falls at a
  // chosen time against the ring clock
  real core_next_ps = CORE_HALF;
  real core_stretch = 0.0;
  real core_rise_ps = -1.0;

  // The rise time is set ahead of the edge, so that every process woken by
  // the edge sees it
  initial begin
    forever begin
      #(core_next_ps - $realtime);
      if (!core_clk)
        core_rise_ps = $realtime;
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
    .core_rst_n      (bridge_rst_n),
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
      .rst_n          (node_rst_n[node]),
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
  // Core reset spread
  // ---------------------------------------------------------------------------

  // In the top, the bridge and the ring nodes take the core reset pipeline's
  // output, which asserts at any phase of core_clk. The model is that of the
  // ring side. An assertion just before an edge is held off at every load
  // until the edge has passed, and each load flop then takes the reset at
  // random. A change just after an edge takes effect at once, with the same
  // random choice. A release before an edge leaves random loads in reset for
  // one more edge, and a release just after an edge is counted only.
  localparam int CORE_PORT  = 0;
  localparam int REQUEST    = 1;
  localparam int CORE_WRITE = 2;
  localparam int CORE_READ  = 3;
  localparam int FIRST_NODE = 4;
  localparam int CORE_NETS  = FIRST_NODE + NODES;
  localparam int ENTRIES    = 4;

  bit                   core_spreading = 1'b0;
  bit                   core_holding   = 1'b0;
  real                  core_hold_ps   = -1.0;
  logic [CORE_NETS-1:0] core_bits;
  logic [CORE_NETS-1:0] core_last;
  int                   core_at_edge   [CORE_NETS] = '{default: 0};
  int                   core_ahead     [CORE_NETS] = '{default: 0};
  int                   core_behind    [CORE_NETS] = '{default: 0};
  int                   core_outside   [CORE_NETS] = '{default: 0};
  int                   core_unmodelled[CORE_NETS] = '{default: 0};
  int                   core_spreads   [CORE_NETS] = '{default: 0};
  int                   node_spread    [NODES]     = '{default: 0};
  int                   entry_spread = 0;
  logic [23:0]          entry_before [ENTRIES];

  assign core_bits[CORE_PORT]  = u_bridge.core_rst_n;
  assign core_bits[REQUEST]    = u_bridge.request_next;
  assign core_bits[CORE_WRITE] = u_bridge.u_outbound.write_rst_n;
  assign core_bits[CORE_READ]  = u_bridge.u_inbound.read_rst_n;

  function automatic string core_net_name(input int net);
    case (net)
      CORE_PORT:  return "core_rst_n (chain, core_live):  ";
      REQUEST:    return "request_next (core_request):    ";
      CORE_WRITE: return "u_outbound.write_rst_n:         ";
      CORE_READ:  return "u_inbound.read_rst_n:           ";
      default:    return $sformatf("g_node[%0d].u_node.rst_n:        ", net - FIRST_NODE);
    endcase
  endfunction

  function automatic bit core_asserted(input int net);
    return net == REQUEST ? core_bits[net] === 1'b1 : core_bits[net] === 1'b0;
  endfunction

  task automatic drive_core_loads();
    bridge_rst_n = core_rst_n;
    for (int node = 0; node < NODES; node++)
      node_rst_n[node] = core_rst_n;
  endtask

  // Node registers and outbound entries, each from its own scope
  for (genvar node = 0; node < NODES; node++) begin : g_node_spread
    assign core_bits[FIRST_NODE+node] = node_rst_n[node];

    always @(node_spread[node]) begin
      g_node[node].u_node.in_data        = g_node[node].u_node.in_data & any_bits();
      g_node[node].u_node.in_valid       = g_node[node].u_node.in_valid & any_bits();
      g_node[node].u_node.byte_index     = g_node[node].u_node.byte_index & any_bits();
      g_node[node].u_node.access         = g_node[node].u_node.access & any_bits();
      g_node[node].u_node.access_write   = g_node[node].u_node.access_write & any_bits();
      g_node[node].u_node.reg_addr       = g_node[node].u_node.reg_addr & any_bits();
      g_node[node].u_node.ring_out_data  = g_node[node].u_node.ring_out_data & any_bits();
      g_node[node].u_node.ring_out_valid = g_node[node].u_node.ring_out_valid & any_bits();
    end
  end

  // An entry whose gate took the reset keeps the word it held before the edge
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_spread
    always @(negedge core_clk)
      entry_before[entry] = u_bridge.u_outbound.gen_entry[entry].word;

    always @(entry_spread)
      if ($urandom_range(1) == 1)
        u_bridge.u_outbound.gen_entry[entry].word = entry_before[entry];
  end

  // Each mask bit clear takes that flop to its reset value
  task automatic core_spread(input int net);
    if (!core_spreading || !spreading)
      return;
    core_spreads[net]++;
    case (net)
      CORE_PORT: begin
        u_bridge.chain_data         = u_bridge.chain_data & any_bits();
        u_bridge.chain_valid        = u_bridge.chain_valid & any_bits();
        u_bridge.chain_index        = u_bridge.chain_index & any_bits();
        u_bridge.chain_accept       = u_bridge.chain_accept & any_bits();
        u_bridge.chain_packet_valid = u_bridge.chain_packet_valid & any_bits();
        u_bridge.chain_packet       = u_bridge.chain_packet & any_bits();
        u_bridge.core_shift_count   = u_bridge.core_shift_count & any_bits();
        u_bridge.chain_out_valid    = u_bridge.chain_out_valid & any_bits();
        u_bridge.core_shift         = u_bridge.core_shift & any_bits();
        u_bridge.core_live          = u_bridge.core_live & any_bits();
      end
      REQUEST: begin
        u_bridge.core_request = u_bridge.core_request | 1'($urandom_range(1));
      end
      CORE_WRITE: begin
        u_bridge.u_outbound.write_binary = u_bridge.u_outbound.write_binary & any_bits();
        u_bridge.u_outbound.write_gray   = u_bridge.u_outbound.write_gray & any_bits();
        entry_spread++;
      end
      CORE_READ: begin
        u_bridge.u_inbound.read_binary = u_bridge.u_inbound.read_binary & any_bits();
        u_bridge.u_inbound.read_gray   = u_bridge.u_inbound.read_gray & any_bits();
        u_bridge.u_inbound.read_valid  = u_bridge.u_inbound.read_valid & any_bits();
        u_bridge.u_inbound.read_data   = u_bridge.u_inbound.read_data & any_bits();
      end
      default: begin
        node_spread[net-FIRST_NODE]++;
      end
    endcase
  endtask

  task automatic core_spread_after_edge(input int net);
    fork
      begin
        @(posedge core_clk);
        #1.0;
        core_spread(net);
      end
    join_none
  endtask

  // Driver of the loads. An assertion within the window ahead of an edge
  // reaches them 1 ps after that edge.
  initial forever begin
    real to_edge;
    @(core_rst_n);
    to_edge = core_rise_ps + 2.0 * CORE_HALF - $realtime;
    if (core_holding) begin
      continue;
    end
    else if (core_spreading && spreading && judging && core_rst_n === 1'b0 && to_edge <= window_ps) begin
      core_holding = 1'b1;
      fork
        begin
          @(posedge core_clk);
          #1.0;
          core_hold_ps = $realtime;
          core_holding = 1'b0;
          drive_core_loads();
        end
      join_none
    end
    else begin
      drive_core_loads();
    end
  end

  initial forever begin
    real since;
    real to_edge;
    @(core_bits);
    for (int net = 0; net < CORE_NETS; net++) begin
      if (core_bits[net] === core_last[net])
        continue;
      core_last[net] = core_bits[net];
      if (!judging)
        continue;
      since = $realtime - core_rise_ps;
      to_edge = core_rise_ps + 2.0 * CORE_HALF - $realtime;
      if ($realtime == core_hold_ps) begin
        core_ahead[net]++;
        core_spread(net);
      end
      else if (since == 0.0) begin
        core_at_edge[net]++;
      end
      else if (since <= window_ps) begin
        core_behind[net]++;
        if (core_asserted(net))
          core_spread(net);
        else
          core_unmodelled[net]++;
      end
      else if (to_edge <= window_ps) begin
        core_ahead[net]++;
        if (!core_asserted(net))
          core_spread_after_edge(net);
      end
      else begin
        core_outside[net]++;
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
    if (judging && !core_spreading && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (judging && !core_spreading && ring_out_valid === 1'b1) begin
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
    else if (judging && !core_spreading && out_count != 0) begin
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

  // ---------------------------------------------------------------------------
  // Core reset attempts
  // ---------------------------------------------------------------------------

  // Reads go out back to back, so that replies stream on ring_out when the
  // core reset falls. Every reply must come back whole and in order. One
  // whose header reached the pins within 12 ring cycles before the reset,
  // or up to 6 ring cycles after its release, may be lost.
  typedef struct {
    logic [23:0] reply;
    real         header_ps;
  } request_t;

  request_t    sent [$];
  bit          traffic_on     = 1'b0;
  int          next_address   = 0;
  real         reset_fall_ps  = -1.0;
  real         reset_rise_ps  = 1.0e18;
  real         side_reset_ps  = -1.0;
  int          replies_back   = 0;
  int          replies_lost   = 0;
  int          replies_after  = 0;
  int          at_side_reset  = 0;
  int          busy_at_fall   = 0;
  int          write_targeted = 0;
  logic [23:0] core_out_packet;
  int          core_out_count = 0;
  real         packet_start_ps;

  function automatic bit may_be_lost(input real header_ps);
    return reset_fall_ps >= 0.0 && header_ps >= reset_fall_ps - 12.0 * RING_PERIOD
           && header_ps <= reset_rise_ps + 6.0 * RING_PERIOD;
  endfunction

  // First ring_clk edge at which the ring side's registers see the reset
  always @(negedge ring_clk)
    if (core_spreading && reset_fall_ps >= 0.0 && side_reset_ps < 0.0 && u_bridge.ring_side_rst_n === 1'b0)
      side_reset_ps = $realtime + RING_PERIOD / 2.0;

  task automatic take_packet(input logic [23:0] packet, input real start_ps);
    int found;
    found = -1;
    foreach (sent[index])
      if (found < 0 && sent[index].reply === packet)
        found = index;
    if (found < 0) begin
      fail($sformatf("packet %06h left on ring_out, expected %s", packet,
                     sent.size() > 0 ? $sformatf("%06h or a later reply", sent[0].reply) : "none"));
      return;
    end
    for (int index = 0; index < found; index++) begin
      if (may_be_lost(sent[index].header_ps))
        replies_lost++;
      else
        fail($sformatf("reply %06h (header at %0.0f ps) lost without a reset", sent[index].reply,
                       sent[index].header_ps));
    end
    if (side_reset_ps >= 0.0 && start_ps > side_reset_ps + 1.0 && sent[found].header_ps < side_reset_ps)
      fail($sformatf("packet %06h started at %0.0f ps, after the bridge's reset at %0.0f ps (core reset at %0.0f ps)",
                     packet, start_ps, side_reset_ps, reset_fall_ps));
    if (side_reset_ps >= 0.0 && start_ps > side_reset_ps - 1.0 && start_ps < side_reset_ps + 1.0)
      at_side_reset++;
    if (sent[found].header_ps > reset_rise_ps)
      replies_after++;
    else
      replies_back++;
    sent = sent[found+1:$];
  endtask

  always @(negedge ring_clk) begin
    if (core_spreading && judging) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        if (core_out_count == 0)
          packet_start_ps = last_rise_ps;
        core_out_packet = {core_out_packet[15:0], ring_out_data};
        core_out_count++;
        if (core_out_count == 3) begin
          core_out_count = 0;
          take_packet(core_out_packet, packet_start_ps);
        end
      end
      else if (core_out_count != 0) begin
        fail($sformatf("packet cut after %0d bytes on ring_out", core_out_count));
        core_out_count = 0;
      end
    end
  end

  task automatic send_logged_read();
    int         hop;
    logic [7:0] address;
    request_t   request;
    hop          = $urandom_range(NODES - 1);
    address      = 8'(next_address);
    next_address = next_address + 1;
    registers[hop][address] = loud_value();
    request.reply = {8'h40, address, registers[hop][address]};
    @(negedge ring_clk);
    request.header_ps = $realtime + RING_PERIOD / 2.0;
    sent.push_back(request);
    ring_in_data  = {4'b0000, 4'(hop)};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial forever begin
    wait (traffic_on);
    while (traffic_on)
      send_logged_read();
  end

  function automatic real next_core_rise();
    return core_rise_ps + 2.0 * CORE_HALF;
  endfunction

  task automatic core_attempt(input int number);
    int  kind;
    int  limit;
    real fall_ps;
    real release_ps;
    int  after_before;

    sent.delete();
    reset_fall_ps = -1.0;
    reset_rise_ps = 1.0e18;
    side_reset_ps = -1.0;
    traffic_on    = 1'b1;
    repeat (12 + $urandom_range(20)) @(negedge ring_clk);

    // Half the resets fall just before the core edge of an outbound FIFO
    // write, the rest at other phases
    kind = $urandom_range(7);
    @(posedge core_clk);
    #1.0;
    if (kind <= 3) begin
      limit = 0;
      while (!(u_bridge.u_outbound.write_valid === 1'b1 && u_bridge.u_outbound.write_open === 1'b1) && limit < 400) begin
        @(posedge core_clk);
        #1.0;
        limit++;
      end
      if (limit < 400)
        write_targeted++;
      fall_ps = next_core_rise() - real'($urandom_range(1, 99));
    end
    else if (kind <= 5) begin
      repeat ($urandom_range(40)) @(posedge core_clk);
      #1.0;
      fall_ps = next_core_rise() - real'($urandom_range(1, 99));
    end
    else if (kind == 6) begin
      fall_ps = next_core_rise() + real'($urandom_range(1, 99));
    end
    else begin
      fall_ps = $realtime + real'($urandom_range(2000));
    end
    #(fall_ps - $realtime);
    if (ring_out_valid === 1'b1)
      busy_at_fall++;
    core_rst_n    = 1'b0;
    reset_fall_ps = $realtime;

    if ($urandom_range(1) == 1)
      repeat (1 + $urandom_range(5)) @(posedge core_clk);
    else
      #(real'($urandom_range(1, 80000)));
    @(posedge core_clk);
    #1.0;
    case ($urandom_range(3))
      0, 1:    release_ps = next_core_rise() - real'($urandom_range(1, 99));
      2:       release_ps = next_core_rise() + real'($urandom_range(1, 99));
      default: release_ps = $realtime + real'($urandom_range(940));
    endcase
    #(release_ps - $realtime);
    core_rst_n    = 1'b1;
    reset_rise_ps = $realtime;

    // Traffic on after the release, then drained
    after_before = replies_after;
    repeat (40) @(negedge ring_clk);
    traffic_on = 1'b0;
    repeat (20) @(negedge ring_clk);
    foreach (sent[index]) begin
      if (may_be_lost(sent[index].header_ps))
        replies_lost++;
      else
        fail($sformatf("attempt %0d: no reply %06h to the request at %0.0f ps, reset %0.0f to %0.0f ps", number,
                       sent[index].reply, sent[index].header_ps, reset_fall_ps, reset_rise_ps));
    end
    if (replies_after == after_before)
      fail($sformatf("attempt %0d: no reply to any request after the release", number));
    if (side_reset_ps < 0.0)
      fail($sformatf("attempt %0d: the ring side never took the core reset", number));
    else if (side_reset_ps > reset_fall_ps + 4.0 * CORE_HALF + 2.0 * RING_PERIOD + 1.0)
      fail($sformatf("attempt %0d: the ring side took the core reset at %0.0f ps, %0.0f ps after it fell", number,
                     side_reset_ps, side_reset_ps - reset_fall_ps));
    sent.delete();
    reset_fall_ps = -1.0;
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

  task automatic core_run();
    bit spread_seen;
    for (int number = 0; number < attempts; number++)
      core_attempt(number);

    $display("%0d core resets, %0d aimed at an outbound FIFO write, %0d with a packet on ring_out at the fall",
             attempts, write_targeted, busy_at_fall);
    $display("replies whole %0d, lost to a reset %0d, after a release %0d, started at the bridge's first reset edge %0d",
             replies_back, replies_lost, replies_after, at_side_reset);
    for (int net = 0; net < NETS; net++)
      $display("%s changes at an edge %0d, before one %0d, after one %0d, elsewhere %0d, spread %0d, release not modelled %0d",
               net_name[net], at_edge[net], ahead[net], behind[net], outside[net], spreads[net], unmodelled[net]);
    spread_seen = 1'b1;
    for (int net = 0; net < CORE_NETS; net++) begin
      $display("%s changes at an edge %0d, before one %0d, after one %0d, elsewhere %0d, spread %0d, release not modelled %0d",
               core_net_name(net), core_at_edge[net], core_ahead[net], core_behind[net], core_outside[net],
               core_spreads[net], core_unmodelled[net]);
      if (core_spreads[net] == 0)
        spread_seen = 1'b0;
    end
    if (errors == 0 && spread_seen) begin
      $display("ring_reset_spread_tb seed %0d core spread: UNIT PASS", seed);
    end
    else begin
      $display("ring_reset_spread_tb seed %0d core spread: UNIT FAIL (%0d errors%s)", seed, errors,
               spread_seen ? "" : ", a core net without a modelled spread");
      $error("ring core reset spread test failed");
    end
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
    if ($test$plusargs("core_spread"))
      core_spreading = 1'b1;
    void'($urandom(seed));
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 256; address++)
        registers[node][address] = 8'(node * 37 + address);
    for (int net = 0; net < NETS; net++)
      net_last[net] = net_value[net];
    core_last = core_bits;

    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    judging = 1'b1;

    if (core_spreading) begin
      core_run();
      $finish;
    end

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
