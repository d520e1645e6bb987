// Display port registers and the capture path with its masking, packing and buffer.
module cmp_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_cap_en,
  input  logic [1:0]   cfg_cap_perm,

  // STAGE 11
  input  logic [63:0]  out_pixels,
  input  logic         out_active,
  input  logic         out_sof,
  input  logic         out_eol,
  input  logic         frame_start,

  // DISPLAY, STAGE 12
  output logic         disp_valid,
  output logic         disp_sof,
  output logic         disp_eol,
  output logic [63:0]  disp_data,

  // CAPTURE
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [127:0] cap_data,
  output logic         cap_sof,
  output logic         cap_eol,
  output logic         cap_overflow      // pulse
);

  localparam int QUEUE_DEPTH = 7;        // with the output register, 8 beats are held

  // DISPLAY
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      disp_sof   <= 1'b0;
      disp_eol   <= 1'b0;
    end else begin
      disp_valid <= out_active;
      disp_sof   <= out_sof;
      disp_eol   <= out_eol;
    end
    disp_data <= out_pixels;
  end

  // CAPTURE MASK
  logic [63:0] masked;

  always_comb begin
    for (int j = 0; j < 2; j++)
      masked[32*j +: 32] = (out_pixels[32*j + 30 +: 2] > cfg_cap_perm) ? 32'h0 : out_pixels[32*j +: 32];
  end

  // PACKING
  // H_ACTIVE is a multiple of 4, so every line has an even number of pairs and eol
  // always falls on the upper pair of a beat.
  logic        upper_half;
  logic [63:0] lower_data;
  logic        lower_sof;
  logic        beat_due;
  logic [129:0] incoming;              // {sof, eol, data}

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      upper_half <= 1'b0;
    else if (out_active)
      upper_half <= !upper_half && !out_eol;
  end

  always_ff @(posedge clk) begin
    if (out_active && !upper_half)
      lower_data <= masked;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lower_sof <= 1'b0;
    else if (out_active && !upper_half)
      lower_sof <= out_sof;
  end

  assign beat_due = out_active && upper_half && cfg_cap_en;
  assign incoming = {lower_sof, out_eol, masked, lower_data};

  // BUFFER CONTROL
  logic [2:0]  queue_count;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [129:0] queue [QUEUE_DEPTH];
  logic        dropping;
  logic        accept;
  logic        load;
  logic        full;
  logic        skip_beat;
  logic        store;
  logic        overflow;
  logic        bypass;
  logic        queue_pop;
  logic        queue_push;

  assign accept = cap_valid && cap_ready;
  assign load   = !cap_valid || cap_ready;

  // A beat accepted in this cycle frees its place for the beat that is due.
  assign full      = (queue_count == 3'(QUEUE_DEPTH)) && !accept;
  assign skip_beat = dropping && !lower_sof;
  assign store     = beat_due && !skip_beat && !full;
  assign overflow  = beat_due && !skip_beat && full;

  assign queue_pop  = load && (queue_count != 3'd0);
  assign bypass     = load && (queue_count == 3'd0) && store;
  assign queue_push = store && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping     <= 1'b0;
      cap_overflow <= 1'b0;
    end else begin
      cap_overflow <= overflow;
      if (overflow)
        dropping <= 1'b1;
      else if (beat_due && lower_sof)
        dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop)
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      if (queue_push)
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_tail] <= incoming;
  end

  // OUTPUT REGISTER
  // cap_ready reaches these registers only through the load gate.
  always_ff @(posedge clk) begin
    if (rst)
      cap_valid <= 1'b0;
    else if (load)
      cap_valid <= (queue_count != 3'd0) || store;
  end

  logic [129:0] queue_out;

  always_comb begin
    queue_out = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++)
      if (queue_head == 3'(i))
        queue_out = queue[i];
  end

  // Markers are reset so that no framing output is unknown after reset; data is not.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_sof <= 1'b0;
      cap_eol <= 1'b0;
    end
    else if (load) begin
      if (queue_count != 3'd0)
        {cap_sof, cap_eol} <= queue_out[129:128];
      else
        {cap_sof, cap_eol} <= incoming[129:128];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (queue_count != 3'd0)
        cap_data <= queue_out[127:0];
      else
        cap_data <= incoming[127:0];
    end
  end

endmodule
