// ============================================================================
// mctf_axi_slice.sv : two-entry AXI port slice with credit return
// ============================================================================

module mctf_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_taken;
  logic             out_open;
  logic             out_load;
  logic             spare_load;
  logic             out_clock;
  logic             spare_clock;

  assign out_taken  = out_valid & out_ready;
  assign out_open   = !out_valid | out_taken;
  assign out_load   = out_open & (spare_valid | in_valid);
  assign spare_load = in_valid & (spare_valid | !out_open);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // The sender holds two credits, so a new entry never arrives while both
  // entries are full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      credit      <= 1'b0;
    end else begin
      credit <= out_taken;
      if (out_open) begin
        out_valid   <= spare_valid | in_valid;
        spare_valid <= spare_valid & in_valid;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------
  mctf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clock (out_clock)
  );

  mctf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
