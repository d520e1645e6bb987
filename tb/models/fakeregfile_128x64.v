module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input       [6:0]  raddr_in,
  input              ren_in,
  input       [63:0] wdata_in,
  input       [6:0]  waddr_in,
  input              wen_in,
  input       [63:0] wmask_in,
  input              rclk,
  input              wclk
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // READ PORT
  // Read data is registered on rclk and goes unknown on a cycle without ren_in, so that
  // a design relying on the data being held is caught in four-state simulation.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
