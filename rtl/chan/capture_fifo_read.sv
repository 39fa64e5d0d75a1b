// ----------------------------------------------------------------------------
// capture_fifo_read.sv : block sequencer on the capture FIFO read side
// ----------------------------------------------------------------------------

module capture_fifo_read
  import fde_pkg::*;
#(
  parameter  int DEPTH     = 16,
  parameter  int START_NEW = 8,
  parameter  int SLOT_NEW  = 4,
  localparam int ADDR_W    = $clog2(DEPTH),
  localparam int PTR_W     = ADDR_W + 1,
  localparam int SPTR_W    = PTR_W + 1
) (
  input  logic                                core_clk,
  input  logic                                live,
  input  logic [PTR_W-1:0]                    write_gray,
  input  logic [DEPTH-1:0][2*LANE_W-1:0]      storage,
  input  logic                                overflow_toggle,
  input  logic                                clear_overflow,
  input  logic                                clear_reacquire,
  output logic [PTR_W-1:0]                    retained_gray,
  output logic                                out_valid,
  output logic                                out_first,
  output logic [LANE_W-1:0]                   out_sample,
  output logic                                overflow,
  output logic                                reacquire
);

  localparam int SAMPLES = 2 * DEPTH;

  // ---------------------------------------------------------------------------
  // Write side seen from the core
  // ---------------------------------------------------------------------------

  logic [PTR_W-1:0]  write_seen;
  logic [PTR_W-1:0]  write_words;
  logic [SPTR_W-1:0] write_samples;
  logic              overflow_seen;
  logic              overflow_last;
  logic              overflow_event;

  sync_bits #(
    .WIDTH (PTR_W)
  ) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_seen)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk      (core_clk),
    .async_in (overflow_toggle),
    .sync_out (overflow_seen)
  );

  always_comb begin
    write_words[PTR_W-1] = write_seen[PTR_W-1];
    for (int bit_index = PTR_W - 2; bit_index >= 0; bit_index--) begin
      write_words[bit_index] = write_words[bit_index+1] ^ write_seen[bit_index];
    end
  end

  assign write_samples  = {write_words, 1'b0};
  assign overflow_event = overflow_seen != overflow_last;

  // ---------------------------------------------------------------------------
  // Fill levels and storage reads
  // ---------------------------------------------------------------------------

  logic [SPTR_W-1:0]  retained;
  logic [SPTR_W-1:0]  read_pointer;
  logic [SPTR_W-1:0]  retained_fill;
  logic [SPTR_W-1:0]  read_fill;
  logic [SPTR_W-2:0]  ahead_pointer;
  logic [SAMPLES-1:0] frame_bits;
  logic [LANE_W-1:0]  read_sample;
  logic               ahead_present;
  logic               ahead_frame;
  logic               start_ready;
  logic               slot_ready;
  logic               read_present;

  assign retained_fill = write_samples - retained;
  assign read_fill     = write_samples - read_pointer;
  assign ahead_pointer = retained[SPTR_W-2:0] + (SPTR_W-1)'(OVL);

  assign ahead_present = retained_fill > SPTR_W'(OVL);
  assign start_ready   = retained_fill >= SPTR_W'(OVL + START_NEW);
  assign slot_ready    = retained_fill >= SPTR_W'(OVL + SLOT_NEW);
  assign read_present  = read_fill != '0 && read_fill <= SPTR_W'(SAMPLES);

  always_comb begin
    for (int word = 0; word < DEPTH; word++) begin
      frame_bits[2*word]   = storage[word][LANE_W-1];
      frame_bits[2*word+1] = storage[word][2*LANE_W-1];
    end
  end

  assign ahead_frame = frame_bits[ahead_pointer];
  assign read_sample = read_pointer[0] ? storage[read_pointer[SPTR_W-2:1]][2*LANE_W-1:LANE_W]
                                       : storage[read_pointer[SPTR_W-2:1]][LANE_W-1:0];

  // ---------------------------------------------------------------------------
  // Acquisition and block grid
  // ---------------------------------------------------------------------------

  logic              running;
  logic [LOG2N-1:0]  grid;
  logic              resync;
  logic              starved;
  logic              advance;
  logic              acquire_drop;
  logic              acquire_start;
  logic              slot;
  logic              slot_miss;
  logic              reading;
  logic              retained_advance;
  logic [SPTR_W-1:0] retained_next;
  logic [PTR_W-1:0]  retained_words;

  assign acquire_drop     = !running && ahead_present && !ahead_frame;
  assign acquire_start    = !running && ahead_present && ahead_frame && start_ready;
  assign slot             = running && grid == '0;
  assign slot_miss        = slot && (resync || !slot_ready);
  assign reading          = running && !slot_miss;
  assign advance          = reading && read_present && !starved;
  assign retained_advance = acquire_drop || (advance && grid < LOG2N'(NEW));
  assign retained_next    = retained + SPTR_W'(retained_advance);
  assign retained_words   = retained_next[SPTR_W-1:1];

  always_ff @(posedge core_clk) begin
    if (!live) begin
      running       <= 1'b0;
      grid          <= '0;
      retained      <= '0;
      read_pointer  <= '0;
      resync        <= 1'b0;
      starved       <= 1'b0;
      retained_gray <= '0;
      overflow_last <= 1'b0;
    end else begin
      retained      <= retained_next;
      retained_gray <= retained_words ^ (retained_words >> 1);
      overflow_last <= overflow_seen;

      if (acquire_start) begin
        running      <= 1'b1;
        grid         <= '0;
        read_pointer <= retained;
      end else if (slot_miss) begin
        running <= 1'b0;
      end else if (reading) begin
        grid <= grid + 1'b1;
        if (grid == LOG2N'(N - 1)) begin
          read_pointer <= retained_next;
        end else if (advance) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end

      // A missing sample or an overflow restarts acquisition at the next
      // slot, so that every block keeps its full N cycles. After a missing
      // sample the pointers stop to keep them behind the write pointer.
      if (slot_miss) begin
        resync  <= 1'b0;
        starved <= 1'b0;
      end else if (reading && !read_present) begin
        resync  <= 1'b1;
        starved <= 1'b1;
      end else if (running && overflow_event) begin
        resync <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample output
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!live) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid  <= reading;
      out_first  <= slot && reading;
      out_sample <= advance ? read_sample : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!live) begin
      overflow  <= 1'b0;
      reacquire <= 1'b0;
    end else begin
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (clear_overflow) begin
        overflow <= 1'b0;
      end

      if (slot_miss) begin
        reacquire <= 1'b1;
      end else if (clear_reacquire) begin
        reacquire <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Off at time zero too, where a random start can show a clock edge
  // before the reset has reached rst_n.
  a_window : assert property (@(posedge core_clk) disable iff (live !== 1'b1 || $time == 0)
    reading |-> SPTR_W'(read_pointer - retained) < SPTR_W'(OVL));

  a_retained : assert property (@(posedge core_clk) disable iff (live !== 1'b1 || $time == 0)
    retained_fill <= SPTR_W'(SAMPLES));

endmodule
