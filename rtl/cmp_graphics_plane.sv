// Graphics plane that turns fetched beats into premultiplied pixel bundles.
module cmp_graphics_plane
  import cmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // STAGE 1 WINDOW
  input  logic        win_frame_start,
  input  logic        win_line_start,
  input  logic        win_in,
  input  logic        win_first,
  input  logic        win_last,
  input  logic        win_row,
  input  logic        win_row_last,
  input  logic [12:0] win_u,
  input  logic [12:0] win_v,

  // FETCH
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_pop,
  output logic        skip_line,       // one pulse per underflowing line

  // STAGE 7 PIXEL BUNDLE
  output logic [1:0]  pix_cov,
  output logic [13:0] pix_alpha,
  output logic [59:0] pix_color,
  output logic [3:0]  pix_tag,
  output logic        underflow        // pulse
);

  localparam int DATA_STAGES = 3;      // raw beat registers, stages 2 to 4

  // BEAT TAKE, STAGE 1
  // Pair k of a window row is the next beat in the channel, so a plain pop is enough.
  logic skipped;
  logic skipped_now;
  logic need;
  logic miss;

  assign skipped_now = skipped && !win_line_start && !win_frame_start;
  assign need        = win_in && !skipped_now;
  assign beat_pop    = need && beat_valid;
  assign miss        = need && !beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skipped   <= 1'b0;
      skip_line <= 1'b0;
      underflow <= 1'b0;
    end else begin
      skipped   <= skipped_now || miss;
      skip_line <= miss;
      underflow <= miss;
    end
  end

  // RAW BEAT PIPELINE, STAGES 2 TO 4
  logic [DATA_STAGES-1:0] present;
  logic [63:0]            raw [DATA_STAGES];

  always_ff @(posedge clk) begin
    if (rst)
      present <= '0;
    else
      present <= {present[DATA_STAGES-2:0], beat_pop};
  end

  always_ff @(posedge clk) begin
    if (beat_pop)
      raw[0] <= beat_data;
    for (int s = 1; s < DATA_STAGES; s++)
      if (present[s-1])
        raw[s] <= raw[s-1];
  end

  // DECODE, STAGE 5 AND STAGE 6
  // An alpha of 63 counts as 64, and 8-bit color widens by repeating its top bits.
  logic [1:0]  cov5;
  logic [1:0]  opaque5;
  logic [5:0]  alpha5 [2];
  logic [29:0] color5 [2];
  logic [1:0]  tag5   [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [31:0] pixel;
      pixel = raw[DATA_STAGES-1][32*j +: 32];
      if (rst)
        cov5[j] <= 1'b0;
      else
        cov5[j] <= present[DATA_STAGES-1] && (pixel[29:24] != 6'd0);
      opaque5[j] <= (pixel[29:24] == 6'd63);
      alpha5[j]  <= pixel[29:24];
      tag5[j]    <= pixel[31:30];
      for (int c = 0; c < 3; c++)
        color5[j][10*c +: 10] <= {pixel[8*c +: 8], pixel[8*c+6 +: 2]};
    end
  end

  logic [1:0]  cov6;
  logic [1:0]  opaque6;
  logic [5:0]  alpha6 [2];
  logic [29:0] color6 [2];
  logic [1:0]  tag6   [2];

  always_ff @(posedge clk) begin
    if (rst)
      cov6 <= '0;
    else
      cov6 <= cov5;
    opaque6 <= opaque5;
    alpha6  <= alpha5;
    color6  <= color5;
    tag6    <= tag5;
  end

  // PREMULTIPLY, STAGE 7
  // Opaque pixels pass their color unchanged, which is what (c * 64 + 32) >> 6 gives.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [6:0] alpha;
      alpha = opaque6[j] ? 7'(ALPHA_ONE) : {1'b0, alpha6[j]};
      pix_cov[j]             <= cov6[j] && !rst;
      pix_alpha[7*j +: 7]    <= cov6[j] ? alpha : 7'd0;
      pix_tag[2*j +: 2]      <= cov6[j] ? tag6[j] : 2'd0;
      for (int c = 0; c < 3; c++) begin
        logic [15:0] product;
        logic [9:0]  premultiplied;
        product       = color6[j][10*c +: 10] * alpha6[j] + 16'd32;
        premultiplied = opaque6[j] ? color6[j][10*c +: 10] : product[15:6];
        pix_color[30*j + 10*c +: 10] <= cov6[j] ? premultiplied : 10'd0;
      end
    end
  end

endmodule
