// Beat FIFO storage of one fetch channel on a 128 x 64 register file macro.
module cmp_fifo_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data   // valid in the cycle after rd_en
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
