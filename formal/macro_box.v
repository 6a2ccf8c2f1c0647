// Register file macro as a box, so that its ports become the miter's cut
module fakeregfile_64x64 (
  input              wclk,
  input              wen_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  input              rclk,
  input              ren_in,
  input      [5:0]   raddr_in,
  output reg [63:0]  rdata_out
);
endmodule
