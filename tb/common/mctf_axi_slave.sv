// ============================================================================
// mctf_axi_slave.sv : AXI4 memory model with protocol checks
// ============================================================================

module mctf_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [3:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [3:0]   axi_awid,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  import mctf_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int     read_latency      = 512;
  int     read_jitter       = 0;
  int     write_latency     = 16;
  bit     interleave        = 0;
  bit     long_stalls       = 0;
  int     read_error_every  = 0;
  int     write_error_every = 0;
  int     hold_second_beat  = 0;
  bit     arm_trigger       = 0;
  int     drop_percent      = 0;
  bit     track_retirement  = 0;

  // ==========================================================================
  // Queues and counts
  // ==========================================================================

  typedef struct {
    longint     address;
    int         beats;
    int         sent;
    longint     due;
    logic [1:0] response;
  } read_t;

  typedef struct {
    longint     address;
    int         beats;
    int         id;
    logic [1:0] response;
  } write_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    int         id;
    longint     due;
    logic [1:0] response;
  } response_t;

  read_t     read_queue [16][$];
  write_t    write_queue[$];
  beat_t     beat_queue[$];
  response_t response_queue[$];

  int     reads_outstanding;
  int     reads_peak;
  int     writes_outstanding;
  longint read_bursts;
  longint write_bursts;
  int     read_errors;
  int     read_error_beats;
  int     write_errors;
  int     current_id;
  longint first_of_two;
  int     rvalid_waits;
  int     reset_cycles;
  int     next_block [ENGINES];

  // ==========================================================================
  // Stall windows
  // ==========================================================================

  int stall_left [5];
  bit stalled    [5];

  function automatic bit stall_step(int channel);
    if (!long_stalls) begin
      return 0;
    end
    if (stall_left[channel] == 0) begin
      stalled[channel]    = !stalled[channel];
      stall_left[channel] = stalled[channel] ? $urandom_range(300, 20) : $urandom_range(400, 20);
    end
    stall_left[channel]--;
    return stalled[channel];
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < 16; i++) begin
      read_queue[i].delete();
    end
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    reads_outstanding  = 0;
    writes_outstanding = 0;
    current_id         = -1;
  endfunction

  // ==========================================================================
  // Write commit
  // ==========================================================================

  function automatic void commit_writes();
    write_t burst;
    beat_t  beat;
    int     index;
    int     plane;
    int     samples;
    int     stripe;
    longint offset;
    int     x;
    int     line;
    int     engine;
    int     block;

    while (write_queue.size() > 0 && beat_queue.size() >= write_queue[0].beats) begin
      burst = write_queue.pop_front();
      for (int i = 0; i < burst.beats; i++) begin
        beat = beat_queue.pop_front();
        if (beat.last != (i == burst.beats - 1)) begin
          fail("AXI WLAST", $sformatf("burst at 0x%010h beat %0d of %0d has WLAST %b",
               burst.address, i, burst.beats, beat.last));
        end

        // Writer ID must be the engine whose stripe holds the beat
        index = buffer_find(burst.address + 16 * i);
        if (index >= 0 && write_plane(buffer_role[index])) begin
          plane   = buffer_role[index];
          samples = plane_samples(plane);
          stripe  = samples / ENGINES;
          offset  = (burst.address + 16 * i - buffer_base[index]) / 2;
          line    = offset / samples;
          x       = offset % samples;
          for (int k = 0; k < 16; k++) begin
            if (beat.strobe[k]) begin
              x = (offset + k / 2) % samples;
              break;
            end
          end
          engine = x / stripe;
          if (engine != burst.id) begin
            fail("AXI AWID", $sformatf("ID %0d writes %s line %0d sample %0d of engine %0d's stripe",
                 burst.id, plane_name(plane), line, x, engine));
          end

          // Retirement is the second level-2 row of a block, in raster order per engine
          if (plane == PLANE_OUT_L2 && line % 2 == 1) begin
            block = (line / 2) * (stripe / 2) + (x % stripe) / 2;
            if (block != next_block[engine]) begin
              fail("retirement order", $sformatf("engine %0d retired block %0d, expected block %0d",
                   engine, block, next_block[engine]));
            end
            next_block[engine] = block + 1;
            if (track_retirement) begin
              retire_note(engine, cycle);
            end
          end
        end
        write_beat(burst.address + 16 * i, beat.data, beat.strobe, $sformatf("AXI ID %0d", burst.id));
      end
      response_queue.push_back('{burst.id, cycle + write_latency, burst.response});
    end
  endfunction

  function automatic void retirement_restart();
    for (int e = 0; e < ENGINES; e++) begin
      next_block[e] = 0;
    end
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic         ar_waiting;
  logic [39:0]  ar_address_held;
  logic [3:0]   ar_id_held;
  logic [7:0]   ar_length_held;
  logic         aw_waiting;
  logic [39:0]  aw_address_held;
  logic [3:0]   aw_id_held;
  logic [7:0]   aw_length_held;
  logic         w_waiting;
  logic [127:0] w_data_held;
  logic [15:0]  w_strobe_held;
  logic         w_last_held;
  int           second_beat_hold;

  // Master valids low once the reset has reached the AXI masters (a few edges)
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && (axi_arvalid || axi_awvalid || axi_wvalid)) begin
        fail("AXI reset", $sformatf("valid in reset: ARVALID %b AWVALID %b WVALID %b",
             axi_arvalid, axi_awvalid, axi_wvalid));
      end
    end else begin
      reset_cycles = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    read_t     burst;
    write_t    request;
    response_t response;
    int        pick;
    int        candidates [16];
    int        count;
    int        id;

    if (!rst_n) begin
      clear_state();
      axi_arready  <= 1'b0;
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
      axi_rvalid   <= 1'b0;
      axi_rlast    <= 1'b0;
      axi_bvalid   <= 1'b0;
      ar_waiting    = 0;
      aw_waiting    = 0;
      w_waiting     = 0;
      second_beat_hold = 0;
    end else begin

      // ----------------------------------------------------------------------
      // Read address
      // ----------------------------------------------------------------------

      if (ar_waiting && !(axi_arvalid && axi_araddr == ar_address_held && axi_arid == ar_id_held
                          && axi_arlen == ar_length_held)) begin
        fail("AXI AR stable", $sformatf("ARVALID or payload changed before ARREADY: was 0x%010h ID %0d LEN %0d, now valid %b 0x%010h ID %0d LEN %0d",
             ar_address_held, ar_id_held, ar_length_held, axi_arvalid, axi_araddr, axi_arid, axi_arlen));
      end
      ar_waiting      = axi_arvalid && !axi_arready;
      ar_address_held = axi_araddr;
      ar_id_held      = axi_arid;
      ar_length_held  = axi_arlen;

      if (axi_arvalid && axi_arready) begin
        burst.address  = axi_araddr;
        burst.beats    = axi_arlen + 1;
        burst.sent     = 0;
        burst.due      = cycle + read_latency + (read_jitter > 0 ? $urandom_range(read_jitter) : 0);
        burst.response = 2'b00;
        read_bursts++;
        if (read_error_every > 0 && read_bursts % read_error_every == 0) begin
          burst.response = (read_bursts / read_error_every) % 2 == 1 ? 2'b10 : 2'b11;
          read_errors++;
        end
        if (axi_araddr[4:0] != 0) begin
          fail("AXI ARADDR", $sformatf("0x%010h not 32-byte aligned", axi_araddr));
        end
        if (axi_arlen > 2) begin
          fail("AXI ARLEN", $sformatf("ARLEN %0d at 0x%010h", axi_arlen, axi_araddr));
          burst.beats = 3;
        end
        if (axi_arid > 7) begin
          fail("AXI ARID", $sformatf("ARID %0d", axi_arid));
        end
        if ((axi_araddr & 40'hFFF) + 32 * burst.beats > 4096) begin
          fail("AXI 4 KB", $sformatf("read at 0x%010h for %0d beats crosses 4 KB", axi_araddr, burst.beats));
        end
        void'(check_read(axi_araddr & ~40'h1F, burst.beats, $sformatf("AXI ID %0d", axi_arid)));

        // Bursts of one ID come back in order
        if (read_queue[axi_arid].size() > 0 && burst.due < read_queue[axi_arid][$].due) begin
          burst.due = read_queue[axi_arid][$].due;
        end
        read_queue[axi_arid].push_back(burst);
        reads_outstanding++;
        if (read_queue[axi_arid].size() > 16) begin
          fail("AXI outstanding", $sformatf("%0d reads outstanding on ID %0d", read_queue[axi_arid].size(), axi_arid));
        end
        if (reads_outstanding > 128) begin
          fail("AXI outstanding", $sformatf("%0d reads outstanding in all", reads_outstanding));
        end
        if (reads_outstanding > reads_peak) begin
          reads_peak = reads_outstanding;
        end
      end
      axi_arready <= !stall_step(0) && $urandom_range(99) >= drop_percent;

      // ----------------------------------------------------------------------
      // Read data
      // ----------------------------------------------------------------------

      if (axi_rvalid && axi_rready) begin
        id = axi_rid;
        read_error_beats += axi_rresp != 2'b00;
        read_queue[id][0].sent++;
        if (read_queue[id][0].sent == read_queue[id][0].beats) begin
          void'(read_queue[id].pop_front());
          reads_outstanding--;
          current_id = -1;
        end
      end
      if (axi_rvalid && !axi_rready) begin
        rvalid_waits++;
      end

      if (!axi_rvalid || axi_rready) begin
        pick = -1;
        if (!stall_step(1)) begin
          if (!interleave && current_id >= 0) begin
            pick = current_id;
          end else begin
            count = 0;
            for (int i = 0; i < 16; i++) begin
              if (read_queue[i].size() > 0 && read_queue[i][0].due <= cycle) begin
                candidates[count] = i;
                count++;
              end
            end
            if (count > 0) begin
              pick = candidates[$urandom_range(count - 1)];
            end
          end
        end
        if (pick >= 0) begin
          burst       = read_queue[pick][0];
          current_id  = pick;
          axi_rvalid <= 1'b1;
          axi_rid    <= 4'(pick);
          axi_rdata  <= read_beat(burst.address + 32 * burst.sent);
          axi_rresp  <= burst.response;
          axi_rlast  <= burst.sent == burst.beats - 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast  <= 1'b0;
        end
      end

      // ----------------------------------------------------------------------
      // Write address and data
      // ----------------------------------------------------------------------

      if (aw_waiting && !(axi_awvalid && axi_awaddr == aw_address_held && axi_awid == aw_id_held
                          && axi_awlen == aw_length_held)) begin
        fail("AXI AW stable", $sformatf("AWVALID or payload changed before AWREADY: was 0x%010h ID %0d LEN %0d",
             aw_address_held, aw_id_held, aw_length_held));
      end
      aw_waiting      = axi_awvalid && !axi_awready;
      aw_address_held = axi_awaddr;
      aw_id_held      = axi_awid;
      aw_length_held  = axi_awlen;

      if (w_waiting && !(axi_wvalid && axi_wdata == w_data_held && axi_wstrb == w_strobe_held
                         && axi_wlast == w_last_held)) begin
        fail("AXI W stable", "WVALID or payload changed before WREADY");
      end
      w_waiting     = axi_wvalid && !axi_wready;
      w_data_held   = axi_wdata;
      w_strobe_held = axi_wstrb;
      w_last_held   = axi_wlast;

      if (axi_awvalid && axi_awready) begin
        request.address  = axi_awaddr;
        request.beats    = axi_awlen + 1;
        request.id       = axi_awid;
        request.response = 2'b00;
        write_bursts++;
        writes_outstanding++;
        if (write_error_every > 0 && write_bursts % write_error_every == 0) begin
          request.response = 2'b10;
          write_errors++;
        end
        if (axi_awaddr[3:0] != 0) begin
          fail("AXI AWADDR", $sformatf("0x%010h not 16-byte aligned", axi_awaddr));
        end
        if (axi_awlen > 1) begin
          fail("AXI AWLEN", $sformatf("AWLEN %0d at 0x%010h", axi_awlen, axi_awaddr));
          request.beats = 2;
        end
        if ((axi_awaddr & 40'hFFF) + 16 * request.beats > 4096) begin
          fail("AXI 4 KB", $sformatf("write at 0x%010h for %0d beats crosses 4 KB", axi_awaddr, request.beats));
        end
        write_queue.push_back(request);
      end

      if (second_beat_hold > 0) begin
        second_beat_hold--;
      end
      if (axi_wvalid && axi_wready) begin
        beat_queue.push_back('{axi_wdata, axi_wstrb, axi_wlast});
        if (arm_trigger && !axi_wlast && reads_outstanding > 0) begin
          arm_trigger      = 0;
          first_of_two     = cycle;
          second_beat_hold = hold_second_beat;
        end
      end
      commit_writes();

      axi_awready <= !stall_step(2) && $urandom_range(99) >= drop_percent;
      axi_wready  <= !stall_step(3) && second_beat_hold == 0 && $urandom_range(99) >= drop_percent;

      // ----------------------------------------------------------------------
      // Write response
      // ----------------------------------------------------------------------

      if (axi_bvalid && axi_bready) begin
        void'(response_queue.pop_front());
        writes_outstanding--;
      end
      if (!axi_bvalid || axi_bready) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle && !stall_step(4)) begin
          response   = response_queue[0];
          axi_bvalid <= 1'b1;
          axi_bid    <= 4'(response.id);
          axi_bresp  <= response.response;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  function automatic void check_drained(string label);
    int reads;

    reads = 0;
    for (int i = 0; i < 16; i++) begin
      reads += read_queue[i].size();
    end
    if (reads != 0 || write_queue.size() != 0 || beat_queue.size() != 0 || writes_outstanding != 0) begin
      fail("AXI drained", $sformatf("%s: frame done with %0d reads, %0d write bursts, %0d data beats and %0d responses outstanding",
           label, reads, write_queue.size(), beat_queue.size(), writes_outstanding));
    end
  endfunction

  function automatic int blocks_retired();
    int total;

    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += next_block[e];
    end
    return total;
  endfunction

  function automatic bit writes_idle();
    return write_queue.size() == 0 && beat_queue.size() == 0 && writes_outstanding == 0;
  endfunction

  initial begin
    clear_state();
    reads_peak   = 0;
    read_bursts  = 0;
    write_bursts = 0;
    read_errors      = 0;
    read_error_beats = 0;
    write_errors     = 0;
    first_of_two = 0;
    rvalid_waits = 0;
    reset_cycles = 0;
    retirement_restart();
    for (int i = 0; i < 5; i++) begin
      stall_left[i] = 0;
      stalled[i]    = 0;
    end
    axi_rdata = '0;
    axi_rid   = '0;
    axi_rresp = '0;
    axi_bid   = '0;
    axi_bresp = '0;
  end

endmodule
