module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

`include "tests/cases/fakeregfile_stuck_bit.vh"

  reg [63:0] memory [0:127];

  // masked write, 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), waddr_in);
    end
  end

  // registered read that holds while ren_in is low; a read and a write of one address at the same
  // edge return the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
