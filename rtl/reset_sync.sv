module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_n,
    output logic sync_rst_n
);

    logic [1:0] release_stages;
    logic [1:0] assert_stages;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_stages <= 2'b00;
        end else begin
            release_stages <= {release_stages[0], 1'b1};
        end
    end

    // second reset, asserted and released on clock edges only
    always_ff @(posedge clk) begin
        assert_stages <= {assert_stages[0], release_stages[1]};
    end

    assign rst_n = scan_mode ? rst_in_n : release_stages[1];
    assign sync_rst_n = scan_mode ? rst_in_n : assert_stages[1];

endmodule
