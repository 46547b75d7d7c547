module ls_fit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic [3:0]   phase,
    input  logic         start,
    output logic         done,

    input  logic         sample_valid,
    input  logic [9:0]   sample_index,
    input  logic [31:0]  sample_x,
    input  logic [31:0]  sample_z,
    input  logic         sample_in_span,
    input  logic         sample_last,

    input  logic         term_valid,
    input  logic         term_last,
    input  logic [31:0]  term_x,
    input  logic [31:0]  term_w,

    output logic         spec2_cs,
    output logic         spec2_we,
    output logic [3:0]   spec2_wmask,
    output logic [8:0]   spec2_addr,
    output logic [31:0]  spec2_wdata,
    output logic         spec3_cs,
    output logic         spec3_we,
    output logic [3:0]   spec3_wmask,
    output logic [8:0]   spec3_addr,
    output logic [31:0]  spec3_wdata,

    output logic [101:0] mult_a,
    output logic [101:0] mult_b,
    input  logic [407:0] product,

    output logic         div_start,
    output logic [71:0]  div_dividend,
    output logic [47:0]  div_divisor,
    input  logic         div_done,
    input  logic [31:0]  div_quotient,

    output logic [9:0]   pair_count,
    output logic [31:0]  gain,
    output logic [31:0]  nmse
);

    localparam logic [3:0] PHASE_ALIGN = 4'd9;
    localparam logic [3:0] PHASE_GAIN = 4'd10;
    localparam logic [3:0] PHASE_STREAM = 4'd11;
    localparam logic [3:0] PHASE_NMSE = 4'd12;

    typedef enum logic [2:0] {
        IDLE,
        SUMS,
        MAGNITUDE,
        DIVIDE_REAL,
        DIVIDE_IMAGINARY,
        DIVIDE_ERROR
    } state_t;

    state_t state;
    logic   align;
    logic   stream;

    assign align = phase == PHASE_ALIGN;
    assign stream = phase == PHASE_STREAM;

    // aligned feedback writes
    logic        write_parity;
    logic [8:0]  write_addr;
    logic [31:0] write_data;

    assign write_parity = ^sample_index;

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            spec2_cs <= 1'b0;
            spec3_cs <= 1'b0;
            write_addr <= '0;
            write_data <= '0;
        end else begin
            spec2_cs <= align && sample_valid && !write_parity;
            spec3_cs <= align && sample_valid && write_parity;
            write_addr <= sample_index[9:1];
            write_data <= sample_z;
        end
    end

    assign spec2_we = spec2_cs;
    assign spec3_we = spec3_cs;
    assign spec2_wmask = 4'hf;
    assign spec3_wmask = 4'hf;
    assign spec2_addr = write_addr;
    assign spec3_addr = write_addr;
    assign spec2_wdata = write_data;
    assign spec3_wdata = write_data;

    // operands, x and z in align, x and x - w in stream
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [16:0] z_re;
    logic signed [16:0] z_im;

    always_ff @(posedge clk) begin
        if (stream) begin
            x_re <= term_x[15:0];
            x_im <= term_x[31:16];
            z_re <= 17'(signed'(term_x[15:0])) - 17'(signed'(term_w[15:0]));
            z_im <= 17'(signed'(term_x[31:16])) - 17'(signed'(term_w[31:16]));
        end else begin
            x_re <= sample_x[15:0];
            x_im <= sample_x[31:16];
            z_re <= 17'(signed'(sample_z[15:0]));
            z_im <= 17'(signed'(sample_z[31:16]));
        end
    end

    assign mult_a = {z_im, z_re, 17'(x_re), 17'(x_im), 17'(x_im), 17'(x_re)};
    assign mult_b = {z_im, z_re, z_im, z_re, stream ? 17'(x_im) : z_im, stream ? 17'(x_re) : z_re};

    logic signed [33:0] lane_product [6];

    for (genvar lane = 0; lane < 6; lane++) begin : g_product
        assign lane_product[lane] = product[34*lane +: 34];
    end

    // sums, three cycles behind the sample or the beat
    logic [2:0] sum_pipe;
    logic [2:0] last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pipe <= '0;
            last_pipe <= '0;
        end else if (stream) begin
            sum_pipe <= {sum_pipe[1:0], term_valid};
            last_pipe <= {last_pipe[1:0], term_valid && term_last};
        end else begin
            sum_pipe <= {sum_pipe[1:0], align && sample_valid && sample_in_span};
            last_pipe <= {last_pipe[1:0], align && sample_valid && sample_last};
        end
    end

    logic signed [47:0] sum_real;
    logic signed [47:0] sum_imaginary;
    logic signed [47:0] sum_energy;
    logic               negative_real;
    logic               negative_imaginary;
    logic               zero_energy;

    always_ff @(posedge clk) begin
        if (start && (align || stream)) begin
            sum_real <= '0;
            sum_imaginary <= '0;
            sum_energy <= '0;
        end else if (state == MAGNITUDE) begin
            sum_real <= sum_real < 0 ? -sum_real : sum_real;
            sum_imaginary <= sum_imaginary < 0 ? -sum_imaginary : sum_imaginary;
            negative_real <= sum_real < 0;
            negative_imaginary <= sum_imaginary < 0;
            zero_energy <= sum_energy == 0;
        end else if (sum_pipe[2]) begin
            sum_real <= sum_real + 48'(lane_product[0]) + 48'(lane_product[1]);
            sum_imaginary <= sum_imaginary + 48'(lane_product[2]) - 48'(lane_product[3]);
            sum_energy <= sum_energy + 48'(lane_product[4]) + 48'(lane_product[5]);
        end
    end

    // divisions, the gain as abs(S_xz) 2^12 / S_zz and the NMSE as E 2^24 / P
    logic [15:0] gain_magnitude;

    assign div_dividend = state == DIVIDE_ERROR ? {sum_energy, 24'd0}
                        : state == DIVIDE_IMAGINARY ? {12'd0, sum_imaginary, 12'd0}
                        : {12'd0, sum_real, 12'd0};
    assign div_divisor = state == DIVIDE_ERROR ? sum_real : sum_energy;
    assign gain_magnitude = zero_energy ? 16'd0 : div_quotient > 32'd32767 ? 16'd32767 : div_quotient[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            div_start <= 1'b0;
            pair_count <= '0;
            gain <= '0;
            nmse <= '0;
        end else begin
            done <= 1'b0;
            div_start <= 1'b0;
            if (start) begin
                case (phase)
                    PHASE_ALIGN: begin
                        pair_count <= '0;
                        state <= SUMS;
                    end
                    PHASE_STREAM: begin
                        state <= SUMS;
                    end
                    PHASE_GAIN: begin
                        state <= MAGNITUDE;
                    end
                    PHASE_NMSE: begin
                        div_start <= 1'b1;
                        state <= DIVIDE_ERROR;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end else begin
                case (state)
                    SUMS: begin
                        if (align && sum_pipe[0]) begin
                            pair_count <= pair_count + 10'd1;
                        end
                        if (last_pipe[2]) begin
                            done <= 1'b1;
                            state <= IDLE;
                        end
                    end
                    MAGNITUDE: begin
                        div_start <= 1'b1;
                        state <= DIVIDE_REAL;
                    end
                    DIVIDE_REAL: begin
                        if (div_done) begin
                            gain[15:0] <= negative_real ? -gain_magnitude : gain_magnitude;
                            div_start <= 1'b1;
                            state <= DIVIDE_IMAGINARY;
                        end
                    end
                    DIVIDE_IMAGINARY: begin
                        if (div_done) begin
                            gain[31:16] <= negative_imaginary ? -gain_magnitude : gain_magnitude;
                            done <= 1'b1;
                            state <= IDLE;
                        end
                    end
                    DIVIDE_ERROR: begin
                        if (div_done) begin
                            nmse <= div_quotient;
                            done <= 1'b1;
                            state <= IDLE;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
