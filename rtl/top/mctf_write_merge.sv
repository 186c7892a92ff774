// ============================================================================
// mctf_write_merge.sv : merge of four engine write streams
// ============================================================================

module mctf_write_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // engine write streams
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][1:0]   wr_plane,
  input  logic [3:0][12:0]  wr_line,
  input  logic [3:0][10:0]  wr_column,
  input  logic [3:0][127:0] wr_data,
  input  logic [3:0][15:0]  wr_strobe,
  input  logic [3:0]        wr_last,

  // merged beats towards the writer
  input  logic              slot_release,
  output logic              out_valid,
  output logic [1:0]        out_engine,
  output logic [1:0]        out_plane,
  output logic [12:0]       out_line,
  output logic [10:0]       out_column,
  output logic [127:0]      out_data,
  output logic [15:0]       out_strobe,
  output logic              out_last,
  output logic              busy
);

  logic [3:0] previous_grant;
  logic [3:0] request_above;
  logic [3:0] request_chosen;
  logic [3:0] grant;
  logic       slot_free;
  logic       active;
  logic [3:0] accepted;
  logic       beat_accepted;
  logic       burst_ends;
  logic       out_clock;

  logic [4:0][170:0] beat_chain;
  logic [1:0]        beat_plane;
  logic [12:0]       beat_line;
  logic [10:0]       beat_column;
  logic [127:0]      beat_data;
  logic [15:0]       beat_strobe;
  logic              beat_last;

  assign accepted      = wr_valid & wr_ready;
  assign beat_accepted = accepted != 4'd0;
  assign burst_ends    = (accepted & wr_last) != 4'd0;

  // ---------------------------------------------------------------------------
  // Round-robin grant, held until the last beat
  // ---------------------------------------------------------------------------
  // A burst is granted only while the writer's slot for this group is empty,
  // so both beats of the burst always find room there.
  assign request_above  = wr_valid & ~(previous_grant - 4'd1) & ~previous_grant;
  assign request_chosen = (request_above != 4'd0) ? request_above : wr_valid;
  assign grant          = (active || !slot_free) ? 4'd0 : (request_chosen & (~request_chosen + 4'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_grant <= 4'b1000;
      slot_free      <= 1'b1;
      active         <= 1'b0;
      wr_ready       <= 4'd0;
    end else begin
      if (grant != 4'd0) begin
        previous_grant <= grant;
        active         <= 1'b1;
        wr_ready       <= grant;
        slot_free      <= 1'b0;
      end else if (burst_ends) begin
        active   <= 1'b0;
        wr_ready <= 4'd0;
      end
      if (slot_release) begin
        slot_free <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_accepted;
    end
  end

  mctf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat_accepted),
    .test_enable (test_mode),
    .gated_clock (out_clock)
  );

  // One-hot select of the granted engine
  assign beat_chain[0] = '0;

  for (genvar e = 0; e < 4; e++) begin : g_beat
    assign beat_chain[e+1] = beat_chain[e]
                           | ({wr_plane[e], wr_line[e], wr_column[e], wr_data[e], wr_strobe[e], wr_last[e]}
                              & {171{wr_ready[e]}});
  end

  assign {beat_plane, beat_line, beat_column, beat_data, beat_strobe, beat_last} = beat_chain[4];

  always_ff @(posedge out_clock) begin
    out_engine <= {wr_ready[3] | wr_ready[2], wr_ready[3] | wr_ready[1]};
    out_plane  <= beat_plane;
    out_line   <= beat_line;
    out_column <= beat_column;
    out_data   <= beat_data;
    out_strobe <= beat_strobe;
    out_last   <= beat_last;
  end

  assign busy = active | out_valid;

endmodule
