// ============================================================================
// mctf_min_tree.sv : pipelined least cost and its index
// ============================================================================

module mctf_min_tree #(
  parameter int COUNT       = 32,
  parameter int COST_WIDTH  = 20,
  parameter int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [COUNT*COST_WIDTH-1:0] in_costs,
  output logic                        out_valid,
  output logic [COST_WIDTH-1:0]       out_cost,
  output logic [INDEX_WIDTH-1:0]      out_index
);

  localparam int LEVELS  = $clog2(COUNT);
  localparam int LATENCY = (LEVELS < 2) ? 1 : (LEVELS + 1) / 2;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= in_valid;

      for (int i = 1; i < LATENCY; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  assign out_valid = valid_q[LATENCY-1];

  // --------------------------------------------------------------------------
  // Comparison stages
  // --------------------------------------------------------------------------

  // A stage covers two comparison levels as groups of four candidates. All six
  // pairs of a group are compared at once and the winner is chosen by one-hot
  // selection, so a stage costs one comparator and one 4:1 select instead of
  // two comparators in series. A final odd level uses groups of two.
  // Candidates beyond COUNT are not built, and any comparison with one is a
  // constant.
  for (genvar s = 0; s < LATENCY; s++) begin : g_stage
    localparam int SPAN        = (LEVELS - 2 * s >= 2) ? 4 : 2;
    localparam int SPAN_BITS   = (SPAN == 4) ? 2 : 1;
    localparam int CANDIDATES  = (COUNT + (1 << (2 * s)) - 1) >> (2 * s);
    localparam int GROUPS      = (CANDIDATES + SPAN - 1) / SPAN;
    localparam int LOWER_BITS  = 2 * s;
    localparam int INDEX_BITS  = LOWER_BITS + SPAN_BITS;

    logic [COST_WIDTH-1:0] cost_q  [GROUPS];
    logic [INDEX_BITS-1:0] index_q [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [COST_WIDTH-1:0] candidate_cost [SPAN];
      logic [SPAN-1:0]       wins          [SPAN];
      logic [SPAN-1:0]       pick;
      logic [SPAN_BITS-1:0]  pick_number;
      logic [COST_WIDTH-1:0] chosen_cost;

      // Candidate costs
      for (genvar k = 0; k < SPAN; k++) begin : g_candidate
        if (g * SPAN + k >= CANDIDATES) begin : g_absent
          assign candidate_cost[k] = '1;
        end else if (s == 0) begin : g_input
          assign candidate_cost[k] = in_costs[(g * SPAN + k) * COST_WIDTH +: COST_WIDTH];
        end else begin : g_inner
          assign candidate_cost[k] = g_stage[s-1].cost_q[g * SPAN + k];
        end
      end

      // Pairwise comparisons, wins[i][j] when i is kept over j
      for (genvar i = 0; i < SPAN; i++) begin : g_row
        assign wins[i][i] = 1'b1;

        for (genvar j = i + 1; j < SPAN; j++) begin : g_column
          if (g * SPAN + j >= CANDIDATES) begin : g_absent
            assign wins[i][j] = 1'b1;
          end else begin : g_present
            assign wins[i][j] = candidate_cost[i] <= candidate_cost[j];
          end

          assign wins[j][i] = ~wins[i][j];
        end
      end

      // One-hot selection
      always_comb begin
        chosen_cost = '0;
        pick_number = '0;

        for (int k = 0; k < SPAN; k++) begin
          pick[k]     = &wins[k];
          chosen_cost = chosen_cost | ({COST_WIDTH{pick[k]}} & candidate_cost[k]);
          pick_number = pick_number | ({SPAN_BITS{pick[k]}} & SPAN_BITS'(k));
        end
      end

      // Stage register
      if (s == 0) begin : g_first
        always_ff @(posedge clk) begin
          cost_q[g]  <= chosen_cost;
          index_q[g] <= pick_number;
        end
      end else begin : g_later
        logic [LOWER_BITS-1:0] candidate_lower [SPAN];
        logic [LOWER_BITS-1:0] chosen_lower;

        for (genvar k = 0; k < SPAN; k++) begin : g_candidate_index
          if (g * SPAN + k >= CANDIDATES) begin : g_absent
            assign candidate_lower[k] = '0;
          end else begin : g_present
            assign candidate_lower[k] = g_stage[s-1].index_q[g * SPAN + k];
          end
        end

        always_comb begin
          chosen_lower = '0;

          for (int k = 0; k < SPAN; k++) begin
            chosen_lower = chosen_lower | ({LOWER_BITS{pick[k]}} & candidate_lower[k]);
          end
        end

        always_ff @(posedge clk) begin
          cost_q[g]  <= chosen_cost;
          index_q[g] <= {pick_number, chosen_lower};
        end
      end
    end
  end

  assign out_cost  = g_stage[LATENCY-1].cost_q[0];
  assign out_index = g_stage[LATENCY-1].index_q[0];

endmodule
