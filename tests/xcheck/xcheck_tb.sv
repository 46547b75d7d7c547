module xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // clocks
  localparam longint CORE_PS = 10850;
  localparam longint TX_PS = 16275;
  localparam longint CFG_PS = 21700;
  localparam longint ORX_PS = 16275;
  localparam longint SCAN_PS = 50000;
  localparam longint FIRST_EDGE_PS = 1000;
  // clk_orx is asynchronous, so its edges are offset from the common source
  localparam longint ORX_OFFSET_PS = 3917;

  // reset sequence
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CFG_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 32;
  localparam longint TIMEOUT_PS = 5_000_000;

  logic        clk_core = 0;
  logic        clk_cfg = 0;
  logic        clk_scan = 0;
  logic        clk_tx = 0;
  logic        clk_orx = 0;
  logic        rst_core_n;
  logic        rst_tx_n;
  logic        rst_cfg_n;
  logic        rst_orx_n;
  wire         irq;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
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
    .m_axis_tready  (1'b1),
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clock generators
  // clk_core, clk_tx and clk_cfg rise together at the first edge, as from one source
  task automatic run_clock(ref logic clk, input longint period_ps, input longint start_ps);
    #(start_ps);
    forever begin
      clk = 1'b1;
      #(period_ps / 2);
      clk = 1'b0;
      #(period_ps - period_ps / 2);
    end
  endtask

  initial run_clock(clk_core, CORE_PS, FIRST_EDGE_PS);
  initial run_clock(clk_tx, TX_PS, FIRST_EDGE_PS);
  initial run_clock(clk_cfg, CFG_PS, FIRST_EDGE_PS);
  initial run_clock(clk_orx, ORX_PS, FIRST_EDGE_PS + ORX_OFFSET_PS);
  initial run_clock(clk_scan, SCAN_PS, FIRST_EDGE_PS);

  // resets
  // each reset goes from X to low at time 0 and is held for exactly its minimum length,
  // counted in rising edges of its own clock, then released at a falling edge
  task automatic hold_reset(ref logic rst_n, ref logic clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  bit core_released = 0;
  bit tx_released = 0;
  bit cfg_released = 0;
  bit orx_released = 0;

  initial begin hold_reset(rst_core_n, clk_core); core_released = 1; end
  initial begin hold_reset(rst_tx_n, clk_tx); tx_released = 1; end
  initial begin hold_reset(rst_cfg_n, clk_cfg); cfg_released = 1; end
  initial begin hold_reset(rst_orx_n, clk_orx); orx_released = 1; end

  // control outputs
  localparam int OUTPUT_COUNT = 9;
  string  output_name [OUTPUT_COUNT] = '{"irq", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                                         "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                                         "s_axil_rvalid", "scan_out"};
  longint first_unknown_ps [OUTPUT_COUNT];
  string  first_value [OUTPUT_COUNT];

  function automatic logic [7:0] control_output(int index);
    case (index)
      0: return {7'd0, irq};
      1: return {7'd0, m_axis_tvalid};
      2: return {7'd0, m_axis_tlast};
      3: return {7'd0, s_axil_awready};
      4: return {7'd0, s_axil_wready};
      5: return {7'd0, s_axil_bvalid};
      6: return {7'd0, s_axil_arready};
      7: return {7'd0, s_axil_rvalid};
      default: return scan_out;
    endcase
  endfunction

  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", irq);
      1: return $sformatf("%b", m_axis_tvalid);
      2: return $sformatf("%b", m_axis_tlast);
      3: return $sformatf("%b", s_axil_awready);
      4: return $sformatf("%b", s_axil_wready);
      5: return $sformatf("%b", s_axil_bvalid);
      6: return $sformatf("%b", s_axil_arready);
      7: return $sformatf("%b", s_axil_rvalid);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  // check
  initial begin
    int failures;
    foreach (first_unknown_ps[i]) first_unknown_ps[i] = -1;

    wait (core_released && tx_released && cfg_released && orx_released);
    repeat (SETTLE_CFG_CYCLES) @(posedge clk_cfg);
    $display("XCHECK every reset released, watching from %0t ps for %0d clk_core cycles",
             $time, WATCH_CORE_CYCLES);

    // sampled at the falling edge of clk_core, where neither clk_core nor clk_cfg has an edge
    repeat (WATCH_CORE_CYCLES) begin
      @(negedge clk_core);
      for (int i = 0; i < OUTPUT_COUNT; i++) begin
        if ($isunknown(control_output(i)) && first_unknown_ps[i] < 0) begin
          first_unknown_ps[i] = $time;
          first_value[i] = value_text(i);
        end
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      if (first_unknown_ps[i] >= 0) begin
        $display("XCHECK %s is %s at %0t ps", output_name[i], first_value[i], first_unknown_ps[i]);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUT_COUNT);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("XCHECK PASS: %0d control outputs known for %0d clk_core cycles after reset",
             OUTPUT_COUNT, WATCH_CORE_CYCLES);
    $finish;
  end

  // a sequence that never completes must not end quietly
  initial begin
    #(TIMEOUT_PS);
    $display("XCHECK FAIL: time-out at %0t ps before the check completed", $time);
    $fatal(1, "time-out");
  end

endmodule
