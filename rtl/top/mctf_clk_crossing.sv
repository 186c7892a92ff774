// ============================================================================
// mctf_clk_crossing.sv : clk side of the pclk and TAP crossings
// ============================================================================

module mctf_clk_crossing (
  input  logic clk,
  input  logic rst_n,

  // launched by pclk and jtag_tck flops
  input  logic frame_request_in,
  input  logic pclk_reset_n_in,
  input  logic bist_request_in,

  // synchronised for the dispatcher
  output logic frame_request,
  output logic pclk_in_reset,
  output logic reset_stretch,
  output logic bist_request,

  // clk-domain events and levels
  input  logic frame_ack,
  input  logic frame_done,
  input  logic read_error,
  input  logic write_error,
  input  logic frame_busy,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,

  // launched towards pclk
  output logic ack_toggle,
  output logic done_toggle,
  output logic read_error_toggle,
  output logic write_error_toggle,
  output logic clk_reset_level,
  output logic frame_busy_level,
  output logic bist_busy_level,

  // launched towards jtag_tck
  output logic bist_ack_level,
  output logic bist_done_level,
  output logic bist_fail_level
);

  logic [2:0] level_sync;
  logic       bist_request_seen;
  logic [4:0] stretch_count;
  logic       bist_done_delay;

  // ---------------------------------------------------------------------------
  // Synchronisers into clk
  // ---------------------------------------------------------------------------
  mctf_sync #(
    .WIDTH (3)
  ) u_level_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({bist_request_in, pclk_reset_n_in, frame_request_in}),
    .data_out (level_sync)
  );

  assign frame_request = level_sync[0];
  assign pclk_in_reset = !level_sync[1];

  // BIST request handshake
  // The TAP holds its request until it sees the echo, so each request is
  // one rising edge here. With TCK stopped the level stays high after the
  // run, so reset marks it as seen: a level that is high when rst_n ends is
  // echoed and never starts a run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request_seen <= 1'b1;
      bist_ack_level    <= 1'b0;
    end else begin
      bist_request_seen <= level_sync[2];
      bist_ack_level    <= level_sync[2];
    end
  end

  assign bist_request = level_sync[2] & !bist_request_seen;

  // ---------------------------------------------------------------------------
  // Stretched clk reset level
  // ---------------------------------------------------------------------------
  // The level stays high for 32 cycles after rst_n releases, so that even a
  // short reset is seen by pclk, and it outlasts the delayed toggles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_level <= 1'b1;
      stretch_count   <= 5'd0;
    end else if (clk_reset_level) begin
      stretch_count <= stretch_count + 5'd1;
      if (stretch_count == 5'd31) begin
        clk_reset_level <= 1'b0;
      end
    end
  end

  assign reset_stretch = clk_reset_level;

  // ---------------------------------------------------------------------------
  // Frame toggles and status levels
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle       <= 1'b0;
      done_toggle      <= 1'b0;
      frame_busy_level <= 1'b0;
      bist_busy_level  <= 1'b0;
      bist_fail_level  <= 1'b0;
      bist_done_delay  <= 1'b0;
      bist_done_level  <= 1'b0;
    end else begin
      ack_toggle       <= ack_toggle ^ frame_ack;
      done_toggle      <= done_toggle ^ frame_done;
      frame_busy_level <= frame_busy;
      bist_busy_level  <= bist_busy;
      bist_fail_level  <= bist_fail;
      bist_done_delay  <= bist_done;
      bist_done_level  <= bist_done_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Error toggles
  // ---------------------------------------------------------------------------
  // An error toggle changes at most once in 32 cycles, so pclk never misses a
  // pair of changes. Errors in between are merged into the next change.
  logic [1:0]      error_event;
  logic [1:0]      error_pending;
  logic [1:0][4:0] error_holdoff;
  logic [1:0]      error_toggle;

  assign error_event = {write_error, read_error};

  for (genvar k = 0; k < 2; k++) begin : g_error
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_pending[k] <= 1'b0;
        error_holdoff[k] <= 5'd0;
        error_toggle[k]  <= 1'b0;
      end else if ((error_pending[k] || error_event[k]) && (error_holdoff[k] == 5'd0)) begin
        error_pending[k] <= 1'b0;
        error_holdoff[k] <= 5'd31;
        error_toggle[k]  <= !error_toggle[k];
      end else begin
        error_pending[k] <= error_pending[k] | error_event[k];
        if (error_holdoff[k] != 5'd0) begin
          error_holdoff[k] <= error_holdoff[k] - 5'd1;
        end
      end
    end
  end

  assign read_error_toggle  = error_toggle[0];
  assign write_error_toggle = error_toggle[1];

endmodule
