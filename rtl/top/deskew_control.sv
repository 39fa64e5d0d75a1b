// ----------------------------------------------------------------------------
// deskew_control.sv : channel alignment and lockstep deskew read
// ----------------------------------------------------------------------------

module deskew_control
  import fde_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [CHANNELS-1:0]                ready,
  input  logic [CHANNELS-1:0]                start,
  input  logic [CHANNELS-1:0]                started,
  input  logic [CHANNELS-1:0][7:0]           write_pointer,
  input  logic [CHANNELS-1:0]                hold_overflow,
  input  logic [CHANNELS-1:0][63:0]          sram_rdata,
  input  logic                               map_load_request,
  output logic [CHANNELS-1:0]                arm,
  output logic                               flush,
  output logic [7:0]                         read_pointer,
  output logic [CHANNELS-1:0]                sram_ren,
  output logic [6:0]                         sram_raddr,
  output logic [CHANNELS-1:0][LLR_SYM_W-1:0] symbol,
  output logic [CHANNELS-1:0]                symbol_valid,
  output logic                               symbol_frame,
  output logic                               symbol_load,
  output logic                               aligned,
  output logic                               overflow_event,
  output logic                               marker_event
);

  // The window closes in the 347th cycle after the first start, so the last
  // member may start up to 346 cycles after the first. That is 256 symbols
  // at the lane pins plus the spread of the partitions' latency from the pins.
  localparam int SKEW_LIMIT = 347;
  localparam int FILL_WORDS = 2;
  localparam int POSITION_W = $clog2(FRAME);

  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    FILL,
    RUN
  } state_t;

  state_t                state;
  logic [CHANNELS-1:0]   members;
  logic [CHANNELS-1:0]   active;
  logic                  change_pending;
  logic                  window_open;
  logic [8:0]            window_count;
  logic                  timed_out;
  logic [POSITION_W-1:0] position;
  logic [1:0]            pattern;
  logic                  mismatch;
  logic                  overflow_seen;
  logic [CHANNELS-1:0]   hold_overflow_seen;

  assign active        = members & ready;
  assign aligned       = state == RUN;
  assign overflow_seen = |hold_overflow_seen;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_arm
    assign arm[c] = state == ALIGN && members[c];
  end

  // ---------------------------------------------------------------------------
  // Conditions
  // ---------------------------------------------------------------------------

  logic all_started;
  logic filled;
  logic underflow;
  logic set_changed;
  logic pending;
  logic frame_start;
  logic read;

  assign all_started = (started & members) == members;
  assign set_changed = ready != members;
  assign pending     = change_pending || set_changed;
  assign frame_start = position == '0 && pattern != 2'd3;

  always_comb begin
    filled    = 1'b1;
    underflow = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (active[c] && write_pointer[c] < 8'(FILL_WORDS)) begin
        filled = 1'b0;
      end
      if (active[c] && write_pointer[c] == read_pointer) begin
        underflow = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment state machine
  // ---------------------------------------------------------------------------

  logic realign;
  logic lost;

  always_comb begin
    realign = 1'b0;
    lost    = 1'b0;
    read    = 1'b0;
    case (state)
      IDLE: begin
        realign = ready != '0;
      end
      ALIGN: begin
        if (set_changed) begin
          realign = 1'b1;
        end else if (overflow_seen) begin
          lost = 1'b1;
        end else if (!all_started && window_open && window_count == 9'(SKEW_LIMIT)) begin
          realign = 1'b1;
          lost    = timed_out;
        end
      end
      FILL: begin
        if (set_changed) begin
          realign = 1'b1;
        end else if (overflow_seen) begin
          lost = 1'b1;
        end
      end
      RUN: begin
        if (overflow_seen || mismatch) begin
          lost = 1'b1;
        end else if (frame_start && pending) begin
          realign = 1'b1;
        end else if (pattern != 2'd3) begin
          lost = underflow;
          read = !underflow;
        end
      end
      default: begin
        realign = 1'b1;
      end
    endcase
  end

  assign flush          = realign || lost;
  assign overflow_event = lost;
  assign marker_event   = read && frame_start;

  // Holding-buffer overflow of an active member, one cycle late to keep the
  // flush path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_overflow_seen <= '0;
    end else begin
      hold_overflow_seen <= hold_overflow & active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      change_pending <= 1'b0;
      window_open    <= 1'b0;
      timed_out      <= 1'b0;
      pattern        <= '0;
    end else if (flush) begin
      state          <= (ready != '0) ? ALIGN : IDLE;
      change_pending <= 1'b0;
      window_open    <= 1'b0;
      timed_out      <= state == ALIGN && !set_changed && !overflow_seen;
      pattern        <= '0;
    end else begin
      case (state)
        ALIGN: begin
          if (all_started) begin
            state       <= FILL;
            timed_out   <= 1'b0;
            window_open <= 1'b0;
          end else if (!window_open && start != '0) begin
            window_open <= 1'b1;
          end
        end
        FILL: begin
          if (filled) begin
            state   <= RUN;
            pattern <= '0;
          end
        end
        RUN: begin
          if (set_changed) begin
            change_pending <= 1'b1;
          end
          if (pattern == 2'd3) begin
            pattern <= '0;
          end else begin
            pattern <= pattern + 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Members, window count, frame position and read pointer
  // ---------------------------------------------------------------------------

  // Each bank is loaded by a flush, by the reset, or in its own states. A
  // flush takes priority over every state.
  logic dropping;
  logic counting;
  logic advancing;
  logic members_clk;
  logic window_clk;
  logic position_clk;
  logic pointer_clk;

  assign dropping  = (members & ~ready) != '0;
  assign counting  = state == ALIGN && !all_started && (window_open || start != '0);
  assign advancing = state == RUN && pattern != 2'd3;

  clock_gate u_members_gate (
    .clk         (clk),
    .enable      (dropping || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (members_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (counting || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((state == FILL && filled) || advancing || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      ((advancing && position[0]) || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // A member that leaves the ready state is dropped until the next flush, so
  // that a ready that returns within the frame does not reopen its column.
  // Its buffer holds no symbols of the running frame.
  always_ff @(posedge members_clk) begin
    if (!rst_n) begin
      members <= '0;
    end else if (flush) begin
      members <= ready;
    end else begin
      members <= members & ready;
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n || flush) begin
      window_count <= '0;
    end else if (window_open) begin
      window_count <= window_count + 1'b1;
    end else begin
      window_count <= 9'd1;
    end
  end

  always_ff @(posedge position_clk) begin
    if (!rst_n || flush || state == FILL) begin
      position <= '0;
    end else begin
      position <= (position == POSITION_W'(FRAME - 1)) ? '0 : position + 1'b1;
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  logic read_half;
  logic read_frame;
  logic read_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ren   <= '0;
      read_half  <= 1'b0;
      read_frame <= 1'b0;
      read_load  <= 1'b0;
    end else begin
      sram_ren   <= read ? active : '0;
      read_half  <= position[0];
      read_frame <= read && frame_start;
      read_load  <= read && frame_start && map_load_request;
    end
  end

  always_ff @(posedge clk) begin
    sram_raddr <= read_pointer[6:0];
  end

  // ---------------------------------------------------------------------------
  // Symbol select after the SRAM
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0] data_mask;
  logic                data_half;
  logic                data_frame;
  logic                data_load;
  logic [CHANNELS-1:0] data_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_mask  <= '0;
      data_half  <= 1'b0;
      data_frame <= 1'b0;
      data_load  <= 1'b0;
    end else begin
      data_mask  <= sram_ren & ready;
      data_half  <= read_half;
      data_frame <= read_frame;
      data_load  <= read_load;
    end
  end

  assign data_active = data_mask & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol       <= '0;
      symbol_valid <= '0;
      symbol_frame <= 1'b0;
      symbol_load  <= 1'b0;
      mismatch     <= 1'b0;
    end else begin
      mismatch <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!data_active[c]) begin
          symbol[c] <= '0;
        end else if (data_half) begin
          symbol[c] <= sram_rdata[c][32 +: LLR_SYM_W];
        end else begin
          symbol[c] <= sram_rdata[c][0 +: LLR_SYM_W];
          if (sram_rdata[c][LLR_SYM_W] != data_frame) begin
            mismatch <= 1'b1;
          end
        end
      end
      symbol_valid <= data_active;
      symbol_frame <= data_frame;
      symbol_load  <= data_load;
    end
  end

endmodule
