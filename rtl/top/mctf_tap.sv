// ============================================================================
// mctf_tap.sv : IEEE 1149.1 test access port with memory BIST
// ============================================================================

module mctf_tap (
  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,
  input  logic tap_reset_n,

  // memory BIST handshake with clk
  output logic bist_request,
  input  logic bist_ack_level,
  input  logic bist_done_level,
  input  logic bist_fail_level
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_7001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bist_pending;
  logic [2:0]  bist_sync;
  logic        bist_done_delay;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // TRST acts without TCK, so every TAP flop takes it asynchronously.
  always_ff @(posedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  always_ff @(posedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_shift <= IR_IDCODE;
      instruction       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // One shift register serves every data register, with the length of the
  // selected one: 32 bits for IDCODE, 2 for MBIST_STATUS and 1 otherwise.
  always_ff @(posedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: data_shift <= {30'd0, bist_sync[2], bist_done_delay};
        default:         data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= {jtag_tdi, data_shift[31:1]};
        IR_MBIST_STATUS: data_shift[1:0] <= {jtag_tdi, data_shift[1]};
        default:         data_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // Test data out, changed on the falling edge
  always_ff @(negedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST handshake
  // ---------------------------------------------------------------------------
  // The request rises on the falling edge of TCK in Update-DR, where IEEE
  // 1149.1 updates a data register's parallel output, and stays high until
  // clk echoes it. A request made while the previous one is still in its
  // handshake waits for the echo to fall. Done passes one more flop than
  // fail, so a captured done always comes with its fail. Test-Logic-Reset
  // drops the request and a waiting one, so that a TMS reset alone leaves no
  // BIST start behind when jtag_trst_n is not driven.
  mctf_sync #(
    .WIDTH (3)
  ) u_bist_sync (
    .clk      (jtag_tck),
    .rst_n    (tap_reset_n),
    .data_in  ({bist_fail_level, bist_done_level, bist_ack_level}),
    .data_out (bist_sync)
  );

  logic start_update;
  logic start_raise;

  assign start_update = (state == UPDATE_DR) && (instruction == IR_MBIST_START) && data_shift[0];
  assign start_raise  = (start_update || bist_pending) && !bist_request && !bist_sync[0]
                        && (state != TEST_LOGIC_RESET);

  always_ff @(posedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      bist_done_delay <= 1'b0;
    end else begin
      bist_done_delay <= bist_sync[1];
    end
  end

  always_ff @(negedge jtag_tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      bist_pending <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET || start_raise) begin
        bist_pending <= 1'b0;
      end else if (start_update) begin
        bist_pending <= 1'b1;
      end
      if (bist_sync[0] || state == TEST_LOGIC_RESET) begin
        bist_request <= 1'b0;
      end else if (start_raise) begin
        bist_request <= 1'b1;
      end
    end
  end

endmodule
