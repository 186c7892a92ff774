// ============================================================================
// mctf_apb_regs.sv : APB3 register file and interrupt
// ============================================================================

module mctf_apb_regs (
  input  logic             pclk,
  input  logic             presetn,
  input  logic             test_mode,

  // APB3 slave
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  // events and levels from the clk domain
  input  logic             frame_ack,
  input  logic             frame_done,
  input  logic             read_error,
  input  logic             write_error,
  input  logic             clk_reset,
  input  logic             frame_busy,
  input  logic             bist_busy,
  output logic             frame_request,

  // frame configuration
  output logic [5:0]       frame_blocks,
  output logic [8:0]       frame_rows,
  output logic [3:0]       lambda,
  output logic [15:0]      smooth_bonus,
  output logic             no_reference,
  output logic [6:0][27:0] plane_base,

  // noise table
  output logic             noise_write,
  output logic [5:0]       noise_index,
  output logic [15:0]      noise_data,
  input  logic [15:0]      noise_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5446;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] WORD_FRAME_SIZE  = 10'h004;
  localparam logic [9:0] WORD_PARAMS      = 10'h005;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h006;

  logic [9:0]  word;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_irq_status;
  logic        is_frame_size;
  logic        is_params;
  logic        is_frame_count;
  logic [6:0]  is_base;
  logic        is_noise;
  logic        is_config;
  logic        is_valid;

  logic        start_pending;
  logic [2:0]  irq_enable;
  logic [3:0]  irq_status;
  logic        busy;
  logic        frame_running;
  logic [31:0] frame_count;
  logic        pready_q;
  logic        irq_q;

  logic        transfer;
  logic        complete;
  logic        write_complete;
  logic        request_keep;
  logic        request_raise;
  logic        hold;
  logic        abort;
  logic [31:0] write_bus;
  logic [27:0] base_value;
  logic [31:0] read_value;
  logic        size_clock;
  logic        params_clock;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign word           = apb_paddr[11:2];
  assign is_id          = word == WORD_ID;
  assign is_ctrl        = word == WORD_CTRL;
  assign is_status      = word == WORD_STATUS;
  assign is_irq_status  = word == WORD_IRQ_STATUS;
  assign is_frame_size  = word == WORD_FRAME_SIZE;
  assign is_params      = word == WORD_PARAMS;
  assign is_frame_count = word == WORD_FRAME_COUNT;
  assign is_noise       = word[9:6] == 4'h1;

  for (genvar k = 0; k < 7; k++) begin : g_decode
    assign is_base[k] = word == (10'h008 + 10'(k));
  end

  assign is_config = is_ctrl | is_frame_size | is_params | (is_base != 7'd0) | is_noise;
  assign is_valid  = is_config | is_id | is_status | is_irq_status | is_frame_count;

  // ---------------------------------------------------------------------------
  // Frame-start request and configuration hold
  // ---------------------------------------------------------------------------
  // The request rises only between configuration writes, and while it is high
  // every configuration write waits, so the clk domain reads still registers.
  // A clk reset withdraws it and abandons the read. A BIST run also withdraws
  // it, and a run never starts while the snapshot is being read.
  assign transfer       = apb_psel & !(apb_penable & pready_q);
  assign complete       = apb_psel & apb_penable & pready_q;
  assign write_complete = complete & apb_pwrite;

  assign request_keep  = frame_request & !frame_ack & !clk_reset & !bist_busy;
  assign request_raise = start_pending & !busy & !frame_busy & !clk_reset & !bist_busy
                       & !frame_ack & !(apb_psel & apb_pwrite & is_config);
  assign hold          = apb_pwrite & is_config & request_keep;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      frame_request <= 1'b0;
      pready_q      <= 1'b0;
      apb_pslverr   <= 1'b0;
    end else begin
      frame_request <= request_keep | request_raise;
      pready_q      <= transfer & !hold;
      apb_pslverr   <= apb_psel & !is_valid;
    end
  end

  // No transfer completes and no interrupt shows while the register file is
  // in reset, from the moment presetn falls.
  assign apb_pready = pready_q & presetn;
  assign irq        = irq_q & presetn;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  assign noise_index = word[5:0];

  always_comb begin
    case (word[2:0])
      3'd0:    base_value = plane_base[0];
      3'd1:    base_value = plane_base[1];
      3'd2:    base_value = plane_base[2];
      3'd3:    base_value = plane_base[3];
      3'd4:    base_value = plane_base[4];
      3'd5:    base_value = plane_base[5];
      default: base_value = plane_base[6];
    endcase

    case (word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value = {21'd0, irq_enable, 6'd0, no_reference, start_pending};
      WORD_STATUS:      read_value = {28'd0, bist_busy, clk_reset, frame_request, busy | frame_running};
      WORD_IRQ_STATUS:  read_value = {28'd0, irq_status};
      WORD_FRAME_SIZE:  read_value = {7'd0, frame_rows, 10'd0, frame_blocks};
      WORD_PARAMS:      read_value = {smooth_bonus, 12'd0, lambda};
      WORD_FRAME_COUNT: read_value = frame_count;
      default:          read_value = 32'd0;
    endcase
    if (is_base != 7'd0) begin
      read_value = {4'd0, base_value};
    end
    if (is_noise) begin
      read_value = {16'd0, noise_read_data};
    end
  end

  always_ff @(posedge pclk) begin
    if (transfer) begin
      apb_prdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and interrupt status
  // ---------------------------------------------------------------------------
  // A clk reset aborts the frame in progress, whether or not the reset changed
  // the frame-done toggle. The frame counts as in progress from the
  // acknowledge, which also clears START, or from the clk frame level once
  // START is no longer pending, so that it survives a presetn. The level
  // arrives before the acknowledge, and a reset in between absorbs the
  // acknowledge, so while START is pending the level alone never marks the
  // frame as taken: START stays 1, no abort is recorded and the frame is
  // taken again. BUSY, the abort and START all use this one view.
  assign frame_running = frame_busy & !start_pending;
  assign abort         = clk_reset & (busy | frame_running);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      start_pending <= 1'b0;
      no_reference  <= 1'b0;
      irq_enable    <= 3'd0;
      irq_status    <= 4'd0;
      busy          <= 1'b0;
      frame_count   <= 32'd0;
      irq_q         <= 1'b0;
    end else begin
      if (write_complete && is_ctrl) begin
        no_reference <= apb_pwdata[1];
        irq_enable   <= apb_pwdata[10:8];
      end

      if (frame_ack) begin
        start_pending <= 1'b0;
      end else if (write_complete && is_ctrl && apb_pwdata[0]) begin
        start_pending <= 1'b1;
      end

      if (frame_done || abort) begin
        busy <= 1'b0;
      end else if (frame_ack || (frame_running && !clk_reset)) begin
        busy <= 1'b1;
      end

      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end

      irq_status <= (irq_status & ~((write_complete && is_irq_status) ? apb_pwdata[3:0] : 4'd0))
                  | {write_error, read_error, abort, frame_done};

      irq_q <= ((irq_status & {irq_enable[2], irq_enable[2], irq_enable[1], irq_enable[0]}) != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  // Reset loads zero through the register clock gates.
  assign write_bus = apb_pwdata & {32{presetn}};

  mctf_clock_gate u_size_gate (
    .clk         (pclk),
    .enable      (!presetn || (write_complete && is_frame_size)),
    .test_enable (test_mode),
    .gated_clock (size_clock)
  );

  always_ff @(posedge size_clock) begin
    frame_blocks <= write_bus[5:0];
    frame_rows   <= write_bus[24:16];
  end

  mctf_clock_gate u_params_gate (
    .clk         (pclk),
    .enable      (!presetn || (write_complete && is_params)),
    .test_enable (test_mode),
    .gated_clock (params_clock)
  );

  always_ff @(posedge params_clock) begin
    lambda       <= write_bus[3:0];
    smooth_bonus <= write_bus[31:16];
  end

  for (genvar k = 0; k < 7; k++) begin : g_base
    logic        base_clock;
    logic [27:0] base;

    mctf_clock_gate u_gate (
      .clk         (pclk),
      .enable      (!presetn || (write_complete && is_base[k])),
      .test_enable (test_mode),
      .gated_clock (base_clock)
    );

    always_ff @(posedge base_clock) begin
      base <= write_bus[27:0];
    end

    assign plane_base[k] = base;
  end

  // Noise table write port
  assign noise_write = write_complete & is_noise;
  assign noise_data  = apb_pwdata[15:0];

endmodule
