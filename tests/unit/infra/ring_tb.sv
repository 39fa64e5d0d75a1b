// ----------------------------------------------------------------------------
// ring_tb.sv : ring bridge and node chain unit test
// ----------------------------------------------------------------------------

module ring_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam int  NODES     = CHANNELS + 1;
  localparam real CORE_HALF = 470.588;
  localparam real RING_HALF = 10000.0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(1234.5);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int errors;
  int returned;
  int dropped;
  bit checks_on;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Bridge and chain
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0] ring_in_data = '0;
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
  logic [7:0] model     [NODES][256];
  int         accesses  [NODES];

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

    always @(posedge core_clk) begin
      if (reg_write) begin
        registers[node][reg_addr] <= reg_wdata;
      end
      if (reg_write || reg_read) begin
        accesses[node]++;
      end
    end

    // Every byte leaves exactly two cycles after it reached the node
    logic [1:0] valid_delay;
    always @(negedge core_clk) begin
      if (core_rst_n && valid_delay[1] !== link_valid[node+1] && checks_on) begin
        fail($sformatf("node %0d forwarded with the wrong latency", node));
      end
      valid_delay = {valid_delay[0], link_valid[node] && core_rst_n};
    end
  end

  // ---------------------------------------------------------------------------
  // Expected returns
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
    logic       droppable;
  } packet_t;

  packet_t expected [$];

  function automatic packet_t outcome(input logic [7:0] header, input logic [7:0] address,
                                      input logic [7:0] data, input bit droppable);
    packet_t result;
    int      hop;
    result.header    = header;
    result.address   = address;
    result.data      = data;
    result.droppable = droppable;
    hop = int'(header[3:0]);
    if (!header[6]) begin
      if (hop < NODES) begin
        result.header = {header[7], 1'b1, header[5:4], 4'd0};
        if (header[7]) begin
          model[hop][address] = data;
        end else begin
          result.data = model[hop][address];
        end
      end else begin
        result.header[3:0] = 4'(hop - NODES);
      end
    end
    return result;
  endfunction

  // Ring output collector
  logic [7:0] out_bytes [3];
  int         out_count;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      out_count = 0;
    end else if (ring_out_valid) begin
      out_bytes[out_count] = ring_out_data;
      out_count++;
      if (out_count == 3) begin
        out_count = 0;
        match({out_bytes[0], out_bytes[1], out_bytes[2]});
      end
    end
  end

  task automatic match(input logic [23:0] bytes);
    while (expected.size() > 0 && expected[0].droppable &&
           {expected[0].header, expected[0].address, expected[0].data} != bytes) begin
      void'(expected.pop_front());
      dropped++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected return %h", bytes));
    end else if ({expected[0].header, expected[0].address, expected[0].data} != bytes) begin
      fail($sformatf("return %h, expected %h", bytes, {expected[0].header, expected[0].address, expected[0].data}));
      void'(expected.pop_front());
    end else begin
      void'(expected.pop_front());
      returned++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  task automatic send(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                      input bit droppable);
    logic [7:0] bytes [3];
    bytes = '{header, address, data};
    expected.push_back(outcome(header, address, data, droppable));
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_data  = bytes[index];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic send_read(input int hop, input logic [7:0] address, input bit droppable);
    send({1'b0, 1'b0, 2'b00, 4'(hop)}, address, 8'h5a, droppable);
  endtask

  task automatic send_write(input int hop, input logic [7:0] address, input logic [7:0] data);
    send({1'b1, 1'b0, 2'b00, 4'(hop)}, address, data, 1'b0);
  endtask

  task automatic drain(input string label);
    int limit;
    limit = 0;
    while (expected.size() > 0 && limit < 400) begin
      @(negedge ring_clk);
      limit++;
    end
    while (expected.size() > 0 && expected[0].droppable) begin
      void'(expected.pop_front());
      dropped++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d packets not returned", label, expected.size()));
      expected.delete();
    end
  endtask

  task automatic traffic(input int count);
    for (int packet = 0; packet < count; packet++) begin
      int hop;
      hop = $urandom_range(15);
      case ($urandom_range(3))
        0: send_write(hop, 8'($urandom), 8'($urandom));
        1: send({1'b0, 1'b1, 2'b00, 4'(hop)}, 8'($urandom), 8'($urandom), 1'b0);
        default: send_read(hop, 8'($urandom), 1'b0);
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int seed;
  int returned_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 256; address++) begin
        registers[node][address] = 8'(node * 37 + address);
        model[node][address]     = 8'(node * 37 + address);
      end
    end

    // Both resets. Framing starts at the third ring clock edge after the
    // release, a packet there is dropped whole, and the bridge accepts the
    // packet whose header arrives at the seventh edge.
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    checks_on = 1'b1;
    send_read(0, 8'h10, 1'b1);
    send_read(1, 8'h11, 1'b0);
    drain("after power-on");
    if (dropped != 1) begin
      fail("a packet sent before the bridge was ready was not dropped");
    end

    // Every node, reads and writes
    for (int hop = 0; hop < NODES; hop++) begin
      send_write(hop, 8'(hop + 1), 8'(8'hc0 + hop));
      send_read(hop, 8'(hop + 1), 1'b0);
    end
    drain("each node");
    for (int node = 0; node < NODES; node++) begin
      if (registers[node][node+1] !== 8'(8'hc0 + node)) begin
        fail($sformatf("node %0d register not written", node));
      end
    end

    // Random traffic, done packets and hops past the chain
    traffic(60);
    drain("random traffic");

    // Ring reset alone in mid-traffic. The master is reset with the ring
    // side, so it abandons its packet and restarts framing after the release.
    fork
      begin
        for (int packet = 0; packet < 8; packet++) begin
          send_read($urandom_range(8), 8'($urandom), 1'b1);
        end
      end
      begin
        repeat (7 + $urandom_range(3)) @(negedge ring_clk);
      end
    join_any
    disable fork;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    drain("ring reset");

    // First accepted packet after a ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    returned_before = dropped;
    send_read(2, 8'h22, 1'b1);
    send_write(3, 8'h33, 8'ha5);
    send_read(3, 8'h33, 1'b0);
    drain("first access after ring reset");
    if (dropped != returned_before + 1) begin
      fail("packet inside the ring reset window was not dropped");
    end
    traffic(20);
    drain("after ring reset");

    // Core reset alone in mid-traffic
    returned_before = returned;
    fork
      begin
        for (int packet = 0; packet < 8; packet++) begin
          send_read($urandom_range(8), 8'($urandom), 1'b1);
        end
      end
      begin
        repeat (8) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (5) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    drain("core reset");
    repeat (6) @(negedge ring_clk);
    traffic(20);
    drain("after core reset");

    $display("FIGURE ring_packets_returned %0d dropped %0d", returned, dropped);
    if (errors == 0) begin
      $display("ring_tb seed %0d: 1 passed, 0 failed", seed);
    end else begin
      $display("ring_tb seed %0d: 0 passed, 1 failed (%0d errors)", seed, errors);
      $error("ring test failed");
    end
    $finish;
  end

endmodule
