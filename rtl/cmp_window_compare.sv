// Window test of one plane against the output position.
module cmp_window_compare (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_win_x,
  input  logic [12:0] cfg_win_y,
  input  logic [12:0] cfg_win_w,
  input  logic [12:0] cfg_win_h,

  // STAGE 0
  input  logic        frame_start,
  input  logic        line_start,
  input  logic        pos_active,
  input  logic [12:0] pos_x,
  input  logic [12:0] pos_y,

  // STAGE 1
  output logic        win_frame_start,
  output logic        win_line_start,
  output logic        win_in,          // pair inside the window of an enabled plane
  output logic        win_first,       // first pair of the window on this line
  output logic        win_last,        // last pair of the window on this line
  output logic        win_row,         // level for the whole line
  output logic        win_row_last,
  output logic [12:0] win_u,           // window-relative x of the pair
  output logic [12:0] win_v            // window-relative row
);

  // ROW TEST
  // The row is decided at line_start, where pos_active tells an active line from a blanking one.
  logic [13:0] dy;
  logic        row_hit;
  logic        row_last_hit;
  logic        row_now;
  logic        row_last_now;

  assign dy           = {1'b0, pos_y} - {1'b0, cfg_win_y};
  assign row_hit      = cfg_enable && pos_active && !dy[13] && (dy[12:0] < cfg_win_h);
  assign row_last_hit = row_hit && (dy[12:0] == cfg_win_h - 13'd1);

  always_comb begin
    if (line_start) begin
      row_now      = row_hit;
      row_last_now = row_last_hit;
    end else if (frame_start) begin
      row_now      = 1'b0;
      row_last_now = 1'b0;
    end else begin
      row_now      = win_row;
      row_last_now = win_row_last;
    end
  end

  // PAIR TEST
  logic [13:0] dx;
  logic        pair_in;

  assign dx      = {1'b0, pos_x} - {1'b0, cfg_win_x};
  assign pair_in = row_now && pos_active && !dx[13] && (dx[12:0] < cfg_win_w);

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      win_frame_start <= 1'b0;
      win_line_start  <= 1'b0;
      win_in          <= 1'b0;
      win_first       <= 1'b0;
      win_last        <= 1'b0;
      win_row         <= 1'b0;
      win_row_last    <= 1'b0;
    end else begin
      win_frame_start <= frame_start;
      win_line_start  <= line_start;
      win_in          <= pair_in;
      win_first       <= pair_in && (dx[12:0] == 13'd0);
      win_last        <= pair_in && (dx[12:0] == cfg_win_w - 13'd2);
      win_row         <= row_now;
      win_row_last    <= row_last_now;
    end
  end

  always_ff @(posedge clk) begin
    win_u <= dx[12:0];
    if (line_start)
      win_v <= dy[12:0];
  end

endmodule
