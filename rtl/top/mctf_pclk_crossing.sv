// ============================================================================
// mctf_pclk_crossing.sv : clk-domain events and levels into pclk
// ============================================================================

module mctf_pclk_crossing (
  input  logic pclk,
  input  logic presetn,

  // launched by clk-domain flops
  input  logic ack_toggle,
  input  logic done_toggle,
  input  logic read_error_toggle,
  input  logic write_error_toggle,
  input  logic clk_reset_level,
  input  logic frame_busy_level,
  input  logic bist_busy_level,

  // pclk-domain results
  output logic frame_ack,
  output logic frame_done,
  output logic read_error,
  output logic write_error,
  output logic clk_reset,
  output logic frame_busy,
  output logic bist_busy
);

  logic [3:0] toggle_sync;
  logic [3:0] toggle_delay;
  logic [3:0] toggle_delayed;
  logic [3:0] toggle_seen;
  logic [3:0] toggle_event;
  logic [2:0] level_sync;
  logic       reset_tail;
  logic       absorb;

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------
  // These run through presetn, so that the pclk side sees the clk-domain
  // state as soon as its own reset ends.
  mctf_sync #(
    .WIDTH (4)
  ) u_toggle_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  ({write_error_toggle, read_error_toggle, done_toggle, ack_toggle}),
    .data_out (toggle_sync)
  );

  mctf_sync #(
    .WIDTH (3)
  ) u_level_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  ({bist_busy_level, frame_busy_level, clk_reset_level}),
    .data_out (level_sync)
  );

  assign clk_reset  = level_sync[0];
  assign frame_busy = level_sync[1];
  assign bist_busy  = level_sync[2];

  // ---------------------------------------------------------------------------
  // Toggle edges
  // ---------------------------------------------------------------------------
  // The toggles wait two more cycles than the clk reset level, so a toggle
  // that the clk reset caused always arrives while that level is high and
  // is absorbed. The edge register follows the delayed toggle in every cycle,
  // and edges are not reported during presetn and in the cycle after it.
  always_ff @(posedge pclk) begin
    toggle_delay   <= toggle_sync;
    toggle_delayed <= toggle_delay;
    toggle_seen    <= toggle_delayed;
  end

  always_ff @(posedge pclk) begin
    reset_tail <= !presetn;
  end

  assign absorb       = clk_reset | !presetn | reset_tail;
  assign toggle_event = (toggle_delayed ^ toggle_seen) & {4{!absorb}};

  assign frame_ack   = toggle_event[0];
  assign frame_done  = toggle_event[1];
  assign read_error  = toggle_event[2];
  assign write_error = toggle_event[3];

endmodule
