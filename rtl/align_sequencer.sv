module align_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        trigger,
    input  logic        trigger_enable,
    input  logic        software_start,
    input  logic        tx_reset,
    input  logic        orx_reset,
    input  logic        cfg_reset,
    input  logic [1:0]  edge_phase,
    output logic [3:0]  phase,
    output logic [1:0]  trigger_phase,
    output logic        capture_start,
    input  logic        ref_done,
    input  logic        fb_done,
    input  logic        ref_invalid,
    input  logic        fb_invalid,
    input  logic        fifo_overflow,
    input  logic        ref_first_write,
    input  logic        fb_first_write,
    output logic        fft_start,
    output logic        lag_start,
    output logic        farrow_start,
    output logic        fit_start,
    output logic        stream_start,
    input  logic        fft_done,
    input  logic        lag_done,
    input  logic        fit_done,
    input  logic        stream_done,
    input  logic        lag_error,
    output logic        fft_gate,
    output logic        product_gate,
    output logic        peak_gate,
    output logic        aclr_gate,
    output logic        divider_gate,
    output logic        farrow_gate,
    output logic        lag_gate,
    output logic        fit_gate,
    output logic        stream_gate,
    output logic        multiplier_gate,
    output logic        busy,
    output logic        alignment_done,
    output logic        alignment_error,
    output logic [3:0]  error_code,
    output logic        done_event,
    output logic        error_event,
    output logic        refused_event,
    output logic        results_begin,
    output logic        results_fail,
    output logic        load_ref_first,
    output logic        load_fb_first,
    output logic [3:0]  load_exponent,
    output logic        load_peak_index,
    output logic        load_delay_coarse,
    output logic        load_delay,
    output logic        load_pair_count,
    output logic        load_gain,
    output logic        load_nmse,
    output logic        load_aclr,
    output logic        load_cycles,
    output logic [31:0] elapsed
);

    localparam logic [3:0] IDLE     = 4'd0;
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

    localparam logic [3:0] NO_ERROR      = 4'd0;
    localparam logic [3:0] LAG_RANGE     = 4'd1;
    localparam logic [3:0] CAPTURE_RESET = 4'd2;
    localparam logic [3:0] INVALID       = 4'd3;
    localparam logic [3:0] TIMEOUT       = 4'd4;
    localparam logic [3:0] FIFO_FULL     = 4'd5;

    logic        trigger_port;
    logic        trigger_last;
    logic        trigger_rise;
    logic        accept;
    logic        refuse;

    logic        entered;
    logic        ref_complete;
    logic        fb_complete;
    logic        capture_complete;
    logic        phase_done;
    logic        finish;
    logic [3:0]  finish_code;
    logic        advance;
    logic [3:0]  phase_next;
    logic        reset_hold;
    logic        hold_open;
    logic [1:0]  done_stretch;
    logic [1:0]  error_stretch;
    logic [1:0]  refused_stretch;

    // trigger port and acceptance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_port <= 1'b0;
            trigger_last <= 1'b0;
        end else begin
            trigger_port <= trigger;
            trigger_last <= trigger_port;
        end
    end

    assign trigger_rise = trigger_port && !trigger_last;
    assign accept = (trigger_rise && trigger_enable || software_start)
                    && !busy && !tx_reset && !orx_reset && !cfg_reset;
    assign refuse = (trigger_rise || software_start) && !accept;

    // end of the current phase
    assign capture_complete = (ref_complete || ref_done) && (fb_complete || fb_done);

    always_comb begin
        case (phase)
            FFT_REF, FFT_FB, PRODUCT, INVERSE, PEAK, ACLR: phase_done = fft_done;
            PARABOLA, REFINE:                              phase_done = lag_done;
            ALIGN, GAIN, NMSE:                             phase_done = fit_done;
            STREAM:                                        phase_done = stream_done;
            default:                                       phase_done = 1'b0;
        endcase
    end

    always_comb begin
        finish = 1'b0;
        finish_code = NO_ERROR;
        advance = 1'b0;
        if (phase == CAPTURE) begin
            if (tx_reset || orx_reset) begin
                finish = 1'b1;
                finish_code = CAPTURE_RESET;
            end else if (fifo_overflow) begin
                finish = 1'b1;
                finish_code = FIFO_FULL;
            end else if (capture_complete) begin
                if (ref_invalid || fb_invalid) begin
                    finish = 1'b1;
                    finish_code = INVALID;
                end else begin
                    advance = 1'b1;
                end
            end else if (elapsed[10:0] == 11'd2047) begin
                finish = 1'b1;
                finish_code = TIMEOUT;
            end
        end else if (phase != IDLE && !entered && phase_done) begin
            if ((phase == PARABOLA || phase == REFINE) && lag_error) begin
                finish = 1'b1;
                finish_code = LAG_RANGE;
            end else if (phase == ACLR) begin
                finish = 1'b1;
            end else begin
                advance = 1'b1;
            end
        end
    end

    always_comb begin
        if (accept) begin
            phase_next = CAPTURE;
        end else if (finish) begin
            phase_next = IDLE;
        end else if (advance) begin
            phase_next = phase + 4'd1;
        end else begin
            phase_next = phase;
        end
    end

    // the phase selects the owner of every macro port, so it changes on clock edges only
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            phase <= IDLE;
        end else begin
            phase <= phase_next;
        end
    end

    // busy decides twiddle writes from the register interface, so it changes on clock edges only
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
        end else if (finish) begin
            busy <= 1'b0;
        end
    end

    // status, cycle count and capture progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment_done <= 1'b0;
            alignment_error <= 1'b0;
            error_code <= NO_ERROR;
            trigger_phase <= 2'd0;
            elapsed <= '0;
            ref_complete <= 1'b0;
            fb_complete <= 1'b0;
        end else begin
            if (busy) begin
                elapsed <= elapsed + 32'd1;
            end
            if (accept) begin
                alignment_done <= 1'b0;
                alignment_error <= 1'b0;
                error_code <= NO_ERROR;
                trigger_phase <= edge_phase;
                elapsed <= 32'd1;
                ref_complete <= 1'b0;
                fb_complete <= 1'b0;
            end else if (finish) begin
                alignment_done <= finish_code == NO_ERROR;
                alignment_error <= finish_code != NO_ERROR;
                error_code <= finish_code;
            end else begin
                ref_complete <= ref_complete || ref_done;
                fb_complete <= fb_complete || fb_done;
            end
        end
    end

    // start pulses, one cycle after the phase is entered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entered <= 1'b0;
            capture_start <= 1'b0;
            fft_start <= 1'b0;
            lag_start <= 1'b0;
            farrow_start <= 1'b0;
            fit_start <= 1'b0;
            stream_start <= 1'b0;
        end else begin
            entered <= advance;
            capture_start <= accept;
            fft_start <= entered && (phase inside {FFT_REF, FFT_FB, PRODUCT, INVERSE, PEAK, ACLR});
            lag_start <= entered && (phase inside {PARABOLA, REFINE});
            farrow_start <= entered && (phase inside {REFINE, ALIGN});
            fit_start <= entered && (phase inside {ALIGN, GAIN, STREAM, NMSE});
            stream_start <= entered && phase == STREAM;
        end
    end

    // clock gates, open from the entry of a phase and held open during reset and two edges after it
    assign hold_open = !sync_rst_n || reset_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_hold <= 1'b1;
            fft_gate <= 1'b1;
            product_gate <= 1'b1;
            peak_gate <= 1'b1;
            aclr_gate <= 1'b1;
            divider_gate <= 1'b1;
            farrow_gate <= 1'b1;
            lag_gate <= 1'b1;
            fit_gate <= 1'b1;
            stream_gate <= 1'b1;
            multiplier_gate <= 1'b1;
        end else begin
            reset_hold <= !sync_rst_n;
            fft_gate <= hold_open || (phase_next inside {FFT_REF, FFT_FB, PRODUCT, INVERSE, PEAK, ACLR});
            product_gate <= hold_open || phase_next == PRODUCT;
            peak_gate <= hold_open || (phase_next inside {INVERSE, PEAK});
            aclr_gate <= hold_open || phase_next == ACLR;
            divider_gate <= hold_open || (phase_next inside {PARABOLA, REFINE, GAIN, NMSE, ACLR});
            farrow_gate <= hold_open || (phase_next inside {REFINE, ALIGN});
            lag_gate <= hold_open || (phase_next inside {PARABOLA, REFINE});
            fit_gate <= hold_open || (phase_next inside {ALIGN, GAIN, STREAM, NMSE});
            stream_gate <= hold_open || phase_next == STREAM;
            multiplier_gate <= hold_open || (phase_next inside {REFINE, ALIGN, STREAM});
        end
    end

    // result loads, one cycle after the phase that produced them
    assign load_ref_first = ref_first_write && phase == CAPTURE;
    assign load_fb_first = fb_first_write && phase == CAPTURE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results_begin <= 1'b0;
            results_fail <= 1'b0;
            load_exponent <= '0;
            load_peak_index <= 1'b0;
            load_delay_coarse <= 1'b0;
            load_delay <= 1'b0;
            load_pair_count <= 1'b0;
            load_gain <= 1'b0;
            load_nmse <= 1'b0;
            load_aclr <= 1'b0;
            load_cycles <= 1'b0;
        end else begin
            results_begin <= accept;
            results_fail <= finish && finish_code != NO_ERROR;
            load_exponent[0] <= advance && phase == FFT_REF;
            load_exponent[1] <= advance && phase == FFT_FB;
            load_exponent[2] <= advance && phase == INVERSE;
            load_exponent[3] <= finish && phase == ACLR;
            load_peak_index <= advance && phase == INVERSE;
            load_delay_coarse <= phase_done && !entered && phase == PARABOLA;
            load_delay <= phase_done && !entered && phase == REFINE;
            load_pair_count <= advance && phase == ALIGN;
            load_gain <= advance && phase == GAIN;
            load_nmse <= advance && phase == NMSE;
            load_aclr <= finish && phase == ACLR;
            load_cycles <= finish;
        end
    end

    // events for the register clock, two clk_core cycles long so that one clk_cfg edge sees each
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            done_stretch <= '0;
            error_stretch <= '0;
            refused_stretch <= '0;
        end else begin
            done_stretch <= {done_stretch[0], finish && finish_code == NO_ERROR};
            error_stretch <= {error_stretch[0], finish && finish_code != NO_ERROR};
            refused_stretch <= {refused_stretch[0], refuse};
        end
    end

    assign done_event = |done_stretch;
    assign error_event = |error_stretch;
    assign refused_event = |refused_stretch;

endmodule
