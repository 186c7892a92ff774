// ============================================================================
// mctf_descriptor_queue.sv : fetch descriptors in request order
// ============================================================================

module mctf_descriptor_queue #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] used;

  assign used       = write_pointer - read_pointer;
  assign full       = (used == (POINTER_WIDTH + 1)'(DEPTH));
  assign head_valid = (used != '0);
  assign head_data  = entries[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Each entry is clocked only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    mctf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i))),
      .test_enable (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

endmodule
