module ref_capture (
    input  logic        clk_tx,
    input  logic        rst_tx_n,
    input  logic        clk,
    input  logic        sync_rst_n,
    input  logic        scan_mode,
    input  logic        ref_valid,
    input  logic [15:0] ref_i,
    input  logic [15:0] ref_q,
    input  logic        start,
    output logic [1:0]  trigger_phase,
    output logic        tx_reset,
    output logic        bank0_cs,
    output logic        bank1_cs,
    output logic [8:0]  addr,
    output logic [31:0] wdata,
    output logic        first_write,
    output logic        done,
    output logic        invalid
);

    logic        tx_rst_n;
    logic        tx_sync_rst_n;
    logic        side_sync_rst_n;
    logic        clear;

    logic        port_valid;
    logic [15:0] port_i;
    logic [15:0] port_q;
    logic        hold_valid;
    logic [31:0] hold_data;
    logic        hold_toggle;

    logic        received_valid;
    logic [31:0] received_data;
    logic [2:0]  toggle_history;
    logic        new_sample;
    logic        older_sample;
    logic [2:0]  settle;

    logic        arm;
    logic        first;
    logic        writing;
    logic        write_now;
    logic [9:0]  count;

    // resets of both sides
    reset_sync u_tx_reset_sync (
        .clk        (clk_tx),
        .rst_in_n   (rst_tx_n),
        .scan_mode  (scan_mode),
        .rst_n      (tx_rst_n),
        .sync_rst_n (tx_sync_rst_n)
    );

    // the core side is released only after the clk_tx side has left its own reset
    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_in_n   (rst_tx_n & tx_sync_rst_n),
        .scan_mode  (scan_mode),
        .rst_n      (),
        .sync_rst_n (side_sync_rst_n)
    );

    assign clear = !sync_rst_n || !side_sync_rst_n;

    // port registers
    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            port_valid <= 1'b0;
            port_i <= '0;
            port_q <= '0;
        end else begin
            port_valid <= ref_valid;
            port_i <= ref_i;
            port_q <= ref_q;
        end
    end

    // holding register and toggle, read by clk_core as a timed path
    always_ff @(posedge clk_tx) begin
        hold_valid <= port_valid;
        hold_data <= {port_q, port_i};
    end

    always_ff @(posedge clk_tx) begin
        if (!tx_sync_rst_n) begin
            hold_toggle <= 1'b0;
        end else begin
            hold_toggle <= ~hold_toggle;
        end
    end

    // receive side
    always_ff @(posedge clk) begin
        received_valid <= hold_valid;
        received_data <= hold_data;
        toggle_history <= {toggle_history[1:0], hold_toggle};
    end

    // samples arrive at two clk_core edges out of three, none at the edge that meets a clk_tx edge
    assign new_sample = toggle_history[0] ^ toggle_history[1];
    assign older_sample = toggle_history[1] ^ toggle_history[2];
    assign trigger_phase = !new_sample ? 2'd0 : older_sample ? 2'd2 : 2'd1;

    // the phase is valid once the toggle history is full
    always_ff @(posedge clk) begin
        if (clear) begin
            settle <= '0;
        end else begin
            settle <= {settle[1:0], 1'b1};
        end
    end

    assign tx_reset = !settle[2];

    // capture
    assign write_now = first || (writing && new_sample);

    always_ff @(posedge clk) begin
        if (clear) begin
            arm <= 1'b0;
            first <= 1'b0;
            writing <= 1'b0;
            count <= '0;
            invalid <= 1'b0;
            done <= 1'b0;
            first_write <= 1'b0;
        end else begin
            arm <= start;
            first <= arm;
            first_write <= first;
            done <= write_now && count == 10'd1023;
            if (start) begin
                writing <= 1'b0;
                count <= '0;
                invalid <= 1'b0;
            end else if (write_now) begin
                writing <= count != 10'd1023;
                count <= count + 10'd1;
                invalid <= invalid || !received_valid;
            end
        end
    end

    // bank write requests
    always_ff @(posedge clk) begin
        if (clear) begin
            bank0_cs <= 1'b0;
            bank1_cs <= 1'b0;
            addr <= '0;
            wdata <= '0;
        end else begin
            bank0_cs <= write_now && !count[9];
            bank1_cs <= write_now && count[9];
            if (write_now) begin
                addr <= count[8:0];
                wdata <= received_data;
            end
        end
    end

endmodule
