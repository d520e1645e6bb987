module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];
  integer     j;

  // The kit's model ORs write data into the old word, where this one replaces it.
  // Read data is registered and gives the old word on a write, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 256; j = j + 1)
          mem[j] <= 256'bx;
        rd_out <= 256'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
