// ----------------------------------------------------------------------------
// ring_bridge.sv : ring pins to the core clock and back
// ----------------------------------------------------------------------------

module ring_bridge
  import fde_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [RING_W-1:0] ring_in_data,
  input  logic              ring_in_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              ring_out_valid,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic [RING_W-1:0] chain_out_data,
  output logic              chain_out_valid,
  input  logic [RING_W-1:0] chain_in_data,
  input  logic              chain_in_valid
);

  // ---------------------------------------------------------------------------
  // Reset order
  // ---------------------------------------------------------------------------

  logic ring_pin_async_n;
  logic ring_pin_rst_n;
  logic ring_side_async_n;
  logic ring_side_rst_n;
  logic ring_pin_up_seen;
  logic ring_side_up_seen;
  logic ring_live;
  logic ring_live_seen;
  logic core_request;
  logic request_next;
  logic core_live;
  logic core_live_seen;
  logic core_side_rst_n;
  logic core_open;
  logic ring_hold_n;

  // The ring pin reset only raises a request in the core domain. Both sides
  // of both FIFOs are then reset from the core request, so the core side is
  // always held before a ring-side pointer can jump. The core domain samples
  // the synchronizers' asynchronous outputs, and the ring-side registers
  // take the copies that assert at a ring_clk edge.
  reset_sync u_ring_pin_reset (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .rst_n_out  (ring_pin_async_n),
    .sync_rst_n (ring_pin_rst_n)
  );

  sync_bits #(
    .WIDTH (2)
  ) u_ring_up_sync (
    .clk      (core_clk),
    .async_in ({ring_pin_async_n, ring_side_async_n}),
    .sync_out ({ring_pin_up_seen, ring_side_up_seen})
  );

  assign request_next = !core_rst_n || !ring_pin_up_seen || (core_request && ring_side_up_seen);

  always_ff @(posedge core_clk) begin
    core_request <= request_next;
    core_live    <= core_rst_n && !request_next && ring_side_up_seen;
  end

  reset_sync u_ring_side_reset (
    .clk        (ring_clk),
    .rst_n_in   (!core_request),
    .rst_n_out  (ring_side_async_n),
    .sync_rst_n (ring_side_rst_n)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_core_live_sync (
    .clk      (ring_clk),
    .async_in (core_live),
    .sync_out (core_live_seen)
  );

  assign ring_hold_n = ring_pin_rst_n && ring_side_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_hold_n) begin
      ring_live <= 1'b0;
    end else begin
      ring_live <= core_live_seen;
    end
  end

  sync_bits #(
    .WIDTH (1)
  ) u_ring_live_sync (
    .clk      (core_clk),
    .async_in (ring_live),
    .sync_out (ring_live_seen)
  );

  assign core_side_rst_n = core_live && core_rst_n;
  assign core_open       = core_side_rst_n && ring_live_seen;

  // ---------------------------------------------------------------------------
  // Ring side packets
  // ---------------------------------------------------------------------------

  localparam int PACKET_W = 3 * RING_W;

  logic [RING_W-1:0]   pin_data;
  logic                pin_valid;
  logic [RING_W-1:0]   pin_delay_data;
  logic                pin_delay_valid;
  logic [1:0]          pin_index;
  logic                pin_accept;
  logic [PACKET_W-1:0] pin_packet;
  logic                pin_packet_valid;
  logic [PACKET_W-1:0] return_packet;
  logic                return_packet_valid;
  logic [PACKET_W-1:0] ring_shift;
  logic [1:0]          ring_shift_count;

  // Pin register and a second stage, neither reset. The two stages match the
  // release delay of the pin reset synchronizer, so the first byte offered
  // after ring_rst_n rises reaches the framing in its first cycle out of
  // reset and is counted as a header.
  always_ff @(posedge ring_clk) begin
    pin_delay_data  <= ring_in_data;
    pin_delay_valid <= ring_in_valid;
    pin_data        <= pin_delay_data;
    pin_valid       <= pin_delay_valid;
  end

  // Framing follows the ring pin reset only, so that a reset of the core
  // side drops whole packets and never shifts the byte count
  always_ff @(posedge ring_clk) begin
    if (!ring_pin_rst_n) begin
      pin_index        <= 2'd0;
      pin_accept       <= 1'b0;
      pin_packet_valid <= 1'b0;
    end else begin
      pin_packet_valid <= 1'b0;
      if (pin_valid) begin
        if (pin_index == 2'd0) begin
          pin_index  <= 2'd1;
          pin_accept <= ring_live;
        end else if (pin_index == 2'd1) begin
          pin_index <= 2'd2;
        end else begin
          pin_index        <= 2'd0;
          pin_packet_valid <= pin_accept;
        end
      end
    end
  end

  logic pin_packet_clk;

  clock_gate u_pin_packet_gate (
    .clk         (ring_clk),
    .enable      (pin_valid || !ring_pin_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_packet_clk)
  );

  always_ff @(posedge pin_packet_clk) begin
    if (!ring_pin_rst_n) begin
      pin_packet <= '0;
    end else begin
      pin_packet <= {pin_packet[PACKET_W-RING_W-1:0], pin_data};
    end
  end

  // Output shifter, loaded during the last byte of the previous packet
  logic ring_shifting;
  logic ring_shift_clk;

  assign ring_shifting = ring_shift_count != 2'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_pin_rst_n) begin
      ring_shift_count <= 2'd0;
      ring_out_valid   <= 1'b0;
    end else if (return_packet_valid) begin
      ring_shift_count <= 2'd2;
      ring_out_valid   <= 1'b1;
    end else if (ring_shifting) begin
      ring_shift_count <= ring_shift_count - 2'd1;
      ring_out_valid   <= 1'b1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  clock_gate u_ring_shift_gate (
    .clk         (ring_clk),
    .enable      (return_packet_valid || ring_shifting || !ring_pin_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_shift_clk)
  );

  always_ff @(posedge ring_shift_clk) begin
    if (!ring_pin_rst_n) begin
      ring_shift <= '0;
    end else if (return_packet_valid) begin
      ring_shift <= return_packet;
    end else begin
      ring_shift <= ring_shift << RING_W;
    end
  end

  assign ring_out_data = ring_shift[PACKET_W-1 -: RING_W];

  // ---------------------------------------------------------------------------
  // Core side packets
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0]   chain_data;
  logic                chain_valid;
  logic [1:0]          chain_index;
  logic                chain_accept;
  logic [PACKET_W-1:0] chain_packet;
  logic                chain_packet_valid;
  logic [PACKET_W-1:0] core_packet;
  logic                core_packet_valid;
  logic [PACKET_W-1:0] core_shift;
  logic [1:0]          core_shift_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chain_data  <= '0;
      chain_valid <= 1'b0;
    end else begin
      chain_data  <= chain_in_data;
      chain_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chain_index        <= 2'd0;
      chain_accept       <= 1'b0;
      chain_packet_valid <= 1'b0;
    end else begin
      chain_packet_valid <= 1'b0;
      if (chain_valid) begin
        if (chain_index == 2'd0) begin
          chain_index  <= 2'd1;
          chain_accept <= core_open;
        end else if (chain_index == 2'd1) begin
          chain_index <= 2'd2;
        end else begin
          chain_index        <= 2'd0;
          chain_packet_valid <= chain_accept;
        end
      end
    end
  end

  logic chain_packet_clk;

  clock_gate u_chain_packet_gate (
    .clk         (core_clk),
    .enable      (chain_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_packet_clk)
  );

  always_ff @(posedge chain_packet_clk) begin
    if (!core_rst_n) begin
      chain_packet <= '0;
    end else begin
      chain_packet <= {chain_packet[PACKET_W-RING_W-1:0], chain_data};
    end
  end

  logic core_shifting;
  logic core_shift_clk;

  assign core_shifting = core_shift_count != 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_shift_count <= 2'd0;
      chain_out_valid  <= 1'b0;
    end else if (core_packet_valid) begin
      core_shift_count <= 2'd2;
      chain_out_valid  <= 1'b1;
    end else if (core_shifting) begin
      core_shift_count <= core_shift_count - 2'd1;
      chain_out_valid  <= 1'b1;
    end else begin
      chain_out_valid <= 1'b0;
    end
  end

  clock_gate u_core_shift_gate (
    .clk         (core_clk),
    .enable      (core_packet_valid || core_shifting || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_shift_clk)
  );

  always_ff @(posedge core_shift_clk) begin
    if (!core_rst_n) begin
      core_shift <= '0;
    end else if (core_packet_valid) begin
      core_shift <= core_packet;
    end else begin
      core_shift <= core_shift << RING_W;
    end
  end

  assign chain_out_data = core_shift[PACKET_W-1 -: RING_W];

  // ---------------------------------------------------------------------------
  // Crossings, one entry per packet
  // ---------------------------------------------------------------------------

  async_fifo #(
    .WIDTH (PACKET_W),
    .DEPTH (DEPTH)
  ) u_inbound (
    .write_clk   (ring_clk),
    .scan_en     (scan_en),
    .write_rst_n (ring_side_rst_n),
    .write_open  (ring_live),
    .write_valid (pin_packet_valid),
    .write_data  (pin_packet),
    .read_clk    (core_clk),
    .read_rst_n  (core_side_rst_n),
    .read_open   (core_shift_count == 2'd0 && !core_packet_valid),
    .read_valid  (core_packet_valid),
    .read_data   (core_packet)
  );

  async_fifo #(
    .WIDTH (PACKET_W),
    .DEPTH (DEPTH)
  ) u_outbound (
    .write_clk   (core_clk),
    .scan_en     (scan_en),
    .write_rst_n (core_side_rst_n),
    .write_open  (core_open),
    .write_valid (chain_packet_valid),
    .write_data  (chain_packet),
    .read_clk    (ring_clk),
    .read_rst_n  (ring_side_rst_n),
    .read_open   (ring_live && ring_shift_count <= 2'd1 && !return_packet_valid),
    .read_valid  (return_packet_valid),
    .read_data   (return_packet)
  );

endmodule
