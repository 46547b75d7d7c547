module tangier_oca_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // time base
  localparam longint CORE_PS = 10850;
  localparam longint TX_PS = 16275;
  localparam longint CFG_PS = 21700;
  localparam longint SCAN_PS = 50000;
  localparam longint CORE_HIGH_PS = 5425;
  localparam longint TX_HIGH_PS = 8137;
  localparam longint CFG_HIGH_PS = 10850;
  localparam longint SAMPLE_LEAD_PS = 1000;
  localparam longint CFG_DRIVE_PS = 5425;
  localparam longint FIRST_EDGE_PS = 1000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_DELAY = 12'h020;
  localparam logic [11:0] ADDR_FB_FIRST = 12'h04c;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h0ca1_0001;
  localparam logic [31:0] CTRL_RUN = 32'h7;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // result registers in read order
  localparam int RESULT_COUNT = 13;
  localparam int R_STATUS = 0;
  localparam int R_DELAY = 1;
  localparam int R_PAIR_COUNT = 5;
  localparam int R_ALIGN_CYCLES = 9;
  localparam int R_EXPONENTS = 10;
  localparam int R_REF_FIRST = 11;
  localparam int R_FB_FIRST = 12;

  // expect.hex candidate block
  localparam int CANDIDATE_WORDS = 15;
  localparam int F_M0 = 0;
  localparam int F_ERROR_CODE = 1;
  localparam int F_PAIR_COUNT = 6;
  localparam int F_EXPONENTS = 10;
  localparam int F_REF_FIRST = 11;
  localparam int F_FB_FIRST = 12;
  localparam int F_HASH_LO = 13;
  localparam int F_HASH_HI = 14;

  localparam int MAX_ALIGNMENTS = 8;
  localparam int MAX_CANDIDATES = 32;
  localparam int EXPECT_SIZE = 3 + MAX_ALIGNMENTS * (3 + MAX_CANDIDATES * CANDIDATE_WORDS);
  localparam int FILE_SIZE = 4096;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam int RESET_CYCLES = 16;
  localparam int AXI_LIMIT = 64;
  localparam int SLOTS = 8;
  localparam int CAPTURE_LIMIT = 2048;
  localparam int ALIGN_LIMIT = 31000;
  localparam int PHASE_SPREAD = 1310;
  // the streams repeat every 4,096 clk_tx edges, which is 6,144 clk_core edges
  localparam int REPEAT_CORE = 6144;
  localparam int FOLLOW_GAP = 2000;
  localparam logic [63:0] FNV_OFFSET = 64'hcbf29ce484222325;
  localparam logic [63:0] FNV_PRIME = 64'h00000100000001b3;

  typedef enum int {RESET_CORE, RESET_TX, RESET_CFG, RESET_ORX} reset_t;
  typedef logic [31:0] result_t [RESULT_COUNT];

  // design under test
  logic        clk_core = 0;
  logic        clk_cfg = 0;
  logic        clk_scan = 0;
  logic        clk_tx = 0;
  logic        clk_orx = 0;
  logic        rst_core_n = 0;
  logic        rst_tx_n = 0;
  logic        rst_cfg_n = 0;
  logic        rst_orx_n = 0;
  logic        trigger = 0;
  wire         irq;
  logic        ref_valid = 0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        fb_valid = 0;
  logic [13:0] fb_i = '0;
  logic [13:0] fb_q = '0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  tangier_oca dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_scan       (clk_scan),
    .clk_tx         (clk_tx),
    .clk_orx        (clk_orx),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_orx_n      (rst_orx_n),
    .trigger        (trigger),
    .irq            (irq),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .fb_valid       (fb_valid),
    .fb_i           (fb_i),
    .fb_q           (fb_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  stream_monitor u_stream (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  // run state
  string  test_name = "";
  string  case_name = "";
  string  case_root = "tests/cases";
  string  next_case = "";
  int     seed = 1;
  int     errors = 0;
  bit     armed = 0;
  longint watchdog_ps = 0;
  bit     test_started = 0;
  logic [31:0] bench_random = 32'h1;

  // case contents
  logic [31:0] twiddle_table [0:255];
  logic [32:0] ref_samples [0:FILE_SIZE-1];
  logic [28:0] fb_samples [0:FILE_SIZE-1];
  logic [31:0] expect_words [0:EXPECT_SIZE-1];
  logic [63:0] file_words [0:FILE_SIZE-1];
  int          file_count = 0;
  int          align_count = 0;
  int          align_e [MAX_ALIGNMENTS];
  int          align_j0 [MAX_ALIGNMENTS];
  int          align_candidates [MAX_ALIGNMENTS];
  int          align_base [MAX_ALIGNMENTS];

  // time base of the case
  longint t0_ps = 0;
  longint orx_offset_ps = 0;
  longint orx_period_ps = TX_PS;
  longint orx_shift_ps = 0;
  bit     orx_park = 0;
  bit     orx_parked = 0;
  bit     clocks_started = 0;
  longint orx_edge = 0;

  // feedback held at zero
  bit     fb_zero_on = 0;

  // sample gaps
  bit     ref_gap_on = 0;
  longint ref_gap_first = 0;
  longint ref_gap_last = 0;
  bit     fb_gap_on = 0;
  longint fb_gap_first = 0;
  longint fb_gap_last = 0;

  // clk_orx held low or given extra edges over a range of its edges
  bit     orx_stop_on = 0;
  bit     orx_burst_on = 0;
  longint orx_window_first = 0;
  longint orx_window_last = 0;

  // bus state
  int     write_requests = 0;
  int     write_served = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic [1:0]  write_response = '0;
  bit     write_answered = 0;
  logic [11:0] write_slot_address [SLOTS];
  logic [31:0] write_slot_data [SLOTS];
  logic [3:0]  write_slot_strobe [SLOTS];
  logic [1:0]  write_slot_response [SLOTS];
  bit          write_slot_answered [SLOTS];
  int     read_requests = 0;
  int     read_served = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit     read_answered = 0;
  logic [11:0] read_slot_address [SLOTS];
  logic [31:0] read_slot_data [SLOTS];
  logic [1:0]  read_slot_response [SLOTS];
  bit          read_slot_answered [SLOTS];
  int     writes_open = 0;
  int     reads_open = 0;
  longint cfg_release_ps = -1;
  int     write_accepts = 0;
  int     read_accepts = 0;
  longint write_accept_ps = 0;
  longint read_accept_ps = 0;
  longint write_answer_ps = 0;
  longint read_answer_ps = 0;
  bit     inflight_done = 1;
  bit     inflight_answered = 0;
  logic [1:0] inflight_response = '0;
  logic [31:0] inflight_data = '0;
  longint first_cycle_edge = 0;

  // previous alignment, for reads while busy
  result_t previous_results;
  int          poll_count = 0;
  logic [11:0] poll_address [0:255];
  logic [31:0] poll_value [0:255];
  bit          poll_run = 0;
  bit          poll_active = 0;

  // arithmetic on the time base

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint ceil_div(input longint a, input longint b);
    return -floor_div(-a, b);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint core_time(input longint c);
    return t0_ps + c * CORE_PS;
  endfunction

  function automatic longint tx_time(input longint j);
    return t0_ps + j * TX_PS;
  endfunction

  function automatic longint cfg_time(input longint k);
    return t0_ps + k * CFG_PS;
  endfunction

  function automatic longint orx_time(input longint m);
    return t0_ps + orx_shift_ps + orx_offset_ps + m * orx_period_ps;
  endfunction

  // index of the latest clk_core rising edge at or before now
  function automatic longint core_now();
    return floor_div(now_ps() - t0_ps, CORE_PS);
  endfunction

  function automatic longint first_core_edge_after(input longint t);
    return floor_div(t - t0_ps, CORE_PS) + 1;
  endfunction

  function automatic int wrap(input longint index);
    longint r;
    r = index % FILE_SIZE;
    if (r < 0)
      r = r + FILE_SIZE;
    return int'(r);
  endfunction

  function automatic longint gcd(input longint a, input longint b);
    longint t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  task automatic wait_until(input longint t);
    if (t > now_ps())
      #(t - now_ps());
  endtask

  // sample point 1 ns before the next clk_cfg rising edge
  task automatic cfg_sample(output longint next_edge);
    next_edge = floor_div(now_ps() + SAMPLE_LEAD_PS - t0_ps, CFG_PS) + 1;
    wait_until(cfg_time(next_edge) - SAMPLE_LEAD_PS);
  endtask

  task automatic cfg_drive();
    longint k;
    k = floor_div(now_ps() - CFG_DRIVE_PS - t0_ps, CFG_PS) + 1;
    wait_until(cfg_time(k) + CFG_DRIVE_PS);
  endtask

  task automatic core_sample(output longint next_edge);
    next_edge = floor_div(now_ps() + SAMPLE_LEAD_PS - t0_ps, CORE_PS) + 1;
    wait_until(core_time(next_edge) - SAMPLE_LEAD_PS);
  endtask

  task automatic wait_core_cycles(input int cycles);
    longint target;
    target = core_now() + cycles;
    wait_until(core_time(target) + CORE_HIGH_PS);
  endtask

  task automatic wait_cfg_cycles(input int cycles);
    for (int i = 0; i < cycles; i++)
      cfg_drive();
  endtask

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = bench_random;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    bench_random = x;
    return x;
  endfunction

  // reporting

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps %s: %s", $time, test_name, message);
  endtask

  task automatic check_word(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s read %h, expected %h", what, got, expected));
  endtask

  task automatic conclude();
    int total;
    if (errors + u_stream.errors == 0 && u_stream.hold_checks == 0)
      fail("m_axis_tdata was never checked outside the stream phase");
    total = errors + u_stream.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", total, test_name);
      $error("tangier_oca_tb: %0d mismatches in test %s", total, test_name);
    end
    $finish;
  endtask

  task automatic checkpoint();
    if (errors + u_stream.errors != 0)
      conclude();
  endtask

  initial begin : watchdog
    wait (watchdog_ps > 0);
    while (now_ps() < watchdog_ps)
      wait_until(watchdog_ps);
    fail("watchdog: the run did not finish in time");
    conclude();
  end

  // case files

  function automatic bit hex_line(input string line, input int digits);
    byte ch;
    if (line.len() != digits)
      return 0;
    for (int i = 0; i < digits; i++) begin
      ch = line.getc(i);
      if (!((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f")))
        return 0;
    end
    return 1;
  endfunction

  task automatic read_hex_file(input string path, input int digits, input int limit);
    int    fd;
    int    status;
    string line;
    logic [63:0] value;
    file_count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status == 0)
        break;
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'd10 || line.getc(line.len() - 1) == 8'd13))
        line = line.substr(0, line.len() - 2);
      if (!hex_line(line, digits)) begin
        fail($sformatf("%s line %0d is not %0d lower-case hex digits", path, file_count + 1, digits));
        break;
      end
      if (file_count >= limit) begin
        fail($sformatf("%s has more than %0d lines", path, limit));
        break;
      end
      value = '0;
      status = $sscanf(line, "%h", value);
      file_words[file_count] = value;
      file_count++;
    end
    $fclose(fd);
  endtask

  function automatic int candidate_word(input int a, input int c, input int field);
    return align_base[a] + c * CANDIDATE_WORDS + field;
  endfunction

  function automatic logic [31:0] feedback_word(input longint m);
    logic [28:0] s;
    s = fb_samples[wrap(m)];
    return {{2{s[27]}}, s[27:14], {2{s[13]}}, s[13:0]};
  endfunction

  // latest reference sample received by edge E + 3
  function automatic longint rule_j0(input longint e);
    return floor_div(2 * e + 5, 3) - 1;
  endfunction

  function automatic longint nominal_m(input longint e);
    return ceil_div(e * CORE_PS - orx_shift_ps - orx_offset_ps, orx_period_ps);
  endfunction

  // first sample whose clk_orx edge lies no more than T_orx + 3 T_core before edge e + 4
  function automatic longint rule_m0(input longint e);
    return ceil_div((e + 1) * CORE_PS - orx_shift_ps - orx_offset_ps - orx_period_ps, orx_period_ps);
  endfunction

  function automatic logic [31:0] phase_correction(input int phase);
    case (phase)
      1: return 32'd21845;
      2: return 32'd43691;
      default: return 32'd0;
    endcase
  endfunction

  function automatic int span_pairs(input int lag);
    int first;
    int last;
    first = (1 - lag > 0) ? 1 - lag : 0;
    last = (1021 - lag < 1023) ? 1021 - lag : 1023;
    return last - first + 1;
  endfunction

  task automatic load_case();
    string dir;
    int    pointer;
    int    c_count;
    dir = {case_root, "/", case_name, "/"};

    read_hex_file({dir, "twiddle.hex"}, 8, 256);
    if (file_count != 256)
      fail($sformatf("twiddle.hex has %0d lines, expected 256", file_count));
    for (int k = 0; k < 256; k++)
      twiddle_table[k] = file_words[k][31:0];

    read_hex_file({dir, "ref.hex"}, 9, FILE_SIZE);
    if (file_count != FILE_SIZE)
      fail($sformatf("ref.hex has %0d lines, expected %0d", file_count, FILE_SIZE));
    for (int j = 0; j < FILE_SIZE; j++)
      ref_samples[j] = file_words[j][32:0];

    read_hex_file({dir, "fb.hex"}, 8, FILE_SIZE);
    if (file_count != FILE_SIZE)
      fail($sformatf("fb.hex has %0d lines, expected %0d", file_count, FILE_SIZE));
    for (int m = 0; m < FILE_SIZE; m++)
      fb_samples[m] = file_words[m][28:0];

    read_hex_file({dir, "expect.hex"}, 8, EXPECT_SIZE);
    for (int i = 0; i < EXPECT_SIZE; i++)
      expect_words[i] = (i < file_count) ? file_words[i][31:0] : 32'h0;
    checkpoint();

    // walk the alignment blocks
    if (file_count < 3) begin
      fail("expect.hex is shorter than its header");
      checkpoint();
    end
    align_count = int'(expect_words[0]);
    orx_offset_ps = longint'($signed(expect_words[1]));
    orx_period_ps = longint'(expect_words[2]);
    if (align_count < 1 || align_count > MAX_ALIGNMENTS)
      fail($sformatf("expect.hex holds %0d alignments, a run takes 1 to %0d", align_count, MAX_ALIGNMENTS));
    if (orx_period_ps < 15000 || orx_period_ps > 17500)
      fail($sformatf("ORX_PERIOD of %0d ps is not near 16275 ps", orx_period_ps));
    checkpoint();
    pointer = 3;
    for (int a = 0; a < align_count; a++) begin
      if (pointer + 3 > file_count) begin
        fail($sformatf("expect.hex ends inside alignment %0d", a + 1));
        break;
      end
      align_e[a] = int'($signed(expect_words[pointer]));
      align_j0[a] = int'($signed(expect_words[pointer + 1]));
      c_count = int'(expect_words[pointer + 2]);
      if (c_count < 1 || c_count > MAX_CANDIDATES) begin
        fail($sformatf("alignment %0d has %0d candidates", a + 1, c_count));
        break;
      end
      align_candidates[a] = c_count;
      align_base[a] = pointer + 3;
      pointer = pointer + 3 + c_count * CANDIDATE_WORDS;
    end
    if (errors == 0 && pointer != file_count)
      fail($sformatf("expect.hex has %0d words, its blocks account for %0d", file_count, pointer));
    checkpoint();
  endtask

  task automatic check_case_rules();
    longint e;
    longint m0;
    bit     found;
    for (int a = 0; a < align_count; a++) begin
      e = align_e[a];
      if (a > 0 && align_e[a] <= align_e[a - 1])
        fail($sformatf("alignment %0d triggers at edge %0d, before the previous one", a + 1, align_e[a]));
      if (longint'(align_j0[a]) != rule_j0(e))
        fail($sformatf("alignment %0d: J0 %0d differs from the trigger rule (%0d)", a + 1, align_j0[a], rule_j0(e)));
      found = 0;
      for (int c = 0; c < align_candidates[a]; c++) begin
        m0 = longint'($signed(expect_words[candidate_word(a, c, F_M0)]));
        if (m0 == rule_m0(e))
          found = 1;
        if (expect_words[candidate_word(a, c, F_ERROR_CODE)] <= 1) begin
          if (expect_words[candidate_word(a, c, F_REF_FIRST)] !== ref_samples[wrap(align_j0[a])][31:0])
            fail($sformatf("alignment %0d candidate %0d: REF_FIRST is not reference sample %0d", a + 1, c, align_j0[a]));
          if (expect_words[candidate_word(a, c, F_FB_FIRST)] !== feedback_word(m0))
            fail($sformatf("alignment %0d candidate %0d: FB_FIRST is not feedback sample %0d", a + 1, c, m0));
        end
        for (int d = 0; d < c; d++) begin
          if (expect_words[candidate_word(a, c, F_FB_FIRST)] == expect_words[candidate_word(a, d, F_FB_FIRST)])
            fail($sformatf("alignment %0d: candidates %0d and %0d share FB_FIRST", a + 1, d, c));
        end
      end
      if (!found)
        fail($sformatf("alignment %0d: no candidate starts at feedback sample %0d of the capture rule", a + 1, rule_m0(e)));
    end
    checkpoint();
  endtask

  // clocks and samples

  task automatic drive_reference(input longint j);
    logic [32:0] s;
    s = ref_samples[wrap(j)];
    ref_valid = s[32] && !(ref_gap_on && j >= ref_gap_first && j <= ref_gap_last);
    ref_q = s[31:16];
    ref_i = s[15:0];
  endtask

  task automatic drive_feedback(input longint m);
    logic [28:0] s;
    s = fb_samples[wrap(m)];
    fb_valid = s[28] && !(fb_gap_on && m >= fb_gap_first && m <= fb_gap_last);
    fb_q = fb_zero_on ? 14'd0 : s[27:14];
    fb_i = fb_zero_on ? 14'd0 : s[13:0];
  endtask

  // one loop for the synchronous clocks puts coincident edges in one time step
  initial begin : synchronous_clocks
    longint c;
    longint j;
    longint k;
    longint s;
    longint core_next;
    longint tx_next;
    longint cfg_next;
    longint scan_next;
    longint next;
    wait (clocks_started);
    c = ceil_div(FIRST_EDGE_PS - t0_ps, CORE_PS);
    j = ceil_div(FIRST_EDGE_PS - t0_ps, TX_PS);
    k = ceil_div(FIRST_EDGE_PS - t0_ps, CFG_PS);
    s = 0;
    core_next = core_time(c);
    tx_next = tx_time(j);
    cfg_next = cfg_time(k);
    scan_next = FIRST_EDGE_PS;
    drive_reference(j);
    forever begin
      next = core_next;
      if (tx_next < next)
        next = tx_next;
      if (cfg_next < next)
        next = cfg_next;
      if (scan_next < next)
        next = scan_next;
      wait_until(next);
      if (core_next == next) begin
        if (!clk_core) begin
          clk_core = 1;
          core_next = core_time(c) + CORE_HIGH_PS;
        end else begin
          clk_core = 0;
          c++;
          core_next = core_time(c);
        end
      end
      if (tx_next == next) begin
        if (!clk_tx) begin
          clk_tx = 1;
          tx_next = tx_time(j) + TX_HIGH_PS;
        end else begin
          clk_tx = 0;
          j++;
          tx_next = tx_time(j);
          drive_reference(j);
        end
      end
      if (cfg_next == next) begin
        if (!clk_cfg) begin
          clk_cfg = 1;
          cfg_next = cfg_time(k) + CFG_HIGH_PS;
        end else begin
          clk_cfg = 0;
          k++;
          cfg_next = cfg_time(k);
        end
      end
      if (scan_next == next) begin
        clk_scan = !clk_scan;
        s++;
        scan_next = FIRST_EDGE_PS + s * (SCAN_PS / 2);
      end
    end
  end

  initial begin : feedback_clock
    longint m;
    longint high_ps;
    bit     windowed;
    wait (clocks_started);
    high_ps = orx_period_ps / 2;
    m = ceil_div(FIRST_EDGE_PS - t0_ps - orx_offset_ps, orx_period_ps);
    orx_edge = m - 1;
    drive_feedback(m);
    forever begin
      if (orx_park) begin
        orx_parked = 1;
        wait (!orx_park);
        orx_parked = 0;
        high_ps = orx_period_ps / 2;
        m = ceil_div(now_ps() + orx_period_ps - t0_ps - orx_shift_ps - orx_offset_ps, orx_period_ps);
        orx_edge = m - 1;
        drive_feedback(m);
      end
      windowed = m >= orx_window_first && m <= orx_window_last;
      wait_until(orx_time(m));
      clk_orx = !(orx_stop_on && windowed);
      orx_edge = m;
      wait_until(orx_time(m) + high_ps);
      clk_orx = 0;

      // two more edges in the low half give a clock faster than clk_core
      if (orx_burst_on && windowed) begin
        for (int b = 1; b <= 2; b++) begin
          wait_until(orx_time(m) + high_ps + b * 2500);
          clk_orx = 1;
          wait_until(orx_time(m) + high_ps + b * 2500 + 1200);
          clk_orx = 0;
        end
      end
      m++;
      drive_feedback(m);
    end
  end

  // AXI4-Lite master

  // requests queue by ticket for one process per channel, which keeps every call small
  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output int ticket);
    ticket = write_requests;
    if (address == ADDR_COMMAND)
      u_stream.end_hold();
    write_slot_address[ticket % SLOTS] = address;
    write_slot_data[ticket % SLOTS] = data;
    write_slot_strobe[ticket % SLOTS] = strobe;
    write_requests++;
  endtask

  task automatic collect_write(input int ticket, output logic [1:0] response, output bit answered);
    while (write_served <= ticket)
      @(write_served);
    response = write_slot_response[ticket % SLOTS];
    answered = write_slot_answered[ticket % SLOTS];
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit answered);
    int ticket;
    post_write(address, data, strobe, ticket);
    collect_write(ticket, response, answered);
  endtask

  task automatic post_read(input logic [11:0] address, output int ticket);
    ticket = read_requests;
    read_slot_address[ticket % SLOTS] = address;
    read_requests++;
  endtask

  task automatic collect_read(input int ticket, output logic [31:0] data, output logic [1:0] response,
                              output bit answered);
    while (read_served <= ticket)
      @(read_served);
    data = read_slot_data[ticket % SLOTS];
    response = read_slot_response[ticket % SLOTS];
    answered = read_slot_answered[ticket % SLOTS];
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit answered);
    int ticket;
    post_read(address, ticket);
    collect_read(ticket, data, response, answered);
  endtask

  initial begin : write_channel
    longint next_edge;
    int cycles;
    bit accepted;
    forever begin
      wait (write_requests != write_served);
      write_address = write_slot_address[write_served % SLOTS];
      write_data = write_slot_data[write_served % SLOTS];
      write_strobe = write_slot_strobe[write_served % SLOTS];
      write_answered = 0;
      write_response = 2'b11;
      accepted = 0;
      cfg_drive();
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
      cycles = 0;
      forever begin
        cfg_sample(next_edge);
        if (rst_cfg_n !== 1'b1)
          break;
        if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
          write_accept_ps = cfg_time(next_edge);
          write_accepts++;
          accepted = 1;
          break;
        end
        if (++cycles > AXI_LIMIT) begin
          fail($sformatf("write to %h not accepted in %0d clk_cfg cycles", write_address, AXI_LIMIT));
          break;
        end
      end
      if (!accepted) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        write_slot_answered[write_served % SLOTS] = 0;
        write_served++;
        continue;
      end
      cfg_drive();
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_bready = 1;
      cycles = 0;
      forever begin
        cfg_sample(next_edge);
        if (rst_cfg_n !== 1'b1)
          break;
        if (s_axil_bvalid === 1'b1) begin
          write_response = s_axil_bresp;
          write_answer_ps = cfg_time(next_edge);
          write_answered = 1;
          break;
        end
        if (++cycles > AXI_LIMIT) begin
          fail($sformatf("no write response for %h in %0d clk_cfg cycles", write_address, AXI_LIMIT));
          break;
        end
      end
      if (write_answered)
        cfg_drive();
      s_axil_bready = 0;
      write_slot_response[write_served % SLOTS] = write_response;
      write_slot_answered[write_served % SLOTS] = write_answered;
      write_served++;
    end
  end

  initial begin : read_channel
    longint next_edge;
    int cycles;
    bit accepted;
    forever begin
      wait (read_requests != read_served);
      read_address = read_slot_address[read_served % SLOTS];
      read_answered = 0;
      read_response = 2'b11;
      read_data = '0;
      accepted = 0;
      cfg_drive();
      s_axil_araddr = read_address;
      s_axil_arvalid = 1;
      cycles = 0;
      forever begin
        cfg_sample(next_edge);
        if (rst_cfg_n !== 1'b1)
          break;
        if (s_axil_arready === 1'b1) begin
          read_accept_ps = cfg_time(next_edge);
          read_accepts++;
          accepted = 1;
          break;
        end
        if (++cycles > AXI_LIMIT) begin
          fail($sformatf("read of %h not accepted in %0d clk_cfg cycles", read_address, AXI_LIMIT));
          break;
        end
      end
      if (!accepted) begin
        s_axil_arvalid = 0;
        read_slot_answered[read_served % SLOTS] = 0;
        read_served++;
        continue;
      end
      cfg_drive();
      s_axil_arvalid = 0;
      s_axil_rready = 1;
      cycles = 0;
      forever begin
        cfg_sample(next_edge);
        if (rst_cfg_n !== 1'b1)
          break;
        if (s_axil_rvalid === 1'b1) begin
          read_response = s_axil_rresp;
          read_data = s_axil_rdata;
          read_answer_ps = cfg_time(next_edge);
          read_answered = 1;
          break;
        end
        if (++cycles > AXI_LIMIT) begin
          fail($sformatf("no read response for %h in %0d clk_cfg cycles", read_address, AXI_LIMIT));
          break;
        end
      end
      if (read_answered)
        cfg_drive();
      s_axil_rready = 0;
      read_slot_data[read_served % SLOTS] = read_data;
      read_slot_response[read_served % SLOTS] = read_response;
      read_slot_answered[read_served % SLOTS] = read_answered;
      read_served++;
    end
  end

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    axil_write(address, data, strobe, response, answered);
    if (!answered)
      fail($sformatf("write to %h got no response", address));
    else if (response !== expected)
      fail($sformatf("write to %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hf, OKAY);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axil_read(address, data, response, answered);
    if (!answered)
      fail($sformatf("read of %h got no response", address));
    else if (response !== expected)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_expect(address, OKAY, data);
  endtask

  task automatic read_check(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check_word(what, data, expected);
  endtask

  // AXI4-Lite rules
  initial begin : axil_monitor
    longint next_edge;
    logic   last_bvalid;
    logic   last_bready;
    logic [1:0] last_bresp;
    logic   last_rvalid;
    logic   last_rready;
    logic [1:0] last_rresp;
    logic [31:0] last_rdata;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = '0;
    last_rvalid = 0;
    last_rready = 0;
    last_rresp = '0;
    last_rdata = '0;
    wait (clocks_started);
    forever begin
      cfg_sample(next_edge);
      if (!armed)
        continue;
      if (rst_cfg_n !== 1'b1) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is high while rst_cfg_n is asserted");
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("an AXI4-Lite response is valid while rst_cfg_n is asserted");
        if (irq !== 1'b0)
          fail("irq is high while rst_cfg_n is asserted");
        writes_open = 0;
        reads_open = 0;
        last_bvalid = 0;
        last_rvalid = 0;
            continue;
      end

      // the slave holds its readies low until its reset synchronizer releases
      if (cfg_release_ps >= 0 && cfg_time(next_edge) - cfg_release_ps < 2 * CFG_PS) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready rose in the first two clk_cfg cycles after rst_cfg_n");
      end

      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
        fail("an AXI4-Lite handshake output or irq is unknown");
      if (s_axil_awready !== s_axil_wready)
        fail("awready and wready differ");

      if (last_bvalid && !last_bready) begin
        if (s_axil_bvalid !== 1'b1)
          fail("bvalid dropped before bready");
        else if (s_axil_bresp !== last_bresp)
          fail("bresp changed while bvalid was held");
      end
      if (last_rvalid && !last_rready) begin
        if (s_axil_rvalid !== 1'b1)
          fail("rvalid dropped before rready");
        else if (s_axil_rresp !== last_rresp || s_axil_rdata !== last_rdata)
          fail("rdata or rresp changed while rvalid was held");
      end

      if (s_axil_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid without an open write");
      if (s_axil_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid without an open read");
      if (s_axil_bvalid === 1'b1 && !$isunknown(s_axil_bresp) && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
        fail($sformatf("bresp %0d is neither OKAY nor SLVERR", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && !$isunknown(s_axil_rresp) && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
        fail($sformatf("rresp %0d is neither OKAY nor SLVERR", s_axil_rresp));
      if (s_axil_rvalid === 1'b1 && s_axil_rresp === OKAY && $isunknown(s_axil_rdata))
        fail("rdata is unknown in an OKAY response");

      if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        writes_open++;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        reads_open++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready)
        writes_open--;
      if (s_axil_rvalid === 1'b1 && s_axil_rready)
        reads_open--;
      if (writes_open > 1 || reads_open > 1)
        fail("a second AXI4-Lite transaction was accepted while one was open");

      last_bvalid = s_axil_bvalid;
      last_bready = s_axil_bready;
      last_bresp = s_axil_bresp;
      last_rvalid = s_axil_rvalid;
      last_rready = s_axil_rready;
      last_rresp = s_axil_rresp;
      last_rdata = s_axil_rdata;
    end
  end

  // resets

  function automatic longint reset_period(input reset_t which);
    case (which)
      RESET_CORE: return CORE_PS;
      RESET_TX: return TX_PS;
      RESET_CFG: return CFG_PS;
      default: return orx_period_ps;
    endcase
  endfunction

  function automatic longint reset_clock_origin(input reset_t which);
    return (which == RESET_ORX) ? t0_ps + orx_shift_ps + orx_offset_ps : t0_ps;
  endfunction

  // release 1 ns after the own-clock edge that completes the pulse
  function automatic longint reset_release(input reset_t which, input longint assert_ps, input int cycles);
    longint period;
    longint origin;
    longint n;
    period = reset_period(which);
    origin = reset_clock_origin(which);
    n = ceil_div(assert_ps + cycles * period - SAMPLE_LEAD_PS - origin, period);
    return origin + n * period + SAMPLE_LEAD_PS;
  endfunction

  task automatic set_reset(input reset_t which, input logic level);
    case (which)
      RESET_CORE: rst_core_n = level;
      RESET_TX: rst_tx_n = level;
      RESET_CFG: rst_cfg_n = level;
      default: rst_orx_n = level;
    endcase
    if (which == RESET_CFG && level)
      cfg_release_ps = now_ps();
  endtask

  task automatic reset_pulse(input reset_t which, input longint assert_ps, input longint release_ps);
    wait_until(assert_ps);
    set_reset(which, 0);
    wait_until(release_ps);
    set_reset(which, 1);
  endtask

  // minimum-length pulse in the background
  task automatic start_reset(input reset_t which, input longint assert_ps, output longint release_ps);
    longint release_at;
    release_at = reset_release(which, assert_ps, RESET_CYCLES);
    release_ps = release_at;
    fork
      reset_pulse(which, assert_ps, release_at);
    join_none
  endtask

  // bring-up

  task automatic load_twiddles();
    for (int k = 0; k < 256; k++)
      write_register(ADDR_TWIDDLE + 12'(4 * k), twiddle_table[k]);
    read_check("TWIDDLE[0]", ADDR_TWIDDLE, twiddle_table[0]);
    read_check("TWIDDLE[1]", ADDR_TWIDDLE + 12'd4, twiddle_table[1]);
    read_check("TWIDDLE[128]", ADDR_TWIDDLE + 12'd512, twiddle_table[128]);
    read_check("TWIDDLE[255]", ADDR_TWIDDLE + 12'd1020, twiddle_table[255]);
  endtask

  task automatic check_twiddle_table();
    for (int k = 0; k < 256; k++)
      read_check($sformatf("TWIDDLE[%0d]", k), ADDR_TWIDDLE + 12'(4 * k), twiddle_table[k]);
  endtask

  // all resets from time 0
  task automatic power_on_reset();
    reset_all_at(0);
  endtask

  task automatic bring_up();
    read_check("ID", ADDR_ID, ID_VALUE);
    checkpoint();
    read_check("CTRL after reset", ADDR_CTRL, 32'h0);
    read_check("IRQ_STATUS after reset", ADDR_IRQ_STATUS, 32'h0);
    read_check("STATUS after reset", ADDR_STATUS, 32'h0);
    load_twiddles();
    write_register(ADDR_CTRL, CTRL_RUN);
    read_check("CTRL", ADDR_CTRL, CTRL_RUN);
    checkpoint();
  endtask

  // alignments

  task automatic drop_trigger(input longint e);
    wait_until(core_time(e + 3) - CORE_HIGH_PS);
    trigger = 0;
  endtask

  // trigger rise at the falling edge before edge e, or later at not_before_ps
  task automatic trigger_at(input longint e, input longint not_before_ps);
    longint rise_ps;
    rise_ps = core_time(e) - CORE_HIGH_PS;
    if (not_before_ps > rise_ps)
      rise_ps = not_before_ps;
    if (rise_ps >= core_time(e) - 100 || now_ps() > rise_ps) begin
      fail($sformatf("the trigger for edge %0d comes too late", e));
      checkpoint();
    end
    wait_until(rise_ps);
    u_stream.end_hold();
    trigger = 1;
    fork
      drop_trigger(e);
    join_none
  endtask

  function automatic int phase_of(input longint e);
    return int'(((e % 3) + 3) % 3);
  endfunction

  task automatic wait_irq(input string label, input longint e, input int limit, output longint end_edge);
    longint next_edge;
    end_edge = -1;
    forever begin
      cfg_sample(next_edge);
      if (irq === 1'b1) begin
        end_edge = core_now();
        return;
      end
      if (core_now() - e > limit) begin
        fail($sformatf("%s: no irq within %0d clk_core cycles of the trigger at edge %0d", label, limit, e));
        return;
      end
    end
  endtask

  function automatic string result_name(input int r);
    case (r)
      0: return "STATUS";
      1: return "DELAY";
      2: return "DELAY_COARSE";
      3: return "PEAK_INDEX";
      4: return "GAIN";
      5: return "PAIR_COUNT";
      6: return "NMSE";
      7: return "ACLR_LOWER";
      8: return "ACLR_UPPER";
      9: return "ALIGN_CYCLES";
      10: return "EXPONENTS";
      11: return "REF_FIRST";
      default: return "FB_FIRST";
    endcase
  endfunction

  function automatic logic [11:0] result_address(input int r);
    return (r == 0) ? ADDR_STATUS : 12'h020 + 12'(4 * (r - 1));
  endfunction

  // candidate field of each result register, -1 where the case holds none
  function automatic int result_field(input int r);
    case (r)
      1, 2, 3, 4, 5, 6, 7, 8: return r + 1;
      10, 11, 12: return r;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] status_word(input int phase, input int code);
    return {22'd0, 2'(phase), 4'(code), 1'b0, code != 0, code == 0, 1'b0};
  endfunction

  task automatic read_results(output result_t values);
    for (int r = 0; r < RESULT_COUNT; r++)
      read_register(result_address(r), values[r]);
  endtask

  task automatic clear_irq_status(input string label);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    wait_cfg_cycles(3);
    if (irq !== 1'b0)
      fail({label, ": irq still high after IRQ_STATUS was cleared"});
  endtask

  task automatic check_stream(input string label, input int pairs, input logic [63:0] hash);
    if (u_stream.beats != pairs)
      fail($sformatf("%s: %0d beats streamed, expected %0d", label, u_stream.beats, pairs));
    if (u_stream.hash !== hash)
      fail($sformatf("%s: stream hash %h, expected %h", label, u_stream.hash, hash));
    if (pairs == 0 && u_stream.last_marks != 0)
      fail($sformatf("%s: tlast without a beat", label));
    if (pairs > 0 && (u_stream.last_marks != 1 || u_stream.last_position != pairs))
      fail($sformatf("%s: tlast seen %0d times, last on beat %0d of %0d", label,
                     u_stream.last_marks, u_stream.last_position, pairs));
  endtask

  // finished case alignment against its candidate
  task automatic case_check(input int a, input longint e, input longint end_edge, output result_t values);
    int code;
    int phase;
    int match_count;
    int chosen;
    int field;
    int lag;
    logic [31:0] irq_status;
    logic [63:0] hash;
    string label;
    phase = phase_of(e);
    label = $sformatf("alignment %0d", a + 1);
    read_results(values);
    read_register(ADDR_IRQ_STATUS, irq_status);
    u_stream.close_alignment();

    match_count = 0;
    chosen = 0;
    for (int c = 0; c < align_candidates[a]; c++) begin
      if (expect_words[candidate_word(a, c, F_FB_FIRST)] === values[R_FB_FIRST]) begin
        match_count++;
        chosen = c;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("%s: FB_FIRST %h matches %0d candidates", label, values[R_FB_FIRST], match_count));
      for (longint m = nominal_m(e) - 16; m <= nominal_m(e) + 16; m++)
        if (feedback_word(m) === values[R_FB_FIRST])
          $display("%s: FB_FIRST is feedback sample %0d, whose clk_orx edge is %0d ps before clk_core edge E + 4",
                   label, m, core_time(e + 4) - orx_time(m));
      checkpoint();
    end

    code = int'(expect_words[candidate_word(a, chosen, F_ERROR_CODE)]);
    check_word({label, " STATUS"}, values[R_STATUS], status_word(phase, code));
    check_word({label, " IRQ_STATUS"}, irq_status & 32'h3, (code == 0) ? 32'h1 : 32'h2);
    for (int r = 1; r < RESULT_COUNT; r++) begin
      field = result_field(r);
      if (field >= 0)
        check_word({label, " ", result_name(r)}, values[r], expect_words[candidate_word(a, chosen, field)]);
    end
    hash = {expect_words[candidate_word(a, chosen, F_HASH_HI)], expect_words[candidate_word(a, chosen, F_HASH_LO)]};
    check_stream(label, int'(expect_words[candidate_word(a, chosen, F_PAIR_COUNT)]), hash);
    check_word({label, " REF_FIRST by the trigger rule"}, values[R_REF_FIRST], ref_samples[wrap(align_j0[a])][31:0]);

    // the span follows from the refined lag
    if (code == 0) begin
      lag = int'(floor_div(longint'($signed(values[R_DELAY])) + longint'(phase_correction(phase)), 65536));
      if (int'(values[R_PAIR_COUNT]) != span_pairs(lag))
        fail($sformatf("%s: PAIR_COUNT %0d, the span at lag %0d holds %0d", label,
                       values[R_PAIR_COUNT], lag, span_pairs(lag)));
    end
    if (values[R_ALIGN_CYCLES] == 0 || longint'(values[R_ALIGN_CYCLES]) > end_edge - e)
      fail($sformatf("%s: ALIGN_CYCLES %0d, irq seen %0d cycles after the trigger", label,
                     values[R_ALIGN_CYCLES], end_edge - e));

    $display("%s at edge %0d: M0 %0d, code %0d, DELAY %.4f samples, PAIR_COUNT %0d, ALIGN_CYCLES %0d, %0d stall cycles",
             label, e, longint'($signed(expect_words[candidate_word(a, chosen, F_M0)])), code,
             real'($signed(values[R_DELAY])) / 65536.0, values[R_PAIR_COUNT], values[R_ALIGN_CYCLES],
             u_stream.stall_cycles);
    clear_irq_status(label);
    checkpoint();
  endtask

  task automatic case_alignment(input int a, input int ready_mode, output result_t values);
    longint e;
    longint end_edge;
    if (a >= align_count) begin
      fail($sformatf("the case holds %0d alignments, the run needs %0d", align_count, a + 1));
      checkpoint();
    end
    e = align_e[a];
    if (core_now() + 8 > e) begin
      fail($sformatf("the run reached edge %0d, past the trigger of alignment %0d at edge %0d", core_now(), a + 1, e));
      checkpoint();
    end
    u_stream.open_alignment(ready_mode, seed + a);
    trigger_at(e, 0);
    wait_irq($sformatf("alignment %0d", a + 1), e, (ready_mode == READY_HIGH) ? 40000 : 60000, end_edge);
    checkpoint();
    case_check(a, e, end_edge, values);
  endtask

  // alignment ended by the bench itself
  task automatic check_aborted(input string label, input longint e, input int code, input result_t values);
    check_word({label, " STATUS"}, values[R_STATUS], status_word(phase_of(e), code));
    for (int r = 1; r <= 10; r++) begin
      if (r != R_ALIGN_CYCLES)
        check_word({label, " ", result_name(r)}, values[r], 32'h0);
    end
    check_stream(label, 0, FNV_OFFSET);
  endtask

  // capture banks of an alignment that the bench started long after every reset
  task automatic check_first_words(input string label, input longint e, input result_t values);
    check_word({label, " REF_FIRST"}, values[R_REF_FIRST], ref_samples[wrap(rule_j0(e))][31:0]);
    check_word({label, " FB_FIRST"}, values[R_FB_FIRST], feedback_word(rule_m0(e)));
  endtask

  task automatic check_cleared(input string label);
    result_t values;
    read_results(values);
    for (int r = 0; r < RESULT_COUNT; r++)
      check_word({label, " ", result_name(r)}, values[r], 32'h0);
  endtask

  // alignment outside the case
  task automatic start_own_alignment(output longint e);
    e = core_now() + 8;
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
  endtask

  task automatic expect_refused(input string label);
    logic [31:0] data;
    wait_cfg_cycles(8);
    read_register(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b1)
      fail({label, ": IRQ_STATUS.REFUSED not set"});
    write_register(ADDR_IRQ_STATUS, 32'h4);
    read_register(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b0)
      fail({label, ": IRQ_STATUS.REFUSED not cleared by a write of 1"});
  endtask

  // requests kept open across a reset
  task automatic inflight_write(input logic [11:0] address, input logic [31:0] data);
    axil_write(address, data, 4'hf, inflight_response, inflight_answered);
    inflight_done = 1;
  endtask

  task automatic inflight_read(input logic [11:0] address);
    axil_read(address, inflight_data, inflight_response, inflight_answered);
    inflight_done = 1;
  endtask

  // tests with the case's own alignments

  task automatic test_case_alignments();
    result_t values;
    int worst;
    int delays [MAX_ALIGNMENTS];
    int phases [MAX_ALIGNMENTS];
    int codes [MAX_ALIGNMENTS];
    bit seen [3];
    worst = 0;
    seen = '{0, 0, 0};
    for (int a = 0; a < align_count; a++) begin
      case_alignment(a, 0, values);
      delays[a] = int'($signed(values[R_DELAY]));
      phases[a] = int'(values[R_STATUS][9:8]);
      codes[a] = int'(values[R_STATUS][7:4]);
      seen[phases[a] % 3] = 1;
      if (codes[a] == 0 && int'(values[R_ALIGN_CYCLES]) > worst)
        worst = int'(values[R_ALIGN_CYCLES]);
    end

    if (test_name == "workload") begin
      $display("FIGURE alignment_cycles %0d", worst);
      if (worst == 0)
        fail("no complete alignment to measure");
      if (worst > ALIGN_LIMIT)
        fail($sformatf("ALIGN_CYCLES %0d exceeds %0d", worst, ALIGN_LIMIT));
    end

    if (test_name == "phases") begin
      if (!(seen[0] && seen[1] && seen[2]))
        fail("the case does not trigger at all three phases");
      for (int a = 0; a < align_count; a++) begin
        for (int b = 0; b < a; b++) begin
          if (codes[a] == 0 && codes[b] == 0 &&
              (delays[a] - delays[b] > PHASE_SPREAD || delays[b] - delays[a] > PHASE_SPREAD))
            fail($sformatf("DELAY differs by %0d/65536 between phases %0d and %0d",
                           delays[a] - delays[b], phases[a], phases[b]));
        end
      end
    end
  endtask

  // alignments of a second case, moved by whole repeats of the streams, with clk_orx restarted on its time base
  task automatic follow_case(input string next_case);
    logic [31:0] table_before [0:255];
    longint shift;
    result_t values;
    wait_cfg_cycles(4);
    orx_park = 1;
    wait (orx_parked);
    table_before = twiddle_table;
    case_name = next_case;
    $display("case %s follows", case_name);
    load_case();
    for (int k = 0; k < 256; k++)
      if (twiddle_table[k] !== table_before[k]) begin
        fail($sformatf("case %s has another twiddle table (word %0d)", case_name, k));
        checkpoint();
      end

    shift = REPEAT_CORE * ceil_div(core_now() + FOLLOW_GAP - align_e[0], REPEAT_CORE);
    for (int a = 0; a < align_count; a++) begin
      align_e[a] = align_e[a] + int'(shift);
      align_j0[a] = align_j0[a] + int'(2 * shift / 3);
    end
    orx_shift_ps = shift * CORE_PS;
    check_case_rules();
    watchdog_ps = core_time(align_e[align_count - 1]) + 90000 * CORE_PS;
    orx_park = 0;

    for (int a = 0; a < align_count; a++)
      case_alignment(a, READY_HIGH, values);
  endtask

  task automatic test_backpressure();
    result_t values;
    case_alignment(0, READY_RANDOM, values);
    if (u_stream.stall_cycles == 0)
      fail("tready never held a beat back");
    case_alignment(1, READY_STALLS, values);
    if (u_stream.stall_cycles < 200)
      fail("no long stall reached the stream");
  endtask

  // register accesses that meet an alignment

  task automatic poll_results();
    logic [31:0] data;
    int r;
    poll_active = 1;
    poll_count = 0;
    r = 1;
    while (poll_run && poll_count < 256) begin
      read_register(result_address(r), data);
      poll_address[poll_count] = result_address(r);
      poll_value[poll_count] = data;
      poll_count++;
      r = (r == RESULT_COUNT - 1) ? 1 : r + 1;
      wait_cfg_cycles(40);
    end
    poll_active = 0;
  endtask

  task automatic check_polls(input result_t earlier, input result_t later);
    int r;
    for (int i = 0; i < poll_count; i++) begin
      for (r = 1; r < RESULT_COUNT - 1; r++)
        if (result_address(r) == poll_address[i])
          break;
      if (poll_value[i] !== earlier[r] && poll_value[i] !== later[r])
        fail($sformatf("%s read %h while busy, neither the previous %h nor the new %h",
                       result_name(r), poll_value[i], earlier[r], later[r]));
    end
  endtask

  task automatic same_cycle(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] written;
    logic [1:0] read;
    logic [31:0] value;
    bit write_done;
    bit read_done;
    int write_ticket;
    int read_ticket;
    post_write(address, data, 4'hf, write_ticket);
    post_read(address, read_ticket);
    collect_write(write_ticket, written, write_done);
    collect_read(read_ticket, value, read, read_done);
    if (!write_done || written !== OKAY)
      fail($sformatf("write to %h beside a read was not answered OKAY", address));
    if (!read_done || read !== OKAY)
      fail($sformatf("read of %h beside a write was not answered OKAY", address));
    else
      check_word($sformatf("read of %h in the cycle of its write", address), value, data);
  endtask

  task automatic irq_follows_enable(input string label);
    write_register(ADDR_CTRL, 32'h1);
    wait_cfg_cycles(3);
    if (irq !== 1'b0)
      fail({label, ": irq high with every interrupt enable cleared"});
    write_register(ADDR_CTRL, CTRL_RUN);
    wait_cfg_cycles(3);
    if (irq !== 1'b1)
      fail({label, ": irq low with DONE or ERROR and its enable set"});
  endtask

  // COMMAND.START with a trigger d cycles after its acceptance, the alignment ended by rst_tx_n
  localparam int START_SWEEP = 14;

  task automatic start_and_trigger();
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [1:0] response;
    bit answered;
    int ticket;
    int count;
    int together;
    longint base [1:START_SWEEP];
    longint e [1:START_SWEEP];
    int phase [1:START_SWEEP];
    bit refused [1:START_SWEEP];
    longint end_edge;
    longint release_ps;
    string label;
    together = 0;
    for (int d = 1; d <= START_SWEEP; d++) begin
      label = $sformatf("START with a trigger %0d cycles after it", d);
      count = write_accepts;
      post_write(ADDR_COMMAND, 32'h1, 4'hf, ticket);
      wait (write_accepts != count);
      base[d] = first_core_edge_after(write_accept_ps);
      e[d] = base[d] + d;
      trigger_at(e[d], 0);
      collect_write(ticket, response, answered);
      if (!answered || response !== OKAY)
        fail({label, ": COMMAND write not answered OKAY"});
      wait_until(core_time(e[d] + 40));
      read_register(ADDR_STATUS, status);
      read_register(ADDR_IRQ_STATUS, irq_status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS %h, no alignment running", label, status));
      phase[d] = int'(status[9:8]);
      refused[d] = irq_status[2];
      if (!refused[d])
        together++;

      start_reset(RESET_TX, now_ps() + 700, release_ps);
      wait_irq(label, e[d], 400, end_edge);
      checkpoint();
      read_check({label, " STATUS after rst_tx_n"}, ADDR_STATUS, status_word(phase[d], 2));
      clear_irq_status(label);
      wait_until(release_ps);
      wait_core_cycles(20);
      checkpoint();
    end

    // exactly one offset meets START at the sequencer, the others refuse the later request
    if (together != 1) begin
      fail($sformatf("%0d of %0d offsets started an alignment without a refusal, expected 1", together, START_SWEEP));
      checkpoint();
    end
    for (int d = 1; d <= START_SWEEP; d++) begin
      if (!refused[d])
        together = d;
    end
    $display("trigger and START meet at the sequencer with the trigger %0d cycles after the write", together);
    for (int d = 1; d <= START_SWEEP; d++) begin
      if (d <= together && phase[d] != phase_of(e[d]))
        fail($sformatf("trigger %0d cycles after START: PHASE %0d, the trigger's is %0d", d, phase[d], phase_of(e[d])));
      if (d > together && phase[d] != phase_of(base[d] + together))
        fail($sformatf("trigger %0d cycles after START: PHASE %0d, START's is %0d", d, phase[d],
                       phase_of(base[d] + together)));
    end
    checkpoint();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] hole;
    result_t values;
    result_t swept_results;
    longint e;
    longint end_edge;

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hffff_ffff);
    read_check("ID after a write", ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    read_check("STATUS after a write", ADDR_STATUS, 32'h0);
    write_register(ADDR_DELAY, 32'h1234_5678);
    read_check("DELAY after a write", ADDR_DELAY, 32'h0);
    write_register(ADDR_FB_FIRST, 32'h1234_5678);
    read_check("FB_FIRST after a write", ADDR_FB_FIRST, 32'h0);
    read_check("COMMAND", ADDR_COMMAND, 32'h0);
    for (int i = 0; i < 4; i++) begin
      hole = (i == 0) ? 12'h014 : (i == 1) ? 12'h050 : (i == 2) ? 12'h3fc : 12'h800;
      read_expect(hole, SLVERR, data);
      write_expect(hole, 32'h0000_0001, 4'hf, SLVERR);
    end

    // byte strobes
    write_expect(ADDR_CTRL, 32'h0000_000f, 4'h0, OKAY);
    read_check("CTRL after a write with no strobe", ADDR_CTRL, CTRL_RUN);
    write_expect(ADDR_CTRL, 32'h0000_0000, 4'he, OKAY);
    read_check("CTRL after a write to bytes 3 to 1", ADDR_CTRL, CTRL_RUN);
    write_expect(ADDR_CTRL, 32'h0000_0005, 4'h1, OKAY);
    read_check("CTRL after a write to byte 0", ADDR_CTRL, 32'h5);
    saved = twiddle_table[7];
    write_expect(ADDR_TWIDDLE + 12'd28, 32'haaaa_5555, 4'h3, OKAY);
    read_check("TWIDDLE[7] after a write to the low half", ADDR_TWIDDLE + 12'd28, {saved[31:16], 16'h5555});
    write_expect(ADDR_TWIDDLE + 12'd28, 32'h1234_0000, 4'h8, OKAY);
    read_check("TWIDDLE[7] after a write to byte 3", ADDR_TWIDDLE + 12'd28, {8'h12, saved[23:16], 16'h5555});
    write_register(ADDR_TWIDDLE + 12'd28, saved);
    read_check("TWIDDLE[7] restored", ADDR_TWIDDLE + 12'd28, saved);

    // write and read in one cycle
    same_cycle(ADDR_CTRL, 32'h3);
    same_cycle(ADDR_CTRL, CTRL_RUN);
    same_cycle(ADDR_TWIDDLE + 12'd36, ~twiddle_table[9]);
    same_cycle(ADDR_TWIDDLE + 12'd36, twiddle_table[9]);

    // refused trigger and its interrupt
    write_register(ADDR_CTRL, 32'h8);
    trigger_at(core_now() + 6, 0);
    wait_cfg_cycles(8);
    read_check("STATUS after a refused trigger", ADDR_STATUS, 32'h0);
    read_check("IRQ_STATUS after a refused trigger", ADDR_IRQ_STATUS, 32'h4);
    wait_cfg_cycles(2);
    if (irq !== 1'b1)
      fail("irq low with REFUSED and IRQ_REFUSED_EN set");
    write_register(ADDR_CTRL, 32'h0);
    wait_cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq high with every enable cleared");
    write_register(ADDR_CTRL, 32'h8);
    wait_cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq did not return with IRQ_REFUSED_EN set again");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    wait_cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq high after REFUSED was cleared");
    read_check("IRQ_STATUS after clearing", ADDR_IRQ_STATUS, 32'h0);
    write_register(ADDR_CTRL, CTRL_RUN);
    checkpoint();
    start_and_trigger();
    read_results(swept_results);

    // first alignment, requests that meet it
    e = align_e[0];
    if (core_now() + 8 > e) begin
      fail("the run reached the first trigger too late");
      checkpoint();
    end
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
    poll_run = 1;
    fork
      poll_results();
    join_none
    wait_until(core_time(e + 300));
    read_check("STATUS while busy", ADDR_STATUS, {22'd0, 2'(phase_of(e)), 8'h01});
    write_expect(ADDR_TWIDDLE + 12'd40, 32'hdead_beef, 4'hf, SLVERR);
    read_check("TWIDDLE[10] while busy", ADDR_TWIDDLE + 12'd40, twiddle_table[10]);
    write_register(ADDR_COMMAND, 32'h1);
    expect_refused("START while busy");
    wait_until(core_time(e + 5000));
    trigger_at(core_now() + 4, 0);
    expect_refused("trigger while busy");
    read_check("TWIDDLE[200] while busy", ADDR_TWIDDLE + 12'd800, twiddle_table[200]);
    read_check("STATUS while busy after refusals", ADDR_STATUS, {22'd0, 2'(phase_of(e)), 8'h01});
    wait_until(core_time(e + 15000));
    poll_run = 0;
    wait (!poll_active);
    wait_irq("alignment 1", e, 40000, end_edge);
    checkpoint();
    irq_follows_enable("alignment 1");
    case_check(0, e, end_edge, values);
    check_polls(swept_results, values);
    previous_results = values;

    // second alignment, reads while busy
    e = align_e[1];
    if (align_count < 2 || core_now() + 8 > e) begin
      fail("the case has no second alignment after the first");
      checkpoint();
    end
    u_stream.open_alignment(READY_HIGH, seed + 1);
    trigger_at(e, 0);
    poll_run = 1;
    fork
      poll_results();
    join_none
    wait_until(core_time(e + 24000));
    poll_run = 0;
    wait (!poll_active);
    wait_irq("alignment 2", e, 40000, end_edge);
    checkpoint();
    case_check(1, e, end_edge, values);
    check_polls(previous_results, values);
  endtask

  // rst_core_n alone

  task automatic core_reset_checks(input string label, input longint release_ps);
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [1:0] response;
    bit answered;
    int k;
    $display("%s: asserted with %0d beats streamed", label, u_stream.beats);

    // a twiddle write presented in the first clk_cfg cycle after the release
    wait_until(release_ps);
    k = 32 + int'(next_random() % 64);
    old_word = twiddle_table[k];
    new_word = old_word ^ 32'h5a5a_a5a5;
    axil_write(ADDR_TWIDDLE + 12'(4 * k), new_word, 4'hf, response, answered);
    read_register(ADDR_TWIDDLE + 12'(4 * k), data);
    if (!answered)
      fail({label, ": the write after the release got no response"});
    else if (response === OKAY && data !== new_word)
      fail($sformatf("%s: TWIDDLE[%0d] written with OKAY just after the release reads %h, expected %h",
                     label, k, data, new_word));
    else if (data !== old_word && data !== new_word)
      fail($sformatf("%s: TWIDDLE[%0d] reads %h after a refused write, neither %h nor %h",
                     label, k, data, old_word, new_word));
    write_register(ADDR_TWIDDLE + 12'(4 * k), old_word);
    read_check($sformatf("%s TWIDDLE[%0d] restored", label, k), ADDR_TWIDDLE + 12'(4 * k), old_word);

    // stopped without an error
    check_cleared(label);
    read_check({label, " IRQ_STATUS"}, ADDR_IRQ_STATUS, 32'h0);
    read_check({label, " CTRL"}, ADDR_CTRL, CTRL_RUN);
    u_stream.close_alignment();
    if (irq !== 1'b0)
      fail({label, ": irq high after a core reset"});
    checkpoint();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] old_word;
    longint e;
    longint assert_ps;
    longint release_ps;
    int count;
    result_t values;

    // capture, read in flight
    start_own_alignment(e);
    wait_until(core_time(e + 400));
    count = read_accepts;
    inflight_done = 0;
    fork
      inflight_read(ADDR_TWIDDLE + 12'd12);
    join_none
    wait (read_accepts != count);
    assert_ps = read_accept_ps + 300;
    start_reset(RESET_CORE, assert_ps, release_ps);
    wait (inflight_done);
    if (!inflight_answered || inflight_response !== SLVERR)
      fail("a TWIDDLE read in flight at rst_core_n was not answered SLVERR");
    core_reset_checks("rst_core_n in the capture", release_ps);

    // capture, write in flight
    start_own_alignment(e);
    wait_until(core_time(e + 500));
    old_word = twiddle_table[20];
    count = write_accepts;
    inflight_done = 0;
    fork
      inflight_write(ADDR_TWIDDLE + 12'd80, ~old_word);
    join_none
    wait (write_accepts != count);
    assert_ps = write_accept_ps + 300;
    start_reset(RESET_CORE, assert_ps, release_ps);
    wait (inflight_done);
    if (!inflight_answered || inflight_response !== SLVERR)
      fail("a TWIDDLE write in flight at rst_core_n was not answered SLVERR");
    core_reset_checks("rst_core_n in the capture with a write in flight", release_ps);
    read_register(ADDR_TWIDDLE + 12'd80, data);
    if (data !== old_word && data !== ~old_word)
      fail($sformatf("TWIDDLE[20] reads %h after a write cut by rst_core_n", data));
    write_register(ADDR_TWIDDLE + 12'd80, old_word);

    // capture at other fifo fill levels
    for (int i = 0; i < 3; i++) begin
      start_own_alignment(e);
      wait_until(core_time(e + 600));
      assert_ps = orx_time(orx_edge + 2) + (longint'(i) * orx_period_ps) / 3 + 700;
      start_reset(RESET_CORE, assert_ps, release_ps);
      wait_until(assert_ps);
      case (i)
        0: read_expect(ADDR_STATUS, SLVERR, data);
        1: write_expect(ADDR_COMMAND, 32'h1, 4'hf, SLVERR);
        default: read_check("CTRL during rst_core_n", ADDR_CTRL, CTRL_RUN);
      endcase
      if (now_ps() > release_ps)
        fail("the access inside rst_core_n ended after the release");
      core_reset_checks($sformatf("rst_core_n in the capture, offset %0d", i), release_ps);
    end

    // reference transform
    start_own_alignment(e);
    assert_ps = core_time(e + 4000) + 2500;
    start_reset(RESET_CORE, assert_ps, release_ps);
    core_reset_checks("rst_core_n in the transform", release_ps);

    // stream
    start_own_alignment(e);
    while (u_stream.beats < 300 && core_now() < e + 40000)
      wait_core_cycles(1);
    if (u_stream.beats < 300) begin
      fail("the stream did not start within 40000 cycles");
      checkpoint();
    end
    assert_ps = now_ps() + 1700;
    start_reset(RESET_CORE, assert_ps, release_ps);
    core_reset_checks("rst_core_n in the stream", release_ps);

    // product, then an exact alignment
    start_own_alignment(e);
    assert_ps = core_time(e + 12480) + 2500;
    start_reset(RESET_CORE, assert_ps, release_ps);
    core_reset_checks("rst_core_n in the product", release_ps);
    case_alignment(0, 0, values);

    core_reset_edges();
  endtask

  // a core-register access accepted at each clk_cfg edge around rst_core_n

  localparam int EDGE_WRITE = 0;
  localparam int EDGE_READ = 1;
  localparam int EDGE_START = 2;
  localparam longint CORE_FALL_PS = 8000;

  function automatic longint cfg_edge_of(input longint t);
    return floor_div(t - t0_ps, CFG_PS);
  endfunction

  function automatic string edge_name(input longint index, input longint f1, input longint r1);
    if (index >= r1)
      return $sformatf("R%0d", index - r1 + 1);
    else if (index >= f1)
      return $sformatf("F%0d", index - f1 + 1);
    return $sformatf("F1 - %0d", f1 - index);
  endfunction

  // clk_cfg edges from an idle request's drive point to its acceptance and from there to its answer, measured
  // on a write of TWIDDLE[99] with its own value or a read of it
  task automatic access_latency(input bit write, output int latency, output int answer);
    longint drive_edge;
    int count;
    int ticket;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    drive_edge = cfg_edge_of(now_ps()) + 2;
    wait_until(cfg_time(drive_edge) + CFG_DRIVE_PS - SAMPLE_LEAD_PS);
    if (write) begin
      count = write_accepts;
      post_write(ADDR_TWIDDLE + 12'd396, twiddle_table[99], 4'hf, ticket);
      wait (write_accepts != count);
      latency = int'(cfg_edge_of(write_accept_ps) - drive_edge);
      collect_write(ticket, response, answered);
      answer = int'(cfg_edge_of(write_answer_ps) - cfg_edge_of(write_accept_ps));
    end else begin
      count = read_accepts;
      post_read(ADDR_TWIDDLE + 12'd396, ticket);
      wait (read_accepts != count);
      latency = int'(cfg_edge_of(read_accept_ps) - drive_edge);
      collect_read(ticket, data, response, answered);
      answer = int'(cfg_edge_of(read_answer_ps) - cfg_edge_of(read_accept_ps));
    end
    if (!answered || response !== OKAY)
      fail("an idle access before the edge sweep was not answered OKAY");
    if (latency < 1 || latency > 4 || answer < 1 || answer > 16) begin
      fail($sformatf("an idle access was accepted %0d clk_cfg edges after it was presented and answered %0d after that",
                     latency, answer));
      checkpoint();
    end
  endtask

  // the access is presented so that it is accepted at edge F1 + offset of a pulse that falls just after edge F1 - 1
  task automatic edge_access(input int kind, input int offset, input int latency, input int word, output int rise_edge,
                             output bit in_flight);
    longint f1;
    longint r1;
    longint target;
    longint assert_ps;
    longint release_ps;
    longint accepted;
    longint answered_at;
    int count;
    int ticket;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] irq_status;
    logic [1:0] response;
    bit answered;
    bit performed;
    string label;

    f1 = cfg_edge_of(now_ps()) + latency + 8;
    assert_ps = cfg_time(f1 - 1) + CORE_FALL_PS;
    release_ps = reset_release(RESET_CORE, assert_ps, RESET_CYCLES);
    r1 = cfg_edge_of(release_ps) + 1;
    target = f1 + offset;
    rise_edge = int'(target - r1 + 1);
    address = (kind == EDGE_START) ? ADDR_COMMAND : ADDR_TWIDDLE + 12'(4 * word);
    old_word = twiddle_table[word];
    new_word = old_word ^ 32'h3c3c_c3c3;
    case (kind)
      EDGE_WRITE: label = "TWIDDLE write";
      EDGE_READ: label = "TWIDDLE read";
      default: label = "START";
    endcase
    label = $sformatf("%s accepted at %s", label, edge_name(target, f1, r1));

    start_reset(RESET_CORE, assert_ps, release_ps);
    wait_until(cfg_time(target - latency) + CFG_DRIVE_PS - SAMPLE_LEAD_PS);
    if (kind == EDGE_READ) begin
      count = read_accepts;
      post_read(address, ticket);
      collect_read(ticket, data, response, answered);
      accepted = (read_accepts == count) ? -1 : cfg_edge_of(read_accept_ps);
      answered_at = cfg_edge_of(read_answer_ps);
    end else begin
      count = write_accepts;
      post_write(address, (kind == EDGE_START) ? 32'h1 : new_word, 4'hf, ticket);
      collect_write(ticket, response, answered);
      accepted = (write_accepts == count) ? -1 : cfg_edge_of(write_accept_ps);
      answered_at = cfg_edge_of(write_answer_ps);
    end
    if (accepted != target) begin
      fail($sformatf("%s: the access was accepted at %s", label, edge_name(accepted, f1, r1)));
      checkpoint();
    end

    if (answered)
      $display("%s: answered %0d at %s", label, response, edge_name(answered_at, f1, r1));

    // response, where an access accepted before F1 counts as in flight unless it is answered by F1
    in_flight = offset < 0 && answered && answered_at > f1;
    performed = offset < 0 && !in_flight || rise_edge > 3;
    if (!answered)
      fail({label, ": no response"});
    else if (in_flight && (response !== SLVERR || answered_at > f1 + 2))
      fail($sformatf("%s: answered %0d at %s, expected SLVERR at F2 or F3", label, response,
                     edge_name(answered_at, f1, r1)));
    else if (performed && response !== OKAY)
      fail($sformatf("%s: answered %0d at %s, expected OKAY", label, response, edge_name(answered_at, f1, r1)));
    else if (offset >= 0 && !performed && (response !== SLVERR || answered_at != target + 2))
      fail($sformatf("%s: answered %0d at %s, expected SLVERR at %s", label, response,
                     edge_name(answered_at, f1, r1), edge_name(target + 2, f1, r1)));
    if (kind == EDGE_READ && response === OKAY)
      check_word(label, data, old_word);

    // effect, read back once the reset has passed
    wait_until(release_ps);
    wait_cfg_cycles(8);
    if (kind == EDGE_START) begin
      read_check({label, " STATUS"}, ADDR_STATUS, 32'h0);
      read_register(ADDR_IRQ_STATUS, irq_status);
      if (irq_status !== 32'h0 && !(in_flight && irq_status === 32'h4))
        fail($sformatf("%s: IRQ_STATUS %h after the reset", label, irq_status));
      write_register(ADDR_IRQ_STATUS, 32'h7);
    end else begin
      read_register(address, data);
      if (kind == EDGE_WRITE && performed)
        check_word({label, " read back"}, data, new_word);
      else if (kind == EDGE_WRITE && in_flight && data !== old_word && data !== new_word)
        fail($sformatf("%s: read back %h, neither %h nor %h", label, data, old_word, new_word));
      else if (!(kind == EDGE_WRITE && in_flight))
        check_word({label, " read back"}, data, old_word);
      read_check({label, " neighbour below"}, address - 12'd4, twiddle_table[word - 1]);
      read_check({label, " neighbour above"}, address + 12'd4, twiddle_table[word + 1]);
      if (data !== old_word)
        write_register(address, old_word);
    end
    checkpoint();
  endtask

  // from the edge whose access is just answered at F1 to R4 (R3 for START)
  task automatic core_reset_edges();
    int latency;
    int answer;
    int rise_edge;
    int word;
    int answered_early;
    int in_flight_count;
    bit in_flight;
    word = 100;
    for (int kind = EDGE_WRITE; kind <= EDGE_START; kind++) begin
      access_latency(kind != EDGE_READ, latency, answer);
      rise_edge = -99;
      answered_early = 0;
      in_flight_count = 0;
      for (int offset = -answer; rise_edge < ((kind == EDGE_START) ? 3 : 4); offset++) begin
        edge_access(kind, offset, latency, word, rise_edge, in_flight);
        if (offset < 0 && in_flight)
          in_flight_count++;
        else if (offset < 0)
          answered_early++;
        word++;
      end
      if (answered_early == 0 || in_flight_count == 0)
        fail($sformatf("access kind %0d: %0d accesses answered by F1 and %0d in flight at the fall, both must occur",
                       kind, answered_early, in_flight_count));
    end
    $display("core-register accesses at every clk_cfg edge around rst_core_n: %0d accesses", word - 100);
  endtask

  // rst_cfg_n alone

  task automatic cfg_reset_after(input string label);
    read_check({label, " CTRL"}, ADDR_CTRL, 32'h0);
    read_check({label, " IRQ_STATUS"}, ADDR_IRQ_STATUS, 32'h0);
    if (irq !== 1'b0)
      fail({label, ": irq high after rst_cfg_n"});
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint e;
    longint end_edge;
    longint accept_ps;
    longint assert_ps;
    longint release_ps;
    int count;
    int k;
    string label;
    result_t values;

    // twiddle write cut across its crossing
    for (int i = 0; i < 14; i++) begin
      k = 16 + i;
      old_word = twiddle_table[k];
      new_word = old_word ^ (32'h0101_0101 << (i % 8));
      count = write_accepts;
      inflight_done = 0;
      fork
        inflight_write(ADDR_TWIDDLE + 12'(4 * k), new_word);
      join_none
      wait (write_accepts != count);
      accept_ps = write_accept_ps;
      if (i < 10)
        assert_ps = accept_ps + 300 + longint'(i) * CORE_HIGH_PS;
      else
        assert_ps = accept_ps + longint'(i - 9) * CORE_PS - 300;
      label = $sformatf("rst_cfg_n %0d ps after a TWIDDLE write", assert_ps - accept_ps);
      start_reset(RESET_CFG, assert_ps, release_ps);
      if (i == 3) begin
        wait_until(assert_ps + 4 * CORE_PS);
        trigger_at(core_now() + 3, 0);
      end
      wait (inflight_done);
      wait_until(release_ps);

      // the first access after the release is held until it is accepted
      read_register(ADDR_TWIDDLE + 12'(4 * k), data);
      if (inflight_answered && (inflight_response !== OKAY || data !== new_word))
        fail($sformatf("%s: answered %0d before the reset, reads %h", label, inflight_response, data));
      else if (data !== old_word && data !== new_word)
        fail($sformatf("%s: TWIDDLE[%0d] reads %h, neither %h nor %h", label, k, data, old_word, new_word));
      cfg_reset_after(label);
      if (i == 3)
        read_check({label, " STATUS after a trigger in rst_cfg_n"}, ADDR_STATUS, 32'h0);
      read_check({label, " neighbour below"}, ADDR_TWIDDLE + 12'(4 * (k - 1)), twiddle_table[k - 1]);
      read_check({label, " neighbour above"}, ADDR_TWIDDLE + 12'(4 * (k + 1)), twiddle_table[k + 1]);
      write_register(ADDR_TWIDDLE + 12'(4 * k), old_word);
      checkpoint();
    end
    check_twiddle_table();
    write_register(ADDR_CTRL, CTRL_RUN);
    checkpoint();

    // during an alignment, which goes on
    e = align_e[0];
    if (core_now() + 8 > e) begin
      fail("the run reached the first trigger too late");
      checkpoint();
    end
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
    wait_until(core_time(e + 3000));
    count = read_accepts;
    inflight_done = 0;
    fork
      inflight_read(ADDR_STATUS);
    join_none
    wait (read_accepts != count);
    start_reset(RESET_CFG, read_accept_ps + 300, release_ps);
    wait (inflight_done);
    if (inflight_answered)
      fail("a read in flight at rst_cfg_n was answered");
    wait_until(release_ps);
    read_check("STATUS in the first cycle after rst_cfg_n", ADDR_STATUS, {22'd0, 2'(phase_of(e)), 8'h01});
    cfg_reset_after("rst_cfg_n in the transform");
    write_register(ADDR_CTRL, CTRL_RUN);
    while (u_stream.beats < 100 && core_now() < e + 40000)
      wait_core_cycles(1);
    start_reset(RESET_CFG, now_ps() + 3300, release_ps);
    wait_until(release_ps);
    cfg_reset_after("rst_cfg_n in the stream");
    write_register(ADDR_CTRL, CTRL_RUN);
    wait_irq("alignment 1", e, 40000, end_edge);
    checkpoint();
    case_check(0, e, end_edge, values);
  endtask

  // rst_tx_n and rst_orx_n alone, and invalid samples

  task automatic trigger_after(input longint release_ps);
    first_cycle_edge = first_core_edge_after(release_ps);
    trigger_at(first_cycle_edge, release_ps + 500);
  endtask

  task automatic capture_reset_sweep(input reset_t which, input int iterations);
    logic [31:0] data;
    longint e;
    longint end_edge;
    longint assert_ps;
    longint release_ps;
    longint base;
    bit running;
    bit settled;
    string label;
    string name;
    result_t values;
    name = (which == RESET_TX) ? "rst_tx_n" : "rst_orx_n";
    running = 0;
    settled = 0;
    for (int i = 0; i < iterations + 2; i++) begin
      if (i >= iterations && !running)
        break;
      if (!running) begin
        start_own_alignment(e);
        settled = 1;
      end
      running = 1;
      wait_until(core_time(e + 300));
      if (which == RESET_TX) begin
        // edge index modulo 3 picks the clk_core cycle of the clk_tx transfer
        base = core_now() + 2;
        while (((base % 3) + 3) % 3 != i % 3)
          base++;
        assert_ps = (i % 6 < 3) ? core_time(base) - 300 : core_time(base) + 2500;
      end else begin
        assert_ps = orx_time(orx_edge + 2) + (longint'(i % 6) * orx_period_ps) / 6 + 200;
      end
      label = $sformatf("%s %0d ps after edge %0d", name,
                        assert_ps - core_time(floor_div(assert_ps - t0_ps, CORE_PS)), floor_div(assert_ps - t0_ps, CORE_PS));
      start_reset(which, assert_ps, release_ps);
      wait_irq(label, e, int'(floor_div(assert_ps - t0_ps, CORE_PS) - e) + 3 * RESET_CYCLES / 2 + 40, end_edge);
      checkpoint();

      if (i % 2 == 0 && i < iterations) begin
        // a trigger in the first clk_core cycle after the release
        fork
          trigger_after(release_ps);
        join_none
        read_register(ADDR_IRQ_STATUS, data);
        if (data[1] !== 1'b1)
          fail({label, ": IRQ_STATUS.ERROR not set"});
        wait_until(release_ps);
        wait_core_cycles(12);
        read_register(ADDR_STATUS, data);
        if (data[0] === 1'b1) begin
          $display("%s: error 2, a trigger at edge %0d, the first after the release, started an alignment",
                   label, first_cycle_edge);
          e = first_cycle_edge;
          running = 1;
          settled = 0;
          u_stream.open_alignment(READY_HIGH, seed);
        end else begin
          $display("%s: error 2, a trigger at edge %0d, the first after the release, was refused",
                   label, first_cycle_edge);
          check_word({label, " STATUS"}, data, status_word(phase_of(e), 2));
          expect_refused({label, ": trigger in the first cycle after the release"});
          running = 0;
        end
      end else begin
        read_results(values);
        $display("%s: error 2, ALIGN_CYCLES %0d", label, values[R_ALIGN_CYCLES]);
        check_aborted(label, e, 2, values);
        if (settled)
          check_first_words(label, e, values);
        if (longint'(values[R_ALIGN_CYCLES]) > floor_div(assert_ps - t0_ps, CORE_PS) - e + 3 * RESET_CYCLES / 2)
          fail($sformatf("%s: ALIGN_CYCLES %0d, the reset came %0d cycles after the trigger", label,
                         values[R_ALIGN_CYCLES], floor_div(assert_ps - t0_ps, CORE_PS) - e));
        wait_until(release_ps);
        running = 0;
      end
      u_stream.close_alignment();
      if (running)
        u_stream.open_alignment(READY_HIGH, seed);
      clear_irq_status(label);
      checkpoint();
    end
  endtask

  task automatic refused_in_reset(input reset_t which);
    logic [31:0] status;
    longint release_ps;
    string label;
    label = (which == RESET_TX) ? "trigger during rst_tx_n" : "trigger during rst_orx_n";
    read_register(ADDR_STATUS, status);
    start_reset(which, now_ps() + 700, release_ps);
    wait_core_cycles(6);
    trigger_at(core_now() + 3, 0);
    wait_core_cycles(8);
    read_check({label, " STATUS"}, ADDR_STATUS, status);
    expect_refused(label);
    wait_until(release_ps);
    wait_core_cycles(8);
  endtask

  task automatic gap_alignment(input string label, input longint e);
    longint end_edge;
    result_t values;
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
    wait_irq(label, e, CAPTURE_LIMIT + 200, end_edge);
    checkpoint();
    read_results(values);
    $display("%s: code %0d, ALIGN_CYCLES %0d", label, values[R_STATUS][7:4], values[R_ALIGN_CYCLES]);
    check_aborted(label, e, 3, values);
    check_first_words(label, e, values);
    if (values[R_ALIGN_CYCLES] < 1500 || values[R_ALIGN_CYCLES] > CAPTURE_LIMIT + 100)
      fail($sformatf("%s: ALIGN_CYCLES %0d does not end at the capture", label, values[R_ALIGN_CYCLES]));
    u_stream.close_alignment();
    clear_irq_status(label);
    ref_gap_on = 0;
    fb_gap_on = 0;
    checkpoint();
  endtask

  // clk_orx stopped (code 4) or run faster than clk_core (code 5) over samples first to last of the capture
  task automatic clock_fault_alignment(input string label, input int code, input int first, input int last);
    longint e;
    longint end_edge;
    result_t values;
    e = core_now() + 8;
    orx_window_first = rule_m0(e) + first;
    orx_window_last = rule_m0(e) + last;
    orx_stop_on = code == 4;
    orx_burst_on = code == 5;
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
    wait_irq(label, e, CAPTURE_LIMIT + 200, end_edge);
    checkpoint();
    read_results(values);
    $display("%s: code %0d, ALIGN_CYCLES %0d", label, values[R_STATUS][7:4], values[R_ALIGN_CYCLES]);
    check_aborted(label, e, code, values);
    if (first > 0) begin
      check_first_words(label, e, values);
    end else begin
      // a fifo already full at the trigger may end the capture before either bank is written
      if (values[R_REF_FIRST] !== 32'h0 && values[R_REF_FIRST] !== ref_samples[wrap(rule_j0(e))][31:0])
        fail($sformatf("%s: REF_FIRST %h is neither 0 nor reference sample %0d", label, values[R_REF_FIRST], rule_j0(e)));
      if (values[R_FB_FIRST] !== 32'h0 && values[R_FB_FIRST] !== feedback_word(rule_m0(e)))
        fail($sformatf("%s: FB_FIRST %h is neither 0 nor feedback sample %0d", label, values[R_FB_FIRST], rule_m0(e)));
      if (values[R_ALIGN_CYCLES] < 4 && values[R_REF_FIRST] !== 32'h0)
        fail($sformatf("%s: REF_FIRST %h after an end at cycle %0d, before its write", label,
                       values[R_REF_FIRST], values[R_ALIGN_CYCLES]));
    end
    if (code == 4 && values[R_ALIGN_CYCLES] != CAPTURE_LIMIT)
      fail($sformatf("%s: ALIGN_CYCLES %0d, the capture limit is %0d", label, values[R_ALIGN_CYCLES], CAPTURE_LIMIT));
    if (code == 5 && values[R_ALIGN_CYCLES] > 1500)
      fail($sformatf("%s: ALIGN_CYCLES %0d, later than the burst", label, values[R_ALIGN_CYCLES]));
    u_stream.close_alignment();
    clear_irq_status(label);
    wait_until(orx_time(orx_window_last + 4));
    orx_stop_on = 0;
    orx_burst_on = 0;
    checkpoint();
  endtask

  task automatic test_reset_capture();
    longint e;
    longint step;
    longint repeats;
    longint m0;
    result_t values;

    capture_reset_sweep(RESET_TX, 6);
    capture_reset_sweep(RESET_ORX, 6);
    refused_in_reset(RESET_TX);
    refused_in_reset(RESET_ORX);

    // invalid samples
    e = core_now() + 8;
    ref_gap_first = rule_j0(e) + 500;
    ref_gap_last = ref_gap_first;
    ref_gap_on = 1;
    gap_alignment("ref_valid low at the 501st sample", e);
    e = core_now() + 8;
    ref_gap_first = rule_j0(e);
    ref_gap_last = ref_gap_first;
    ref_gap_on = 1;
    gap_alignment("ref_valid low at the first sample", e);
    e = core_now() + 8;
    fb_gap_first = nominal_m(e) - 8;
    fb_gap_last = nominal_m(e) + 2;
    fb_gap_on = 1;
    gap_alignment("fb_valid low around the first sample", e);

    case_alignment(0, 0, values);

    // a trigger a whole number of clk_orx and clk_core periods after the case's sees the same
    // fifo timing, so its first feedback sample is known exactly
    m0 = -1;
    for (int c = 0; c < align_candidates[0]; c++)
      if (expect_words[candidate_word(0, c, F_FB_FIRST)] === values[R_FB_FIRST])
        m0 = longint'($signed(expect_words[candidate_word(0, c, F_M0)]));
    step = orx_period_ps / gcd(orx_period_ps, CORE_PS);
    repeats = ceil_div(core_now() + 16 - align_e[0], step);
    e = align_e[0] + repeats * step;
    fb_gap_first = m0 + repeats * (CORE_PS / gcd(orx_period_ps, CORE_PS));
    fb_gap_last = fb_gap_first;
    fb_gap_on = 1;
    gap_alignment($sformatf("fb_valid low at the first sample %0d", fb_gap_first), e);

    clock_fault_alignment("clk_orx stopped in the capture", 4, 200, 1600);
    clock_fault_alignment("clk_orx faster than clk_core in the capture", 5, 200, 240);
    clock_fault_alignment("clk_orx faster than clk_core at the trigger", 5, -30, 20);
    case_alignment(1, 0, values);
  endtask

  // all four resets

  // the pulses run in the caller, earliest release first, because Verilator with coverage splits
  // a long process and loses the join of a fork that straddles the split
  task automatic reset_all_at(input longint assert_ps);
    longint release_ps [4];
    bit     held [4];
    int     next;
    for (int r = 0; r < 4; r++) begin
      release_ps[r] = reset_release(reset_t'(r), assert_ps, RESET_CYCLES);
      held[r] = 1;
    end
    wait_until(assert_ps);
    for (int r = 0; r < 4; r++)
      set_reset(reset_t'(r), 0);
    for (int count = 0; count < 4; count++) begin
      next = -1;
      for (int r = 0; r < 4; r++)
        if (held[r] && (next < 0 || release_ps[r] < release_ps[next]))
          next = r;
      wait_until(release_ps[next]);
      set_reset(reset_t'(next), 1);
      held[next] = 0;
    end
  endtask

  // with the feedback at zero the peak is bin 0, both parabolas give 0, the gain is 0, E equals P
  // and every ACLR band sum is 0, so only the fft_ref exponent comes from the case
  task automatic zero_feedback_alignment(input int a);
    longint e;
    longint end_edge;
    int phase;
    logic [63:0] hash;
    logic [63:0] beat;
    logic [31:0] exponents;
    result_t values;
    string label;
    e = align_e[a];
    label = $sformatf("zero feedback at edge %0d", e);
    if (core_now() + 8 > e) begin
      fail($sformatf("%s: the run is past the trigger", label));
      checkpoint();
    end
    phase = phase_of(e);
    hash = FNV_OFFSET;
    for (int n = 1; n <= 1021; n++) begin
      beat = {32'h0, ref_samples[wrap(align_j0[a] + n)][31:0]};
      hash = (hash ^ beat) * FNV_PRIME;
    end
    exponents = {16'h0, 12'h111, expect_words[candidate_word(a, 0, F_EXPONENTS)][3:0]};
    for (int c = 1; c < align_candidates[a]; c++)
      if (expect_words[candidate_word(a, c, F_EXPONENTS)][3:0] !== exponents[3:0])
        fail($sformatf("%s: the candidates differ in the fft_ref exponent", label));

    fb_zero_on = 1;
    u_stream.open_alignment(READY_HIGH, seed);
    trigger_at(e, 0);
    wait_irq(label, e, 40000, end_edge);
    checkpoint();
    read_results(values);
    u_stream.close_alignment();
    fb_zero_on = 0;

    check_word({label, " STATUS"}, values[R_STATUS], status_word(phase, 0));
    check_word({label, " DELAY"}, values[R_DELAY], -phase_correction(phase));
    check_word({label, " DELAY_COARSE"}, values[2], 32'h0);
    check_word({label, " PEAK_INDEX"}, values[3], 32'h0);
    check_word({label, " GAIN"}, values[4], 32'h0);
    check_word({label, " PAIR_COUNT"}, values[R_PAIR_COUNT], 32'd1021);
    check_word({label, " NMSE"}, values[6], 32'h0100_0000);
    check_word({label, " ACLR_LOWER"}, values[7], 32'hffff_ffff);
    check_word({label, " ACLR_UPPER"}, values[8], 32'hffff_ffff);
    check_word({label, " EXPONENTS"}, values[R_EXPONENTS], exponents);
    check_word({label, " REF_FIRST"}, values[R_REF_FIRST], ref_samples[wrap(align_j0[a])][31:0]);
    check_word({label, " FB_FIRST"}, values[R_FB_FIRST], 32'h0);
    check_stream(label, 1021, hash);
    if (values[R_ALIGN_CYCLES] == 0 || longint'(values[R_ALIGN_CYCLES]) > end_edge - e)
      fail($sformatf("%s: ALIGN_CYCLES %0d, irq seen %0d cycles after the trigger", label,
                     values[R_ALIGN_CYCLES], end_edge - e));
    $display("%s: ALIGN_CYCLES %0d, EXPONENTS %h", label, values[R_ALIGN_CYCLES], values[R_EXPONENTS]);
    clear_irq_status(label);
    checkpoint();
  endtask

  task automatic test_reset_all();
    longint e;
    result_t values;

    // all four in the reference transform
    start_own_alignment(e);
    reset_all_at(core_time(e + 2000) + 3100);
    cfg_reset_after("all resets");
    check_cleared("all resets");
    check_stream("all resets", 0, FNV_OFFSET);
    u_stream.close_alignment();
    write_register(ADDR_CTRL, CTRL_RUN);
    check_twiddle_table();
    checkpoint();
    case_alignment(0, 0, values);
    zero_feedback_alignment(1);
  endtask

  // run plan

  function automatic string case_of(input string test);
    case (test)
      "workload", "lags_small", "lags_large", "aclr", "idle_gap", "phases": return test;
      default: return "base";
    endcase
  endfunction

  // clk_core cycles between the start of the run and the first trigger of the case
  function automatic longint preroll_of(input string test);
    case (test)
      "registers": return 16000;
      "reset_core": return 60000;
      "reset_cfg": return 14000;
      "reset_capture": return 26000;
      "reset_all": return 16000;
      default: return 6000;
    endcase
  endfunction

  initial begin : main_sequence
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_random = 32'h2545_f491 ^ seed;
    if (bench_random == 0)
      bench_random = 32'h1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 10.84 || period_ns > 10.86) begin
        fail($sformatf("the case time base needs clk_core at 10.85 ns, +period_ns gives %f", period_ns));
        conclude();
      end
    end
    case_name = case_of(test_name);
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("then=%s", next_case))
      next_case = "";
    if (!(test_name inside {"workload", "lags_small", "lags_large", "aclr", "idle_gap", "phases", "backpressure",
                            "registers", "reset_core", "reset_cfg", "reset_capture", "reset_all"})) begin
      fail($sformatf("unknown test %s", test_name));
      conclude();
    end
    $display("test %s on case %s, seed %0d", test_name, case_name, seed);
    load_case();
    check_case_rules();

    t0_ps = (preroll_of(test_name) - longint'(align_e[0])) * CORE_PS;
    watchdog_ps = core_time(align_e[align_count - 1]) + 90000 * CORE_PS;

    clocks_started = 1;
    power_on_reset();
    armed = 1;
    u_stream.arm();
    bring_up();

    test_started = 1;
  end

  // each test has a process of its own because Verilator inlines every task into its caller,
  // and one process holding all of them takes minutes to compile
  initial begin : case_alignments_test
    wait (test_started);
    if (!(test_name inside {"backpressure", "registers", "reset_core", "reset_cfg", "reset_capture", "reset_all"})) begin
      test_case_alignments();
      if (next_case != "")
        follow_case(next_case);
      conclude();
    end
  end

  initial begin : backpressure_test
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      conclude();
    end
  end

  initial begin : registers_test
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      conclude();
    end
  end

  initial begin : reset_core_test
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      conclude();
    end
  end

  initial begin : reset_cfg_test
    wait (test_started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      conclude();
    end
  end

  initial begin : reset_capture_test
    wait (test_started);
    if (test_name == "reset_capture") begin
      test_reset_capture();
      conclude();
    end
  end

  initial begin : reset_all_test
    wait (test_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      conclude();
    end
  end
endmodule
