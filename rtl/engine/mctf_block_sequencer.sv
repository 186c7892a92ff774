// ============================================================================
// mctf_block_sequencer.sv : block rows, stage positions and block hand-over
// ============================================================================

module mctf_block_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_restart,
  input  logic [5:0] blocks_per_row,
  input  logic [8:0] stripe_block_column,
  input  logic       no_ref,

  // Row dispatch
  input  logic       row_valid,
  output logic       row_ready,
  input  logic [8:0] row_index,

  // Stage events
  input  logic       cur_taken,
  input  logic       cur_landed,
  input  logic       pyramid_done,
  input  logic       patch_landed,
  input  logic       coarse_done,
  input  logic       search_done,
  input  logic       ref_landed,
  input  logic       ref_released,
  input  logic       retired,

  // Current-block fetch
  output logic       cur_job_valid,
  output logic       cur_job_slot,
  output logic [8:0] cur_job_column,
  output logic [8:0] cur_job_row,

  // Pyramid
  output logic       pyramid_go,
  output logic       pyramid_slot,

  // Coarse search, at most one block ahead of the refinements
  output logic       coarse_ready,
  output logic       coarse_row_present,
  output logic [5:0] coarse_column,
  output logic [8:0] coarse_block_column,
  output logic [8:0] coarse_row,
  output logic       coarse_slot,

  // Refinements, smoothing and reference request
  output logic       search_coarse_ready,
  output logic       search_pyramid_ready,
  output logic       search_patch_ready,
  output logic       search_ref_slot_free,
  output logic [5:0] search_column,
  output logic [8:0] search_block_column,
  output logic [8:0] search_row,
  output logic       search_slot,

  // Blend and write-back
  output logic       backend_go,
  output logic       backend_slot,
  output logic [8:0] backend_block_column,
  output logic [8:0] backend_row,

  output logic       blocks_idle
);

  // --------------------------------------------------------------------------
  // Row table
  // --------------------------------------------------------------------------

  // Four rows cover the three blocks in flight when a row holds one block.
  logic [8:0] row_table [4];
  logic [2:0] row_write_pointer;

  logic [5:0] cur_column;
  logic [2:0] cur_row_pointer;
  logic       cur_slot;
  logic [2:0] cur_count;

  logic [5:0] coarse_column_position;
  logic [2:0] coarse_row_pointer;
  logic       coarse_slot_position;
  logic [2:0] coarse_count;

  logic [5:0] search_column_position;
  logic [2:0] search_row_pointer;
  logic       search_slot_position;
  logic [2:0] search_count;

  logic [5:0] backend_column;
  logic [2:0] backend_row_pointer;
  logic       backend_slot_position;
  logic [2:0] backend_count;

  logic [2:0] rows_held;

  assign rows_held = row_write_pointer - backend_row_pointer;

  // Ready falls in the same cycle as the synchronous reset, so that no row is
  // taken in a cycle whose state the reset then clears
  assign row_ready = rst_n && (rows_held < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      row_write_pointer <= 3'd0;
    end else if (row_valid && row_ready) begin
      row_write_pointer <= row_write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      row_table[row_write_pointer[1:0]] <= row_index;
    end
  end

  // --------------------------------------------------------------------------
  // Stage positions
  // --------------------------------------------------------------------------

  mctf_block_position u_cur_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (frame_restart),
    .advance        (cur_taken),
    .blocks_per_row (blocks_per_row),
    .column         (cur_column),
    .row_pointer    (cur_row_pointer),
    .slot           (cur_slot),
    .count          (cur_count),
    .last_in_row    ()
  );

  mctf_block_position u_coarse_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (frame_restart),
    .advance        (coarse_done),
    .blocks_per_row (blocks_per_row),
    .column         (coarse_column_position),
    .row_pointer    (coarse_row_pointer),
    .slot           (coarse_slot_position),
    .count          (coarse_count),
    .last_in_row    ()
  );

  mctf_block_position u_search_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (frame_restart),
    .advance        (search_done),
    .blocks_per_row (blocks_per_row),
    .column         (search_column_position),
    .row_pointer    (search_row_pointer),
    .slot           (search_slot_position),
    .count          (search_count),
    .last_in_row    ()
  );

  mctf_block_position u_backend_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (frame_restart),
    .advance        (retired),
    .blocks_per_row (blocks_per_row),
    .column         (backend_column),
    .row_pointer    (backend_row_pointer),
    .slot           (backend_slot_position),
    .count          (backend_count),
    .last_in_row    ()
  );

  // --------------------------------------------------------------------------
  // Event counts
  // --------------------------------------------------------------------------

  // Counts are kept modulo 8. At most three blocks are in flight, so the
  // difference of two counts is always the true difference.
  logic [2:0] cur_landed_count;
  logic [2:0] pyramid_count;
  logic [2:0] patch_landed_count;
  logic [2:0] ref_landed_count;
  logic [2:0] ref_released_count;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      cur_landed_count   <= 3'd0;
      pyramid_count      <= 3'd0;
      patch_landed_count <= 3'd0;
      ref_landed_count   <= 3'd0;
      ref_released_count <= 3'd0;
    end else begin
      cur_landed_count   <= cur_landed_count   + 3'(cur_landed);
      pyramid_count      <= pyramid_count      + 3'(pyramid_done);
      patch_landed_count <= patch_landed_count + 3'(patch_landed);
      ref_landed_count   <= ref_landed_count   + 3'(ref_landed);
      ref_released_count <= ref_released_count + 3'(ref_released);
    end
  end

  // --------------------------------------------------------------------------
  // Hand-over conditions
  // --------------------------------------------------------------------------

  logic [2:0] cur_ahead_of_release;
  logic [2:0] landed_ahead_of_pyramid;
  logic [2:0] pyramid_ahead_of_search;
  logic [2:0] pyramid_ahead_of_coarse;
  logic [2:0] coarse_ahead_of_search;
  logic [2:0] patch_ahead_of_search;
  logic [2:0] search_ahead_of_retire;
  logic [2:0] ref_ahead_of_backend;
  logic [2:0] search_ahead_of_backend;

  assign cur_ahead_of_release    = cur_count - ref_released_count;
  assign landed_ahead_of_pyramid = cur_landed_count - pyramid_count;
  assign pyramid_ahead_of_search = pyramid_count - search_count;
  assign pyramid_ahead_of_coarse = pyramid_count - coarse_count;
  assign coarse_ahead_of_search  = coarse_count - search_count;
  assign patch_ahead_of_search   = patch_landed_count - search_count;
  assign search_ahead_of_retire  = search_count - backend_count;
  assign ref_ahead_of_backend    = ref_landed_count - backend_count;
  assign search_ahead_of_backend = search_count - backend_count;

  // The next current block of a slot is requested once the reference block of
  // the slot's previous block has been requested, so its beats land behind
  // those of the reference block. The copy then writes each row only after
  // the blend has read that row of the previous block.
  assign cur_job_valid  = (row_write_pointer != cur_row_pointer) && (cur_ahead_of_release < 3'd2);
  assign cur_job_slot   = cur_slot;
  assign cur_job_column = stripe_block_column + {3'd0, cur_column};
  assign cur_job_row    = row_table[cur_row_pointer[1:0]];

  // The template goes to the patch SRAM of its slot, free once the block two
  // earlier has finished its refinements
  assign pyramid_go   = (landed_ahead_of_pyramid != 3'd0) && (pyramid_ahead_of_search < 3'd2);
  assign pyramid_slot = pyramid_count[0];

  assign coarse_ready        = (pyramid_ahead_of_coarse != 3'd0) && (coarse_ahead_of_search < 3'd2);
  assign coarse_row_present  = (row_write_pointer != coarse_row_pointer);
  assign coarse_column       = coarse_column_position;
  assign coarse_block_column = stripe_block_column + {3'd0, coarse_column_position};
  assign coarse_row          = row_table[coarse_row_pointer[1:0]];
  assign coarse_slot         = coarse_slot_position;

  assign search_coarse_ready  = (coarse_ahead_of_search != 3'd0);
  assign search_pyramid_ready = (pyramid_ahead_of_search != 3'd0);
  assign search_patch_ready   = (patch_ahead_of_search != 3'd0);
  assign search_ref_slot_free = (search_ahead_of_retire < 3'd2);

  assign search_column           = search_column_position;
  assign search_block_column     = stripe_block_column + {3'd0, search_column_position};
  assign search_row              = row_table[search_row_pointer[1:0]];
  assign search_slot             = search_slot_position;

  assign backend_go           = no_ref ? (search_ahead_of_backend != 3'd0) : (ref_ahead_of_backend != 3'd0);
  assign backend_slot         = backend_slot_position;
  assign backend_block_column = stripe_block_column + {3'd0, backend_column};
  assign backend_row          = row_table[backend_row_pointer[1:0]];

  assign blocks_idle = (row_write_pointer == backend_row_pointer) && (cur_count == backend_count);

endmodule
