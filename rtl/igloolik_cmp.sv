// Four-plane secure-layer display compositor.
module igloolik_cmp
  import cmp_pkg::*;
#(
  parameter int HTAPS = 2
) (
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          clk_apb,
  input  logic          rst_core_n,
  input  logic          rst_apb_n,
  input  logic          rst_fabric_n,

  // FETCH CHANNELS
  output logic          fetch_v0_req_valid,
  input  logic          fetch_v0_req_ready,
  output logic [39:0]   fetch_v0_req_addr,
  input  logic          fetch_v0_rsp_valid,
  output logic          fetch_v0_rsp_ready,
  input  logic [63:0]   fetch_v0_rsp_data,

  output logic          fetch_v1_req_valid,
  input  logic          fetch_v1_req_ready,
  output logic [39:0]   fetch_v1_req_addr,
  input  logic          fetch_v1_rsp_valid,
  output logic          fetch_v1_rsp_ready,
  input  logic [63:0]   fetch_v1_rsp_data,

  output logic          fetch_g0_req_valid,
  input  logic          fetch_g0_req_ready,
  output logic [39:0]   fetch_g0_req_addr,
  input  logic          fetch_g0_rsp_valid,
  output logic          fetch_g0_rsp_ready,
  input  logic [63:0]   fetch_g0_rsp_data,

  output logic          fetch_g1_req_valid,
  input  logic          fetch_g1_req_ready,
  output logic [39:0]   fetch_g1_req_addr,
  input  logic          fetch_g1_rsp_valid,
  output logic          fetch_g1_rsp_ready,
  input  logic [63:0]   fetch_g1_rsp_data,

  // DISPLAY
  output logic          disp_valid,
  output logic          disp_sof,
  output logic          disp_eol,
  output logic [63:0]   disp_data,

  // CAPTURE
  output logic          cap_valid,
  input  logic          cap_ready,
  output logic [127:0]  cap_data,
  output logic          cap_sof,
  output logic          cap_eol,

  // PASS-THROUGH
  input  logic          pt_in_valid,
  input  logic [255:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [255:0]  pt_out_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  // RESETS
  // One distribution copy of the core reset per unit instance.
  localparam int RESET_REGISTERS = 0;
  localparam int RESET_TIMING = 1;
  localparam int RESET_WINDOW = 2;       // four copies, by plane
  localparam int RESET_FETCH = 6;        // four copies, by plane
  localparam int RESET_VIDEO = 10;       // v0, v1
  localparam int RESET_GRAPHICS = 12;    // g0, g1
  localparam int RESET_CROSSBAR = 14;
  localparam int RESET_BLEND = 15;
  localparam int RESET_OUTPUT = 16;
  localparam int CORE_RESET_COPIES = 17;

  logic [CORE_RESET_COPIES-1:0] rst_core;
  logic                         rst_apb;

  cmp_reset_sync #(.COPIES(CORE_RESET_COPIES)) u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  cmp_reset_sync #(.COPIES(1)) u_reset_apb (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst       (rst_apb)
  );

  // REGISTERS
  logic             next_disp_en;
  logic             cfg_cap_en;
  logic [12:0]      cfg_h_active;
  logic [12:0]      cfg_h_total;
  logic [12:0]      cfg_v_active;
  logic [12:0]      cfg_v_total;
  logic [29:0]      cfg_bg_color;
  logic [7:0]       cfg_zorder;
  logic [1:0]       cfg_cap_perm;
  logic [3:0]       cfg_plane_enable;
  logic [3:0][39:0] cfg_plane_base;
  logic [3:0][23:0] cfg_plane_stride;
  logic [3:0][12:0] cfg_win_x;
  logic [3:0][12:0] cfg_win_y;
  logic [3:0][12:0] cfg_win_w;
  logic [3:0][12:0] cfg_win_h;
  logic [3:0][11:0] cfg_fetch_beats;
  logic [3:0][12:0] cfg_fetch_lines;
  logic [1:0][11:0] cfg_src_w;
  logic [1:0][12:0] cfg_src_h;
  logic [1:0][16:0] cfg_step_x;
  logic [1:0][16:0] cfg_step_y;
  logic [3:0]       plane_underflow;
  logic             cap_overflow;
  logic             update_point;
  logic             vblank;

  cmp_registers u_registers (
    .clk_apb          (clk_apb),
    .rst_apb          (rst_apb),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk_core         (clk_core),
    .rst_core         (rst_core[RESET_REGISTERS]),
    .update_point     (update_point),
    .next_disp_en     (next_disp_en),
    .cfg_cap_en       (cfg_cap_en),
    .cfg_h_active     (cfg_h_active),
    .cfg_h_total      (cfg_h_total),
    .cfg_v_active     (cfg_v_active),
    .cfg_v_total      (cfg_v_total),
    .cfg_bg_color     (cfg_bg_color),
    .cfg_zorder       (cfg_zorder),
    .cfg_cap_perm     (cfg_cap_perm),
    .cfg_plane_enable (cfg_plane_enable),
    .cfg_plane_base   (cfg_plane_base),
    .cfg_plane_stride (cfg_plane_stride),
    .cfg_win_x        (cfg_win_x),
    .cfg_win_y        (cfg_win_y),
    .cfg_win_w        (cfg_win_w),
    .cfg_win_h        (cfg_win_h),
    .cfg_fetch_beats  (cfg_fetch_beats),
    .cfg_fetch_lines  (cfg_fetch_lines),
    .cfg_src_w        (cfg_src_w),
    .cfg_src_h        (cfg_src_h),
    .cfg_step_x       (cfg_step_x),
    .cfg_step_y       (cfg_step_y),
    .underflow        (plane_underflow),
    .cap_overflow     (cap_overflow),
    .vblank           (vblank),
    .scan_en          (scan_en)
  );

  // DISPLAY TIMING
  logic        frame_start;
  logic        line_start;
  logic        pos_active;
  logic [12:0] pos_x;
  logic [12:0] pos_y;
  logic        out_active;
  logic        out_sof;
  logic        out_eol;

  cmp_display_timing u_timing (
    .clk          (clk_core),
    .rst          (rst_core[RESET_TIMING]),
    .next_disp_en (next_disp_en),
    .cfg_h_active (cfg_h_active),
    .cfg_h_total  (cfg_h_total),
    .cfg_v_active (cfg_v_active),
    .cfg_v_total  (cfg_v_total),
    .update_point (update_point),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .pos_active   (pos_active),
    .pos_x        (pos_x),
    .pos_y        (pos_y),
    .vblank       (vblank),
    .out_active   (out_active),
    .out_sof      (out_sof),
    .out_eol      (out_eol)
  );

  // WINDOWS
  logic [3:0]       win_frame_start;
  logic [3:0]       win_line_start;
  logic [3:0]       win_in;
  logic [3:0]       win_first;
  logic [3:0]       win_last;
  logic [3:0]       win_row;
  logic [3:0]       win_row_last;
  logic [3:0][12:0] win_u;
  logic [3:0][12:0] win_v;

  cmp_window_compare u_window_v0 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_WINDOW + PLANE_V0]),
    .cfg_enable      (cfg_plane_enable[PLANE_V0]),
    .cfg_win_x       (cfg_win_x[PLANE_V0]),
    .cfg_win_y       (cfg_win_y[PLANE_V0]),
    .cfg_win_w       (cfg_win_w[PLANE_V0]),
    .cfg_win_h       (cfg_win_h[PLANE_V0]),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .pos_active      (pos_active),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .win_frame_start (win_frame_start[PLANE_V0]),
    .win_line_start  (win_line_start[PLANE_V0]),
    .win_in          (win_in[PLANE_V0]),
    .win_first       (win_first[PLANE_V0]),
    .win_last        (win_last[PLANE_V0]),
    .win_row         (win_row[PLANE_V0]),
    .win_row_last    (win_row_last[PLANE_V0]),
    .win_u           (win_u[PLANE_V0]),
    .win_v           (win_v[PLANE_V0])
  );

  cmp_window_compare u_window_v1 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_WINDOW + PLANE_V1]),
    .cfg_enable      (cfg_plane_enable[PLANE_V1]),
    .cfg_win_x       (cfg_win_x[PLANE_V1]),
    .cfg_win_y       (cfg_win_y[PLANE_V1]),
    .cfg_win_w       (cfg_win_w[PLANE_V1]),
    .cfg_win_h       (cfg_win_h[PLANE_V1]),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .pos_active      (pos_active),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .win_frame_start (win_frame_start[PLANE_V1]),
    .win_line_start  (win_line_start[PLANE_V1]),
    .win_in          (win_in[PLANE_V1]),
    .win_first       (win_first[PLANE_V1]),
    .win_last        (win_last[PLANE_V1]),
    .win_row         (win_row[PLANE_V1]),
    .win_row_last    (win_row_last[PLANE_V1]),
    .win_u           (win_u[PLANE_V1]),
    .win_v           (win_v[PLANE_V1])
  );

  cmp_window_compare u_window_g0 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_WINDOW + PLANE_G0]),
    .cfg_enable      (cfg_plane_enable[PLANE_G0]),
    .cfg_win_x       (cfg_win_x[PLANE_G0]),
    .cfg_win_y       (cfg_win_y[PLANE_G0]),
    .cfg_win_w       (cfg_win_w[PLANE_G0]),
    .cfg_win_h       (cfg_win_h[PLANE_G0]),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .pos_active      (pos_active),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .win_frame_start (win_frame_start[PLANE_G0]),
    .win_line_start  (win_line_start[PLANE_G0]),
    .win_in          (win_in[PLANE_G0]),
    .win_first       (win_first[PLANE_G0]),
    .win_last        (win_last[PLANE_G0]),
    .win_row         (win_row[PLANE_G0]),
    .win_row_last    (win_row_last[PLANE_G0]),
    .win_u           (win_u[PLANE_G0]),
    .win_v           (win_v[PLANE_G0])
  );

  cmp_window_compare u_window_g1 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_WINDOW + PLANE_G1]),
    .cfg_enable      (cfg_plane_enable[PLANE_G1]),
    .cfg_win_x       (cfg_win_x[PLANE_G1]),
    .cfg_win_y       (cfg_win_y[PLANE_G1]),
    .cfg_win_w       (cfg_win_w[PLANE_G1]),
    .cfg_win_h       (cfg_win_h[PLANE_G1]),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .pos_active      (pos_active),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .win_frame_start (win_frame_start[PLANE_G1]),
    .win_line_start  (win_line_start[PLANE_G1]),
    .win_in          (win_in[PLANE_G1]),
    .win_first       (win_first[PLANE_G1]),
    .win_last        (win_last[PLANE_G1]),
    .win_row         (win_row[PLANE_G1]),
    .win_row_last    (win_row_last[PLANE_G1]),
    .win_u           (win_u[PLANE_G1]),
    .win_v           (win_v[PLANE_G1])
  );

  // FETCH CHANNELS
  logic [3:0]       beat_valid;
  logic [3:0][63:0] beat_data;
  logic [3:0]       beat_last;
  logic [3:0]       beat_pop;
  logic [3:0]       skip_line;

  // Video fetch never skips a line.
  assign skip_line[PLANE_V0] = 1'b0;
  assign skip_line[PLANE_V1] = 1'b0;

  cmp_fetch u_fetch_v0 (
    .clk         (clk_core),
    .rst         (rst_core[RESET_FETCH + PLANE_V0]),
    .frame_start (frame_start),
    .cfg_enable  (cfg_plane_enable[PLANE_V0]),
    .cfg_base    (cfg_plane_base[PLANE_V0]),
    .cfg_stride  (cfg_plane_stride[PLANE_V0]),
    .cfg_beats   (cfg_fetch_beats[PLANE_V0]),
    .cfg_lines   (cfg_fetch_lines[PLANE_V0]),
    .req_valid   (fetch_v0_req_valid),
    .req_ready   (fetch_v0_req_ready),
    .req_addr    (fetch_v0_req_addr),
    .rsp_valid   (fetch_v0_rsp_valid),
    .rsp_ready   (fetch_v0_rsp_ready),
    .rsp_data    (fetch_v0_rsp_data),
    .beat_valid  (beat_valid[PLANE_V0]),
    .beat_data   (beat_data[PLANE_V0]),
    .beat_last   (beat_last[PLANE_V0]),
    .beat_pop    (beat_pop[PLANE_V0]),
    .skip_line   (skip_line[PLANE_V0])
  );

  cmp_fetch u_fetch_v1 (
    .clk         (clk_core),
    .rst         (rst_core[RESET_FETCH + PLANE_V1]),
    .frame_start (frame_start),
    .cfg_enable  (cfg_plane_enable[PLANE_V1]),
    .cfg_base    (cfg_plane_base[PLANE_V1]),
    .cfg_stride  (cfg_plane_stride[PLANE_V1]),
    .cfg_beats   (cfg_fetch_beats[PLANE_V1]),
    .cfg_lines   (cfg_fetch_lines[PLANE_V1]),
    .req_valid   (fetch_v1_req_valid),
    .req_ready   (fetch_v1_req_ready),
    .req_addr    (fetch_v1_req_addr),
    .rsp_valid   (fetch_v1_rsp_valid),
    .rsp_ready   (fetch_v1_rsp_ready),
    .rsp_data    (fetch_v1_rsp_data),
    .beat_valid  (beat_valid[PLANE_V1]),
    .beat_data   (beat_data[PLANE_V1]),
    .beat_last   (beat_last[PLANE_V1]),
    .beat_pop    (beat_pop[PLANE_V1]),
    .skip_line   (skip_line[PLANE_V1])
  );

  cmp_fetch u_fetch_g0 (
    .clk         (clk_core),
    .rst         (rst_core[RESET_FETCH + PLANE_G0]),
    .frame_start (frame_start),
    .cfg_enable  (cfg_plane_enable[PLANE_G0]),
    .cfg_base    (cfg_plane_base[PLANE_G0]),
    .cfg_stride  (cfg_plane_stride[PLANE_G0]),
    .cfg_beats   (cfg_fetch_beats[PLANE_G0]),
    .cfg_lines   (cfg_fetch_lines[PLANE_G0]),
    .req_valid   (fetch_g0_req_valid),
    .req_ready   (fetch_g0_req_ready),
    .req_addr    (fetch_g0_req_addr),
    .rsp_valid   (fetch_g0_rsp_valid),
    .rsp_ready   (fetch_g0_rsp_ready),
    .rsp_data    (fetch_g0_rsp_data),
    .beat_valid  (beat_valid[PLANE_G0]),
    .beat_data   (beat_data[PLANE_G0]),
    .beat_last   (beat_last[PLANE_G0]),
    .beat_pop    (beat_pop[PLANE_G0]),
    .skip_line   (skip_line[PLANE_G0])
  );

  cmp_fetch u_fetch_g1 (
    .clk         (clk_core),
    .rst         (rst_core[RESET_FETCH + PLANE_G1]),
    .frame_start (frame_start),
    .cfg_enable  (cfg_plane_enable[PLANE_G1]),
    .cfg_base    (cfg_plane_base[PLANE_G1]),
    .cfg_stride  (cfg_plane_stride[PLANE_G1]),
    .cfg_beats   (cfg_fetch_beats[PLANE_G1]),
    .cfg_lines   (cfg_fetch_lines[PLANE_G1]),
    .req_valid   (fetch_g1_req_valid),
    .req_ready   (fetch_g1_req_ready),
    .req_addr    (fetch_g1_req_addr),
    .rsp_valid   (fetch_g1_rsp_valid),
    .rsp_ready   (fetch_g1_rsp_ready),
    .rsp_data    (fetch_g1_rsp_data),
    .beat_valid  (beat_valid[PLANE_G1]),
    .beat_data   (beat_data[PLANE_G1]),
    .beat_last   (beat_last[PLANE_G1]),
    .beat_pop    (beat_pop[PLANE_G1]),
    .skip_line   (skip_line[PLANE_G1])
  );

  // PLANES
  logic [3:0][1:0]  plane_cov;
  logic [3:0][13:0] plane_alpha;
  logic [3:0][59:0] plane_color;
  logic [3:0][3:0]  plane_tag;

  cmp_video_plane #(.HTAPS(HTAPS)) u_video_v0 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_VIDEO]),
    .cfg_src_w       (cfg_src_w[PLANE_V0]),
    .cfg_src_h       (cfg_src_h[PLANE_V0]),
    .cfg_step_x      (cfg_step_x[PLANE_V0]),
    .cfg_step_y      (cfg_step_y[PLANE_V0]),
    .win_frame_start (win_frame_start[PLANE_V0]),
    .win_line_start  (win_line_start[PLANE_V0]),
    .win_in          (win_in[PLANE_V0]),
    .win_first       (win_first[PLANE_V0]),
    .win_last        (win_last[PLANE_V0]),
    .win_row         (win_row[PLANE_V0]),
    .win_row_last    (win_row_last[PLANE_V0]),
    .win_u           (win_u[PLANE_V0]),
    .win_v           (win_v[PLANE_V0]),
    .beat_valid      (beat_valid[PLANE_V0]),
    .beat_data       (beat_data[PLANE_V0]),
    .beat_last       (beat_last[PLANE_V0]),
    .beat_pop        (beat_pop[PLANE_V0]),
    .pix_cov         (plane_cov[PLANE_V0]),
    .pix_alpha       (plane_alpha[PLANE_V0]),
    .pix_color       (plane_color[PLANE_V0]),
    .pix_tag         (plane_tag[PLANE_V0]),
    .underflow       (plane_underflow[PLANE_V0])
  );

  cmp_video_plane #(.HTAPS(HTAPS)) u_video_v1 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_VIDEO + 1]),
    .cfg_src_w       (cfg_src_w[PLANE_V1]),
    .cfg_src_h       (cfg_src_h[PLANE_V1]),
    .cfg_step_x      (cfg_step_x[PLANE_V1]),
    .cfg_step_y      (cfg_step_y[PLANE_V1]),
    .win_frame_start (win_frame_start[PLANE_V1]),
    .win_line_start  (win_line_start[PLANE_V1]),
    .win_in          (win_in[PLANE_V1]),
    .win_first       (win_first[PLANE_V1]),
    .win_last        (win_last[PLANE_V1]),
    .win_row         (win_row[PLANE_V1]),
    .win_row_last    (win_row_last[PLANE_V1]),
    .win_u           (win_u[PLANE_V1]),
    .win_v           (win_v[PLANE_V1]),
    .beat_valid      (beat_valid[PLANE_V1]),
    .beat_data       (beat_data[PLANE_V1]),
    .beat_last       (beat_last[PLANE_V1]),
    .beat_pop        (beat_pop[PLANE_V1]),
    .pix_cov         (plane_cov[PLANE_V1]),
    .pix_alpha       (plane_alpha[PLANE_V1]),
    .pix_color       (plane_color[PLANE_V1]),
    .pix_tag         (plane_tag[PLANE_V1]),
    .underflow       (plane_underflow[PLANE_V1])
  );

  cmp_graphics_plane u_graphics_g0 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_GRAPHICS]),
    .win_frame_start (win_frame_start[PLANE_G0]),
    .win_line_start  (win_line_start[PLANE_G0]),
    .win_in          (win_in[PLANE_G0]),
    .win_first       (win_first[PLANE_G0]),
    .win_last        (win_last[PLANE_G0]),
    .win_row         (win_row[PLANE_G0]),
    .win_row_last    (win_row_last[PLANE_G0]),
    .win_u           (win_u[PLANE_G0]),
    .win_v           (win_v[PLANE_G0]),
    .beat_valid      (beat_valid[PLANE_G0]),
    .beat_data       (beat_data[PLANE_G0]),
    .beat_last       (beat_last[PLANE_G0]),
    .beat_pop        (beat_pop[PLANE_G0]),
    .skip_line       (skip_line[PLANE_G0]),
    .pix_cov         (plane_cov[PLANE_G0]),
    .pix_alpha       (plane_alpha[PLANE_G0]),
    .pix_color       (plane_color[PLANE_G0]),
    .pix_tag         (plane_tag[PLANE_G0]),
    .underflow       (plane_underflow[PLANE_G0])
  );

  cmp_graphics_plane u_graphics_g1 (
    .clk             (clk_core),
    .rst             (rst_core[RESET_GRAPHICS + 1]),
    .win_frame_start (win_frame_start[PLANE_G1]),
    .win_line_start  (win_line_start[PLANE_G1]),
    .win_in          (win_in[PLANE_G1]),
    .win_first       (win_first[PLANE_G1]),
    .win_last        (win_last[PLANE_G1]),
    .win_row         (win_row[PLANE_G1]),
    .win_row_last    (win_row_last[PLANE_G1]),
    .win_u           (win_u[PLANE_G1]),
    .win_v           (win_v[PLANE_G1]),
    .beat_valid      (beat_valid[PLANE_G1]),
    .beat_data       (beat_data[PLANE_G1]),
    .beat_last       (beat_last[PLANE_G1]),
    .beat_pop        (beat_pop[PLANE_G1]),
    .skip_line       (skip_line[PLANE_G1]),
    .pix_cov         (plane_cov[PLANE_G1]),
    .pix_alpha       (plane_alpha[PLANE_G1]),
    .pix_color       (plane_color[PLANE_G1]),
    .pix_tag         (plane_tag[PLANE_G1]),
    .underflow       (plane_underflow[PLANE_G1])
  );

  // CROSSBAR
  logic [3:0][1:0]  slot_cov;
  logic [3:0][13:0] slot_alpha;
  logic [3:0][59:0] slot_color;
  logic [3:0][3:0]  slot_tag;

  cmp_zorder_crossbar u_crossbar (
    .clk         (clk_core),
    .rst         (rst_core[RESET_CROSSBAR]),
    .cfg_zorder  (cfg_zorder),
    .plane_cov   (plane_cov),
    .plane_alpha (plane_alpha),
    .plane_color (plane_color),
    .plane_tag   (plane_tag),
    .slot_cov    (slot_cov),
    .slot_alpha  (slot_alpha),
    .slot_color  (slot_color),
    .slot_tag    (slot_tag)
  );

  // BLEND TREE
  logic [63:0] out_pixels;

  cmp_blend_tree u_blend (
    .clk          (clk_core),
    .rst          (rst_core[RESET_BLEND]),
    .cfg_bg_color (cfg_bg_color),
    .slot_cov     (slot_cov),
    .slot_alpha   (slot_alpha),
    .slot_color   (slot_color),
    .slot_tag     (slot_tag),
    .out_pixels   (out_pixels)
  );

  // OUTPUT
  cmp_output u_output (
    .clk          (clk_core),
    .rst          (rst_core[RESET_OUTPUT]),
    .cfg_cap_en   (cfg_cap_en),
    .cfg_cap_perm (cfg_cap_perm),
    .out_pixels   (out_pixels),
    .out_active   (out_active),
    .out_sof      (out_sof),
    .out_eol      (out_eol),
    .frame_start  (frame_start),
    .disp_valid   (disp_valid),
    .disp_sof     (disp_sof),
    .disp_eol     (disp_eol),
    .disp_data    (disp_data),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_data     (cap_data),
    .cap_sof      (cap_sof),
    .cap_eol      (cap_eol),
    .cap_overflow (cap_overflow)
  );

  // PASS-THROUGH
  cmp_pass_through u_pass (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // SCAN
  // Scan chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
