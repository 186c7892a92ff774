// ============================================================================
// mctf_sync.sv : two-flop synchroniser for levels and toggles
// ============================================================================

module mctf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  // The stages carry no reset and ignore rst_n. A reset would gate the first
  // stage, and the receiving logic must see the true source value during and
  // right after its own reset. Both stages flush within two clock edges.
  always_ff @(posedge clk) begin
    stage_one <= data_in;
    stage_two <= stage_one;
  end

  assign data_out = stage_two;

endmodule
