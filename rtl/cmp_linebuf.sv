// Line buffer of a video plane, holding two source lines in four single-port macros.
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
  input  logic [9:0]        rd_count,        // next word to read, words already read in this line
  input  logic [12:0]       rd_upper,
  input  logic [12:0]       rd_lower,
  input  logic [12:0]       rd_upper_next,   // rd_upper + 2
  input  logic [12:0]       rd_lower_next,   // rd_lower + 2
  output logic [9:0]        rd_limit,        // words of both lines that the reader may take
  output logic [3:0][127:0] rd_data,

  // WRITER PERMISSION
  input  logic [12:0]       free_line,       // lines up to this one are no longer in the way
  input  logic [12:0]       behind_line,     // free_line + 1
  input  logic              behind_ok        // behind_line may follow the reader
);

  // BEAT PACKER
  logic         low_valid;
  logic [63:0]  low_data;
  logic         pend_valid;
  logic [127:0] pend_data;
  logic [8:0]   pend_word;
  logic         pend_last;
  logic [8:0]   in_word;
  logic [12:0]  wr_line;
  logic         take;
  logic         grant;

  // An odd beat goes straight into the pending word, so it waits for that to be free.
  assign beat_pop = !restart && !(low_valid && pend_valid);
  assign take     = beat_valid && beat_pop;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      low_valid  <= 1'b0;
      pend_valid <= 1'b0;
      pend_word  <= '0;
      pend_last  <= 1'b0;
      in_word    <= '0;
    end else begin
      if (grant)
        pend_valid <= 1'b0;
      if (take && !low_valid) begin
        low_valid <= 1'b1;
      end else if (take) begin
        low_valid  <= 1'b0;
        pend_valid <= 1'b1;
        pend_word  <= in_word;
        pend_last  <= beat_last;
        in_word    <= beat_last ? 9'd0 : in_word + 9'd1;
      end
    end
  end

  // The data registers load whenever their stage is free, and the valid bits decide what counts.
  always_ff @(posedge clk) begin
    if (!low_valid)
      low_data <= beat_data;
    if (low_valid && !pend_valid)
      pend_data <= {beat_data, low_data};
  end

  // Source lines are a whole number of words, so a line ends on the high beat.
  always_ff @(posedge clk)
    if (!rst && take && beat_last)
      assert (low_valid);

  // SLOT STATE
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
      slot_words[wr_line[0]] <= {1'b0, pend_word} + 10'd1;
      if (pend_last)
        wr_line <= wr_line + 13'd1;
    end
  end

  // WRITE PERMISSION
  logic wr_free;
  logic rd_same_parity;

  assign wr_free        = (wr_line <= free_line) ||
                          (wr_line == behind_line && behind_ok && {1'b0, pend_word} < rd_count);
  assign rd_same_parity = rd_en && (rd_count[0] == pend_word[0]);
  assign grant          = pend_valid && wr_free && !rd_same_parity;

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
  // Macro k holds word parity k[1] of slot k[0].
  logic [3:0]      ram_ce;
  logic [3:0]      ram_we;
  logic [3:0][7:0] ram_addr;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ram_we[k]   = grant && ({pend_word[0], wr_line[0]} == 2'(k));
      ram_ce[k]   = ram_we[k] || (rd_en && rd_count[0] == k[1]);
      ram_addr[k] = (rd_en && rd_count[0] == k[1]) ? rd_count[8:1] : pend_word[8:1];
    end
  end

  cmp_linebuf_ram u_ram0 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wdata(pend_data), .rdata(rd_data[0]));
  cmp_linebuf_ram u_ram1 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wdata(pend_data), .rdata(rd_data[1]));
  cmp_linebuf_ram u_ram2 (.clk(clk), .ce(ram_ce[2]), .we(ram_we[2]), .addr(ram_addr[2]), .wdata(pend_data), .rdata(rd_data[2]));
  cmp_linebuf_ram u_ram3 (.clk(clk), .ce(ram_ce[3]), .we(ram_we[3]), .addr(ram_addr[3]), .wdata(pend_data), .rdata(rd_data[3]));

endmodule
