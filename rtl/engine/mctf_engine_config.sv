// ============================================================================
// mctf_engine_config.sv : frame snapshot words and stripe geometry
// ============================================================================

module mctf_engine_config #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic [6:0]        cfg_address,
  input  logic [15:0]       cfg_data,

  output logic [5:0]        blocks_per_row,
  output logic [8:0]        block_rows,
  output logic [3:0]        lambda,
  output logic [15:0]       bonus,
  output logic              no_ref,

  output logic [8:0]        stripe_block_column,
  output logic signed [6:0] band_beat_origin,
  output logic [3:0]        band_phase,
  output logic [3:0]        band_beats,

  output logic              noise_write,
  output logic [5:0]        noise_index,
  output logic [15:0]       noise_entry
);

  // --------------------------------------------------------------------------
  // Snapshot words
  // --------------------------------------------------------------------------

  logic [2:0] stripe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe         <= 3'd0;
      blocks_per_row <= 6'd1;
      block_rows     <= 9'd1;
      lambda         <= 4'd0;
      bonus          <= 16'd0;
      no_ref         <= 1'b0;
    end else if (cfg_valid) begin
      case (cfg_address)
        7'd64:   stripe         <= cfg_data[2:0];
        7'd65:   blocks_per_row <= cfg_data[5:0];
        7'd66:   block_rows     <= cfg_data[8:0];
        7'd67:   lambda         <= cfg_data[3:0];
        7'd68:   bonus          <= cfg_data;
        7'd69:   no_ref         <= cfg_data[0];
        default: ;
      endcase
    end
  end

  // Noise table, one entry a vector SRAM word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_write <= 1'b0;
    end else begin
      noise_write <= cfg_valid && !cfg_address[6];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !cfg_address[6]) begin
      noise_index <= cfg_address[5:0];
      noise_entry <= cfg_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stripe geometry
  // --------------------------------------------------------------------------

  // The band covers level-2 columns from the first beat at or left of the
  // stripe origin minus LANES/2, to LANES/2 - 1 past the stripe's end.
  localparam int HALF_LANES = LANES / 2;

  logic [8:0]         block_column_product;
  logic signed [11:0] band_origin;
  logic [7:0]         band_span;

  assign block_column_product = stripe * blocks_per_row;
  assign band_origin          = $signed({2'b00, stripe_block_column, 1'b0}) - 12'(HALF_LANES);
  assign band_span            = {1'b0, blocks_per_row, 1'b0} + 8'(LANES - 1) + {4'd0, band_origin[3:0]} + 8'd15;

  always_ff @(posedge clk) begin
    stripe_block_column <= block_column_product;
    band_beat_origin    <= 7'(band_origin >>> 4);
    band_phase          <= band_origin[3:0];
    band_beats          <= band_span[7:4];
  end

endmodule
