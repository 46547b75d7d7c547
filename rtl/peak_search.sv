module peak_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        peak_valid,
    input  logic        mag_first,
    input  logic [31:0] mag0,
    input  logic [31:0] mag1,
    input  logic [9:0]  mag_position0,
    input  logic [9:0]  mag_position1,
    input  logic [1:0]  neighbour_valid,
    output logic [9:0]  peak_index,
    output logic [31:0] peak_m_minus,
    output logic [31:0] peak_m_zero,
    output logic [31:0] peak_m_plus
);

    logic        candidate_valid;
    logic        candidate_first;
    logic [31:0] candidate_mag;
    logic [9:0]  candidate_position;
    logic        candidate_wins;

    // larger of the pair, the lower position on a tie
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_first <= 1'b0;
            candidate_mag <= '0;
            candidate_position <= '0;
        end else begin
            candidate_valid <= peak_valid;
            candidate_first <= mag_first;
            if (mag1 > mag0) begin
                candidate_mag <= mag1;
                candidate_position <= mag_position1;
            end else begin
                candidate_mag <= mag0;
                candidate_position <= mag_position0;
            end
        end
    end

    // positions arrive out of order, and a tie is settled by position
    assign candidate_wins = candidate_first || candidate_mag > peak_m_zero || (candidate_mag == peak_m_zero && candidate_position < peak_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_index <= '0;
            peak_m_zero <= '0;
            peak_m_minus <= '0;
            peak_m_plus <= '0;
        end else begin
            if (candidate_valid && candidate_wins) begin
                peak_index <= candidate_position;
                peak_m_zero <= candidate_mag;
            end
            if (neighbour_valid[0]) begin
                peak_m_minus <= mag0;
            end
            if (neighbour_valid[1]) begin
                peak_m_plus <= mag0;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) peak_valid |-> mag_position0 < mag_position1);

endmodule
