// ============================================================================
// mctf_copy.sv : landing ring to block, patch and band SRAMs
// ============================================================================

module mctf_copy #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // Descriptors and landing ring
  input  logic         descriptor_valid,
  input  logic [18:0]  descriptor_data,
  output logic         descriptor_pop,
  input  logic         beat_landed,
  output logic         credit_return,

  // Band port
  output logic         copy_read_request,
  output logic         copy_write_request,
  output logic [7:0]   copy_address,
  output logic         copy_busy,
  input  logic         copy_read_grant,
  input  logic         copy_write_grant,
  input  logic         copy_read_return,
  input  logic [127:0] even_read_data,
  input  logic [127:0] odd_read_data,

  // Current-block SRAM, rows released by the blend
  input  logic         cur_row_read,
  input  logic         cur_row_read_slot,
  output logic         cur_request,
  output logic [6:0]   cur_address,
  output logic [63:0]  cur_write_data,
  input  logic         cur_grant,

  // Reference-block SRAM
  output logic         ref_request,
  output logic [6:0]   ref_address,
  output logic [63:0]  ref_write_data,
  input  logic         ref_grant,

  // Patch SRAMs
  output logic         patch_request,
  output logic         patch_select,
  output logic [7:0]   patch_address,
  output logic [63:0]  patch_write_data,
  input  logic         patch_grant,

  // Job completion
  output logic         cur_landed,
  output logic         ref_landed,
  output logic         patch_landed,
  output logic         band_landed,

  output logic         copy_idle
);

  localparam int SLOT_WORDS = (134 + LANES + 15) / 16;
  localparam int RING_BASE  = 18 * SLOT_WORDS;
  localparam int RING_WORDS = 256 - RING_BASE;

  localparam logic [1:0] KIND_CUR   = 2'd0;
  localparam logic [1:0] KIND_REF   = 2'd1;
  localparam logic [1:0] KIND_PATCH = 2'd2;
  localparam logic [1:0] KIND_BAND  = 2'd3;

  typedef enum logic [1:0] {
    READ,
    WAIT,
    WRITE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  // The head is copied with each beat's read and stays at the head until its
  // last beat is done, so the queue's read multiplexer stays out of the
  // write paths.
  logic [18:0] descriptor;

  always_ff @(posedge clk) begin
    if ((state == READ) && copy_read_grant) begin
      descriptor <= descriptor_data;
    end
  end

  logic [1:0] kind;
  logic [1:0] beats;
  logic       last_of_job;
  logic       slot;
  logic [4:0] row;
  logic [2:0] offset;
  logic [1:0] first_word_in_beat;
  logic [2:0] last_patch_word;
  logic [7:0] band_address;

  assign kind               = descriptor[1:0];
  assign beats              = descriptor[3:2];
  assign last_of_job        = descriptor[4];
  assign slot               = descriptor[5];
  assign row                = descriptor[10:6];
  assign offset             = descriptor[13:11];
  assign first_word_in_beat = descriptor[15:14];
  assign last_patch_word    = descriptor[18:16];
  assign band_address       = descriptor[12:5];

  // --------------------------------------------------------------------------
  // Ring occupancy
  // --------------------------------------------------------------------------

  logic [6:0] ring_count;
  logic [7:0] ring_read_pointer;
  logic       beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count        <= 7'd0;
      ring_read_pointer <= 8'd0;
    end else begin
      ring_count <= ring_count + {6'd0, beat_landed} - {6'd0, beat_done};

      if (beat_done) begin
        ring_read_pointer <= (ring_read_pointer == 8'(RING_WORDS - 1)) ? 8'd0 : ring_read_pointer + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word walk within a beat
  // --------------------------------------------------------------------------

  // A reference row starts on any even pixel, so its four words are taken
  // from the beat at 32-bit steps. Word k starts at 32-bit step
  // offset + 2k + 1 of {beat, top 32 bits of the previous beat}, and it
  // belongs to the beat in which its last pixel lies.
  logic [1:0]  beat_index;
  logic [1:0]  word;
  logic [2:0]  patch_word;
  logic [31:0] saved_pixels;

  logic [3:0]  word_step;
  logic [3:0]  next_word_step;
  logic [1:0]  first_word;
  logic [2:0]  first_select;
  logic        has_words;
  logic        last_word;
  logic [2:0]  select;
  logic [6:0]  patch_row_base;

  assign word_step      = {1'b0, offset} + {1'b0, word, 1'b0} + 4'd1;
  assign next_word_step = word_step + 4'd2;

  // The 32-bit step of the word being written is kept in a register, which
  // advances by two with the word, so the beat select needs no adder in
  // front of the SRAM write data.
  always_comb begin
    first_word   = 2'd0;
    first_select = 3'd0;
    has_words    = 1'b1;
    last_word    = 1'b1;

    case (kind)
      KIND_PATCH: begin
        first_word   = (beat_index == 2'd0) ? first_word_in_beat : 2'd0;
        first_select = {first_word, 1'b1};
        last_word    = (word == 2'd3) || (patch_word == last_patch_word);
      end
      KIND_BAND: begin
        last_word = 1'b1;
      end
      default: begin
        first_word   = beat_index[0] ? 2'((4'd8 - {1'b0, offset}) >> 1) : 2'd0;
        first_select = offset + {first_word, 1'b0} + 3'd1;
        has_words    = beat_index[0] || (offset != 3'd7);
        last_word    = (word == 2'd3) || (next_word_step[3] != beat_index[0]);
      end
    endcase
  end

  assign patch_row_base = ({2'b00, row} << 2) + ({2'b00, row} << 1);

  // --------------------------------------------------------------------------
  // Destination writes
  // --------------------------------------------------------------------------

  logic [287:0] window;
  logic [63:0]  word_data;
  logic         writing;
  logic         write_granted;

  assign window    = {odd_read_data, even_read_data, saved_pixels};
  assign word_data = window[32*select +: 64];
  assign writing   = (state == WRITE);

  // Rows of each current-block slot that the blend has read
  logic [4:0] rows_free [2];
  logic       cur_row_done;

  assign cur_row_done = cur_request && cur_grant && (word == 2'd3) && (row[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_free[0] <= 5'd16;
      rows_free[1] <= 5'd16;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cur_row_done && (slot == 1'(s))) begin
          rows_free[s] <= 5'd0;
        end else if (cur_row_read && (cur_row_read_slot == 1'(s))) begin
          rows_free[s] <= rows_free[s] + 5'd1;
        end
      end
    end
  end

  assign cur_request    = writing && (kind == KIND_CUR) && (rows_free[slot] > {1'b0, row[3:0]});
  assign cur_address    = {slot, row[3:0], word};
  assign cur_write_data = word_data;

  assign ref_request    = writing && (kind == KIND_REF);
  assign ref_address    = {slot, row[3:0], word};
  assign ref_write_data = word_data;

  assign patch_request    = writing && (kind == KIND_PATCH);
  assign patch_select     = slot;
  assign patch_address    = {1'b0, patch_row_base} + {5'd0, patch_word};
  assign patch_write_data = word_data;

  assign copy_write_request = writing && (kind == KIND_BAND);
  assign copy_read_request  = (state == READ) && descriptor_valid && (ring_count != 7'd0);
  assign copy_address       = writing ? band_address + {6'd0, beat_index} : 8'(RING_BASE) + ring_read_pointer;
  assign copy_busy          = (state != READ);

  always_comb begin
    case (kind)
      KIND_CUR:   write_granted = cur_grant;
      KIND_REF:   write_granted = ref_grant;
      KIND_PATCH: write_granted = patch_grant;
      default:    write_granted = copy_write_grant;
    endcase
  end

  assign beat_done = (writing && write_granted && last_word) || ((state == WAIT) && copy_read_return && !has_words);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic last_beat;

  assign last_beat      = (beat_index == beats - 2'd1);
  assign descriptor_pop = beat_done && last_beat;
  assign credit_return  = beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ;
    end else begin
      case (state)
        READ: begin
          if (copy_read_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (copy_read_return) begin
            if (has_words) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
          end
        end
        default: begin
          if (write_granted && last_word) begin
            state <= READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
    end else if (beat_done) begin
      beat_index <= last_beat ? 2'd0 : beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) && copy_read_return) begin
      word   <= first_word;
      select <= first_select;

      if (beat_index == 2'd0) begin
        patch_word <= offset;
      end
    end else if (writing && write_granted) begin
      word       <= word + 2'd1;
      select     <= select + 3'd2;
      patch_word <= patch_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      saved_pixels <= odd_read_data[127:96];
    end
  end

  // --------------------------------------------------------------------------
  // Job completion
  // --------------------------------------------------------------------------

  logic job_done;

  assign job_done = descriptor_pop && last_of_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_landed   <= 1'b0;
      ref_landed   <= 1'b0;
      patch_landed <= 1'b0;
      band_landed  <= 1'b0;
    end else begin
      cur_landed   <= job_done && (kind == KIND_CUR);
      ref_landed   <= job_done && (kind == KIND_REF);
      patch_landed <= job_done && (kind == KIND_PATCH);
      band_landed  <= job_done && (kind == KIND_BAND);
    end
  end

  assign copy_idle = (state == READ) && !descriptor_valid && (ring_count == 7'd0);

endmodule
