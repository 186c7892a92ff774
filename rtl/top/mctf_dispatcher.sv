// ============================================================================
// mctf_dispatcher.sv : frame start, snapshot, block-row dispatch, completion
// ============================================================================

module mctf_dispatcher (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // synchronised requests
  input  logic                 frame_request,
  input  logic                 pclk_in_reset,
  input  logic                 reset_stretch,
  input  logic                 bist_request,

  // frame and BIST events
  output logic                 frame_ack,
  output logic                 frame_done,
  output logic                 frame_busy,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic                 bist_fail,

  // snapshot reads
  output logic [5:0]           noise_index,
  input  logic [15:0]          noise_data,
  output logic                 config_start,
  input  logic                 config_valid,
  input  logic [3:0]           config_index,
  input  logic [27:0]          config_data,

  // frame geometry and plane bases for the AXI masters
  output logic [5:0]           frame_blocks,
  output logic [6:0][27:0]     plane_base,
  input  logic                 reader_idle,
  input  logic                 writer_idle,

  // engines
  output logic                 cfg_valid,
  output logic [6:0]           cfg_address,
  output logic [7:0][15:0]     cfg_data,
  output logic [7:0]           row_valid,
  output logic [7:0][8:0]      row_index,
  input  logic [7:0]           row_ready,
  input  logic [7:0]           sts_block_done,
  input  logic [7:0]           sts_idle,
  output logic                 mbist_start,
  input  logic [7:0]           mbist_done,
  input  logic [7:0]           mbist_fail
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_NOISE  = 3'd1;
  localparam logic [2:0] STATE_CONFIG = 3'd2;
  localparam logic [2:0] STATE_CHECK  = 3'd3;
  localparam logic [2:0] STATE_RUN    = 3'd4;
  localparam logic [2:0] STATE_BIST   = 3'd5;

  localparam logic [3:0] CONFIG_LAST = 4'd12;
  localparam logic [2:0] CHECK_LAST  = 3'd7;

  logic [2:0]  state;
  logic        request_seen;
  logic        request_new;
  logic        pclk_reset_seen;
  logic [5:0]  step;
  logic [8:0]  frame_rows;
  logic [8:0]  last_row;
  logic [16:0] remaining;
  logic [16:0] remaining_addend;
  logic        cfg_engine_word;
  logic [15:0] cfg_word;

  logic        config_valid_q;
  logic [3:0]  config_index_q;
  logic [27:0] config_data_q;
  logic [7:0]  block_done_q;
  logic [3:0]  block_done_count;
  logic        engines_idle;
  logic        reader_idle_q;
  logic        writer_idle_q;
  logic        axi_idle;

  logic        bist_pending;
  logic [2:0]  bist_holdoff;
  logic [7:0]  mbist_done_q;
  logic [7:0]  mbist_fail_q;

  logic [3:0]  done_count;
  logic        start_snapshot;
  logic        start_bist;
  logic        frame_complete;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid_q   <= 1'b0;
      block_done_q     <= 8'd0;
      block_done_count <= 4'd0;
      engines_idle     <= 1'b0;
      reader_idle_q    <= 1'b0;
      writer_idle_q    <= 1'b0;
      mbist_done_q     <= 8'd0;
      mbist_fail_q     <= 8'd0;
    end else begin
      config_valid_q   <= config_valid;
      block_done_q     <= sts_block_done;
      block_done_count <= done_count;
      engines_idle     <= &sts_idle;
      reader_idle_q    <= reader_idle;
      writer_idle_q    <= writer_idle;
      mbist_done_q     <= mbist_done;
      mbist_fail_q     <= mbist_fail;
    end
  end

  always_comb begin
    done_count = 4'd0;
    for (int e = 0; e < 8; e++) begin
      done_count = done_count + {3'd0, block_done_q[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      config_index_q <= config_index;
      config_data_q  <= config_data;
    end
  end

  assign axi_idle = reader_idle_q & writer_idle_q;

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  // A request is taken once per rising edge of the synchronised level. After
  // a clk reset the level must be seen low first, because the pclk side
  // withdraws every request while the clk reset level is high.
  assign request_new    = frame_request & !request_seen;
  assign start_snapshot = (state == STATE_IDLE) & request_new & !reset_stretch & engines_idle;
  assign start_bist     = (state == STATE_IDLE) & !request_new & bist_pending & !reset_stretch
                        & engines_idle & axi_idle;
  assign frame_complete = (state == STATE_RUN) & (remaining == 17'd0) & writer_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      request_seen    <= 1'b1;
      pclk_reset_seen <= 1'b0;
      step            <= 6'd0;
      frame_ack       <= 1'b0;
      frame_done      <= 1'b0;
      config_start    <= 1'b0;
      mbist_start     <= 1'b0;
      bist_pending    <= 1'b0;
      bist_holdoff    <= 3'd0;
    end else begin
      frame_ack    <= 1'b0;
      frame_done   <= 1'b0;
      config_start <= 1'b0;
      mbist_start  <= 1'b0;

      if (!frame_request) begin
        request_seen <= 1'b0;
      end
      if (bist_request) begin
        bist_pending <= 1'b1;
      end
      if (pclk_in_reset) begin
        pclk_reset_seen <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start_snapshot) begin
            state           <= STATE_NOISE;
            request_seen    <= 1'b1;
            pclk_reset_seen <= pclk_in_reset;
            step            <= 6'd0;
          end else if (start_bist) begin
            state        <= STATE_BIST;
            mbist_start  <= 1'b1;
            bist_pending <= 1'b0;
            bist_holdoff <= 3'd7;
          end
        end

        STATE_NOISE: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            state        <= STATE_CONFIG;
            config_start <= 1'b1;
          end
        end

        STATE_CONFIG: begin
          if (config_valid_q && (config_index_q == CONFIG_LAST)) begin
            state <= STATE_CHECK;
            step  <= 6'd0;
          end
        end

        // The block count is built here, and the wait also covers the
        // synchroniser delay of the pclk reset after the last capture.
        STATE_CHECK: begin
          step <= step + 6'd1;
          if (step[2:0] == CHECK_LAST) begin
            if (pclk_reset_seen || pclk_in_reset) begin
              state <= STATE_IDLE;
            end else begin
              state     <= STATE_RUN;
              frame_ack <= 1'b1;
            end
          end
        end

        STATE_RUN: begin
          if (frame_complete) begin
            state      <= STATE_IDLE;
            frame_done <= 1'b1;
          end
        end

        STATE_BIST: begin
          if (bist_holdoff != 3'd0) begin
            bist_holdoff <= bist_holdoff - 3'd1;
          end else if (bist_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign frame_busy = state == STATE_RUN;
  assign bist_busy  = state == STATE_BIST;

  // ---------------------------------------------------------------------------
  // BIST result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &mbist_done_q;
      bist_fail <= |mbist_fail_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot words to the engines
  // ---------------------------------------------------------------------------
  assign noise_index = step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (state == STATE_NOISE)
                 | ((state == STATE_CONFIG) & config_valid_q & (config_index_q <= 4'd5));
    end
  end

  // Capture register of the noise table crossing
  always_ff @(posedge clk) begin
    if (state == STATE_NOISE) begin
      cfg_address     <= {1'b0, step};
      cfg_word        <= noise_data;
      cfg_engine_word <= 1'b0;
    end else if (config_valid_q) begin
      cfg_address     <= 7'd64 + {3'd0, config_index_q};
      cfg_word        <= config_data_q[15:0];
      cfg_engine_word <= config_index_q == 4'd0;
    end
  end

  // Word 64 carries each engine's own stripe index.
  for (genvar e = 0; e < 8; e++) begin : g_cfg
    assign cfg_data[e] = {cfg_word[15:3], cfg_engine_word ? 3'(e) : cfg_word[2:0]};
  end

  // Geometry and bases
  always_ff @(posedge clk) begin
    if ((state == STATE_CONFIG) && config_valid_q) begin
      if (config_index_q == 4'd1) begin
        frame_blocks <= config_data_q[5:0];
      end
      if (config_index_q == 4'd2) begin
        frame_rows <= config_data_q[8:0];
        last_row   <= config_data_q[8:0] - 9'd1;
      end
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_base
    logic        base_clock;
    logic [27:0] base;

    mctf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == STATE_CONFIG) && config_valid_q && (config_index_q == 4'(k + 6))),
      .test_enable (test_mode),
      .gated_clock (base_clock)
    );

    always_ff @(posedge base_clock) begin
      base <= config_data_q;
    end

    assign plane_base[k] = base;
  end

  // ---------------------------------------------------------------------------
  // Blocks remaining
  // ---------------------------------------------------------------------------
  // The check state adds rows times blocks per row times eight, one bit of
  // the block count a cycle, and the run state subtracts retired blocks.
  // The addend is registered, so the count trails its events by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_addend <= 17'd0;
      remaining        <= 17'd0;
    end else begin
      remaining_addend <= 17'd0;
      if (state == STATE_CHECK) begin
        if ((step[2:0] <= 3'd5) && frame_blocks[step[2:0]]) begin
          remaining_addend <= {5'd0, frame_rows, 3'd0} << step[2:0];
        end
      end else if (state == STATE_RUN) begin
        remaining_addend <= 17'd0 - {13'd0, block_done_count};
      end
      if (state == STATE_CONFIG) begin
        remaining <= 17'd0;
      end else begin
        remaining <= remaining + remaining_addend;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block-row dispatch
  // ---------------------------------------------------------------------------
  // Each engine takes its rows at its own pace.
  logic row_start;
  logic row_allowed;

  assign row_start   = (state == STATE_CHECK) && (step[2:0] == CHECK_LAST);
  assign row_allowed = !pclk_reset_seen && !pclk_in_reset && (frame_rows != 9'd0) && (frame_blocks != 6'd0);

  for (genvar e = 0; e < 8; e++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[e] <= 1'b0;
        row_index[e] <= 9'd0;
      end else if (row_start) begin
        row_valid[e] <= row_allowed;
        row_index[e] <= 9'd0;
      end else if (row_valid[e] && row_ready[e]) begin
        if (row_index[e] == last_row) begin
          row_valid[e] <= 1'b0;
        end else begin
          row_index[e] <= row_index[e] + 9'd1;
        end
      end
    end
  end

endmodule
