// Line buffer of a video plane in the wide derivative, holding two source lines in two single-port
// macros of 256 words by 256 bits, one macro a line slot. A macro word holds 8 pixels: the 128-bit
// words 2w (low half) and 2w + 1 (high half) that the scalers read. The ports are those of the line
// buffer on four 256 x 128 macros, so the scalers see the same reads with the same latency.
module cmp_linebuf (
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,

  // FETCH BEATS
  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  input  logic              beat_last,
  output logic              beat_pop,

  // READER
  input  logic              rd_en,
  input  logic [9:0]        rd_count,        // next 128-bit word to read, words already read in this line
  input  logic [12:0]       rd_upper,
  input  logic [12:0]       rd_lower,
  input  logic [12:0]       rd_upper_next,   // rd_upper + 2
  input  logic [12:0]       rd_lower_next,   // rd_lower + 2
  output logic [9:0]        rd_limit,        // 128-bit words of both lines that the reader may take
  output logic [3:0][127:0] rd_data,         // {parity, slot}: word rd_count of slot 0 and slot 1

  // WRITER PERMISSION
  input  logic [12:0]       free_line,       // lines up to this one are no longer in the way
  input  logic [12:0]       behind_line,     // free_line + 1
  input  logic              behind_ok        // behind_line may follow the reader
);

  // BEAT PACKER
  // Four 64-bit beats make a macro word. The first three wait in the collector; the beat that ends a
  // word goes straight into the pending word with them, so at an odd fill a beat waits for the pending
  // word to be free. A line that ends after two beats of a word leaves a half word: its low half is
  // written, and its high half holds copies that the reader never asks for.
  logic [1:0]        fill;
  logic [2:0][63:0]  col_data;
  logic              pend_valid;
  logic [255:0]      pend_data;
  logic [7:0]        pend_word;
  logic              pend_half;
  logic              pend_last;
  logic [7:0]        in_word;
  logic [12:0]       wr_line;
  logic              take;
  logic              complete;
  logic              grant;

  assign beat_pop = !restart && !(fill[0] && pend_valid);
  assign take     = beat_valid && beat_pop;
  assign complete = take && (fill == 2'd3 || (fill == 2'd1 && beat_last));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill       <= '0;
      pend_valid <= 1'b0;
      pend_word  <= '0;
      pend_half  <= 1'b0;
      pend_last  <= 1'b0;
      in_word    <= '0;
    end else begin
      if (grant)
        pend_valid <= 1'b0;
      if (complete) begin
        fill       <= '0;
        pend_valid <= 1'b1;
        pend_word  <= in_word;
        pend_half  <= !fill[1];
        pend_last  <= beat_last;
        in_word    <= beat_last ? 8'd0 : in_word + 8'd1;
      end else if (take) begin
        fill <= fill + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && fill == 2'd0)
      col_data[0] <= beat_data;
    if (take && fill == 2'd1)
      col_data[1] <= beat_data;
    if (take && fill == 2'd2)
      col_data[2] <= beat_data;
    if (complete)
      pend_data <= {beat_data, col_data[2], fill[1] ? col_data[1] : beat_data, col_data[0]};
  end

  // Source lines are a whole number of 128-bit words, so a line ends on the second or fourth beat.
  always_ff @(posedge clk)
    if (!rst && take && beat_last)
      assert (fill[0]);

  // SLOT STATE
  // Word counts are in 128-bit words, as the reader counts.
  logic [1:0]       slot_valid;
  logic [1:0][12:0] slot_line;
  logic [1:0][9:0]  slot_words;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      wr_line    <= '0;
      slot_valid <= '0;
      slot_line  <= '0;
      slot_words <= '0;
    end else if (grant) begin
      slot_valid[wr_line[0]] <= 1'b1;
      slot_line[wr_line[0]]  <= wr_line;
      slot_words[wr_line[0]] <= {1'b0, pend_word, 1'b0} + (pend_half ? 10'd1 : 10'd2);
      if (pend_last)
        wr_line <= wr_line + 13'd1;
    end
  end

  // ACCESS ARBITRATION
  // The reader takes both macros at an even word, one access for the two 128-bit words of a macro word,
  // and has priority; a pending write waits for a cycle without that access. Behind the reader, a macro
  // word may be overwritten once both its halves are read: 2w + 1 < rd_count, so w < rd_count / 2.
  logic wr_free;
  logic rd_access;

  assign rd_access = rd_en && !rd_count[0];
  assign wr_free   = (wr_line <= free_line) ||
                     (wr_line == behind_line && behind_ok && {1'b0, pend_word} < rd_count[9:1]);
  assign grant     = pend_valid && wr_free && !rd_access;

  // READ CHECK
  // A line is readable up to the words written so far. Once the writer has begun the line two
  // further on in the same slot, the older line is only overwritten behind the reader, so every
  // word from the reader's position on is still there.
  function automatic logic [9:0] line_limit(input logic [12:0] line, input logic [12:0] line_next,
                                            input logic [1:0] valid, input logic [1:0][12:0] lines,
                                            input logic [1:0][9:0] words);
    logic slot;
    slot = line[0];
    if (!valid[slot])
      return 10'd0;
    else if (lines[slot] == line)
      return words[slot];
    else if (lines[slot] == line_next)
      return 10'd512;
    else
      return 10'd0;
  endfunction

  logic [9:0] upper_limit;
  logic [9:0] lower_limit;

  assign upper_limit = line_limit(rd_upper, rd_upper_next, slot_valid, slot_line, slot_words);
  assign lower_limit = line_limit(rd_lower, rd_lower_next, slot_valid, slot_line, slot_words);

  always_ff @(posedge clk) begin
    if (rst || restart)
      rd_limit <= '0;
    else
      rd_limit <= (upper_limit < lower_limit) ? upper_limit : lower_limit;
  end

  // MACROS
  // Macro s holds line slot s. Its read data is valid in the cycle after a read access only, so the
  // high halves (the odd words) are held beside the macros until the reader takes them.
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][7:0]   ram_addr;
  logic [1:0][255:0] ram_rdata;
  logic              access_done;
  logic [1:0][127:0] odd_word;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_we[s]   = grant && (wr_line[0] == 1'(s));
      ram_ce[s]   = ram_we[s] || rd_access;
      ram_addr[s] = rd_access ? rd_count[8:1] : pend_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      access_done <= 1'b0;
    else
      access_done <= rd_access;
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      odd_word[0] <= ram_rdata[0][255:128];
      odd_word[1] <= ram_rdata[1][255:128];
    end
  end

  assign rd_data[0] = ram_rdata[0][127:0];
  assign rd_data[1] = ram_rdata[1][127:0];
  assign rd_data[2] = odd_word[0];
  assign rd_data[3] = odd_word[1];

  cmp_linebuf_ram u_ram0 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wdata(pend_data), .rdata(ram_rdata[0]));
  cmp_linebuf_ram u_ram1 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wdata(pend_data), .rdata(ram_rdata[1]));

endmodule
