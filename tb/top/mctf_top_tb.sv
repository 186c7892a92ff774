// ============================================================================
// mctf_top_tb.sv : self-checking bench of the whole filter
// ============================================================================

module mctf_top_tb;

  import mctf_tb_pkg::*;

  // ==========================================================================
  // Registers and instructions
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_FRAME_SIZE  = 12'h010;
  localparam logic [11:0] REG_PARAMS      = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_BASE        = 12'h020;
  localparam logic [11:0] REG_NOISE       = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h4D43_5446;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1A5C_7001;

  localparam logic [31:0] CTRL_START      = 32'h0000_0001;
  localparam logic [31:0] CTRL_NO_REF     = 32'h0000_0002;
  localparam logic [31:0] CTRL_DONE_EN    = 32'h0000_0100;
  localparam logic [31:0] CTRL_ABORT_EN   = 32'h0000_0200;
  localparam logic [31:0] CTRL_ERROR_EN   = 32'h0000_0400;

  localparam logic [31:0] STATUS_BUSY     = 32'h1;
  localparam logic [31:0] STATUS_SNAPSHOT = 32'h2;
  localparam logic [31:0] STATUS_CLK_RST  = 32'h4;
  localparam logic [31:0] STATUS_BIST     = 32'h8;

  localparam logic [31:0] IRQ_DONE        = 32'h1;
  localparam logic [31:0] IRQ_ABORT       = 32'h2;
  localparam logic [31:0] IRQ_READ_ERROR  = 32'h4;
  localparam logic [31:0] IRQ_WRITE_ERROR = 32'h8;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  // Inputs driven from a process change this long after the clock edge.
  localparam realtime SKEW = 0.05;

  real    period_ns;
  real    high_ns;
  string  test_name;
  string  tests [$];
  longint watchdog_cycles;
  logic   clk;
  logic   pclk;
  logic   jtag_tck;
  logic   rst_n;
  logic   presetn;
  logic   jtag_trst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The three clocks are unrelated, so pclk and TCK start at odd offsets.
  initial begin
    pclk = 1'b0;
    #0.731;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // A stopped TCK stays low
  bit tck_stopped;

  initial begin
    jtag_tck = 1'b0;
    #3.17;
    forever begin
      #10 jtag_tck = ~jtag_tck & !tck_stopped;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    if (!$value$plusargs("timeout_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 400000;
    end
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
        finish_report();
        $finish;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  mctf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  mctf_axi_slave u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  // ==========================================================================
  // Pin monitors
  // ==========================================================================

  bit checking;
  bit irq_forbidden;
  int preset_cycles;

  always @(posedge clk) begin
    if (checking && scan_out !== 18'd0) begin
      fail("scan_out", $sformatf("scan_out %05h with test_mode low", scan_out));
    end
  end

  // The functional constraints give scan_en a 10-cycle multicycle to the clk registers, which
  // holds only while scan_en stays still for 10 cycles after each change and after rst_n ends.
  logic scan_en_last;
  int   scan_en_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      scan_en_cycles = 0;
    end else begin
      if (scan_en !== scan_en_last) begin
        assert (scan_en_cycles >= 10)
        else fail("scan_en", $sformatf("changed to %b %0d clk cycles after its last change or the end of rst_n",
                  scan_en, scan_en_cycles));
        scan_en_cycles = 0;
      end
      if (scan_en_cycles < 10) begin
        scan_en_cycles++;
      end
    end
    scan_en_last = scan_en;
  end

  // The functional constraints drop setup from scan_in, which holds only while scan_en is 0 when
  // scan_in changes. scan_in steps through an 18-bit LFSR on every falling clk edge, so the netlist
  // runs also show that the deselected SI inputs never reach the design's state.
  logic [17:0] scan_in_last;

  always @(negedge clk) begin
    scan_in <= {scan_in[16:0], scan_in[17] ^ scan_in[10]};
  end

  always @(posedge clk) begin
    if (rst_n && scan_in !== scan_in_last) begin
      assert (scan_en === 1'b0)
      else fail("scan_in", $sformatf("scan_in changed with scan_en %b", scan_en));
    end
    scan_in_last = scan_in;
  end

  // No APB transfer completes while pclk is in reset, once the reset has reached the slave.
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_cycles++;
      if (preset_cycles > 2 && apb_pready) begin
        fail("APB reset", "PREADY high in reset");
      end
    end else begin
      preset_cycles = 0;
    end
    if (checking && irq_forbidden && irq) begin
      fail("irq", "interrupt raised with no frame in progress");
    end
  end

  // ==========================================================================
  // APB driver
  // ==========================================================================

  int  apb_wait;
  bit  apb_reads_may_wait;

  // Starts the setup phase in the current pclk cycle; the caller stands at a pclk edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    #(SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(SKEW) apb_penable = 1'b1;
    apb_wait     = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      apb_wait++;
      if (apb_wait == 4000) begin
        fail("APB", $sformatf("no PREADY for %s of 0x%03h after %0d cycles", write ? "write" : "read", address, apb_wait));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #(SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!write && apb_wait > 0 && !apb_reads_may_wait) begin
      fail("APB read wait", $sformatf("read of 0x%03h waited %0d cycles", address, apb_wait));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;

    @(posedge pclk);
    apb_transfer(1, address, data, ignored, error);
    if (error) begin
      fail("APB PSLVERR", $sformatf("write of %08h to 0x%03h answered with PSLVERR", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;

    @(posedge pclk);
    apb_transfer(0, address, 32'h0, data, error);
    if (error) begin
      fail("APB PSLVERR", $sformatf("read of 0x%03h answered with PSLVERR", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;

    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail(what, $sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // ==========================================================================
  // JTAG driver
  // ==========================================================================

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;

    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction);
    bit          tdo;
    logic [63:0] captured;

    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_shift(4, 64'(instruction), captured);
    if (captured[1:0] !== 2'b01) begin
      fail("TAP IR capture", $sformatf("IR captured %04b, the two low bits must be 01", captured[3:0]));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;

    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] data;

    tap_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail("TAP IDCODE", $sformatf("%s: IDCODE %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [63:0] data;

    tap_ir(instruction);
    tap_dr(9, 64'h0B5, data);
    if (data[8:0] !== {8'hB5, 1'b0}) begin
      fail("TAP BYPASS", $sformatf("IR %04b: shifted 0B5, got %03h, expected %03h", instruction, data[8:0], {8'hB5, 1'b0}));
    end
  endtask

  task automatic tap_bist_start();
    logic [63:0] data;

    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h1, data);
  endtask

  task automatic tap_bist_status(output logic [1:0] status);
    logic [63:0] data;

    tap_ir(IR_MBIST_STATUS);
    tap_dr(2, 64'h0, data);
    status = data[1:0];
  endtask

  // ==========================================================================
  // Memory and frames
  // ==========================================================================

  int          buffer_cur1;
  int          buffer_cur2;
  int          buffer_a [3];
  int          buffer_b [3];
  logic [31:0] enables;
  int          frames_counted;

  // Bases above 4 GB, 4 KB aligned and not on any larger power of two.
  function automatic longint base_of(int index);
    return 40'h9A_0000_0000 + 40'h0_0100_0000 * index + 40'h0_0000_5000 * index;
  endfunction

  function automatic void memory_build();
    memory_clear();
    buffer_cur1 = buffer_create(0, base_of(0), 16'h0FFF);
    buffer_cur2 = buffer_create(0, base_of(1), 16'h0FFF);
    for (int scale = 0; scale < 3; scale++) begin
      buffer_a[scale] = buffer_create(scale, base_of(2 + scale), 16'h0FFF);
      buffer_b[scale] = buffer_create(scale, base_of(5 + scale), 16'hDEAD);
    end
    buffer_load(buffer_cur1, cur_frame1);
    if (case_frames == 2) begin
      buffer_load(buffer_cur2, cur_frame2);
    end
    buffer_load(buffer_a[0], ref_full);
    buffer_load(buffer_a[1], ref_l0);
    buffer_load(buffer_a[2], ref_l2);
  endfunction

  // Frame 2 reads what frame 1 wrote and writes over frame 1's reference.
  function automatic void frame_roles(int frame);
    roles_clear();
    if (frame == 2) begin
      role_set(PLANE_CUR, buffer_cur2);
      for (int scale = 0; scale < 3; scale++) begin
        role_set(PLANE_REF + scale, buffer_b[scale]);
        role_set(PLANE_OUT + scale, buffer_a[scale]);
      end
    end else begin
      role_set(PLANE_CUR, buffer_cur1);
      for (int scale = 0; scale < 3; scale++) begin
        role_set(PLANE_REF + scale, buffer_a[scale]);
        role_set(PLANE_OUT + scale, buffer_b[scale]);
      end
    end
    expect_frame(frame, -1);
    u_memory.retirement_restart();
  endfunction

  task automatic program_registers(input bit new_table);
    apb_write(REG_FRAME_SIZE, (32'(block_rows) << 16) | 32'(blocks_per_row));
    apb_write(REG_PARAMS, (32'(bonus) << 16) | 32'(lambda));
    for (int p = 0; p < 7; p++) begin
      apb_write(REG_BASE + 12'(4 * p), 32'(plane_base(p) >> 12));
    end
    for (int k = 0; k < 64; k++) begin
      apb_write(REG_NOISE + 12'(4 * k), new_table ? 32'(noise_table[k]) : 32'h0);
    end
    apb_write(REG_CTRL, enables | (no_ref != 0 ? CTRL_NO_REF : 32'h0));
  endtask

  task automatic start_frame();
    apb_write(REG_CTRL, enables | (no_ref != 0 ? CTRL_NO_REF : 32'h0) | CTRL_START);
  endtask

  // Polls IRQ_STATUS, because an abort or error bit may hold irq high already.
  task automatic wait_status(input logic [31:0] mask, input longint limit, input string label, output logic [31:0] status);
    longint start;

    start = cycle;
    status = 0;
    while ((status & mask) == 0) begin
      repeat (40) @(posedge pclk);
      apb_read(REG_IRQ_STATUS, status);
      if (cycle - start > limit) begin
        fail("frame time", $sformatf("%s: IRQ_STATUS %08h after %0d cycles", label, status, cycle - start));
        break;
      end
    end
  endtask

  task automatic check_irq_pin(input logic [31:0] status, input string label);
    logic [3:0] mask;

    mask = {enables[10], enables[10], enables[9], enables[8]};
    repeat (3) @(posedge pclk);
    if (irq !== |(status[3:0] & mask)) begin
      fail("irq", $sformatf("%s: irq %b with IRQ_STATUS %08h and enables %03h", label, irq, status, enables));
    end
  endtask

  task automatic clear_status(input logic [31:0] bits);
    logic [31:0] status;

    apb_write(REG_IRQ_STATUS, bits);
    apb_read(REG_IRQ_STATUS, status);
    if ((status & bits) != 0) begin
      fail("IRQ_STATUS", $sformatf("bits %08h still set after W1C, reads %08h", bits, status));
    end
    check_irq_pin(status, "after clear");
  endtask

  // The frame must end with its done bit and the other bits asked for, then every output checked.
  task automatic finish_frame(input string label, input logic [31:0] also, input longint limit);
    logic [31:0] status;
    logic [31:0] data;

    wait_status(IRQ_DONE, limit, label, status);
    if (status != (IRQ_DONE | also)) begin
      fail("IRQ_STATUS", $sformatf("%s: IRQ_STATUS %08h at frame done, expected %08h", label, status, IRQ_DONE | also));
    end
    check_irq_pin(status, label);
    u_memory.check_drained(label);
    check_frame_complete(label);
    frames_counted++;
    apb_expect(REG_FRAME_COUNT, 32'(frames_counted), 32'hFFFF_FFFF, "FRAME_COUNT");
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_SNAPSHOT, "STATUS after done");
    apb_expect(REG_CTRL, 32'h0, CTRL_START, "CTRL.START after done");
    clear_status(status);
    $display("BENCH %s frame done at cycle %0d: %0d read bursts, %0d write bursts in all, peak %0d reads outstanding, %0d cycles of RVALID without RREADY",
             label, cycle, u_memory.read_bursts, u_memory.write_bursts, u_memory.reads_peak, u_memory.rvalid_waits);
  endtask

  task automatic run_frame(input int frame, input string label);
    frame_roles(frame);
    program_registers(1);
    start_frame();
    wait_taken(label);
    finish_frame(label, 0, frame_limit());
  endtask

  // START reads 1 until the frame is taken, and BUSY is set from then on.
  task automatic wait_taken(input string label);
    logic [31:0] data;
    int          polls;

    data  = CTRL_START;
    polls = 0;
    while ((data & CTRL_START) != 0 && polls < 200) begin
      apb_read(REG_CTRL, data);
      polls++;
    end
    if ((data & CTRL_START) != 0) begin
      fail("CTRL.START", $sformatf("%s: START still set after %0d reads", label, polls));
    end
    apb_read(REG_STATUS, data);
    if ((data & STATUS_BUSY) == 0) begin
      fail("STATUS.BUSY", $sformatf("%s: STATUS %08h after the frame was taken", label, data));
    end
  endtask

  function automatic longint frame_limit();
    return 40000 * longint'(blocks_per_row * block_rows) + 40000;
  endfunction

  task automatic wait_writes(input longint target, input string label);
    longint start;

    start = cycle;
    while (u_memory.write_bursts < target) begin
      @(posedge clk);
      if (cycle - start > frame_limit()) begin
        fail("frame time", $sformatf("%s: %0d write bursts, waiting for %0d", label, u_memory.write_bursts, target));
        break;
      end
    end
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    memory_build();
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic register_test();
    logic [31:0] data;
    bit          error;

    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS idle");
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    apb_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");

    // Reserved bits read 0
    apb_write(REG_FRAME_SIZE, 32'hFFFF_FFFF);
    apb_expect(REG_FRAME_SIZE, 32'h01FF_003F, 32'hFFFF_FFFF, "FRAME_SIZE fields");
    apb_write(REG_PARAMS, 32'hFFFF_FFFF);
    apb_expect(REG_PARAMS, 32'hFFFF_000F, 32'hFFFF_FFFF, "PARAMS fields");
    apb_write(REG_BASE + 12'h18, 32'hFFFF_FFFF);
    apb_expect(REG_BASE + 12'h18, 32'h0FFF_FFFF, 32'hFFFF_FFFF, "BASE_OUT_L2 fields");
    apb_write(REG_NOISE + 12'hFC, 32'hFFFF_FFFF);
    apb_expect(REG_NOISE + 12'hFC, 32'h0000_FFFF, 32'hFFFF_FFFF, "NOISE[63] fields");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0000_0702, 32'hFFFF_FFFF, "CTRL fields");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'hF);

    // Unlisted addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;

      address = i == 0 ? 12'h01C : i == 1 ? 12'h03C : i == 2 ? 12'h200 : 12'hFFC;
      @(posedge pclk);
      apb_transfer(0, address, 32'h0, data, error);
      if (data !== 32'h0 || error !== 1'b1) begin
        fail("APB unlisted address", $sformatf("read of 0x%03h gave %08h with PSLVERR %b, expected 0 with PSLVERR 1",
             address, data, error));
      end
      @(posedge pclk);
      apb_transfer(1, address, 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1) begin
        fail("APB unlisted address", $sformatf("write to 0x%03h answered without PSLVERR", address));
      end
    end
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after register test");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_rst_n(input int length);
    #0.3;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // Release at a pclk edge and start a transfer in that same cycle.
  task automatic pulse_presetn_then_read(input int length, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          error;

    #1.1;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(SKEW) presetn = 1'b1;
    apb_reads_may_wait = 1;
    apb_transfer(0, address, 32'h0, data, error);
    apb_reads_may_wait = 0;
    if (data !== value || error) begin
      fail("APB after reset", $sformatf("first read after presetn of 0x%03h gave %08h (PSLVERR %b), expected %08h",
           address, data, error, value));
    end
    frames_counted = 0;
  endtask

  task automatic pulse_trst(input int length_ns);
    #7.3;
    jtag_trst_n = 1'b0;
    #(length_ns);
    jtag_trst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    setup_case("workload");
    u_memory.track_retirement = 1;
    retire_clear(blocks_per_row * block_rows / 4);
    run_frame(1, "workload");
    $display("FIGURE block_cycles %0d", int'(retire_mean()));
    $display("FIGURE read_outstanding_peak %0d", u_memory.reads_peak);
  endtask

  task automatic test_single(input string name);
    setup_case(name);
    run_frame(1, name);
  endtask

  task automatic test_two_frames();
    setup_case("two_frames");
    if (case_frames != 2) begin
      fail("case file", "two_frames case holds one frame");
    end
    run_frame(1, "two_frames frame 1");
    run_frame(2, "two_frames frame 2");
  endtask

  // rst_n falls one cycle after the first beat of a two-beat write with reads outstanding.
  task automatic test_rst_clk();
    logic [31:0] status;
    longint      start;

    setup_case("pan");
    u_memory.read_latency = 300;
    frame_roles(1);
    program_registers(1);
    start_frame();

    wait_writes(u_memory.write_bursts + 16 * ENGINES, "rst_clk");
    u_memory.hold_second_beat = 6;
    u_memory.arm_trigger      = 1;
    start = cycle;
    while (u_memory.first_of_two == 0 && cycle - start < 200000) begin
      @(posedge clk);
    end
    if (u_memory.first_of_two == 0) begin
      fail("rst_clk test", "no first beat of a two-beat write with reads outstanding");
    end
    @(posedge clk);
    $display("BENCH rst_n asserted at cycle %0d, %0d reads outstanding", cycle, u_memory.reads_outstanding);
    fork
      pulse_rst_n(300);
      begin
        repeat (20) @(posedge pclk);
        apb_expect(REG_STATUS, STATUS_CLK_RST, STATUS_CLK_RST, "STATUS.CLK_RESET in rst_n");
      end
    join

    // START written in the first pclk cycle after rst_n ends stays pending until the clk side is out of reset
    frame_roles(1);
    @(posedge pclk);
    begin
      logic [31:0] ignored;
      bit          error;

      apb_transfer(1, REG_CTRL, enables | CTRL_START, ignored, error);
    end
    wait_status(IRQ_ABORT, 20000, "abort", status);
    if ((status & IRQ_DONE) != 0) begin
      fail("FRAME_ABORT", $sformatf("IRQ_STATUS %08h: aborted frame reported as done", status));
    end
    check_irq_pin(status, "abort");
    clear_status(IRQ_ABORT);
    finish_frame("after rst_n", 0, frame_limit());
  endtask

  task automatic test_rst_apb();
    logic [31:0] data;
    longint      reads_before;
    longint      start;

    setup_case("still");

    // presetn in mid-frame: the frame goes on and its done is reported
    frame_roles(1);
    program_registers(1);
    start_frame();
    wait_writes(u_memory.write_bursts + 4, "rst_apb");
    pulse_presetn_then_read(10, REG_ID, ID_VALUE);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn");
    apb_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after presetn");
    apb_write(REG_CTRL, enables);
    finish_frame("presetn in mid-frame", 0, frame_limit());

    // presetn while the snapshot is read: a frame starts whole or not at all
    frame_roles(1);
    program_registers(1);
    reads_before = u_memory.read_bursts;
    start_frame();
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, data);
      if ((data & STATUS_SNAPSHOT) != 0) begin
        break;
      end
    end
    $display("BENCH presetn after START, STATUS %08h", data);
    pulse_presetn_then_read(6, REG_IRQ_STATUS, 32'h0);
    apb_write(REG_CTRL, enables);
    repeat (600) @(posedge pclk);
    if (u_memory.read_bursts != reads_before) begin
      $display("BENCH the frame started before presetn reached the snapshot");
      finish_frame("snapshot kept", 0, frame_limit());
    end else begin
      $display("BENCH the snapshot was discarded");
      apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_SNAPSHOT, "STATUS after a discarded snapshot");
      if (!u_memory.writes_idle()) begin
        fail("snapshot", "writes outstanding with no frame started");
      end
      frame_roles(1);
      program_registers(1);
      start_frame();
      finish_frame("after a discarded snapshot", 0, frame_limit());
    end

    // presetn across the frame's end: the done event is absorbed
    frame_roles(1);
    program_registers(1);
    start = u_memory.write_bursts;
    start_frame();
    wait_writes(start + 26 * ENGINES * blocks_per_row * block_rows - 2, "rst_apb");
    #1.1;
    presetn = 1'b0;
    repeat (400) @(posedge pclk);
    if (!u_memory.writes_idle()) begin
      fail("rst_apb test", "frame not finished during the long presetn");
    end
    @(posedge pclk);
    #(SKEW) presetn = 1'b1;
    apb_reads_may_wait = 1;
    begin
      bit error;

      apb_transfer(0, REG_IRQ_STATUS, 32'h0, data, error);
    end
    apb_reads_may_wait = 0;
    if (data !== 32'h0) begin
      fail("frame done in presetn", $sformatf("IRQ_STATUS %08h after a frame ended in presetn", data));
    end
    apb_write(REG_CTRL, enables);
    repeat (200) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a frame ended in presetn");
    if (irq) begin
      fail("irq", "raised by a frame that ended in presetn");
    end
    check_frame_complete("ended in presetn");
    frames_counted = 0;
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY, "STATUS.BUSY after a frame ended in presetn");

    // One more frame counts as the first after presetn
    run_frame(1, "after presetn");

    restart_after_presetn();
  endtask

  // A START written at once after presetn reaches clk while the discarded
  // snapshot is still being read. Its frame must take the whole reset table,
  // not the entries that the discarded snapshot sent before presetn.
  task automatic restart_after_presetn();
    localparam logic [15:0] CURRENT   = 16'h0030;
    localparam logic [15:0] REFERENCE = 16'h4038;
    localparam logic [15:0] VARIANCE  = 16'h0100;
    int            reference_buffer;
    int            current_buffer;
    int            output_buffer [3];
    logic [15:0]   filtered;
    sample_array_t plane;
    logic [31:0]   ignored;
    bit            error;

    // Uniform planes, so the output does not depend on the vectors
    memory_clear();
    reference_buffer = buffer_create(0, 40'h0, REFERENCE);
    current_buffer   = buffer_create(0, base_of(0), CURRENT);
    for (int scale = 0; scale < 3; scale++) begin
      output_buffer[scale] = buffer_create(scale, base_of(5 + scale), 16'hDEAD);
    end
    roles_clear();
    role_set(PLANE_REF_L0, reference_buffer);
    role_set(PLANE_REF_L2, reference_buffer);
    role_set(PLANE_REF, reference_buffer);
    role_set(PLANE_CUR, current_buffer);
    for (int scale = 0; scale < 3; scale++) begin
      role_set(PLANE_OUT + scale, output_buffer[scale]);
    end
    filtered = blend_pixel(CURRENT, REFERENCE, 16'h0000);
    for (int scale = 0; scale < 3; scale++) begin
      plane = new[scale_samples(scale) * scale_lines(scale)];
      foreach (plane[i]) begin
        plane[i] = scale == 0 ? filtered : {4'd0, filtered[11:0]};
      end
      expect_plane(PLANE_OUT + scale, plane, -1);
    end
    u_memory.retirement_restart();

    // Discarded frame, with a table under which its pixels would blend
    apb_write(REG_FRAME_SIZE, (32'(block_rows) << 16) | 32'(blocks_per_row));
    for (int p = 0; p < 7; p++) begin
      apb_write(REG_BASE + 12'(4 * p), 32'(plane_base(p) >> 12));
    end
    for (int k = 0; k < 64; k++) begin
      apb_write(REG_NOISE + 12'(4 * k), 32'(VARIANCE));
    end
    apb_write(REG_CTRL, enables | CTRL_START);

    // presetn covers the second pclk edge after START, once the first table
    // entries have been read
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    @(posedge pclk);
    #(SKEW) presetn = 1'b1;
    frames_counted = 0;

    // Six writes back to back, the least that a frame with a reference needs
    // after presetn. The reference planes stay at base 0.
    apb_transfer(1, REG_FRAME_SIZE, (32'(block_rows) << 16) | 32'(blocks_per_row), ignored, error);
    apb_transfer(1, REG_BASE + 12'(4 * PLANE_CUR), 32'(plane_base(PLANE_CUR) >> 12), ignored, error);
    for (int scale = 0; scale < 3; scale++) begin
      apb_transfer(1, REG_BASE + 12'(4 * (PLANE_OUT + scale)), 32'(plane_base(PLANE_OUT + scale) >> 12), ignored, error);
    end
    apb_transfer(1, REG_CTRL, enables | CTRL_START, ignored, error);
    wait_taken("restart after presetn");
    finish_frame("restart after presetn", 0, frame_limit());
  endtask

  // Shifts broken by Pause-IR and Pause-DR, and updates straight from Capture through Pause
  task automatic tap_paused_shifts();
    logic [63:0] data;
    logic [3:0]  captured;
    bit          tdo;

    // IDCODE in two halves
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, tdo);
      data[i] = tdo;
      if (i == 15) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail("TAP Pause-DR", $sformatf("IDCODE %08h across a pause, expected %08h", data[31:0], IDCODE_VALUE));
    end

    // BYPASS loaded in two halves
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_BYPASS[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured[1:0] !== 2'b01) begin
      fail("TAP Pause-IR", $sformatf("IR captured %04b across a pause, the two low bits must be 01", captured));
    end
    tap_dr(9, 64'h0B5, data);
    if (data[8:0] !== {8'hB5, 1'b0}) begin
      fail("TAP Pause-IR", $sformatf("BYPASS loaded across a pause: shifted 0B5, got %03h", data[8:0]));
    end

    // Capture-DR to Update-DR with no shift leaves BYPASS selected
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_dr(9, 64'h14A, data);
    if (data[8:0] !== {8'h4A, 1'b0}) begin
      fail("TAP Capture-DR", $sformatf("after an empty DR scan: shifted 14A, got %03h, BYPASS expected", data[8:0]));
    end

    // Capture-IR to Update-IR with no shift loads the captured 0001, which is IDCODE
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_check_idcode("after an empty IR scan");
  endtask

  task automatic test_rst_jtag();
    logic [63:0] data;
    bit          tdo;

    setup_case("pan");
    frame_roles(1);
    program_registers(1);
    start_frame();
    fork
      begin
        tap_reset();
        tap_check_idcode("after Test-Logic-Reset");
        tap_check_bypass(IR_BYPASS);
        tap_check_bypass(4'b0101);

        // TRST in the middle of an instruction shift
        tap_step(1, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 1, tdo);
        tap_step(0, 0, tdo);
        pulse_trst(30);

        // Two clocks with TMS high keep Test-Logic-Reset whether or not TRST is released synchronously
        tap_step(1, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_check_idcode("first access after TRST");
        tap_bist_status(data[1:0]);
        if (data[1:0] !== 2'b00) begin
          fail("TAP MBIST_STATUS", $sformatf("{fail, done} %02b with no BIST run", data[1:0]));
        end
        tap_ir(IR_IDCODE);
        tap_check_idcode("IDCODE instruction");
        tap_paused_shifts();
      end
      finish_frame("TRST in mid-frame", 0, frame_limit());
    join
    apb_expect(REG_STATUS, 32'h0, STATUS_BIST, "STATUS.BIST_BUSY");
  endtask

  // After frames 1 and 3 each reset is pulsed alone and must raise nothing.
  task automatic quiet_resets(input string after);
    logic [31:0] count;

    enables = CTRL_DONE_EN | CTRL_ABORT_EN | CTRL_ERROR_EN;
    apb_read(REG_FRAME_COUNT, count);
    irq_forbidden = 1;

    pulse_presetn_then_read(8, REG_IRQ_STATUS, 32'h0);
    apb_write(REG_CTRL, enables);
    repeat (200) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after presetn, ", after});
    apb_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, {"FRAME_COUNT after presetn, ", after});

    pulse_rst_n(50);
    repeat (200) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after rst_n, ", after});
    apb_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, {"FRAME_COUNT after rst_n, ", after});
    apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {"STATUS after rst_n, ", after});

    pulse_trst(45);
    repeat (200) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after TRST, ", after});
    irq_forbidden = 0;
  endtask

  // A 2 ns rst_n is shorter than two clk periods. The synchronizer catches it asynchronously,
  // and the cleared done toggle must be absorbed like that of a long pulse.
  task automatic short_rst_n(input string after);
    logic [31:0] data;
    bit          reset_seen;

    irq_forbidden = 1;
    reset_seen    = 0;
    fork
      begin
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        #2.0;
        rst_n = 1'b1;
      end
      for (int i = 0; i < 8 && !reset_seen; i++) begin
        apb_read(REG_STATUS, data);
        reset_seen = (data & STATUS_CLK_RST) != 0;
      end
    join
    if (!reset_seen) begin
      fail("STATUS.CLK_RESET", {"never set by a 2 ns rst_n, ", after});
    end
    repeat (200) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after a 2 ns rst_n, ", after});
    apb_expect(REG_FRAME_COUNT, 32'(frames_counted), 32'hFFFF_FFFF, {"FRAME_COUNT after a 2 ns rst_n, ", after});
    apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {"STATUS after a 2 ns rst_n, ", after});
    irq_forbidden = 0;
  endtask

  task automatic frame_exactly_once(input string label);
    frame_roles(1);
    program_registers(1);
    start_frame();
    finish_frame(label, 0, frame_limit());
    repeat (400) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"no second done, ", label});
    apb_expect(REG_FRAME_COUNT, 32'(frames_counted), 32'hFFFF_FFFF, {"FRAME_COUNT, ", label});
  endtask

  task automatic test_dr8();
    setup_case("noref");
    frame_exactly_once("frame 1");
    quiet_resets("frame 1");
    frame_exactly_once("frame 2");
    short_rst_n("frame 2");
    frame_exactly_once("frame 3");
    quiet_resets("frame 3");
    frame_exactly_once("frame 4");
  endtask

  task automatic wait_clk_reset(input string label);
    logic [31:0] data;
    int          polls;

    data  = STATUS_CLK_RST;
    polls = 0;
    while ((data & STATUS_CLK_RST) != 0 && polls < 100) begin
      apb_read(REG_STATUS, data);
      polls++;
    end
    if ((data & STATUS_CLK_RST) != 0) begin
      fail("STATUS.CLK_RESET", $sformatf("%s: still set after %0d reads", label, polls));
    end
  endtask

  // rst_n falls this long after the pclk edge of the read that first shows SNAPSHOT, and stays
  // low for the given clk cycles. The acknowledge may or may not have set BUSY by then.
  task automatic ack_reset_case(input int index, input realtime delay, input int hold, inout int pending);
    string       label;
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] count;
    longint      reads_before;
    bit          error;
    bit          released;
    bit          mismatch;
    int          polls;

    label = $sformatf("ack_reset case %0d (rst_n %0.2f ns after SNAPSHOT, %0d cycles)", index, delay, hold);
    frame_roles(1);
    apb_read(REG_FRAME_COUNT, count);
    start_frame();

    // STATUS back to back until SNAPSHOT
    data  = 32'h0;
    polls = 0;
    @(posedge pclk);
    while ((data & STATUS_SNAPSHOT) == 0 && polls < 50) begin
      apb_transfer(0, REG_STATUS, 32'h0, data, error);
      polls++;
    end
    if ((data & STATUS_SNAPSHOT) == 0) begin
      fail("STATUS.SNAPSHOT", {label, ": never set after START"});
    end

    released = 0;
    mismatch = 0;
    fork
      begin
        #(delay - SKEW);
        rst_n = 1'b0;
        repeat (hold) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (12) @(posedge pclk);
        released = 1;
      end

      // STATUS before CTRL, so that a frame taken between the two reads cannot explain BUSY with START
      while (!released) begin
        apb_transfer(0, REG_STATUS, 32'h0, data, error);
        apb_transfer(0, REG_CTRL, 32'h0, control, error);
        if ((data & STATUS_BUSY) != 0 && (control & CTRL_START) != 0 && !mismatch) begin
          fail("STATUS.BUSY", {label, ": BUSY read 1 and then START read 1 with no frame taken"});
          mismatch = 1;
        end
      end
    join
    apb_read(REG_CTRL, control);
    apb_read(REG_IRQ_STATUS, status);
    $display("BENCH %s: CTRL %08h, IRQ_STATUS %08h", label, control, status);
    wait_clk_reset(label);

    if ((control & CTRL_START) != 0) begin
      // Abandoned before the acknowledge: no abort, and the frame runs once from a new snapshot
      pending++;
      if ((status & IRQ_ABORT) != 0) begin
        fail("FRAME_ABORT", $sformatf("%s: IRQ_STATUS %08h with START still 1, so a frame not yet taken was aborted",
             label, status));
      end
      wait_taken(label);
      finish_frame(label, status & IRQ_ABORT, frame_limit());
    end else begin
      // Taken before rst_n: aborted, and never run again
      if (status != IRQ_ABORT) begin
        fail("FRAME_ABORT", $sformatf("%s: IRQ_STATUS %08h with START cleared, expected FRAME_ABORT alone", label, status));
      end
      check_irq_pin(status, label);
      clear_status(status);
      reads_before = u_memory.read_bursts;
      mismatch     = 0;
      for (int i = 0; i < 100 && !mismatch; i++) begin
        apb_read(REG_STATUS, data);
        if ((data & (STATUS_BUSY | STATUS_SNAPSHOT)) != 0) begin
          fail("STATUS", $sformatf("%s: STATUS %08h after the abort, the frame started again", label, data));
          mismatch = 1;
        end
      end
      if (u_memory.read_bursts != reads_before) begin
        fail("AXI reads", $sformatf("%s: %0d read bursts after the abort", label, u_memory.read_bursts - reads_before));
      end
      apb_expect(REG_FRAME_COUNT, count, 32'hFFFF_FFFF, {"FRAME_COUNT, ", label});
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after the abort, ", label});
    end
  endtask

  task automatic test_ack_reset();
    int holds [8] = '{1, 30, 3, 12, 2, 20, 6, 9};
    int pending;

    setup_case("noref");
    enables = CTRL_DONE_EN | CTRL_ABORT_EN;
    frame_roles(1);
    program_registers(1);
    pending = 0;
    for (int i = 0; i < 8; i++) begin
      ack_reset_case(i, 75.0 + 1.25 * i, holds[i], pending);
    end
    $display("BENCH ack_reset: START left pending in %0d of 8 cases, a taken frame aborted in %0d", pending, 8 - pending);
  endtask

  // The first frame starts from a zero table. The odd entries are written
  // before START and the even ones right after it, so the first of those
  // meets the snapshot, and both kinds stand in every part of the table. The
  // second frame must then take every entry new, the first ones too, which a
  // snapshot that skips its first steps would leave old.
  function automatic bit before_start(int k);
    return k % 2 == 1;
  endfunction

  task automatic test_snapshot();
    logic [31:0] ignored;
    bit          error;
    int          held;
    int          longest;
    int          status [64];
    int          decided_new;
    int          decided_old;

    setup_case("pan");
    frame_roles(1);
    program_registers(0);
    for (int k = 0; k < 64; k++) begin
      if (before_start(k)) begin
        apb_write(REG_NOISE + 12'(4 * k), 32'(noise_table[k]));
      end
    end
    check_data = 0;
    start_frame();
    held    = 0;
    longest = 0;
    for (int k = 0; k < 64; k++) begin
      if (before_start(k)) begin
        continue;
      end
      @(posedge pclk);
      apb_transfer(1, REG_NOISE + 12'(4 * k), 32'(noise_table[k]), ignored, error);
      held    += apb_wait > 0;
      longest  = apb_wait > longest ? apb_wait : longest;
      if (error) begin
        fail("APB PSLVERR", $sformatf("NOISE[%0d] write answered with PSLVERR", k));
      end
      if (k % 8 == 0) begin
        @(posedge pclk);
        apb_transfer(1, REG_PARAMS, (32'(bonus) << 16) | 32'(lambda), ignored, error);
        held    += apb_wait > 0;
        longest  = apb_wait > longest ? apb_wait : longest;
      end
    end
    $display("BENCH %0d writes held across the snapshot, longest %0d cycles", held, longest);
    if (held == 0) begin
      fail("snapshot hold", "no write was held with PREADY low while the snapshot was read");
    end
    if (longest > 40) begin
      fail("snapshot hold", $sformatf("PREADY held low %0d cycles, more than 40", longest));
    end
    finish_frame("mixed table", 0, frame_limit());

    // Entries written before START are new, the rest old
    table_status(status);
    decided_new = 0;
    decided_old = 0;
    for (int k = 0; k < 64; k++) begin
      decided_new += status[k] == 2;
      decided_old += status[k] == 1;
      if (before_start(k) && status[k] == 1) begin
        fail("snapshot table", $sformatf("entry %0d, written before START, took the old value", k));
      end
      if (!before_start(k) && status[k] == 2) begin
        fail("snapshot table", $sformatf("entry %0d, written after START, took effect in the same frame", k));
      end
    end
    $display("BENCH %0d entries shown new and %0d shown old by the output", decided_new, decided_old);
    if (decided_new == 0 || decided_old == 0) begin
      fail("snapshot table", "the case leaves the old and the new table indistinguishable");
    end

    // Writes held past the snapshot take effect at the next frame start
    check_data = 1;
    frame_roles(1);
    start_frame();
    finish_frame("new table", 0, frame_limit());

    // Every entry reads back alone, as written and then inverted, so each bit is seen at 1
    for (int k = 0; k < 64; k++) begin
      apb_expect(REG_NOISE + 12'(4 * k), 32'(noise_table[k]), 32'hFFFF_FFFF, $sformatf("NOISE[%0d] read back", k));
    end
    for (int k = 0; k < 64; k++) begin
      apb_write(REG_NOISE + 12'(4 * k), {16'd0, ~noise_table[k]});
    end
    for (int k = 0; k < 64; k++) begin
      apb_expect(REG_NOISE + 12'(4 * k), {16'd0, ~noise_table[k]}, 32'hFFFF_FFFF, $sformatf("NOISE[%0d] read back inverted", k));
    end
  endtask

  // Status per entry: 0 either table, 1 old only, 2 new only, 3 neither.
  task automatic table_status(output int status [64]);
    bit          old_fits [64];
    bit          new_fits [64];
    int          blocks_across;
    int          block;
    int          k;
    logic [15:0] current;
    logic [15:0] reference;
    logic [15:0] got;
    logic [15:0] sum;
    int          mismatches;

    for (k = 0; k < 64; k++) begin
      old_fits[k] = 1;
      new_fits[k] = 1;
    end
    blocks_across = width / 16;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        block     = (y / 16) * blocks_across + x / 16;
        current   = cur_frame1[y * width + x];
        if (y + 2 * vector_y(block) < 0 || y + 2 * vector_y(block) >= height
            || x + 2 * vector_x(block) < 0 || x + 2 * vector_x(block) >= width) begin
          fail("case file", $sformatf("vector of block %0d points outside the frame", block));
          continue;
        end
        reference = ref_full[(y + 2 * vector_y(block)) * width + x + 2 * vector_x(block)];
        got       = plane_sample(PLANE_OUT, x, y);
        k         = current[11:6];
        old_fits[k] &= got == blend_pixel(current, reference, 16'h0000);
        new_fits[k] &= got == blend_pixel(current, reference, noise_table[k]);
      end
    end
    for (k = 0; k < 64; k++) begin
      status[k] = old_fits[k] && new_fits[k] ? 0 : old_fits[k] ? 1 : new_fits[k] ? 2 : 3;
      if (status[k] == 3) begin
        fail("snapshot table", $sformatf("pixels of intensity band %0d match neither the old nor the new noise entry", k));
      end
    end

    // Level-0 and level-2 planes follow the written output
    mismatches = 0;
    for (int y = 0; y < height / 2; y++) begin
      for (int x = 0; x < width / 2; x++) begin
        sum = (16'(plane_sample(PLANE_OUT, 2 * x, 2 * y) & 16'h0FFF)
               + 16'(plane_sample(PLANE_OUT, 2 * x + 1, 2 * y + 1) & 16'h0FFF) + 1) >> 1;
        if (plane_sample(PLANE_OUT_L0, x, y) !== sum) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail("OUT_L0", $sformatf("level-0 sample %0d line %0d is %04h, the written output gives %04h",
                 x, y, plane_sample(PLANE_OUT_L0, x, y), sum));
          end
        end
      end
    end
    for (int y = 0; y < height / 8; y++) begin
      for (int x = 0; x < width / 8; x++) begin
        int level1 [4];

        for (int j = 0; j < 4; j++) begin
          int x1;
          int y1;

          x1 = 2 * x + j % 2;
          y1 = 2 * y + j / 2;
          level1[j] = (int'(plane_sample(PLANE_OUT_L0, 2 * x1, 2 * y1)) + int'(plane_sample(PLANE_OUT_L0, 2 * x1 + 1, 2 * y1))
                       + int'(plane_sample(PLANE_OUT_L0, 2 * x1, 2 * y1 + 1)) + int'(plane_sample(PLANE_OUT_L0, 2 * x1 + 1, 2 * y1 + 1)) + 2) >> 2;
        end
        sum = 16'((level1[0] + level1[1] + level1[2] + level1[3] + 2) >> 2);
        if (plane_sample(PLANE_OUT_L2, x, y) !== sum) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail("OUT_L2", $sformatf("level-2 sample %0d line %0d is %04h, the written level 0 gives %04h",
                 x, y, plane_sample(PLANE_OUT_L2, x, y), sum));
          end
        end
      end
    end
  endtask

  // Error bits raise irq only once their enable is set, and never end the frame.
  task automatic test_axi_errors();
    logic [31:0] status;
    longint      start;

    setup_case("pan");
    u_memory.read_error_every  = 37;
    u_memory.write_error_every = 50;
    u_memory.long_stalls       = 1;
    u_memory.interleave        = 1;
    u_memory.read_jitter       = 200;
    u_memory.drop_percent      = 10;
    enables = CTRL_DONE_EN | CTRL_ABORT_EN;
    frame_roles(1);
    program_registers(1);
    start_frame();

    start = cycle;
    while (u_memory.read_error_beats == 0 && cycle - start < frame_limit()) begin
      @(posedge clk);
    end
    repeat (40) @(posedge pclk);
    apb_read(REG_IRQ_STATUS, status);
    if ((status & IRQ_READ_ERROR) == 0 || (status & IRQ_DONE) != 0) begin
      fail("READ_ERROR", $sformatf("IRQ_STATUS %08h after the first read error in mid-frame", status));
    end
    check_irq_pin(status, "error not enabled");
    enables = CTRL_DONE_EN | CTRL_ABORT_EN | CTRL_ERROR_EN;
    apb_write(REG_CTRL, enables);
    check_irq_pin(status, "error enabled");

    finish_frame("AXI errors", IRQ_READ_ERROR | IRQ_WRITE_ERROR, 3 * frame_limit());
    $display("BENCH %0d read bursts and %0d write bursts answered with an error", u_memory.read_errors, u_memory.write_errors);
  endtask

  task automatic wait_bist(input string label);
    logic [1:0]  status;
    logic [31:0] data;
    int          polls;

    polls = 0;
    status = 2'b00;
    while (status[0] !== 1'b1 && polls < 400) begin
      tap_bist_status(status);
      polls++;
    end
    if (status !== 2'b01) begin
      fail("BIST", $sformatf("%s: MBIST_STATUS {fail, done} %02b after %0d polls", label, status, polls));
    end else begin
      $display("BENCH %s: BIST done without fail at cycle %0d", label, cycle);
    end
    repeat (10) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h0, STATUS_BIST, "STATUS.BIST_BUSY after BIST");
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [1:0]  status;
    bit          busy_seen;
    longint      reads_before;
    longint      reads_now;
    int          polls;

    setup_case("still");
    tap_reset();

    // Idle request, with BIST_BUSY seen while it runs
    tap_bist_start();
    busy_seen = 0;
    for (int i = 0; i < 20 && !busy_seen; i++) begin
      apb_read(REG_STATUS, data);
      busy_seen = (data & STATUS_BIST) != 0;
    end
    if (!busy_seen) begin
      fail("STATUS.BIST_BUSY", "never set during BIST");
    end
    wait_bist("idle request");

    // START while BIST runs waits for it: no read while BIST_BUSY is seen
    frame_roles(1);
    program_registers(1);
    tap_bist_start();
    reads_before = u_memory.read_bursts;
    start_frame();
    data  = STATUS_BIST;
    polls = 0;
    while ((data & STATUS_BIST) != 0 && polls < 2000) begin
      reads_now = u_memory.read_bursts;
      apb_read(REG_STATUS, data);
      if ((data & STATUS_BIST) != 0 && reads_now != reads_before) begin
        fail("BIST interlock", "frame reads issued while BIST runs");
      end
      polls++;
    end
    finish_frame("started during BIST", 0, frame_limit());
    wait_bist("request before START");

    // Request in mid-frame waits for the frame, so the last result stays until it ends
    setup_case("pan");
    frame_roles(1);
    program_registers(1);
    start_frame();
    while (u_memory.blocks_retired() < ENGINES) begin
      @(posedge clk);
    end
    tap_bist_start();
    polls = 0;
    while (u_memory.blocks_retired() < ENGINES * (blocks_per_row * block_rows - 1)) begin
      tap_bist_status(status);
      polls++;
      if (status !== 2'b01 && u_memory.blocks_retired() < ENGINES * (blocks_per_row * block_rows - 1)) begin
        fail("BIST interlock", $sformatf("MBIST_STATUS {fail, done} %02b in mid-frame: BIST started before the frame ended", status));
        break;
      end
    end
    $display("BENCH MBIST_STATUS polled %0d times in mid-frame", polls);
    finish_frame("BIST request in mid-frame", 0, frame_limit());
    busy_seen = 0;
    for (int i = 0; i < 40 && !busy_seen; i++) begin
      apb_read(REG_STATUS, data);
      busy_seen = (data & STATUS_BIST) != 0;
    end
    if (!busy_seen) begin
      fail("STATUS.BIST_BUSY", "BIST requested in mid-frame did not run after the frame");
    end
    wait_bist("request in mid-frame");
    setup_case("still");
    run_frame(1, "after BIST");
  endtask

  // Counts the rises of STATUS.BIST_BUSY over the reads, and the clk cycles it read 1
  task automatic count_bist_runs(input int reads, output int runs, output longint busy_cycles, output bit busy);
    logic [31:0] data;
    longint      rise;

    runs        = 0;
    busy_cycles = 0;
    busy        = 0;
    rise        = cycle;
    for (int i = 0; i < reads; i++) begin
      apb_read(REG_STATUS, data);
      if ((data & STATUS_BIST) != 0 && !busy) begin
        runs++;
        rise = cycle;
      end
      if ((data & STATUS_BIST) == 0 && busy) begin
        busy_cycles += cycle - rise;
      end
      busy = (data & STATUS_BIST) != 0;
    end
  endtask

  // With TCK stopped the request level stays high after its run, because the echo never
  // returns to the TAP. No rst_n may take that level for a new request.
  task automatic test_bist_reset();
    int         runs;
    longint     busy_cycles;
    bit         busy;
    logic [1:0] status;

    tap_reset();
    tap_bist_start();
    tck_stopped = 1;
    count_bist_runs(300, runs, busy_cycles, busy);
    $display("BENCH bist_reset: %0d run for one request, BIST_BUSY read 1 for %0d clk cycles", runs, busy_cycles);
    if (runs != 1 || busy) begin
      fail("BIST request", $sformatf("one request gave %0d runs, BIST_BUSY %b at the end", runs, busy));
    end
    if (busy_cycles < 2000 || busy_cycles > 3200) begin
      fail("BIST run length", $sformatf("BIST_BUSY read 1 for %0d clk cycles, expected about 2,560", busy_cycles));
    end

    for (int pulse = 1; pulse <= 3; pulse++) begin
      pulse_rst_n(20);
      count_bist_runs(250, runs, busy_cycles, busy);
      if (runs != 0) begin
        fail("BIST after rst_n", $sformatf("rst_n pulse %0d with TCK stopped started %0d BIST runs", pulse, runs));
      end
    end

    // TCK again: the TAP lowers the level, which starts nothing
    tck_stopped = 0;
    tap_bist_status(status);
    if (status !== 2'b00) begin
      fail("MBIST_STATUS", $sformatf("{fail, done} %02b after rst_n with no run since", status));
    end
    count_bist_runs(20, runs, busy_cycles, busy);
    if (runs != 0) begin
      fail("BIST request", "the request level falling started a run");
    end
  endtask

  // TRST falls after the falling edge of TCK in Update-DR and before the rising edge that leaves
  // it. The request rose on that falling edge and has reached clk, so its run must follow.
  task automatic test_update_dr();
    bit         tdo;
    int         runs;
    longint     busy_cycles;
    bit         busy;
    logic [1:0] status;
    realtime    delay;

    for (int i = 0; i < 2; i++) begin
      delay = 16.0 + 2.0 * i;
      tap_reset();
      tap_ir(IR_MBIST_START);

      // A 1 shifted, then Pause-DR and Exit2-DR to Update-DR
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 1, tdo);
      repeat (3) tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);

      #(delay);
      jtag_trst_n = 1'b0;
      #30;
      jtag_trst_n = 1'b1;
      count_bist_runs(300, runs, busy_cycles, busy);
      tap_reset();
      tap_bist_status(status);
      $display("BENCH update_dr: TRST %0.0f ns after the edge into Update-DR, %0d runs, MBIST_STATUS {fail, done} %02b",
               delay, runs, status);
      if (runs != 1 || busy || status !== 2'b01) begin
        fail("BIST request", $sformatf("TRST %0.0f ns after the edge into Update-DR gave %0d runs and MBIST_STATUS {fail, done} %02b",
             delay, runs, status));
      end

      // rst_n clears the result, so the next case shows its own run
      pulse_rst_n(20);
      wait_clk_reset("update_dr");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    cycle              = 0;
    error_count        = 0;
    checking           = 0;
    irq_forbidden      = 0;
    preset_cycles      = 0;
    apb_wait           = 0;
    apb_reads_may_wait = 0;
    frames_counted     = 0;
    rst_n              = 1'b0;
    presetn            = 1'b0;
    jtag_trst_n        = 1'b0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = '0;
    apb_pwdata         = '0;
    jtag_tms           = 1'b1;
    jtag_tdi           = 1'b0;
    tck_stopped        = 1'b0;
    scan_en            = 1'b0;
    scan_en_last       = 1'b0;
    scan_in            = 18'h2d5a5;
    scan_in_last       = 18'h2d5a5;
    scan_en_cycles     = 0;
    enables            = CTRL_DONE_EN | CTRL_ABORT_EN | CTRL_ERROR_EN;
    retire_clear(1);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    begin
      int latency;

      if ($value$plusargs("latency=%d", latency)) begin
        u_memory.read_latency = latency;
      end
    end
    $display("BENCH test %s, clk period %0.3f ns, read latency %0d cycles", test_name, period_ns, u_memory.read_latency);

    // Resets, each released in its own domain
    repeat (40) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (2) @(posedge jtag_tck);
    #3;
    jtag_trst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #(SKEW) presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1;
    register_test();

    // A run may list several tests, separated by commas, because the bench has at most twelve runs
    begin
      int first;

      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end

    foreach (tests[i]) begin
      run_test(tests[i]);
    end

    repeat (10) @(posedge pclk);
    finish_report();
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload":   test_workload();
      "pan": begin
        test_single("pan");
        test_single("ties");
      end
      "edges": begin
        test_single("edges");
        test_single("neighbours");
      end
      "noref":      test_single("noref");
      "two_frames": test_two_frames();
      "rst_clk":    test_rst_clk();
      "rst_apb":    test_rst_apb();
      "rst_jtag":   test_rst_jtag();
      "dr8":        test_dr8();
      "snapshot":   test_snapshot();
      "axi_errors": test_axi_errors();
      "bist":       test_bist();
      "ack_reset":  test_ack_reset();
      "bist_reset": test_bist_reset();
      "update_dr":  test_update_dr();
      default:      fail("test", $sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
