// One scaled video plane, from the fetched source lines to the pixel bundle.
module cmp_video_plane #(
  parameter int HTAPS = 2
) (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic [11:0]  cfg_src_w,
  input  logic [12:0]  cfg_src_h,
  input  logic [16:0]  cfg_step_x,
  input  logic [16:0]  cfg_step_y,

  // WINDOW, STAGE 1
  // Rows and pairs are followed through win_in, win_first and win_last alone.
  input  logic         win_frame_start,
  input  logic         win_line_start,
  input  logic         win_in,
  input  logic         win_first,
  input  logic         win_last,
  input  logic         win_row,
  input  logic         win_row_last,
  input  logic [12:0]  win_u,
  input  logic [12:0]  win_v,

  // FETCH BEATS
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  output logic         beat_pop,

  // PIXEL BUNDLE, STAGE 7
  output logic [1:0]   pix_cov,
  output logic [13:0]  pix_alpha,
  output logic [59:0]  pix_color,
  output logic [3:0]   pix_tag,
  output logic         underflow
);

  logic              row_end;
  logic              rd_en;
  logic [9:0]        rd_count;
  logic [12:0]       rd_upper;
  logic [12:0]       rd_lower;
  logic [12:0]       rd_upper_next;
  logic [12:0]       rd_lower_next;
  logic [9:0]        rd_limit;
  logic [3:0][127:0] rd_data;
  logic [12:0]       free_line;
  logic [12:0]       behind_line;
  logic              behind_ok;
  logic              queue_room;
  logic              vert_valid;
  logic [127:0]      vert_data;

  assign row_end = win_in && win_last;

  cmp_linebuf u_linebuf (
    .clk           (clk),
    .rst           (rst),
    .restart       (win_frame_start),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .rd_en         (rd_en),
    .rd_count      (rd_count),
    .rd_upper      (rd_upper),
    .rd_lower      (rd_lower),
    .rd_upper_next (rd_upper_next),
    .rd_lower_next (rd_lower_next),
    .rd_limit      (rd_limit),
    .rd_data       (rd_data),
    .free_line     (free_line),
    .behind_line   (behind_line),
    .behind_ok     (behind_ok)
  );

  cmp_vertical_scaler u_vertical (
    .clk           (clk),
    .rst           (rst),
    .restart       (win_frame_start),
    .row_end       (row_end),
    .cfg_src_w     (cfg_src_w),
    .cfg_src_h     (cfg_src_h),
    .cfg_step_y    (cfg_step_y),
    .rd_en         (rd_en),
    .rd_count      (rd_count),
    .rd_upper      (rd_upper),
    .rd_lower      (rd_lower),
    .rd_upper_next (rd_upper_next),
    .rd_lower_next (rd_lower_next),
    .rd_limit      (rd_limit),
    .rd_data       (rd_data),
    .free_line     (free_line),
    .behind_line   (behind_line),
    .behind_ok     (behind_ok),
    .queue_room    (queue_room),
    .out_valid     (vert_valid),
    .out_data      (vert_data)
  );

  cmp_horizontal_scaler #(
    .HTAPS (HTAPS)
  ) u_horizontal (
    .clk        (clk),
    .rst        (rst),
    .restart    (win_frame_start),
    .cfg_src_w  (cfg_src_w),
    .cfg_step_x (cfg_step_x),
    .win_in     (win_in),
    .win_first  (win_first),
    .win_last   (win_last),
    .in_valid   (vert_valid),
    .in_data    (vert_data),
    .rd_issue   (rd_en),
    .queue_room (queue_room),
    .pix_cov    (pix_cov),
    .pix_alpha  (pix_alpha),
    .pix_color  (pix_color),
    .pix_tag    (pix_tag),
    .underflow  (underflow)
  );

endmodule
