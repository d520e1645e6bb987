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

    // Test mode holds the reset inactive instead of bypassing the synchronizer, so that the raw
    // input never reaches a functional register, even through a redundant term of a mux.
    assign rst[i] = rst_copy & ~test_mode;
  end

endmodule
