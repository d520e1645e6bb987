// Reset synchronizer that asserts and releases on the clock, with one register copy per region.
module cmp_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
);

  // SYNCHRONIZER
  // Plain flops, so the reset asserts on an edge like it releases.
  logic sync_meta_n;
  logic sync_out_n;

  always_ff @(posedge clk) begin
    sync_meta_n <= rst_n_in;
    sync_out_n <= sync_meta_n;
  end

  // DISTRIBUTION
  // Each copy is its own register, so that every region sees the reset change in the same cycle.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic rst_copy;

    always_ff @(posedge clk) begin
      rst_copy <= ~sync_out_n;
    end

    assign rst[i] = test_mode ? ~rst_n_in : rst_copy;
  end

endmodule
