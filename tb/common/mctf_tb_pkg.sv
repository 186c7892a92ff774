// ============================================================================
// mctf_tb_pkg.sv : case files, plane memory and result checks
// ============================================================================

package mctf_tb_pkg;

  // ==========================================================================
  // Planes
  // ==========================================================================

  localparam int PLANE_CUR    = 0;
  localparam int PLANE_REF    = 1;
  localparam int PLANE_REF_L0 = 2;
  localparam int PLANE_REF_L2 = 3;
  localparam int PLANE_OUT    = 4;
  localparam int PLANE_OUT_L0 = 5;
  localparam int PLANE_OUT_L2 = 6;
  localparam int PLANE_NONE   = 7;

  localparam int BUFFER_MAX   = 12;
  localparam int ENGINES      = 8;
  localparam int MESSAGE_MAX  = 40;

  typedef logic [15:0] sample_array_t[];

  // ==========================================================================
  // Case contents
  // ==========================================================================

  string        case_name;
  int           width;
  int           height;
  int           blocks_per_row;
  int           block_rows;
  int           lambda;
  int           bonus;
  int           no_ref;
  int           case_lanes;
  int           case_frames;
  logic [15:0]  noise_table [64];

  sample_array_t cur_frame1;
  sample_array_t cur_frame2;
  sample_array_t ref_full;
  sample_array_t ref_l0;
  sample_array_t ref_l2;
  sample_array_t out_frame1;
  sample_array_t out_frame1_l0;
  sample_array_t out_frame1_l2;
  sample_array_t out_frame2;
  sample_array_t out_frame2_l0;
  sample_array_t out_frame2_l2;
  sample_array_t vectors;

  // ==========================================================================
  // Memory of plane buffers
  // ==========================================================================

  longint       buffer_base    [BUFFER_MAX];
  int           buffer_scale   [BUFFER_MAX];
  int           buffer_first   [BUFFER_MAX];
  int           buffer_samples [BUFFER_MAX];
  int           buffer_role    [BUFFER_MAX];
  int           buffer_count;
  int           plane_buffer   [7];

  logic [15:0]  memory[];
  logic [15:0]  expected[];
  bit           expect_write[];
  byte unsigned write_count[];
  bit           check_data;

  // ==========================================================================
  // Errors and time
  // ==========================================================================

  longint       cycle;
  int           error_count;

  function automatic void fail(string check, string detail);
    error_count++;
    if (error_count <= MESSAGE_MAX) begin
      $display("BENCH ERROR cycle %0d time %0.3f ns: %s: %s", cycle, $realtime, check, detail);
    end
    if (error_count == MESSAGE_MAX) begin
      $display("BENCH ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void finish_report();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
  endfunction

  function automatic string plane_name(int plane);
    case (plane)
      PLANE_CUR:    return "CUR";
      PLANE_REF:    return "REF";
      PLANE_REF_L0: return "REF_L0";
      PLANE_REF_L2: return "REF_L2";
      PLANE_OUT:    return "OUT";
      PLANE_OUT_L0: return "OUT_L0";
      PLANE_OUT_L2: return "OUT_L2";
      default:      return "none";
    endcase
  endfunction

  // ==========================================================================
  // Geometry
  // ==========================================================================

  function automatic int plane_scale(int plane);
    case (plane)
      PLANE_REF_L0, PLANE_OUT_L0: return 1;
      PLANE_REF_L2, PLANE_OUT_L2: return 2;
      default:                    return 0;
    endcase
  endfunction

  // Scale 0 is a full plane, 1 the scale-0 green plane at half size, 2 the scale-2 plane at an eighth.
  function automatic int scale_samples(int scale);
    case (scale)
      1:       return width / 2;
      2:       return width / 8;
      default: return width;
    endcase
  endfunction

  function automatic int scale_lines(int scale);
    case (scale)
      1:       return height / 2;
      2:       return height / 8;
      default: return height;
    endcase
  endfunction

  function automatic int plane_samples(int plane);
    return scale_samples(plane_scale(plane));
  endfunction

  function automatic int plane_lines(int plane);
    return scale_lines(plane_scale(plane));
  endfunction

  function automatic int plane_stride(int plane);
    return 2 * plane_samples(plane);
  endfunction

  function automatic bit read_plane(int plane);
    return plane == PLANE_CUR || plane == PLANE_REF || plane == PLANE_REF_L0 || plane == PLANE_REF_L2;
  endfunction

  function automatic bit write_plane(int plane);
    return plane == PLANE_OUT || plane == PLANE_OUT_L0 || plane == PLANE_OUT_L2;
  endfunction

  // ==========================================================================
  // Case loader
  // ==========================================================================

  function automatic sample_array_t read_samples(string path, int count);
    sample_array_t data;
    int            file;
    int            items;
    int            index;
    logic [31:0]   word;

    data = new[count];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("case file", $sformatf("cannot open %s", path));
      return data;
    end
    index = 0;
    while (index < count) begin
      items = $fscanf(file, "%h", word);
      if (items != 1) begin
        break;
      end
      data[index] = word[15:0];
      index++;
    end
    $fclose(file);
    if (index != count) begin
      fail("case file", $sformatf("%s holds %0d samples, %0d expected", path, index, count));
    end
    return data;
  endfunction

  function automatic void load_case(string name);
    string       folder;
    int          file;
    int          items;
    logic [31:0] config_words [16];
    int          full;
    int          half;
    int          eighth;

    case_name = name;
    folder = {"tests/cases/", name, "/"};

    // Configuration
    file = $fopen({folder, "config.hex"}, "r");
    if (file == 0) begin
      fail("case file", $sformatf("cannot open %sconfig.hex", folder));
      return;
    end
    for (int i = 0; i < 16; i++) begin
      config_words[i] = 0;
      items = $fscanf(file, "%h", config_words[i]);
      if (items != 1) begin
        fail("case file", $sformatf("%sconfig.hex is short", folder));
        break;
      end
    end
    $fclose(file);

    blocks_per_row = config_words[0];
    block_rows     = config_words[1];
    lambda         = config_words[2];
    bonus          = config_words[3];
    no_ref         = config_words[4];
    case_lanes     = config_words[5];
    case_frames    = config_words[6];
    width          = 128 * blocks_per_row;
    height         = 16 * block_rows;
    if (blocks_per_row < 1 || blocks_per_row > 60 || block_rows < 1 || block_rows > 270) begin
      fail("case file", $sformatf("frame size %0d x %0d out of range", width, height));
    end


    // Planes
    full   = width * height;
    half   = full / 4;
    eighth = full / 64;
    begin
      sample_array_t noise;
      noise = read_samples({folder, "noise.hex"}, 64);
      for (int k = 0; k < 64; k++) begin
        noise_table[k] = noise[k];
      end
    end
    cur_frame1    = read_samples({folder, "cur.hex"}, full);
    ref_full      = read_samples({folder, "ref.hex"}, full);
    ref_l0        = read_samples({folder, "ref_l0.hex"}, half);
    ref_l2        = read_samples({folder, "ref_l2.hex"}, eighth);
    out_frame1    = read_samples({folder, "out.hex"}, full);
    out_frame1_l0 = read_samples({folder, "out_l0.hex"}, half);
    out_frame1_l2 = read_samples({folder, "out_l2.hex"}, eighth);
    vectors       = read_samples({folder, "vectors.hex"}, full / 256);
    if (case_frames == 2) begin
      cur_frame2    = read_samples({folder, "cur2.hex"}, full);
      out_frame2    = read_samples({folder, "out2.hex"}, full);
      out_frame2_l0 = read_samples({folder, "out2_l0.hex"}, half);
      out_frame2_l2 = read_samples({folder, "out2_l2.hex"}, eighth);
    end

    $display("BENCH case %s: %0d x %0d pixels, %0d blocks a stripe row, %0d block rows, %0d frames, made for %0d lanes",
             name, width, height, blocks_per_row, block_rows, case_frames, case_lanes);
  endfunction

  // ==========================================================================
  // Buffers
  // ==========================================================================

  function automatic void memory_clear();
    buffer_count = 0;
    memory       = new[0];
    expected     = new[0];
    expect_write = new[0];
    write_count  = new[0];
    check_data   = 1;
    for (int p = 0; p < 7; p++) begin
      plane_buffer[p] = -1;
    end
  endfunction

  // Space outside every buffer reads as 0x0FFF, so a stray read shows in the data too.
  function automatic int buffer_create(int scale, longint base, logic [15:0] fill);
    int index;
    int first;
    int samples;

    index   = buffer_count;
    first   = memory.size();
    samples = scale_samples(scale) * scale_lines(scale);
    buffer_count++;
    buffer_base[index]    = base;
    buffer_scale[index]   = scale;
    buffer_first[index]   = first;
    buffer_samples[index] = samples;
    buffer_role[index]    = PLANE_NONE;
    memory       = new[first + samples](memory);
    expected     = new[first + samples](expected);
    expect_write = new[first + samples](expect_write);
    write_count  = new[2 * (first + samples)](write_count);
    for (int i = first; i < first + samples; i++) begin
      memory[i]       = fill;
      expected[i]     = 16'h0000;
      expect_write[i] = 0;
    end
    for (int i = 2 * first; i < 2 * (first + samples); i++) begin
      write_count[i] = 0;
    end
    return index;
  endfunction

  function automatic void buffer_load(int index, sample_array_t data);
    for (int i = 0; i < buffer_samples[index]; i++) begin
      memory[buffer_first[index] + i] = data[i];
    end
  endfunction

  function automatic void roles_clear();
    for (int b = 0; b < buffer_count; b++) begin
      buffer_role[b] = PLANE_NONE;
    end
    for (int p = 0; p < 7; p++) begin
      plane_buffer[p] = -1;
    end
  endfunction

  function automatic void role_set(int plane, int index);
    buffer_role[index]  = plane;
    plane_buffer[plane] = index;
  endfunction

  function automatic longint plane_base(int plane);
    return buffer_base[plane_buffer[plane]];
  endfunction

  function automatic int buffer_find(longint address);
    for (int b = 0; b < buffer_count; b++) begin
      if (address >= buffer_base[b] && address < buffer_base[b] + 2 * buffer_samples[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Expected results of one frame
  // ==========================================================================

  // Marks the samples of a stripe (or of the whole plane for stripe < 0) as expected once.
  function automatic void expect_plane(int plane, sample_array_t data, int stripe);
    int index;
    int samples;
    int lines;
    int first;
    int low;
    int high;

    index   = plane_buffer[plane];
    samples = plane_samples(plane);
    lines   = plane_lines(plane);
    first   = buffer_first[index];
    low     = stripe < 0 ? 0 : stripe * samples / ENGINES;
    high    = stripe < 0 ? samples : (stripe + 1) * samples / ENGINES;
    for (int i = 0; i < samples * lines; i++) begin
      expected[first + i]         = data[i];
      expect_write[first + i]     = (i % samples) >= low && (i % samples) < high;
      write_count[2 * (first + i)]     = 0;
      write_count[2 * (first + i) + 1] = 0;
    end
  endfunction

  function automatic void expect_frame(int frame, int stripe);
    if (frame == 2) begin
      expect_plane(PLANE_OUT, out_frame2, stripe);
      expect_plane(PLANE_OUT_L0, out_frame2_l0, stripe);
      expect_plane(PLANE_OUT_L2, out_frame2_l2, stripe);
    end else begin
      expect_plane(PLANE_OUT, out_frame1, stripe);
      expect_plane(PLANE_OUT_L0, out_frame1_l0, stripe);
      expect_plane(PLANE_OUT_L2, out_frame1_l2, stripe);
    end
  endfunction

  // Every expected byte written exactly once, and nothing else.
  function automatic void check_frame_complete(string label);
    int missing;
    int extra;
    int plane;
    int samples;
    int offset;

    missing = 0;
    extra   = 0;
    for (int b = 0; b < buffer_count; b++) begin
      plane = buffer_role[b];
      if (!write_plane(plane)) begin
        continue;
      end
      samples = plane_samples(plane);
      for (int i = 0; i < buffer_samples[b]; i++) begin
        offset = buffer_first[b] + i;
        for (int k = 0; k < 2; k++) begin
          if (expect_write[offset] && write_count[2 * offset + k] != 1) begin
            missing++;
            if (missing <= 8) begin
              fail("write coverage", $sformatf("%s frame: %s line %0d sample %0d byte %0d written %0d times, expected once",
                   label, plane_name(plane), i / samples, i % samples, k, write_count[2 * offset + k]));
            end
          end
          if (!expect_write[offset] && write_count[2 * offset + k] != 0) begin
            extra++;
          end
        end
      end
    end
    if (missing > 8) begin
      fail("write coverage", $sformatf("%s frame: %0d bytes in all not written exactly once", label, missing));
    end
    if (missing == 0 && extra == 0) begin
      $display("BENCH %s frame: every output byte written exactly once", label);
    end
  endfunction

  // ==========================================================================
  // Reads and writes
  // ==========================================================================

  // A burst must lie in one read plane of this frame and inside one of its lines.
  function automatic bit check_read(longint address, int beats, string who);
    int     index;
    int     plane;
    longint offset;
    int     stride;

    index = buffer_find(address);
    if (index < 0 || buffer_find(address + 32 * beats - 1) != index) begin
      fail("read outside the planes", $sformatf("%s address 0x%010h, %0d beats", who, address, beats));
      return 0;
    end
    plane  = buffer_role[index];
    offset = address - buffer_base[index];
    stride = 2 * scale_samples(buffer_scale[index]);
    if (!read_plane(plane)) begin
      fail("read outside the planes", $sformatf("%s address 0x%010h lies in a buffer that is not a read plane of this frame (%s)",
           who, address, plane_name(plane)));
      return 0;
    end
    if (no_ref != 0 && plane != PLANE_CUR) begin
      fail("no_ref frame fetch", $sformatf("%s reads %s at 0x%010h in a no_ref frame", who, plane_name(plane), address));
    end
    if ((offset % stride) + 32 * beats > stride) begin
      fail("read past the end of a line", $sformatf("%s %s line %0d byte %0d, %0d beats, line is %0d bytes",
           who, plane_name(plane), offset / stride, offset % stride, beats, stride));
      return 0;
    end
    return 1;
  endfunction

  function automatic logic [255:0] read_beat(longint address);
    logic [255:0] data;
    int           index;
    longint       offset;

    for (int k = 0; k < 16; k++) begin
      index = buffer_find(address + 2 * k);
      if (index < 0) begin
        data[16 * k +: 16] = 16'h0FFF;
      end else begin
        offset = (address + 2 * k - buffer_base[index]) / 2;
        data[16 * k +: 16] = memory[buffer_first[index] + offset];
      end
    end
    return data;
  endfunction

  // Writes one 16-byte beat and checks every enabled byte against the expected plane.
  function automatic void write_beat(longint address, logic [127:0] data, logic [15:0] strobe, string who);
    int          index;
    int          plane;
    int          samples;
    longint      offset;
    longint      sample;
    int          half;
    logic [7:0]  want;
    logic [7:0]  got;
    logic [15:0] word;
    bit          reported;

    index = buffer_find(address);
    if (index < 0 || buffer_find(address + 15) != index || !write_plane(buffer_role[index])) begin
      fail("write outside the output planes", $sformatf("%s address 0x%010h strobe %04h", who, address, strobe));
      return;
    end
    plane    = buffer_role[index];
    samples  = plane_samples(plane);
    reported = 0;
    for (int k = 0; k < 16; k++) begin
      if (!strobe[k]) begin
        continue;
      end
      offset = address + k - buffer_base[index];
      sample = offset / 2;
      half   = offset % 2;
      got    = data[8 * k +: 8];
      word   = memory[buffer_first[index] + sample];
      word[8 * half +: 8] = got;
      memory[buffer_first[index] + sample] = word;
      write_count[2 * (buffer_first[index] + sample) + half]++;
      if (reported) begin
        continue;
      end
      if (!expect_write[buffer_first[index] + sample]) begin
        fail("write outside the expected region", $sformatf("%s %s line %0d sample %0d (address 0x%010h)",
             who, plane_name(plane), sample / samples, sample % samples, address + k));
        reported = 1;
      end else if (write_count[2 * (buffer_first[index] + sample) + half] > 1) begin
        fail("byte written twice", $sformatf("%s %s line %0d sample %0d byte %0d",
             who, plane_name(plane), sample / samples, sample % samples, half));
        reported = 1;
      end else if (check_data) begin
        want = expected[buffer_first[index] + sample][8 * half +: 8];
        if (want !== got) begin
          fail("write data", $sformatf("%s %s line %0d sample %0d: expected %04h, got byte %0d = %02h (beat %032h strobe %04h)",
               who, plane_name(plane), sample / samples, sample % samples,
               expected[buffer_first[index] + sample], half, got, data, strobe));
          reported = 1;
        end
      end
    end
  endfunction

  function automatic logic [15:0] plane_sample(int plane, int x, int y);
    return memory[buffer_first[plane_buffer[plane]] + y * plane_samples(plane) + x];
  endfunction

  // ==========================================================================
  // Filter arithmetic for results the case files do not hold
  // ==========================================================================

  function automatic int gain(int weight);
    case (weight)
      0:       return 256;
      1:       return 128;
      2:       return 85;
      3:       return 64;
      4:       return 51;
      5:       return 43;
      6:       return 37;
      7:       return 32;
      8:       return 28;
      9:       return 26;
      10:      return 23;
      11:      return 21;
      12:      return 20;
      13:      return 18;
      14:      return 17;
      default: return 16;
    endcase
  endfunction

  function automatic logic [15:0] blend_pixel(logic [15:0] current, logic [15:0] reference, logic [15:0] variance);
    int c;
    int r;
    int w;
    int d;
    int a;
    int effective;
    int filtered;
    int updated;

    c = int'(current[11:0]);
    r = int'(reference[11:0]);
    w = int'(reference[15:12]);
    d = c - r;
    a = d < 0 ? -d : d;
    effective = (longint'(a) * a > 4 * longint'(variance)) ? 0 : w;
    filtered  = r + ((d * gain(effective) + 128) >>> 8);
    updated   = effective + 1 > 15 ? 15 : effective + 1;
    return {updated[3:0], filtered[11:0]};
  endfunction

  function automatic int vector_x(int block);
    return int'($signed(vectors[block][15:8]));
  endfunction

  function automatic int vector_y(int block);
    return int'($signed(vectors[block][7:0]));
  endfunction

  // ==========================================================================
  // Block retirement rate
  // ==========================================================================

  longint retire_count [ENGINES];
  longint retire_first [ENGINES];
  longint retire_last  [ENGINES];
  int     retire_skip;

  function automatic void retire_clear(int skip);
    retire_skip = skip;
    for (int e = 0; e < ENGINES; e++) begin
      retire_count[e] = 0;
      retire_first[e] = 0;
      retire_last[e]  = 0;
    end
  endfunction

  // The first retirements fill the pipeline and are left out of the mean.
  function automatic void retire_note(int engine, longint when);
    if (retire_count[engine] == retire_skip) begin
      retire_first[engine] = when;
    end
    retire_last[engine] = when;
    retire_count[engine]++;
  endfunction

  function automatic real retire_mean();
    real total;
    int  engines;

    total   = 0.0;
    engines = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (retire_count[e] > retire_skip + 1) begin
        total += real'(retire_last[e] - retire_first[e]) / real'(retire_count[e] - retire_skip - 1);
        engines++;
      end
    end
    return engines == 0 ? 0.0 : total / engines;
  endfunction

endpackage
