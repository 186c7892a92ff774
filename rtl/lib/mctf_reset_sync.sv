// ============================================================================
// mctf_reset_sync.sv : asynchronous assert, synchronous release of a reset
// ============================================================================

module mctf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_one;
  logic stage_two;

  // These two flops keep an asynchronous reset and stay outside scan
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_n_out = test_mode ? async_rst_n : stage_two;

endmodule
