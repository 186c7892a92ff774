// ============================================================================
// mctf_sram_128x64.sv : single-port 128 x 64 SRAM with BIST access
// ============================================================================

module mctf_sram_128x64 (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           request,
  input  logic           write,
  input  logic [6:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data,
  output logic           read_valid,

  input  logic           bist_enable,
  input  logic           bist_request,
  input  logic           bist_write,
  input  logic [6:0]     bist_address,
  input  logic [63:0]    bist_write_data
);

  logic           macro_request;
  logic           macro_write;
  logic [6:0]     macro_address;
  logic [63:0]    macro_write_data;
  logic [63:0]    macro_read_data;
  logic           read_pending;

  // Port select
  assign macro_request    = bist_enable ? bist_request    : request;
  assign macro_write      = bist_enable ? bist_write      : write;
  assign macro_address    = bist_enable ? bist_address    : address;
  assign macro_write_data = bist_enable ? bist_write_data : write_data;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_request),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Output register
  // The macro's output is undefined after a cycle without a read, so it is
  // captured only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= macro_request & ~macro_write;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
