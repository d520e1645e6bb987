// Two-stage pass-through register pipeline on the fabric clock.
module cmp_pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // VALID
  // The fabric reset is already synchronous, so it clears both valid flops at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // DATA
  // A stage loads only with a valid beat outside reset, so the output holds the last delivered beat.
  cmp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid & rst_n),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  cmp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid & rst_n),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;

endmodule
