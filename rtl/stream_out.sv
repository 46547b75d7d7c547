module stream_out (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              sync_rst_n,
    input  logic              start,
    output logic              done,
    input  logic signed [8:0] lag_d,
    input  logic [31:0]       gain,

    output logic              ref0_cs,
    output logic              ref1_cs,
    output logic [8:0]        ref0_addr,
    output logic [8:0]        ref1_addr,
    input  logic [31:0]       ref0_rdata,
    input  logic [31:0]       ref1_rdata,
    output logic              spec2_rd_cs,
    output logic              spec3_rd_cs,
    output logic [8:0]        spec2_rd_addr,
    output logic [8:0]        spec3_rd_addr,
    input  logic [31:0]       spec2_rd_data,
    input  logic [31:0]       spec3_rd_data,

    output logic [63:0]       mult_a,
    output logic [63:0]       mult_b,
    input  logic [407:0]      product,

    output logic [63:0]       m_axis_tdata,
    output logic              m_axis_tvalid,
    output logic              m_axis_tlast,
    input  logic              m_axis_tready,

    output logic              term_valid,
    output logic              term_last,
    output logic [31:0]       term_x,
    output logic [31:0]       term_w
);

    // span of the refined lag
    logic signed [10:0] span_first;
    logic signed [10:0] span_last;
    logic [9:0]         last_index;

    assign span_first = lag_d > 0 ? 11'sd0 : 11'sd1 - 11'(lag_d);
    assign span_last = lag_d < -2 ? 11'sd1023 : 11'sd1021 - 11'(lag_d);

    // reads go out without waiting for room, because the shared array cannot stall. a pair that
    // finds the skid register full is dropped, and the reads restart from it under a new tag,
    // which drops the pairs still in flight as well.
    logic        active;
    logic [10:0] issue_index;
    logic [9:0]  next_index;
    logic        tag;
    logic        issue;
    logic        arrival;
    logic        skid_valid;
    logic        accept;
    logic        drop;
    logic        last_accepted;

    assign issue = active && issue_index <= 11'(last_index);

    logic [5:0] pipe_valid;
    logic [5:0] pipe_tag;
    logic [2:0] pipe_parity;
    logic [4:2] pipe_bank;
    logic [9:0] pipe_index [2];

    assign arrival = pipe_valid[5] && pipe_tag[5] == tag;
    assign accept = arrival && !skid_valid;
    assign drop = arrival && skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            issue_index <= '0;
            next_index <= '0;
            last_index <= '0;
            tag <= 1'b0;
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[4:0], issue};
            if (start) begin
                active <= 1'b1;
                issue_index <= span_first;
                next_index <= span_first[9:0];
                last_index <= span_last[9:0];
            end else begin
                if (drop) begin
                    issue_index <= 11'(next_index);
                    tag <= !tag;
                end else if (issue) begin
                    issue_index <= issue_index + 11'd1;
                end
                if (accept) begin
                    next_index <= next_index + 10'd1;
                end
                if (last_accepted) begin
                    active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        pipe_tag <= {pipe_tag[4:0], tag};
        pipe_parity <= {pipe_parity[1:0], ^issue_index[9:0]};
        pipe_bank <= {pipe_bank[3:2], pipe_index[1][9]};
        pipe_index[0] <= issue_index[9:0];
        pipe_index[1] <= pipe_index[0];
    end

    // aligned feedback read, then the reference read two cycles later
    logic [8:0] feedback_addr;
    logic [8:0] reference_addr;

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            spec2_rd_cs <= 1'b0;
            spec3_rd_cs <= 1'b0;
            feedback_addr <= '0;
            ref0_cs <= 1'b0;
            ref1_cs <= 1'b0;
            reference_addr <= '0;
        end else begin
            spec2_rd_cs <= issue && !(^issue_index[9:0]);
            spec3_rd_cs <= issue && ^issue_index[9:0];
            feedback_addr <= issue_index[9:1];
            ref0_cs <= pipe_valid[1] && !pipe_index[1][9];
            ref1_cs <= pipe_valid[1] && pipe_index[1][9];
            reference_addr <= pipe_index[1][8:0];
        end
    end

    assign spec2_rd_addr = feedback_addr;
    assign spec3_rd_addr = feedback_addr;
    assign ref0_addr = reference_addr;
    assign ref1_addr = reference_addr;

    // gain correction on lanes 6 to 9
    logic [31:0] z;
    logic [31:0] x;

    always_ff @(posedge clk) begin
        z <= pipe_parity[2] ? spec3_rd_data : spec2_rd_data;
        x <= pipe_bank[4] ? ref1_rdata : ref0_rdata;
    end

    assign mult_a = {gain[31:16], gain[15:0], gain[31:16], gain[15:0]};
    assign mult_b = {z[15:0], z[31:16], z[31:16], z[15:0]};

    logic signed [33:0] lane_product [4];
    logic signed [34:0] w_sum [2];
    logic signed [22:0] w_wide [2];
    logic [15:0]        w [2];

    for (genvar lane = 0; lane < 4; lane++) begin : g_product
        assign lane_product[lane] = product[34*(lane+6) +: 34];
    end

    assign w_sum[0] = 35'(lane_product[0]) - 35'(lane_product[1]) + 35'sd2048;
    assign w_sum[1] = 35'(lane_product[2]) + 35'(lane_product[3]) + 35'sd2048;

    for (genvar part = 0; part < 2; part++) begin : g_saturate
        assign w_wide[part] = w_sum[part][34:12];
        assign w[part] = w_wide[part] > 23'sd32767 ? 16'h7fff
                       : w_wide[part] < -23'sd32768 ? 16'h8000
                       : w_wide[part][15:0];
    end

    // skid buffer in front of the port registers
    logic [63:0] skid_data;
    logic        skid_last;
    logic [63:0] pair;
    logic        pair_last;

    assign pair = {w[1], w[0], x};
    assign pair_last = next_index == last_index;
    assign last_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!m_axis_tvalid || m_axis_tready) begin
            m_axis_tvalid <= skid_valid || accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!m_axis_tvalid || m_axis_tready) begin
            m_axis_tdata <= skid_valid ? skid_data : pair;
            m_axis_tlast <= skid_valid ? skid_last : pair_last;
        end else if (accept) begin
            skid_data <= pair;
            skid_last <= pair_last;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

    assign term_valid = m_axis_tvalid && m_axis_tready;
    assign term_last = m_axis_tlast;
    assign term_x = m_axis_tdata[31:0];
    assign term_w = m_axis_tdata[63:32];

    // the last NMSE terms need four cycles to reach the sums in ls_fit
    logic [3:0] done_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_pipe <= '0;
        end else begin
            done_pipe <= {done_pipe[2:0], last_accepted};
        end
    end

    assign done = done_pipe[3];

endmodule
