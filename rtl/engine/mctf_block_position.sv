// ============================================================================
// mctf_block_position.sv : raster position of one pipeline stage
// ============================================================================

module mctf_block_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  input  logic [5:0] blocks_per_row,

  output logic [5:0] column,
  output logic [2:0] row_pointer,
  output logic       slot,
  output logic [2:0] count,
  output logic       last_in_row
);

  assign last_in_row = (column == blocks_per_row - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      column      <= 6'd0;
      row_pointer <= 3'd0;
      slot        <= 1'b0;
      count       <= 3'd0;
    end else if (advance) begin
      slot  <= ~slot;
      count <= count + 3'd1;

      if (last_in_row) begin
        column      <= 6'd0;
        row_pointer <= row_pointer + 3'd1;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

endmodule
