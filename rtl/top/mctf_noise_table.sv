// ============================================================================
// mctf_noise_table.sv : noise-model table, 64 variance entries
// ============================================================================

module mctf_noise_table (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB side
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  input  logic [5:0]  read_index,
  output logic [15:0] read_data,

  // snapshot side, clk domain
  input  logic [5:0]  snapshot_index,
  output logic [15:0] snapshot_data
);

  logic [63:0][15:0] entries;
  logic [15:0]       load_data;

  // Reset loads zero through the entry clock gates, so the entries need no
  // reset multiplexer of their own.
  assign load_data = write_data & {16{presetn}};

  for (genvar k = 0; k < 64; k++) begin : g_entry
    logic        entry_clock;
    logic [15:0] value;

    mctf_clock_gate u_gate (
      .clk         (pclk),
      .enable      (!presetn || (write_enable && (write_index == 6'(k)))),
      .test_enable (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= load_data;
    end

    assign entries[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  // The snapshot port is read from clk while the entries are held still by
  // the frame-start handshake.
  logic [64:0][15:0] read_chain;
  logic [64:0][15:0] snapshot_chain;

  assign read_chain[0]     = 16'd0;
  assign snapshot_chain[0] = 16'd0;

  for (genvar k = 0; k < 64; k++) begin : g_read
    assign read_chain[k+1]     = read_chain[k] | (entries[k] & {16{read_index == 6'(k)}});
    assign snapshot_chain[k+1] = snapshot_chain[k] | (entries[k] & {16{snapshot_index == 6'(k)}});
  end

  assign read_data     = read_chain[64];
  assign snapshot_data = snapshot_chain[64];

endmodule
