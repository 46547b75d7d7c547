module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout        vccd1,
  inout        vssd1,
`endif
  input        clk0,
  input        csb0,
  input        web0,
  input  [3:0] wmask0,
  input  [8:0] addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input        clk1,
  input        csb1,
  input  [8:0] addr1,
  output reg [31:0] dout1
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEPTH = 512;
  localparam int HOLD_PS = 500;

  reg [31:0] mem [0:DEPTH-1];

  reg        read0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  time       launch0;
  reg        read1;
  reg [8:0]  address1;
  time       launch1;

  // port 0
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      read0 <= !csb0 && web0;
      write0 <= !csb0 && !web0;
      mask0 <= wmask0;
      address0 <= addr0;
      data0 <= din0;
      launch0 <= $time;
      dout0 <= #(HOLD_PS) 32'bx;
    end else begin
      if (write0) begin
        for (int b = 0; b < 4; b++) begin
          if (mask0[b])
            mem[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
      if (read0)
        dout0 <= mem[address0];
    end
  end

  // port 1, where a read of the word that port 0 writes in the same cycle returns unknown data
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      read1 <= !csb1;
      address1 <= addr1;
      launch1 <= $time;
      dout1 <= #(HOLD_PS) 32'bx;
    end else if (read1) begin
      if (write0 && launch0 == launch1 && address0 == address1)
        dout1 <= 32'bx;
      else
        dout1 <= mem[address1];
    end
  end
endmodule
