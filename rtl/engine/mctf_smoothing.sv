// ============================================================================
// mctf_smoothing.sv : neighbour vectors, final vector and vector store
// ============================================================================

module mctf_smoothing (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_restart,
  input  logic [15:0]       bonus,
  input  logic [5:0]        blocks_per_row,

  // Block
  input  logic [5:0]        column,
  input  logic [8:0]        row,

  // Neighbours
  input  logic              load_neighbours,
  output logic              neighbours_ready,

  // Refinement-2 grid and its costs
  input  logic              centre_valid,
  input  logic signed [7:0] centre_x,
  input  logic signed [7:0] centre_y,
  input  logic              costs_valid,
  input  logic [99:0]       costs,
  input  logic [2:0]        costs_pass,

  // Decision
  input  logic              decide,
  input  logic              store_no_ref,
  input  logic signed [7:0] searched_x,
  input  logic signed [7:0] searched_y,
  input  logic [19:0]       searched_cost,
  output logic              done,
  output logic signed [7:0] final_x,
  output logic signed [7:0] final_y,

  // Vector SRAM
  output logic              vectors_request,
  output logic              vectors_write,
  output logic [7:0]        vectors_address,
  output logic [63:0]       vectors_write_data,
  input  logic              vectors_grant,
  input  logic              vectors_read_return,
  input  logic [63:0]       vectors_read_data
);

  // Vector words: [7:0] vx, [15:8] vy, [35:16] cost, at 64 * (row % 2) + column
  localparam logic [19:0] MAX_COST = 20'hFFFFF;

  // --------------------------------------------------------------------------
  // Neighbour table: left, up, up-right
  // --------------------------------------------------------------------------

  logic [2:0]        exists;
  logic signed [7:0] neighbour_x    [3];
  logic signed [7:0] neighbour_y    [3];
  logic [19:0]       neighbour_cost [3];

  logic signed [7:0] left_x;
  logic signed [7:0] left_y;
  logic [19:0]       left_cost;

  logic [1:0]        reads_issued;
  logic [1:0]        reads_returned;
  logic [1:0]        reads_needed;
  logic              loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (load_neighbours) begin
      loading <= 1'b1;
    end else if (loading && (reads_returned == reads_needed)) begin
      loading <= 1'b0;
    end
  end

  assign neighbours_ready = !loading;

  always_ff @(posedge clk) begin
    if (load_neighbours) begin
      reads_issued   <= 2'd0;
      reads_returned <= 2'd0;
      reads_needed   <= (row == 9'd0) ? 2'd0 : ((column == blocks_per_row - 6'd1) ? 2'd1 : 2'd2);
      exists         <= {(row != 9'd0) && (column != blocks_per_row - 6'd1), row != 9'd0, column != 6'd0};
      neighbour_x[0]    <= left_x;
      neighbour_y[0]    <= left_y;
      neighbour_cost[0] <= left_cost;
    end else begin
      if (vectors_request && !vectors_write && vectors_grant) begin
        reads_issued <= reads_issued + 2'd1;
      end

      if (vectors_read_return && loading) begin
        reads_returned <= reads_returned + 2'd1;
        neighbour_x[reads_returned + 2'd1]    <= vectors_read_data[7:0];
        neighbour_y[reads_returned + 2'd1]    <= vectors_read_data[15:8];
        neighbour_cost[reads_returned + 2'd1] <= vectors_read_data[35:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grid positions and captured costs
  // --------------------------------------------------------------------------

  logic [2:0]  in_grid;
  logic [2:0]  grid_x [3];
  logic [2:0]  grid_y [3];
  logic [19:0] grid_cost [3];

  for (genvar n = 0; n < 3; n++) begin : g_neighbour
    logic signed [8:0] offset_x;
    logic signed [8:0] offset_y;

    assign offset_x = 9'(neighbour_x[n]) - 9'(centre_x) + 9'sd2;
    assign offset_y = 9'(neighbour_y[n]) - 9'(centre_y) + 9'sd2;

    always_ff @(posedge clk) begin
      if (centre_valid) begin
        in_grid[n] <= (offset_x >= 0) && (offset_x <= 9'sd4) && (offset_y >= 0) && (offset_y <= 9'sd4);
        grid_x[n]  <= offset_x[2:0];
        grid_y[n]  <= offset_y[2:0];
      end

      if (costs_valid && (costs_pass == grid_y[n])) begin
        grid_cost[n] <= costs[20*grid_x[n] +: 20];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision, one neighbour a cycle in two stages
  // --------------------------------------------------------------------------

  // Stage 1 tests neighbour k and forms its adjusted cost. Stage 2 compares
  // it with the best so far, which stage 2 itself updated for neighbour k-1.
  logic              deciding;
  logic [1:0]        step;
  logic signed [7:0] best_x;
  logic signed [7:0] best_y;
  logic [19:0]       best_adjusted;
  logic [19:0]       best_cost;
  logic [19:0]       searched_cost_held;
  logic              eligible;
  logic [19:0]       adjusted;
  logic              storing;

  logic              candidate_valid;
  logic [1:0]        candidate;
  logic [19:0]       candidate_adjusted;

  assign eligible = deciding && (step != 2'd3) && exists[step] && in_grid[step] && (grid_cost[step] != MAX_COST) && (neighbour_cost[step] <= searched_cost_held);
  assign adjusted = (grid_cost[step] > {4'd0, bonus}) ? grid_cost[step] - {4'd0, bonus} : 20'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      storing  <= 1'b0;
    end else begin
      if (decide) begin
        deciding <= 1'b1;
      end else if (deciding && (step == 2'd3)) begin
        deciding <= 1'b0;
        storing  <= 1'b1;
      end

      if (store_no_ref) begin
        storing <= 1'b1;
      end else if (storing && vectors_grant) begin
        storing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_valid    <= eligible;
    candidate          <= step;
    candidate_adjusted <= adjusted;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      step               <= 2'd0;
      best_x             <= searched_x;
      best_y             <= searched_y;
      best_adjusted      <= searched_cost;
      best_cost          <= searched_cost;
      searched_cost_held <= searched_cost;
    end else if (store_no_ref) begin
      best_x    <= 8'sd0;
      best_y    <= 8'sd0;
      best_cost <= MAX_COST;
    end else if (deciding) begin
      step <= step + 2'd1;

      if (candidate_valid && (step != 2'd0) && (candidate_adjusted < best_adjusted)) begin
        best_x        <= neighbour_x[candidate];
        best_y        <= neighbour_y[candidate];
        best_adjusted <= candidate_adjusted;
        best_cost     <= grid_cost[candidate];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector SRAM
  // --------------------------------------------------------------------------

  logic [5:0] read_column;

  assign read_column = column + {5'd0, reads_issued[0]};

  assign vectors_request    = storing || (loading && (reads_issued != reads_needed));
  assign vectors_write      = storing;
  assign vectors_address    = storing ? {1'b0, row[0], column} : {1'b0, ~row[0], read_column};
  assign vectors_write_data = {28'd0, best_cost, best_y, best_x};

  assign done    = storing && vectors_grant;
  assign final_x = best_x;
  assign final_y = best_y;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      left_x    <= 8'sd0;
      left_y    <= 8'sd0;
      left_cost <= MAX_COST;
    end else if (done) begin
      left_x    <= best_x;
      left_y    <= best_y;
      left_cost <= best_cost;
    end
  end

endmodule
