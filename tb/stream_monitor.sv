module stream_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  timeunit 1ps;
  timeprecision 1ps;

  // the clk_core half period is 5425 ps, so this lands 1 ns before each rising edge
  localparam int SAMPLE_AFTER_FALL_PS = 4425;

  localparam logic [63:0] FNV_OFFSET = 64'hcbf29ce484222325;
  localparam logic [63:0] FNV_PRIME = 64'h00000100000001b3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // the stream unit's clock stops within this many edges of the last beat and of the core reset release
  localparam int HOLD_EDGES = 8;

  bit          armed = 0;
  bit          open = 0;
  int          mode = READY_HIGH;
  logic [31:0] random_state = 32'h1;
  int          stall_left = 0;

  int          beats = 0;
  int          last_marks = 0;
  int          last_position = 0;
  logic [63:0] hash = FNV_OFFSET;
  int          errors = 0;
  int          stall_cycles = 0;

  logic        pending = 0;
  logic [63:0] pending_data = '0;
  logic        pending_last = 0;

  // port registers held while the stream unit's clock is stopped
  int          hold_countdown = -1;
  bit          holding = 0;
  logic [63:0] held_data = '0;
  logic        held_last = 0;
  int          hold_checks = 0;

  initial tready = 1'b1;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL %0t ps stream: %s", $time, message);
  endtask

  task automatic arm();
    armed = 1;
    hold_countdown = HOLD_EDGES + 1;
  endtask

  // a trigger or START ends the hold, since its stream phase may follow
  task automatic end_hold();
    holding = 0;
    hold_countdown = -1;
  endtask

  task automatic open_alignment(input int ready_mode, input int seed);
    open = 1;
    mode = ready_mode;
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    stall_left = 0;
    beats = 0;
    last_marks = 0;
    last_position = 0;
    stall_cycles = 0;
    hash = FNV_OFFSET;
  endtask

  task automatic close_alignment();
    open = 0;
    mode = READY_HIGH;
  endtask

  function automatic logic choose_ready();
    logic [31:0] r;
    case (mode)
      READY_RANDOM: begin
        r = next_random();
        return r[7:0] < 8'd128;
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        r = next_random();
        if (r[11:0] < 12'd12) begin
          stall_left = 200 + int'(r[23:12] % 1800);
          return 1'b0;
        end
        return r[31:30] != 2'b00;
      end
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      tready = choose_ready();
      #(SAMPLE_AFTER_FALL_PS);
      if (armed)
        sample();
    end
  end

  task automatic sample();
    if (rst_n !== 1'b1) begin
      if (tvalid !== 1'b0)
        report("m_axis_tvalid is not low while rst_core_n is asserted");
      pending = 0;
      holding = 0;
      hold_countdown = HOLD_EDGES + 1;
      return;
    end

    if (hold_countdown > 0) begin
      hold_countdown--;
      if (hold_countdown == 0) begin
        holding = 1;
        held_data = tdata;
        held_last = tlast;
      end
    end
    if (holding) begin
      hold_checks++;
      if (tdata !== held_data || tlast !== held_last) begin
        report($sformatf("m_axis_tdata or tlast changed outside the stream phase (%h/%b to %h/%b)",
                         held_data, held_last, tdata, tlast));
        holding = 0;
      end
    end

    if ($isunknown(tvalid)) begin
      report("m_axis_tvalid is unknown");
      return;
    end

    // a beat offered and not taken must be offered again unchanged
    if (pending) begin
      if (tvalid !== 1'b1)
        report("m_axis_tvalid dropped without a handshake");
      else if (tdata !== pending_data || tlast !== pending_last)
        report($sformatf("m_axis_tdata or tlast changed while stalled (%h/%b to %h/%b)",
                         pending_data, pending_last, tdata, tlast));
    end

    if (tvalid === 1'b1) begin
      if ($isunknown(tdata) || $isunknown(tlast))
        report("m_axis_tdata or m_axis_tlast is unknown while tvalid is high");
      if (!tready)
        stall_cycles++;
      if (tready) begin
        if (!open)
          report($sformatf("beat %h outside an alignment", tdata));
        beats++;
        hash = (hash ^ tdata) * FNV_PRIME;
        if (tlast) begin
          last_marks++;
          last_position = beats;
          hold_countdown = HOLD_EDGES + 1;
        end
        pending = 0;
      end else begin
        pending = 1;
        pending_data = tdata;
        pending_last = tlast;
      end
    end else begin
      pending = 0;
    end
  endtask
endmodule
