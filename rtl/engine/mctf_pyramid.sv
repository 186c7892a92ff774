// ============================================================================
// mctf_pyramid.sv : current-block template at levels 0, 1 and 2
// ============================================================================

module mctf_pyramid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        no_ref,

  input  logic        go,
  input  logic        slot,
  output logic        done,

  // Current-block SRAM
  output logic        cur_request,
  output logic [6:0]  cur_address,
  input  logic        cur_grant,
  input  logic        cur_read_return,
  input  logic [63:0] cur_read_data,

  // Patch SRAM of the block's slot
  output logic        patch_request,
  output logic        patch_select,
  output logic [7:0]  patch_address,
  output logic [63:0] patch_write_data
);

  // Template words in the patch SRAM:
  //   128 + 2y, 129 + 2y   level 0 row y, samples 0..3 and 4..7
  //   144 + y              level 1 row y
  //   148                  level 2, samples (0,0) (1,0) (0,1) (1,1)

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // Read i takes quad row i[5:3], word i[2:1], pixel row i[0], so the Gb word
  // follows its Gr word.
  logic       active;
  logic       reading;
  logic       block_slot;
  logic [5:0] read_index;
  logic [5:0] return_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      reading <= 1'b0;
    end else if (!active) begin
      if (go && !no_ref) begin
        active  <= 1'b1;
        reading <= 1'b1;
      end
    end else begin
      if (cur_request && cur_grant && (read_index == 6'd63)) begin
        reading <= 1'b0;
      end

      if (done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      block_slot <= slot;
      read_index <= 6'd0;
    end else if (cur_request && cur_grant) begin
      read_index <= read_index + 6'd1;
    end
  end

  assign cur_request = reading;
  assign cur_address = {block_slot, read_index[5:3], read_index[0], read_index[2:1]};

  // --------------------------------------------------------------------------
  // Level 0
  // --------------------------------------------------------------------------

  // Each Gb word passes two registered steps (level 0, then level 1) before
  // level 2 is formed. Gb words return at most every other cycle, so a step
  // always finds the values of the previous Gb word already stored.
  logic [11:0] green_red  [2];
  logic [12:0] level0_sum [2];
  logic        odd_row;
  logic [1:0]  word_index;
  logic [2:0]  quad_row;

  assign odd_row    = return_index[0];
  assign word_index = return_index[2:1];
  assign quad_row   = return_index[5:3];

  always_ff @(posedge clk) begin
    if (!active) begin
      return_index <= 6'd0;
    end else if (cur_read_return) begin
      return_index <= return_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_read_return && !odd_row) begin
      green_red[0] <= cur_read_data[11:0];
      green_red[1] <= cur_read_data[43:32];
    end
  end

  assign level0_sum[0] = {1'b0, green_red[0]} + {1'b0, cur_read_data[27:16]} + 13'd1;
  assign level0_sum[1] = {1'b0, green_red[1]} + {1'b0, cur_read_data[59:48]} + 13'd1;

  logic        level0_valid;
  logic [1:0]  level0_word;
  logic [2:0]  level0_row;
  logic [11:0] level0      [2];
  logic [11:0] level0_held [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_valid <= 1'b0;
    end else begin
      level0_valid <= cur_read_return && odd_row;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_read_return && odd_row) begin
      level0_word <= word_index;
      level0_row  <= quad_row;
      level0[0]   <= level0_sum[0][12:1];
      level0[1]   <= level0_sum[1][12:1];
    end
  end

  always_ff @(posedge clk) begin
    if (level0_valid && !level0_word[0]) begin
      level0_held[0] <= level0[0];
      level0_held[1] <= level0[1];
    end
  end

  // --------------------------------------------------------------------------
  // Levels 1 and 2
  // --------------------------------------------------------------------------

  // The two level-0 samples of one word pair are exactly one level-1 pair.
  logic [12:0] level0_pair;
  logic [12:0] level1_upper [4];
  logic [13:0] level1_sum;

  assign level0_pair = {1'b0, level0[0]} + {1'b0, level0[1]};
  assign level1_sum  = {1'b0, level1_upper[level0_word]} + {2'b00, level0[0]} + {2'b00, level0[1]} + 14'd2;

  always_ff @(posedge clk) begin
    if (level0_valid && !level0_row[0]) begin
      level1_upper[level0_word] <= level0_pair;
    end
  end

  logic        level1_valid;
  logic [1:0]  level1_word;
  logic [2:0]  level1_row;
  logic [11:0] level1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= level0_valid && level0_row[0];
    end
  end

  always_ff @(posedge clk) begin
    if (level0_valid && level0_row[0]) begin
      level1_word <= level0_word;
      level1_row  <= level0_row;
      level1      <= level1_sum[13:2];
    end
  end

  logic [11:0] level1_held  [3];
  logic [12:0] level1_pair;
  logic [12:0] level2_upper [2];
  logic [13:0] level2_sum;
  logic [11:0] level2;
  logic [11:0] level2_held  [3];

  assign level1_pair = {1'b0, level1_held[level1_word - 2'd1]} + {1'b0, level1};
  assign level2_sum  = {1'b0, level2_upper[level1_word[1]]} + {2'b00, level1_held[level1_word - 2'd1]} + {2'b00, level1} + 14'd2;
  assign level2      = level2_sum[13:2];

  always_ff @(posedge clk) begin
    if (level1_valid) begin
      if (level1_word != 2'd3) begin
        level1_held[level1_word] <= level1;
      end

      if (level1_word[0]) begin
        if (!level1_row[1]) begin
          level2_upper[level1_word[1]] <= level1_pair;
        end else if (!level1_row[2] || level1_word != 2'd3) begin
          level2_held[{level1_row[2], level1_word[1]}] <= level2;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Template writes
  // --------------------------------------------------------------------------

  // Writes are registered before the SRAM. The patch SRAM of this slot has no
  // other user while the template is built, so every write is taken at once.
  // A level-0 word is written from step 1 of its odd word. The last word of
  // an odd quad row completes a level-1 row at step 2, and the last one the
  // level-2 word a cycle later. The next level-0 write is at least four
  // cycles away, so the three never meet.
  logic        level0_write;
  logic        level1_write;
  logic        level2_write;
  logic        level2_pending;
  logic [11:0] level2_last;

  assign level0_write = level0_valid && level0_word[0];
  assign level1_write = level1_valid && (level1_word == 2'd3);
  assign level2_write = level1_write && (level1_row == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_pending <= 1'b0;
      patch_request  <= 1'b0;
    end else begin
      patch_request  <= level0_write || level1_write || level2_pending;
      level2_pending <= level2_write;
    end
  end

  // Without a reference no template is needed and each block passes at once
  assign done = level2_pending || (!active && go && no_ref);

  always_ff @(posedge clk) begin
    if (level2_write) begin
      level2_last <= level2;
    end
  end

  always_ff @(posedge clk) begin
    patch_select <= block_slot;

    if (level0_write) begin
      patch_address    <= 8'd128 + {4'd0, level0_row, level0_word[1]};
      patch_write_data <= {4'd0, level0[1], 4'd0, level0[0], 4'd0, level0_held[1], 4'd0, level0_held[0]};
    end else if (level1_write) begin
      patch_address    <= 8'd144 + {6'd0, level1_row[2:1]};
      patch_write_data <= {4'd0, level1, 4'd0, level1_held[2], 4'd0, level1_held[1], 4'd0, level1_held[0]};
    end else begin
      patch_address    <= 8'd148;
      patch_write_data <= {4'd0, level2_last, 4'd0, level2_held[2], 4'd0, level2_held[1], 4'd0, level2_held[0]};
    end
  end

endmodule
