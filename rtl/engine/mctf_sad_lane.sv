// ============================================================================
// mctf_sad_lane.sv : four absolute differences and their sum
// ============================================================================

module mctf_sad_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic [47:0] template_samples,
  input  logic [47:0] window_samples,
  input  logic [3:0]  sample_mask,
  output logic [13:0] sum
);

  // --------------------------------------------------------------------------
  // Stage 1: masked absolute differences
  // --------------------------------------------------------------------------

  // Each difference is kept as a one's-complement magnitude and a separate
  // increment bit, so the +1 of the negation is absorbed by the stage 2 adder
  // tree instead of needing an incrementer per sample.
  logic [11:0] magnitude   [4];
  logic [3:0]  increment;
  logic [11:0] magnitude_q [4];
  logic [3:0]  increment_q;

  for (genvar k = 0; k < 4; k++) begin : g_sample
    logic [12:0] template_minus_window;
    logic        template_greater;

    // template + ~window = template - window - 1 + 2^12
    assign template_minus_window = {1'b0, template_samples[12*k +: 12]} + {1'b0, ~window_samples[12*k +: 12]};
    assign template_greater      = template_minus_window[12];

    assign magnitude[k] = (template_minus_window[11:0] ^ {12{~template_greater}}) & {12{sample_mask[k]}};
    assign increment[k] = template_greater & sample_mask[k];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 4; k++) begin
        magnitude_q[k] <= magnitude[k];
      end

      increment_q <= increment;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sum of four
  // --------------------------------------------------------------------------

  logic [13:0] total;

  assign total = {2'b00, magnitude_q[0]}
               + {2'b00, magnitude_q[1]}
               + {2'b00, magnitude_q[2]}
               + {2'b00, magnitude_q[3]}
               + {13'd0, increment_q[0]}
               + {13'd0, increment_q[1]}
               + {13'd0, increment_q[2]}
               + {13'd0, increment_q[3]};

  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= total;
    end
  end

endmodule
