// Vertical two-tap scaler of a video plane, which also reads the line buffer.
module cmp_vertical_scaler (
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,
  input  logic              row_end,
  input  logic [11:0]       cfg_src_w,
  input  logic [12:0]       cfg_src_h,
  input  logic [16:0]       cfg_step_y,

  // LINE BUFFER
  output logic              rd_en,
  output logic [9:0]        rd_count,
  output logic [12:0]       rd_upper,
  output logic [12:0]       rd_lower,
  output logic [12:0]       rd_upper_next,
  output logic [12:0]       rd_lower_next,
  input  logic [9:0]        rd_limit,
  input  logic [3:0][127:0] rd_data,
  output logic [12:0]       free_line,
  output logic [12:0]       behind_line,
  output logic              behind_ok,

  // PIXEL QUEUE
  input  logic              queue_room,
  output logic              out_valid,
  output logic [127:0]      out_data
);

  logic kill;

  assign kill = restart || row_end;

  // CONFIGURATION COPIES
  // The settings hold for a whole frame, so local copies can keep the ports out of the adders.
  logic [16:0] step;
  logic [12:0] last_line;
  logic [9:0]  words;

  always_ff @(posedge clk) begin
    step      <= cfg_step_y;
    last_line <= cfg_src_h - 13'd1;
    words     <= cfg_src_w[11:2];
  end

  // LINE PHASE
  logic [15:0] y_frac;
  logic [12:0] y_int;
  logic [3:0]  settle;
  logic        ready;
  logic [16:0] y_sum;

  assign y_sum = {1'b0, y_frac} + step;
  assign ready = (settle == 4'd0);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      y_frac <= '0;
      y_int  <= '0;
      settle <= 4'b1111;
    end else if (row_end) begin
      y_frac <= y_sum[15:0];
      y_int  <= y_int + {12'd0, y_sum[16]};
      settle <= 4'b1111;
    end else begin
      settle <= settle >> 1;
    end
  end

  // ROW SETTINGS
  // They take two register steps after every phase change and one more after a new
  // configuration, and the reader waits for them.
  logic       below_last;
  logic       last_use;
  logic [5:0] weight;

  assign below_last = y_int < last_line;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      rd_upper      <= '0;
      rd_lower      <= '0;
      rd_upper_next <= 13'd2;
      rd_lower_next <= 13'd2;
      free_line     <= 13'd1;
      behind_line   <= 13'd2;
      last_use      <= 1'b0;
      weight        <= '0;
    end else begin
      rd_upper      <= below_last ? y_int : last_line;
      rd_lower      <= below_last ? y_int + 13'd1 : last_line;
      free_line     <= y_int + 13'd1;
      last_use      <= y_sum[16];
      weight        <= y_frac[15:10];
      rd_upper_next <= rd_upper + 13'd2;
      rd_lower_next <= rd_lower + 13'd2;
      behind_line   <= free_line + 13'd1;
    end
  end

  assign behind_ok = ready && last_use;

  // READER
  assign rd_en = ready && !kill && queue_room && (rd_count < rd_limit) && (rd_count < words);

  always_ff @(posedge clk) begin
    if (rst || kill)
      rd_count <= '0;
    else if (rd_en)
      rd_count <= rd_count + 10'd1;
  end

  // READ PIPELINE
  logic [1:0]            issued;
  logic [1:0]            cap_valid;
  logic [1:0]            diff_valid;
  logic [1:0]            vert_valid;
  logic [1:0][1:0][127:0] cap;          // parity, slot

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      issued     <= '0;
      cap_valid  <= '0;
      diff_valid <= '0;
      vert_valid <= '0;
    end else begin
      issued     <= {rd_en && rd_count[0], rd_en && !rd_count[0]};
      cap_valid  <= issued;
      diff_valid <= cap_valid;
      vert_valid <= diff_valid;
    end
  end

  // Read data is captured beside the macros in every cycle, and the valid bits tell which is used.
  always_ff @(posedge clk) begin
    cap[0][0] <= rd_data[0];
    cap[0][1] <= rd_data[1];
    cap[1][0] <= rd_data[2];
    cap[1][1] <= rd_data[3];
  end

  // INTERPOLATORS
  logic [1:0][3:0][2:0][9:0]  top_color;
  logic [1:0][3:0][2:0][10:0] diff;
  logic [1:0][3:0][1:0]       top_tag;
  logic [1:0][127:0]          vert;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [127:0] upper_word;
    logic [127:0] lower_word;
    logic [5:0]   weight_copy;      // copies beside each macro pair keep the fan-out local
    logic         upper_slot;
    logic         lower_slot;

    always_ff @(posedge clk) begin
      weight_copy <= weight;
      upper_slot  <= rd_upper[0];
      lower_slot  <= rd_lower[0];
    end

    assign upper_word = cap[p][upper_slot];
    assign lower_word = cap[p][lower_slot];

    for (genvar k = 0; k < 4; k++) begin : g_column
      logic [1:0] tag_slot0;
      logic [1:0] tag_slot1;
      logic [1:0] tag_pick;

      // Column tag, upper line
      // It is picked from the two slots rather than from upper_word, so that the higher of
      // both slots can stand in for it where the lower line has weight.
      assign tag_slot0 = cap[p][0][32*k+30 +: 2];
      assign tag_slot1 = cap[p][1][32*k+30 +: 2];
      assign tag_pick  = upper_slot ? tag_slot1 : tag_slot0;

      always_ff @(posedge clk)
        top_tag[p][k] <= tag_pick;

      for (genvar c = 0; c < 3; c++) begin : g_channel
        logic [9:0]         top;
        logic [9:0]         bottom;
        logic signed [17:0] mix;

        assign top    = upper_word[32*k+10*c +: 10];
        assign bottom = lower_word[32*k+10*c +: 10];

        always_ff @(posedge clk) begin
          top_color[p][k][c] <= top;
          diff[p][k][c]      <= {1'b0, bottom} - {1'b0, top};
        end

        // (top * (64 - q) + bottom * q + 32) >> 6, written as (64 * top + (bottom - top) * q + 32) >> 6
        assign mix = $signed({2'b00, top_color[p][k][c], 6'd0}) +
                     $signed(diff[p][k][c]) * $signed({1'b0, weight_copy}) + 18'sd32;

        always_ff @(posedge clk)
          vert[p][32*k+10*c +: 10] <= mix[15:6];
      end

      always_ff @(posedge clk)
        vert[p][32*k+30 +: 2] <= top_tag[p][k];
    end
  end

  assign out_valid = |vert_valid;
  assign out_data  = vert_valid[1] ? vert[1] : vert[0];

endmodule
