// Two-flop synchronizer for level signals entering a clock domain.
module cmp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= '0;
      sync_out <= '0;
    end else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
