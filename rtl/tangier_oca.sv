module tangier_oca #(
    parameter int BUTTERFLIES = 1
) (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        clk_scan,
    input  logic        clk_tx,
    input  logic        clk_orx,
    input  logic        rst_core_n,
    input  logic        rst_tx_n,
    input  logic        rst_cfg_n,
    input  logic        rst_orx_n,
    input  logic        trigger,
    output logic        irq,
    input  logic        ref_valid,
    input  logic [15:0] ref_i,
    input  logic [15:0] ref_q,
    input  logic        fb_valid,
    input  logic [13:0] fb_i,
    input  logic [13:0] fb_q,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int SPARE_GROUPS = 96;

    localparam logic [3:0] CAPTURE  = 4'd1;
    localparam logic [3:0] FFT_REF  = 4'd2;
    localparam logic [3:0] FFT_FB   = 4'd3;
    localparam logic [3:0] PRODUCT  = 4'd4;
    localparam logic [3:0] INVERSE  = 4'd5;
    localparam logic [3:0] PEAK     = 4'd6;
    localparam logic [3:0] PARABOLA = 4'd7;
    localparam logic [3:0] REFINE   = 4'd8;
    localparam logic [3:0] ALIGN    = 4'd9;
    localparam logic [3:0] GAIN     = 4'd10;
    localparam logic [3:0] STREAM   = 4'd11;
    localparam logic [3:0] NMSE     = 4'd12;
    localparam logic [3:0] ACLR     = 4'd13;

    // scan chains are stitched in the layout
    assign scan_out = '0;

    // clocks
    logic core_clk;
    logic tx_clk;
    logic cfg_clk;
    logic orx_clk;

    clock_mux u_core_clock_mux (.clk(clk_core), .clk_scan(clk_scan), .scan_mode(scan_mode), .clk_out(core_clk));
    clock_mux u_tx_clock_mux   (.clk(clk_tx),   .clk_scan(clk_scan), .scan_mode(scan_mode), .clk_out(tx_clk));
    clock_mux u_cfg_clock_mux  (.clk(clk_cfg),  .clk_scan(clk_scan), .scan_mode(scan_mode), .clk_out(cfg_clk));
    clock_mux u_orx_clock_mux  (.clk(clk_orx),  .clk_scan(clk_scan), .scan_mode(scan_mode), .clk_out(orx_clk));

    // resets of the core and register domains
    logic rst_n;
    logic sync_rst_n;
    logic cfg_rst_n;
    logic cfg_sync_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_in_n   (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk        (cfg_clk),
        .rst_in_n   (rst_cfg_n),
        .scan_mode  (scan_mode),
        .rst_n      (cfg_rst_n),
        .sync_rst_n (cfg_sync_rst_n)
    );

    // unit clock gates
    logic fft_gate;
    logic product_gate;
    logic peak_gate;
    logic aclr_gate;
    logic divider_gate;
    logic farrow_gate;
    logic lag_gate;
    logic fit_gate;
    logic stream_gate;
    logic multiplier_gate;
    logic fft_clk;
    logic product_clk;
    logic peak_clk;
    logic aclr_clk;
    logic divider_clk;
    logic farrow_clk;
    logic lag_clk;
    logic fit_clk;
    logic stream_clk;
    logic multiplier_clk;

    clock_gate u_fft_clock_gate        (.clk(core_clk), .enable(fft_gate),        .scan_en(scan_en), .clk_gated(fft_clk));
    clock_gate u_product_clock_gate    (.clk(core_clk), .enable(product_gate),    .scan_en(scan_en), .clk_gated(product_clk));
    clock_gate u_peak_clock_gate       (.clk(core_clk), .enable(peak_gate),       .scan_en(scan_en), .clk_gated(peak_clk));
    clock_gate u_aclr_clock_gate       (.clk(core_clk), .enable(aclr_gate),       .scan_en(scan_en), .clk_gated(aclr_clk));
    clock_gate u_divider_clock_gate    (.clk(core_clk), .enable(divider_gate),    .scan_en(scan_en), .clk_gated(divider_clk));
    clock_gate u_farrow_clock_gate     (.clk(core_clk), .enable(farrow_gate),     .scan_en(scan_en), .clk_gated(farrow_clk));
    clock_gate u_lag_clock_gate        (.clk(core_clk), .enable(lag_gate),        .scan_en(scan_en), .clk_gated(lag_clk));
    clock_gate u_fit_clock_gate        (.clk(core_clk), .enable(fit_gate),        .scan_en(scan_en), .clk_gated(fit_clk));
    clock_gate u_stream_clock_gate     (.clk(core_clk), .enable(stream_gate),     .scan_en(scan_en), .clk_gated(stream_clk));
    clock_gate u_multiplier_clock_gate (.clk(core_clk), .enable(multiplier_gate), .scan_en(scan_en), .clk_gated(multiplier_clk));

    // macro ports
    logic        ref0_cs;
    logic        ref0_we;
    logic [3:0]  ref0_wmask;
    logic [8:0]  ref0_addr;
    logic [31:0] ref0_wdata;
    logic [31:0] ref0_rdata;
    logic        ref1_cs;
    logic        ref1_we;
    logic [3:0]  ref1_wmask;
    logic [8:0]  ref1_addr;
    logic [31:0] ref1_wdata;
    logic [31:0] ref1_rdata;
    logic        fb0_cs;
    logic        fb0_we;
    logic [3:0]  fb0_wmask;
    logic [8:0]  fb0_addr;
    logic [31:0] fb0_wdata;
    logic [31:0] fb0_rdata;
    logic        fb1_cs;
    logic        fb1_we;
    logic [3:0]  fb1_wmask;
    logic [8:0]  fb1_addr;
    logic [31:0] fb1_wdata;
    logic [31:0] fb1_rdata;
    logic        spec0_cs;
    logic        spec0_we;
    logic [8:0]  spec0_addr;
    logic [31:0] spec0_wdata;
    logic [31:0] spec0_rdata;
    logic        spec0_rd_cs;
    logic [8:0]  spec0_rd_addr;
    logic [31:0] spec0_rd_data;
    logic        spec1_cs;
    logic        spec1_we;
    logic [8:0]  spec1_addr;
    logic [31:0] spec1_wdata;
    logic [31:0] spec1_rdata;
    logic        spec1_rd_cs;
    logic [8:0]  spec1_rd_addr;
    logic [31:0] spec1_rd_data;
    logic        spec2_cs;
    logic        spec2_we;
    logic [3:0]  spec2_wmask;
    logic [8:0]  spec2_addr;
    logic [31:0] spec2_wdata;
    logic [31:0] spec2_rdata;
    logic        spec2_rd_cs;
    logic [8:0]  spec2_rd_addr;
    logic [31:0] spec2_rd_data;
    logic        spec3_cs;
    logic        spec3_we;
    logic [3:0]  spec3_wmask;
    logic [8:0]  spec3_addr;
    logic [31:0] spec3_wdata;
    logic [31:0] spec3_rdata;
    logic        spec3_rd_cs;
    logic [8:0]  spec3_rd_addr;
    logic [31:0] spec3_rd_data;
    logic        twid_cs;
    logic        twid_we;
    logic [3:0]  twid_wmask;
    logic [7:0]  twid_addr;
    logic [31:0] twid_wdata;
    logic [31:0] twid_rdata;
    logic        twid_rd_cs;
    logic [7:0]  twid_rd_addr;
    logic [31:0] twid_rd_data;

    sram_512x32 #(.READ_PORT(1'b0)) u_ref_bank0 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (ref0_cs), .we (ref0_we), .wmask (ref0_wmask), .addr (ref0_addr), .wdata (ref0_wdata), .rdata (ref0_rdata),
        .rd_cs (1'b0), .rd_addr ('0), .rd_data ()
    );

    sram_512x32 #(.READ_PORT(1'b0)) u_ref_bank1 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (ref1_cs), .we (ref1_we), .wmask (ref1_wmask), .addr (ref1_addr), .wdata (ref1_wdata), .rdata (ref1_rdata),
        .rd_cs (1'b0), .rd_addr ('0), .rd_data ()
    );

    sram_512x32 #(.READ_PORT(1'b0)) u_fb_bank0 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (fb0_cs), .we (fb0_we), .wmask (fb0_wmask), .addr (fb0_addr), .wdata (fb0_wdata), .rdata (fb0_rdata),
        .rd_cs (1'b0), .rd_addr ('0), .rd_data ()
    );

    sram_512x32 #(.READ_PORT(1'b0)) u_fb_bank1 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (fb1_cs), .we (fb1_we), .wmask (fb1_wmask), .addr (fb1_addr), .wdata (fb1_wdata), .rdata (fb1_rdata),
        .rd_cs (1'b0), .rd_addr ('0), .rd_data ()
    );

    sram_512x32 u_spec_bank0 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (spec0_cs), .we (spec0_we), .wmask (4'hF), .addr (spec0_addr), .wdata (spec0_wdata), .rdata (spec0_rdata),
        .rd_cs (spec0_rd_cs), .rd_addr (spec0_rd_addr), .rd_data (spec0_rd_data)
    );

    sram_512x32 u_spec_bank1 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (spec1_cs), .we (spec1_we), .wmask (4'hF), .addr (spec1_addr), .wdata (spec1_wdata), .rdata (spec1_rdata),
        .rd_cs (spec1_rd_cs), .rd_addr (spec1_rd_addr), .rd_data (spec1_rd_data)
    );

    sram_512x32 u_spec_bank2 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (spec2_cs), .we (spec2_we), .wmask (spec2_wmask), .addr (spec2_addr), .wdata (spec2_wdata), .rdata (spec2_rdata),
        .rd_cs (spec2_rd_cs), .rd_addr (spec2_rd_addr), .rd_data (spec2_rd_data)
    );

    sram_512x32 u_spec_bank3 (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (spec3_cs), .we (spec3_we), .wmask (spec3_wmask), .addr (spec3_addr), .wdata (spec3_wdata), .rdata (spec3_rdata),
        .rd_cs (spec3_rd_cs), .rd_addr (spec3_rd_addr), .rd_data (spec3_rd_data)
    );

    sram_256x32 u_twiddle_bank (
        .clk (core_clk), .scan_mode (scan_mode),
        .cs (twid_cs), .we (twid_we), .wmask (twid_wmask), .addr (twid_addr), .wdata (twid_wdata), .rdata (twid_rdata),
        .rd_cs (twid_rd_cs), .rd_addr (twid_rd_addr), .rd_data (twid_rd_data)
    );

    // sequencer
    logic [3:0]  phase;
    logic [1:0]  edge_phase;
    logic [1:0]  trigger_phase;
    logic        capture_start;
    logic        trigger_enable;
    logic        software_start;
    logic        tx_reset;
    logic        orx_reset;
    logic        cfg_reset;
    logic        fft_start;
    logic        lag_start;
    logic        farrow_start;
    logic        fit_start;
    logic        stream_start;
    logic        fft_done;
    logic        lag_done;
    logic        fit_done;
    logic        stream_done;
    logic        lag_error;
    logic        busy;
    logic        alignment_done;
    logic        alignment_error;
    logic [3:0]  error_code;
    logic        done_event;
    logic        error_event;
    logic        refused_event;
    logic        results_begin;
    logic        results_fail;
    logic        load_ref_first;
    logic        load_fb_first;
    logic [3:0]  load_exponent;
    logic        load_peak_index;
    logic        load_delay_coarse;
    logic        load_delay;
    logic        load_pair_count;
    logic        load_gain;
    logic        load_nmse;
    logic        load_aclr;
    logic        load_cycles;
    logic [31:0] elapsed;

    logic        ref_cap_bank0_cs;
    logic        ref_cap_bank1_cs;
    logic [8:0]  ref_cap_addr;
    logic [31:0] ref_cap_wdata;
    logic        ref_first_write;
    logic        ref_done;
    logic        ref_invalid;
    logic        fb_cap_bank0_cs;
    logic        fb_cap_bank1_cs;
    logic [8:0]  fb_cap_addr;
    logic [31:0] fb_cap_wdata;
    logic        fb_first_write;
    logic        fb_done;
    logic        fb_invalid;
    logic        fifo_overflow;

    align_sequencer u_sequencer (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .sync_rst_n        (sync_rst_n),
        .trigger           (trigger),
        .trigger_enable    (trigger_enable),
        .software_start    (software_start),
        .tx_reset          (tx_reset),
        .orx_reset         (orx_reset),
        .cfg_reset         (cfg_reset),
        .edge_phase        (edge_phase),
        .phase             (phase),
        .trigger_phase     (trigger_phase),
        .capture_start     (capture_start),
        .ref_done          (ref_done),
        .fb_done           (fb_done),
        .ref_invalid       (ref_invalid),
        .fb_invalid        (fb_invalid),
        .fifo_overflow     (fifo_overflow),
        .ref_first_write   (ref_first_write),
        .fb_first_write    (fb_first_write),
        .fft_start         (fft_start),
        .lag_start         (lag_start),
        .farrow_start      (farrow_start),
        .fit_start         (fit_start),
        .stream_start      (stream_start),
        .fft_done          (fft_done),
        .lag_done          (lag_done),
        .fit_done          (fit_done),
        .stream_done       (stream_done),
        .lag_error         (lag_error),
        .fft_gate          (fft_gate),
        .product_gate      (product_gate),
        .peak_gate         (peak_gate),
        .aclr_gate         (aclr_gate),
        .divider_gate      (divider_gate),
        .farrow_gate       (farrow_gate),
        .lag_gate          (lag_gate),
        .fit_gate          (fit_gate),
        .stream_gate       (stream_gate),
        .multiplier_gate   (multiplier_gate),
        .busy              (busy),
        .alignment_done    (alignment_done),
        .alignment_error   (alignment_error),
        .error_code        (error_code),
        .done_event        (done_event),
        .error_event       (error_event),
        .refused_event     (refused_event),
        .results_begin     (results_begin),
        .results_fail      (results_fail),
        .load_ref_first    (load_ref_first),
        .load_fb_first     (load_fb_first),
        .load_exponent     (load_exponent),
        .load_peak_index   (load_peak_index),
        .load_delay_coarse (load_delay_coarse),
        .load_delay        (load_delay),
        .load_pair_count   (load_pair_count),
        .load_gain         (load_gain),
        .load_nmse         (load_nmse),
        .load_aclr         (load_aclr),
        .load_cycles       (load_cycles),
        .elapsed           (elapsed)
    );

    // captures
    ref_capture u_ref_capture (
        .clk_tx        (tx_clk),
        .rst_tx_n      (rst_tx_n),
        .clk           (core_clk),
        .sync_rst_n    (sync_rst_n),
        .scan_mode     (scan_mode),
        .ref_valid     (ref_valid),
        .ref_i         (ref_i),
        .ref_q         (ref_q),
        .start         (capture_start),
        .trigger_phase (edge_phase),
        .tx_reset      (tx_reset),
        .bank0_cs      (ref_cap_bank0_cs),
        .bank1_cs      (ref_cap_bank1_cs),
        .addr          (ref_cap_addr),
        .wdata         (ref_cap_wdata),
        .first_write   (ref_first_write),
        .done          (ref_done),
        .invalid       (ref_invalid)
    );

    fb_capture u_fb_capture (
        .clk_orx     (orx_clk),
        .rst_orx_n   (rst_orx_n),
        .rst_core_n  (rst_core_n),
        .clk         (core_clk),
        .scan_mode   (scan_mode),
        .fb_valid    (fb_valid),
        .fb_i        (fb_i),
        .fb_q        (fb_q),
        .start       (capture_start),
        .orx_reset   (orx_reset),
        .bank0_cs    (fb_cap_bank0_cs),
        .bank1_cs    (fb_cap_bank1_cs),
        .addr        (fb_cap_addr),
        .wdata       (fb_cap_wdata),
        .first_write (fb_first_write),
        .done        (fb_done),
        .invalid     (fb_invalid),
        .overflow    (fifo_overflow)
    );

    // transform engine
    logic        fft_ref0_cs;
    logic [8:0]  fft_ref0_addr;
    logic        fft_ref1_cs;
    logic [8:0]  fft_ref1_addr;
    logic        fft_fb0_cs;
    logic [8:0]  fft_fb0_addr;
    logic        fft_fb1_cs;
    logic [8:0]  fft_fb1_addr;
    logic        fft_spec0_cs;
    logic        fft_spec0_we;
    logic [8:0]  fft_spec0_addr;
    logic [31:0] fft_spec0_wdata;
    logic        fft_spec0_rd_cs;
    logic [8:0]  fft_spec0_rd_addr;
    logic        fft_spec1_cs;
    logic        fft_spec1_we;
    logic [8:0]  fft_spec1_addr;
    logic [31:0] fft_spec1_wdata;
    logic        fft_spec1_rd_cs;
    logic [8:0]  fft_spec1_rd_addr;
    logic        fft_spec2_cs;
    logic        fft_spec2_we;
    logic [8:0]  fft_spec2_addr;
    logic [31:0] fft_spec2_wdata;
    logic        fft_spec2_rd_cs;
    logic [8:0]  fft_spec2_rd_addr;
    logic        fft_spec3_cs;
    logic        fft_spec3_we;
    logic [8:0]  fft_spec3_addr;
    logic [31:0] fft_spec3_wdata;
    logic        fft_spec3_rd_cs;
    logic [8:0]  fft_spec3_rd_addr;
    logic        fft_twid_rd_cs;
    logic [7:0]  fft_twid_rd_addr;
    logic [15:0] exponents;
    logic [31:0] product_x;
    logic [31:0] product_y;
    logic [33:0] product_y_conjugate;
    logic [33:0] product_x_extended;
    logic [31:0] window_a;
    logic [31:0] window_b;
    logic [16:0] window_cos;
    logic [31:0] windowed_a;
    logic [31:0] windowed_b;
    logic [31:0] mag0;
    logic [31:0] mag1;
    logic [9:0]  mag_position0;
    logic [9:0]  mag_position1;
    logic        mag_first;
    logic        mag_last;
    logic        peak_valid;
    logic        band_valid;
    logic [1:0]  neighbour_valid;
    logic        ratio_done;
    logic [9:0]  peak_index;
    logic [31:0] peak_m_minus;
    logic [31:0] peak_m_zero;
    logic [31:0] peak_m_plus;
    logic [31:0] aclr_lower;
    logic [31:0] aclr_upper;

    fft_engine #(.BUTTERFLIES(BUTTERFLIES)) u_fft_engine (
        .clk                 (fft_clk),
        .rst_n               (rst_n),
        .sync_rst_n          (sync_rst_n),
        .start               (fft_start),
        .op                  (phase),
        .done                (fft_done),
        .exponents           (exponents),
        .peak_index          (peak_index),
        .ref0_cs             (fft_ref0_cs),
        .ref0_addr           (fft_ref0_addr),
        .ref0_rdata          (ref0_rdata),
        .ref1_cs             (fft_ref1_cs),
        .ref1_addr           (fft_ref1_addr),
        .ref1_rdata          (ref1_rdata),
        .fb0_cs              (fft_fb0_cs),
        .fb0_addr            (fft_fb0_addr),
        .fb0_rdata           (fb0_rdata),
        .fb1_cs              (fft_fb1_cs),
        .fb1_addr            (fft_fb1_addr),
        .fb1_rdata           (fb1_rdata),
        .spec0_cs            (fft_spec0_cs),
        .spec0_we            (fft_spec0_we),
        .spec0_addr          (fft_spec0_addr),
        .spec0_wdata         (fft_spec0_wdata),
        .spec0_rd_cs         (fft_spec0_rd_cs),
        .spec0_rd_addr       (fft_spec0_rd_addr),
        .spec0_rd_data       (spec0_rd_data),
        .spec1_cs            (fft_spec1_cs),
        .spec1_we            (fft_spec1_we),
        .spec1_addr          (fft_spec1_addr),
        .spec1_wdata         (fft_spec1_wdata),
        .spec1_rd_cs         (fft_spec1_rd_cs),
        .spec1_rd_addr       (fft_spec1_rd_addr),
        .spec1_rd_data       (spec1_rd_data),
        .spec2_cs            (fft_spec2_cs),
        .spec2_we            (fft_spec2_we),
        .spec2_addr          (fft_spec2_addr),
        .spec2_wdata         (fft_spec2_wdata),
        .spec2_rd_cs         (fft_spec2_rd_cs),
        .spec2_rd_addr       (fft_spec2_rd_addr),
        .spec2_rd_data       (spec2_rd_data),
        .spec3_cs            (fft_spec3_cs),
        .spec3_we            (fft_spec3_we),
        .spec3_addr          (fft_spec3_addr),
        .spec3_wdata         (fft_spec3_wdata),
        .spec3_rd_cs         (fft_spec3_rd_cs),
        .spec3_rd_addr       (fft_spec3_rd_addr),
        .spec3_rd_data       (spec3_rd_data),
        .twid_rd_cs          (fft_twid_rd_cs),
        .twid_rd_addr        (fft_twid_rd_addr),
        .twid_rd_data        (twid_rd_data),
        .product_x           (product_x),
        .product_y           (product_y),
        .product_y_conjugate (product_y_conjugate),
        .product_x_extended  (product_x_extended),
        .window_a            (window_a),
        .window_b            (window_b),
        .window_cos          (window_cos),
        .windowed_a          (windowed_a),
        .windowed_b          (windowed_b),
        .mag0                (mag0),
        .mag1                (mag1),
        .mag_position0       (mag_position0),
        .mag_position1       (mag_position1),
        .mag_first           (mag_first),
        .mag_last            (mag_last),
        .peak_valid          (peak_valid),
        .band_valid          (band_valid),
        .neighbour_valid     (neighbour_valid),
        .ratio_done          (ratio_done)
    );

    spectrum_product u_spectrum_product (
        .clk         (product_clk),
        .x_word      (product_x),
        .y_word      (product_y),
        .y_conjugate (product_y_conjugate),
        .x_extended  (product_x_extended)
    );

    peak_search u_peak_search (
        .clk             (peak_clk),
        .rst_n           (rst_n),
        .peak_valid      (peak_valid),
        .mag_first       (mag_first),
        .mag0            (mag0),
        .mag1            (mag1),
        .mag_position0   (mag_position0),
        .mag_position1   (mag_position1),
        .neighbour_valid (neighbour_valid),
        .peak_index      (peak_index),
        .peak_m_minus    (peak_m_minus),
        .peak_m_zero     (peak_m_zero),
        .peak_m_plus     (peak_m_plus)
    );

    // shared divider, its client selected by phase
    logic        divider_start;
    logic [71:0] divider_dividend;
    logic [47:0] divider_divisor;
    logic        divider_done;
    logic [31:0] divider_quotient;
    logic        aclr_div_start;
    logic [71:0] aclr_div_dividend;
    logic [47:0] aclr_div_divisor;
    logic        lag_div_start;
    logic [71:0] lag_div_dividend;
    logic [47:0] lag_div_divisor;
    logic        fit_div_start;
    logic [71:0] fit_div_dividend;
    logic [47:0] fit_div_divisor;
    logic        lag_client;
    logic        fit_client;
    logic        aclr_client;

    assign lag_client = phase == PARABOLA || phase == REFINE;
    assign fit_client = phase == GAIN || phase == NMSE;
    assign aclr_client = phase == ACLR;

    always_comb begin
        divider_start = 1'b0;
        divider_dividend = '0;
        divider_divisor = '0;
        if (lag_client) begin
            divider_start = lag_div_start;
            divider_dividend = lag_div_dividend;
            divider_divisor = lag_div_divisor;
        end else if (fit_client) begin
            divider_start = fit_div_start;
            divider_dividend = fit_div_dividend;
            divider_divisor = fit_div_divisor;
        end else if (aclr_client) begin
            divider_start = aclr_div_start;
            divider_dividend = aclr_div_dividend;
            divider_divisor = aclr_div_divisor;
        end
    end

    divider u_divider (
        .clk      (divider_clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    aclr_unit u_aclr_unit (
        .clk           (aclr_clk),
        .rst_n         (rst_n),
        .window_a      (window_a),
        .window_b      (window_b),
        .window_cos    (window_cos),
        .windowed_a    (windowed_a),
        .windowed_b    (windowed_b),
        .band_valid    (band_valid),
        .mag_first     (mag_first),
        .mag_last      (mag_last),
        .mag0          (mag0),
        .mag1          (mag1),
        .mag_position0 (mag_position0),
        .mag_position1 (mag_position1),
        .ratio_done    (ratio_done),
        .div_start     (aclr_div_start),
        .div_dividend  (aclr_div_dividend),
        .div_divisor   (aclr_div_divisor),
        .div_done      (divider_done && aclr_client),
        .div_quotient  (divider_quotient),
        .aclr_lower    (aclr_lower),
        .aclr_upper    (aclr_upper)
    );

    // alignment back end
    logic               farrow_ref0_cs;
    logic               farrow_ref1_cs;
    logic [8:0]         farrow_ref0_addr;
    logic [8:0]         farrow_ref1_addr;
    logic               farrow_fb0_cs;
    logic               farrow_fb1_cs;
    logic [8:0]         farrow_fb0_addr;
    logic [8:0]         farrow_fb1_addr;
    logic               sample_valid;
    logic [9:0]         sample_index;
    logic [31:0]        sample_x;
    logic [31:0]        sample_z;
    logic               sample_in_span;
    logic               sample_last;
    logic [191:0]       lag_mult_a;
    logic [191:0]       lag_mult_b;
    logic [101:0]       fit_mult_a;
    logic [101:0]       fit_mult_b;
    logic [63:0]        stream_mult_a;
    logic [63:0]        stream_mult_b;
    logic [407:0]       product;
    logic [31:0]        delay_coarse;
    logic [31:0]        delay;
    logic signed [8:0]  lag_d;
    logic [15:0]        lag_mu;
    logic               fit_spec2_cs;
    logic               fit_spec2_we;
    logic [3:0]         fit_spec2_wmask;
    logic [8:0]         fit_spec2_addr;
    logic [31:0]        fit_spec2_wdata;
    logic               fit_spec3_cs;
    logic               fit_spec3_we;
    logic [3:0]         fit_spec3_wmask;
    logic [8:0]         fit_spec3_addr;
    logic [31:0]        fit_spec3_wdata;
    logic [9:0]         pair_count;
    logic [31:0]        gain;
    logic [31:0]        nmse;
    logic               stream_ref0_cs;
    logic               stream_ref1_cs;
    logic [8:0]         stream_ref0_addr;
    logic [8:0]         stream_ref1_addr;
    logic               stream_spec2_rd_cs;
    logic               stream_spec3_rd_cs;
    logic [8:0]         stream_spec2_rd_addr;
    logic [8:0]         stream_spec3_rd_addr;
    logic               term_valid;
    logic               term_last;
    logic [31:0]        term_x;
    logic [31:0]        term_w;

    farrow_resampler u_farrow_resampler (
        .clk            (farrow_clk),
        .rst_n          (rst_n),
        .sync_rst_n     (sync_rst_n),
        .start          (farrow_start),
        .done           (),
        .lag_d          (lag_d),
        .lag_mu         (lag_mu),
        .ref0_cs        (farrow_ref0_cs),
        .ref1_cs        (farrow_ref1_cs),
        .ref0_addr      (farrow_ref0_addr),
        .ref1_addr      (farrow_ref1_addr),
        .ref0_rdata     (ref0_rdata),
        .ref1_rdata     (ref1_rdata),
        .fb0_cs         (farrow_fb0_cs),
        .fb1_cs         (farrow_fb1_cs),
        .fb0_addr       (farrow_fb0_addr),
        .fb1_addr       (farrow_fb1_addr),
        .fb0_rdata      (fb0_rdata),
        .fb1_rdata      (fb1_rdata),
        .sample_valid   (sample_valid),
        .sample_index   (sample_index),
        .sample_x       (sample_x),
        .sample_z       (sample_z),
        .sample_in_span (sample_in_span),
        .sample_last    (sample_last)
    );

    lag_correlator u_lag_correlator (
        .clk            (lag_clk),
        .rst_n          (rst_n),
        .phase          (phase),
        .start          (lag_start),
        .done           (lag_done),
        .peak_index     (peak_index),
        .peak_m_prev    (peak_m_minus),
        .peak_m_center  (peak_m_zero),
        .peak_m_next    (peak_m_plus),
        .trigger_phase  (trigger_phase),
        .sample_valid   (sample_valid),
        .sample_x       (sample_x),
        .sample_z       (sample_z),
        .sample_in_span (sample_in_span),
        .sample_last    (sample_last),
        .mult_a         (lag_mult_a),
        .mult_b         (lag_mult_b),
        .product        (product),
        .div_start      (lag_div_start),
        .div_dividend   (lag_div_dividend),
        .div_divisor    (lag_div_divisor),
        .div_done       (divider_done && lag_client),
        .div_quotient   (divider_quotient),
        .delay_coarse   (delay_coarse),
        .delay          (delay),
        .lag_d          (lag_d),
        .lag_mu         (lag_mu),
        .lag_error      (lag_error)
    );

    ls_fit u_ls_fit (
        .clk            (fit_clk),
        .rst_n          (rst_n),
        .sync_rst_n     (sync_rst_n),
        .phase          (phase),
        .start          (fit_start),
        .done           (fit_done),
        .sample_valid   (sample_valid),
        .sample_index   (sample_index),
        .sample_x       (sample_x),
        .sample_z       (sample_z),
        .sample_in_span (sample_in_span),
        .sample_last    (sample_last),
        .term_valid     (term_valid),
        .term_last      (term_last),
        .term_x         (term_x),
        .term_w         (term_w),
        .spec2_cs       (fit_spec2_cs),
        .spec2_we       (fit_spec2_we),
        .spec2_wmask    (fit_spec2_wmask),
        .spec2_addr     (fit_spec2_addr),
        .spec2_wdata    (fit_spec2_wdata),
        .spec3_cs       (fit_spec3_cs),
        .spec3_we       (fit_spec3_we),
        .spec3_wmask    (fit_spec3_wmask),
        .spec3_addr     (fit_spec3_addr),
        .spec3_wdata    (fit_spec3_wdata),
        .mult_a         (fit_mult_a),
        .mult_b         (fit_mult_b),
        .product        (product),
        .div_start      (fit_div_start),
        .div_dividend   (fit_div_dividend),
        .div_divisor    (fit_div_divisor),
        .div_done       (divider_done && fit_client),
        .div_quotient   (divider_quotient),
        .pair_count     (pair_count),
        .gain           (gain),
        .nmse           (nmse)
    );

    stream_out u_stream_out (
        .clk           (stream_clk),
        .rst_n         (rst_n),
        .sync_rst_n    (sync_rst_n),
        .start         (stream_start),
        .done          (stream_done),
        .lag_d         (lag_d),
        .gain          (gain),
        .ref0_cs       (stream_ref0_cs),
        .ref1_cs       (stream_ref1_cs),
        .ref0_addr     (stream_ref0_addr),
        .ref1_addr     (stream_ref1_addr),
        .ref0_rdata    (ref0_rdata),
        .ref1_rdata    (ref1_rdata),
        .spec2_rd_cs   (stream_spec2_rd_cs),
        .spec3_rd_cs   (stream_spec3_rd_cs),
        .spec2_rd_addr (stream_spec2_rd_addr),
        .spec3_rd_addr (stream_spec3_rd_addr),
        .spec2_rd_data (spec2_rd_data),
        .spec3_rd_data (spec3_rd_data),
        .mult_a        (stream_mult_a),
        .mult_b        (stream_mult_b),
        .product       (product),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .term_valid    (term_valid),
        .term_last     (term_last),
        .term_x        (term_x),
        .term_w        (term_w)
    );

    multiplier_array u_multiplier_array (
        .clk          (multiplier_clk),
        .phase        (phase),
        .correlator_a (lag_mult_a),
        .correlator_b (lag_mult_b),
        .fit_a        (fit_mult_a),
        .fit_b        (fit_mult_b),
        .gain_a       (stream_mult_a),
        .gain_b       (stream_mult_b),
        .product      (product)
    );

    // register interface
    cfg_regs u_cfg_regs (
        .clk_cfg           (cfg_clk),
        .rst_cfg_n         (rst_cfg_n),
        .cfg_rst_n         (cfg_rst_n),
        .cfg_sync_rst_n    (cfg_sync_rst_n),
        .scan_mode         (scan_mode),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .clk               (core_clk),
        .rst_n             (rst_n),
        .sync_rst_n        (sync_rst_n),
        .trigger_enable    (trigger_enable),
        .software_start    (software_start),
        .cfg_reset         (cfg_reset),
        .busy              (busy),
        .alignment_done    (alignment_done),
        .alignment_error   (alignment_error),
        .error_code        (error_code),
        .trigger_phase     (trigger_phase),
        .done_event        (done_event),
        .error_event       (error_event),
        .refused_event     (refused_event),
        .results_begin     (results_begin),
        .results_fail      (results_fail),
        .load_ref_first    (load_ref_first),
        .load_fb_first     (load_fb_first),
        .load_exponent     (load_exponent),
        .load_peak_index   (load_peak_index),
        .load_delay_coarse (load_delay_coarse),
        .load_delay        (load_delay),
        .load_pair_count   (load_pair_count),
        .load_gain         (load_gain),
        .load_nmse         (load_nmse),
        .load_aclr         (load_aclr),
        .load_cycles       (load_cycles),
        .ref_first_word    (ref_cap_wdata),
        .fb_first_word     (fb_cap_wdata),
        .exponents         (exponents),
        .peak_index        (peak_index),
        .delay_coarse      (delay_coarse),
        .delay             (delay),
        .pair_count        (pair_count),
        .gain              (gain),
        .nmse              (nmse),
        .aclr_lower        (aclr_lower),
        .aclr_upper        (aclr_upper),
        .elapsed           (elapsed),
        .twid_cs           (twid_cs),
        .twid_we           (twid_we),
        .twid_wmask        (twid_wmask),
        .twid_addr         (twid_addr),
        .twid_wdata        (twid_wdata),
        .twid_rdata        (twid_rdata)
    );

    // macro port owners by phase
    logic transform;

    assign transform = phase inside {FFT_REF, FFT_FB, PRODUCT, INVERSE, PEAK, ACLR};

    always_comb begin
        ref0_cs = 1'b0;
        ref1_cs = 1'b0;
        ref0_we = 1'b0;
        ref1_we = 1'b0;
        ref0_addr = '0;
        ref1_addr = '0;
        case (phase)
            CAPTURE: begin
                ref0_cs = ref_cap_bank0_cs;
                ref1_cs = ref_cap_bank1_cs;
                ref0_we = 1'b1;
                ref1_we = 1'b1;
                ref0_addr = ref_cap_addr;
                ref1_addr = ref_cap_addr;
            end
            FFT_REF: begin
                ref0_cs = fft_ref0_cs;
                ref1_cs = fft_ref1_cs;
                ref0_addr = fft_ref0_addr;
                ref1_addr = fft_ref1_addr;
            end
            REFINE, ALIGN: begin
                ref0_cs = farrow_ref0_cs;
                ref1_cs = farrow_ref1_cs;
                ref0_addr = farrow_ref0_addr;
                ref1_addr = farrow_ref1_addr;
            end
            STREAM: begin
                ref0_cs = stream_ref0_cs;
                ref1_cs = stream_ref1_cs;
                ref0_addr = stream_ref0_addr;
                ref1_addr = stream_ref1_addr;
            end
            default: begin
            end
        endcase
    end

    assign ref0_wmask = 4'hF;
    assign ref1_wmask = 4'hF;
    assign ref0_wdata = ref_cap_wdata;
    assign ref1_wdata = ref_cap_wdata;

    always_comb begin
        fb0_cs = 1'b0;
        fb1_cs = 1'b0;
        fb0_we = 1'b0;
        fb1_we = 1'b0;
        fb0_addr = '0;
        fb1_addr = '0;
        case (phase)
            CAPTURE: begin
                fb0_cs = fb_cap_bank0_cs;
                fb1_cs = fb_cap_bank1_cs;
                fb0_we = 1'b1;
                fb1_we = 1'b1;
                fb0_addr = fb_cap_addr;
                fb1_addr = fb_cap_addr;
            end
            FFT_FB: begin
                fb0_cs = fft_fb0_cs;
                fb1_cs = fft_fb1_cs;
                fb0_addr = fft_fb0_addr;
                fb1_addr = fft_fb1_addr;
            end
            REFINE, ALIGN: begin
                fb0_cs = farrow_fb0_cs;
                fb1_cs = farrow_fb1_cs;
                fb0_addr = farrow_fb0_addr;
                fb1_addr = farrow_fb1_addr;
            end
            default: begin
            end
        endcase
    end

    assign fb0_wmask = 4'hF;
    assign fb1_wmask = 4'hF;
    assign fb0_wdata = fb_cap_wdata;
    assign fb1_wdata = fb_cap_wdata;

    always_comb begin
        spec0_cs = transform && fft_spec0_cs;
        spec0_we = transform && fft_spec0_we;
        spec0_addr = transform ? fft_spec0_addr : '0;
        spec0_wdata = fft_spec0_wdata;
        spec0_rd_cs = transform && fft_spec0_rd_cs;
        spec0_rd_addr = transform ? fft_spec0_rd_addr : '0;
        spec1_cs = transform && fft_spec1_cs;
        spec1_we = transform && fft_spec1_we;
        spec1_addr = transform ? fft_spec1_addr : '0;
        spec1_wdata = fft_spec1_wdata;
        spec1_rd_cs = transform && fft_spec1_rd_cs;
        spec1_rd_addr = transform ? fft_spec1_rd_addr : '0;
    end

    always_comb begin
        spec2_cs = 1'b0;
        spec2_we = 1'b0;
        spec2_wmask = 4'hF;
        spec2_addr = '0;
        spec2_wdata = fft_spec2_wdata;
        spec2_rd_cs = 1'b0;
        spec2_rd_addr = '0;
        spec3_cs = 1'b0;
        spec3_we = 1'b0;
        spec3_wmask = 4'hF;
        spec3_addr = '0;
        spec3_wdata = fft_spec3_wdata;
        spec3_rd_cs = 1'b0;
        spec3_rd_addr = '0;
        if (transform) begin
            spec2_cs = fft_spec2_cs;
            spec2_we = fft_spec2_we;
            spec2_addr = fft_spec2_addr;
            spec2_rd_cs = fft_spec2_rd_cs;
            spec2_rd_addr = fft_spec2_rd_addr;
            spec3_cs = fft_spec3_cs;
            spec3_we = fft_spec3_we;
            spec3_addr = fft_spec3_addr;
            spec3_rd_cs = fft_spec3_rd_cs;
            spec3_rd_addr = fft_spec3_rd_addr;
        end else if (phase == ALIGN) begin
            spec2_cs = fit_spec2_cs;
            spec2_we = fit_spec2_we;
            spec2_wmask = fit_spec2_wmask;
            spec2_addr = fit_spec2_addr;
            spec2_wdata = fit_spec2_wdata;
            spec3_cs = fit_spec3_cs;
            spec3_we = fit_spec3_we;
            spec3_wmask = fit_spec3_wmask;
            spec3_addr = fit_spec3_addr;
            spec3_wdata = fit_spec3_wdata;
        end else if (phase == STREAM) begin
            spec2_rd_cs = stream_spec2_rd_cs;
            spec2_rd_addr = stream_spec2_rd_addr;
            spec3_rd_cs = stream_spec3_rd_cs;
            spec3_rd_addr = stream_spec3_rd_addr;
        end
    end

    assign twid_rd_cs = transform && fft_twid_rd_cs;
    assign twid_rd_addr = transform ? fft_twid_rd_addr : '0;

    // spare cells for changes of metal alone, placed by the layout flow
    for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
        spare_group u_group ();
    end

    // one bank never writes and reads the same word in a cycle
    property write_beside_read(logic cs, logic we, logic [8:0] addr, logic rd_cs, logic [8:0] rd_addr);
        @(posedge core_clk) disable iff (!rst_n) !(cs && we && rd_cs && addr == rd_addr);
    endproperty

    assert property (write_beside_read(spec0_cs, spec0_we, spec0_addr, spec0_rd_cs, spec0_rd_addr));
    assert property (write_beside_read(spec1_cs, spec1_we, spec1_addr, spec1_rd_cs, spec1_rd_addr));
    assert property (write_beside_read(spec2_cs, spec2_we, spec2_addr, spec2_rd_cs, spec2_rd_addr));
    assert property (write_beside_read(spec3_cs, spec3_we, spec3_addr, spec3_rd_cs, spec3_rd_addr));
    assert property (write_beside_read(twid_cs, twid_we, {1'b0, twid_addr}, twid_rd_cs, {1'b0, twid_rd_addr}));

endmodule
