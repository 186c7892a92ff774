// ============================================================================
// mctf_band_port.sv : band SRAM pair sharing and landing ring writes
// ============================================================================

module mctf_band_port #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // Registered read beat
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_landed,

  // Window reads
  input  logic         search_request,
  input  logic [7:0]   search_even_address,
  input  logic [7:0]   search_odd_address,
  output logic         search_grant,

  // Copy engine
  input  logic         copy_read_request,
  input  logic         copy_write_request,
  input  logic [7:0]   copy_address,
  input  logic         copy_busy,
  output logic         copy_read_grant,
  output logic         copy_write_grant,
  output logic         copy_read_return,

  // SRAM pair
  output logic         even_request,
  output logic         even_write,
  output logic [7:0]   even_address,
  output logic [127:0] even_write_data,
  input  logic [127:0] even_read_data,
  output logic         odd_request,
  output logic         odd_write,
  output logic [7:0]   odd_address,
  output logic [127:0] odd_write_data,
  input  logic [127:0] odd_read_data
);

  localparam int SLOT_WORDS = (134 + LANES + 15) / 16;
  localparam int RING_BASE  = 18 * SLOT_WORDS;
  localparam int RING_WORDS = 256 - RING_BASE;

  // --------------------------------------------------------------------------
  // Landing ring
  // --------------------------------------------------------------------------

  logic [7:0] ring_write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_pointer <= 8'd0;
    end else if (beat_valid) begin
      ring_write_pointer <= (ring_write_pointer == 8'(RING_WORDS - 1)) ? 8'd0 : ring_write_pointer + 8'd1;
    end
  end

  assign beat_landed = beat_valid;

  // --------------------------------------------------------------------------
  // Priority
  // --------------------------------------------------------------------------

  // A landing beat always wins, so the shared read channel never waits for
  // this engine. The copy engine keeps the read side from its read until its
  // last write, because its data stays in the SRAM output registers.
  assign copy_write_grant = !beat_valid && copy_busy && copy_write_request;
  assign search_grant     = !beat_valid && !copy_busy && search_request;
  assign copy_read_grant  = !beat_valid && !copy_busy && !search_request && copy_read_request;

  always_comb begin
    even_request    = 1'b0;
    even_write      = 1'b0;
    even_address    = copy_address;
    even_write_data = even_read_data;
    odd_request     = 1'b0;
    odd_write       = 1'b0;
    odd_address     = copy_address;
    odd_write_data  = odd_read_data;

    if (beat_valid) begin
      even_request    = 1'b1;
      even_write      = 1'b1;
      even_address    = 8'(RING_BASE) + ring_write_pointer;
      even_write_data = beat_data[127:0];
      odd_request     = 1'b1;
      odd_write       = 1'b1;
      odd_address     = 8'(RING_BASE) + ring_write_pointer;
      odd_write_data  = beat_data[255:128];
    end else if (copy_write_grant) begin
      even_request = 1'b1;
      even_write   = 1'b1;
      odd_request  = 1'b1;
      odd_write    = 1'b1;
    end else if (search_grant) begin
      even_request = 1'b1;
      even_address = search_even_address;
      odd_request  = 1'b1;
      odd_address  = search_odd_address;
    end else if (copy_read_grant) begin
      even_request = 1'b1;
      odd_request  = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic copy_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_stage       <= 1'b0;
      copy_read_return <= 1'b0;
    end else begin
      copy_stage       <= copy_read_grant;
      copy_read_return <= copy_stage;
    end
  end

endmodule
