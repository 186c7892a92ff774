// ============================================================================
// mctf_axi_writer.sv : 128-bit AXI4 write master for eight engines
// ============================================================================

module mctf_axi_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // frame snapshot
  input  logic [5:0]        frame_blocks,
  input  logic [27:0]       base_output,
  input  logic [27:0]       base_output_level0,
  input  logic [27:0]       base_output_level2,

  // engine write streams
  input  logic [7:0]        wr_valid,
  output logic [7:0]        wr_ready,
  input  logic [7:0][1:0]   wr_plane,
  input  logic [7:0][12:0]  wr_line,
  input  logic [7:0][10:0]  wr_column,
  input  logic [7:0][127:0] wr_data,
  input  logic [7:0][15:0]  wr_strobe,
  input  logic [7:0]        wr_last,

  // AXI write address
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [39:0]       axi_awaddr,
  output logic [3:0]        axi_awid,
  output logic [7:0]        axi_awlen,

  // AXI write data
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [127:0]      axi_wdata,
  output logic [15:0]       axi_wstrb,
  output logic              axi_wlast,

  // AXI write response
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,

  // status
  output logic              write_error,
  output logic              idle
);

  localparam logic [1:0] PLANE_OUTPUT = 2'd0;
  localparam logic [1:0] PLANE_LEVEL0 = 2'd1;
  localparam logic [1:0] PLANE_LEVEL2 = 2'd2;

  logic [1:0]         merge_valid;
  logic [1:0][1:0]    merge_engine;
  logic [1:0][1:0]    merge_plane;
  logic [1:0][12:0]   merge_line;
  logic [1:0][10:0]   merge_column;
  logic [1:0][127:0]  merge_data;
  logic [1:0][15:0]   merge_strobe;
  logic [1:0]         merge_last;
  logic [1:0]         merge_busy;
  logic [1:0]         slot_release;

  // ---------------------------------------------------------------------------
  // First merge stage, engines 0 to 3
  // ---------------------------------------------------------------------------
  // The western group sits west of the keep-out, so only one merged stream
  // crosses it.
  mctf_write_merge u_merge_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[3:0]),
    .wr_ready     (wr_ready[3:0]),
    .wr_plane     (wr_plane[3:0]),
    .wr_line      (wr_line[3:0]),
    .wr_column    (wr_column[3:0]),
    .wr_data      (wr_data[3:0]),
    .wr_strobe    (wr_strobe[3:0]),
    .wr_last      (wr_last[3:0]),
    .slot_release (slot_release[0]),
    .out_valid    (merge_valid[0]),
    .out_engine   (merge_engine[0]),
    .out_plane    (merge_plane[0]),
    .out_line     (merge_line[0]),
    .out_column   (merge_column[0]),
    .out_data     (merge_data[0]),
    .out_strobe   (merge_strobe[0]),
    .out_last     (merge_last[0]),
    .busy         (merge_busy[0])
  );

  // ---------------------------------------------------------------------------
  // First merge stage, engines 4 to 7
  // ---------------------------------------------------------------------------
  mctf_write_merge u_merge_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[7:4]),
    .wr_ready     (wr_ready[7:4]),
    .wr_plane     (wr_plane[7:4]),
    .wr_line      (wr_line[7:4]),
    .wr_column    (wr_column[7:4]),
    .wr_data      (wr_data[7:4]),
    .wr_strobe    (wr_strobe[7:4]),
    .wr_last      (wr_last[7:4]),
    .slot_release (slot_release[1]),
    .out_valid    (merge_valid[1]),
    .out_engine   (merge_engine[1]),
    .out_plane    (merge_plane[1]),
    .out_line     (merge_line[1]),
    .out_column   (merge_column[1]),
    .out_data     (merge_data[1]),
    .out_strobe   (merge_strobe[1]),
    .out_last     (merge_last[1]),
    .busy         (merge_busy[1])
  );

  // ---------------------------------------------------------------------------
  // Burst slots, one per group
  // ---------------------------------------------------------------------------
  logic [1:0][1:0]         slot_beats;
  logic [1:0]              slot_complete;
  logic [1:0]              slot_taken;
  logic [1:0][2:0]         slot_engine;
  logic [1:0][1:0]         slot_plane;
  logic [1:0][12:0]        slot_line;
  logic [1:0][10:0]        slot_column;
  logic [1:0][1:0][127:0]  slot_data;
  logic [1:0][1:0][15:0]   slot_strobe;
  logic [1:0]              slot_first_clock;
  logic [1:0]              slot_second_clock;
  logic [1:0]              slot_pick;
  logic [1:0]              slot_clear;

  for (genvar g = 0; g < 2; g++) begin : g_slot
    logic [2:0]   engine;
    logic [1:0]   plane;
    logic [12:0]  line;
    logic [10:0]  column;
    logic [127:0] first_data;
    logic [15:0]  first_strobe;
    logic [127:0] second_data;
    logic [15:0]  second_strobe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_beats[g]    <= 2'd0;
        slot_complete[g] <= 1'b0;
        slot_taken[g]    <= 1'b0;
      end else if (slot_clear[g]) begin
        slot_beats[g]    <= 2'd0;
        slot_complete[g] <= 1'b0;
        slot_taken[g]    <= 1'b0;
      end else begin
        if (merge_valid[g]) begin
          slot_beats[g]    <= slot_beats[g] + 2'd1;
          slot_complete[g] <= merge_last[g];
        end
        if (slot_pick[g]) begin
          slot_taken[g] <= 1'b1;
        end
      end
    end

    mctf_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (merge_valid[g] && (slot_beats[g] == 2'd0)),
      .test_enable (test_mode),
      .gated_clock (slot_first_clock[g])
    );

    mctf_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (merge_valid[g] && (slot_beats[g] != 2'd0)),
      .test_enable (test_mode),
      .gated_clock (slot_second_clock[g])
    );

    always_ff @(posedge slot_first_clock[g]) begin
      engine       <= {1'(g), merge_engine[g]};
      plane        <= merge_plane[g];
      line         <= merge_line[g];
      column       <= merge_column[g];
      first_data   <= merge_data[g];
      first_strobe <= merge_strobe[g];
    end

    always_ff @(posedge slot_second_clock[g]) begin
      second_data   <= merge_data[g];
      second_strobe <= merge_strobe[g];
    end

    assign slot_engine[g] = engine;
    assign slot_plane[g]  = plane;
    assign slot_line[g]   = line;
    assign slot_column[g] = column;
    assign slot_data[g]   = {second_data, first_data};
    assign slot_strobe[g] = {second_strobe, first_strobe};
  end

  // ---------------------------------------------------------------------------
  // Address pipeline: slot pick
  // ---------------------------------------------------------------------------
  logic       pick_valid;
  logic       pick_slot;
  logic       pick_previous;
  logic [1:0] pick_ready;
  logic       pick_move;

  logic        select_valid;
  logic        select_slot;
  logic [12:0] select_line;
  logic [10:0] select_column;
  logic [2:0]  select_plane;
  logic        select_move;
  logic        select_clock;

  logic        product_valid;
  logic        product_slot;
  logic [14:0] product_low;
  logic [14:0] product_high;
  logic [2:0]  product_plane;
  logic [10:0] product_column;
  logic        product_move;
  logic        product_clock;

  logic        offset_valid;
  logic        offset_slot;
  logic [7:0]  offset_low;
  logic [13:0] offset_high;
  logic        offset_carry;
  logic [27:0] offset_base;
  logic        offset_move;
  logic        offset_clock;

  logic        issue_valid;
  logic        issue_slot;
  logic [35:0] issue_address;
  logic        issue_clock;

  assign pick_ready = slot_complete & ~slot_taken;

  always_comb begin
    slot_pick = 2'd0;
    if (!pick_valid) begin
      if (pick_ready[0] && (!pick_ready[1] || pick_previous)) begin
        slot_pick[0] = 1'b1;
      end else if (pick_ready[1]) begin
        slot_pick[1] = 1'b1;
      end
    end
  end

  assign pick_move    = pick_valid & !select_valid;
  assign select_move  = select_valid & !product_valid;
  assign product_move = product_valid & !offset_valid;
  assign offset_move  = offset_valid & !issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      pick_slot     <= 1'b0;
      pick_previous <= 1'b1;
    end else if (slot_pick != 2'd0) begin
      pick_valid    <= 1'b1;
      pick_slot     <= slot_pick[1];
      pick_previous <= slot_pick[1];
    end else if (pick_move) begin
      pick_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Address pipeline: slot fields
  // ---------------------------------------------------------------------------
  // The plane is kept one-hot from here on (OUT, OUT_L0, OUT_L2).
  logic [1:0] pick_plane_code;
  logic [2:0] pick_plane;

  assign pick_plane_code = pick_slot ? slot_plane[1] : slot_plane[0];
  assign pick_plane      = {pick_plane_code == PLANE_LEVEL2,
                            pick_plane_code == PLANE_LEVEL0,
                            pick_plane_code == PLANE_OUTPUT};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pick_move | (select_valid & !select_move);
    end
  end

  mctf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (pick_move),
    .test_enable (test_mode),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_slot   <= pick_slot;
    select_line   <= pick_slot ? slot_line[1] : slot_line[0];
    select_column <= pick_slot ? slot_column[1] : slot_column[0];
    select_plane  <= pick_plane;
  end

  // ---------------------------------------------------------------------------
  // Address pipeline: line times blocks per row
  // ---------------------------------------------------------------------------
  logic [14:0] low_sum;
  logic [14:0] high_sum;

  always_comb begin
    low_sum  = ({2'd0, select_line} & {15{frame_blocks[0]}})
             + ({1'd0, select_line, 1'b0} & {15{frame_blocks[1]}})
             + ({select_line, 2'b0} & {15{frame_blocks[2]}});
    high_sum = ({2'd0, select_line} & {15{frame_blocks[3]}})
             + ({1'd0, select_line, 1'b0} & {15{frame_blocks[4]}})
             + ({select_line, 2'b0} & {15{frame_blocks[5]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_move | (product_valid & !product_move);
    end
  end

  mctf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_move),
    .test_enable (test_mode),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_slot   <= select_slot;
    product_low    <= low_sum;
    product_high   <= high_sum;
    product_plane  <= select_plane;
    product_column <= select_column;
  end

  // ---------------------------------------------------------------------------
  // Address pipeline: offset in 16-byte beats
  // ---------------------------------------------------------------------------
  // A line holds 16, 8 or 2 beats per block of the row (full, level-0 and
  // level-2 planes), so the product is shifted by 4, 3 or 1. The three terms
  // pass a carry-save stage, and the carry out of the page offset (the low
  // eight bits) is kept apart and added with the base in the next stage.
  logic [21:0] low_shifted;
  logic [21:0] high_shifted;
  logic [21:0] save_sum;
  logic [21:0] save_carry;
  logic [8:0]  page_sum;
  logic [13:0] page_count;

  always_comb begin
    low_shifted  = ({3'd0, product_low, 4'd0} & {22{product_plane[0]}})
                 | ({4'd0, product_low, 3'd0} & {22{product_plane[1]}})
                 | ({6'd0, product_low, 1'd0} & {22{product_plane[2]}});
    high_shifted = ({product_high, 7'd0} & {22{product_plane[0]}})
                 | ({1'd0, product_high, 6'd0} & {22{product_plane[1]}})
                 | ({3'd0, product_high, 4'd0} & {22{product_plane[2]}});
    save_sum   = low_shifted ^ high_shifted ^ {11'd0, product_column};
    save_carry = {(low_shifted[20:0] & high_shifted[20:0])
                | (low_shifted[20:0] & {10'd0, product_column})
                | (high_shifted[20:0] & {10'd0, product_column}), 1'b0};
    page_sum   = {1'b0, save_sum[7:0]} + {1'b0, save_carry[7:0]};
    page_count = save_sum[21:8] + save_carry[21:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= product_move | (offset_valid & !offset_move);
    end
  end

  mctf_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (product_move),
    .test_enable (test_mode),
    .gated_clock (offset_clock)
  );

  // The plane base is selected here, so that the next stage holds only the
  // base addition.
  logic [27:0] plane_base;

  assign plane_base = (base_output & {28{product_plane[0]}})
                    | (base_output_level0 & {28{product_plane[1]}})
                    | (base_output_level2 & {28{product_plane[2]}});

  always_ff @(posedge offset_clock) begin
    offset_slot  <= product_slot;
    offset_low   <= page_sum[7:0];
    offset_high  <= page_count;
    offset_carry <= page_sum[8];
    offset_base  <= plane_base;
  end

  // ---------------------------------------------------------------------------
  // Address pipeline: base addition
  // ---------------------------------------------------------------------------
  mctf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (offset_move),
    .test_enable (test_mode),
    .gated_clock (issue_clock)
  );

  // Carry select on the upper half of the base
  logic [14:0] base_low_sum;
  logic [13:0] base_high_next;

  assign base_low_sum   = {1'b0, offset_base[13:0]} + {1'b0, offset_high} + {14'd0, offset_carry};
  assign base_high_next = offset_base[27:14] + 14'd1;

  always_ff @(posedge issue_clock) begin
    issue_slot    <= offset_slot;
    issue_address <= {base_low_sum[14] ? base_high_next : offset_base[27:14], base_low_sum[13:0], offset_low};
  end

  // ---------------------------------------------------------------------------
  // AW and W issue
  // ---------------------------------------------------------------------------
  logic [1:0] address_credits;
  logic [1:0] data_credits;
  logic       address_credit;
  logic       data_credit;
  logic       issue_address_sent;
  logic       issue_beat;
  logic [6:0] outstanding;
  logic       send_address;
  logic       send_data;
  logic       send_last;
  logic       issue_pair;
  logic       port_bvalid;
  logic       port_berror;

  logic         aw_stage_valid;
  logic [35:0]  aw_stage_address;
  logic [2:0]   aw_stage_id;
  logic         aw_stage_length;
  logic         w_stage_valid;
  logic [127:0] w_stage_data;
  logic [15:0]  w_stage_strobe;
  logic         w_stage_last;
  logic         aw_stage_clock;
  logic         w_stage_clock;

  assign issue_pair   = issue_slot ? slot_beats[1][1] : slot_beats[0][1];
  assign send_address = issue_valid & !issue_address_sent & (address_credits != 2'd0) & !outstanding[6];
  assign send_data    = issue_valid & issue_address_sent & (data_credits != 2'd0);
  assign send_last    = send_data & (issue_beat == issue_pair);

  always_comb begin
    slot_clear = 2'd0;
    if (send_last) begin
      slot_clear[issue_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid        <= 1'b0;
      issue_address_sent <= 1'b0;
      issue_beat         <= 1'b0;
      slot_release       <= 2'd0;
    end else begin
      slot_release <= slot_clear;
      if (offset_move) begin
        issue_valid        <= 1'b1;
        issue_address_sent <= 1'b0;
        issue_beat         <= 1'b0;
      end else begin
        if (send_address) begin
          issue_address_sent <= 1'b1;
        end
        if (send_data) begin
          issue_beat <= 1'b1;
        end
        if (send_last) begin
          issue_valid <= 1'b0;
        end
      end
    end
  end

  // Port stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_stage_valid <= 1'b0;
      w_stage_valid  <= 1'b0;
    end else begin
      aw_stage_valid <= send_address;
      w_stage_valid  <= send_data;
    end
  end

  mctf_clock_gate u_aw_stage_gate (
    .clk         (clk),
    .enable      (send_address),
    .test_enable (test_mode),
    .gated_clock (aw_stage_clock)
  );

  mctf_clock_gate u_w_stage_gate (
    .clk         (clk),
    .enable      (send_data),
    .test_enable (test_mode),
    .gated_clock (w_stage_clock)
  );

  always_ff @(posedge aw_stage_clock) begin
    aw_stage_address <= issue_address;
    aw_stage_id      <= issue_slot ? slot_engine[1] : slot_engine[0];
    aw_stage_length  <= issue_pair;
  end

  always_ff @(posedge w_stage_clock) begin
    w_stage_data   <= issue_slot ? slot_data[1][issue_beat] : slot_data[0][issue_beat];
    w_stage_strobe <= issue_slot ? slot_strobe[1][issue_beat] : slot_strobe[0][issue_beat];
    w_stage_last   <= issue_beat == issue_pair;
  end

  // Two credits per port slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_credits <= 2'd2;
      data_credits    <= 2'd2;
    end else begin
      if (send_address && !address_credit) begin
        address_credits <= address_credits - 2'd1;
      end else if (!send_address && address_credit) begin
        address_credits <= address_credits + 2'd1;
      end
      if (send_data && !data_credit) begin
        data_credits <= data_credits - 2'd1;
      end else if (!send_data && data_credit) begin
        data_credits <= data_credits + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AW and W port slices
  // ---------------------------------------------------------------------------
  logic [39:0]  port_aw;
  logic [144:0] port_w;

  mctf_axi_slice #(
    .WIDTH (40)
  ) u_aw_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (aw_stage_valid),
    .in_data   ({aw_stage_address, aw_stage_id, aw_stage_length}),
    .out_valid (axi_awvalid),
    .out_data  (port_aw),
    .out_ready (axi_awready),
    .credit    (address_credit)
  );

  mctf_axi_slice #(
    .WIDTH (145)
  ) u_w_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (w_stage_valid),
    .in_data   ({w_stage_data, w_stage_strobe, w_stage_last}),
    .out_valid (axi_wvalid),
    .out_data  (port_w),
    .out_ready (axi_wready),
    .credit    (data_credit)
  );

  assign axi_awaddr = {port_aw[39:4], 4'd0};
  assign axi_awid   = {1'b0, port_aw[3:1]};
  assign axi_awlen  = {7'd0, port_aw[0]};
  assign axi_wdata  = port_w[144:17];
  assign axi_wstrb  = port_w[16:1];
  assign axi_wlast  = port_w[0];

  // ---------------------------------------------------------------------------
  // B port registers and outstanding writes
  // ---------------------------------------------------------------------------
  // Up to 64 bursts wait for their response, and every one of them must be
  // answered before the frame is reported done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready  <= 1'b0;
      port_bvalid <= 1'b0;
    end else begin
      axi_bready  <= 1'b1;
      port_bvalid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    port_berror <= axi_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
      write_error <= 1'b0;
    end else begin
      write_error <= port_bvalid & port_berror;
      if (send_address && !port_bvalid) begin
        outstanding <= outstanding + 7'd1;
      end else if (!send_address && port_bvalid && (outstanding != 7'd0)) begin
        outstanding <= outstanding - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (merge_busy == 2'd0)
            & (slot_beats[0] == 2'd0) & (slot_beats[1] == 2'd0)
            & !pick_valid & !select_valid & !product_valid & !offset_valid & !issue_valid
            & !aw_stage_valid & !w_stage_valid
            & (address_credits == 2'd2) & (data_credits == 2'd2)
            & (outstanding == 7'd0);
    end
  end

endmodule
