// ----------------------------------------------------------------------------
// cos_sin.sv : cosine and sine of the broadcast phase
// ----------------------------------------------------------------------------

module cos_sin (
  input  logic               clk,
  input  logic [11:0]        phase,
  output logic signed [13:0] cosine,
  output logic signed [13:0] sine
);

  // Stage 1: octant fold and tables
  logic [1:0]  quadrant;
  logic [9:0]  angle;
  logic [9:0]  octant;
  logic        fold;
  logic [31:0] coarse;
  logic [9:0]  fine;

  assign quadrant = phase[11:10];
  assign angle   = phase[9:0];
  assign fold     = angle[9];
  assign octant   = fold ? 10'd512 - {1'b0, angle[8:0]} : angle;

  always_comb begin
    case (octant[9:3])
      7'd0  : coarse = {16'd32768, 16'd0    };
      7'd1  : coarse = {16'd32766, 16'd402  };
      7'd2  : coarse = {16'd32758, 16'd804  };
      7'd3  : coarse = {16'd32746, 16'd1206 };
      7'd4  : coarse = {16'd32729, 16'd1608 };
      7'd5  : coarse = {16'd32706, 16'd2009 };
      7'd6  : coarse = {16'd32679, 16'd2411 };
      7'd7  : coarse = {16'd32647, 16'd2811 };
      7'd8  : coarse = {16'd32610, 16'd3212 };
      7'd9  : coarse = {16'd32568, 16'd3612 };
      7'd10 : coarse = {16'd32522, 16'd4011 };
      7'd11 : coarse = {16'd32470, 16'd4410 };
      7'd12 : coarse = {16'd32413, 16'd4808 };
      7'd13 : coarse = {16'd32352, 16'd5205 };
      7'd14 : coarse = {16'd32286, 16'd5602 };
      7'd15 : coarse = {16'd32214, 16'd5998 };
      7'd16 : coarse = {16'd32138, 16'd6393 };
      7'd17 : coarse = {16'd32058, 16'd6787 };
      7'd18 : coarse = {16'd31972, 16'd7180 };
      7'd19 : coarse = {16'd31881, 16'd7571 };
      7'd20 : coarse = {16'd31786, 16'd7962 };
      7'd21 : coarse = {16'd31686, 16'd8351 };
      7'd22 : coarse = {16'd31581, 16'd8740 };
      7'd23 : coarse = {16'd31471, 16'd9127 };
      7'd24 : coarse = {16'd31357, 16'd9512 };
      7'd25 : coarse = {16'd31238, 16'd9896 };
      7'd26 : coarse = {16'd31114, 16'd10279};
      7'd27 : coarse = {16'd30986, 16'd10660};
      7'd28 : coarse = {16'd30853, 16'd11039};
      7'd29 : coarse = {16'd30715, 16'd11417};
      7'd30 : coarse = {16'd30572, 16'd11793};
      7'd31 : coarse = {16'd30425, 16'd12167};
      7'd32 : coarse = {16'd30274, 16'd12540};
      7'd33 : coarse = {16'd30118, 16'd12910};
      7'd34 : coarse = {16'd29957, 16'd13279};
      7'd35 : coarse = {16'd29792, 16'd13646};
      7'd36 : coarse = {16'd29622, 16'd14010};
      7'd37 : coarse = {16'd29448, 16'd14373};
      7'd38 : coarse = {16'd29269, 16'd14733};
      7'd39 : coarse = {16'd29086, 16'd15091};
      7'd40 : coarse = {16'd28899, 16'd15447};
      7'd41 : coarse = {16'd28707, 16'd15800};
      7'd42 : coarse = {16'd28511, 16'd16151};
      7'd43 : coarse = {16'd28311, 16'd16500};
      7'd44 : coarse = {16'd28106, 16'd16846};
      7'd45 : coarse = {16'd27897, 16'd17190};
      7'd46 : coarse = {16'd27684, 16'd17531};
      7'd47 : coarse = {16'd27467, 16'd17869};
      7'd48 : coarse = {16'd27246, 16'd18205};
      7'd49 : coarse = {16'd27020, 16'd18538};
      7'd50 : coarse = {16'd26791, 16'd18868};
      7'd51 : coarse = {16'd26557, 16'd19195};
      7'd52 : coarse = {16'd26320, 16'd19520};
      7'd53 : coarse = {16'd26078, 16'd19841};
      7'd54 : coarse = {16'd25833, 16'd20160};
      7'd55 : coarse = {16'd25583, 16'd20475};
      7'd56 : coarse = {16'd25330, 16'd20788};
      7'd57 : coarse = {16'd25073, 16'd21097};
      7'd58 : coarse = {16'd24812, 16'd21403};
      7'd59 : coarse = {16'd24548, 16'd21706};
      7'd60 : coarse = {16'd24279, 16'd22006};
      7'd61 : coarse = {16'd24008, 16'd22302};
      7'd62 : coarse = {16'd23732, 16'd22595};
      7'd63 : coarse = {16'd23453, 16'd22884};
      7'd64 : coarse = {16'd23170, 16'd23170};
      default : coarse = 32'd0;
    endcase
  end

  always_comb begin
    case (octant[2:0])
      3'd0 : fine = 10'd0;
      3'd1 : fine = 10'd101;
      3'd2 : fine = 10'd201;
      3'd3 : fine = 10'd302;
      3'd4 : fine = 10'd402;
      3'd5 : fine = 10'd503;
      3'd6 : fine = 10'd603;
      3'd7 : fine = 10'd704;
    endcase
  end

  logic [15:0] cos_coarse_1;
  logic [15:0] sin_coarse_1;
  logic [9:0]  fine_1;
  logic        fold_1;
  logic [1:0]  quadrant_1;

  always_ff @(posedge clk) begin
    cos_coarse_1 <= coarse[31:16];
    sin_coarse_1 <= coarse[15:0];
    fine_1       <= fine;
    fold_1       <= fold;
    quadrant_1   <= quadrant;
  end

  // Stage 2: partial products of the fine rotation
  logic [15:0] cos_coarse_2;
  logic [15:0] sin_coarse_2;
  logic [20:0] cos_fine_high;
  logic [20:0] sin_fine_high;
  logic [20:0] cos_fine_low;
  logic [20:0] sin_fine_low;
  logic        fold_2;
  logic [1:0]  quadrant_2;

  always_ff @(posedge clk) begin
    cos_coarse_2  <= cos_coarse_1;
    sin_coarse_2  <= sin_coarse_1;
    cos_fine_high <= cos_coarse_1 * fine_1[9:5];
    sin_fine_high <= sin_coarse_1 * fine_1[9:5];
    cos_fine_low  <= cos_coarse_1 * fine_1[4:0];
    sin_fine_low  <= sin_coarse_1 * fine_1[4:0];
    fold_2        <= fold_1;
    quadrant_2    <= quadrant_1;
  end

  // Stage 3: sums, unfold and quadrant
  logic [32:0] cos_sum;
  logic [32:0] sin_sum;
  logic [13:0] cos_octant;
  logic [13:0] sin_octant;
  logic [13:0] cos_quarter;
  logic [13:0] sin_quarter;

  always_comb begin
    cos_sum = ({1'b0, cos_coarse_2, 16'd0} + 33'h40000) - (({12'd0, sin_fine_high} << 5) + {12'd0, sin_fine_low});
    sin_sum = ({1'b0, sin_coarse_2, 16'd0} + 33'h40000) + (({12'd0, cos_fine_high} << 5) + {12'd0, cos_fine_low});
    cos_octant = cos_sum[32:19];
    sin_octant = sin_sum[32:19];
    cos_quarter = fold_2 ? sin_octant : cos_octant;
    sin_quarter = fold_2 ? cos_octant : sin_octant;
  end

  always_ff @(posedge clk) begin
    case (quadrant_2)
      2'd0 : begin
        cosine <= cos_quarter;
        sine   <= sin_quarter;
      end
      2'd1 : begin
        cosine <= -sin_quarter;
        sine   <= cos_quarter;
      end
      2'd2 : begin
        cosine <= -cos_quarter;
        sine   <= -sin_quarter;
      end
      default : begin
        cosine <= sin_quarter;
        sine   <= -cos_quarter;
      end
    endcase
  end

endmodule
