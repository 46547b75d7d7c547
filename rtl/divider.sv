module divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [71:0] dividend,
    input  logic [47:0] divisor,
    output logic        done,
    output logic [31:0] quotient
);

    logic [47:0] remainder;
    logic [31:0] quotient_shift;
    logic [4:0]  step;
    logic        busy;
    logic        overflow;

    logic [48:0] partial;
    logic [48:0] trial;

    assign partial = {remainder, quotient_shift[31]};
    assign trial = partial - {1'b0, divisor};

    // a quotient of 2^32 or more, and a zero divisor, both saturate here
    assign quotient = overflow ? 32'hffff_ffff : quotient_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
            overflow <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                step <= '0;
                overflow <= dividend[71:32] >= divisor;
            end else if (busy) begin
                step <= step + 5'd1;
                if (step == 5'd31) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // restoring steps, one quotient bit per cycle
    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {8'd0, dividend[71:32]};
            quotient_shift <= dividend[31:0];
        end else if (busy) begin
            if (!trial[48]) begin
                remainder <= trial[47:0];
                quotient_shift <= {quotient_shift[30:0], 1'b1};
            end else begin
                remainder <= partial[47:0];
                quotient_shift <= {quotient_shift[30:0], 1'b0};
            end
        end
    end

endmodule
