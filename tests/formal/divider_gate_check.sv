module divider_gate_check (
    input clk_core,
    input rst_core_n,
    input gate,
    input start,
    input busy,
    input done
);
    // rst_core_n held for its minimum length from the start
    reg [4:0] reset_edges = 5'd0;

    always @(posedge clk_core)
        if (reset_edges != 5'd16)
            reset_edges <= reset_edges + 5'd1;

    always @*
        if (reset_edges != 5'd16)
            assume (!rst_core_n);

    // while the divider gate is closed the divider has no start, is not busy and holds no done
    always @*
        assert (gate || !start && !busy && !done);
endmodule
