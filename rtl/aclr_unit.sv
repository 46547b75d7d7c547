module aclr_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] window_a,
    input  logic [31:0] window_b,
    input  logic [16:0] window_cos,
    output logic [31:0] windowed_a,
    output logic [31:0] windowed_b,
    input  logic        band_valid,
    input  logic        mag_first,
    input  logic        mag_last,
    input  logic [31:0] mag0,
    input  logic [31:0] mag1,
    input  logic [9:0]  mag_position0,
    input  logic [9:0]  mag_position1,
    output logic        ratio_done,
    output logic        div_start,
    output logic [71:0] div_dividend,
    output logic [47:0] div_divisor,
    input  logic        div_done,
    input  logic [31:0] div_quotient,
    output logic [31:0] aclr_lower,
    output logic [31:0] aclr_upper
);

    // hann window, stage 1
    // a (32768 - c) is formed as a 2^15 - a c to keep an adder out of the multiply stage
    logic signed [16:0] cosine;
    logic signed [25:0] a_re_low;
    logic signed [23:0] a_re_high;
    logic signed [25:0] a_im_low;
    logic signed [23:0] a_im_high;
    logic signed [25:0] b_re_low;
    logic signed [23:0] b_re_high;
    logic signed [25:0] b_im_low;
    logic signed [23:0] b_im_high;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;

    assign cosine = window_cos;

    always_ff @(posedge clk) begin
        a_re_low <= $signed(window_a[15:0]) * $signed({1'b0, cosine[8:0]});
        a_re_high <= $signed(window_a[15:0]) * $signed(cosine[16:9]);
        a_im_low <= $signed(window_a[31:16]) * $signed({1'b0, cosine[8:0]});
        a_im_high <= $signed(window_a[31:16]) * $signed(cosine[16:9]);
        b_re_low <= $signed(window_b[15:0]) * $signed({1'b0, cosine[8:0]});
        b_re_high <= $signed(window_b[15:0]) * $signed(cosine[16:9]);
        b_im_low <= $signed(window_b[31:16]) * $signed({1'b0, cosine[8:0]});
        b_im_high <= $signed(window_b[31:16]) * $signed(cosine[16:9]);
        a_re <= window_a[15:0];
        a_im <= window_a[31:16];
        b_re <= window_b[15:0];
        b_im <= window_b[31:16];
    end

    // hann window, stage 2
    function automatic logic [15:0] weigh(input logic signed [15:0] value, input logic signed [25:0] low, input logic signed [23:0] high, input logic rising);
        logic signed [34:0] scaled;
        logic signed [34:0] term;
        logic signed [34:0] total;
        scaled = 35'(value) <<< 15;
        term = (35'(high) <<< 9) + 35'(low);
        total = rising ? scaled + term : scaled - term;
        total = total + 35'sd32768;
        weigh = 16'(total >>> 16);
    endfunction

    always_ff @(posedge clk) begin
        windowed_a <= {weigh(a_im, a_im_low, a_im_high, 1'b0), weigh(a_re, a_re_low, a_re_high, 1'b0)};
        windowed_b <= {weigh(b_im, b_im_low, b_im_high, 1'b1), weigh(b_re, b_re_low, b_re_high, 1'b1)};
    end

    // band of each position
    function automatic logic [9:0] bin_of(input logic [9:0] position);
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            bin_of[bit_index] = position[9 - bit_index];
        end
    endfunction

    function automatic logic in_main(input logic [9:0] bin);
        in_main = bin <= 10'd150 || bin >= 10'd874;
    endfunction

    function automatic logic in_upper(input logic [9:0] bin);
        in_upper = bin >= 10'd184 && bin <= 10'd483;
    endfunction

    function automatic logic in_lower(input logic [9:0] bin);
        in_lower = bin >= 10'd541 && bin <= 10'd840;
    endfunction

    logic [9:0]  bin0;
    logic [9:0]  bin1;
    logic [31:0] power0;
    logic [31:0] power1;
    logic [1:0]  main_select;
    logic [1:0]  upper_select;
    logic [1:0]  lower_select;
    logic        add_valid;
    logic        add_first;
    logic        add_last;

    assign bin0 = bin_of(mag_position0);
    assign bin1 = bin_of(mag_position1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_first <= 1'b0;
            add_last <= 1'b0;
        end else begin
            add_valid <= band_valid;
            add_first <= mag_first;
            add_last <= mag_last;
        end
    end

    always_ff @(posedge clk) begin
        power0 <= mag0;
        power1 <= mag1;
        main_select <= {in_main(bin1), in_main(bin0)};
        upper_select <= {in_upper(bin1), in_upper(bin0)};
        lower_select <= {in_lower(bin1), in_lower(bin0)};
    end

    // band sums
    function automatic logic [41:0] accumulate(input logic [41:0] sum, input logic first, input logic [1:0] select, input logic [31:0] value0, input logic [31:0] value1);
        accumulate = (first ? 42'd0 : sum) + (select[0] ? 42'(value0) : 42'd0) + (select[1] ? 42'(value1) : 42'd0);
    endfunction

    logic [41:0] main_power;
    logic [41:0] upper_power;
    logic [41:0] lower_power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_power <= '0;
            upper_power <= '0;
            lower_power <= '0;
        end else if (add_valid) begin
            main_power <= accumulate(main_power, add_first, main_select, power0, power1);
            upper_power <= accumulate(upper_power, add_first, upper_select, power0, power1);
            lower_power <= accumulate(lower_power, add_first, lower_select, power0, power1);
        end
    end

    // ratio divisions, lower then upper
    typedef enum logic [1:0] {
        IDLE,
        LOWER,
        UPPER
    } state_t;

    state_t state;

    assign div_dividend = {6'd0, state == UPPER ? upper_power : lower_power, 24'd0};
    assign div_divisor = {6'd0, main_power};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            div_start <= 1'b0;
            ratio_done <= 1'b0;
            aclr_lower <= '0;
            aclr_upper <= '0;
        end else begin
            div_start <= 1'b0;
            ratio_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (add_valid && add_last) begin
                        state <= LOWER;
                        div_start <= 1'b1;
                    end
                end
                LOWER: begin
                    if (div_done) begin
                        state <= UPPER;
                        div_start <= 1'b1;
                        aclr_lower <= div_quotient;
                    end
                end
                UPPER: begin
                    if (div_done) begin
                        state <= IDLE;
                        ratio_done <= 1'b1;
                        aclr_upper <= div_quotient;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) div_done |-> state != IDLE);
    assert property (@(posedge clk) disable iff (!rst_n) band_valid |-> state == IDLE);

endmodule
