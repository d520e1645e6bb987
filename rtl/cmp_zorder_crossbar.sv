// Z-order crossbar from planes to blend slots.
module cmp_zorder_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   cfg_zorder,     // plane of slot s in bits 2s+1:2s

  // STAGE 7, plane p in slice p (0 v0, 1 v1, 2 g0, 3 g1)
  input  logic [7:0]   plane_cov,
  input  logic [55:0]  plane_alpha,
  input  logic [239:0] plane_color,
  input  logic [15:0]  plane_tag,

  // STAGE 8, slot s in slice s (slot 0 at the bottom)
  output logic [7:0]   slot_cov,
  output logic [55:0]  slot_alpha,
  output logic [239:0] slot_color,
  output logic [15:0]  slot_tag
);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] plane;
      plane = cfg_zorder[2*s +: 2];
      if (rst)
        slot_cov[2*s +: 2] <= 2'd0;
      else
        slot_cov[2*s +: 2] <= plane_cov[2*plane +: 2];
      slot_alpha[14*s +: 14] <= plane_alpha[14*plane +: 14];
      slot_color[60*s +: 60] <= plane_color[60*plane +: 60];
      slot_tag[4*s +: 4]     <= plane_tag[4*plane +: 4];
    end
  end

endmodule
