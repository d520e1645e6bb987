// Staged configuration register behind its own clock gate.
module cmp_staged_register #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,     // update request up: keep the value through a reset
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  input  logic             scan_en,
  output logic [WIDTH-1:0] q
);

  logic clear;
  logic gclk;

  assign clear = rst & ~hold;

  cmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | clear),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      q <= RESET;
    end else begin
      q <= data;
    end
  end

endmodule
