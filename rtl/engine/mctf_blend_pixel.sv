// ============================================================================
// mctf_blend_pixel.sv : per-pixel temporal blend and weight update
// ============================================================================

module mctf_blend_pixel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        no_ref,
  input  logic [11:0] current,
  input  logic [15:0] reference,
  input  logic [15:0] variance,
  output logic        out_valid,
  output logic [15:0] out_pixel
);

  localparam int LATENCY = 4;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= in_valid;

      for (int i = 1; i < LATENCY; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  assign out_valid = valid_q[LATENCY-1];

  // --------------------------------------------------------------------------
  // Stage 1: difference
  // --------------------------------------------------------------------------

  // Without a reference the current pixel stands in for it with weight 0,
  // which gives out = current and a new weight of 1 through the normal path.
  // The difference d is kept as its sign and one's-complement magnitude m,
  // so |d| = m + 1 for negative d.
  logic [11:0] reference_pixel;
  logic [3:0]  reference_weight;
  logic [12:0] difference;

  logic        negative_1;
  logic [11:0] magnitude_1;
  logic [11:0] reference_1;
  logic [3:0]  weight_1;
  logic [15:0] variance_1;

  assign reference_pixel  = no_ref ? current : reference[11:0];
  assign reference_weight = no_ref ? 4'd0 : reference[15:12];
  assign difference       = {1'b0, current} - {1'b0, reference_pixel};

  always_ff @(posedge clk) begin
    negative_1  <= difference[12];
    magnitude_1 <= difference[11:0] ^ {12{difference[12]}};
    reference_1 <= reference_pixel;
    weight_1    <= reference_weight;
    variance_1  <= variance;
  end

  // --------------------------------------------------------------------------
  // Stage 2: motion test
  // --------------------------------------------------------------------------

  // |d|^2 is m^2 + (2m + 1) for negative d, and 4 * variance + 1 is at most
  // 2^18 - 3, so any |d| of 512 or more is motion. The square is therefore
  // formed from the low nine bits of m only, folded into one row per bit
  // (m[i] * (2^2i + m[8:i+1] * 2^(2i+2))), with the threshold subtracted in
  // the same adder tree. Only the sign of the result is kept.
  logic [17:0] square_row  [9];
  logic [17:0] square_term [5];
  logic [9:0]  square_correction;
  logic [19:0] excess;
  logic        magnitude_large;

  logic [8:0]  weight_gain;
  logic [3:0]  weight_increment;

  logic               motion_2;
  logic signed [12:0] difference_2;
  logic [11:0]        reference_2;
  logic [8:0]         weight_gain_2;
  logic [3:0]         weight_increment_2;

  for (genvar i = 0; i < 9; i++) begin : g_square_row
    assign square_row[i] = magnitude_1[i] ? (((18'(magnitude_1[8:0]) >> (i + 1)) << (2 * i + 2)) | (18'd1 << (2 * i))) : 18'd0;
  end

  // Rows whose columns do not overlap are merged into one adder operand, so
  // the tree adds seven operands instead of eleven
  assign square_term[0] = square_row[0] | square_row[5] | square_row[8];
  assign square_term[1] = square_row[1] | square_row[6];
  assign square_term[2] = square_row[2] | square_row[7];
  assign square_term[3] = square_row[3];
  assign square_term[4] = square_row[4];

  assign square_correction = negative_1 ? {magnitude_1[8:0], 1'b1} : 10'd0;
  assign magnitude_large   = |magnitude_1[11:9];

  // Start from -(4 * variance + 1)
  always_comb begin
    excess = {10'd0, square_correction} + {2'b11, ~variance_1, 2'b11};

    for (int i = 0; i < 5; i++) begin
      excess = excess + {2'b00, square_term[i]};
    end
  end

  // Gain table, round(256 / (weight + 1)), looked up ahead of the motion test
  always_comb begin
    case (weight_1)
      4'd0:    weight_gain = 9'd256;
      4'd1:    weight_gain = 9'd128;
      4'd2:    weight_gain = 9'd85;
      4'd3:    weight_gain = 9'd64;
      4'd4:    weight_gain = 9'd51;
      4'd5:    weight_gain = 9'd43;
      4'd6:    weight_gain = 9'd37;
      4'd7:    weight_gain = 9'd32;
      4'd8:    weight_gain = 9'd28;
      4'd9:    weight_gain = 9'd26;
      4'd10:   weight_gain = 9'd23;
      4'd11:   weight_gain = 9'd21;
      4'd12:   weight_gain = 9'd20;
      4'd13:   weight_gain = 9'd18;
      4'd14:   weight_gain = 9'd17;
      default: weight_gain = 9'd16;
    endcase
  end

  assign weight_increment = (weight_1 == 4'd15) ? 4'd15 : weight_1 + 4'd1;

  always_ff @(posedge clk) begin
    motion_2           <= magnitude_large || !excess[19];
    difference_2       <= {negative_1, magnitude_1 ^ {12{negative_1}}};
    reference_2        <= reference_1;
    weight_gain_2      <= weight_gain;
    weight_increment_2 <= weight_increment;
  end

  // --------------------------------------------------------------------------
  // Stage 3: gain and partial products
  // --------------------------------------------------------------------------

  // out = r + ((d * G + 128) >>> 8) is (256 r + 128 + d * G) >> 8, and the
  // result lies between r and c, so twenty bits of the sum suffice. The sum is
  // split at bit 4 of the gain: d * G[3:0] and d * G[8:4] + 16 r + 8 are
  // formed here and joined in stage 4. Motion takes gain 256, which is
  // d * 16 in the high part and nothing in the low part, so the motion
  // select comes after the products.
  logic [3:0]         weight_next;
  logic signed [16:0] product_low;
  logic signed [15:0] product_high;
  logic [15:0]        weighted_high;
  logic [15:0]        motion_high;
  logic [15:0]        partial_high;

  logic [12:0]        partial_low_3;
  logic [15:0]        partial_high_3;
  logic [3:0]         weight_3;

  // Motion takes weight 0, so a new weight of 1
  assign weight_next = motion_2 ? 4'd1 : weight_increment_2;

  assign product_low   = difference_2 * $signed({1'b0, weight_gain_2[3:0]});
  assign product_high  = difference_2 * $signed({1'b0, weight_gain_2[8:4]});
  assign weighted_high = product_high + {reference_2, 4'h8};
  assign motion_high   = {difference_2[11:0], 4'd0} + {reference_2, 4'h8};
  assign partial_high  = motion_2 ? motion_high : weighted_high;

  // Bits 3:0 of d * G[3:0] cannot carry into the result
  always_ff @(posedge clk) begin
    partial_low_3  <= motion_2 ? 13'd0 : product_low[16:4];
    partial_high_3 <= partial_high;
    weight_3       <= weight_next;
  end

  // --------------------------------------------------------------------------
  // Stage 4: blend
  // --------------------------------------------------------------------------

  logic [15:0] blended;

  assign blended = {{3{partial_low_3[12]}}, partial_low_3} + partial_high_3;

  always_ff @(posedge clk) begin
    out_pixel <= {weight_3, blended[15:4]};
  end

endmodule
