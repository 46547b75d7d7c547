module fb_capture (
    input  logic        clk_orx,
    input  logic        rst_orx_n,
    input  logic        rst_core_n,
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        fb_valid,
    input  logic [13:0] fb_i,
    input  logic [13:0] fb_q,
    input  logic        start,
    output logic        orx_reset,
    output logic        bank0_cs,
    output logic        bank1_cs,
    output logic [8:0]  addr,
    output logic [31:0] wdata,
    output logic        first_write,
    output logic        done,
    output logic        invalid,
    output logic        overflow
);

    logic        write_rst_n;
    logic        write_sync_rst_n;
    logic        read_sync_rst_n;

    logic        port_valid;
    logic [13:0] port_i;
    logic [13:0] port_q;
    logic [28:0] entries [8];
    logic [3:0]  write_binary;
    logic [3:0]  write_gray;
    logic [3:0]  write_binary_next;
    logic [3:0]  read_gray_synced;
    logic        full;
    logic        overflow_toggle;

    logic [3:0]  read_binary;
    logic [3:0]  read_gray;
    logic [3:0]  read_binary_next;
    logic [3:0]  write_gray_synced;
    logic [3:0]  write_binary_synced;
    logic [3:0]  backlog;
    logic        outrun;
    logic        overflow_synced;
    logic        overflow_seen;
    logic        available;
    logic [28:0] word;

    logic        arm;
    logic        open;
    logic        write_now;
    logic [9:0]  count;

    // either reset clears both pointer sets, and the reader is released last
    reset_sync u_write_reset_sync (
        .clk        (clk_orx),
        .rst_in_n   (rst_orx_n & rst_core_n),
        .scan_mode  (scan_mode),
        .rst_n      (write_rst_n),
        .sync_rst_n (write_sync_rst_n)
    );

    reset_sync u_read_reset_sync (
        .clk        (clk),
        .rst_in_n   (rst_orx_n & rst_core_n & write_sync_rst_n),
        .scan_mode  (scan_mode),
        .rst_n      (),
        .sync_rst_n (read_sync_rst_n)
    );

    assign orx_reset = !read_sync_rst_n;

    // port registers
    always_ff @(posedge clk_orx or negedge write_rst_n) begin
        if (!write_rst_n) begin
            port_valid <= 1'b0;
            port_i <= '0;
            port_q <= '0;
        end else begin
            port_valid <= fb_valid;
            port_i <= fb_i;
            port_q <= fb_q;
        end
    end

    // write side, one word for every clk_orx edge
    assign write_binary_next = write_binary + 4'd1;
    assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge clk_orx) begin
        if (!full) begin
            entries[write_binary[2:0]] <= {port_valid, port_q, port_i};
        end
    end

    always_ff @(posedge clk_orx) begin
        if (!write_sync_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
            overflow_toggle <= 1'b0;
        end else if (full) begin
            overflow_toggle <= ~overflow_toggle;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    bit_sync #(.WIDTH(4)) u_read_gray_sync (
        .clk (clk_orx),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    // read side on the free clk_core, reading whenever a word is there
    bit_sync #(.WIDTH(4)) u_write_gray_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

    bit_sync u_overflow_sync (
        .clk (clk),
        .d   (overflow_toggle),
        .q   (overflow_synced)
    );

    assign available = read_gray != write_gray_synced;
    assign write_binary_synced = {write_gray_synced[3], ^write_gray_synced[3:2], ^write_gray_synced[3:1], ^write_gray_synced};
    assign backlog = write_binary_synced - read_binary;

    // clk_orx is slower than clk_core, so at most one word waits in normal operation; a capture
    // that would open on more starts with words from before the trigger, and ends as a full fifo
    assign outrun = arm && backlog > 4'd1;
    assign read_binary_next = read_binary + 4'd1;
    assign word = entries[read_binary[2:0]];

    always_ff @(posedge clk) begin
        if (!read_sync_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
            overflow_seen <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow_seen <= overflow_synced;
            overflow <= overflow_synced ^ overflow_seen || outrun;
            if (available) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
        end
    end

    // capture, words read before it opens are dropped
    assign write_now = open && available;

    always_ff @(posedge clk) begin
        if (!read_sync_rst_n) begin
            arm <= 1'b0;
            open <= 1'b0;
            count <= '0;
            invalid <= 1'b0;
            done <= 1'b0;
            first_write <= 1'b0;
        end else begin
            arm <= start;
            first_write <= write_now && count == 10'd0;
            done <= write_now && count == 10'd1023;
            if (start) begin
                open <= 1'b0;
                count <= '0;
                invalid <= 1'b0;
            end else begin
                if (arm) begin
                    open <= !outrun;
                end else if (write_now && count == 10'd1023) begin
                    open <= 1'b0;
                end
                if (write_now) begin
                    count <= count + 10'd1;
                    invalid <= invalid || !word[28];
                end
            end
        end
    end

    // bank write requests, 14-bit components sign-extended
    always_ff @(posedge clk) begin
        if (!read_sync_rst_n) begin
            bank0_cs <= 1'b0;
            bank1_cs <= 1'b0;
            addr <= '0;
            wdata <= '0;
        end else begin
            bank0_cs <= write_now && !count[9];
            bank1_cs <= write_now && count[9];
            if (write_now) begin
                addr <= count[8:0];
                wdata <= {{2{word[27]}}, word[27:14], {2{word[13]}}, word[13:0]};
            end
        end
    end

endmodule
