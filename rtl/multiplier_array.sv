module multiplier_array (
    input  logic         clk,
    input  logic [3:0]   phase,
    input  logic [191:0] correlator_a,
    input  logic [191:0] correlator_b,
    input  logic [101:0] fit_a,
    input  logic [101:0] fit_b,
    input  logic [63:0]  gain_a,
    input  logic [63:0]  gain_b,
    output logic [407:0] product
);

    localparam logic [3:0] PHASE_REFINE = 4'd8;

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane

        // the select is registered in every lane, because one phase decode drove 400 operand muxes
        // in front of the first multiplier stage; the lanes are first used several cycles after a
        // phase starts, so one cycle of lag in the select never meets a product that is used
        logic refine;

        always_ff @(posedge clk) begin
            refine <= phase == PHASE_REFINE;
        end

        // lanes 4 and 5 square the 17-bit NMSE differences
        localparam int WIDTH = (lane == 4 || lane == 5) ? 17 : 16;

        logic signed [WIDTH-1:0]    a;
        logic signed [WIDTH-1:0]    b;
        logic signed [WIDTH+4:0]    part0;
        logic signed [WIDTH+4:0]    part1;
        logic signed [WIDTH+4:0]    part2;
        logic signed [2*WIDTH-13:0] part3;
        logic signed [2*WIDTH-1:0]  full;

        // operand select
        if (lane < 6) begin : g_fit
            logic signed [16:0] correlator_a_lane;
            logic signed [16:0] correlator_b_lane;
            logic signed [16:0] a_wide;
            logic signed [16:0] b_wide;

            assign correlator_a_lane = {correlator_a[16*lane+15], correlator_a[16*lane +: 16]};
            assign correlator_b_lane = {correlator_b[16*lane+15], correlator_b[16*lane +: 16]};
            assign a_wide = refine ? correlator_a_lane : fit_a[17*lane +: 17];
            assign b_wide = refine ? correlator_b_lane : fit_b[17*lane +: 17];
            assign a = a_wide[WIDTH-1:0];
            assign b = b_wide[WIDTH-1:0];
        end else if (lane < 10) begin : g_gain
            assign a = refine ? correlator_a[16*lane +: 16] : gain_a[16*(lane-6) +: 16];
            assign b = refine ? correlator_b[16*lane +: 16] : gain_b[16*(lane-6) +: 16];
        end else begin : g_correlator
            assign a = correlator_a[16*lane +: 16];
            assign b = correlator_b[16*lane +: 16];
        end

        // stage 1, four partial products on the nibbles of b, the top one signed
        always_ff @(posedge clk) begin
            part0 <= a * $signed({1'b0, b[3:0]});
            part1 <= a * $signed({1'b0, b[7:4]});
            part2 <= a * $signed({1'b0, b[11:8]});
            part3 <= a * $signed(b[WIDTH-1:12]);
        end

        // stage 2
        always_ff @(posedge clk) begin
            full <= ((2*WIDTH)'(part3) <<< 12) + ((2*WIDTH)'(part2) <<< 8) + ((2*WIDTH)'(part1) <<< 4) + (2*WIDTH)'(part0);
        end

        logic signed [33:0] product_lane;

        assign product_lane = full;
        assign product[34*lane +: 34] = product_lane;

    end

endmodule
