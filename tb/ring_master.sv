// ----------------------------------------------------------------------------
// ring_master.sv : ring packet driver and response checker
// ----------------------------------------------------------------------------

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_PRINTED = 20;

  logic [7:0]  send_queue [$];
  logic [23:0] expect_queue [$];
  logic [23:0] mask_queue [$];
  logic [7:0]  read_values [$];
  logic [23:0] received       = '0;
  int          received_bytes = 0;
  int          errors         = 0;
  int          packets_sent   = 0;
  int          packets_back   = 0;
  real         sent_ns        = 0.0;

  // Returned bytes are taken only once the first ring reset has reached the
  // output register, which starts at random in a gate-level run
  bit          listening      = 1'b0;

  // Driver
  // Bytes leave on the falling edge, centred in the 10 ns input window.
  initial begin
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (send_queue.size() > 0) begin
        ring_in_data  = send_queue.pop_front();
        ring_in_valid = 1'b1;
        sent_ns       = $realtime;
      end
      else begin
        ring_in_data  = 8'h00;
        ring_in_valid = 1'b0;
      end
    end
  end

  // Returned packets
  initial begin
    forever begin
      @(negedge ring_clk);
      if (listening && $isunknown(ring_out_valid))
        report("ring: ring_out_valid unknown");
      if (listening && ring_out_valid === 1'b1) begin
        received       = {received[15:0], ring_out_data};
        received_bytes = received_bytes + 1;
        if (received_bytes == 3) begin
          received_bytes = 0;
          check_packet(received);
        end
      end
    end
  end

  task automatic check_packet(input logic [23:0] packet);
    logic [23:0] expected;
    logic [23:0] mask;
    packets_back = packets_back + 1;
    if (expect_queue.size() == 0) begin
      report($sformatf("ring: unexpected packet %06h", packet));
      return;
    end
    expected = expect_queue.pop_front();
    mask     = mask_queue.pop_front();
    if (((packet ^ expected) & mask) != 24'h0)
      report($sformatf("ring: packet %06h, expected %06h (mask %06h)", packet, expected, mask));
    if (!packet[23])
      read_values.push_back(packet[7:0]);
  endtask

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= MAX_PRINTED)
      $error("%s", text);
  endtask

  // Packet requests
  // A performed access comes back with done set and the hop count run down to 0.
  task automatic send(input logic write, input logic [3:0] hop, input logic [7:0] address,
                      input logic [7:0] data, input logic [7:0] read_mask);
    logic [7:0] header;
    header = {write, 1'b0, 2'b00, hop};
    send_queue.push_back(header);
    send_queue.push_back(address);
    send_queue.push_back(write ? data : 8'h00);
    expect_queue.push_back({write, 1'b1, 6'h00, address, data});
    mask_queue.push_back({8'hFF, 8'hFF, write ? 8'hFF : read_mask});
    packets_sent = packets_sent + 1;
  endtask

  task automatic write(input logic [3:0] hop, input logic [7:0] address, input logic [7:0] data);
    send(1'b1, hop, address, data, 8'hFF);
  endtask

  // Checked read: the returned byte must equal data where read_mask is set
  task automatic check(input logic [3:0] hop, input logic [7:0] address,
                       input logic [7:0] data, input logic [7:0] read_mask);
    send(1'b0, hop, address, data, read_mask);
  endtask

  // A packet that the design must drop whole: nothing may come back
  task automatic dropped(input logic write, input logic [3:0] hop, input logic [7:0] address,
                         input logic [7:0] data);
    send_queue.push_back({write, 1'b0, 2'b00, hop});
    send_queue.push_back(address);
    send_queue.push_back(data);
  endtask

  // Blocking read of one register value
  task automatic read(input logic [3:0] hop, input logic [7:0] address, output logic [7:0] value);
    wait_idle();
    send(1'b0, hop, address, 8'h00, 8'h00);
    wait_idle();
    value = (read_values.size() > 0) ? read_values[read_values.size() - 1] : 8'hxx;
  endtask

  // Wait until every packet sent has come back
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (packets_back != packets_sent && waited < 400) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (packets_back != packets_sent)
      report($sformatf("ring: %0d of %0d packets never came back", packets_sent - packets_back,
                       packets_sent));
  endtask

  // Wait until the last queued byte is on the pins; sent_ns holds its time
  task automatic wait_sent();
    while (send_queue.size() > 0)
      @(negedge ring_clk);
  endtask

  // Forget what is in flight, after a reset that drops it
  task automatic flush();
    send_queue.delete();
    expect_queue.delete();
    mask_queue.delete();
    read_values.delete();
    received_bytes = 0;
    packets_back   = packets_sent;
  endtask

endmodule
