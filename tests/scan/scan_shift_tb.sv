module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // chain lengths, inversions and shift cycles of the netlist under test
  `include "scan_chains.svh"

  localparam longint SCAN_PS = 50000;
  localparam longint START_PS = 10000;
  localparam longint INPUT_DELAY_PS = 10000;
  localparam longint STROBE_PS = 1000;
  localparam int EXTRA_CYCLES = 64;
  localparam int CYCLES = SCAN_LONGEST + EXTRA_CYCLES;
  localparam int MIN_COMPARED = 16;
  localparam logic [31:0] SEED = 32'h2545_f491;

  logic        clk_scan = 1'b0;
  logic  [7:0] scan_in = 8'd0;
  wire   [7:0] scan_out;
  wire         irq;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire   [1:0] s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire   [1:0] s_axil_rresp;
  wire         s_axil_rvalid;

  // shift mode, resets inactive and the functional clocks held low
  tangier_oca dut (
    .clk_core       (1'b0),
    .clk_cfg        (1'b0),
    .clk_scan       (clk_scan),
    .clk_tx         (1'b0),
    .clk_orx        (1'b0),
    .rst_core_n     (1'b1),
    .rst_tx_n       (1'b1),
    .rst_cfg_n      (1'b1),
    .rst_orx_n      (1'b1),
    .trigger        (1'b0),
    .irq            (irq),
    .ref_valid      (1'b0),
    .ref_i          (16'd0),
    .ref_q          (16'd0),
    .fb_valid       (1'b0),
    .fb_i           (14'd0),
    .fb_q           (14'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [7:0] stimulus [CYCLES];
  logic [7:0] sampled [CYCLES];

  // xorshift32
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // shift
  // scan_in changes at the input delay after the rising edge and scan_out is strobed just before
  // the next one, so the bit strobed in cycle c is the one driven in cycle c minus the shift cycles
  initial begin
    logic [31:0] state;
    state = SEED;
    #(START_PS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk_scan = 1'b1;
      #(INPUT_DELAY_PS);
      state = next_state(state);
      scan_in = state[7:0];
      stimulus[cycle] = scan_in;
      #(SCAN_PS / 2 - INPUT_DELAY_PS);
      clk_scan = 1'b0;
      #(SCAN_PS / 2 - STROBE_PS);
      sampled[cycle] = scan_out;
      #(STROBE_PS);
    end
    check();
  end

  // first shift in cycles at which every strobed bit of a chain matches, for the report
  function automatic int matching_shift(int chain);
    for (int shift = 0; shift <= CYCLES - MIN_COMPARED; shift++) begin
      bit match = 1;
      for (int cycle = shift; cycle < CYCLES && match; cycle++) begin
        if (sampled[cycle][chain] !== (stimulus[cycle - shift][chain] ^ SCAN_INVERTED[chain]))
          match = 0;
      end
      if (match)
        return shift;
    end
    return -1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int shift = SCAN_CYCLES[chain];
      int compared = 0;
      int wrong = 0;
      int unknown = 0;
      int first_bad = -1;
      string result;
      for (int cycle = shift; cycle < CYCLES; cycle++) begin
        logic expected = stimulus[cycle - shift][chain] ^ SCAN_INVERTED[chain];
        compared++;
        if ($isunknown(sampled[cycle][chain]))
          unknown++;
        else if (sampled[cycle][chain] !== expected)
          wrong++;
        if (first_bad < 0 && sampled[cycle][chain] !== expected)
          first_bad = cycle;
      end
      if (compared < MIN_COMPARED || wrong != 0 || unknown != 0) begin
        int found = matching_shift(chain);
        failures++;
        result = $sformatf("FAIL, first at cycle %0d, %s", first_bad,
                           found < 0 ? "no shift matches" : $sformatf("matches a shift of %0d cycles", found));
      end else begin
        result = "PASS";
      end
      $display("SCAN chain %0d: %0d flops, %0d shift cycles, %s, %0d bits compared, %0d wrong, %0d unknown, %s",
               chain, SCAN_LENGTH[chain], shift, SCAN_INVERTED[chain] ? "inverted" : "not inverted",
               compared, wrong, unknown, result);
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, SCAN_CHAINS);
      $error("scan shift failed on %0d chains", failures);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles shifted", SCAN_CHAINS, CYCLES);
    end
    $finish;
  endtask

endmodule
