// ============================================================================
// mctf_mbist.sv : March C- controller for the engine SRAMs
// ============================================================================

module mctf_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         fail,
  output logic         bist_enable,
  output logic         bist_request_deep,
  output logic         bist_request_shallow,
  output logic         bist_write,
  output logic [7:0]   bist_address,
  output logic         bist_pattern,
  input  logic [127:0] read_data_band_even,
  input  logic [127:0] read_data_band_odd,
  input  logic [63:0]  read_data_patch_a,
  input  logic [63:0]  read_data_patch_b,
  input  logic [63:0]  read_data_vectors,
  input  logic [63:0]  read_data_cur_block,
  input  logic [63:0]  read_data_ref_block,
  input  logic [6:0]   read_valid
);

  // March elements, one access a cycle:
  //   0 up   (w0)
  //   1 up   (r0, w1)
  //   2 up   (r1, w0)
  //   3 down (r0, w1)
  //   4 down (r1, w0)
  //   5 up   (r0)
  // Elements 1 to 4 write 1 exactly when element[0] is set and read its
  // complement, so the pattern bit follows from the element and the access.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  logic       active;
  logic [2:0] element;
  logic       write_phase;
  logic [7:0] address;

  logic       single_access;
  logic       descending;
  logic       address_done;
  logic       last_address;
  logic       turn_around;
  logic       read_access;

  assign single_access = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending    = (element == 3'd3) || (element == 3'd4);
  assign address_done  = single_access || write_phase;
  assign last_address  = descending ? (address == 8'd0) : (address == 8'd255);
  assign turn_around   = (element == 3'd2) || (element == 3'd4);
  assign read_access   = active && !bist_write;

  // Address, element and phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      element     <= 3'd0;
      write_phase <= 1'b0;
      address     <= 8'd0;
    end else if (start) begin
      active      <= 1'b1;
      element     <= 3'd0;
      write_phase <= 1'b0;
      address     <= 8'd0;
    end else if (active) begin
      if (!address_done) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;

        // A direction change starts the next element on the same address
        if (!(last_address && turn_around)) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end

        if (last_address) begin
          if (element == LAST_ELEMENT) begin
            active <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM control
  // --------------------------------------------------------------------------

  assign bist_request_deep    = active;
  assign bist_request_shallow = active && !address[7];
  assign bist_write           = active && ((element == 3'd0) || (write_phase && element != LAST_ELEMENT));
  assign bist_address         = address;
  assign bist_pattern         = element[0] ^ !bist_write;

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Reads return two cycles after their request, so the expected pattern and
  // whether the shallow macros took part travel in a matching pipeline.
  logic [1:0] read_pending;
  logic [1:0] expected_pending;
  logic [1:0] shallow_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], read_access};
    end
  end

  always_ff @(posedge clk) begin
    expected_pending <= {expected_pending[0], bist_pattern};
    shallow_pending  <= {shallow_pending[0], !address[7]};
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // A returning word must hold the expected pattern in every bit, so each
  // compare is an AND or OR reduction. A missing read_valid also fails.
  logic [6:0] differs;
  logic [6:0] taking_part;
  logic [6:0] mismatch;
  logic [6:0] mismatch_q;
  logic       expected;

  assign expected = expected_pending[1];

  assign differs[0] = expected ? !(&read_data_band_even) : |read_data_band_even;
  assign differs[1] = expected ? !(&read_data_band_odd)  : |read_data_band_odd;
  assign differs[2] = expected ? !(&read_data_patch_a)   : |read_data_patch_a;
  assign differs[3] = expected ? !(&read_data_patch_b)   : |read_data_patch_b;
  assign differs[4] = expected ? !(&read_data_vectors)   : |read_data_vectors;
  assign differs[5] = expected ? !(&read_data_cur_block) : |read_data_cur_block;
  assign differs[6] = expected ? !(&read_data_ref_block) : |read_data_ref_block;

  assign taking_part = {{2{shallow_pending[1]}}, 5'b11111};
  assign mismatch    = {7{read_pending[1]}} & taking_part & (differs | ~read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mismatch_q <= 7'd0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The run ends once the last read has returned and its compare is registered
  logic finished;

  assign finished = bist_enable && !active && (read_pending == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
    end else if (start) begin
      bist_enable <= 1'b1;
      done        <= 1'b0;
      fail        <= 1'b0;
    end else begin
      fail <= fail || (|mismatch_q);

      if (finished) begin
        bist_enable <= 1'b0;
        done        <= 1'b1;
      end
    end
  end

endmodule
