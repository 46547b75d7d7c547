module lag_correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         phase,
    input  logic               start,
    output logic               done,

    input  logic [9:0]         peak_index,
    input  logic [31:0]        peak_m_prev,
    input  logic [31:0]        peak_m_center,
    input  logic [31:0]        peak_m_next,
    input  logic [1:0]         trigger_phase,

    input  logic               sample_valid,
    input  logic [31:0]        sample_x,
    input  logic [31:0]        sample_z,
    input  logic               sample_in_span,
    input  logic               sample_last,

    output logic [191:0]       mult_a,
    output logic [191:0]       mult_b,
    input  logic [407:0]       product,

    output logic               div_start,
    output logic [71:0]        div_dividend,
    output logic [47:0]        div_divisor,
    input  logic               div_done,
    input  logic [31:0]        div_quotient,

    output logic [31:0]        delay_coarse,
    output logic [31:0]        delay,
    output logic signed [8:0]  lag_d,
    output logic [15:0]        lag_mu,
    output logic               lag_error
);

    localparam logic [3:0] PHASE_PARABOLA = 4'd7;

    typedef enum logic [3:0] {
        IDLE,
        ACCUMULATE,
        NORMALIZE,
        SQUARE,
        NUMERATOR,
        MAGNITUDE,
        DIVIDE,
        OFFSET,
        FINISH
    } state_t;

    state_t state;
    logic   first;

    // correlation window, x1 = x[n-1], z1 = z[n-1], z2 = z[n-2] while sample n is presented
    logic [31:0] x1;
    logic [31:0] z1;
    logic [31:0] z2;
    logic        span1;
    logic        span2;

    logic signed [33:0] lane_product [12];

    for (genvar lane = 0; lane < 12; lane++) begin : g_product
        assign lane_product[lane] = product[34*lane +: 34];
    end

    // lanes 4l to 4l+3 form x conj(z) at lag l - 1
    for (genvar lag = 0; lag < 3; lag++) begin : g_operand
        logic [31:0] z;

        assign z = lag == 0 ? z2 : lag == 1 ? z1 : sample_z;
        assign mult_a[64*lag +: 64] = {x1[15:0], x1[31:16], x1[31:16], x1[15:0]};
        assign mult_b[64*lag +: 64] = {z[31:16], z[15:0], z[31:16], z[15:0]};
    end

    // accumulation runs two cycles behind the operands
    logic [1:0] accumulate_pipe;
    logic [1:0] last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_pipe <= '0;
            last_pipe <= '0;
        end else begin
            accumulate_pipe <= {accumulate_pipe[0], state == ACCUMULATE && sample_valid && sample_in_span && span2};
            last_pipe <= {last_pipe[0], state == ACCUMULATE && sample_valid && sample_last};
        end
    end

    logic signed [47:0] sum [6];
    logic               wide [6];
    logic               narrow [6];
    logic               any_wide;
    logic               any_narrow;

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            wide[i] = sum[i][47:22] != {26{sum[i][47]}};
            narrow[i] = sum[i][47:15] != {33{sum[i][47]}};
        end
        any_wide = wide[0] | wide[1] | wide[2] | wide[3] | wide[4] | wide[5];
        any_narrow = narrow[0] | narrow[1] | narrow[2] | narrow[3] | narrow[4] | narrow[5];
    end

    // parabola through three magnitudes
    logic [31:0]        m_value [3];
    logic [2:0]         square_count;
    logic signed [32:0] numerator;
    logic signed [35:0] denominator;
    logic [31:0]        numerator_magnitude;
    logic [34:0]        denominator_magnitude;
    logic               numerator_positive;
    logic               denominator_negative;
    logic signed [16:0] offset;
    logic [16:0]        step_magnitude;
    logic [31:0]        square_sum;
    logic [31:0]        selected_sum;

    assign square_sum = 32'(lane_product[0]) + 32'(lane_product[1]);
    assign selected_sum = square_count == 3'd0 ? {sum[1][15:0], sum[0][15:0]}
                        : square_count == 3'd1 ? {sum[3][15:0], sum[2][15:0]}
                        : {sum[5][15:0], sum[4][15:0]};
    assign step_magnitude = div_quotient > 32'd32768 ? 17'd32768 : div_quotient[16:0];

    assign div_dividend = {24'd0, numerator_magnitude, 16'd0};
    assign div_divisor = {13'd0, denominator_magnitude};

    // delay
    logic signed [31:0] tau;
    logic signed [31:0] tau_base;
    logic signed [15:0] integer_lag;
    logic [31:0]        phase_correction;

    assign tau_base = first ? {-(16'(signed'(peak_index))), 16'd0} : delay_coarse;
    assign integer_lag = tau[31:16];
    assign phase_correction = trigger_phase == 2'd1 ? 32'd21845 : trigger_phase == 2'd2 ? 32'd43691 : 32'd0;
    assign lag_d = tau[24:16];
    assign lag_mu = tau[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            first <= 1'b0;
            done <= 1'b0;
            div_start <= 1'b0;
            span1 <= 1'b0;
            span2 <= 1'b0;
            square_count <= '0;
            tau <= '0;
            delay_coarse <= '0;
            delay <= '0;
            lag_error <= 1'b0;
        end else begin
            done <= 1'b0;
            div_start <= 1'b0;
            if (start) begin
                first <= phase == PHASE_PARABOLA;
                span1 <= 1'b0;
                span2 <= 1'b0;
                state <= phase == PHASE_PARABOLA ? NUMERATOR : ACCUMULATE;
            end else begin
                case (state)
                    ACCUMULATE: begin
                        if (sample_valid) begin
                            span1 <= sample_in_span;
                            span2 <= span1;
                        end
                        if (last_pipe[1]) begin
                            state <= NORMALIZE;
                        end
                    end
                    NORMALIZE: begin
                        if (!any_narrow) begin
                            square_count <= '0;
                            state <= SQUARE;
                        end
                    end
                    SQUARE: begin
                        square_count <= square_count + 3'd1;
                        if (square_count == 3'd5) begin
                            state <= NUMERATOR;
                        end
                    end
                    NUMERATOR: begin
                        state <= MAGNITUDE;
                    end
                    MAGNITUDE: begin
                        div_start <= 1'b1;
                        state <= DIVIDE;
                    end
                    DIVIDE: begin
                        if (div_done) begin
                            state <= OFFSET;
                        end
                    end
                    OFFSET: begin
                        tau <= tau_base + 32'(offset);
                        if (first) begin
                            delay_coarse <= tau_base + 32'(offset);
                        end
                        state <= FINISH;
                    end
                    FINISH: begin
                        if (!first) begin
                            delay <= tau - phase_correction;
                        end
                        lag_error <= integer_lag < -16'sd128 || integer_lag > 16'sd128;
                        done <= 1'b1;
                        state <= IDLE;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // datapath registers
    always_ff @(posedge clk) begin
        if (start) begin
            for (int i = 0; i < 6; i++) begin
                sum[i] <= '0;
            end
            m_value[0] <= peak_m_prev;
            m_value[1] <= peak_m_center;
            m_value[2] <= peak_m_next;
        end else begin
            case (state)
                ACCUMULATE: begin
                    if (sample_valid) begin
                        x1 <= sample_x;
                        z1 <= sample_z;
                        z2 <= z1;
                    end
                    if (accumulate_pipe[1]) begin
                        for (int lag = 0; lag < 3; lag++) begin
                            sum[2*lag] <= sum[2*lag] + 48'(lane_product[4*lag]) + 48'(lane_product[4*lag+1]);
                            sum[2*lag+1] <= sum[2*lag+1] + 48'(lane_product[4*lag+2]) - 48'(lane_product[4*lag+3]);
                        end
                    end
                end
                NORMALIZE: begin
                    for (int i = 0; i < 6; i++) begin
                        if (any_wide) begin
                            sum[i] <= sum[i] >>> 8;
                        end else if (any_narrow) begin
                            sum[i] <= sum[i] >>> 1;
                        end
                    end
                end
                SQUARE: begin
                    if (square_count < 3'd3) begin
                        x1 <= selected_sum;
                        z2 <= selected_sum;
                    end else begin
                        case (square_count)
                            3'd3: m_value[0] <= square_sum;
                            3'd4: m_value[1] <= square_sum;
                            3'd5: m_value[2] <= square_sum;
                            default: ;
                        endcase
                    end
                end
                NUMERATOR: begin
                    numerator <= 33'(m_value[0]) - 33'(m_value[2]);
                    denominator <= (36'(m_value[0]) + 36'(m_value[2]) - 36'({m_value[1], 1'b0})) <<< 1;
                end
                MAGNITUDE: begin
                    numerator_magnitude <= numerator < 0 ? 32'(-numerator) : 32'(numerator);
                    denominator_magnitude <= denominator < 0 ? 35'(-denominator) : 35'(denominator);
                    numerator_positive <= numerator > 0;
                    denominator_negative <= denominator < 0;
                end
                DIVIDE: begin
                    if (!denominator_negative) begin
                        offset <= '0;
                    end else if (numerator_positive ^ first) begin
                        offset <= -signed'(step_magnitude);
                    end else begin
                        offset <= signed'(step_magnitude);
                    end
                end
                default: begin
                end
            endcase
        end
    end

endmodule
