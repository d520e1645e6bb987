// Premultiplied-alpha blend of the four slots over the background color.
module cmp_blend_tree
  import cmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [29:0]  cfg_bg_color,

  // STAGE 8, slot s in slice s
  input  logic [7:0]   slot_cov,
  input  logic [55:0]  slot_alpha,
  input  logic [239:0] slot_color,
  input  logic [15:0]  slot_tag,

  // STAGE 11, {tag, R, G, B} for pixel x in bits 31:0
  output logic [63:0]  out_pixels
);

  typedef struct packed {
    logic       cov;
    logic [1:0] tag;
    logic [6:0] alpha;
    logic [29:0] color;
  } node_t;

  // OVER NODE
  // The top color is added inside the rounding sum: t + ((p + 32) >> 6) equals
  // (64 t + p + 32) >> 6, which gives one adder tree per channel.
  function automatic logic [9:0] over_channel(logic [9:0] top, logic [9:0] bottom, logic [6:0] inverse);
    logic [16:0] sum;
    sum = {1'b0, top, 6'd0} + ({7'd0, bottom} * {10'd0, inverse}) + 17'd32;
    return sum[16] ? 10'd1023 : sum[15:6];
  endfunction

  function automatic node_t over(node_t top, node_t bottom);
    node_t       result;
    logic [6:0]  inverse;
    logic [13:0] alpha_sum;
    inverse   = 7'(ALPHA_ONE) - top.alpha;
    alpha_sum = {1'b0, top.alpha, 6'd0} + ({7'd0, bottom.alpha} * {7'd0, inverse}) + 14'd32;
    result.alpha = (alpha_sum[13:6] > 8'(ALPHA_ONE)) ? 7'(ALPHA_ONE) : alpha_sum[12:6];
    for (int c = 0; c < 3; c++)
      result.color[10*c +: 10] = over_channel(top.color[10*c +: 10], bottom.color[10*c +: 10], inverse);
    result.cov = top.cov || bottom.cov;
    if (top.cov && bottom.cov)
      result.tag = (top.tag > bottom.tag) ? top.tag : bottom.tag;
    else if (top.cov)
      result.tag = top.tag;
    else if (bottom.cov)
      result.tag = bottom.tag;
    else
      result.tag = 2'd0;
    return result;
  endfunction

  // SLOT UNPACKING
  node_t slot [4][2];

  always_comb begin
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 2; j++) begin
        slot[s][j].cov   = slot_cov[2*s + j];
        slot[s][j].tag   = slot_tag[4*s + 2*j +: 2];
        slot[s][j].alpha = slot_alpha[14*s + 7*j +: 7];
        slot[s][j].color = slot_color[60*s + 30*j +: 30];
      end
  end

  // STAGE 9
  node_t lower [2];
  node_t upper [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      lower[j] <= over(slot[1][j], slot[0][j]);
      upper[j] <= over(slot[3][j], slot[2][j]);
      if (rst) begin
        lower[j].cov <= 1'b0;
        upper[j].cov <= 1'b0;
      end
    end
  end

  // STAGE 10
  node_t merged [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      merged[j] <= over(upper[j], lower[j]);
      if (rst)
        merged[j].cov <= 1'b0;
    end
  end

  // STAGE 11
  // The background is an opaque bottom with no coverage, so the tag is the merged node's.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [6:0] inverse;
      inverse = 7'(ALPHA_ONE) - merged[j].alpha;
      out_pixels[32*j + 30 +: 2] <= merged[j].cov ? merged[j].tag : 2'd0;
      for (int c = 0; c < 3; c++)
        out_pixels[32*j + 10*c +: 10] <= over_channel(merged[j].color[10*c +: 10],
                                                      cfg_bg_color[10*c +: 10], inverse);
    end
  end

endmodule
