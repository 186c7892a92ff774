// ============================================================================
// mctf_snapshot_port.sv : word-serial capture of the frame configuration
// ============================================================================

module mctf_snapshot_port (
  input  logic             clk,
  input  logic             rst_n,

  // start from the dispatcher
  input  logic             start,

  // pclk-domain registers, held still by the frame-start handshake
  input  logic [5:0]       frame_blocks,
  input  logic [8:0]       frame_rows,
  input  logic [3:0]       lambda,
  input  logic [15:0]      smooth_bonus,
  input  logic             no_reference,
  input  logic [6:0][27:0] plane_base,

  // captured words towards the dispatcher
  output logic             word_valid,
  output logic [3:0]       word_index,
  output logic [27:0]      word_data
);

  localparam logic [3:0] LAST_WORD = 4'd12;

  logic       start_q;
  logic       active;
  logic [3:0] index;
  logic [27:0] selected;

  // Words 0 to 5 are snapshot words 64 to 69, words 6 to 12 the plane bases.
  always_comb begin
    case (index)
      4'd1:    selected = {22'd0, frame_blocks};
      4'd2:    selected = {19'd0, frame_rows};
      4'd3:    selected = {24'd0, lambda};
      4'd4:    selected = {12'd0, smooth_bonus};
      4'd5:    selected = {27'd0, no_reference};
      4'd6:    selected = plane_base[0];
      4'd7:    selected = plane_base[1];
      4'd8:    selected = plane_base[2];
      4'd9:    selected = plane_base[3];
      4'd10:   selected = plane_base[4];
      4'd11:   selected = plane_base[5];
      4'd12:   selected = plane_base[6];
      default: selected = 28'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      active     <= 1'b0;
      index      <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      start_q    <= start;
      word_valid <= active;
      if (start_q) begin
        active <= 1'b1;
        index  <= 4'd0;
      end else if (active) begin
        index <= index + 4'd1;
        if (index == LAST_WORD) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Capture register of the crossing
  always_ff @(posedge clk) begin
    if (active) begin
      word_index <= index;
      word_data  <= selected;
    end
  end

endmodule
