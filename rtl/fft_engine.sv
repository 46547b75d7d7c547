module fft_engine #(
    parameter int BUTTERFLIES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        start,
    input  logic [3:0]  op,
    output logic        done,
    output logic [15:0] exponents,
    input  logic [9:0]  peak_index,

    output logic        ref0_cs,
    output logic [8:0]  ref0_addr,
    input  logic [31:0] ref0_rdata,
    output logic        ref1_cs,
    output logic [8:0]  ref1_addr,
    input  logic [31:0] ref1_rdata,
    output logic        fb0_cs,
    output logic [8:0]  fb0_addr,
    input  logic [31:0] fb0_rdata,
    output logic        fb1_cs,
    output logic [8:0]  fb1_addr,
    input  logic [31:0] fb1_rdata,

    output logic        spec0_cs,
    output logic        spec0_we,
    output logic [8:0]  spec0_addr,
    output logic [31:0] spec0_wdata,
    output logic        spec0_rd_cs,
    output logic [8:0]  spec0_rd_addr,
    input  logic [31:0] spec0_rd_data,
    output logic        spec1_cs,
    output logic        spec1_we,
    output logic [8:0]  spec1_addr,
    output logic [31:0] spec1_wdata,
    output logic        spec1_rd_cs,
    output logic [8:0]  spec1_rd_addr,
    input  logic [31:0] spec1_rd_data,
    output logic        spec2_cs,
    output logic        spec2_we,
    output logic [8:0]  spec2_addr,
    output logic [31:0] spec2_wdata,
    output logic        spec2_rd_cs,
    output logic [8:0]  spec2_rd_addr,
    input  logic [31:0] spec2_rd_data,
    output logic        spec3_cs,
    output logic        spec3_we,
    output logic [8:0]  spec3_addr,
    output logic [31:0] spec3_wdata,
    output logic        spec3_rd_cs,
    output logic [8:0]  spec3_rd_addr,
    input  logic [31:0] spec3_rd_data,

    output logic        twid_rd_cs,
    output logic [7:0]  twid_rd_addr,
    input  logic [31:0] twid_rd_data,

    output logic [31:0] product_x,
    output logic [31:0] product_y,
    input  logic [33:0] product_y_conjugate,
    input  logic [33:0] product_x_extended,

    output logic [31:0] window_a,
    output logic [31:0] window_b,
    output logic [16:0] window_cos,
    input  logic [31:0] windowed_a,
    input  logic [31:0] windowed_b,

    output logic [31:0] mag0,
    output logic [31:0] mag1,
    output logic [9:0]  mag_position0,
    output logic [9:0]  mag_position1,
    output logic        mag_first,
    output logic        mag_last,
    output logic        peak_valid,
    output logic        band_valid,
    output logic [1:0]  neighbour_valid,
    input  logic        ratio_done
);

    if (BUTTERFLIES != 1) begin : g_butterflies
        $fatal(1, "fft_engine implements BUTTERFLIES = 1 only, the four-bank mapping for 2 is not built");
    end

    localparam logic [3:0] OP_FFT_REF = 4'd2;
    localparam logic [3:0] OP_FFT_FB = 4'd3;
    localparam logic [3:0] OP_PRODUCT = 4'd4;
    localparam logic [3:0] OP_INVERSE = 4'd5;
    localparam logic [3:0] OP_PEAK = 4'd6;
    localparam logic [3:0] OP_ACLR = 4'd13;

    // a stage's first read waits until the last write of the stage before has reached the macro
    localparam logic [3:0] GAP_CYCLES = 4'd9;
    localparam logic [3:0] TAIL_CYCLES = 4'd15;

    typedef enum logic [2:0] {
        IDLE,
        ISSUE,
        GAP,
        TAIL,
        RATIO
    } state_t;

    state_t      state;
    logic [3:0]  wait_count;
    logic [9:0]  issue_count;
    logic [9:0]  write_count;
    logic [3:0]  stage;
    logic [8:0]  span_mask;
    logic [3:0]  twiddle_shift;
    logic        shift;
    logic        range_flag;
    logic [3:0]  exponent_sum;

    logic        mode_reference;
    logic        mode_feedback;
    logic        mode_product;
    logic        mode_inverse;
    logic        mode_peak;
    logic        mode_aclr;
    logic        mode_upper_pair;
    logic        from_capture;
    logic        window_stage;
    logic        last_stage;

    logic        op_known;
    logic        transform;
    logic        issue;
    logic        issue_last;
    logic        write_enter;
    logic        range_hit;
    logic        next_shift;
    logic [9:0]  span;

    // op decode
    assign op_known = op == OP_FFT_REF || op == OP_FFT_FB || op == OP_PRODUCT || op == OP_INVERSE || op == OP_PEAK || op == OP_ACLR;
    assign transform = !mode_product && !mode_peak;
    assign last_stage = stage == 4'd9;
    assign span = {span_mask, 1'b1} ^ {1'b0, span_mask};

    function automatic logic [9:0] lower_position(input logic [8:0] index, input logic [8:0] mask);
        lower_position = {index & ~mask, 1'b0} | {1'b0, index & mask};
    endfunction

    // issue side addresses
    logic [9:0] read_lower;
    logic [9:0] read_upper;
    logic [9:0] peak_position;
    logic [8:0] twiddle_index;
    logic       read_swap;
    logic [8:0] read_word_even;
    logic [8:0] read_word_odd;

    assign read_lower = lower_position(issue_count[8:0], span_mask);
    assign read_upper = read_lower | span;
    assign twiddle_index = (issue_count[8:0] & span_mask) << twiddle_shift;
    assign peak_position = issue_count[0] ? peak_index + 10'd1 : peak_index - 10'd1;

    always_comb begin
        if (mode_product) begin
            read_swap = issue_count[0];
            read_word_even = issue_count[9:1];
            read_word_odd = issue_count[9:1];
        end else if (mode_peak) begin
            read_swap = ^peak_position;
            read_word_even = peak_position[9:1];
            read_word_odd = peak_position[9:1];
        end else begin
            read_swap = ^read_lower;
            read_word_even = read_swap ? read_upper[9:1] : read_lower[9:1];
            read_word_odd = read_swap ? read_lower[9:1] : read_upper[9:1];
        end
    end

    assign issue = state == ISSUE;

    always_comb begin
        if (mode_product) begin
            issue_last = issue_count == 10'd1023;
        end else if (mode_peak) begin
            issue_last = issue_count[0];
        end else begin
            issue_last = issue_count[8:0] == 9'd511;
        end
    end

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            issue_count <= '0;
            stage <= '0;
            span_mask <= '0;
            twiddle_shift <= '0;
            shift <= 1'b0;
            range_flag <= 1'b0;
            exponent_sum <= '0;
            mode_reference <= 1'b0;
            mode_feedback <= 1'b0;
            mode_product <= 1'b0;
            mode_inverse <= 1'b0;
            mode_peak <= 1'b0;
            mode_aclr <= 1'b0;
            mode_upper_pair <= 1'b0;
            from_capture <= 1'b0;
            window_stage <= 1'b0;
            done <= 1'b0;
            exponents <= '0;
        end else begin
            done <= 1'b0;
            if (range_hit) begin
                range_flag <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (start && op_known) begin
                        state <= ISSUE;
                        issue_count <= '0;
                        stage <= '0;
                        span_mask <= op == OP_INVERSE ? 9'd0 : 9'h1ff;
                        twiddle_shift <= op == OP_INVERSE ? 4'd9 : 4'd0;
                        shift <= op != OP_PRODUCT;
                        range_flag <= 1'b0;
                        exponent_sum <= 4'd1;
                        mode_reference <= op == OP_FFT_REF;
                        mode_feedback <= op == OP_FFT_FB;
                        mode_product <= op == OP_PRODUCT;
                        mode_inverse <= op == OP_INVERSE;
                        mode_peak <= op == OP_PEAK;
                        mode_aclr <= op == OP_ACLR;
                        mode_upper_pair <= op == OP_FFT_FB || op == OP_ACLR;
                        from_capture <= op == OP_FFT_REF || op == OP_FFT_FB;
                        window_stage <= op == OP_ACLR;
                    end else if (start) begin
                        done <= 1'b1;
                    end
                end
                ISSUE: begin
                    issue_count <= issue_count + 10'd1;
                    wait_count <= '0;
                    if (issue_last) begin
                        state <= transform && !last_stage ? GAP : TAIL;
                    end
                end
                GAP: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == GAP_CYCLES - 4'd1) begin
                        state <= ISSUE;
                        issue_count <= '0;
                        stage <= stage + 4'd1;
                        span_mask <= mode_inverse ? {span_mask[7:0], 1'b1} : {1'b0, span_mask[8:1]};
                        twiddle_shift <= mode_inverse ? twiddle_shift - 4'd1 : twiddle_shift + 4'd1;
                        shift <= next_shift;
                        range_flag <= 1'b0;
                        exponent_sum <= exponent_sum + {3'd0, next_shift};
                        from_capture <= 1'b0;
                        window_stage <= 1'b0;
                    end
                end
                TAIL: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == TAIL_CYCLES - 4'd1) begin
                        if (mode_aclr) begin
                            state <= RATIO;
                        end else begin
                            state <= IDLE;
                            done <= 1'b1;
                        end
                        if (mode_reference) begin
                            exponents[3:0] <= exponent_sum;
                        end
                        if (mode_feedback) begin
                            exponents[7:4] <= exponent_sum;
                        end
                        if (mode_inverse) begin
                            exponents[11:8] <= exponent_sum;
                        end
                        if (mode_aclr) begin
                            exponents[15:12] <= exponent_sum;
                        end
                    end
                end
                RATIO: begin
                    if (ratio_done) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read requests
    logic       ref_read;
    logic       fb_read;
    logic [3:0] spec_read;
    logic [8:0] capture_addr;
    logic [8:0] read_addr_even;
    logic [8:0] read_addr_odd;

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            ref_read <= 1'b0;
            fb_read <= 1'b0;
            spec_read <= '0;
            capture_addr <= '0;
            read_addr_even <= '0;
            read_addr_odd <= '0;
            twid_rd_cs <= 1'b0;
            twid_rd_addr <= '0;
        end else begin
            ref_read <= issue && from_capture && mode_reference;
            fb_read <= issue && from_capture && mode_feedback;
            if (!issue) begin
                spec_read <= '0;
            end else if (mode_product) begin
                spec_read <= read_swap ? 4'b1010 : 4'b0101;
            end else if (mode_peak) begin
                spec_read <= read_swap ? 4'b0010 : 4'b0001;
            end else if (from_capture) begin
                spec_read <= '0;
            end else begin
                spec_read <= mode_upper_pair ? 4'b1100 : 4'b0011;
            end
            capture_addr <= issue_count[8:0];
            read_addr_even <= read_word_even;
            read_addr_odd <= read_word_odd;
            twid_rd_cs <= issue && transform;
            twid_rd_addr <= twiddle_index[7:0];
        end
    end

    assign ref0_cs = ref_read;
    assign ref1_cs = ref_read;
    assign fb0_cs = fb_read;
    assign fb1_cs = fb_read;
    assign ref0_addr = capture_addr;
    assign ref1_addr = capture_addr;
    assign fb0_addr = capture_addr;
    assign fb1_addr = capture_addr;
    assign spec0_rd_cs = spec_read[0];
    assign spec1_rd_cs = spec_read[1];
    assign spec2_rd_cs = spec_read[2];
    assign spec3_rd_cs = spec_read[3];
    assign spec0_rd_addr = read_addr_even;
    assign spec1_rd_addr = read_addr_odd;
    assign spec2_rd_addr = read_addr_even;
    assign spec3_rd_addr = read_addr_odd;

    // pipeline tags
    logic [8:0] pipe_valid;
    logic [2:0] pipe_swap;
    logic [2:0] pipe_upper;
    logic [3:0] pipe_plus;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[7:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        pipe_swap <= {pipe_swap[1:0], read_swap};
        pipe_upper <= {pipe_upper[1:0], twiddle_index[8]};
        pipe_plus <= {pipe_plus[2:0], issue_count[0]};
    end

    // operand stage
    logic [31:0]        operand_a;
    logic [31:0]        operand_b;
    logic signed [16:0] twiddle_re;
    logic signed [16:0] twiddle_im;
    logic [31:0]        pair_even;
    logic [31:0]        pair_odd;
    logic signed [16:0] table_cos;
    logic signed [16:0] table_sin;
    logic signed [16:0] expand_re;
    logic signed [16:0] expand_im;

    assign pair_even = mode_upper_pair ? spec2_rd_data : spec0_rd_data;
    assign pair_odd = mode_upper_pair ? spec3_rd_data : spec1_rd_data;
    assign table_cos = {twid_rd_data[15], twid_rd_data[15:0]};
    assign table_sin = {twid_rd_data[31], twid_rd_data[31:16]};

    // twiddle expansion from the quarter wave
    always_comb begin
        if (pipe_upper[2]) begin
            expand_re = -table_sin;
            expand_im = mode_inverse ? table_cos : -table_cos;
        end else begin
            expand_re = table_cos;
            expand_im = mode_inverse ? table_sin : -table_sin;
        end
    end

    always_ff @(posedge clk) begin
        if (from_capture) begin
            operand_a <= mode_reference ? ref0_rdata : fb0_rdata;
            operand_b <= mode_reference ? ref1_rdata : fb1_rdata;
        end else if (mode_product) begin
            operand_a <= pipe_swap[2] ? spec1_rd_data : spec0_rd_data;
            operand_b <= pipe_swap[2] ? spec3_rd_data : spec2_rd_data;
        end else begin
            operand_a <= pipe_swap[2] ? pair_odd : pair_even;
            operand_b <= pipe_swap[2] ? pair_even : pair_odd;
        end
        twiddle_re <= expand_re;
        twiddle_im <= expand_im;
    end

    assign window_a = operand_a;
    assign window_b = operand_b;
    assign window_cos = twiddle_re;

    // delay matching the window
    logic [31:0]        delay1_a;
    logic [31:0]        delay1_b;
    logic signed [16:0] delay1_re;
    logic signed [16:0] delay1_im;
    logic [31:0]        delay2_a;
    logic [31:0]        delay2_b;
    logic signed [16:0] delay2_re;
    logic signed [16:0] delay2_im;

    always_ff @(posedge clk) begin
        delay1_a <= operand_a;
        delay1_b <= operand_b;
        delay1_re <= twiddle_re;
        delay1_im <= twiddle_im;
        delay2_a <= delay1_a;
        delay2_b <= delay1_b;
        delay2_re <= delay1_re;
        delay2_im <= delay1_im;
    end

    assign product_x = delay1_a;
    assign product_y = delay1_b;

    // butterfly input
    logic [31:0]        stage_a;
    logic [31:0]        stage_b;
    logic signed [16:0] a_re;
    logic signed [16:0] a_im;
    logic signed [16:0] b_re;
    logic signed [16:0] b_im;
    logic signed [16:0] multiplicand_re;
    logic signed [16:0] multiplicand_im;
    logic signed [16:0] multiplier_re;
    logic signed [16:0] multiplier_im;
    logic signed [16:0] pass_re;
    logic signed [16:0] pass_im;

    assign stage_a = window_stage ? windowed_a : delay2_a;
    assign stage_b = window_stage ? windowed_b : delay2_b;
    assign a_re = {stage_a[15], stage_a[15:0]};
    assign a_im = {stage_a[31], stage_a[31:16]};
    assign b_re = {stage_b[15], stage_b[15:0]};
    assign b_im = {stage_b[31], stage_b[31:16]};

    always_ff @(posedge clk) begin
        if (mode_product) begin
            multiplicand_re <= product_y_conjugate[16:0];
            multiplicand_im <= product_y_conjugate[33:17];
            multiplier_re <= product_x_extended[16:0];
            multiplier_im <= product_x_extended[33:17];
        end else if (mode_inverse) begin
            multiplicand_re <= b_re;
            multiplicand_im <= b_im;
            multiplier_re <= delay2_re;
            multiplier_im <= delay2_im;
        end else begin
            multiplicand_re <= a_re - b_re;
            multiplicand_im <= a_im - b_im;
            multiplier_re <= delay2_re;
            multiplier_im <= delay2_im;
        end
        pass_re <= mode_inverse ? a_re : a_re + b_re;
        pass_im <= mode_inverse ? a_im : a_im + b_im;
    end

    // multiply stage 1, partial products on the halves of the multiplier
    logic signed [26:0] rr_low;
    logic signed [24:0] rr_high;
    logic signed [26:0] ii_low;
    logic signed [24:0] ii_high;
    logic signed [26:0] ri_low;
    logic signed [24:0] ri_high;
    logic signed [26:0] ir_low;
    logic signed [24:0] ir_high;
    logic signed [16:0] held_re;
    logic signed [16:0] held_im;

    always_ff @(posedge clk) begin
        rr_low <= multiplicand_re * $signed({1'b0, multiplier_re[8:0]});
        rr_high <= multiplicand_re * $signed(multiplier_re[16:9]);
        ii_low <= multiplicand_im * $signed({1'b0, multiplier_im[8:0]});
        ii_high <= multiplicand_im * $signed(multiplier_im[16:9]);
        ri_low <= multiplicand_re * $signed({1'b0, multiplier_im[8:0]});
        ri_high <= multiplicand_re * $signed(multiplier_im[16:9]);
        ir_low <= multiplicand_im * $signed({1'b0, multiplier_re[8:0]});
        ir_high <= multiplicand_im * $signed(multiplier_re[16:9]);
        held_re <= pass_re;
        held_im <= pass_im;
    end

    // multiply stage 2
    logic signed [36:0] t_re_full;
    logic signed [36:0] t_im_full;
    logic signed [19:0] t_re;
    logic signed [19:0] t_im;
    logic signed [16:0] u_re;
    logic signed [16:0] u_im;

    assign t_re_full = (37'(rr_high) <<< 9) + 37'(rr_low) - (37'(ii_high) <<< 9) - 37'(ii_low) + 37'sd16384;
    assign t_im_full = (37'(ri_high) <<< 9) + 37'(ri_low) + (37'(ir_high) <<< 9) + 37'(ir_low) + 37'sd16384;

    always_ff @(posedge clk) begin
        t_re <= 20'(t_re_full >>> 15);
        t_im <= 20'(t_im_full >>> 15);
        u_re <= held_re;
        u_im <= held_im;
    end

    // rounding, saturation and the stage range check
    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -21'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    function automatic logic outside_range(input logic signed [20:0] value);
        outside_range = value > 21'sd8191 || value < -21'sd8192;
    endfunction

    logic signed [20:0] sum0_re;
    logic signed [20:0] sum0_im;
    logic signed [20:0] sum1_re;
    logic signed [20:0] sum1_im;
    logic signed [20:0] round0_re;
    logic signed [20:0] round0_im;
    logic signed [20:0] round1_re;
    logic signed [20:0] round1_im;
    logic signed [20:0] round_half;
    logic [31:0]        out0;
    logic [31:0]        out1;

    assign sum0_re = mode_inverse ? 21'(u_re) + 21'(t_re) : 21'(u_re);
    assign sum0_im = mode_inverse ? 21'(u_im) + 21'(t_im) : 21'(u_im);
    assign sum1_re = mode_inverse ? 21'(u_re) - 21'(t_re) : 21'(t_re);
    assign sum1_im = mode_inverse ? 21'(u_im) - 21'(t_im) : 21'(t_im);
    assign round_half = shift ? 21'sd1 : 21'sd0;
    assign round0_re = (sum0_re + round_half) >>> shift;
    assign round0_im = (sum0_im + round_half) >>> shift;
    assign round1_re = (sum1_re + round_half) >>> shift;
    assign round1_im = (sum1_im + round_half) >>> shift;
    assign out0 = {saturate(round0_im), saturate(round0_re)};
    assign out1 = {saturate(round1_im), saturate(round1_re)};

    assign write_enter = pipe_valid[8] && !mode_peak;
    assign range_hit = write_enter && transform && (outside_range(round0_re) || outside_range(round0_im) || outside_range(round1_re) || outside_range(round1_im));
    assign next_shift = range_flag || range_hit;

    // write side addresses
    logic [9:0] write_lower;
    logic [9:0] write_upper;
    logic       write_swap;

    assign write_lower = lower_position(write_count[8:0], span_mask);
    assign write_upper = write_lower | span;
    assign write_swap = mode_product ? write_count[0] : ^write_lower;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else if (issue && issue_count == 10'd0) begin
            write_count <= '0;
        end else if (write_enter) begin
            write_count <= write_count + 10'd1;
        end
    end

    // write requests
    logic [3:0]  spec_write;
    logic [8:0]  write_addr_even;
    logic [8:0]  write_addr_odd;
    logic [31:0] wdata_even;
    logic [31:0] wdata_odd;

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            spec_write <= '0;
            write_addr_even <= '0;
            write_addr_odd <= '0;
            wdata_even <= '0;
            wdata_odd <= '0;
        end else begin
            if (!write_enter) begin
                spec_write <= '0;
            end else if (mode_product) begin
                spec_write <= write_swap ? 4'b0010 : 4'b0001;
            end else begin
                spec_write <= mode_upper_pair ? 4'b1100 : 4'b0011;
            end
            if (mode_product) begin
                write_addr_even <= write_count[9:1];
                write_addr_odd <= write_count[9:1];
                wdata_even <= out1;
                wdata_odd <= out1;
            end else begin
                write_addr_even <= write_swap ? write_upper[9:1] : write_lower[9:1];
                write_addr_odd <= write_swap ? write_lower[9:1] : write_upper[9:1];
                wdata_even <= write_swap ? out1 : out0;
                wdata_odd <= write_swap ? out0 : out1;
            end
        end
    end

    assign spec0_cs = spec_write[0];
    assign spec1_cs = spec_write[1];
    assign spec2_cs = spec_write[2];
    assign spec3_cs = spec_write[3];
    assign spec0_we = spec_write[0];
    assign spec1_we = spec_write[1];
    assign spec2_we = spec_write[2];
    assign spec3_we = spec_write[3];
    assign spec0_addr = write_addr_even;
    assign spec1_addr = write_addr_odd;
    assign spec2_addr = write_addr_even;
    assign spec3_addr = write_addr_odd;
    assign spec0_wdata = wdata_even;
    assign spec1_wdata = wdata_odd;
    assign spec2_wdata = wdata_even;
    assign spec3_wdata = wdata_odd;

    // last stage tags at the write registers
    logic       written_valid;
    logic       written_swap;
    logic [8:0] written_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= write_enter && last_stage && (mode_inverse || mode_aclr);
        end
    end

    always_ff @(posedge clk) begin
        written_swap <= write_swap;
        written_index <= write_count[8:0];
    end

    // magnitudes, input select
    logic [31:0] square_in0;
    logic [31:0] square_in1;
    logic        square_peak;
    logic        square_band;
    logic [1:0]  square_neighbour;
    logic        square_first;
    logic        square_last;
    logic [8:0]  square_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_peak <= 1'b0;
            square_band <= 1'b0;
            square_neighbour <= '0;
        end else begin
            square_peak <= written_valid && mode_inverse;
            square_band <= written_valid && mode_aclr;
            square_neighbour[0] <= pipe_valid[3] && mode_peak && !pipe_plus[3];
            square_neighbour[1] <= pipe_valid[3] && mode_peak && pipe_plus[3];
        end
    end

    always_ff @(posedge clk) begin
        if (mode_peak) begin
            square_in0 <= operand_a;
        end else begin
            square_in0 <= written_swap ? wdata_odd : wdata_even;
        end
        square_in1 <= written_swap ? wdata_even : wdata_odd;
        square_first <= written_index == 9'd0;
        square_last <= written_index == 9'd511;
        square_index <= written_index;
    end

    // magnitudes, stage 1
    logic signed [24:0] square0_re_low;
    logic signed [23:0] square0_re_high;
    logic signed [24:0] square0_im_low;
    logic signed [23:0] square0_im_high;
    logic signed [24:0] square1_re_low;
    logic signed [23:0] square1_re_high;
    logic signed [24:0] square1_im_low;
    logic signed [23:0] square1_im_high;
    logic               partial_peak;
    logic               partial_band;
    logic [1:0]         partial_neighbour;
    logic               partial_first;
    logic               partial_last;
    logic [8:0]         partial_index;

    function automatic logic signed [24:0] square_low(input logic [15:0] value);
        square_low = $signed(value) * $signed({1'b0, value[7:0]});
    endfunction

    function automatic logic signed [23:0] square_high(input logic [15:0] value);
        square_high = $signed(value) * $signed(value[15:8]);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_peak <= 1'b0;
            partial_band <= 1'b0;
            partial_neighbour <= '0;
        end else begin
            partial_peak <= square_peak;
            partial_band <= square_band;
            partial_neighbour <= square_neighbour;
        end
    end

    always_ff @(posedge clk) begin
        square0_re_low <= square_low(square_in0[15:0]);
        square0_re_high <= square_high(square_in0[15:0]);
        square0_im_low <= square_low(square_in0[31:16]);
        square0_im_high <= square_high(square_in0[31:16]);
        square1_re_low <= square_low(square_in1[15:0]);
        square1_re_high <= square_high(square_in1[15:0]);
        square1_im_low <= square_low(square_in1[31:16]);
        square1_im_high <= square_high(square_in1[31:16]);
        partial_first <= square_first;
        partial_last <= square_last;
        partial_index <= square_index;
    end

    // magnitudes, stage 2
    // M never exceeds 2^31, and the sum modulo 2^32 is exact
    logic [31:0] mag0_sum;
    logic [31:0] mag1_sum;

    assign mag0_sum = (32'(square0_re_high) << 8) + 32'(square0_re_low) + (32'(square0_im_high) << 8) + 32'(square0_im_low);
    assign mag1_sum = (32'(square1_re_high) << 8) + 32'(square1_re_low) + (32'(square1_im_high) << 8) + 32'(square1_im_low);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            band_valid <= 1'b0;
            neighbour_valid <= '0;
        end else begin
            peak_valid <= partial_peak;
            band_valid <= partial_band;
            neighbour_valid <= partial_neighbour;
        end
    end

    always_ff @(posedge clk) begin
        mag0 <= mag0_sum;
        mag1 <= mag1_sum;
        mag_first <= partial_first;
        mag_last <= partial_last;
        mag_position0 <= mode_inverse ? {1'b0, partial_index} : {partial_index, 1'b0};
        mag_position1 <= mode_inverse ? {1'b1, partial_index} : {partial_index, 1'b1};
    end

    // bank conflict checks
    assert property (@(posedge clk) disable iff (!rst_n) issue && transform |-> (^read_lower) != (^read_upper));
    assert property (@(posedge clk) disable iff (!rst_n) write_enter && transform |-> (^write_lower) != (^write_upper));
    assert property (@(posedge clk) disable iff (!rst_n) !(spec0_cs && spec0_rd_cs && spec0_addr == spec0_rd_addr));
    assert property (@(posedge clk) disable iff (!rst_n) !(spec1_cs && spec1_rd_cs && spec1_addr == spec1_rd_addr));
    assert property (@(posedge clk) disable iff (!rst_n) !(spec2_cs && spec2_rd_cs && spec2_addr == spec2_rd_addr));
    assert property (@(posedge clk) disable iff (!rst_n) !(spec3_cs && spec3_rd_cs && spec3_addr == spec3_rd_addr));
    assert property (@(posedge clk) disable iff (!rst_n) start |-> state == IDLE);

endmodule
