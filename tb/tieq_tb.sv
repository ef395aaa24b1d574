// ============================================================================
// tieq_tb.sv  Self-checking top-level testbench of tieq
// ============================================================================
`timescale 1ns/1ps

module tieq_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  HISTORY    = 1024;
  localparam int  MAX_LINES  = 8192;
  localparam int  MAX_PAIRS  = 4096;
  localparam int  STREAM_GAP = 4;
  localparam int  LATENCY    = 16;
  localparam int  NTAPS      = 2;
  localparam int  NEVER      = 32'h3fff_ffff;
  localparam int  ACCESS_MAX = 16;
  localparam real HOST_NS    = 1.0;
  localparam int  MAX_SETS   = 256;
  localparam int  BARRED     = MAX_SETS - 1;
  localparam int  BLOCK      = 64;

  // Register map
  localparam logic [15:0] STATUS     = 16'h0000;
  localparam logic [15:0] CTRL       = 16'h0010;
  localparam logic [15:0] COMMAND    = 16'h0011;
  localparam logic [15:0] STEP       = 16'h0012;
  localparam logic [15:0] PASS       = 16'h0013;
  localparam logic [15:0] INNER      = 16'h0100;
  localparam logic [15:0] INNER_FRAC = 16'h0120;
  localparam logic [15:0] FIR        = 16'h0140;
  localparam logic [15:0] FIR_FRAC   = 16'h0150;
  localparam logic [15:0] RESIDUAL   = 16'h1000;
  localparam logic [15:0] INNER_SET  = 16'h2000;
  localparam logic [15:0] FIR_SET    = 16'h3000;

  localparam logic [31:0] CMD_LOAD    = 32'h0000_0001;
  localparam logic [31:0] CMD_RESTORE = 32'h0000_0002;
  localparam logic [31:0] STEP_RESET  = 32'h0000_1010;
  localparam logic [15:0] FIR_UNITY   = 16'h4000;
  localparam int          COLLECTING  = 24;
  localparam int          STEPPING    = 25;

  // A pass that restarts begins no earlier than the command, waits for its
  // second block boundary, collects 256 blocks and makes 256 steps of one
  // clk_div4 cycle each before its load
  localparam int RESTART_EDGES = BLOCK + 256 * BLOCK + 256 * 4;

  // Restarting commands come this far into a collection, so that a pass
  // that went on instead would complete well before RESTART_EDGES
  localparam int RESTART_DELAY = 100 * BLOCK;

  // Output expectations
  localparam int EXPECT_NONE    = 0;
  localparam int EXPECT_DEFAULT = 1;
  localparam int EXPECT_CASE    = 2;

  // Input sources
  localparam int SOURCE_ZERO     = 0;
  localparam int SOURCE_STREAM   = 1;
  localparam int SOURCE_PERIODIC = 2;

  // adc_frame patterns inside a reset
  localparam int FRAMES_PERIODIC = 0;
  localparam int FRAMES_HIGH     = 1;
  localparam int FRAMES_EVERY3   = 2;
  localparam int FRAMES_NONE     = 3;

  // Access outcomes
  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_TIMEOUT = 1;
  localparam int ACCESS_CUT     = 2;
  localparam int ACCESS_STUCK   = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk_dsp = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic  [79:0] adc_data = '0;
  logic         adc_frame = 1'b0;
  wire  [191:0] acq_data;
  wire          acq_valid;
  wire          acq_frame;
  wire          acq_phase;
  logic         clk_reg = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic  [15:0] reg_addr = '0;
  logic  [31:0] reg_wdata = '0;
  wire          reg_ack;
  wire   [31:0] reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic   [8:0] scan_in = '0;
  wire    [8:0] scan_out;

  tieq dut (
    .clk_dsp   (clk_dsp),
    .dsp_rst_n (dsp_rst_n),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .acq_data  (acq_data),
    .acq_valid (acq_valid),
    .acq_frame (acq_frame),
    .acq_phase (acq_phase),
    .clk_reg   (clk_reg),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic port_checks_armed = 1'b0;
  int   port_violations;

  tieq_port_checks port_checks (
    .clk_reg    (clk_reg),
    .armed      (port_checks_armed),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .violations (port_violations)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================
  string       test_name = "workload";
  int          error_count = 0;
  string       first_error = "";
  int unsigned random_state = 32'h2545_f491;

  function automatic void fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Counts an error without printing it, after its kind has printed enough
  function automatic void fail_quietly(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int round_up4(input int n);
    return (n + 3) / 4 * 4;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Monitors sample at each falling edge, which in a zero-delay simulation
  // shows the values that the next rising edge captures, and converter
  // inputs change there too. dsp_edge is advanced at the falling edge to the
  // rising edge that follows, and edge_time holds the time of each.
  real     dsp_period_ns = 1.0;
  real     reg_period_ns = 10.0;
  real     reg_offset_ns = 3.3;
  int      dsp_edge = 0;
  int      reg_edge = 0;
  realtime edge_time [HISTORY];

  task automatic run_dsp_clock();
    forever begin
      dsp_edge = dsp_edge + 1;
      edge_time[dsp_edge % HISTORY] = $realtime + dsp_period_ns / 2.0;
      clk_dsp = 1'b0;
      #(dsp_period_ns / 2.0);
      clk_dsp = 1'b1;
      #(dsp_period_ns / 2.0);
    end
  endtask

  task automatic run_reg_clock();
    #(reg_offset_ns);
    forever begin
      reg_edge = reg_edge + 1;
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
    end
  endtask

  // Index of the next rising edge of clk_dsp
  function automatic int next_edge();
    return clk_dsp ? dsp_edge + 1 : dsp_edge;
  endfunction

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_until_edge(input int edge_index);
    while (dsp_edge < edge_index)
      @(posedge clk_dsp);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // Moves to a point inside the clk_dsp cycle, given as a fraction of it
  task automatic dsp_phase(input real fraction);
    @(posedge clk_dsp);
    #(dsp_period_ns * fraction);
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  string       case_name = "";
  int          stim_lines = 0;
  logic [83:0] stim_word [MAX_LINES];
  logic [95:0] expect_word [MAX_LINES];
  int          setup_lines = 0;
  logic [15:0] setup_addr [MAX_PAIRS];
  logic [31:0] setup_data [MAX_PAIRS];
  int          readback_lines = 0;
  logic [15:0] readback_addr [MAX_PAIRS];
  logic [31:0] readback_data [MAX_PAIRS];
  logic [95:0] file_word [MAX_LINES];
  int          file_lines = 0;

  // Coefficient sets known to the bench
  logic [31:0] case_inner [32];
  logic [15:0] case_fir [4][NTAPS];
  logic [31:0] shadow_inner [32];

  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Reads a file of fixed-width hex lines into file_word; comments start
  // with // or #. file_lines is -1 when the file is missing.
  task automatic read_hex(input string path, input int digits, input bit required);
    int    fd;
    int    count;
    int    stop;
    string text;
    file_lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_lines = -1;
      if (required)
        fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      count = 0;
      stop = text.len();
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#" || (text[i] == "/" && i + 1 < text.len() && text[i + 1] == "/")) begin
          stop = i;
          break;
        end
        if (is_hex(text[i]))
          count++;
        else if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") begin
          fail($sformatf("%s: unparsed line '%s'", path, text));
          count = -1;
          break;
        end
      end
      if (count == 0)
        continue;
      if (count != digits) begin
        if (count > 0)
          fail($sformatf("%s: line %0d has %0d hex digits, %0d expected", path, file_lines + 1, count, digits));
        continue;
      end
      if (file_lines >= MAX_LINES) begin
        fail($sformatf("%s: more than %0d lines", path, MAX_LINES));
        break;
      end
      void'($sscanf(text.substr(0, stop - 1), "%h", file_word[file_lines]));
      file_lines++;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};

    // Stimulus, one period for periodic cases
    read_hex({folder, "stimulus.hex"}, 21, 1'b1);
    stim_lines = file_lines > 0 ? file_lines : 0;
    for (int i = 0; i < stim_lines; i++) begin
      stim_word[i] = file_word[i][83:0];
      if (file_word[i][83:80] != {3'b000, i % 4 == 0})
        fail($sformatf("%s stimulus line %0d: adc_frame %0h where frames start every fourth line",
                       name, i, file_word[i][83:80]));
    end
    if (stim_lines == 0 || stim_lines % 4 != 0)
      fail($sformatf("%s stimulus holds %0d lines, a nonzero multiple of 4 expected", name, stim_lines));

    // Expected output samples
    read_hex({folder, "expected.hex"}, 24, 1'b1);
    if (file_lines != stim_lines)
      fail($sformatf("%s expected.hex holds %0d lines against %0d of stimulus", name, file_lines, stim_lines));
    for (int i = 0; i < stim_lines; i++)
      expect_word[i] = file_word[i];

    // Register writes
    read_hex({folder, "setup.hex"}, 12, 1'b1);
    setup_lines = file_lines > 0 ? file_lines : 0;
    for (int i = 0; i < setup_lines; i++) begin
      setup_addr[i] = file_word[i][47:32];
      setup_data[i] = file_word[i][31:0];
    end

    // Coefficients of the case, defaults where setup writes none
    for (int p = 0; p < 32; p++)
      case_inner[p] = '0;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++)
        case_fir[r][i] = i == 1 ? FIR_UNITY : 16'h0000;
    for (int i = 0; i < setup_lines; i++) begin
      if (setup_addr[i] >= INNER && setup_addr[i] < INNER + 32)
        case_inner[5'(setup_addr[i] - INNER)] = setup_data[i];
      if (setup_addr[i] >= FIR && setup_addr[i] < FIR + 16 && int'(setup_addr[i][1:0]) < NTAPS)
        case_fir[setup_addr[i][3:2]][setup_addr[i][1:0]] = setup_data[i][15:0];
    end
    note($sformatf("case %s: %0d input cycles, %0d register writes", name, stim_lines, setup_lines));
  endtask

  // Reads {addr, data} pairs; returns 0 when the file is missing
  task automatic load_readback(input string path, output bit found);
    read_hex(path, 12, 1'b0);
    found = file_lines >= 0;
    readback_lines = found ? file_lines : 0;
    for (int i = 0; i < readback_lines; i++) begin
      readback_addr[i] = file_word[i][47:32];
      readback_data[i] = file_word[i][31:0];
    end
  endtask

  // ==========================================================================
  // Converter input
  // ==========================================================================
  int          source = SOURCE_ZERO;
  int          stream_start = NEVER;
  int          stream_passes = 1;
  int          frame_from = NEVER;
  int          frame_off_from = NEVER;
  int          frame_off_to = NEVER;
  int          extra_frame_at = NEVER;
  int          frame_pattern = FRAMES_PERIODIC;
  int          pattern_from = NEVER;
  int          pattern_to = NEVER;

  logic [79:0] hist_data [HISTORY];
  int          hist_line [HISTORY];
  int          hist_cycle [HISTORY];
  bit          hist_periodic [HISTORY];

  function automatic bit frame_at(input int n);
    if (n == extra_frame_at)
      return 1'b1;
    if (n >= pattern_from && n < pattern_to) begin
      case (frame_pattern)
        FRAMES_HIGH:   return 1'b1;
        FRAMES_EVERY3: return (n - pattern_from) % 3 == 0;
        FRAMES_NONE:   return 1'b0;
        default: ;
      endcase
    end
    if (n < frame_from || n % 4 != 0)
      return 1'b0;
    return !(n >= frame_off_from && n < frame_off_to);
  endfunction

  function automatic int next_frame(input int from);
    int n;
    if (frame_from == NEVER)
      return NEVER;
    n = from > frame_from ? from : frame_from;
    for (int i = 0; i < 4096; i++)
      if (frame_at(n + i) && n + i != extra_frame_at)
        return n + i;
    return NEVER;
  endfunction

  function automatic int line_at(input int n);
    int offset;
    if (stim_lines == 0)
      return -1;
    case (source)
      SOURCE_PERIODIC: return n % stim_lines;
      SOURCE_STREAM: begin
        if (n < stream_start)
          return -1;
        offset = n - stream_start;
        if (stream_passes > 0 && offset >= stream_passes * (stim_lines + STREAM_GAP))
          return -1;
        offset = offset % (stim_lines + STREAM_GAP);
        return offset < stim_lines ? offset : -1;
      end
      default: return -1;
    endcase
  endfunction

  function automatic void drive_cycle(input int n);
    int slot;
    int line;
    slot = n % HISTORY;
    line = line_at(n);
    adc_data = line >= 0 ? stim_word[line][79:0] : 80'd0;
    adc_frame = frame_at(n);
    hist_data[slot] = adc_data;
    hist_line[slot] = line;
    hist_cycle[slot] = n;
    hist_periodic[slot] = source == SOURCE_PERIODIC;
  endfunction

  // Streams start on a frame boundary and repeat with a gap of zeros, so
  // every line sees the neighbours that the reference computation assumed.
  task automatic start_stream(input int passes);
    source = SOURCE_STREAM;
    stream_passes = passes;
    stream_start = round_up4(next_edge() + 8);
  endtask

  // ==========================================================================
  // Output expectation
  // ==========================================================================
  int expect_mode = EXPECT_NONE;
  int expect_from = 0;
  int expect_until = NEVER;
  bit switching = 1'b0;
  bit switch_armed = 1'b0;
  int switch_target = EXPECT_NONE;
  int switch_mode = EXPECT_NONE;
  int switch_lo = 0;
  int switch_hi = NEVER;
  int switch_at = -1;
  int switches_done = 0;
  int frame_pending = -1;
  bit frame_old_bad = 1'b0;
  bit frame_new_bad = 1'b0;

  function automatic logic [2:0] bit_reverse3(input int j);
    logic [2:0] value;
    value = j[2:0];
    return {value[0], value[1], value[2]};
  endfunction

  // Lines of a stream hold the samples that its expected file was computed
  // with only where both neighbouring cycles came from the same stream.
  function automatic bit neighbours_match(input int c);
    int line;
    int previous;
    int next;
    if (hist_cycle[(c - 1) % HISTORY] != c - 1 || hist_cycle[(c + 1) % HISTORY] != c + 1)
      return 1'b0;
    line = hist_line[c % HISTORY];
    previous = hist_line[(c - 1) % HISTORY];
    next = hist_line[(c + 1) % HISTORY];
    if (hist_periodic[c % HISTORY])
      return hist_periodic[(c - 1) % HISTORY] && hist_periodic[(c + 1) % HISTORY]
             && previous == (line + stim_lines - 1) % stim_lines && next == (line + 1) % stim_lines;
    return previous == (line == 0 ? -1 : line - 1) && next == (line == stim_lines - 1 ? -1 : line + 1);
  endfunction

  // Expected samples of input cycle c; returns 0 where the bench has none
  function automatic bit expect_half(input int c, input int mode, output logic [95:0] value);
    int slot;
    int line;
    logic [9:0] sample;
    value = '0;
    slot = c % HISTORY;
    if (c < 1 || hist_cycle[slot] != c)
      return 1'b0;
    case (mode)
      EXPECT_DEFAULT: begin
        for (int j = 0; j < 8; j++) begin
          sample = hist_data[slot][10 * bit_reverse3(j) +: 10];
          value[12 * j +: 12] = {sample, 2'b00};
        end
        return 1'b1;
      end
      EXPECT_CASE: begin
        line = hist_line[slot];
        if (line < 0 || !neighbours_match(c))
          return 1'b0;
        value = expect_word[line];
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Coefficient sets followed through the port
  // ==========================================================================
  // The collide run computes outputs from the arithmetic of the specification
  // for any set, so that it can tell which set every frame used. Set 0 is the
  // live set when tracking starts, and each later set is the shadow bank after
  // one more write. A frame may move only to a later set, and only at a load.
  logic [31:0] set_inner [MAX_SETS][32];
  logic [15:0] set_fir [MAX_SETS][4][NTAPS];
  int          set_request [MAX_SETS];
  int          set_done [MAX_SETS];
  int          set_count = 0;
  int          set_live = 0;
  int          set_switches = 0;
  int          set_switch_edge = -1;
  bit          barred_set = 1'b0;
  string       barred_what = "";
  bit          tracking = 1'b0;
  int          frames_tracked = 0;
  int          frame_errors = 0;
  int          frame_start = -1;
  logic [11:0] frame_got [32];
  logic [11:0] frame_before [32];
  int          frame_before_start = -1;
  int          frame_before_set = -1;

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int input_sample(input int t);
    logic [9:0] code;
    code = hist_data[(t / 8) % HISTORY][10 * bit_reverse3(t % 8) +: 10];
    return int'($signed(code));
  endfunction

  function automatic int fir_sample(input int set, input int t);
    int sum;
    sum = 0;
    for (int i = 0; i < NTAPS; i++)
      sum += int'($signed(set_fir[set][t % 4][i])) * input_sample(t - 1 + i);
    return saturate((sum + 2048) >>> 12, 13);
  endfunction

  function automatic logic [11:0] inner_output(input int set, input int t, input int v, input int v_earlier,
                                               input int v_later);
    logic [31:0] word;
    int          sum;
    word = set_inner[set][8 * (t % 4) + (t / 4) % 8];
    sum = 4 * (1024 + int'($signed(word[20:10]))) * v + int'($signed(word[31:21])) * (v_later - v_earlier);
    return 12'(saturate(((sum + 2048) >>> 12) + int'($signed(word[9:0])), 12));
  endfunction

  function automatic bit sets_equal(input int first, input int second);
    for (int p = 0; p < 32; p++)
      if (set_inner[first][p] != set_inner[second][p])
        return 1'b0;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++)
        if (set_fir[first][r][i] != set_fir[second][r][i])
          return 1'b0;
    return 1'b1;
  endfunction

  // v of samples 8 start - 1 to 8 start + 32 under one set
  int frame_v [34];

  function automatic void frame_fir(input int set, input int start);
    for (int i = 0; i < 34; i++)
      frame_v[i] = fir_sample(set, 8 * start - 1 + i);
  endfunction

  function automatic logic [11:0] frame_output(input int set, input int start, input int i);
    return inner_output(set, 8 * start + i, frame_v[i + 1], frame_v[i], frame_v[i + 2]);
  endfunction

  // The first and last samples of a frame reach into the neighbour frames
  // through the central difference. Where a neighbour uses another set, the
  // specification leaves open which taps give that neighbour's v, so either
  // is accepted there. The last sample is checked again, exactly where the
  // sets agree, once the next frame is known.
  function automatic bit frame_matches(input int set, input int start, input int earlier);
    int t;
    bit matched;
    frame_fir(set, start);
    for (int i = 1; i < 31; i++)
      if (frame_got[i] !== frame_output(set, start, i))
        return 1'b0;
    t = 8 * start;
    if (frame_got[0] !== frame_output(set, start, 0)
        && frame_got[0] !== inner_output(set, t, frame_v[1], fir_sample(earlier, t - 1), frame_v[2]))
      return 1'b0;
    t = 8 * start + 31;
    matched = frame_got[31] === frame_output(set, start, 31);
    for (int later = set + 1; later < set_count && !matched; later++)
      matched = frame_got[31] === inner_output(set, t, frame_v[32], frame_v[31], fir_sample(later, t + 1));
    if (barred_set && !matched)
      matched = frame_got[31] === inner_output(set, t, frame_v[32], frame_v[31], fir_sample(BARRED, t + 1));
    return matched;
  endfunction

  function automatic string frame_difference(input int set, input int start);
    frame_fir(set, start);
    for (int i = 0; i < 32; i++)
      if (frame_got[i] !== frame_output(set, start, i))
        return $sformatf("sample %0d reads %03h, set %0d gives %03h", i, frame_got[i], set,
                         frame_output(set, start, i));
    return "no difference";
  endfunction

  function automatic void classify_frame(input int start);
    int          found;
    int          earlier;
    int          load_edge;
    int          t;
    int          v;
    int          v_earlier;
    logic [11:0] last;
    for (int c = start - 1; c <= start + 4; c++)
      if (hist_cycle[c % HISTORY] != c) begin
        frame_before_start = -1;
        return;
      end
    earlier = frame_before_start == start - 4 ? frame_before_set : set_live;
    found = -1;
    for (int set = set_live; set < set_count && found < 0; set++)
      if (frame_matches(set, start, earlier))
        found = set;
    if (found < 0) begin
      frame_errors++;
      frame_before_start = -1;
      if (barred_set && barred_matches(start)) begin
        if (frame_errors <= 8)
          fail($sformatf("frame at input cycle %0d uses the shadow bank as it stood at the %s",
                         start, barred_what));
        else
          fail_quietly("frame uses a barred set");
        frame_before = frame_got;
        frame_before_start = start;
        frame_before_set = BARRED;
      end else if (frame_errors <= 8)
        fail($sformatf("frame at input cycle %0d matches none of sets %0d to %0d; %s", start, set_live,
                       set_count - 1, frame_difference(set_live, start)));
      else
        fail_quietly("frame matches no allowed set");
      return;
    end

    // A load at E(q) changes the set from the frame of cycle q - 4 on
    if (found != set_live) begin
      load_edge = start + 4;
      if (set_request[found] >= load_edge)
        fail($sformatf("set %0d is live from the load at edge %0d, but its write was requested at edge %0d",
                       found, load_edge, set_request[found]));
      for (int set = found + 1; set < set_count; set++)
        if (set_done[set] < load_edge) begin
          fail($sformatf("the load at edge %0d took set %0d and left out set %0d, complete at edge %0d",
                         load_edge, found, set, set_done[set]));
          break;
        end
      set_live = found;
      set_switches++;
      set_switch_edge = load_edge;
    end

    if (frame_before_start == start - 4 && frame_before_set != BARRED) begin
      t = 8 * start - 1;
      v = fir_sample(frame_before_set, t);
      v_earlier = fir_sample(frame_before_set, t - 1);
      last = inner_output(frame_before_set, t, v, v_earlier, fir_sample(found, t + 1));
      if (frame_before[31] !== last && (found == frame_before_set || frame_before[31]
          !== inner_output(frame_before_set, t, v, v_earlier, fir_sample(frame_before_set, t + 1))))
        fail($sformatf("last sample of the frame at input cycle %0d reads %03h, set %0d gives %03h",
                       start - 4, frame_before[31], frame_before_set, last));
    end
    frame_before = frame_got;
    frame_before_start = start;
    frame_before_set = found;
    frames_tracked++;
  endfunction

  function automatic void track_word(input int n, input logic [191:0] data);
    for (int m = 0; m < 16; m++)
      frame_got[8 * (n % 4) + m] = data[12 * m +: 12];
    if (n % 4 == 0)
      frame_start = n;
    else if (frame_start == n - 2)
      classify_frame(n - 2);
  endfunction

  // ==========================================================================
  // Acquisition monitor
  // ==========================================================================
  int           lock_b = -1;
  int           lock_b_min = -1;
  int           lock_b_max = -1;
  int           release_edge = -1;
  int           valid_quiet_from = NEVER;
  int           relocks = 0;
  int           reset_fall_edge = -1;
  int           valid_fall_max = 0;
  int           early_locks = 0;
  int           late_locks = 0;
  int           previous_edge = -1;
  logic [193:0] previous_sample;
  int           words_captured = 0;
  int           halves_checked = 0;
  int           halves_checked_case = 0;
  int           halves_skipped = 0;
  int           mismatches = 0;
  int           measure_from = NEVER;
  int           measure_to = NEVER;
  int           measured_words = 0;
  int           latency_old_min = NEVER;
  int           latency_old_max = -1;
  int           latency_new_min = NEVER;
  int           latency_new_max = -1;
  int           phase_errors = 0;
  int           valid_errors = 0;
  int           short_periods = 0;
  int           phase_low_run = 0;
  int           stopped_clocks = 0;
  bit           divider_known = 1'b0;
  bit           previous_phase = 1'b0;

  function automatic int latency_ps(input int capture_edge, input int input_edge);
    return int'((edge_time[capture_edge % HISTORY] - edge_time[input_edge % HISTORY]) * 1000.0);
  endfunction

  function automatic void record_latency(input int half, input int value);
    if (half == 0) begin
      if (value < latency_old_min) latency_old_min = value;
      if (value > latency_old_max) latency_old_max = value;
    end else begin
      if (value < latency_new_min) latency_new_min = value;
      if (value > latency_new_max) latency_new_max = value;
    end
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      EXPECT_DEFAULT: return "default coefficients";
      EXPECT_CASE:    return {"case ", case_name};
      default:        return "none";
    endcase
  endfunction

  function automatic void report_mismatch(input int e, input int c, input int half,
                                          input logic [95:0] got, input logic [95:0] want,
                                          input int mode);
    logic [95:0] value;
    int          found;
    int          hits;
    string       text;
    mismatches++;
    if (mismatches > 12) begin
      fail_quietly($sformatf("acq_data mismatch, word captured at edge %0d", e));
      return;
    end
    text = "";
    for (int j = 0; j < 8; j++)
      if (got[12 * j +: 12] !== want[12 * j +: 12])
        text = {text, $sformatf(" m%0d got %03h want %03h", 8 * half + j, got[12 * j +: 12], want[12 * j +: 12])};

    // Search other alignments to measure the latency that the data shows
    hits = 0;
    found = -1;
    for (int k = e - 48; k < e; k++)
      if (k != c && expect_half(k, mode, value) && value === got) begin
        hits++;
        found = k;
      end
    if (hits == 1) begin
      text = {text, $sformatf("; these samples belong to input cycle %0d, latency %0d ps",
                              found, latency_ps(e, found))};
      record_latency(half, latency_ps(e, found));
    end
    fail($sformatf("acq_data mismatch (%s), word captured at edge %0d, samples of cycle %0d:%s",
                   mode_name(mode), e, c, text));
  endfunction

  function automatic void compare_word(input int e, input int n, input logic [191:0] data, input int mode);
    logic [95:0] value;
    int          latency;
    for (int half = 0; half < 2; half++) begin
      if (!expect_half(n + half, mode, value)) begin
        halves_skipped++;
        continue;
      end
      if (data[96 * half +: 96] !== value) begin
        report_mismatch(e, n + half, half, data[96 * half +: 96], value, mode);
        continue;
      end
      halves_checked++;
      if (mode == EXPECT_CASE)
        halves_checked_case++;
      latency = latency_ps(e, n + half);
      record_latency(half, latency);
      if (latency != int'((LATENCY - half) * dsp_period_ns * 1000.0))
        fail($sformatf("latency of samples %0d to %0d of the word captured at edge %0d is %0d ps",
                       8 * half, 8 * half + 7, e, latency));
    end
  endfunction

  // Inside a load window each frame must match the old or the new set as a
  // whole. Its first and last samples are left out because their central
  // difference reaches a neighbour frame that may use the other set.
  function automatic void classify_word(input int n, input logic [191:0] data, input int start);
    logic [95:0]  old_value;
    logic [95:0]  new_value;
    logic [95:0]  mask;
    logic [95:0]  got;
    bit           old_known;
    bit           new_known;
    bit           old_bad;
    bit           new_bad;
    old_bad = 1'b0;
    new_bad = 1'b0;
    for (int half = 0; half < 2; half++) begin
      mask = '1;
      if (n % 4 == 0 && half == 0)
        mask[11:0] = '0;
      if (n % 4 == 2 && half == 1)
        mask[95:84] = '0;
      got = data[96 * half +: 96] & mask;
      old_known = expect_half(n + half, expect_mode, old_value);
      new_known = expect_half(n + half, switch_mode, new_value);
      if (old_known && got !== (old_value & mask))
        old_bad = 1'b1;
      if (new_known && got !== (new_value & mask))
        new_bad = 1'b1;
      if (old_known || new_known)
        halves_checked++;
      else
        halves_skipped++;
    end
    if (n % 4 == 0) begin
      frame_pending = start;
      frame_old_bad = old_bad;
      frame_new_bad = new_bad;
      return;
    end
    if (frame_pending == start) begin
      old_bad = old_bad || frame_old_bad;
      new_bad = new_bad || frame_new_bad;
    end
    frame_pending = -1;
    if (old_bad && new_bad)
      fail($sformatf("frame starting at input cycle %0d hits neither the old (%s) nor the new (%s) coefficient set",
                     start, mode_name(expect_mode), mode_name(switch_mode)));
    else if (old_bad) begin
      if (start < switch_lo)
        fail($sformatf("frame at input cycle %0d uses the new set before the command was issued", start));
      if (switch_at < 0)
        switch_at = start;
    end else if (new_bad && switch_at >= 0)
      fail($sformatf("frame at input cycle %0d uses the old set after frame %0d used the new one", start, switch_at));
  endfunction

  function automatic void finish_switch();
    if (switch_at >= 0)
      note($sformatf("coefficient set changes at input cycle %0d, allowed %0d to %0d", switch_at, switch_lo, switch_hi));
    else
      note($sformatf("coefficient set change not visible in frames %0d to %0d", switch_lo, switch_hi));
    expect_mode = switch_mode;
    switching = 1'b0;
    frame_pending = -1;
    switches_done++;
  endfunction

  function automatic void check_word(input int e, input int n, input logic [191:0] data);
    int start;
    start = n - n % 4;
    if (tracking)
      track_word(n, data);
    if (switching && switch_hi != NEVER && start > switch_hi)
      finish_switch();
    if (switching && start >= switch_lo - 4) begin
      classify_word(n, data, start);
      return;
    end
    if (n < expect_from || n >= expect_until)
      halves_skipped += 2;
    else if (expect_mode != EXPECT_NONE)
      compare_word(e, n, data, expect_mode);
  endfunction

  function automatic void capture_word(input int e);
    int n;
    n = e - LATENCY;
    words_captured++;
    if (acq_frame !== (n % 4 == 0))
      fail($sformatf("acq_frame %b with the word of input cycle %0d (frame phase %0d)", acq_frame, n, n % 4));
    if (e >= measure_from && e < measure_to && acq_valid === 1'b1)
      measured_words++;
    check_word(e, n, acq_data);
  endfunction

  function automatic void monitor_edge(input int e);
    logic [193:0] sample;
    int           b;
    sample = {acq_valid, acq_frame, acq_data};

    // A divided period is never shortened, in reset or at a lock, so
    // acq_phase is never high in two cycles in a row
    if (e > 4 && previous_edge == e - 1 && previous_phase && acq_phase === 1'b1) begin
      if (short_periods++ < 5)
        fail($sformatf("acq_phase high in two clk_dsp cycles in a row at edge %0d, a clk_div2 period shortened", e));
    end

    // clk_div2 keeps running through every reset once the phase is known.
    // The lock lengthens a period by at most two clk_dsp cycles.
    if (divider_known) begin
      if (acq_phase === 1'b1)
        phase_low_run = 0;
      else
        phase_low_run++;
      if (phase_low_run == 4) begin
        if (stopped_clocks++ < 5)
          fail($sformatf("acq_phase not high in four clk_dsp cycles up to edge %0d, clk_div2 stopped", e));
      end
    end

    // Edges from dsp_rst_n to the fall of acq_valid
    if (reset_fall_edge >= 0 && acq_valid === 1'b0) begin
      if (e - reset_fall_edge > valid_fall_max)
        valid_fall_max = e - reset_fall_edge;
      reset_fall_edge = -1;
    end

    // Divided domains in reset: acq_valid low until the expected lock
    if (lock_b < 0 && e >= valid_quiet_from) begin
      if (acq_valid === 1'b1) begin
        b = e - 15;
        if (lock_b_min < 0) begin
          if (valid_errors++ < 5)
            fail($sformatf("acq_valid high at edge %0d while the divided domains are in reset", e));
        end else begin
          if (b != lock_b_min && b != lock_b_max)
            fail($sformatf("first valid word after reset is input cycle %0d, expected %0d or %0d",
                           b, lock_b_min, lock_b_max));
          if (b == lock_b_min)
            early_locks++;
          else
            late_locks++;
          lock_b = b;
          relocks++;
        end
      end else if (lock_b_max >= 0 && e > lock_b_max + 15) begin
        fail($sformatf("acq_valid still low at edge %0d, lock expected with input cycle %0d", e, lock_b_max));
        lock_b = lock_b_max;
      end
    end

    // Locked: phase, valid, frame and data
    if (lock_b >= 0 && e >= lock_b) begin
      divider_known = 1'b1;
      if (acq_phase !== e[0]) begin
        if (phase_errors++ < 5)
          fail($sformatf("acq_phase %b at edge %0d, frames start at edges that are multiples of 4", acq_phase, e));
      end
      if (acq_valid !== (e >= lock_b + 15)) begin
        if (valid_errors++ < 5)
          fail($sformatf("acq_valid %b at edge %0d, divided domains left reset at edge %0d", acq_valid, e, lock_b));
      end
      if (acq_phase === 1'b0 && e >= lock_b + 16) begin
        if (previous_edge == e - 1 && previous_sample !== sample)
          fail($sformatf("acquisition outputs changed at edge %0d, between clk_div2 edges", e - 1));
        capture_word(e);
      end
    end
    previous_sample = sample;
    previous_phase = acq_phase === 1'b1;
    previous_edge = e;
  endfunction

  always @(negedge clk_dsp) begin
    monitor_edge(dsp_edge);
    drive_cycle(dsp_edge);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  int dsp_resets = 0;

  function automatic void arm_lock();
    int first;
    int second;
    first = next_frame(release_edge + 1);
    second = next_frame(release_edge + 2);
    if (first == NEVER) begin
      lock_b_min = -1;
      lock_b_max = -1;
      return;
    end
    lock_b_min = first + 4;
    lock_b_max = second + 4;
    if (lock_b_min == lock_b_max)
      lock_b = lock_b_min;
  endfunction

  // Callers stay clear of clk_dsp edges, so next_edge() is well defined
  task automatic dsp_reset_assert();
    dsp_rst_n = 1'b0;
    lock_b = -1;
    lock_b_min = -1;
    lock_b_max = -1;
    release_edge = -1;
    valid_quiet_from = next_edge() + 8;
    if (acq_valid === 1'b1)
      reset_fall_edge = next_edge();
    switching = 1'b0;
    frame_pending = -1;
    if (expect_mode != EXPECT_NONE)
      expect_mode = EXPECT_DEFAULT;
    dsp_resets++;
  endtask

  task automatic dsp_reset_release();
    dsp_rst_n = 1'b1;
    release_edge = next_edge();
    arm_lock();
  endtask

  task automatic set_frame_from(input int n);
    frame_from = n;
    if (lock_b < 0 && release_edge >= 0)
      arm_lock();
  endtask

  task automatic wait_locked();
    int limit;
    limit = dsp_edge + 2000;
    while (lock_b < 0 && dsp_edge < limit)
      @(posedge clk_dsp);
    if (lock_b < 0)
      fail("no lock within 2000 clk_dsp cycles");
    wait_until_edge(lock_b + 60);
  endtask

  // Power-up resets, reg_rst_n released
  task automatic release_port_reset();
    dsp_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    valid_quiet_from = 24;
    wait_reg(4);
    port_checks_armed = 1'b1;
    wait_until_edge(32);

    @(posedge clk_reg);
    #(reg_period_ns * 0.45);
    reg_rst_n = 1'b1;
  endtask

  // Power-up with both resets; align sets the frame of the lock so that the
  // divided domains leave reset at an input cycle that is a multiple of it.
  task automatic power_up(input int align);
    int first;
    frame_from = NEVER;
    release_port_reset();

    dsp_phase(0.4);
    first = round_up4(next_edge() + 8);
    while ((first + 4) % align != 0)
      first += 4;
    frame_from = first;
    dsp_reset_release();
    wait_locked();
    check_status(3'b010, "after power-up");
  endtask

  // ==========================================================================
  // Register port host
  // ==========================================================================
  int          port_resets = 0;
  bit          access_waits = 1'b0;
  bit          port_reset_seen = 1'b1;
  int          access_limit = 100;
  int          access_max = ACCESS_MAX;
  int          slow_accesses = 0;
  int          region_longest [4] = '{0, 0, 0, 0};
  int          region_slow [4] = '{0, 0, 0, 0};
  bit          last_acked = 1'b0;
  int          longest_access = 0;
  int          idle_edge = -1;
  realtime     request_time = 0;
  realtime     acknowledge_time = 0;
  realtime     acknowledge_rise_time = 0;
  realtime     reg_ack_rose = 0;
  int          request_edge = 0;
  int          acknowledge_edge = 0;
  int          accesses = 0;

  always @(posedge reg_ack)
    reg_ack_rose = $realtime;

  function automatic void open_switch();
    switching = 1'b1;
    switch_mode = switch_target;
    switch_lo = round_up4(request_edge) - 4;
    switch_hi = NEVER;
    switch_at = -1;
    frame_pending = -1;
  endfunction

  // The host changes its outputs just after a rising clk_reg edge
  task automatic host_edge(input int resets_seen, output int outcome);
    @(posedge clk_reg);
    #(HOST_NS);
    outcome = port_resets != resets_seen ? ACCESS_CUT : ACCESS_DONE;
  endtask

  // Waits for reg_ack at a level, sampled at falling clk_reg edges
  task automatic wait_ack(input logic level, input int resets_seen, output int outcome, output int cycles);
    outcome = ACCESS_DONE;
    cycles = 0;
    forever begin
      @(negedge clk_reg or negedge reg_rst_n);
      if (port_resets != resets_seen) begin
        outcome = ACCESS_CUT;
        return;
      end
      cycles++;
      if (reg_ack === level)
        return;
      if (cycles > access_limit) begin
        outcome = level ? ACCESS_TIMEOUT : ACCESS_STUCK;
        return;
      end
    end
  endtask

  task automatic port_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int outcome);
    int cycles;
    int resets_seen;
    resets_seen = port_resets;
    read_data = '0;
    outcome = ACCESS_DONE;
    last_acked = 1'b0;

    // Previous acknowledge seen low
    if (!(reg_edge == idle_edge && clk_reg == 1'b0)) begin
      wait_ack(1'b0, resets_seen, outcome, cycles);
      if (outcome != ACCESS_DONE)
        return;
    end

    // Request
    host_edge(resets_seen, outcome);
    if (outcome != ACCESS_DONE)
      return;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    request_edge = next_edge();
    accesses++;
    if (switch_armed)
      open_switch();

    // Acknowledge
    wait_ack(1'b1, resets_seen, outcome, cycles);
    if (outcome == ACCESS_TIMEOUT)
      reg_req = 1'b0;
    if (outcome != ACCESS_DONE)
      return;
    read_data = reg_rdata;
    acknowledge_time = $realtime;
    acknowledge_rise_time = reg_ack_rose;
    acknowledge_edge = next_edge() - 1;
    last_acked = 1'b1;
    if (!access_waits && !port_reset_seen) begin
      if (cycles > longest_access)
        longest_access = cycles;
      if (address[15:14] == 2'b00 && cycles > region_longest[address[13:12]])
        region_longest[address[13:12]] = cycles;
      if (cycles > access_max) begin
        slow_accesses++;
        if (address[15:14] == 2'b00)
          region_slow[address[13:12]]++;
        if (slow_accesses <= 5)
          fail($sformatf("access to %04h took %0d clk_reg cycles, %0d at most", address, cycles, access_max));
        else
          fail_quietly("access too long");
      end
    end
    port_reset_seen = 1'b0;

    // Request low, then acknowledge low
    host_edge(resets_seen, outcome);
    if (outcome != ACCESS_DONE)
      return;
    reg_req = 1'b0;
    wait_ack(1'b0, resets_seen, outcome, cycles);
    if (outcome == ACCESS_DONE)
      idle_edge = reg_edge;
  endtask

  function automatic string outcome_text(input int outcome);
    case (outcome)
      ACCESS_TIMEOUT: return "no reg_ack";
      ACCESS_CUT:     return "cut by reset";
      ACCESS_STUCK:   return "reg_ack stuck high";
      default:        return "done";
    endcase
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          outcome;
    port_access(1'b1, address, data, unused, outcome);
    if (outcome != ACCESS_DONE)
      fail($sformatf("write %08h to %04h: %s", data, address, outcome_text(outcome)));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    port_access(1'b0, address, 32'h0, data, outcome);
    if (outcome != ACCESS_DONE)
      fail($sformatf("read of %04h: %s", address, outcome_text(outcome)));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  task automatic check_status(input logic [2:0] expected, input string what);
    reg_expect(STATUS, {29'd0, expected}, 32'h7, {"STATUS ", what});
  endtask

  // Issues a command; new_mode is the expectation after its load, or -1.
  // The load must fall between the request and the first read of COMMAND
  // that shows the command no longer busy, because RESTORE goes on after
  // its write is acknowledged.
  task automatic command(input logic [31:0] word, input int new_mode);
    wait_switch_done();
    if (new_mode >= 0 && lock_b >= 0) begin
      switch_armed = 1'b1;
      switch_target = new_mode;
    end else if (new_mode >= 0)
      expect_mode = new_mode;
    access_waits = 1'b1;
    access_limit = 1000;
    reg_write(COMMAND, word);
    switch_armed = 1'b0;
    access_waits = 1'b0;
    access_limit = 100;
    wait_not_busy(word);
    if (switching && switch_hi == NEVER)
      switch_hi = (acknowledge_edge / 4) * 4 - 4;
  endtask

  task automatic wait_not_busy(input logic [31:0] word);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(COMMAND, data);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0])
      fail($sformatf("COMMAND %08h still busy after %0d reads", word, polls));
  endtask

  task automatic wait_switch_done();
    int limit;
    limit = dsp_edge + 4000;
    while (switching && dsp_edge < limit)
      @(posedge clk_dsp);
    if (switching)
      fail("coefficient change never closed");
  endtask

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================
  int adapt_start = NEVER;

  task automatic write_setup();
    for (int i = 0; i < setup_lines; i++) begin
      reg_write(setup_addr[i], setup_data[i]);
      if (setup_addr[i] == CTRL && setup_data[i][0])
        adapt_start = acknowledge_edge;
      if (setup_addr[i] >= INNER && setup_addr[i] < INNER + 32)
        shadow_inner[5'(setup_addr[i] - INNER)] = setup_data[i];
    end
  endtask

  task automatic write_default_set();
    for (int p = 0; p < 32; p++) begin
      reg_write(INNER + 16'(p), 32'h0);
      shadow_inner[p] = '0;
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++)
        reg_write(FIR + 16'(4 * r + i), i == 1 ? {16'h0, FIR_UNITY} : 32'h0);
  endtask

  task automatic write_case_set();
    for (int p = 0; p < 32; p++) begin
      reg_write(INNER + 16'(p), case_inner[p]);
      shadow_inner[p] = case_inner[p];
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++)
        reg_write(FIR + 16'(4 * r + i), {16'h0, case_fir[r][i]});
  endtask

  // Shadow bank against a set; fractions must read zero
  task automatic expect_shadow(input bit use_case, input string what);
    logic [31:0] inner;
    logic [15:0] tap;
    for (int p = 0; p < 32; p++) begin
      inner = use_case ? case_inner[p] : 32'h0;
      reg_expect(INNER + 16'(p), inner, 32'hffff_ffff, {what, ", INNER"});
      reg_expect(INNER_FRAC + 16'(p), 32'h0, 32'hffff_ffff, {what, ", INNER_FRAC"});
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++) begin
        tap = use_case ? case_fir[r][i] : (i == 1 ? FIR_UNITY : 16'h0);
        reg_expect(FIR + 16'(4 * r + i), {16'h0, tap}, 32'hffff_ffff, {what, ", FIR"});
        reg_expect(FIR_FRAC + 16'(4 * r + i), 32'h0, 32'hffff_ffff, {what, ", FIR_FRAC"});
      end
  endtask

  task automatic expect_defaults(input string what);
    expect_shadow(1'b0, what);
    reg_expect(CTRL, 32'h0, 32'h0000_0001, {what, ", CTRL"});
    reg_expect(STEP, STEP_RESET, 32'h0000_ffff, {what, ", STEP"});
    reg_expect(PASS, 32'h0, 32'h0307_ffff, {what, ", PASS"});
  endtask

  // Tap-set memory contents for a set, in the layout of the register map
  task automatic write_tap_sets(input int fir_set, input int inner_set, input bit use_case);
    logic [63:0] word;
    int          h;
    int          w;
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++)
        reg_write(INNER_SET + 16'(256 * r + 8 * inner_set + s), use_case ? case_inner[8 * r + s] : 32'h0);
    h = fir_set / 32;
    for (int r = 0; r < 4; r++) begin
      word = '0;
      for (int i = 0; i < NTAPS; i++)
        word[16 * i +: 16] = use_case ? case_fir[r][i] : (i == 1 ? FIR_UNITY : 16'h0);
      w = 4 * (fir_set % 32) + r;
      reg_write(FIR_SET + 16'(256 * h + 2 * w), word[31:0]);
      reg_write(FIR_SET + 16'(256 * h + 2 * w + 1), word[63:32]);
    end
  endtask

  function automatic logic [31:0] restore_command(input int fir_set, input int inner_set);
    logic [31:0] word;
    word = CMD_RESTORE;
    word[13:8] = 6'(fir_set);
    word[20:16] = 5'(inner_set);
    return word;
  endfunction

  // ==========================================================================
  // Shadow bank and tap sets as the collide run expects them
  // ==========================================================================
  logic [31:0] mirror_inner [32];
  logic [29:0] mirror_inner_frac [32];
  logic [15:0] mirror_fir [4][NTAPS];
  logic [9:0]  mirror_fir_frac [4][NTAPS];
  logic [31:0] tap_inner [32][32];
  logic [15:0] tap_fir [64][4][NTAPS];

  function automatic void mirror_defaults();
    for (int p = 0; p < 32; p++) begin
      mirror_inner[p] = '0;
      mirror_inner_frac[p] = '0;
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++) begin
        mirror_fir[r][i] = i == 1 ? FIR_UNITY : 16'h0;
        mirror_fir_frac[r][i] = '0;
      end
  endfunction

  function automatic void restore_mirror(input int fir_set, input int inner_set);
    for (int p = 0; p < 32; p++) begin
      mirror_inner[p] = tap_inner[inner_set][p];
      mirror_inner_frac[p] = '0;
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++) begin
        mirror_fir[r][i] = tap_fir[fir_set][r][i];
        mirror_fir_frac[r][i] = '0;
      end
  endfunction

  function automatic bit is_fir(input logic [15:0] address, input logic [15:0] base);
    return address >= base && address < base + 16 && int'(address[1:0]) < NTAPS;
  endfunction

  // Returns 1 when a word that a load copies has changed
  function automatic bit mirror_write(input logic [15:0] address, input logic [31:0] data);
    bit changed;
    changed = 1'b0;
    if (address >= INNER && address < INNER + 32) begin
      changed = mirror_inner[5'(address - INNER)] != data;
      mirror_inner[5'(address - INNER)] = data;
      mirror_inner_frac[5'(address - INNER)] = '0;
    end else if (address >= INNER_FRAC && address < INNER_FRAC + 32)
      mirror_inner_frac[5'(address - INNER_FRAC)] = data[29:0];
    else if (is_fir(address, FIR)) begin
      changed = mirror_fir[address[3:2]][address[1:0]] != data[15:0];
      mirror_fir[address[3:2]][address[1:0]] = data[15:0];
      mirror_fir_frac[address[3:2]][address[1:0]] = '0;
    end else if (is_fir(address, FIR_FRAC))
      mirror_fir_frac[address[3:2]][address[1:0]] = data[9:0];
    return changed;
  endfunction

  function automatic logic [31:0] mirror_read(input logic [15:0] address);
    logic [29:0] fraction;
    logic [9:0]  tap_fraction;
    if (address >= INNER && address < INNER + 32)
      return mirror_inner[5'(address - INNER)];
    if (address >= INNER_FRAC && address < INNER_FRAC + 32) begin
      fraction = mirror_inner_frac[5'(address - INNER_FRAC)];
      return {{2{fraction[29]}}, fraction};
    end
    if (is_fir(address, FIR))
      return {16'h0, mirror_fir[address[3:2]][address[1:0]]};
    tap_fraction = mirror_fir_frac[address[3:2]][address[1:0]];
    return {{22{tap_fraction[9]}}, tap_fraction};
  endfunction

  task automatic expect_mirror(input string what);
    logic [15:0] address;
    for (int p = 0; p < 32; p++) begin
      reg_expect(INNER + 16'(p), mirror_read(INNER + 16'(p)), 32'hffff_ffff, {what, ", INNER"});
      reg_expect(INNER_FRAC + 16'(p), mirror_read(INNER_FRAC + 16'(p)), 32'hffff_ffff, {what, ", INNER_FRAC"});
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < NTAPS; i++) begin
        address = FIR + 16'(4 * r + i);
        reg_expect(address, mirror_read(address), 32'hffff_ffff, {what, ", FIR"});
        address = FIR_FRAC + 16'(4 * r + i);
        reg_expect(address, mirror_read(address), 32'hffff_ffff, {what, ", FIR_FRAC"});
      end
  endtask

  // Mirror as the next set
  function automatic void add_set(input int request, input int done);
    if (set_count == BARRED)
      compact_sets();
    if (set_count == BARRED) begin
      fail("more coefficient sets pending than the bench holds");
      return;
    end
    set_inner[set_count] = mirror_inner;
    set_fir[set_count] = mirror_fir;
    set_request[set_count] = request;
    set_done[set_count] = done;
    set_count++;
  endfunction

  function automatic void compact_sets();
    for (int set = set_live; set < set_count; set++) begin
      set_inner[set - set_live] = set_inner[set];
      set_fir[set - set_live] = set_fir[set];
      set_request[set - set_live] = set_request[set];
      set_done[set - set_live] = set_done[set];
    end
    set_count -= set_live;
    if (frame_before_set >= 0 && frame_before_set != BARRED)
      frame_before_set -= set_live;
    set_live = 0;
  endfunction

  // A set that must never reach the outputs, kept for the failure message.
  // INNER 9 is left out, because the port writes it while the set is barred.
  function automatic bit barred_matches(input int start);
    frame_fir(BARRED, start);
    for (int i = 1; i < 31; i++)
      if (8 * (i % 4) + 2 * (start % 4 + i / 8) + (i % 8) / 4 != 9 && frame_got[i] !== frame_output(BARRED, start, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void bar_set(input string what);
    set_inner[BARRED] = mirror_inner;
    set_fir[BARRED] = mirror_fir;
    barred_set = 1'b1;
    barred_what = what;
  endfunction

  // Live set as the only set
  function automatic void track_rebase();
    compact_sets();
    set_count = 1;
  endfunction

  // Tracking from the mirror as the live set
  function automatic void track_start();
    set_count = 0;
    set_live = 0;
    frame_start = -1;
    frame_before_start = -1;
    frame_before_set = -1;
    add_set(-1, -1);
    tracking = 1'b1;
  endfunction

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data, input bit as_set);
    bit changed;
    changed = mirror_write(address, data);
    reg_write(address, data);
    if (changed && as_set && tracking)
      add_set(request_edge, acknowledge_edge);
  endtask

  // The live set must equal one of sets first to last once the frames after
  // the last load have been captured
  task automatic check_live(input int first, input int last, input string what);
    bit found;
    wait_until_edge(next_edge() + LATENCY + 24);
    found = 1'b0;
    for (int set = first; set <= last; set++)
      if (sets_equal(set_live, set))
        found = 1'b1;
    if (!found)
      fail($sformatf("%s: the outputs use set %0d, expected one of sets %0d to %0d", what, set_live, first, last));
  endtask

  function automatic logic [31:0] random_inner_word();
    int offset;
    int gain;
    int skew;
    offset = random_range(-200, 200);
    gain = random_range(-300, 300);
    skew = random_range(-400, 400);
    return {11'(skew), 11'(gain), 10'(offset)};
  endfunction

  function automatic logic [15:0] random_tap(input int i);
    return i == 1 ? 16'(16384 + random_range(-2000, 2000)) : 16'(random_range(-2000, 2000));
  endfunction

  function automatic logic [15:0] inner_set_address(input int inner_set, input int p);
    return INNER_SET + 16'(256 * (p / 8) + 8 * inner_set + p % 8);
  endfunction

  function automatic logic [15:0] fir_set_address(input int fir_set, input int r, input int half);
    return FIR_SET + 16'(256 * (fir_set / 32) + 2 * (4 * (fir_set % 32) + r) + half);
  endfunction

  function automatic logic [31:0] fir_set_half(input int fir_set, input int r, input int half);
    logic [63:0] word;
    word = '0;
    for (int i = 0; i < NTAPS; i++)
      word[16 * i +: 16] = tap_fir[fir_set][r][i];
    return half == 0 ? word[31:0] : word[63:32];
  endfunction

  task automatic write_random_tap_set(input int fir_set, input int inner_set);
    for (int p = 0; p < 32; p++) begin
      tap_inner[inner_set][p] = random_inner_word();
      reg_write(inner_set_address(inner_set, p), tap_inner[inner_set][p]);
    end
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < NTAPS; i++)
        tap_fir[fir_set][r][i] = random_tap(i);
      for (int half = 0; half < 2; half++)
        reg_write(fir_set_address(fir_set, r, half), fir_set_half(fir_set, r, half));
    end
  endtask

  // ==========================================================================
  // Readback and adaptation
  // ==========================================================================
  task automatic compare_readback(input string what);
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int i = 0; i < readback_lines; i++) begin
      reg_read(readback_addr[i], data);
      if (data !== readback_data[i]) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: %04h reads %08h, model %08h", what, readback_addr[i], data, readback_data[i]));
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d words differ from the model", what, wrong, readback_lines));
    else
      note($sformatf("%s: %0d words equal the model", what, readback_lines));
  endtask

  function automatic int pass_kind(input int pass_index);
    if (pass_index % 2 == 0)
      return (pass_index / 2) % 3;
    return 4 + (pass_index / 2) % NTAPS;
  endfunction

  // Polls PASS until the given number of passes has completed
  task automatic wait_passes(input int count, input int limit_ns, output logic [31:0] pass_word);
    realtime deadline;
    deadline = $realtime + limit_ns;
    forever begin
      reg_read(PASS, pass_word);
      if (int'(pass_word[15:0]) >= count || $realtime > deadline)
        break;
      #(500.0);
    end
    if (int'(pass_word[15:0]) < count)
      fail($sformatf("PASS shows %0d completed passes after %0d ns, %0d expected", pass_word[15:0], limit_ns, count));
  endtask

  // Loads the output of a set into the expectation
  task automatic load_expected(input string path);
    read_hex(path, 24, 1'b1);
    if (file_lines != stim_lines)
      fail($sformatf("%s holds %0d lines against %0d of stimulus", path, file_lines, stim_lines));
    for (int i = 0; i < stim_lines && i < file_lines; i++)
      expect_word[i] = file_word[i];
  endtask

  // Each pass of a periodic case: outputs under its set, the shadow bank and
  // word 255 of every residual bank, which the next pass overwrites last.
  // A load takes effect at least 16,448 cycles after the previous one, so
  // outputs are checked from the PASS read for 16,000 cycles.
  // Residual words read while the next pass collects must hold the word of
  // either pass, since a periodic case gives every address of a bank the same
  // word in one pass.
  task automatic check_residuals_in_flight(input int pass);
    logic [31:0] this_pass [16];
    logic [31:0] next_pass [16];
    logic [31:0] data;
    logic [15:0] address;
    bit          found;
    load_readback($sformatf("tests/cases/%s/residual_pass%0d.hex", case_name, pass + 1), found);
    if (!found || readback_lines != 16)
      return;
    for (int b = 0; b < 16; b++)
      next_pass[b] = readback_data[b];
    load_readback($sformatf("tests/cases/%s/residual_pass%0d.hex", case_name, pass), found);
    for (int b = 0; b < 16; b++)
      this_pass[b] = readback_data[b];
    for (int b = 0; b < 16; b++) begin
      address = RESIDUAL + 16'(256 * b + (37 * pass + 11 * b) % 255);
      reg_read(address, data);
      if (data !== this_pass[b] && data !== next_pass[b])
        fail($sformatf("residual %04h reads %08h while pass %0d collects, model %08h or %08h",
                       address, data, pass + 1, this_pass[b], next_pass[b]));
    end
  endtask

  task automatic run_adaptation(input int pass_limit);
    logic [31:0] pass_word;
    bit          found;
    int          passes;
    int          checked;
    int          pass_read;
    string       folder;

    folder = {"tests/cases/", case_name, "/"};
    passes = 0;
    for (int n = 1; n <= pass_limit; n++) begin
      load_readback($sformatf("%sreadback_pass%0d.hex", folder, n), found);
      if (!found)
        break;
      passes = n;
    end
    if (passes == 0)
      return;
    if (adapt_start == NEVER) begin
      reg_write(CTRL, 32'h1);
      adapt_start = acknowledge_edge;
    end

    for (int n = 1; n <= passes; n++) begin
      wait_passes(n, 40000, pass_word);
      pass_read = acknowledge_edge;
      if (int'(pass_word[15:0]) != n)
        fail($sformatf("PASS shows %0d completed passes, the bench expected to read after pass %0d",
                       pass_word[15:0], n));
      if (pass_word[18:16] != 3'(pass_kind(n - 1)))
        fail($sformatf("pass %0d reported kind %0d, expected %0d", n, pass_word[18:16], pass_kind(n - 1)));

      expect_mode = EXPECT_NONE;
      load_expected($sformatf("%sexpected_pass%0d.hex", folder, n));
      expect_from = pass_read + 8;
      expect_until = pass_read + 16000;
      expect_mode = EXPECT_CASE;
      checked = halves_checked_case;

      load_readback($sformatf("%sreadback_pass%0d.hex", folder, n), found);
      compare_readback($sformatf("%s shadow bank after pass %0d", case_name, n));
      load_readback($sformatf("%sresidual_pass%0d.hex", folder, n), found);
      if (!found)
        fail($sformatf("%sresidual_pass%0d.hex missing", folder, n));
      compare_readback($sformatf("%s residuals of pass %0d", case_name, n));
      reg_read(PASS, pass_word);
      if (int'(pass_word[15:0]) != n || pass_word[25])
        fail($sformatf("pass %0d readback overlapped later steps (PASS %08h)", n, pass_word));
      check_residuals_in_flight(n);
      wait_until_edge(expect_from + 1100);
      if (halves_checked_case - checked < 1000)
        fail($sformatf("only %0d cycles checked under the set of pass %0d", halves_checked_case - checked, n));
    end
    reg_write(CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained stream with the case's coefficients
  task automatic test_workload();
    bit found;
    load_case("workload");
    power_up(4);
    expect_mode = EXPECT_DEFAULT;
    write_setup();
    command(CMD_LOAD, EXPECT_CASE);
    wait_switch_done();

    start_stream(2);
    measure_from = stream_start + LATENCY;
    measure_to = measure_from + 2 * (stim_lines + STREAM_GAP);
    $display("FIGURE workload_start_ns %0d", int'($realtime + (stream_start - next_edge()) * dsp_period_ns));
    wait_until_edge(measure_to + 8);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    if (halves_checked_case < 2 * stim_lines)
      fail($sformatf("only %0d of %0d stream cycles were checked", halves_checked_case, 2 * stim_lines));

    load_readback("tests/cases/workload/readback.hex", found);
    if (found)
      compare_readback("workload registers");
    report_figures();
  endtask

  // Shadow bank semantics without a load, then the default case
  task automatic test_default();
    bit          found;
    logic [15:0] unlisted [12];
    load_case("default");
    for (int i = 0; i < stim_lines; i++)
      for (int j = 0; j < 8; j++)
        if (expect_word[i][12 * j +: 12] !== {stim_word[i][10 * bit_reverse3(j) +: 10], 2'b00}) begin
          fail($sformatf("default expected.hex line %0d sample %0d is not four times the input", i, j));
          break;
        end
    power_up(4);
    source = SOURCE_STREAM;
    stream_passes = 0;
    stream_start = round_up4(next_edge() + 8);
    expect_mode = EXPECT_DEFAULT;

    // Reset values
    expect_defaults("after reset");
    reg_expect(COMMAND, 32'h0, 32'h001f_3f01, "COMMAND after reset");

    // INNER and its fraction
    reg_write(INNER_FRAC + 16'd7, 32'h2ab5_5201);
    reg_expect(INNER_FRAC + 16'd7, 32'heab5_5201, 32'hffff_ffff, "INNER_FRAC write");
    reg_write(INNER + 16'd7, 32'h8000_0001);
    reg_expect(INNER + 16'd7, 32'h8000_0001, 32'hffff_ffff, "INNER write");
    reg_expect(INNER_FRAC + 16'd7, 32'h0, 32'hffff_ffff, "INNER write clears the fraction");
    reg_write(INNER + 16'd7, 32'h0);

    // FIR and its fraction, sign-extended on read
    reg_write(FIR_FRAC + 16'd9, 32'h0000_0201);
    reg_expect(FIR_FRAC + 16'd9, 32'hffff_fe01, 32'hffff_ffff, "FIR_FRAC sign extension");
    reg_write(FIR_FRAC + 16'd9, 32'h0000_01fe);
    reg_expect(FIR_FRAC + 16'd9, 32'h0000_01fe, 32'hffff_ffff, "FIR_FRAC positive");
    reg_write(FIR + 16'd9, 32'hffff_8001);
    reg_expect(FIR + 16'd9, 32'h0000_8001, 32'hffff_ffff, "FIR write");
    reg_expect(FIR_FRAC + 16'd9, 32'h0, 32'hffff_ffff, "FIR write clears the fraction");
    reg_write(FIR + 16'd9, {16'h0, FIR_UNITY});

    // Control registers
    reg_write(STEP, 32'h0000_2233);
    reg_expect(STEP, 32'h0000_2233, 32'h0000_ffff, "STEP write");
    reg_write(STEP, STEP_RESET);
    reg_write(COMMAND, 32'h0013_2a00);
    reg_expect(COMMAND, 32'h0013_2a00, 32'h001f_3f01, "COMMAND fields");
    reg_write(PASS, 32'hffff_ffff);
    reg_expect(PASS, 32'h0, 32'h0307_ffff, "PASS ignores writes");
    reg_write(STATUS, 32'hffff_ffff);
    check_status(3'b010, "after a write to it");

    // Unlisted addresses read as 0 and ignore writes
    unlisted = '{16'h0001, 16'h000f, 16'h0014, 16'h00ff, 16'h0143, 16'h014f,
                 16'h0153, 16'h015f, 16'h0160, 16'h0fff, 16'h4000, 16'hffff};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      reg_expect(unlisted[i], 32'h0, 32'hffff_ffff, "unlisted address");
    end
    expect_shadow(1'b0, "after the register checks");

    // Default case through its own vectors
    write_setup();
    command(CMD_LOAD, EXPECT_CASE);
    wait_switch_done();
    halves_checked_case = 0;
    wait_dsp(stim_lines + 64);
    if (halves_checked_case < stim_lines)
      fail($sformatf("only %0d of %0d cycles checked against the default case", halves_checked_case, stim_lines));
    load_readback("tests/cases/default/readback.hex", found);
    if (found)
      compare_readback("default registers");
  endtask

  // Every word of every memory macro through the register port
  function automatic logic [31:0] memory_pattern(input logic [15:0] address);
    logic [15:0] mixed;
    mixed = 16'(address * 16'd40503) ^ 16'hc3a5;
    return {address ^ 16'h5a3c, mixed};
  endfunction

  task automatic test_memories();
    logic [15:0] address [5632];
    logic [31:0] data;
    logic [63:0] word;
    int          count;
    int          wrong;
    int          fir_set;
    int          inner_set;
    int          h;
    int          w;
    load_case("default");
    power_up(4);
    expect_mode = EXPECT_DEFAULT;
    access_waits = 1'b1;

    count = 0;
    for (int a = 0; a < 4096; a++)
      address[count + a] = RESIDUAL + 16'(a);
    count += 4096;
    for (int a = 0; a < 1024; a++)
      address[count + a] = INNER_SET + 16'(a);
    count += 1024;
    for (int a = 0; a < 512; a++)
      address[count + a] = FIR_SET + 16'(a);
    count += 512;

    // Complement, then the pattern, which clears every bit set before
    for (int i = 0; i < count; i++)
      reg_write(address[i], ~memory_pattern(address[i]));
    for (int i = 0; i < count; i++)
      reg_write(address[i], memory_pattern(address[i]));
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      reg_read(address[i], data);
      if (data !== memory_pattern(address[i])) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("memory word %04h reads %08h after writes of %08h and %08h", address[i], data,
                         ~memory_pattern(address[i]), memory_pattern(address[i])));
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d memory words read back wrong", wrong, count));
    note($sformatf("%0d memory words written twice and read back", count));

    // RESTORE copies both tap sets into the shadow bank
    expect_mode = EXPECT_NONE;
    fir_set = 45;
    inner_set = 19;
    command(restore_command(fir_set, inner_set), -1);
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 8; s++) begin
        reg_expect(INNER + 16'(8 * r + s), memory_pattern(INNER_SET + 16'(256 * r + 8 * inner_set + s)),
                   32'hffff_ffff, "INNER after RESTORE");
        reg_expect(INNER_FRAC + 16'(8 * r + s), 32'h0, 32'hffff_ffff, "INNER_FRAC after RESTORE");
      end
    h = fir_set / 32;
    for (int r = 0; r < 4; r++) begin
      w = 4 * (fir_set % 32) + r;
      word = {memory_pattern(FIR_SET + 16'(256 * h + 2 * w + 1)), memory_pattern(FIR_SET + 16'(256 * h + 2 * w))};
      for (int i = 0; i < NTAPS; i++) begin
        reg_expect(FIR + 16'(4 * r + i), {16'h0, word[16 * i +: 16]}, 32'hffff_ffff, "FIR after RESTORE");
        reg_expect(FIR_FRAC + 16'(4 * r + i), 32'h0, 32'hffff_ffff, "FIR_FRAC after RESTORE");
      end
    end
  endtask

  // A case with its setup, outputs against the model, then adaptation
  task automatic test_case(input string name, input int pass_limit);
    bit periodic;
    load_case(name);
    periodic = stim_lines == 64;
    if (periodic)
      source = SOURCE_PERIODIC;
    power_up(periodic ? 64 : 4);
    run_case(periodic, pass_limit);
  endtask

  // A further case in the same run, after dsp_rst_n, so that it starts
  // from the reset state and its first pass is pass 1
  task automatic next_case(input string name, input int pass_limit);
    bit periodic;
    restart_case(name, periodic);
    run_case(periodic, pass_limit);
  endtask

  task automatic restart_case(input string name, output bit periodic);
    int first;
    source = SOURCE_ZERO;
    expect_mode = EXPECT_NONE;
    dsp_phase(0.3);
    frame_from = NEVER;
    dsp_reset_assert();
    adapt_start = NEVER;
    expect_from = 0;
    expect_until = NEVER;
    load_case(name);
    periodic = stim_lines == 64;
    if (periodic)
      source = SOURCE_PERIODIC;
    wait_dsp(20);
    dsp_phase(0.4);
    first = round_up4(next_edge() + 8);
    while ((first + 4) % (periodic ? 64 : 4) != 0)
      first += 4;
    frame_from = first;
    dsp_reset_release();
    wait_locked();
    check_status(3'b010, {"before case ", name});
  endtask

  task automatic run_case(input bit periodic, input int pass_limit);
    bit    found;
    string name;
    name = case_name;
    expect_mode = EXPECT_DEFAULT;
    write_setup();
    if (adapt_start != NEVER)
      expect_until = adapt_start + 16000;
    command(CMD_LOAD, EXPECT_CASE);
    wait_switch_done();
    halves_checked_case = 0;
    if (periodic)
      wait_dsp(1100);
    else begin
      start_stream(1);
      wait_until_edge(stream_start + stim_lines + LATENCY + 8);
    end
    if (halves_checked_case < (periodic ? 1000 : stim_lines))
      fail($sformatf("only %0d cycles checked against case %s", halves_checked_case, name));
    load_readback({"tests/cases/", name, "/readback.hex"}, found);
    if (found)
      compare_readback({name, " registers"});
    run_adaptation(pass_limit);
  endtask

  // Workload set and endless stream
  task automatic start_workload();
    load_case("workload");
    power_up(4);
    expect_mode = EXPECT_DEFAULT;
    write_setup();
    command(CMD_LOAD, EXPECT_CASE);
    start_stream(0);
  endtask

  // dsp_rst_n in traffic, cutting writes, and repeated releases
  // An access cut by dsp_rst_n is done again after the reset only if the
  // div4 side had not acknowledged it before the reset. The repeat
  // acknowledges three clk_div4 periods after E(b) at the earliest, and its
  // reg_ack rises two clk_reg cycles after that at the earliest. An
  // acknowledge raised before the reset was raised at least one clk_div4
  // period before E(b) and reaches reg_ack within three clk_reg cycles. The
  // bounds keep half a nanosecond for the sampling of the edges, and no
  // reg_ack may rise between them.
  function automatic realtime kept_latest(input realtime lock_time);
    return lock_time - 4.0 * dsp_period_ns + 3.0 * reg_period_ns + 0.5;
  endfunction

  function automatic realtime repeat_earliest(input realtime lock_time);
    return lock_time + 12.0 * dsp_period_ns + 2.0 * reg_period_ns - 0.5;
  endfunction

  // 1 when the cut access was done again after the reset, judged by the rise
  // of its reg_ack against E(b)
  function automatic bit cut_repeated(input realtime rise, input realtime lock_time, input string what);
    if (rise > kept_latest(lock_time) && rise < repeat_earliest(lock_time))
      fail($sformatf("%s: reg_ack rose %0.2f ns after the divided domains left reset, later than an acknowledge from before the reset (%0.2f ns) and earlier than a repeat's (%0.2f ns)",
                     what, rise - lock_time, kept_latest(lock_time) - lock_time, repeat_earliest(lock_time) - lock_time));
    return rise >= repeat_earliest(lock_time);
  endfunction

  // Moves off a clk_dsp edge by a tenth of its period, so that next_edge()
  // is well defined where a reset edge is set by a delay alone
  task automatic clear_of_dsp_edge();
    real half;
    real phase;
    half = dsp_period_ns / 2.0;
    phase = $realtime / half - $floor($realtime / half);
    if (phase < 0.1 || phase > 0.9)
      #(0.2 * half);
  endtask

  // Reads of STEP cut by a dsp_rst_n pulse of 1 to 2 ns, its fall swept in
  // 0.25 ns steps across the acknowledge round trip. reg_rdata must carry
  // one whole word: STEP's word from before the reset, taken on the
  // acknowledge that answered the read, or the default, taken on the
  // acknowledge of the read done again after the reset. The front end takes
  // the word on an acknowledge that has passed its synchronizer, so a word
  // taken on the repeat's own acknowledge has been steady for two clk_reg
  // cycles, more than the 4 ns of the crossing. A default whose reg_ack rose
  // before that acknowledge could have raised it was taken on an older
  // acknowledge while the read word changed under it.
  task automatic reads_cut_short();
    localparam int          CUTS = 200;
    localparam logic [31:0] WORD = 32'h0000_7777;
    logic [31:0] data;
    realtime     lock_time;
    realtime     rise;
    int          outcome;
    int          answered;
    int          again;
    int          early;
    answered = 0;
    again = 0;
    early = 0;
    for (int k = 0; k < CUTS; k++) begin
      reg_write(STEP, WORD);
      fork
        begin
          access_waits = 1'b1;
          access_limit = 1000;
          port_access(1'b0, STEP, 32'h0, data, outcome);
          rise = acknowledge_rise_time;
          access_waits = 1'b0;
          access_limit = 100;
        end
        begin
          @(posedge reg_req);
          #(20.0 + 0.25 * k);
          clear_of_dsp_edge();
          dsp_reset_assert();
          #(1.0 + 0.25 * (k % 5));
          clear_of_dsp_edge();
          dsp_reset_release();
        end
      join
      wait_locked();
      lock_time = edge_time[lock_b % HISTORY];
      if (outcome != ACCESS_DONE)
        fail($sformatf("cut read %0d of STEP: %s", k, outcome_text(outcome)));
      else if (data[15:0] === WORD[15:0])
        answered++;
      else if (data[15:0] === STEP_RESET[15:0]) begin
        if (rise < repeat_earliest(lock_time)) begin
          early++;
          if (early <= 5)
            fail($sformatf("cut read %0d of STEP: the default taken with reg_ack %0.2f ns after the divided domains left reset, before the repeat's acknowledge could raise it (%0.2f ns)",
                           k, rise - lock_time, repeat_earliest(lock_time) - lock_time));
          else
            fail_quietly("default read taken on an older acknowledge");
        end else
          again++;
      end else
        fail($sformatf("cut read %0d of STEP returns %08h, neither %08h nor the default", k, data, WORD));
    end
    note($sformatf("%0d reads of STEP cut by dsp_rst_n pulses of 1 to 2 ns: %0d return the word from before the reset, %0d the default on the repeat's acknowledge, %0d the default earlier",
                   CUTS, answered, again, early));
    if (answered == 0 || again == 0)
      fail("the cut reads did not give both outcomes");
  endtask

  task automatic test_dsp_reset();
    logic [31:0] data;
    logic [31:0] written;
    int          releases;
    int          index;
    int          phase_seen [4];
    realtime     lock_time;
    realtime     reset_time;
    realtime     written_late;
    bit          repeated;
    start_workload();
    wait_dsp(1500);

    // Mid-traffic reset, with a read held from the first clk_reg cycle after it
    dsp_phase(0.3);
    dsp_reset_assert();
    wait_dsp(20);
    dsp_phase(0.6);
    dsp_reset_release();
    access_waits = 1'b1;
    reg_read(INNER + 16'd5, data);
    access_waits = 1'b0;
    wait_locked();
    if (acknowledge_rise_time < edge_time[lock_b % HISTORY])
      fail("read held over dsp_rst_n was answered before the divided domains left reset");
    if (data !== 32'h0)
      fail($sformatf("INNER 5 reads %08h after dsp_rst_n, default 0", data));
    check_status(3'b010, "after mid-traffic dsp_rst_n");
    expect_defaults("after mid-traffic dsp_rst_n");
    wait_dsp(300);

    // Writes cut by dsp_rst_n at several points of the access
    for (int k = 0; k < 10; k++) begin
      written = 32'h8421_0000 | 32'(k + 1);
      fork
        begin
          access_waits = 1'b1;
          access_limit = 1000;
          reg_write(INNER + 16'(8 + k), written);
          access_waits = 1'b0;
          access_limit = 100;
        end
        begin
          @(posedge reg_req);
          #(2.0 + 9.0 * k);
          dsp_phase(0.3);
          dsp_reset_assert();
          reset_time = $realtime;
          #(dsp_period_ns * random_range(4, 24));
          dsp_reset_release();
        end
      join
      written_late = acknowledge_rise_time;
      reset_time = reset_time - request_time;
      wait_locked();
      lock_time = edge_time[lock_b % HISTORY];
      repeated = cut_repeated(written_late, lock_time, $sformatf("write cut %0d", k));
      if (repeated)
        reg_expect(INNER + 16'(8 + k), written, 32'hffff_ffff, "write done again after dsp_rst_n");
      else
        reg_expect(INNER + 16'(8 + k), 32'h0, 32'hffff_ffff, "write acknowledged before dsp_rst_n took effect");
      if (repeated)
        note($sformatf("write cut %0d at %0.1f ns after the request: reg_ack %0.1f ns after the divided domains left reset, done again",
                       k, reset_time, written_late - lock_time));
      else
        note($sformatf("write cut %0d at %0.1f ns after the request: reg_ack %0.1f ns after the divided domains left reset, acknowledged before the reset",
                       k, reset_time, written_late - lock_time));
    end

    // Reads cut by short pulses
    reads_cut_short();

    // Repeated releases at random points: same divider phase and latency
    releases = 100;
    void'($value$plusargs("releases=%d", releases));
    phase_seen = '{0, 0, 0, 0};
    for (int k = 0; k < releases; k++) begin
      wait_dsp(random_range(0, 40));
      #(dsp_period_ns * (0.13 + 0.74 * random_range(0, 100) / 101.0));
      dsp_reset_assert();
      wait_dsp(random_range(2, 30));
      #(dsp_period_ns * (0.13 + 0.74 * random_range(0, 100) / 101.0));
      dsp_reset_release();
      if (k % 10 == 0) begin
        access_waits = 1'b1;
        reg_expect(STEP, STEP_RESET, 32'h0000_ffff, "STEP read from the first clk_reg cycle after dsp_rst_n");
        access_waits = 1'b0;
      end
      index = dsp_edge;
      while (lock_b < 0 && dsp_edge < index + 200)
        @(posedge clk_dsp);
      if (lock_b < 0)
        fail($sformatf("release %0d: no lock", k));
      else begin
        phase_seen[lock_b % 4]++;
        wait_until_edge(lock_b + LATENCY + 12);
      end
    end
    note($sformatf("%0d releases: divided domains left reset at frame phase 0 %0d times, phases 1 to 3 %0d, %0d, %0d times",
                   releases, phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3]));
    note($sformatf("lock to the earlier of two candidate frames %0d times, to the later %0d times", early_locks, late_locks));
    note($sformatf("acq_valid low at most %0d clk_dsp edges after dsp_rst_n fell", valid_fall_max));
    if (phase_seen[1] + phase_seen[2] + phase_seen[3] != 0)
      fail("divider phase differs between releases");
    wait_dsp(100);
  endtask

  // dsp_rst_n cutting a write whose acknowledge is in flight, with adc_frame
  // periodic, held high, every three cycles or absent during the reset. A
  // write that the div4 side acknowledged before the reset must be undone by
  // it, and one done again after it must be in place (cut_repeated).
  task automatic test_reset_frames();
    localparam int CUTS = 40;
    string       pattern_name [4];
    logic [15:0] address;
    logic [31:0] written;
    realtime     lock_time;
    realtime     written_rise;
    int          undone;
    int          kept;
    int          near_release;
    pattern_name = '{"periodic", "held high", "every three cycles", "absent"};
    near_release = 0;
    start_workload();
    wait_dsp(1500);

    for (int pattern = FRAMES_PERIODIC; pattern <= FRAMES_NONE; pattern++) begin
      undone = 0;
      kept = 0;
      for (int k = 0; k < CUTS; k++) begin
        address = INNER + 16'((8 * pattern + k) % 32);
        written = 32'h8421_0000 | 32'(256 * pattern + k + 1);
        fork
          begin
            access_waits = 1'b1;
            access_limit = 1000;
            reg_write(address, written);
            access_waits = 1'b0;
            access_limit = 100;
          end
          begin
            @(posedge reg_req);
            #(24.0 + 0.36 * random_range(0, 100));
            dsp_phase(0.3);
            dsp_reset_assert();
            frame_pattern = pattern;
            pattern_from = next_edge();
            pattern_to = NEVER;
            wait_dsp(random_range(1, 12));
            #(dsp_period_ns * (0.1 + 0.008 * random_range(0, 100)));
            pattern_to = next_edge();
            dsp_reset_release();
          end
        join
        written_rise = acknowledge_rise_time;
        wait_locked();
        lock_time = edge_time[lock_b % HISTORY];
        if (cut_repeated(written_rise, lock_time, {"cut write, frames ", pattern_name[pattern]})) begin
          reg_expect(address, written, 32'hffff_ffff,
                     {"write done again after the divided domains left reset, frames ", pattern_name[pattern]});
          kept++;
        end else begin
          reg_expect(address, 32'h0, 32'hffff_ffff,
                     {"write acknowledged before the reset, frames ", pattern_name[pattern]});
          undone++;
          if (written_rise > lock_time - 4.0 * dsp_period_ns)
            near_release++;
        end
      end
      note($sformatf("adc_frame %s in reset: %0d cut writes acknowledged before the reset, %0d done again after it",
                     pattern_name[pattern], undone, kept));
    end
    frame_pattern = FRAMES_PERIODIC;
    pattern_from = NEVER;
    note($sformatf("%0d writes acknowledged before the reset whose reg_ack rose later than one clk_div4 period before the divided domains left reset", near_release));
    if (near_release == 0)
      fail("no cut write acknowledged before the reset reached reg_ack later than one clk_div4 period before the divided domains left reset");
    check_status(3'b010, "after the cut writes");
    expect_defaults("after the cut writes");
    wait_dsp(100);
  endtask

  // reg_rst_n cutting accesses at several points, datapath running
  // reg_rst_n from now for the given number of clk_reg rising edges, released
  // early in a clk_reg cycle
  task automatic reg_reset_pulse(input int cycles);
    port_resets++;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk_reg);
    #(0.37 * reg_period_ns);
    reg_rst_n = 1'b1;
    idle_edge = -1;
    port_reset_seen = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    int          outcome;
    int          target;
    int          other;
    int          first_cycles;
    realtime     release_time;
    bit          acked;
    start_workload();

    for (int k = 0; k < 20; k++) begin
      target = (5 * k) % 32;
      other = (target + 11) % 32;
      old_value = shadow_inner[target];
      new_value = ~old_value;
      acked = 1'b0;
      fork
        begin
          port_access(k % 5 != 4, INNER + 16'(target), new_value, unused, outcome);
          acked = last_acked;
        end
        begin
          @(posedge reg_req);
          #(0.4 + 6.3 * k);
          reg_reset_pulse(1 + k % 4);
          release_time = $realtime;
        end
      join

      // First request from the first clk_reg cycle after the release
      first_cycles = reg_edge;
      if (k % 2 == 0)
        check_status(3'b010, "first access after reg_rst_n");
      else
        reg_expect(INNER + 16'(other), shadow_inner[other], 32'hffff_ffff, "first access after reg_rst_n");
      first_cycles = reg_edge - first_cycles;
      // After a pulse shorter than the front end's synchronizer an old
      // acknowledge may still be high at the release, and the host waits.
      if (k % 4 >= 2 && request_time - release_time > reg_period_ns + HOST_NS + 0.1)
        fail("first access after reg_rst_n was not requested in the first clk_reg cycle");

      // The cut write is done whole or not at all
      reg_read(INNER + 16'(target), data);
      if (k % 5 == 4) begin
        if (data !== old_value)
          fail($sformatf("cut read %0d changed INNER %0d to %08h", k, target, data));
      end else if (data === new_value)
        shadow_inner[target] = new_value;
      else if (data !== old_value)
        fail($sformatf("cut write %0d left INNER %0d at %08h, neither %08h nor %08h",
                       k, target, data, old_value, new_value));
      else if (acked)
        fail($sformatf("cut write %0d was acknowledged but INNER %0d keeps %08h", k, target, data));
      note($sformatf("cut %0d at %0.1f ns after the request: %s, acknowledged %0d, first access took %0d cycles",
                     k, 0.4 + 6.3 * k, data === new_value ? "written" : "not written", acked, first_cycles));
    end

    // Port reset while idle leaves the datapath and STATUS alone
    reg_reset_pulse(2);
    check_status(3'b010, "after an idle reg_rst_n");
    wait_dsp(200);
  endtask

  // reg_rst_n just after reg_ack rose, with clk_dsp slowed so far that the
  // div4 side still holds the old acknowledge when the 16-cycle wait ends.
  // The acknowledged access must be done once, and the first access after
  // the release, STATUS included, must wait for the old acknowledge to fall
  // and then be served.
  task automatic test_late_ack();
    logic [31:0] inner [32];
    logic [31:0] data;
    logic [31:0] cut_data;
    logic [31:0] fraction;
    logic [15:0] cut_address;
    logic [15:0] first_address;
    realtime     old_ack_time;
    realtime     earliest;
    realtime     release_time;
    realtime     first_ack_time;
    int          outcome;
    int          first_limit;
    int          first_cycles;
    int          first_longest;
    int          first_shortest;
    int          target;
    bit          cut_write;
    bit          first_status;
    string       cut_kind;
    load_case("default");
    power_up(4);
    expect_mode = EXPECT_DEFAULT;

    // The first access after a release also waits out the reset
    // synchronizer, 16 cycles and the old acknowledge
    access_max = access_bound();
    first_limit = 2 + 16 + int'($ceil(12.0 * dsp_period_ns / reg_period_ns)) + 3 + access_max;
    access_limit = 2 * first_limit;
    first_longest = 0;
    first_shortest = NEVER;

    for (int p = 0; p < 32; p++) begin
      inner[p] = random_inner_word();
      reg_write(INNER + 16'(p), inner[p]);
    end

    for (int k = 0; k < 12; k++) begin
      cut_write = k % 2 == 0;
      first_status = k % 4 >= 2;
      cut_kind = "read";
      if (cut_write)
        cut_kind = "write";
      target = cut_write ? k : 16 + k;
      cut_address = INNER + 16'(target);
      if (cut_write)
        inner[target] = random_inner_word();

      // Cut access, reset from 0.2 to 1.7 clk_reg cycles after reg_ack rose
      fork
        port_access(cut_write, cut_address, inner[target], cut_data, outcome);
        begin
          @(posedge reg_ack);
          old_ack_time = $realtime;
          #(reg_period_ns * (0.2 + 0.5 * (k % 4)));
          reg_reset_pulse(2 + k % 3);
          release_time = $realtime;
        end
      join
      if (!cut_write && cut_data !== inner[target])
        fail($sformatf("read of INNER %0d cut by reg_rst_n after reg_ack returned %08h, %08h expected",
                       target, cut_data, inner[target]));

      // First access, requested in the first clk_reg cycle after the release
      fraction = random_word() & 32'h3fff_ffff;
      if (first_status)
        first_address = STATUS;
      else
        first_address = cut_write ? INNER_FRAC + 16'(target) : INNER + 16'(20 + k);
      access_waits = 1'b1;
      port_access(cut_write && !first_status, first_address, fraction, data, outcome);
      access_waits = 1'b0;
      first_ack_time = acknowledge_time;
      if (outcome != ACCESS_DONE)
        fail($sformatf("first access after reg_rst_n to %04h: %s", first_address, outcome_text(outcome)));
      if (request_time - release_time > reg_period_ns + HOST_NS + 0.1)
        fail("first access after reg_rst_n was not requested in the first clk_reg cycle");
      if (first_status && data[2:0] !== 3'b010)
        fail($sformatf("STATUS read first after reg_rst_n returned %08h", data));
      else if (!first_status && !cut_write && data !== inner[20 + k])
        fail($sformatf("first read after reg_rst_n returned %08h, INNER %0d holds %08h (the cut read returned %08h)",
                       data, 20 + k, inner[20 + k], cut_data));

      // The old request fell two clk_reg cycles before reg_ack rose at the
      // earliest. The div4 side sees it fall through two clk_div4 stages, and
      // only then lowers the old acknowledge, which the front end sees
      // through two clk_reg stages. A forwarded access then crosses both ways
      // once more.
      if (first_status)
        earliest = old_ack_time - reg_period_ns + 4.0 * dsp_period_ns;
      else
        earliest = old_ack_time + 8.0 * dsp_period_ns;
      if (first_ack_time < earliest)
        fail($sformatf("first access to %04h after reg_rst_n answered %0.1f ns after the old reg_ack rose, %0.1f ns at the earliest",
                       first_address, first_ack_time - old_ack_time, earliest - old_ack_time));
      first_cycles = int'($ceil((first_ack_time - request_time) / reg_period_ns));
      if (first_cycles > first_limit)
        fail($sformatf("first access after reg_rst_n took %0d clk_reg cycles, %0d at most", first_cycles, first_limit));
      if (first_cycles > first_longest)
        first_longest = first_cycles;
      if (first_cycles < first_shortest)
        first_shortest = first_cycles;

      // Each access done exactly once
      reg_expect(INNER + 16'(target), inner[target], 32'hffff_ffff,
                 cut_write ? "INNER written by an access cut after reg_ack" : "INNER read by an access cut after reg_ack");
      if (cut_write && !first_status)
        reg_expect(INNER_FRAC + 16'(target), {{2{fraction[29]}}, fraction[29:0]}, 32'hffff_ffff,
                   "INNER_FRAC written by the first access after reg_rst_n");
      note($sformatf("cut %0d: %s of INNER %0d, reg_rst_n %0.1f ns after reg_ack, first access to %04h %0d cycles, answered %0.1f ns after the old reg_ack",
                     k, cut_kind, target, reg_period_ns * (0.2 + 0.5 * (k % 4)), first_address,
                     first_cycles, first_ack_time - old_ack_time));
    end
    note($sformatf("first accesses after reg_rst_n took %0d to %0d clk_reg cycles, %0d at most",
                   first_shortest, first_longest, first_limit));
    access_limit = 100;
    check_status(3'b010, "after the port resets");
  endtask

  // Missing and misplaced adc_frame
  task automatic test_frame();
    logic [31:0] data;
    int          first;
    load_case("default");
    source = SOURCE_STREAM;
    stream_passes = 0;
    stream_start = 4;

    // Both resets released, no adc_frame
    release_port_reset();
    dsp_phase(0.4);
    dsp_reset_release();
    wait_dsp(400);
    check_status(3'b001, "without adc_frame");

    // A read waits while the divided domains are held in reset
    fork
      begin
        access_waits = 1'b1;
        access_limit = 2000;
        reg_read(CTRL, data);
        access_waits = 1'b0;
        access_limit = 100;
      end
      begin
        #(3000.0);
        if (reg_ack !== 1'b0 || accesses == 0)
          fail("read of CTRL without adc_frame did not wait");
        first = round_up4(next_edge() + 8);
        set_frame_from(first);
      end
    join
    if (lock_b < 0 || acknowledge_rise_time < edge_time[lock_b % HISTORY])
      fail("read of CTRL was answered before the divided domains left reset");
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %08h after the lock, default 0", data));
    wait_locked();
    check_status(3'b010, "after the first adc_frame");
    expect_mode = EXPECT_DEFAULT;
    wait_dsp(400);

    // Missing frames after the lock are not errors
    frame_off_from = next_edge() + 8;
    frame_off_to = frame_off_from + 200;
    wait_dsp(300);
    check_status(3'b010, "after missing adc_frame pulses");

    // Frames in wrong cycles set the error and keep the phase
    for (int offset = 1; offset < 4; offset++) begin
      extra_frame_at = round_up4(next_edge() + 8) + 4 * offset + offset;
      wait_dsp(100);
      check_status(3'b110, $sformatf("after adc_frame at frame phase %0d", offset));
    end
    extra_frame_at = NEVER;
    wait_dsp(200);

    // Only a reset of the clk_dsp domain clears it
    reg_reset_pulse(2);
    check_status(3'b110, "after reg_rst_n");
    dsp_phase(0.3);
    dsp_reset_assert();
    wait_reg(5);
    check_status(3'b001, "during dsp_rst_n");
    dsp_phase(0.3);
    dsp_reset_release();
    wait_locked();
    check_status(3'b010, "after dsp_rst_n");
    wait_dsp(200);

    // The first adc_frame after a reset sets the phase wherever it falls.
    // Both locks below load the counter while it is odd, where the gates
    // must stay closed. The lock at frame phase 1 is outside the bench's
    // cycle numbering, so only the port and acq_phase are checked there.
    dsp_phase(0.3);
    frame_off_from = next_edge();
    frame_off_to = NEVER;
    dsp_reset_assert();
    valid_quiet_from = NEVER;
    wait_dsp(20);
    dsp_phase(0.3);
    dsp_reset_release();
    wait_dsp(20);
    first = round_up4(next_edge() + 8) + 1;
    extra_frame_at = first;
    wait_until_edge(first + 40);
    if (acq_valid !== 1'b1)
      fail("acq_valid low 40 cycles after a lock at frame phase 1");
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_dsp);
      if (acq_phase !== ((dsp_edge - first) % 2 == 1))
        fail($sformatf("acq_phase %b at edge %0d after a lock at input cycle %0d", acq_phase, dsp_edge, first));
    end
    check_status(3'b010, "after a first adc_frame at frame phase 1");

    extra_frame_at = NEVER;
    dsp_phase(0.3);
    dsp_reset_assert();
    frame_off_to = next_edge();
    wait_dsp(20);
    dsp_phase(0.3);
    dsp_reset_release();
    wait_locked();
    check_status(3'b010, "after a lock at frame phase 1 and dsp_rst_n");
    wait_dsp(200);
  endtask

  // Coefficient loads at several points against the frame
  task automatic test_load();
    load_case("workload");
    power_up(4);
    expect_mode = EXPECT_DEFAULT;
    start_stream(0);

    // Nothing written to the shadow bank reaches the datapath before a load
    write_case_set();
    wait_dsp(200);
    for (int k = 0; k < 3; k++) begin
      #(random_range(0, 97) * 0.37);
      command(CMD_LOAD, EXPECT_CASE);
      wait_switch_done();
      write_default_set();
      #(random_range(0, 97) * 0.37);
      command(CMD_LOAD, EXPECT_DEFAULT);
      wait_switch_done();
      write_case_set();
    end

    // RESTORE from the tap-set memories
    write_tap_sets(37, 21, 1'b1);
    write_tap_sets(2, 5, 1'b0);
    for (int k = 0; k < 2; k++) begin
      #(random_range(0, 97) * 0.37);
      command(restore_command(37, 21), EXPECT_CASE);
      wait_switch_done();
      reg_expect(COMMAND, restore_command(37, 21), 32'h001f_3f00, "COMMAND after RESTORE");
      expect_shadow(1'b1, "after RESTORE of the case set");
      #(random_range(0, 97) * 0.37);
      command(restore_command(2, 5), EXPECT_DEFAULT);
      wait_switch_done();
      expect_shadow(1'b0, "after RESTORE of the default set");
    end
    if (switches_done != 10)
      fail($sformatf("%0d of 10 coefficient changes were seen", switches_done));
    wait_dsp(200);
  endtask

  // ==========================================================================
  // Requests that meet
  // ==========================================================================
  int          restart_edge = NEVER;
  int          restart_count = 0;
  int          pass_known = 0;
  int          pass_old_request = -1;
  int          pass_new_ack = -1;
  int          other_count = 0;
  logic [15:0] other_address [64];
  logic [31:0] other_data [64];

  // Every PASS read of the collide run goes through here, so that a pass
  // restarted by a command is held to its earliest completion
  task automatic read_pass(output logic [31:0] word);
    reg_read(PASS, word);
    if (int'(word[15:0]) == pass_known)
      pass_old_request = request_edge;
    else begin
      pass_known = int'(word[15:0]);
      pass_new_ack = acknowledge_edge;
    end
    if (restart_edge != NEVER && int'(word[15:0]) > restart_count) begin
      if (acknowledge_edge < restart_edge + RESTART_EDGES)
        fail($sformatf("pass %0d completed %0d edges after the command that restarted it, %0d at the earliest",
                       restart_count + 1, acknowledge_edge - restart_edge, RESTART_EDGES));
      note($sformatf("pass %0d, restarted by the command at edge %0d, completed %0d to %0d edges after it",
                     restart_count + 1, restart_edge, pass_old_request - restart_edge, acknowledge_edge - restart_edge));
      restart_edge = NEVER;
    end
  endtask

  task automatic wait_pass_bit(input int count, input int bit_index, output logic [31:0] word);
    int limit;
    limit = dsp_edge + 2 * RESTART_EDGES;
    do
      read_pass(word);
    while (!word[bit_index] && int'(word[15:0]) == count && dsp_edge < limit);
    if (int'(word[15:0]) != count || !word[bit_index])
      fail($sformatf("PASS reads %08h while the bench waits for %s of pass %0d", word,
                     bit_index == COLLECTING ? "the collection" : "the steps", count + 1));
  endtask

  task automatic wait_pass_count(input int count, output logic [31:0] word);
    int limit;
    limit = dsp_edge + 2 * RESTART_EDGES;
    do
      read_pass(word);
    while (int'(word[15:0]) < count && dsp_edge < limit);
    if (int'(word[15:0]) != count)
      fail($sformatf("PASS shows %0d completed passes, %0d expected", word[15:0], count));
    else if (word[18:16] != 3'(pass_kind(count - 1)))
      fail($sformatf("pass %0d reported kind %0d, expected %0d", count, word[18:16], pass_kind(count - 1)));
  endtask

  task automatic expect_stepping(input int count, input string what);
    logic [31:0] word;
    read_pass(word);
    if (!word[STEPPING] || int'(word[15:0]) != count)
      fail($sformatf("%s did not all land while pass %0d stepped (PASS %08h)", what, count + 1, word));
  endtask

  task automatic expect_passes(input int count, input string what);
    logic [31:0] word;
    read_pass(word);
    if (int'(word[15:0]) != count)
      fail($sformatf("%s: PASS shows %0d completed passes, %0d expected", what, word[15:0], count));
  endtask

  // One round of polls while a command waits. COMMAND is read before PASS,
  // so a command found done while PASS still shows the steps did not wait.
  task automatic poll_command(input int count, inout int steps_seen, output bit done);
    logic [31:0] data;
    logic [31:0] word;
    reg_read(COMMAND, data);
    done = !data[0];
    if (pass_known > count)
      return;
    read_pass(word);
    if (word[STEPPING] && int'(word[15:0]) == count) begin
      steps_seen = request_edge;
      if (done)
        fail($sformatf("COMMAND reads done while pass %0d still steps", count + 1));
    end
  endtask

  // A command written during the steps waits for the pass to end and shares
  // its load: one change of the outputs, after the last sight of the steps
  task automatic expect_shared_load(input int count, input int switches, input int steps_seen, input string what);
    expect_passes(count + 1, what);
    if (steps_seen < 0)
      fail($sformatf("%s: no PASS read after the command showed the steps, so the row was not driven", what));
    if (set_switches != switches + 1)
      fail($sformatf("%s: the outputs changed set %0d times, once expected", what, set_switches - switches));
    else if (set_switch_edge <= steps_seen)
      fail($sformatf("%s: load at edge %0d, while the steps still ran at edge %0d", what, set_switch_edge, steps_seen));
    note($sformatf("%s: steps last seen at edge %0d, load at edge %0d, COMMAND done by edge %0d",
                   what, steps_seen, set_switch_edge, acknowledge_edge));
  endtask

  // One tap-set access while a RESTORE is busy: a read of the set that it
  // copies, or a write to another set of the same memories
  task automatic tap_access(input int k, input int fir_set, input int inner_set, input int other_fir,
                            input int other_inner);
    int path;
    int r;
    r = (k / 4) % 4;
    path = 8 * r + (k / 2) % 8;
    case (k % 4)
      0: reg_expect(inner_set_address(inner_set, path), tap_inner[inner_set][path], 32'hffff_ffff,
                    "INNER_SET read while a RESTORE is busy");
      1: reg_expect(fir_set_address(fir_set, r, (k / 4) % 2), fir_set_half(fir_set, r, (k / 4) % 2), 32'hffff_ffff,
                    "FIR_SET read while a RESTORE is busy");
      2: begin
        tap_inner[other_inner][path] = random_inner_word();
        other_address[other_count] = inner_set_address(other_inner, path);
        other_data[other_count] = tap_inner[other_inner][path];
      end
      default: begin
        for (int i = 0; i < NTAPS; i++)
          tap_fir[other_fir][r][i] = random_tap(i);
        other_address[other_count] = fir_set_address(other_fir, r, 0);
        other_data[other_count] = fir_set_half(other_fir, r, 0);
      end
    endcase
    if (k % 4 >= 2) begin
      reg_write(other_address[other_count], other_data[other_count]);
      for (int i = 0; i < other_count; i++)
        if (other_address[i] == other_address[other_count]) begin
          other_data[i] = other_data[other_count];
          other_count--;
          break;
        end
      other_count++;
    end
  endtask

  // Shadow writes while a LOAD waits for the steps to end, across the load,
  // and two after it. The load must take every write done before it and
  // none requested after it.
  task automatic writes_across_load(input int count, output int steps_seen);
    logic [31:0] inner;
    int          path;
    int          after_load;
    int          writes;
    int          lowest;
    int          highest;
    bit          bounded;
    bit          done;
    after_load = 0;
    writes = 0;
    steps_seen = -1;
    done = 1'b0;
    while (after_load < 2 && writes < 400) begin
      path = (3 * writes + 2) % 32;
      inner = mirror_inner[path];
      inner[9:0] = inner[9:0] + 10'd37;
      shadow_write(INNER + 16'(path), inner, 1'b1);
      writes++;
      if (done)
        after_load++;
      else
        poll_command(count, steps_seen, done);
    end
    if (!done)
      fail($sformatf("LOAD during the steps of pass %0d not done after %0d shadow writes", count + 1, writes));

    lowest = 0;
    highest = set_count - 1;
    bounded = 1'b0;
    for (int set = 1; set < set_count; set++) begin
      if (set_done[set] < pass_old_request)
        lowest = set;
      if (!bounded && set_request[set] > pass_new_ack) begin
        highest = set - 1;
        bounded = 1'b1;
      end
    end
    check_live(lowest, highest, $sformatf("shadow writes across the load of pass %0d", count + 1));
    note($sformatf("pass %0d: %0d shadow writes across its load, which took set %0d of %0d to %0d",
                   count + 1, writes, set_live, lowest, highest));
  endtask

  // Shadow rows on a stream. The first two passes step by zero, so that the
  // shadow bank changes only through the port.
  task automatic collide_shadow();
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] written [4];
    int          path;
    int          difference;
    int          switches;
    int          steps_seen;
    int          rounds;
    int          writes;
    bit          done;

    load_case("workload");
    power_up(4);
    start_stream(0);
    mirror_defaults();
    track_start();
    reg_write(STEP, 32'h0);
    write_random_tap_set(50, 12);
    write_random_tap_set(9, 30);

    // Case set. Its outputs are compared with the model's as well, which
    // holds the bench arithmetic to the model.
    for (int i = 0; i < setup_lines; i++)
      shadow_write(setup_addr[i], setup_data[i], 1'b1);
    command(CMD_LOAD, -1);
    expect_from = acknowledge_edge;
    expect_until = expect_from + 2000;
    expect_mode = EXPECT_CASE;
    check_live(set_count - 1, set_count - 1, "load of the case set");
    wait_until_edge(expect_until + LATENCY + 4);
    expect_mode = EXPECT_NONE;
    if (halves_checked_case < 1500)
      fail($sformatf("only %0d cycles checked against the model and the bench arithmetic", halves_checked_case));

    // Pass 1, inner offset: LOAD while it collects, which restarts it
    reg_write(CTRL, 32'h1);
    wait_pass_bit(0, COLLECTING, word);
    wait_dsp(RESTART_DELAY);
    for (int k = 0; k < 4; k++)
      shadow_write(INNER + 16'(7 * k + 3), random_inner_word(), 1'b1);
    read_pass(word);
    if (!word[COLLECTING])
      fail($sformatf("pass 1 no longer collects before the LOAD (PASS %08h)", word));
    reg_write(COMMAND, CMD_LOAD);
    restart_edge = request_edge;
    restart_count = 0;
    wait_not_busy(CMD_LOAD);
    check_live(set_count - 1, set_count - 1, "LOAD while pass 1 collects");

    // Shadow writes against its steps, then a LOAD during them with more
    // writes until and after the pass's load
    wait_pass_bit(0, STEPPING, word);
    for (int k = 0; k < 6; k++) begin
      path = (5 * k + 1) % 32;
      if (k % 2 == 0)
        shadow_write(INNER + 16'(path), random_inner_word(), 1'b1);
      else
        shadow_write(INNER_FRAC + 16'(path), random_word() & 32'h3fff_ffff, 1'b1);
    end
    expect_stepping(0, "INNER and INNER_FRAC writes");
    switches = set_switches;
    reg_write(COMMAND, CMD_LOAD);
    writes_across_load(0, steps_seen);
    expect_shared_load(0, switches, steps_seen, "LOAD during the steps of pass 1");
    expect_mirror("after pass 1, with shadow writes against its steps and load");

    // Pass 2, first-rank tap 0: RESTORE while it collects, which restarts it
    wait_pass_bit(1, COLLECTING, word);
    wait_dsp(RESTART_DELAY);
    track_rebase();
    restore_mirror(9, 30);
    add_set(next_edge(), NEVER);
    reg_write(COMMAND, restore_command(9, 30));
    restart_edge = request_edge;
    restart_count = 1;
    wait_not_busy(restore_command(9, 30));
    set_done[set_count - 1] = acknowledge_edge;
    check_live(set_count - 1, set_count - 1, "RESTORE while pass 2 collects");

    // Writes against its steps, each read back at once, and then a RESTORE
    // during them. The RESTORE replaces those writes before the one load,
    // so they never reach the outputs. While it is busy the tap-set
    // memories are read and written, and INNER 9 is written again and
    // again, which the host must not do.
    wait_pass_bit(1, STEPPING, word);
    for (int k = 0; k < 4; k++) begin
      value = {16'h0, random_tap(0)};
      shadow_write(FIR + 16'(4 * k), value, 1'b0);
      reg_expect(FIR + 16'(4 * k), value, 32'hffff_ffff, "FIR written against the steps of pass 2");
      value = random_inner_word();
      shadow_write(INNER + 16'(8 * k + 5), value, 1'b0);
      reg_expect(INNER + 16'(8 * k + 5), value, 32'hffff_ffff, "INNER written during the steps of pass 2");
    end
    expect_stepping(1, "FIR and INNER writes and their reads");
    bar_set("RESTORE written during the steps of pass 2, which must replace it before the one load");
    track_rebase();
    restore_mirror(50, 12);
    add_set(next_edge(), NEVER);
    switches = set_switches;
    steps_seen = -1;
    rounds = 0;
    reg_write(COMMAND, restore_command(50, 12));
    writes = 0;
    do begin
      value = random_inner_word();
      mirror_inner[9] = value;
      add_set(next_edge(), NEVER);
      reg_write(INNER + 16'd9, value);
      writes++;
      if (rounds % 2 == 0)
        tap_access(rounds / 2, 50, 12, 51, 13);
      poll_command(1, steps_seen, done);
      rounds++;
    end while (!done && rounds < 200);
    check_live(1, set_count - 1, "RESTORE during the steps of pass 2");
    expect_shared_load(1, switches, steps_seen, "RESTORE during the steps of pass 2");
    barred_set = 1'b0;

    // INNER 9 ends as the tap set's word or the last port write
    reg_read(INNER + 16'd9, data);
    if (data !== value && data !== tap_inner[12][9])
      fail($sformatf("INNER 9 reads %08h after writes during a RESTORE, %08h or %08h expected",
                     data, value, tap_inner[12][9]));
    note($sformatf("RESTORE during the steps of pass 2: INNER 9 written %0d times while COMMAND read busy, ends as %s",
                   writes, data === value ? "the last port write" : "the tap set's word"));
    restore_mirror(50, 12);
    mirror_inner[9] = data;
    expect_mirror("after a RESTORE during the steps of pass 2");

    // Pass 3, inner gain with MU_INNER 64: gain writes against steps that
    // move g. The outputs are not followed again until the shadow bank has
    // been read back.
    reg_write(STEP, 32'h0000_0040);
    wait_pass_bit(2, STEPPING, word);
    tracking = 1'b0;
    for (int r = 0; r < 4; r++) begin
      path = 8 * r + 3;
      written[r] = mirror_inner[path];
      written[r][20:10] = written[r][20:10] + 11'd500;
      shadow_write(INNER + 16'(path), written[r], 1'b0);
    end
    expect_stepping(2, "INNER writes against steps of MU_INNER 64");
    wait_pass_count(3, word);
    reg_write(CTRL, 32'h0);

    // Up to 256 steps and the average restore follow each write, which move
    // g by at most (256 + 256) 64 / 1024 + 1 = 33. Offset and skew stay.
    for (int p = 0; p < 32; p++) begin
      reg_read(INNER + 16'(p), data);
      if (data[9:0] !== mirror_inner[p][9:0] || data[31:21] !== mirror_inner[p][31:21])
        fail($sformatf("INNER %0d reads %08h after a gain pass, offset and skew of %08h expected",
                       p, data, mirror_inner[p]));
      if (p % 8 == 3) begin
        difference = int'($signed(data[20:10])) - int'($signed(written[p / 8][20:10]));
        if (difference > 33 || difference < -33)
          fail($sformatf("INNER %0d reads gain %0d after pass 3, %0d from the gain written during its steps",
                         p, int'($signed(data[20:10])), difference));
      end
      mirror_inner[p] = data;
      reg_read(INNER_FRAC + 16'(p), data);
      if (data[9:0] !== mirror_inner_frac[p][9:0] || data[29:20] !== mirror_inner_frac[p][29:20])
        fail($sformatf("INNER_FRAC %0d reads %08h after a gain pass, offset and skew fractions of %08h expected",
                       p, data, mirror_inner_frac[p]));
      mirror_inner_frac[p] = data[29:0];
    end
    expect_mirror("after pass 3");
    track_start();
    wait_dsp(400);

    for (int k = 0; k < other_count; k++)
      reg_expect(other_address[k], other_data[k], 32'hffff_ffff, "tap-set word written while a RESTORE was busy");
    tracking = 1'b0;
    note($sformatf("%0d frames matched the expected coefficient sets, %0d set changes", frames_tracked, set_switches));
  endtask

  // reg_rst_n falls during an access at a chosen point, and reg_ack must be
  // low from the second clk_reg edge after the fall. The request stays high
  // until then, so that only the reset can take reg_ack low.
  task automatic reset_edge_checks();
    logic [31:0] unused;
    int          outcome;
    int          high_before;
    high_before = 0;
    for (int k = 0; k < 8; k++) begin
      fork
        port_access(1'b0, STEP, 32'h0, unused, outcome);
        begin
          @(posedge reg_req);
          if (k < 4)
            repeat (k + 1) @(posedge clk_reg);
          else
            @(posedge reg_ack);
          #(reg_period_ns * (k % 2 == 0 ? 0.2 : 0.7));
          port_resets++;
          reg_rst_n = 1'b0;
          @(posedge clk_reg);
          #(0.1);
          if (reg_ack === 1'b1)
            high_before++;
          @(posedge clk_reg);
          #(0.1);
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack %b after the second clk_reg edge after reg_rst_n fell", reg_ack));
          reg_req = 1'b0;
          wait_reg(2);
          #(0.37 * reg_period_ns);
          reg_rst_n = 1'b1;
          idle_edge = -1;
          port_reset_seen = 1'b1;
        end
      join
      check_status(3'b010, "first access after a reg_rst_n during an access");
    end
    note($sformatf("8 reg_rst_n falls during accesses, reg_ack high after the first edge %0d times", high_before));
  endtask

  // Model checks after a pass; returns when the next pass collects
  task automatic next_pass(input int count, output int collect_start);
    logic [31:0] word;
    bit          found;
    wait_pass_count(count, word);
    expect_mode = EXPECT_NONE;
    load_expected($sformatf("tests/cases/%s/expected_pass%0d.hex", case_name, count));
    expect_from = acknowledge_edge + 8;
    expect_until = acknowledge_edge + 16000;
    expect_mode = EXPECT_CASE;
    wait_pass_bit(count, COLLECTING, word);
    collect_start = acknowledge_edge;
    load_readback($sformatf("tests/cases/%s/readback_pass%0d.hex", case_name, count), found);
    compare_readback($sformatf("%s shadow bank after pass %0d", case_name, count));
    load_readback($sformatf("tests/cases/%s/residual_pass%0d.hex", case_name, count), found);
    compare_readback($sformatf("%s residuals of pass %0d", case_name, count));
  endtask

  // Port reads and same-word writes while the LMS engine reads the banks
  task automatic residuals_while_stepping(input int count, input logic [31:0] words [16]);
    logic [31:0] word;
    logic [31:0] data;
    logic [15:0] address;
    int          bank;
    int          accesses;
    accesses = 0;
    word = '0;
    word[STEPPING] = 1'b1;
    word[15:0] = 16'(count);
    while (word[STEPPING] && int'(word[15:0]) == count && accesses < 200) begin
      bank = random_range(0, 15);
      address = RESIDUAL + 16'(256 * bank + random_range(64, 255));
      if (accesses % 2 == 0) begin
        reg_read(address, data);
        if (data !== words[bank])
          fail($sformatf("residual %04h reads %08h while pass %0d steps, model %08h",
                         address, data, count + 1, words[bank]));
      end else
        reg_write(address, words[bank]);
      accesses++;
      if (accesses % 2 == 0)
        read_pass(word);
    end
    note($sformatf("%0d residual accesses while pass %0d stepped", accesses, count + 1));
  endtask

  // Reads that follow the extractor's write front in two banks. Every word
  // holds its earlier word until it is written, and the new one after.
  task automatic residual_reads_while_collecting(input int count, input int collect_start, input int first_word,
                                                 input int last_word, input int banks [2],
                                                 input logic [31:0] earlier [16], input logic [31:0] current [16]);
    logic [31:0] word;
    logic [31:0] data;
    int          bank;
    int          index;
    int          newest;
    int          reads;
    int          changes;
    bit          old_seen;
    index = first_word;
    newest = -1;
    reads = 0;
    changes = 0;
    old_seen = 1'b0;
    word = '0;
    word[15:0] = 16'(count);
    while (!word[STEPPING] && int'(word[15:0]) == count && index <= last_word && reads < 1000) begin
      bank = banks[index % 2];
      if (!old_seen && index < (next_edge() - collect_start) / BLOCK - 2)
        index = (next_edge() - collect_start) / BLOCK - 2;
      reg_read(RESIDUAL + 16'(256 * bank + index), data);
      reads++;
      if (data === current[bank]) begin
        if (old_seen)
          changes++;
        if (index > newest)
          newest = index;
        old_seen = 1'b0;
        index++;
      end else if (data === earlier[bank]) begin
        if (index <= newest)
          fail($sformatf("residual word %0d of bank %0d reads its earlier word after word %0d was written",
                         index, bank, newest));
        old_seen = 1'b1;
      end else
        fail($sformatf("residual word %0d of bank %0d reads %08h while pass %0d collects, %08h or %08h expected",
                       index, bank, data, count + 1, earlier[bank], current[bank]));
      if (reads % 4 == 0)
        read_pass(word);
    end
    if (changes == 0)
      fail($sformatf("no residual read of pass %0d saw its word written", count + 1));
    note($sformatf("%0d reads at the extractor's write front while pass %0d collected, %0d words seen before and after their write",
                   reads, count + 1, changes));
  endtask

  // The host rule forbids port writes to residuals while a pass collects.
  // The run breaks it once, at the end, to see that either order leaves one
  // whole word.
  task automatic residual_writes_while_collecting(input int count, input int collect_start,
                                                  input logic [31:0] current [16]);
    logic [15:0] address [8];
    logic [31:0] value [8];
    logic [31:0] word;
    logic [31:0] data;
    int          index;
    int          kept;
    for (int k = 0; k < 8; k++) begin
      index = (next_edge() - collect_start) / BLOCK + k % 3 - 1;
      if (index < 0)
        index = 0;
      if (index > 255)
        index = 255;
      address[k] = RESIDUAL + 16'(256 * (2 * k + 1) + index);
      value[k] = ~current[2 * k + 1];
      reg_write(address[k], value[k]);
    end
    reg_write(CTRL, 32'h0);
    read_pass(word);
    if (word[COLLECTING] || int'(word[15:0]) != count)
      fail($sformatf("PASS reads %08h after ADAPT_EN was cleared while pass %0d collected", word, count + 1));
    wait_dsp(4 * BLOCK);
    kept = 0;
    for (int k = 0; k < 8; k++) begin
      reg_read(address[k], data);
      if (data === value[k])
        kept++;
      else if (data !== current[2 * k + 1])
        fail($sformatf("residual %04h reads %08h after a port write of %08h during collection, model %08h",
                       address[k], data, value[k], current[2 * k + 1]));
    end
    note($sformatf("8 residual writes at the extractor's front: %0d kept the port's word, %0d the extractor's",
                   kept, 8 - kept));
  endtask

  // Residual rows on a periodic case, whose residuals the model gives. Every
  // address of a bank holds the same word after a pass.
  task automatic collide_residuals();
    logic [31:0] word;
    logic [31:0] residual [2][16];
    logic [31:0] marker [16];
    int          banks [2];
    bit          periodic;
    bit          found;
    int          collect_start;

    restart_case("planted", periodic);
    pass_known = 0;
    for (int n = 0; n < 2; n++) begin
      load_readback($sformatf("tests/cases/planted/residual_pass%0d.hex", n + 1), found);
      if (!found || readback_lines != 16)
        fail($sformatf("planted residual_pass%0d.hex does not hold 16 words", n + 1));
      for (int i = 0; i < readback_lines; i++)
        residual[n][int'(readback_addr[i] - RESIDUAL) / 256 % 16] = readback_data[i];
    end

    expect_mode = EXPECT_DEFAULT;
    for (int i = 0; i < setup_lines; i++)
      if (setup_addr[i] != CTRL)
        reg_write(setup_addr[i], setup_data[i]);
    command(CMD_LOAD, EXPECT_CASE);
    wait_switch_done();

    // Markers in words 4 to 67 of two banks, before any pass collects
    banks = '{2, 3};
    for (int b = 0; b < 16; b++)
      marker[b] = ~residual[0][b];
    for (int index = 4; index < 68; index++)
      reg_write(RESIDUAL + 16'(256 * banks[index % 2] + index), marker[banks[index % 2]]);
    reg_write(CTRL, 32'h1);
    expect_until = acknowledge_edge + 16000;

    // Pass 1: reads at the write front, then reads and same-word writes
    // while the LMS engine reads the banks
    wait_pass_bit(0, COLLECTING, word);
    collect_start = acknowledge_edge;
    residual_reads_while_collecting(0, collect_start, 4, 67, banks, marker, residual[0]);
    wait_pass_bit(0, STEPPING, word);
    residuals_while_stepping(0, residual[0]);

    // Pass 2: port writes at the write front, then ADAPT_EN cleared
    next_pass(1, collect_start);
    residual_writes_while_collecting(1, collect_start, residual[1]);
    expect_mode = EXPECT_NONE;
  endtask

  // Waits for a rising clk_reg edge after which the next one lies in the
  // given sixteenth of the clk_div4 period
  task automatic align_request(input int sixteenth);
    real period;
    real phase;
    int  reference;
    period = 4.0 * dsp_period_ns;
    for (int n = 0; n < 100; n++) begin
      @(posedge clk_reg);
      reference = dsp_edge - dsp_edge % 4;
      phase = $realtime + reg_period_ns - edge_time[reference % HISTORY];
      phase = phase - period * $floor(phase / period);
      if (phase >= period * sixteenth / 16.0 && phase < period * (sixteenth + 1) / 16.0)
        return;
    end
    fail($sformatf("no clk_reg edge in sixteenth %0d of the clk_div4 period", sixteenth));
  endtask

  // A write to STEP cut by a dsp_rst_n pulse shorter than a clk_dsp cycle,
  // and read back at once. The request meets clk_div4 in each sixteenth of
  // its period, and the pulse falls in each of eight clk_dsp cycles from
  // three clk_div4 periods after the request. A write that the clk_div4
  // side acknowledged just before the pulse keeps that acknowledge, so its
  // reg_ack can rise after the release while the host's read follows at
  // once; a write not yet acknowledged is done again after the release. The
  // read must give the default after the first and the write after the
  // second (cut_repeated). Each cut first reads a marker from INNER, which a
  // read answered by an old acknowledge would return.
  task automatic repeat_after_reset();
    localparam int CUTS = 128;
    logic [15:0] address;
    logic [31:0] marker;
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] unused;
    realtime     lock_time;
    realtime     written_rise;
    real         meeting_ns;
    int          write_outcome;
    int          read_outcome;
    int          pulse_edge;
    int          meeting;
    int          kept;
    int          again;
    // A write held at the release is acknowledged three clk_div4 periods
    // after it, and the host's next request is taken on an acknowledge
    // sampled four clk_reg cycles after reg_ack rose
    meeting_ns = 12.0 * dsp_period_ns - 4.0 * reg_period_ns;
    meeting = 0;
    kept = 0;
    again = 0;

    for (int k = 0; k < CUTS; k++) begin
      address = INNER + 16'(k % 32);
      marker = 32'h5a5a_0000 | 32'(k);
      reg_write(address, marker);
      reg_expect(address, marker, 32'hffff_ffff, "marker before a cut write to STEP");
      written = 32'h0000_4000 | 32'(64 * (k % 64) + 32);
      align_request(k % 16);
      fork
        begin
          access_waits = 1'b1;
          access_limit = 1000;
          port_access(1'b1, STEP, written, unused, write_outcome);
          written_rise = acknowledge_rise_time;
          port_access(1'b0, STEP, 32'h0, data, read_outcome);
          access_waits = 1'b0;
          access_limit = 100;
        end
        begin
          @(posedge reg_req);
          pulse_edge = round_up4(next_edge()) + 12 + k / 16;
          wait_until_edge(pulse_edge);
          #(dsp_period_ns * 0.3);
          dsp_reset_assert();
          #(dsp_period_ns * 0.5);
          dsp_reset_release();
        end
      join
      wait_locked();
      lock_time = edge_time[lock_b % HISTORY];
      if (write_outcome != ACCESS_DONE || read_outcome != ACCESS_DONE)
        fail($sformatf("cut %0d: write to STEP %s, read-back %s", k, outcome_text(write_outcome), outcome_text(read_outcome)));

      // Judged by the rise of the write's reg_ack against the release
      expected = STEP_RESET;
      if (cut_repeated(written_rise, lock_time, $sformatf("cut %0d", k))) begin
        expected = written;
        again++;
      end
      if (written_rise > lock_time)
        kept++;
      if (written_rise > lock_time && written_rise < lock_time + meeting_ns)
        meeting++;
      if ((data & 32'hffff) !== (expected & 32'hffff))
        fail($sformatf("cut %0d: STEP read just after the cut write gives %08h, expected %08h (its reg_ack %0.1f ns after the release)",
                       k, data, expected, written_rise - lock_time));
      reg_expect(STEP, expected, 32'h0000_ffff, "STEP after a cut write and its read-back");
    end
    note($sformatf("%0d writes to STEP cut by dsp_rst_n: reg_ack after the divided domains left reset for %0d, %0d of them within %0.2f ns of it, where a repeat would meet the read, %0d done again",
                   CUTS, kept, meeting, meeting_ns, again));
    if (meeting == 0)
      fail("no cut write to STEP reached reg_ack early enough after the release for a repeat to meet the read");
    reg_write(STEP, STEP_RESET);
  endtask

  // Two clk_reg cycles in, a third while the previous acknowledge is still high
  // (it falls within three clk_div4 cycles, sampled four clk_reg cycles on), eight
  // clk_div4 cycles, three clk_reg cycles back, and the falling-edge sample of reg_ack
  function automatic int access_bound();
    int previous_wait;
    previous_wait = 12.0 * dsp_period_ns > 4.0 * reg_period_ns ? 1 : 0;
    return 1 + previous_wait + int'($floor((32.0 * dsp_period_ns + 5.0 * reg_period_ns) / reg_period_ns));
  endfunction

  task automatic test_collide();
    access_max = access_bound();
    collide_shadow();
    reset_edge_checks();
    collide_residuals();
    repeat_after_reset();
    note($sformatf("longest accesses in clk_reg cycles: registers %0d, RESIDUAL %0d, INNER_SET %0d, FIR_SET %0d; %0d at most",
                   region_longest[0], region_longest[1], region_longest[2], region_longest[3], access_max));
    note($sformatf("accesses over %0d cycles: registers %0d, RESIDUAL %0d, INNER_SET %0d, FIR_SET %0d",
                   access_max, region_slow[0], region_slow[1], region_slow[2], region_slow[3]));
  endtask

  // ==========================================================================
  // Port writes against LMS steps
  // ==========================================================================
  // Pass 1 of the planted case steps the offset of every path by MU_INNER 32
  // per index from a fraction of 400. Its residuals are those of the model,
  // because the shadow bank changes only after they are collected.
  localparam int STEP_MU     = 32;
  localparam int STEP_START  = 400;
  localparam int STEP_WRITES = 16;

  function automatic int fraction_field(input logic [9:0] field);
    return int'($signed(field));
  endfunction

  // Steps made on a path that steps down, from the offset fraction read now
  // and the count at the previous read. The fraction moves by 32 a step and
  // wraps every 32 steps, fewer than pass between two reads.
  function automatic int steps_made(input logic [9:0] field, input int previous);
    int moved;
    moved = ((STEP_START - STEP_MU * previous - fraction_field(field)) % 1024 + 1024) % 1024;
    return moved % STEP_MU == 0 ? previous + moved / STEP_MU : -1;
  endfunction

  // INNER words written while their offsets step, four of each T/H, each
  // after a different delay, so that some writes meet a step of the word
  // they write however the steps of one index are spread over the T/Hs.
  // A write must be kept, with its fraction cleared, and only later steps
  // made on it. Reads of a reference path before and after each write bound
  // the steps made before the write, to within one for paths that step in
  // another cycle of the same index.
  task automatic test_step_write();
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] written [STEP_WRITES];
    bit          found;
    bit          agreed;
    int          residual [32];
    int          step [32];
    int          is_written [32];
    int          path [STEP_WRITES];
    int          seen_before [STEP_WRITES];
    int          seen_after [STEP_WRITES];
    int          correction;
    int          lowest;
    int          highest;
    int          total;
    int          tally;
    int          reference;
    int          count;
    int          made;
    int          value;
    int          remainder;
    int          later;

    load_case("planted");
    source = SOURCE_PERIODIC;
    power_up(64);
    expect_mode = EXPECT_DEFAULT;
    access_max = access_bound();

    // Steps of pass 1 from the model's residuals
    load_readback("tests/cases/planted/residual_pass1.hex", found);
    if (!found || readback_lines != 16)
      fail("planted residual_pass1.hex does not hold 16 words");
    for (int i = 0; i < readback_lines; i++) begin
      word = readback_data[i];
      residual[2 * (int'(readback_addr[i] - RESIDUAL) / 256 % 16)] = int'($signed(word[15:0]));
      residual[2 * (int'(readback_addr[i] - RESIDUAL) / 256 % 16) + 1] = int'($signed(word[31:16]));
    end
    total = 0;
    for (int p = 0; p < 32; p++)
      total += residual[p];
    tally = 0;
    for (int p = 0; p < 32; p++) begin
      step[p] = 32 * residual[p] > total ? 1 : 32 * residual[p] < total ? -1 : 0;
      tally += 256 * step[p];
      is_written[p] = 0;
    end

    // Reference path stepping down, and four stepping paths of each T/H
    reference = -1;
    for (int p = 0; p < 32 && reference < 0; p++)
      if (step[p] == 1)
        reference = p;
    for (int r = 0; r < 4; r++) begin
      count = 0;
      for (int p = 8 * r; p < 8 * r + 8 && count < 4; p++)
        if (step[p] != 0 && p != reference) begin
          path[4 * count + r] = p;
          is_written[p] = 1;
          count++;
        end
      if (reference < 0 || count != 4)
        fail($sformatf("pass 1 of the planted case steps too few paths of T/H %0d", r));
    end

    // MU_INNER and the starting fractions, then pass 1
    reg_write(STEP, 32'(16'h8000 + STEP_MU));
    for (int p = 0; p < 32; p++)
      reg_write(INNER_FRAC + 16'(p), 32'(STEP_START));
    reg_write(CTRL, 32'h1);
    wait_pass_bit(0, STEPPING, word);
    expect_until = next_edge();

    // Writes among the steps, each read back at once
    made = 0;
    for (int i = 0; i < STEP_WRITES; i++) begin
      reg_read(INNER_FRAC + 16'(reference), data);
      made = steps_made(data[9:0], made);
      seen_before[i] = made;
      wait_dsp(4 * (i / 4));
      written[i] = random_inner_word();
      written[i][9:0] = 10'(i % 2 == 0 ? 150 + 5 * i : -150 - 5 * i);
      reg_write(INNER + 16'(path[i]), written[i]);
      reg_expect(INNER + 16'(path[i]), written[i], 32'hffff_ffff, "INNER written while its offset steps");
      reg_read(INNER_FRAC + 16'(reference), data);
      made = steps_made(data[9:0], made);
      seen_after[i] = made;
      if (seen_before[i] < 0 || seen_after[i] <= seen_before[i] || seen_after[i] > 254)
        fail($sformatf("write %0d: the reference path shows %0d steps before and %0d after it, so it was not among the steps",
                       i, seen_before[i], seen_after[i]));
    end
    expect_stepping(0, "INNER writes and their reads");
    wait_pass_count(1, word);
    reg_write(CTRL, 32'h0);

    // Whether the tally of the average restore counts a lost step is not
    // specified. Every path that was not written must show one restore, the
    // tally's own or one less the steps of some written paths.
    lowest = tally;
    highest = tally;
    for (int i = 0; i < STEP_WRITES; i++)
      if (step[path[i]] > 0)
        lowest -= 1;
      else
        highest += 1;
    agreed = 1'b1;
    correction = NEVER;
    for (int p = 0; p < 32; p++) begin
      reg_read(INNER + 16'(p), data);
      reg_read(INNER_FRAC + 16'(p), word);
      value = 1024 * int'($signed(data[9:0])) + fraction_field(word[9:0]);
      if (word[29:10] !== 20'h0)
        fail($sformatf("INNER_FRAC %0d reads %08h after pass 1, gain and skew fractions 0 expected", p, word));
      if (is_written[p] == 0) begin
        if (data[31:10] !== 22'h0)
          fail($sformatf("INNER %0d reads %08h after pass 1, gain and skew 0 expected", p, data));
        if (correction == NEVER)
          correction = value - STEP_START + 256 * STEP_MU * step[p];
        else if (value != STEP_START - 256 * STEP_MU * step[p] + correction) begin
          if (agreed)
            fail($sformatf("path %0d has offset %0d after pass 1, %0d with the restore of the other paths", p, value,
                           STEP_START - 256 * STEP_MU * step[p] + correction));
          agreed = 1'b0;
        end
      end
    end
    if (correction < (STEP_MU * lowest + 16) >>> 5 || correction > (STEP_MU * highest + 16) >>> 5)
      fail($sformatf("restore %0d after pass 1, %0d to %0d expected", correction,
                     (STEP_MU * lowest + 16) >>> 5, (STEP_MU * highest + 16) >>> 5));

    // A written path holds its word with a cleared fraction, less the steps
    // after the write, plus the restore
    for (int i = 0; i < STEP_WRITES; i++) begin
      reg_read(INNER + 16'(path[i]), data);
      reg_read(INNER_FRAC + 16'(path[i]), word);
      if (data[31:10] !== written[i][31:10])
        fail($sformatf("INNER %0d reads %08h after pass 1, gain and skew of the written %08h expected",
                       path[i], data, written[i]));
      value = 1024 * int'($signed(data[9:0])) + fraction_field(word[9:0]);
      remainder = step[path[i]] * (1024 * int'($signed(written[i][9:0])) + correction - value);
      later = remainder / STEP_MU;
      if (remainder % STEP_MU != 0)
        fail($sformatf("path %0d: offset %0d after pass 1 is not the written word less whole steps", path[i], value));
      else if (later < 255 - seen_after[i] || later > 257 - seen_before[i])
        fail($sformatf("path %0d: offset %0d after pass 1 means %0d steps after its write, %0d to %0d expected",
                       path[i], value, later, 255 - seen_after[i], 257 - seen_before[i]));
      note($sformatf("write %0d to INNER %0d between %0d and %0d steps of the reference path, %0d steps after it",
                     i, path[i], seen_before[i], seen_after[i], later));
    end
    note($sformatf("restore %0d after pass 1, %0d from the tally of every step computed", correction,
                   correction - ((STEP_MU * tally + 16) >>> 5)));
    load_readback("tests/cases/planted/residual_pass1.hex", found);
    compare_readback("planted residuals of pass 1");
  endtask

  // ==========================================================================
  // Port writes against a load
  // ==========================================================================
  // clk_div4 is exactly four clk_reg periods in the load_write run, and each
  // timed write is requested at the same clk_reg edge after a clk_div4 edge,
  // so all timed writes take equally long unless a load holds one. Each
  // starts well after the previous acknowledge has fallen, because a request
  // that meets it still high takes a second clk_reg cycle.
  localparam int LOAD_PASSES = 4;
  localparam int LOAD_LEAD   = 4;

  // Requests a shadow write at the first clk_reg rising edge that follows a
  // falling edge after E(edge_index)
  task automatic timed_write(input int edge_index, input logic [15:0] address, input logic [31:0] data,
                             output int cycles);
    logic [31:0] unused;
    int          outcome;
    bit          changed;
    if (dsp_edge >= edge_index)
      fail($sformatf("timed write to %04h for edge %0d issued at edge %0d", address, edge_index, dsp_edge));
    wait_until_edge(edge_index);
    changed = mirror_write(address, data);
    idle_edge = -1;
    port_access(1'b1, address, data, unused, outcome);
    if (outcome != ACCESS_DONE)
      fail($sformatf("timed write %08h to %04h: %s", data, address, outcome_text(outcome)));
    if (changed)
      add_set(request_edge, acknowledge_edge);
    cycles = int'($floor((acknowledge_time - request_time) / reg_period_ns + 0.5));
  endtask

  // Frames are classified only around a load, which saves most of the run time
  task automatic track_resume();
    frame_start = -1;
    frame_before_start = -1;
    tracking = 1'b1;
  endtask

  task automatic wait_steps(input int count);
    logic [31:0] word;
    int          limit;
    limit = dsp_edge + 2 * RESTART_EDGES;
    do begin
      wait_dsp(256);
      reg_read(PASS, word);
    end while (!word[STEPPING] && int'(word[15:0]) < count && dsp_edge < limit);
    if (!word[STEPPING] || int'(word[15:0]) != count - 1)
      fail($sformatf("PASS reads %08h while the bench waits for the steps of pass %0d", word, count));
  endtask

  task automatic wait_load(input int count);
    logic [31:0] word;
    int          limit;
    limit = dsp_edge + 2 * RESTART_EDGES;
    do begin
      wait_dsp(64);
      reg_read(PASS, word);
    end while (int'(word[15:0]) < count && dsp_edge < limit);
    if (int'(word[15:0]) != count)
      fail($sformatf("PASS shows %0d completed passes, %0d expected", word[15:0], count));
    wait_until_edge(next_edge() + LATENCY + 24);
    tracking = 1'b0;
  endtask

  // Passes that step by zero load what the port wrote. Each pass gets an
  // early write, so that its load shows at the outputs. Passes 3 and 4 get
  // a timed write just before their predicted load and one just after it.
  // The load must take the early ones and leave the later ones, and of the
  // first two writes that it leaves, the one that met the cycle after the
  // load takes one clk_div4 cycle longer than the others.
  task automatic test_load_write();
    logic [31:0] value;
    int          load_edge [LOAD_PASSES + 1];
    int          requested [4];
    int          lead [4];
    int          cycles [4];
    int          written_set [4];
    bit          taken [4];
    int          calibration;
    int          length;
    int          anchor_set;
    int          predicted;
    int          target;
    int          switches;
    int          last_taken;
    int          distance;
    int          held;
    int          hold_cycles;
    bit          next_seen;
    string       outcome_name;
    string       pattern;
    load_case("workload");
    power_up(4);
    start_stream(0);
    mirror_defaults();
    track_start();
    tracking = 1'b0;
    access_max = access_bound();
    hold_cycles = int'(4.0 * dsp_period_ns / reg_period_ns);
    reg_write(STEP, 32'h0);

    // Length of a timed write with no load near
    for (int k = 0; k < 3; k++) begin
      timed_write(round_up4(next_edge() + 8), INNER + 16'(k), random_inner_word(), length);
      if (k == 0)
        calibration = length;
      else if (length != calibration)
        fail($sformatf("timed writes away from a load took %0d and %0d clk_reg cycles", calibration, length));
    end

    reg_write(CTRL, 32'h1);
    for (int n = 1; n <= LOAD_PASSES; n++) begin
      switches = set_switches;
      value = random_inner_word();
      if (mirror_write(INNER + 16'(3 + n), value)) begin
        reg_write(INNER + 16'(3 + n), value);
        add_set(request_edge, acknowledge_edge);
      end
      anchor_set = set_count - 1;
      if (n <= 2) begin
        wait_steps(n);
        track_resume();
      end else begin
        predicted = 2 * load_edge[n - 1] - load_edge[n - 2];
        wait_until_edge(predicted - 4 * LOAD_LEAD - 64);
        track_resume();
        for (int w = 0; w < 2; w++) begin
          target = w == 0 ? predicted - 4 * (LOAD_LEAD + 3 - n) : predicted + 4 * (n + 3);
          timed_write(target, INNER + 16'(12 + 2 * n + w), random_inner_word(), cycles[2 * (n - 3) + w]);
          requested[2 * (n - 3) + w] = target;
          written_set[2 * (n - 3) + w] = set_count - 1;
        end
      end
      wait_load(n);
      load_edge[n] = set_switch_edge;
      if (set_switches != switches + 1)
        fail($sformatf("pass %0d: the outputs changed set %0d times at its load, once expected",
                       n, set_switches - switches));
      if (set_live < anchor_set)
        fail($sformatf("pass %0d loaded set %0d without its early write, set %0d", n, set_live, anchor_set));
      if (n > 2)
        for (int w = 2 * (n - 3); w < 2 * (n - 2); w++) begin
          lead[w] = (load_edge[n] - requested[w]) / 4;
          taken[w] = set_live >= written_set[w];
        end
      note($sformatf("pass %0d: load at edge %0d", n, load_edge[n]));
    end
    reg_write(CTRL, 32'h0);

    // Outcome of the timed writes, counted from the latest one taken
    last_taken = NEVER;
    for (int k = 0; k < 4; k++)
      if (taken[k] && lead[k] < last_taken)
        last_taken = lead[k];
    held = 0;
    next_seen = 1'b0;
    pattern = "";
    for (int k = 0; k < 4; k++) begin
      distance = last_taken - lead[k];
      outcome_name = "left";
      if (taken[k])
        outcome_name = "taken";
      if (!taken[k] && lead[k] > last_taken)
        fail($sformatf("a load left a write requested %0d cycles before it, but took one requested %0d cycles before",
                       lead[k], last_taken));
      if (!taken[k] && distance == 1)
        next_seen = 1'b1;
      if (!taken[k] && (distance == 1 || distance == 2) && cycles[k] == calibration + hold_cycles)
        held++;
      else if (cycles[k] != calibration)
        fail($sformatf("timed write %0d cycles before a load, %s, took %0d clk_reg cycles, %0d expected",
                       lead[k], outcome_name, cycles[k], calibration));
      pattern = {pattern, $sformatf(" %0d %s %0d,", lead[k], outcome_name, cycles[k])};
    end
    if (last_taken == NEVER || !next_seen)
      fail("no timed write was left by a load one cycle after one that a load took, so none met the cycle after a load");
    else if (held != 1)
      fail($sformatf("%0d timed writes after a load were held one clk_div4 cycle, one expected", held));
    note($sformatf("timed writes (cycles before the load, outcome, clk_reg cycles against %0d usual):%s",
                   calibration, pattern.substr(0, pattern.len() - 2)));

    // Nothing lost: the shadow bank and one more load
    expect_mirror("after the timed writes");
    track_resume();
    command(CMD_LOAD, -1);
    check_live(set_count - 1, set_count - 1, "LOAD after the timed writes");
  endtask

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================
  task automatic report_figures();
    int samples;
    if (measure_to != NEVER && measure_to > measure_from) begin
      samples = measured_words * 16 * 1000 / (measure_to - measure_from);
      $display("FIGURE samples_per_kcycle %0d", samples);
      if (samples < 8000)
        fail($sformatf("%0d valid output samples per 1000 clk_dsp cycles, 8000 required", samples));
    end
    if (latency_old_max < 0)
      fail("no output word was matched, latency not measured");
    else begin
      $display("FIGURE latency_ps %0d", latency_old_max);
      $display("FIGURE latency_newest_ps %0d", latency_new_max);
      if (latency_old_min != latency_old_max || latency_new_min != latency_new_max)
        fail($sformatf("latency varies: oldest sample %0d to %0d ps, newest %0d to %0d ps",
                       latency_old_min, latency_old_max, latency_new_min, latency_new_max));
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", dsp_edge);
    note($sformatf("%0d words captured, %0d half words checked, %0d not checked, %0d accesses, longest %0d clk_reg cycles",
                   words_captured, halves_checked, halves_skipped, accesses, longest_access));
    if (port_violations > 0)
      fail($sformatf("%0d register port protocol violations", port_violations));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real watchdog_us;
    real period;
    int  seed;
    for (int p = 0; p < 32; p++)
      shadow_inner[p] = '0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_cycle[i] = -1;
      hist_line[i] = -1;
      hist_data[i] = '0;
      hist_periodic[i] = 1'b0;
      edge_time[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period))
      dsp_period_ns = period;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    case (test_name)
      "memories": watchdog_us = 4000.0;
      "collide": watchdog_us = 1000.0;
      "late_ack": watchdog_us = 1000.0;
      "load_write": watchdog_us = 2000.0;
      "ideal", "planted", "fullscale": watchdog_us = 400.0;
      default: watchdog_us = 300.0;
    endcase

    // Clock periods of each test are set before the clocks start. The memory
    // test runs clk_dsp at a quarter of its rate: its accesses are then set by
    // clk_reg and the crossing, and it simulates far fewer clk_dsp cycles. The
    // collide and step_write tests do the same so that port accesses follow
    // each other within fewer clk_div4 cycles and meet short events such as a
    // load or a step. The late_ack test slows clk_dsp until an old
    // acknowledge outlasts the port's wait after reg_rst_n, and the
    // load_write test until clk_div4 is exactly four clk_reg periods.
    if (test_name == "memories" || test_name == "collide" || test_name == "step_write")
      dsp_period_ns = 4.0 * dsp_period_ns;
    if (test_name == "late_ack")
      dsp_period_ns = 128.0 * dsp_period_ns;
    if (test_name == "load_write")
      dsp_period_ns = 10.0 * dsp_period_ns;
    case (test_name)
      "dsp_reset", "reset_frames", "reg_reset", "frame", "load", "collide", "late_ack", "step_write": reg_period_ns = 10.03;
      default: reg_period_ns = 10.0;
    endcase

    fork
      run_dsp_clock();
      run_reg_clock();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "default":    test_default();
      "memories":   test_memories();
      "ideal":      test_case("ideal", 6);
      "planted":    test_case("planted", 6);
      "fullscale":  test_case("fullscale", 3);
      "cases": begin
        test_case("tone1g", 1);
        next_case("ties", 1);
        next_case("extremes", 0);
        next_case("digits1", 0);
        next_case("digits2", 0);
      end
      "dsp_reset":  test_dsp_reset();
      "reset_frames": test_reset_frames();
      "reg_reset":  test_reg_reset();
      "frame":      test_frame();
      "load":       test_load();
      "collide":    test_collide();
      "late_ack":   test_late_ack();
      "step_write": test_step_write();
      "load_write": test_load_write();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
