// ============================================================================
// mctf_sram_arbiter.sv : fixed-priority sharing of one SRAM port
// ============================================================================

module mctf_sram_arbiter #(
  parameter int CLIENTS       = 3,
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH    = 64
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [CLIENTS-1:0]               client_request,
  input  logic [CLIENTS-1:0]               client_write,
  input  logic [CLIENTS*ADDRESS_WIDTH-1:0] client_address,
  input  logic [CLIENTS*DATA_WIDTH-1:0]    client_write_data,
  output logic [CLIENTS-1:0]               client_grant,
  output logic [CLIENTS-1:0]               client_read_return,

  output logic                             sram_request,
  output logic                             sram_write,
  output logic [ADDRESS_WIDTH-1:0]         sram_address,
  output logic [DATA_WIDTH-1:0]            sram_write_data
);

  // --------------------------------------------------------------------------
  // Grant, client 0 first
  // --------------------------------------------------------------------------

  always_comb begin
    logic taken;

    taken        = 1'b0;
    client_grant = '0;

    for (int i = 0; i < CLIENTS; i++) begin
      if (client_request[i] && !taken) begin
        client_grant[i] = 1'b1;
        taken           = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  always_comb begin
    sram_request    = |client_request;
    sram_write      = 1'b0;
    sram_address    = '0;
    sram_write_data = '0;

    for (int i = 0; i < CLIENTS; i++) begin
      sram_write      = sram_write      | (client_grant[i] & client_write[i]);
      sram_address    = sram_address    | ({ADDRESS_WIDTH{client_grant[i]}} & client_address[i*ADDRESS_WIDTH +: ADDRESS_WIDTH]);
      sram_write_data = sram_write_data | ({DATA_WIDTH{client_grant[i]}} & client_write_data[i*DATA_WIDTH +: DATA_WIDTH]);
    end
  end

  // --------------------------------------------------------------------------
  // Read return, two cycles after the grant
  // --------------------------------------------------------------------------

  logic [CLIENTS-1:0] read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage         <= '0;
      client_read_return <= '0;
    end else begin
      read_stage         <= client_grant & ~client_write;
      client_read_return <= read_stage;
    end
  end

endmodule
