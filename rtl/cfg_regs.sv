module cfg_regs (
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        cfg_rst_n,
    input  logic        cfg_sync_rst_n,
    input  logic        scan_mode,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    output logic        trigger_enable,
    output logic        software_start,
    output logic        cfg_reset,
    input  logic        busy,
    input  logic        alignment_done,
    input  logic        alignment_error,
    input  logic [3:0]  error_code,
    input  logic [1:0]  trigger_phase,
    input  logic        done_event,
    input  logic        error_event,
    input  logic        refused_event,
    input  logic        results_begin,
    input  logic        results_fail,
    input  logic        load_ref_first,
    input  logic        load_fb_first,
    input  logic [3:0]  load_exponent,
    input  logic        load_peak_index,
    input  logic        load_delay_coarse,
    input  logic        load_delay,
    input  logic        load_pair_count,
    input  logic        load_gain,
    input  logic        load_nmse,
    input  logic        load_aclr,
    input  logic        load_cycles,
    input  logic [31:0] ref_first_word,
    input  logic [31:0] fb_first_word,
    input  logic [15:0] exponents,
    input  logic [9:0]  peak_index,
    input  logic [31:0] delay_coarse,
    input  logic [31:0] delay,
    input  logic [9:0]  pair_count,
    input  logic [31:0] gain,
    input  logic [31:0] nmse,
    input  logic [31:0] aclr_lower,
    input  logic [31:0] aclr_upper,
    input  logic [31:0] elapsed,
    output logic        twid_cs,
    output logic        twid_we,
    output logic [3:0]  twid_wmask,
    output logic [7:0]  twid_addr,
    output logic [31:0] twid_wdata,
    input  logic [31:0] twid_rdata
);

    localparam logic [23:0] ID_BASE = 24'h0CA1_00;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [9:0] WORD_ID           = 10'd0;
    localparam logic [9:0] WORD_CTRL         = 10'd1;
    localparam logic [9:0] WORD_COMMAND      = 10'd2;
    localparam logic [9:0] WORD_STATUS       = 10'd3;
    localparam logic [9:0] WORD_IRQ_STATUS   = 10'd4;
    localparam logic [9:0] WORD_DELAY        = 10'd8;
    localparam logic [9:0] WORD_DELAY_COARSE = 10'd9;
    localparam logic [9:0] WORD_PEAK_INDEX   = 10'd10;
    localparam logic [9:0] WORD_GAIN         = 10'd11;
    localparam logic [9:0] WORD_PAIR_COUNT   = 10'd12;
    localparam logic [9:0] WORD_NMSE         = 10'd13;
    localparam logic [9:0] WORD_ACLR_LOWER   = 10'd14;
    localparam logic [9:0] WORD_ACLR_UPPER   = 10'd15;
    localparam logic [9:0] WORD_ALIGN_CYCLES = 10'd16;
    localparam logic [9:0] WORD_EXPONENTS    = 10'd17;
    localparam logic [9:0] WORD_REF_FIRST    = 10'd18;
    localparam logic [9:0] WORD_FB_FIRST     = 10'd19;

    typedef enum logic [1:0] {
        AXI_IDLE,
        AXI_ACCEPT,
        AXI_CORE,
        AXI_RESPOND
    } axi_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_READ,
        CORE_ACKED
    } core_state_t;

    axi_state_t  axi_state;
    logic        cfg_reset_seen;
    logic        halted;
    logic        accept_write;
    logic        accept_read;
    logic        respond;
    logic        response_taken;
    logic        register_write;
    logic        core_rst_synced_n;
    logic        core_in_reset;
    logic        core_reset_seen;
    logic        cfg_core_sync_rst_n;
    logic        response_error;

    logic        request;
    logic        request_write;
    logic [9:0]  request_word;
    logic [31:0] request_wdata;
    logic [3:0]  request_wstrb;
    logic        cfg_word;
    logic        core_word;

    logic [2:0]  irq_enable;
    logic [2:0]  irq_status;
    logic [2:0]  core_events;
    logic [2:0]  irq_clear;
    logic [2:0]  irq_status_next;
    logic [2:0]  irq_enable_next;

    core_state_t core_state;
    logic [1:0]  read_wait;
    logic        ack;
    logic        ack_error;
    logic [31:0] ack_rdata;
    logic        twiddle_word;
    logic [31:0] register_rdata;

    logic [31:0] result_delay;
    logic [31:0] result_delay_coarse;
    logic [9:0]  result_peak_index;
    logic [31:0] result_gain;
    logic [9:0]  result_pair_count;
    logic [31:0] result_nmse;
    logic [31:0] result_aclr_lower;
    logic [31:0] result_aclr_upper;
    logic [31:0] result_cycles;
    logic [15:0] result_exponents;
    logic [31:0] result_ref_first;
    logic [31:0] result_fb_first;
    logic [8:0]  loaded;
    logic [8:0]  load;
    logic [8:0]  wipe;
    logic [3:0]  exponent_reached;
    logic [15:0] exponent_mask;
    logic [7:0]  revision;
    logic [7:0]  revision_high;
    logic [7:0]  revision_low;

    // metal revision
    // every bit has a tie cell of its own, so that a change of metal alone sets the revision
    metal_tie u_revision_tie_0 (
        .high (revision_high[0]),
        .low  (revision_low[0])
    );

    metal_tie u_revision_tie_1 (
        .high (revision_high[1]),
        .low  (revision_low[1])
    );

    metal_tie u_revision_tie_2 (
        .high (revision_high[2]),
        .low  (revision_low[2])
    );

    metal_tie u_revision_tie_3 (
        .high (revision_high[3]),
        .low  (revision_low[3])
    );

    metal_tie u_revision_tie_4 (
        .high (revision_high[4]),
        .low  (revision_low[4])
    );

    metal_tie u_revision_tie_5 (
        .high (revision_high[5]),
        .low  (revision_low[5])
    );

    metal_tie u_revision_tie_6 (
        .high (revision_high[6]),
        .low  (revision_low[6])
    );

    metal_tie u_revision_tie_7 (
        .high (revision_high[7]),
        .low  (revision_low[7])
    );

    assign revision = {revision_low[7:1], revision_high[0]};

    // reset of each side as seen by the other
    reset_sync u_core_reset_sync (
        .clk        (clk_cfg),
        .rst_in_n   (rst_n),
        .scan_mode  (scan_mode),
        .rst_n      (core_rst_synced_n),
        .sync_rst_n ()
    );

    assign core_in_reset = !core_rst_synced_n;

    // core_in_reset is asserted between clk_cfg edges, so of the registers that run on through
    // rst_core_n only response_error samples it, and the handshake states move on this copy
    always_ff @(posedge clk_cfg) begin
        core_reset_seen <= core_in_reset;
    end

    reset_sync u_cfg_reset_sync (
        .clk        (clk),
        .rst_in_n   (rst_cfg_n),
        .scan_mode  (scan_mode),
        .rst_n      (),
        .sync_rst_n (cfg_core_sync_rst_n)
    );

    assign cfg_reset = !cfg_core_sync_rst_n;

    // address decode
    assign cfg_word = request_word == WORD_ID || request_word == WORD_CTRL || request_word == WORD_IRQ_STATUS;
    assign core_word = request_word == WORD_COMMAND || request_word == WORD_STATUS
                       || (request_word >= WORD_DELAY && request_word <= WORD_FB_FIRST)
                       || request_word[9:8] == 2'b01;

    // axi4-lite channels
    // the handshake outputs drop as soon as rst_cfg_n falls, while the state machine stops on clock
    // edges only: at the first edge that sees the reset, through one sampling register, and then
    // until the synchronously asserted reset releases
    always_ff @(posedge clk_cfg) begin
        cfg_reset_seen <= !cfg_rst_n;
    end

    assign halted = cfg_reset_seen || !cfg_sync_rst_n;
    assign accept_write = axi_state == AXI_IDLE && !halted && s_axil_awvalid && s_axil_wvalid;
    assign accept_read = axi_state == AXI_IDLE && !halted && !(s_axil_awvalid && s_axil_wvalid) && s_axil_arvalid;
    assign respond = !halted && (axi_state == AXI_ACCEPT && !core_word
                                 || axi_state == AXI_CORE && (core_reset_seen || request && ack));
    assign response_taken = axi_state == AXI_RESPOND && (request_write ? s_axil_bready : s_axil_rready);

    always_ff @(posedge clk_cfg) begin
        if (halted) begin
            axi_state <= AXI_IDLE;
        end else begin
            case (axi_state)
                AXI_IDLE: begin
                    if (accept_write || accept_read) begin
                        axi_state <= AXI_ACCEPT;
                    end
                end
                AXI_ACCEPT: begin
                    axi_state <= core_word ? AXI_CORE : AXI_RESPOND;
                end
                AXI_CORE: begin
                    if (respond) begin
                        axi_state <= AXI_RESPOND;
                    end
                end
                AXI_RESPOND: begin
                    if (response_taken) begin
                        axi_state <= AXI_IDLE;
                    end
                end
                default: axi_state <= AXI_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            response_error <= 1'b0;
            s_axil_rdata <= '0;
        end else begin
            s_axil_awready <= accept_write;
            s_axil_wready <= accept_write;
            s_axil_arready <= accept_read;
            if (respond) begin
                s_axil_bvalid <= request_write;
                s_axil_rvalid <= !request_write;
            end else if (response_taken) begin
                s_axil_bvalid <= 1'b0;
                s_axil_rvalid <= 1'b0;
            end
            if (respond && axi_state == AXI_ACCEPT) begin
                response_error <= !cfg_word;
                case (request_word)
                    WORD_ID:         s_axil_rdata <= {ID_BASE, revision};
                    WORD_CTRL:       s_axil_rdata <= {28'd0, irq_enable, trigger_enable};
                    WORD_IRQ_STATUS: s_axil_rdata <= {29'd0, irq_status};
                    default:         s_axil_rdata <= '0;
                endcase
            end else if (respond) begin
                response_error <= core_in_reset || core_reset_seen || ack_error;
                s_axil_rdata <= core_reset_seen ? 32'd0 : ack_rdata;
            end
        end
    end

    // both responses from one register, since core_in_reset may reach only one
    assign s_axil_bresp = response_error ? SLVERR : OKAY;
    assign s_axil_rresp = response_error ? SLVERR : OKAY;

    // request fields, which change only while no request is raised and so need no reset
    always_ff @(posedge clk_cfg) begin
        if (accept_write) begin
            request_write <= 1'b1;
            request_word <= s_axil_awaddr[11:2];
            request_wdata <= s_axil_wdata;
            request_wstrb <= s_axil_wstrb;
        end else if (accept_read) begin
            request_write <= 1'b0;
            request_word <= s_axil_araddr[11:2];
        end
    end

    // request to clk_core, a four-phase handshake on timed paths
    always_ff @(posedge clk_cfg) begin
        if (!cfg_sync_rst_n) begin
            request <= 1'b0;
        end else begin
            if (axi_state != AXI_CORE || halted || core_in_reset || core_reset_seen) begin
                request <= 1'b0;
            end else if (!request && !ack) begin
                request <= 1'b1;
            end else if (request && ack) begin
                request <= 1'b0;
            end
        end
    end

    // control, read by clk_core
    assign register_write = axi_state == AXI_ACCEPT && !halted && request_write;

    always_ff @(posedge clk_cfg) begin
        if (!cfg_sync_rst_n) begin
            trigger_enable <= 1'b0;
        end else if (register_write && request_word == WORD_CTRL && request_wstrb[0]) begin
            trigger_enable <= request_wdata[0];
        end
    end

    always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            irq_enable <= '0;
        end else begin
            irq_enable <= irq_enable_next;
        end
    end

    // core events
    // events are dropped while clk_core is in reset, because its event registers clear two edges after
    // the reset falls and can carry a false event until then. The mask is applied in a register of its
    // own, so that IRQ_STATUS and irq see every event from registers that change on clock edges only.
    always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            core_events <= '0;
        end else begin
            core_events <= core_in_reset ? 3'd0 : {refused_event, error_event, done_event};
        end
    end

    // interrupt status, a bit being set wins over its clear
    assign irq_clear = register_write && request_word == WORD_IRQ_STATUS && request_wstrb[0] ? request_wdata[2:0] : 3'd0;
    assign irq_status_next = core_events | (irq_status & ~irq_clear);
    assign irq_enable_next = register_write && request_word == WORD_CTRL && request_wstrb[0] ? request_wdata[3:1] : irq_enable;

    always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            irq_status <= '0;
        end else begin
            irq_status <= irq_status_next;
        end
    end

    // irq is sampled by the interrupt controller's own clock, so it comes from a register, which
    // changes at the edge at which IRQ_STATUS or CTRL changes
    always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // clk_core side of the handshake
    assign twiddle_word = request_word[9:8] == 2'b01;

    always_comb begin
        case (request_word)
            WORD_STATUS:       register_rdata = {22'd0, trigger_phase, error_code, 1'b0, alignment_error, alignment_done, busy};
            WORD_DELAY:        register_rdata = result_delay;
            WORD_DELAY_COARSE: register_rdata = result_delay_coarse;
            WORD_PEAK_INDEX:   register_rdata = {22'd0, result_peak_index};
            WORD_GAIN:         register_rdata = result_gain;
            WORD_PAIR_COUNT:   register_rdata = {22'd0, result_pair_count};
            WORD_NMSE:         register_rdata = result_nmse;
            WORD_ACLR_LOWER:   register_rdata = result_aclr_lower;
            WORD_ACLR_UPPER:   register_rdata = result_aclr_upper;
            WORD_ALIGN_CYCLES: register_rdata = result_cycles;
            WORD_EXPONENTS:    register_rdata = {16'd0, result_exponents};
            WORD_REF_FIRST:    register_rdata = result_ref_first;
            WORD_FB_FIRST:     register_rdata = result_fb_first;
            default:           register_rdata = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            core_state <= CORE_IDLE;
            read_wait <= '0;
            ack <= 1'b0;
            ack_error <= 1'b0;
            ack_rdata <= '0;
            software_start <= 1'b0;
            twid_cs <= 1'b0;
            twid_we <= 1'b0;
            twid_wmask <= '0;
            twid_addr <= '0;
            twid_wdata <= '0;
        end else begin
            software_start <= 1'b0;
            twid_cs <= 1'b0;
            twid_we <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request) begin
                        ack_error <= 1'b0;
                        ack_rdata <= register_rdata;
                        twid_addr <= request_word[7:0];
                        twid_wmask <= request_wstrb;
                        twid_wdata <= request_wdata;
                        if (twiddle_word && !request_write) begin
                            twid_cs <= 1'b1;
                            read_wait <= '0;
                            core_state <= CORE_READ;
                        end else begin
                            ack <= 1'b1;
                            core_state <= CORE_ACKED;
                            if (twiddle_word) begin
                                ack_error <= busy;
                                twid_cs <= !busy;
                                twid_we <= !busy;
                            end
                            if (request_write && request_word == WORD_COMMAND) begin
                                software_start <= request_wstrb[0] && request_wdata[0];
                            end
                        end
                    end
                end
                CORE_READ: begin
                    read_wait <= read_wait + 2'd1;
                    if (read_wait == 2'd2) begin
                        ack <= 1'b1;
                        ack_rdata <= twid_rdata;
                        core_state <= CORE_ACKED;
                    end
                end
                CORE_ACKED: begin
                    if (!request) begin
                        ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
                default: core_state <= CORE_IDLE;
            endcase
        end
    end

    // result registers, of which a failed alignment clears every one it has not loaded
    assign load = {load_fb_first, load_ref_first, load_aclr, load_nmse, load_gain, load_pair_count,
                   load_delay, load_delay_coarse, load_peak_index};

    // exponents are written once at the end, with a nibble for each transform of this alignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_reached <= '0;
        end else if (results_begin) begin
            exponent_reached <= '0;
        end else begin
            exponent_reached <= exponent_reached | load_exponent;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_exponent_mask
        assign exponent_mask[4*k +: 4] = {4{exponent_reached[k] || load_exponent[k]}};
    end

    assign wipe = results_fail ? ~(loaded | load) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= '0;
        end else if (results_begin) begin
            loaded <= '0;
        end else begin
            loaded <= loaded | load;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_exponents <= '0;
            result_peak_index <= '0;
            result_delay_coarse <= '0;
            result_delay <= '0;
            result_pair_count <= '0;
            result_gain <= '0;
            result_nmse <= '0;
            result_aclr_lower <= '0;
            result_aclr_upper <= '0;
            result_cycles <= '0;
            result_ref_first <= '0;
            result_fb_first <= '0;
        end else begin
            if (load_cycles) begin
                result_exponents <= exponents & exponent_mask;
            end
            if (load_peak_index) begin
                result_peak_index <= peak_index;
            end else if (wipe[0]) begin
                result_peak_index <= '0;
            end
            if (load_delay_coarse) begin
                result_delay_coarse <= delay_coarse;
            end else if (wipe[1]) begin
                result_delay_coarse <= '0;
            end
            if (load_delay) begin
                result_delay <= delay;
            end else if (wipe[2]) begin
                result_delay <= '0;
            end
            if (load_pair_count) begin
                result_pair_count <= pair_count;
            end else if (wipe[3]) begin
                result_pair_count <= '0;
            end
            if (load_gain) begin
                result_gain <= gain;
            end else if (wipe[4]) begin
                result_gain <= '0;
            end
            if (load_nmse) begin
                result_nmse <= nmse;
            end else if (wipe[5]) begin
                result_nmse <= '0;
            end
            if (load_aclr) begin
                result_aclr_lower <= aclr_lower;
                result_aclr_upper <= aclr_upper;
            end else if (wipe[6]) begin
                result_aclr_lower <= '0;
                result_aclr_upper <= '0;
            end
            if (load_ref_first) begin
                result_ref_first <= ref_first_word;
            end else if (wipe[7]) begin
                result_ref_first <= '0;
            end
            if (load_fb_first) begin
                result_fb_first <= fb_first_word;
            end else if (wipe[8]) begin
                result_fb_first <= '0;
            end
            if (load_cycles) begin
                result_cycles <= elapsed;
            end
        end
    end

endmodule
