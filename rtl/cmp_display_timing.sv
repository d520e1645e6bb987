// Display timing generator with frame and line markers for the pixel pipeline.
module cmp_display_timing
  import cmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        next_disp_en,    // display enable in force after this edge
  input  logic [12:0] cfg_h_active,
  input  logic [12:0] cfg_h_total,
  input  logic [12:0] cfg_v_active,
  input  logic [12:0] cfg_v_total,
  output logic        update_point,
  output logic        frame_start,
  output logic        line_start,
  output logic        pos_active,
  output logic [12:0] pos_x,
  output logic [12:0] pos_y,
  output logic        vblank,
  output logic        out_active,
  output logic        out_sof,
  output logic        out_eol
);

  localparam int MARKER_DELAY = STAGE_BLEND;

  logic        running;
  logic [11:0] pair;
  logic [12:0] line;
  logic [12:0] active_line_count;
  logic        line_is_active;
  logic        pair_is_active;
  logic        pair_is_last;
  logic        pair_is_last_active;
  logic [1:0]  idle_count;
  logic [12:0] blank_lines;
  logic        pos_sof;
  logic        pos_eol;

  // SETTINGS
  logic [11:0] line_pairs;
  logic [11:0] active_pairs;

  assign line_pairs = cfg_h_total[12:1];
  assign active_pairs = cfg_h_active[12:1];

  // The subtraction is registered. It is first used at the end of line 0, long after a load.
  always_ff @(posedge clk) begin
    blank_lines <= cfg_v_total - cfg_v_active;
  end

  // NEXT POSITION
  // Every end test is an equality on a wrapping counter, so a frame always ends, whatever the settings.
  logic [11:0] pair_plus1;
  logic [11:0] pair_plus2;
  logic [12:0] line_plus1;
  logic [12:0] line_plus2;
  logic        start_frame;
  logic        stop_frame;
  logic        enter_active;
  logic [11:0] next_pair_plus1;
  logic [12:0] next_line;
  logic [12:0] next_line_plus1;
  logic        next_line_is_active;
  logic        next_pair_is_last;
  logic        next_frame_is_last;

  assign pair_plus1 = pair + 12'd1;
  assign pair_plus2 = pair + 12'd2;
  assign line_plus1 = line + 13'd1;
  assign line_plus2 = line + 13'd2;
  assign start_frame = update_point & next_disp_en;
  assign stop_frame = update_point & ~next_disp_en;
  assign enter_active = ~line_is_active & (line_plus1 == blank_lines);

  assign next_pair_plus1 = pair_is_last ? 12'd1 : pair_plus2;
  assign next_line = pair_is_last ? line_plus1 : line;
  assign next_line_plus1 = pair_is_last ? line_plus2 : line_plus1;
  assign next_line_is_active = line_is_active | (pair_is_last & enter_active);
  assign next_pair_is_last = next_pair_plus1 == line_pairs;
  assign next_frame_is_last = next_pair_is_last & (next_line_plus1 == cfg_v_total);

  // COUNTERS AND POSITION FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      idle_count <= '0;
      pair <= '0;
      line <= '0;
      active_line_count <= '0;
      line_is_active <= 1'b0;
      pair_is_active <= 1'b0;
      pair_is_last <= 1'b0;
      pair_is_last_active <= 1'b0;
    end else if (start_frame) begin
      // The first pair is never the last of a line or of the active part for legal settings, and the
      // flags are set without the settings because the new ones are loaded at this same edge.
      running <= 1'b1;
      pair <= '0;
      line <= '0;
      active_line_count <= '0;
      line_is_active <= 1'b0;
      pair_is_active <= 1'b1;
      pair_is_last <= 1'b0;
      pair_is_last_active <= 1'b0;
    end else if (stop_frame | ~running) begin
      running <= 1'b0;
      idle_count <= stop_frame ? 2'd0 : idle_count + 2'd1;
      pair <= '0;
      line <= '0;
      active_line_count <= '0;
      line_is_active <= 1'b0;
      pair_is_active <= 1'b0;
      pair_is_last <= 1'b0;
      pair_is_last_active <= 1'b0;
    end else begin
      pair <= pair_is_last ? 12'd0 : pair_plus1;
      line <= next_line;
      if (pair_is_last) begin
        active_line_count <= line_is_active ? active_line_count + 13'd1 : 13'd0;
      end
      line_is_active <= next_line_is_active;
      pair_is_active <= pair_is_last | (pair_is_active & ~pair_is_last_active);
      pair_is_last <= next_pair_is_last;
      pair_is_last_active <= next_pair_plus1 == active_pairs;
    end
  end

  // STAGE 0 OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      update_point <= 1'b0;
      frame_start <= 1'b0;
      line_start <= 1'b0;
      pos_active <= 1'b0;
      pos_sof <= 1'b0;
      pos_eol <= 1'b0;
      vblank <= 1'b1;
    end else if (start_frame) begin
      update_point <= 1'b0;
      frame_start <= 1'b1;
      line_start <= 1'b1;
      pos_active <= 1'b0;
      pos_sof <= 1'b0;
      pos_eol <= 1'b0;
      vblank <= 1'b1;
    end else if (stop_frame | ~running) begin
      // Stopping a running display is a frame start with every plane off, so that each unit drops the
      // old frame's state and no channel fetches.
      update_point <= ~stop_frame & (idle_count == 2'd2);
      frame_start <= stop_frame & running;
      line_start <= 1'b0;
      pos_active <= 1'b0;
      pos_sof <= 1'b0;
      pos_eol <= 1'b0;
      vblank <= 1'b1;
    end else begin
      update_point <= next_frame_is_last;
      frame_start <= 1'b0;
      line_start <= pair_is_last;
      pos_active <= next_line_is_active & (pair_is_last | (pair_is_active & ~pair_is_last_active));
      pos_sof <= pair_is_last & enter_active;
      pos_eol <= next_line_is_active & ~pair_is_last & (pair_plus2 == active_pairs);
      vblank <= ~next_line_is_active;
    end
  end

  assign pos_x = {pair, 1'b0};
  assign pos_y = active_line_count;

  // STAGE 11 MARKERS
  logic [MARKER_DELAY-1:0] active_delay;
  logic [MARKER_DELAY-1:0] sof_delay;
  logic [MARKER_DELAY-1:0] eol_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_delay <= '0;
      sof_delay <= '0;
      eol_delay <= '0;
    end else begin
      active_delay <= {active_delay[MARKER_DELAY-2:0], pos_active};
      sof_delay <= {sof_delay[MARKER_DELAY-2:0], pos_sof};
      eol_delay <= {eol_delay[MARKER_DELAY-2:0], pos_eol};
    end
  end

  assign out_active = active_delay[MARKER_DELAY-1];
  assign out_sof = sof_delay[MARKER_DELAY-1];
  assign out_eol = eol_delay[MARKER_DELAY-1];

endmodule
