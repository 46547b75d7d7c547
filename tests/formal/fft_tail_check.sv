module fft_tail_check (
    input       clk,
    input       rst_n,
    input [2:0] state,
    input [3:0] wait_count
);
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ISSUE = 3'd1;
    localparam [2:0] GAP = 3'd2;
    localparam [2:0] TAIL = 3'd3;
    localparam [2:0] RATIO = 3'd4;

    // reset in the first cycle, every input free afterwards
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        if (first)
            assume (!rst_n);

    // wait_count per state
    always @* begin
        assert (state <= RATIO);
        assert (state != GAP || wait_count <= 4'd8);
        assert (state != ISSUE || wait_count == 4'd0 || wait_count == 4'd9 || wait_count == 4'd15);
        assert (state != IDLE && state != RATIO || wait_count == 4'd0 || wait_count == 4'd15);
    end

    // the mutated match of TAIL loads exponents on wait_count 14 alone
    always @*
        assert (wait_count != 4'd14 || state == TAIL);
endmodule
