module farrow_resampler (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              sync_rst_n,
    input  logic              start,
    output logic              done,
    input  logic signed [8:0] lag_d,
    input  logic [15:0]       lag_mu,

    output logic              ref0_cs,
    output logic              ref1_cs,
    output logic [8:0]        ref0_addr,
    output logic [8:0]        ref1_addr,
    input  logic [31:0]       ref0_rdata,
    input  logic [31:0]       ref1_rdata,
    output logic              fb0_cs,
    output logic              fb1_cs,
    output logic [8:0]        fb0_addr,
    output logic [8:0]        fb1_addr,
    input  logic [31:0]       fb0_rdata,
    input  logic [31:0]       fb1_rdata,

    output logic              sample_valid,
    output logic [9:0]        sample_index,
    output logic [31:0]       sample_x,
    output logic [31:0]       sample_z,
    output logic              sample_in_span,
    output logic              sample_last
);

    // 1,024 outputs need three leading feedback words
    localparam int FEEDBACK_READS = 1027;

    // feedback read sequence
    logic               reading;
    logic [10:0]        read_count;
    logic signed [11:0] feedback_index;
    logic               feedback_in_range;
    logic [8:0]         feedback_addr;

    assign feedback_in_range = feedback_index >= 0 && feedback_index <= 1023;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= '0;
            feedback_index <= '0;
        end else if (start) begin
            reading <= 1'b1;
            read_count <= '0;
            feedback_index <= 12'(lag_d) - 12'sd1;
        end else if (reading) begin
            read_count <= read_count + 11'd1;
            feedback_index <= feedback_index + 12'sd1;
            if (read_count == 11'(FEEDBACK_READS - 1)) begin
                reading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            fb0_cs <= 1'b0;
            fb1_cs <= 1'b0;
            feedback_addr <= '0;
        end else begin
            fb0_cs <= reading && feedback_in_range && !feedback_index[9];
            fb1_cs <= reading && feedback_in_range && feedback_index[9];
            feedback_addr <= feedback_index[8:0];
        end
    end

    assign fb0_addr = feedback_addr;
    assign fb1_addr = feedback_addr;

    // read data tags, two cycles behind the request
    logic [2:0] feedback_slot;
    logic [2:0] feedback_real;
    logic [2:0] feedback_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feedback_slot <= '0;
            feedback_real <= '0;
            feedback_bank <= '0;
        end else begin
            feedback_slot <= {feedback_slot[1:0], reading};
            feedback_real <= {feedback_real[1:0], reading && feedback_in_range};
            feedback_bank <= {feedback_bank[1:0], feedback_index[9]};
        end
    end

    // window of four feedback samples, d newest
    logic signed [15:0] window_re [4];
    logic signed [15:0] window_im [4];
    logic [3:0]         window_real;
    logic [1:0]         window_fill;
    logic               window_valid;
    logic [31:0]        feedback_word;

    assign feedback_word = feedback_bank[2] ? fb1_rdata : fb0_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_real <= '0;
            window_fill <= '0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= 1'b0;
            if (start) begin
                window_fill <= '0;
            end else if (feedback_slot[2]) begin
                window_real <= {window_real[2:0], feedback_real[2]};
                if (window_fill == 2'd3) begin
                    window_valid <= 1'b1;
                end else begin
                    window_fill <= window_fill + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (feedback_slot[2]) begin
            for (int i = 0; i < 3; i++) begin
                window_re[i] <= window_re[i+1];
                window_im[i] <= window_im[i+1];
            end
            window_re[3] <= feedback_word[15:0];
            window_im[3] <= feedback_word[31:16];
        end
    end

    // one component per pass of the generate loop, 0 real and 1 imaginary
    logic [7:0]  stage_valid;
    logic [7:0]  stage_in_span;
    logic [15:0] z_component [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_in_span <= '0;
        end else begin
            stage_valid <= {stage_valid[6:0], window_valid};
            stage_in_span <= {stage_in_span[6:0], &window_real};
        end
    end

    logic signed [8:0] mu_high;
    logic signed [8:0] mu_low;

    assign mu_high = {1'b0, lag_mu[15:8]};
    assign mu_low = {1'b0, lag_mu[7:0]};

    for (genvar part = 0; part < 2; part++) begin : g_part

        logic signed [15:0] a;
        logic signed [15:0] b;
        logic signed [15:0] c;
        logic signed [15:0] d;

        assign a = part == 0 ? window_re[0] : window_im[0];
        assign b = part == 0 ? window_re[1] : window_im[1];
        assign c = part == 0 ? window_re[2] : window_im[2];
        assign d = part == 0 ? window_re[3] : window_im[3];

        // polynomial coefficients
        logic signed [19:0] k3;
        logic signed [19:0] k2;
        logic signed [19:0] k1;
        logic signed [18:0] k0;

        always_ff @(posedge clk) begin
            k3 <= -20'(a) + 20'(b) * 3 - 20'(c) * 3 + 20'(d);
            k2 <= 20'(a) * 3 - 20'(b) * 6 + 20'(c) * 3;
            k1 <= -20'(a) * 2 - 20'(b) * 3 + 20'(c) * 6 - 20'(d);
            k0 <= 19'(b) * 6;
        end

        // first Horner step, k2 + (k3 mu) >>> 16
        logic signed [28:0] k3_high;
        logic signed [28:0] k3_low;
        logic signed [19:0] k2_delay;
        logic signed [19:0] k1_delay [3];
        logic signed [18:0] k0_delay [5];
        logic signed [40:0] h2_sum;
        logic signed [20:0] h2;

        always_ff @(posedge clk) begin
            k3_high <= k3 * mu_high;
            k3_low <= k3 * mu_low;
            k2_delay <= k2;
            k1_delay[0] <= k1;
            k0_delay[0] <= k0;
            for (int i = 1; i < 3; i++) begin
                k1_delay[i] <= k1_delay[i-1];
            end
            for (int i = 1; i < 5; i++) begin
                k0_delay[i] <= k0_delay[i-1];
            end
        end

        assign h2_sum = $signed({k2_delay, 16'd0}) + $signed({k3_high, 8'd0}) + 41'(k3_low);

        always_ff @(posedge clk) begin
            h2 <= h2_sum[36:16];
        end

        // second Horner step
        logic signed [29:0] h2_high;
        logic signed [29:0] h2_low;
        logic signed [41:0] h1_sum;
        logic signed [21:0] h1;

        always_ff @(posedge clk) begin
            h2_high <= h2 * mu_high;
            h2_low <= h2 * mu_low;
        end

        assign h1_sum = $signed({k1_delay[2], 16'd0}) + $signed({h2_high, 8'd0}) + 42'(h2_low);

        always_ff @(posedge clk) begin
            h1 <= h1_sum[37:16];
        end

        // third Horner step
        logic signed [30:0] h1_high;
        logic signed [30:0] h1_low;
        logic signed [42:0] h0_sum;
        logic signed [21:0] h0;

        always_ff @(posedge clk) begin
            h1_high <= h1 * mu_high;
            h1_low <= h1 * mu_low;
        end

        assign h0_sum = $signed({k0_delay[4], 16'd0}) + $signed({h1_high, 8'd0}) + 43'(h1_low);

        always_ff @(posedge clk) begin
            h0 <= h0_sum[37:16];
        end

        // divide by 6 as 43691 / 2^18, the constant split into its two bytes
        logic signed [30:0] h0_high;
        logic signed [30:0] h0_low;
        logic signed [39:0] z_sum;
        logic signed [21:0] z_wide;

        always_ff @(posedge clk) begin
            h0_high <= h0 * 31'sd170;
            h0_low <= h0 * 31'sd171;
        end

        assign z_sum = $signed({h0_high, 8'd0}) + 40'(h0_low) + 40'sd131072;
        assign z_wide = z_sum[39:18];

        always_comb begin
            if (z_wide > 22'sd32767) begin
                z_component[part] = 16'h7fff;
            end else if (z_wide < -22'sd32768) begin
                z_component[part] = 16'h8000;
            end else begin
                z_component[part] = z_wide[15:0];
            end
        end

    end

    // reference reads are issued so that x[n] arrives with z[n]
    logic [9:0] reference_count;
    logic [8:0] reference_addr;
    logic [2:0] reference_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_count <= '0;
        end else if (start) begin
            reference_count <= '0;
        end else if (stage_valid[4]) begin
            reference_count <= reference_count + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            ref0_cs <= 1'b0;
            ref1_cs <= 1'b0;
            reference_addr <= '0;
        end else begin
            ref0_cs <= stage_valid[4] && !reference_count[9];
            ref1_cs <= stage_valid[4] && reference_count[9];
            reference_addr <= reference_count[8:0];
        end
    end

    assign ref0_addr = reference_addr;
    assign ref1_addr = reference_addr;

    always_ff @(posedge clk) begin
        reference_bank <= {reference_bank[1:0], reference_count[9]};
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_in_span <= 1'b0;
            sample_last <= 1'b0;
            sample_index <= '0;
            done <= 1'b0;
        end else begin
            sample_valid <= stage_valid[7];
            sample_in_span <= stage_valid[7] && stage_in_span[7];
            done <= sample_valid && sample_last;
            if (start) begin
                sample_index <= '0;
                sample_last <= 1'b0;
            end else if (sample_valid) begin
                sample_index <= sample_index + 10'd1;
                sample_last <= sample_index == 10'd1022;
            end
        end
    end

    always_ff @(posedge clk) begin
        sample_x <= reference_bank[2] ? ref1_rdata : ref0_rdata;
        sample_z <= stage_in_span[7] ? {z_component[1], z_component[0]} : 32'd0;
    end

endmodule
