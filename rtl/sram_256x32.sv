module sram_256x32 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        cs,
    input  logic        we,
    input  logic [3:0]  wmask,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        rd_cs,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        csb0;
    logic        web0;
    logic        csb1;
    logic [31:0] dout0;
    logic [31:0] dout1;

    // chip selects stay inactive while scan shifts random data through the request registers
    assign csb0 = ~cs | scan_mode;
    assign web0 = ~we;
    assign csb1 = ~rd_cs | scan_mode;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (rd_addr),
        .dout1  (dout1)
    );

    // dout changes after the falling edge, so it is registered beside the macro
    always_ff @(posedge clk) begin
        rdata <= dout0;
        rd_data <= dout1;
    end

endmodule
