// Horizontal scaler of a video plane, which gives the plane's pixel bundle.
module cmp_horizontal_scaler #(
  parameter int HTAPS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic [11:0]  cfg_src_w,
  input  logic [16:0]  cfg_step_x,

  // WINDOW, STAGE 1
  input  logic         win_in,
  input  logic         win_first,
  input  logic         win_last,

  // VERTICALLY FILTERED WORDS
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         rd_issue,
  output logic         queue_room,

  // PIXEL BUNDLE, STAGE 7
  output logic [1:0]   pix_cov,
  output logic [13:0]  pix_alpha,
  output logic [59:0]  pix_color,
  output logic [3:0]   pix_tag,
  output logic         underflow
);

  localparam int QWORDS = 5;
  localparam int QPIX   = 4 * QWORDS;
  localparam int SPAN   = HTAPS + 1;              // window, source pixels i-1 (four taps) to i+2 or i+3
  localparam int LOAD   = (HTAPS == 4) ? 4 : 3;   // distinct pixels in the first window
  localparam int BASE   = (HTAPS == 4) ? 1 : 0;   // window index of source pixel i

  logic flush;

  assign flush = restart || (win_in && win_last);

  // CONFIGURATION COPIES
  logic [16:0] step;
  logic [11:0] src_w;

  always_ff @(posedge clk) begin
    step  <= cfg_step_x;
    src_w <= cfg_src_w;
  end

  // PIXEL QUEUE
  logic [QWORDS-1:0][127:0] queue;
  logic [2:0]               wr_ptr;
  logic [2:0]               rd_ptr;
  logic [1:0]               rd_pix;
  logic [5:0]               fill;       // pixels in the queue
  logic [5:0]               reserved;   // pixels in the queue or on their way
  logic [2:0]               pops;
  logic [2:0]               rd_next;
  logic [255:0]             head;
  logic [31:0]              head0;
  logic [31:0]              head1;
  logic [2:0]               pix_sum;

  function automatic logic [2:0] wrap(input logic [2:0] ptr);
    return (ptr == 3'(QWORDS - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  // An AND-OR read, so that pointer codes past the last word give zero and not an unknown
  function automatic logic [127:0] queue_word(input logic [QWORDS-1:0][127:0] words,
                                              input logic [2:0] ptr);
    queue_word = '0;
    for (int k = 0; k < QWORDS; k++)
      if (ptr == 3'(k))
        queue_word = words[k];
  endfunction

  assign rd_next    = wrap(rd_ptr);
  assign head       = {queue_word(queue, rd_next), queue_word(queue, rd_ptr)};
  assign head0      = head[32*rd_pix +: 32];
  assign head1      = head[32*rd_pix+32 +: 32];
  assign pix_sum    = {1'b0, rd_pix} + pops;
  assign queue_room = reserved <= 6'(QPIX - 4);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      rd_pix   <= '0;
      fill     <= '0;
      reserved <= '0;
    end else begin
      if (in_valid)
        wr_ptr <= wrap(wr_ptr);
      rd_pix   <= pix_sum[1:0];
      if (pix_sum[2])
        rd_ptr <= rd_next;
      fill     <= fill + (in_valid ? 6'd4 : 6'd0) - 6'(pops);
      reserved <= reserved + (rd_issue ? 6'd4 : 6'd0) - 6'(pops);
    end
  end

  always_ff @(posedge clk)
    if (in_valid && !flush)
      queue[wr_ptr] <= in_data;

  // SOURCE WINDOW
  // The pair at stage 1 takes 0, 1 or 2 new source pixels. Past the right edge the last one repeats.
  logic [SPAN-1:0][31:0] window;
  logic [15:0]           phase;        // source phase of pixel u, stage 2
  logic [15:0]           phase_next;   // of the following pair
  logic [1:0]            carry_next;
  logic [12:0]           remain;       // source pixels not yet in the window
  logic                  starved;      // underflow in this row
  logic [17:0]           phase_sum;
  logic [1:0]            shift;
  logic [2:0]            need;
  logic                  short;
  logic                  advance;
  logic [31:0]           new0;
  logic [31:0]           new1;
  logic [SPAN+1:0][31:0] extended;
  logic                  cov_2;

  assign phase_sum = {2'b00, phase_next} + {step, 1'b0};
  assign shift     = carry_next;

  always_comb begin
    if (win_first)
      need = 3'(LOAD);
    else if (remain >= 13'd2)
      need = {1'b0, shift};
    else if (remain == 13'd1)
      need = (shift != 2'd0) ? 3'd1 : 3'd0;
    else
      need = 3'd0;
  end

  assign short   = {3'b000, need} > fill;
  assign advance = win_in && !starved && !short;
  assign pops    = advance ? need : 3'd0;

  assign new0     = (remain != 13'd0) ? head0 : window[SPAN-1];
  assign new1     = (remain >= 13'd2) ? head1 : new0;
  assign extended = {new1, new0, window};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      starved    <= 1'b0;
      underflow  <= 1'b0;
      cov_2      <= 1'b0;
      remain     <= '0;
      phase      <= '0;
      phase_next <= '0;
      carry_next <= '0;
    end else begin
      underflow <= win_in && !starved && short;
      cov_2     <= advance;
      if (win_in && win_last)
        starved <= 1'b0;
      else if (win_in && short)
        starved <= 1'b1;
      if (advance && win_first) begin
        remain     <= {1'b0, src_w} - 13'(LOAD);
        phase      <= '0;
        phase_next <= {step[14:0], 1'b0};
        carry_next <= step[16:15];
      end else if (advance) begin
        remain     <= remain - 13'(pops);
        phase      <= phase_next;
        phase_next <= phase_sum[15:0];
        carry_next <= phase_sum[17:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && win_first) begin
      if (HTAPS == 4)
        window <= (SPAN*32)'({head[127:0], head[31:0]});
      else
        window <= (SPAN*32)'(head[95:0]);
    end else if (advance) begin
      for (int k = 0; k < SPAN; k++)
        case (shift)
          2'd0:    window[k] <= extended[k];
          2'd1:    window[k] <= extended[k + 1];
          default: window[k] <= extended[k + 2];
        endcase
    end
  end

  // TAP SELECT, STAGE 2
  logic [16:0]                   phase_odd;
  logic                          step_odd;
  logic [1:0][HTAPS-1:0][29:0]   taps_3;
  logic [1:0][5:0]               weight_3;
  logic [1:0][1:0]               tag_3;
  logic                          cov_3;
  logic [1:0][1:0]               tag_pick;

  assign phase_odd = {1'b0, phase} + step;
  assign step_odd  = phase_odd[16];

  // Pixel tags, source pixel i on the upper line
  assign tag_pick[0] = window[BASE][31:30];
  assign tag_pick[1] = step_odd ? window[BASE+1][31:30] : window[BASE][31:30];

  always_ff @(posedge clk) begin
    for (int t = 0; t < HTAPS; t++) begin
      taps_3[0][t] <= window[t][29:0];
      taps_3[1][t] <= step_odd ? window[t+1][29:0] : window[t][29:0];
    end
    weight_3[0] <= phase[15:10];
    weight_3[1] <= phase_odd[15:10];
    tag_3       <= tag_pick;
  end

  // FILTER, STAGES 3 TO 6
  // Four taps: (64*(V0 + 2*V1 + V2) + p*((V2 + V3) - (V0 + V1)) + 128) >> 8.
  // Two taps:  (64*V0 + p*(V1 - V0) + 32) >> 6.
  // The product is split at weight bit 3 so that each stage holds one narrow product and one sum.
  localparam int SHIFT = (HTAPS == 4) ? 8 : 6;
  localparam int ROUND = (HTAPS == 4) ? 128 : 32;

  logic [1:0][2:0][11:0] base_4;
  logic [1:0][2:0][12:0] diff_4;
  logic [1:0][2:0][19:0] low_5;
  logic [1:0][2:0][15:0] high_5;
  logic [1:0][2:0][9:0]  color_6;
  logic [1:0][5:0]       weight_4;
  logic [1:0][1:0]       tag_4;
  logic [1:0][1:0]       tag_5;
  logic [1:0][1:0]       tag_6;
  logic                  cov_4;
  logic                  cov_5;
  logic                  cov_6;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic [HTAPS-1:0][9:0] v;
      logic [19:0]           sum;

      for (genvar t = 0; t < HTAPS; t++) begin : g_tap
        assign v[t] = taps_3[j][t][10*c +: 10];
      end

      always_ff @(posedge clk) begin
        if (HTAPS == 4) begin
          base_4[j][c] <= 12'(v[0]) + 12'({v[1], 1'b0}) + 12'(v[HTAPS/2]);
          diff_4[j][c] <= 13'(v[HTAPS/2]) + 13'(v[HTAPS-1]) - 13'(v[0]) - 13'(v[1]);
        end else begin
          base_4[j][c] <= 12'(v[0]);
          diff_4[j][c] <= 13'(v[1]) - 13'(v[0]);
        end
        low_5[j][c]   <= {2'b00, base_4[j][c], 6'd0} + 20'(ROUND) +
                         20'($signed(diff_4[j][c]) * $signed({1'b0, weight_4[j][2:0]}));
        high_5[j][c]  <= 16'($signed(diff_4[j][c]) * $signed({1'b0, weight_4[j][5:3]}));
        color_6[j][c] <= 10'(sum >> SHIFT);
      end

      assign sum = low_5[j][c] + {high_5[j][c][15], high_5[j][c], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    weight_4 <= weight_3;
    tag_4    <= tag_3;
    tag_5    <= tag_4;
    tag_6    <= tag_5;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cov_3 <= 1'b0;
      cov_4 <= 1'b0;
      cov_5 <= 1'b0;
      cov_6 <= 1'b0;
    end else begin
      cov_3 <= cov_2;
      cov_4 <= cov_3;
      cov_5 <= cov_4;
      cov_6 <= cov_5;
    end
  end

  // PIXEL BUNDLE, STAGE 7
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_cov   <= '0;
      pix_alpha <= '0;
      pix_color <= '0;
      pix_tag   <= '0;
    end else begin
      pix_cov   <= {2{cov_6}};
      pix_alpha <= cov_6 ? {7'd64, 7'd64} : 14'd0;
      pix_color <= cov_6 ? {color_6[1][2], color_6[1][1], color_6[1][0],
                            color_6[0][2], color_6[0][1], color_6[0][0]} : 60'd0;
      pix_tag   <= cov_6 ? {tag_6[1], tag_6[0]} : 4'd0;
    end
  end

endmodule
