module divider_clock_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        gate_next,
    input logic        start,
    input logic [71:0] dividend,
    input logic [47:0] divisor
);

    // the gate enable is a register of the sequencer, set while rst_n is asserted
    logic gate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gate <= 1'b1;
        else
            gate <= gate_next;
    end

    // the divider behind its gate, and behind the gate with scan_en inverted at SCE
    logic clk_gated;
    logic clk_mutated;
    logic done_gated;
    logic done_mutated;
    logic [31:0] quotient_gated;
    logic [31:0] quotient_mutated;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate),
        .scan_en   (1'b0),
        .clk_gated (clk_gated)
    );

    sky130_fd_sc_hd__sdlclkp_4 u_mutated_gate (
        .CLK  (clk),
        .GATE (gate),
        .SCE  (!1'b0),
        .GCLK (clk_mutated)
    );

    divider u_gated (
        .clk      (clk_gated),
        .rst_n    (rst_n),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (done_gated),
        .quotient (quotient_gated)
    );

    divider u_mutated (
        .clk      (clk_mutated),
        .rst_n    (rst_n),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (done_mutated),
        .quotient (quotient_mutated)
    );

    // both copies start in the same state with the clock low
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    logic same;

    assign same = u_gated.busy == u_mutated.busy && u_gated.done == u_mutated.done
               && u_gated.step == u_mutated.step && u_gated.overflow == u_mutated.overflow
               && u_gated.remainder == u_mutated.remainder && u_gated.quotient_shift == u_mutated.quotient_shift;

    always_comb begin
        if (first)
            assume (same && !clk);

        // what divider_gate.sby proves of the design
        if (!gate)
            assume (!start && !u_gated.busy && !u_gated.done);

        assert (same && done_gated == done_mutated && quotient_gated == quotient_mutated);
    end

endmodule
