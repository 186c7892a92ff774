// ============================================================================
// mctf_fetch_generator.sv : fetch address generator of one engine
// ============================================================================

module mctf_fetch_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // frame geometry
  input  logic [5:0]  frame_blocks,

  // engine fetch request
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [1:0]  fetch_plane,
  input  logic [12:0] fetch_line,
  input  logic [9:0]  fetch_column,
  input  logic [1:0]  fetch_beats,

  // burst to the AR arbiter, offset in 32-byte beats from the plane base
  output logic        burst_valid,
  output logic [1:0]  burst_plane,
  output logic [20:0] burst_offset,
  output logic        burst_next_page,
  output logic [1:0]  burst_length,
  output logic        burst_last,
  input  logic        burst_grant,

  // read completion
  input  logic        burst_complete,
  output logic        idle
);

  localparam logic [1:0] PLANE_LEVEL0 = 2'd2;
  localparam logic [1:0] PLANE_LEVEL2 = 2'd3;

  logic        request_valid;
  logic [1:0]  request_plane;
  logic [12:0] request_line;
  logic [9:0]  request_column;
  logic [1:0]  request_beats;
  logic        request_accept;
  logic        request_clock;

  logic        compute_valid;
  logic        compute_load;
  logic        stepping;
  logic        issuing;
  logic [2:0]  compute_step;
  logic [20:0] accumulator;
  logic        carry;
  logic [20:0] multiple;
  logic [20:0] triple;
  logic [1:0]  compute_plane;
  logic [1:0]  compute_beats;
  logic        next_page;
  logic        compute_clock;

  logic [14:0] line_triple;
  logic [20:0] line_shifted;
  logic [20:0] triple_shifted;
  logic [7:0]  pairs;
  logic [20:0] operand;
  logic [11:0] low_sum;
  logic [9:0]  high_sum;

  logic        split_next;
  logic        issue_split;
  logic        issue_done;
  logic        split_grant;
  logic [1:0]  first_beats;

  logic [4:0]  outstanding;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  // The ready is registered, so a request is taken every second cycle at most.
  assign request_accept = fetch_valid & fetch_ready;
  assign compute_load   = request_valid & (!compute_valid | issue_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fetch_ready   <= 1'b0;
    end else begin
      request_valid <= request_accept | (request_valid & !compute_load);
      fetch_ready   <= !(request_accept | (request_valid & !compute_load));
    end
  end

  mctf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_accept),
    .test_enable (test_mode),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_plane  <= fetch_plane;
    request_line   <= fetch_line;
    request_column <= fetch_column;
    request_beats  <= fetch_beats;
  end

  // ---------------------------------------------------------------------------
  // Line offset
  // ---------------------------------------------------------------------------
  // Three steps add the line times two bits of the row width each, taken from
  // a copy of the row width made at load. The two halves of the accumulator
  // have separate carry chains to fit the cycle, so a fourth step adds the
  // last carry.
  assign stepping = compute_valid & (compute_step != 3'd4);
  assign issuing  = compute_valid & (compute_step == 3'd4);

  assign line_triple = {2'd0, request_line} + {1'd0, request_line, 1'b0};

  // A line holds 8, 4 or 1 beats per block of the row.
  always_comb begin
    case (request_plane)
      PLANE_LEVEL0: begin
        line_shifted   = {6'd0, request_line, 2'd0};
        triple_shifted = {4'd0, line_triple, 2'd0};
      end
      PLANE_LEVEL2: begin
        line_shifted   = {8'd0, request_line};
        triple_shifted = {6'd0, line_triple};
      end
      default: begin
        line_shifted   = {5'd0, request_line, 3'd0};
        triple_shifted = {3'd0, line_triple, 3'd0};
      end
    endcase

    case (pairs[1:0])
      2'd1:    operand = multiple;
      2'd2:    operand = {multiple[19:0], 1'b0};
      2'd3:    operand = triple;
      default: operand = 21'd0;
    endcase

    low_sum  = {1'b0, accumulator[10:0]} + {1'b0, operand[10:0]};
    high_sum = accumulator[20:11] + operand[20:11] + {9'd0, carry};
  end

  // ---------------------------------------------------------------------------
  // Burst issue and 4 KB split
  // ---------------------------------------------------------------------------
  // Only a request that starts in one of the last two beats of a page can
  // cross it. The low bits of the accumulator are final before the carry
  // step, so the split is registered then. The second burst starts at beat
  // zero of the next page, and the shared address stage adds that page.
  assign split_next  = ((accumulator[6:0] == 7'd127) && (compute_beats != 2'd1))
                     || ((accumulator[6:0] == 7'd126) && (compute_beats == 2'd3));
  assign first_beats = issue_split ? (2'd0 - accumulator[1:0]) : compute_beats;
  assign issue_done  = burst_grant & !issue_split;
  assign split_grant = burst_grant & issue_split;

  assign burst_valid     = issuing & !outstanding[4];
  assign burst_plane     = compute_plane;
  assign burst_offset    = accumulator;
  assign burst_next_page = next_page;
  assign burst_length    = first_beats - 2'd1;
  assign burst_last      = !issue_split;

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
      compute_step  <= 3'd0;
    end else if (compute_load) begin
      compute_valid <= 1'b1;
      compute_step  <= 3'd0;
    end else if (issue_done) begin
      compute_valid <= 1'b0;
    end else if (stepping) begin
      compute_step <= compute_step + 3'd1;
    end
  end

  mctf_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (compute_load | stepping | split_grant),
    .test_enable (test_mode),
    .gated_clock (compute_clock)
  );

  // The next request loads in the cycle in which the burst is granted.
  always_ff @(posedge compute_clock) begin
    if (compute_load) begin
      accumulator   <= {11'd0, request_column};
      carry         <= 1'b0;
      pairs         <= {2'd0, frame_blocks};
      issue_split   <= 1'b0;
      multiple      <= line_shifted;
      triple        <= triple_shifted;
      compute_plane <= request_plane;
      compute_beats <= request_beats;
      next_page     <= 1'b0;
    end else if (stepping) begin
      accumulator <= {high_sum, low_sum[10:0]};
      carry       <= low_sum[11];
      pairs       <= {2'd0, pairs[7:2]};
      issue_split <= split_next;
      multiple    <= {multiple[18:0], 2'd0};
      triple      <= {triple[18:0], 2'd0};
    end else begin
      accumulator[6:0] <= 7'd0;
      compute_beats    <= compute_beats - first_beats;
      next_page        <= 1'b1;
      issue_split      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding bursts
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else if (burst_grant && !burst_complete) begin
      outstanding <= outstanding + 5'd1;
    end else if (!burst_grant && burst_complete && (outstanding != 5'd0)) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  assign idle = !request_valid & !compute_valid & (outstanding == 5'd0);

endmodule
