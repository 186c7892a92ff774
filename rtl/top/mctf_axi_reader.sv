// ============================================================================
// mctf_axi_reader.sv : 256-bit AXI4 read master for eight engines
// ============================================================================

module mctf_axi_reader (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // frame snapshot
  input  logic [5:0]           frame_blocks,
  input  logic [27:0]          base_current,
  input  logic [27:0]          base_reference,
  input  logic [27:0]          base_level0,
  input  logic [27:0]          base_level2,

  // engine fetch requests
  input  logic [7:0]           fetch_valid,
  output logic [7:0]           fetch_ready,
  input  logic [7:0][1:0]      fetch_plane,
  input  logic [7:0][12:0]     fetch_line,
  input  logic [7:0][9:0]      fetch_column,
  input  logic [7:0][1:0]      fetch_beats,

  // read data broadcast
  output logic [255:0]         rd_data,
  output logic [7:0]           rd_valid,
  output logic [7:0]           rd_last,

  // AXI read address
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [3:0]           axi_arid,
  output logic [7:0]           axi_arlen,

  // AXI read data
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [255:0]         axi_rdata,
  input  logic [3:0]           axi_rid,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  // status
  output logic                 read_error,
  output logic                 idle
);

  logic [7:0]            burst_valid;
  logic [7:0][1:0]       burst_plane;
  logic [7:0][20:0]      burst_offset;
  logic [7:0]            burst_next_page;
  logic [7:0][1:0]       burst_length;
  logic [7:0]            burst_last;
  logic [7:0]            burst_grant;
  logic [7:0]            burst_complete;
  logic [7:0]            generator_idle;

  // ---------------------------------------------------------------------------
  // Fetch address generators
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 8; e++) begin : g_generator
    mctf_fetch_generator u_generator (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .frame_blocks   (frame_blocks),
      .fetch_valid    (fetch_valid[e]),
      .fetch_ready    (fetch_ready[e]),
      .fetch_plane    (fetch_plane[e]),
      .fetch_line     (fetch_line[e]),
      .fetch_column   (fetch_column[e]),
      .fetch_beats    (fetch_beats[e]),
      .burst_valid     (burst_valid[e]),
      .burst_plane     (burst_plane[e]),
      .burst_offset    (burst_offset[e]),
      .burst_next_page (burst_next_page[e]),
      .burst_length    (burst_length[e]),
      .burst_last     (burst_last[e]),
      .burst_grant    (burst_grant[e]),
      .burst_complete (burst_complete[e]),
      .idle           (generator_idle[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Round-robin AR arbiter
  // ---------------------------------------------------------------------------
  logic [1:0]  port_credits;
  logic        port_credit;
  logic [7:0]  previous_grant;
  logic [7:0]  request;
  logic [7:0]  request_above;
  logic [7:0]  request_chosen;
  logic [7:0]  grant;
  logic        any_grant;

  // The grant is registered before the generators see it, so a generator
  // whose burst was granted in the previous cycle does not take part.
  assign request        = burst_valid & ~burst_grant & {8{port_credits != 2'd0}};
  assign request_above  = request & ~(previous_grant - 8'd1) & ~previous_grant;
  assign request_chosen = (request_above != 8'd0) ? request_above : request;
  assign grant          = request_chosen & (~request_chosen + 8'd1);
  assign any_grant      = request != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_grant <= 8'h80;
      burst_grant    <= 8'd0;
    end else begin
      burst_grant <= grant;
      if (any_grant) begin
        previous_grant <= grant;
      end
    end
  end

  // Two credits cover the two entries of the AR port slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credits <= 2'd2;
    end else if (any_grant && !port_credit) begin
      port_credits <= port_credits - 2'd1;
    end else if (!any_grant && port_credit) begin
      port_credits <= port_credits + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // AR stages towards the port
  // ---------------------------------------------------------------------------
  // The first stage holds the granted burst with its plane base, and the
  // second adds the base, which is shared here rather than repeated in every
  // generator.
  logic        grant_valid;
  logic [27:0] grant_base;
  logic [20:0] grant_offset;
  logic        grant_next_page;
  logic [2:0]  grant_id;
  logic [1:0]  grant_length;
  logic        grant_clock;
  logic [1:0]  granted_plane;
  logic [20:0] granted_offset;
  logic        granted_next_page;
  logic [2:0]  granted_id;
  logic [1:0]  granted_length;

  logic        stage_valid;
  logic [34:0] stage_address;
  logic [2:0]  stage_id;
  logic [1:0]  stage_length;
  logic        stage_clock;
  logic [27:0] plane_base;

  // One-hot select of the granted burst
  logic [8:0][28:0] granted_chain;

  assign granted_chain[0] = '0;

  for (genvar e = 0; e < 8; e++) begin : g_granted
    assign granted_chain[e+1] = granted_chain[e]
                              | ({burst_plane[e], burst_offset[e], burst_next_page[e], burst_length[e], 3'(e)}
                                 & {29{burst_grant[e]}});
  end

  assign {granted_plane, granted_offset, granted_next_page, granted_length, granted_id} = granted_chain[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      grant_valid <= burst_grant != 8'd0;
      stage_valid <= grant_valid;
    end
  end

  mctf_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (burst_grant != 8'd0),
    .test_enable (test_mode),
    .gated_clock (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    grant_base      <= plane_base;
    grant_offset    <= granted_offset;
    grant_next_page <= granted_next_page;
    grant_id        <= granted_id;
    grant_length    <= granted_length;
  end

  always_comb begin
    case (granted_plane)
      2'd0:    plane_base = base_current;
      2'd1:    plane_base = base_reference;
      2'd2:    plane_base = base_level0;
      default: plane_base = base_level2;
    endcase
  end

  mctf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (test_mode),
    .gated_clock (stage_clock)
  );

  // Carry select on the upper half of the base
  logic [14:0] base_low_sum;
  logic [13:0] base_high_next;

  assign base_low_sum   = {1'b0, grant_base[13:0]} + {1'b0, grant_offset[20:7]} + {14'd0, grant_next_page};
  assign base_high_next = grant_base[27:14] + 14'd1;

  always_ff @(posedge stage_clock) begin
    stage_address <= {base_low_sum[14] ? base_high_next : grant_base[27:14], base_low_sum[13:0], grant_offset[6:0]};
    stage_id      <= grant_id;
    stage_length  <= grant_length;
  end

  // ---------------------------------------------------------------------------
  // AR port slice
  // ---------------------------------------------------------------------------
  logic [39:0] port_ar;

  mctf_axi_slice #(
    .WIDTH (40)
  ) u_ar_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (stage_valid),
    .in_data   ({stage_address, stage_id, stage_length}),
    .out_valid (axi_arvalid),
    .out_data  (port_ar),
    .out_ready (axi_arready),
    .credit    (port_credit)
  );

  assign axi_araddr = {port_ar[39:5], 5'd0};
  assign axi_arid   = {1'b0, port_ar[4:2]};
  assign axi_arlen  = {6'd0, port_ar[1:0]};

  // ---------------------------------------------------------------------------
  // Request-end flags by ID
  // ---------------------------------------------------------------------------
  // A granted burst leaves a flag that tells whether it ends its engine's
  // request. Bursts of one ID return in order, so a ring of 16 per engine
  // serves.
  logic [7:0] head_last;

  for (genvar e = 0; e < 8; e++) begin : g_flags
    logic [15:0] last_flags;
    logic [3:0]  flag_write;
    logic [3:0]  flag_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_write <= 4'd0;
        flag_read  <= 4'd0;
      end else begin
        if (burst_grant[e]) begin
          flag_write <= flag_write + 4'd1;
        end
        if (burst_complete[e]) begin
          flag_read <= flag_read + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (burst_grant[e]) begin
        last_flags[flag_write] <= burst_last[e];
      end
    end

    assign head_last[e] = last_flags[flag_read];
  end

  // ---------------------------------------------------------------------------
  // R port registers
  // ---------------------------------------------------------------------------
  // Engines hold credit for every beat they request, so RREADY stays high
  // outside reset.
  logic         port_rvalid;
  logic [255:0] port_rdata;
  logic [3:0]   port_rid;
  logic         port_rerror;
  logic         port_rlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready  <= 1'b0;
      port_rvalid <= 1'b0;
    end else begin
      axi_rready  <= 1'b1;
      port_rvalid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    port_rdata  <= axi_rdata;
    port_rid    <= axi_rid;
    port_rerror <= axi_rresp[1];
    port_rlast  <= axi_rlast;
  end

  // ---------------------------------------------------------------------------
  // R steering by ID
  // ---------------------------------------------------------------------------
  logic [7:0]   beat_engine;
  logic         spine_clock;
  logic [255:0] spine_rdata;
  logic [7:0]   spine_rvalid;
  logic [7:0]   spine_rlast;

  for (genvar e = 0; e < 8; e++) begin : g_steer
    assign beat_engine[e] = port_rvalid && (port_rid == 4'(e));
  end

  assign burst_complete = beat_engine & {8{port_rlast}};

  // Spine registers of the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_rvalid <= 8'd0;
      spine_rlast  <= 8'd0;
      read_error   <= 1'b0;
    end else begin
      spine_rvalid <= beat_engine;
      spine_rlast  <= burst_complete & head_last;
      read_error   <= port_rvalid & port_rerror;
    end
  end

  mctf_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (port_rvalid),
    .test_enable (test_mode),
    .gated_clock (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    spine_rdata <= port_rdata;
  end

  assign rd_data  = spine_rdata;
  assign rd_valid = spine_rvalid;
  assign rd_last  = spine_rlast;

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (&generator_idle) & (burst_grant == 8'd0) & !grant_valid & !stage_valid
            & (port_credits == 2'd2);
    end
  end

endmodule
