`timescale 1ns/1ps

module linebuf_wide_tb;

  localparam int MAX_WORDS = 512;       // 128-bit words in a source line of 2048 pixels
  localparam int MAX_LINES = 9;         // source lines of a frame
  localparam int STALL_LIMIT = 4000;    // cycles with neither a read nor a beat taken
  localparam int MAX_REPORTS = 10;
  localparam int GAP_PCT [4] = '{0, 10, 50, 85};     // cycles without a beat
  localparam int ROOM_PCT [4] = '{100, 90, 50, 25};  // cycles in which the reader may read

  // DESIGN PORTS
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              restart = 1'b0;
  logic              beat_valid = 1'b0;
  logic [63:0]       beat_data = 'x;
  logic              beat_last = 1'bx;
  logic              beat_pop;
  logic              rd_en;
  logic [9:0]        rd_count = '0;
  logic [12:0]       rd_upper = '0;
  logic [12:0]       rd_lower = '0;
  logic [12:0]       rd_upper_next = 13'd2;
  logic [12:0]       rd_lower_next = 13'd2;
  logic [9:0]        rd_limit;
  logic [3:0][127:0] rd_data;
  logic [12:0]       free_line = 13'd1;
  logic [12:0]       behind_line = 13'd2;
  logic              behind_ok;

  cmp_linebuf dut (.*);

  always #0.5 clk = ~clk;

  // RANDOM SOURCE
  logic [63:0] rng_state;

  function automatic int unsigned random_below(int unsigned n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return n == 0 ? 0 : 32'((rng_state >> 11) % 64'(n));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // FRAME SETTINGS
  int          frame_id;
  int          width;            // 128-bit words a line
  int          src_h;            // source lines, all of them fetched
  logic [16:0] step_y;
  int          rows;
  int          gap_pct;
  int          room_pct;
  int          early_pct;
  int          cut_kind;         // 0 none, 1 restart, 2 reset
  int          cut_after;
  int          frame_cycles;
  logic [63:0] beats [MAX_LINES][2*MAX_WORDS];

  // Every beat carries its frame, line and beat number above 42 random bits, so that a lost or
  // repeated beat can be named in the report.
  function automatic logic [63:0] make_beat(int line, int beat);
    logic [41:0] noise;
    noise = {10'(random_below(1 << 10)), 16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
    return {8'(frame_id), 4'(line), 10'(beat), noise};
  endfunction

  function automatic logic [127:0] expected_word(int line, int word);
    return {beats[line][2*word+1], beats[line][2*word]};
  endfunction

  function automatic string beat_name(logic [63:0] beat);
    if ($isunknown(beat[63:42]))
      return "unknown";
    return $sformatf("frame %0d line %0d beat %0d", beat[63:56], beat[55:52], beat[51:42]);
  endfunction

  // A word of the right line with other beat numbers points at the packer.
  function automatic string beat_fault(logic [63:0] seen, logic [63:0] wanted);
    if ($isunknown(seen[63:42]) || seen[63:52] != wanted[63:52])
      return "";
    else if (seen[51:42] > wanted[51:42])
      return ", a beat lost";
    else if (seen[51:42] < wanted[51:42])
      return ", a beat repeated";
    return "";
  endfunction

  task automatic new_frame();
    int pick;
    frame_id++;
    pick = random_below(100);
    if (pick < 10)
      width = 1 + random_below(4);
    else if (pick < 20)
      width = MAX_WORDS - random_below(8);
    else if (pick < 65)
      width = 5 + random_below(60);
    else
      width = 1 + random_below(MAX_WORDS);
    src_h = 1 + random_below(MAX_LINES);
    pick = random_below(4);
    step_y = pick < 2 ? 17'h10000 : pick == 2 ? 17'h08000 : 17'(16'h3000 + random_below(16'hd000));
    rows = ((src_h - 1) * 65536 + int'(step_y) - 1) / int'(step_y) + 1;
    rows = chance(20) ? 1 + random_below(rows) : rows + random_below(2);
    gap_pct = GAP_PCT[random_below(4)];
    room_pct = ROOM_PCT[random_below(4)];
    early_pct = chance(20) ? 20 : 0;
    pick = random_below(100);
    cut_kind = pick < 25 ? 1 : pick < 50 ? 2 : 0;
    cut_after = random_below(rows * width * 2 + 10);
    frame_cycles = 0;
    for (int line = 0; line < src_h; line++)
      for (int beat = 0; beat < 2 * width; beat++)
        beats[line][beat] = make_beat(line, beat);
  endtask

  // READER
  // It follows the vertical scaler. The frame settings reach it through registers, because a new
  // frame is drawn inside a clock edge and must not change rd_en before the design has sampled it.
  logic        row_end = 1'b0;
  logic [16:0] step = 17'h10000;
  logic [9:0]  words = 10'd1;
  logic [12:0] last_line = '0;
  logic        room = 1'b1;
  logic [15:0] y_frac = '0;
  logic [12:0] y_int = '0;
  logic [3:0]  settle = 4'b1111;
  logic        last_use = 1'b0;
  logic        ready;
  logic        kill;
  logic [16:0] y_sum;

  assign ready     = settle == 4'd0;
  assign kill      = restart || row_end;
  assign y_sum     = {1'b0, y_frac} + step;
  assign behind_ok = ready && last_use;
  assign rd_en     = ready && !kill && room && (rd_count < rd_limit) && (rd_count < words);

  // RUN STATE
  int src_line, src_beat;
  int row, row_stop, row_wait, blank_wait;
  int idle_cycles;
  int frames_done;
  int errors;
  bit stalled;

  bit          check_valid;
  logic [9:0]  check_count;
  logic [12:0] check_upper, check_lower;
  logic [127:0] check_upper_word, check_lower_word;
  bit          odd_due;            // the even word of a pair was read, its odd word not yet
  bit          odd_late;

  // CASE COUNTS
  int reads_checked, beats_taken;
  int collisions, half_words, behind_writes, late_odd_reads, reader_waits, beat_waits;
  int early_rows, restarts_mid_line, resets_mid_line;
  int rst_cycles;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", message);
  endtask

  task automatic compare_word(string which, logic [12:0] line, logic [9:0] count, logic [127:0] expected,
                              logic [127:0] seen);
    if (seen !== expected)
      fail($sformatf("read mismatch, %s line %0d word %0d (parity %0d, slot %0d) at %0t: %s, %s seen, %s, %s wanted%s",
                     which, line, count, count[0], line[0], $realtime, beat_name(seen[63:0]), beat_name(seen[127:64]),
                     beat_name(expected[63:0]), beat_name(expected[127:64]),
                     beat_fault(seen[63:0], expected[63:0]) != "" ? beat_fault(seen[63:0], expected[63:0]) :
                     beat_fault(seen[127:64], expected[127:64])));
  endtask

  // Drives the next beat, or none, from the source position.
  task automatic drive_beat(bit allowed);
    if (allowed && src_line < src_h && !chance(gap_pct)) begin
      beat_valid <= 1'b1;
      beat_data  <= beats[src_line][src_beat];
      beat_last  <= src_beat == 2 * width - 1;
    end else begin
      beat_valid <= 1'b0;
      beat_data  <= 'x;
      beat_last  <= 1'bx;
    end
  endtask

  task automatic reader_reset();
    y_frac        <= '0;
    y_int         <= '0;
    settle        <= 4'b1111;
    rd_count      <= '0;
    rd_upper      <= '0;
    rd_lower      <= '0;
    rd_upper_next <= 13'd2;
    rd_lower_next <= 13'd2;
    free_line     <= 13'd1;
    behind_line   <= 13'd2;
    last_use      <= 1'b0;
    row      = 0;
    row_stop = width;
    row_wait = random_below(8);
    odd_due  = 0;
  endtask

  // One clock edge. Everything on the right is the value before the edge; the design's inputs
  // change with nonblocking assignments, as registers would.
  task automatic edge_step();
    bit taken, read, writer_mid_line, reader_mid_row;
    bit cut, frame_end;

    taken = beat_valid && beat_pop;
    read  = rd_en;

    // READ DATA
    if (check_valid) begin
      compare_word("upper", check_upper, check_count, check_upper_word, rd_data[{check_count[0], check_upper[0]}]);
      if (check_lower != check_upper)
        compare_word("lower", check_lower, check_count, check_lower_word, rd_data[{check_count[0], check_lower[0]}]);
      reads_checked++;
    end
    check_valid = read && !rst;
    if (read) begin
      check_count      = rd_count;
      check_upper      = rd_upper;
      check_lower      = rd_lower;
      check_upper_word = expected_word(rd_upper, rd_count);
      check_lower_word = expected_word(rd_lower, rd_count);
    end

    // CASE COUNTS
    if (!rst) begin
      if (dut.pend_valid && dut.wr_free && rd_en && !rd_count[0])
        collisions++;
      if (dut.grant && !(dut.wr_line <= free_line))
        behind_writes++;
      if (read && words[0] && rd_count == words - 10'd1)
        half_words++;
      if (read && rd_count[0] && odd_late)
        late_odd_reads++;
      if (ready && room && !kill && rd_count < words && rd_count >= rd_limit)
        reader_waits++;
      if (beat_valid && !beat_pop && !restart)
        beat_waits++;
    end
    if (read && !rd_count[0]) begin
      odd_due  = 1;
      odd_late = 0;
    end else if (read) begin
      odd_due = 0;
    end else if (odd_due) begin
      odd_late = 1;
    end

    // BEAT SOURCE
    if (taken && !rst) begin
      beats_taken++;
      src_beat++;
      if (src_beat == 2 * width) begin
        src_line++;
        src_beat = 0;
      end
    end
    if (taken && rst)
      fail($sformatf("a beat was taken in reset at %0t", $realtime));
    if (taken && restart)
      fail($sformatf("a beat was taken in a restart at %0t", $realtime));

    // PROGRESS
    idle_cycles = (taken || read || rst || restart || row_end) ? 0 : idle_cycles + 1;
    if (idle_cycles == STALL_LIMIT) begin
      fail($sformatf("no read and no beat taken for %0d cycles: frame %0d, %0d words, row %0d of %0d, rd_count %0d, rd_limit %0d, source line %0d beat %0d",
                     STALL_LIMIT, frame_id, width, row, rows, rd_count, rd_limit, src_line, src_beat));
      stalled = 1;
    end

    // READER REGISTERS
    if (rst || restart) begin
      reader_reset();
    end else begin
      if (row_end) begin
        y_frac <= y_sum[15:0];
        y_int  <= y_int + {12'd0, y_sum[16]};
        settle <= 4'b1111;
      end else begin
        settle <= settle >> 1;
      end
      rd_upper      <= y_int < last_line ? y_int : last_line;
      rd_lower      <= y_int < last_line ? y_int + 13'd1 : last_line;
      free_line     <= y_int + 13'd1;
      last_use      <= y_sum[16];
      rd_upper_next <= rd_upper + 13'd2;
      rd_lower_next <= rd_lower + 13'd2;
      behind_line   <= free_line + 13'd1;
      rd_count      <= row_end ? 10'd0 : read ? rd_count + 10'd1 : rd_count;
    end
    room      <= chance(room_pct);
    step      <= step_y;
    words     <= 10'(width);
    last_line <= 13'(src_h - 1);

    // ROWS
    // A row normally ends once every word is read. Some end early, as a line does in an underflow.
    row_end <= 1'b0;
    if (!rst && !restart && !row_end && row < rows && ready && rd_count + 10'(read) >= 10'(row_stop)) begin
      if (row_wait > 0) begin
        row_wait--;
      end else begin
        row_end <= 1'b1;
        row++;
        row_stop = (width > 1 && chance(early_pct)) ? random_below(width) : width;
        if (row_stop < width)
          early_rows++;
        row_wait = random_below(8);
        blank_wait = random_below(60);
      end
    end

    // FRAME END, RESTART AND RESET
    writer_mid_line = src_beat != 0;
    reader_mid_row  = rd_count != 0 && rd_count < words;
    frame_cycles++;
    cut = !rst && !restart && cut_kind != 0 && frame_cycles >= cut_after && writer_mid_line && reader_mid_row;
    frame_end = 0;
    if (!rst && !restart && !row_end && row == rows) begin
      frame_end = blank_wait == 0;
      blank_wait--;
    end

    if (frame_end || cut && cut_kind == 1) begin
      if (cut)
        restarts_mid_line++;
      else
        frames_done++;
      restart <= 1'b1;
      new_frame();
      src_line = 0;
      src_beat = 0;
      drive_beat(1);
    end else if (cut && cut_kind == 2) begin
      resets_mid_line++;
      rst     <= 1'b1;
      restart <= 1'b0;
      drive_beat(0);
      rst_cycles = 1 + random_below(6);
    end else if (rst && rst_cycles > 1) begin
      rst_cycles--;
      drive_beat(0);
    end else if (rst) begin
      // A new frame follows a reset without a restart.
      rst     <= 1'b0;
      new_frame();
      src_line = 0;
      src_beat = 0;
      row_stop = width;
      drive_beat(1);
    end else begin
      restart <= 1'b0;
      drive_beat(1);
    end
  endtask

  task automatic report_case(string name, int count);
    $display("%-20s %0d", name, count);
    if (count == 0)
      fail($sformatf("%s never happened", name));
  endtask

  // RUN
  int unsigned seed;
  int          frames_wanted;
  logic        running = 1'b0;
  int          cycles;

  always @(posedge clk)
    if (running) begin
      edge_step();
      cycles++;
      if (frames_done + restarts_mid_line + resets_mid_line >= frames_wanted || stalled || errors >= MAX_REPORTS)
        running <= 1'b0;
    end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frames_wanted))
      frames_wanted = 80;
    rng_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    void'(random_below(2));
    $display("linebuf_wide_tb seed %0d, %0d frames", seed, frames_wanted);

    new_frame();
    src_line   = 0;
    src_beat   = 0;
    rst_cycles = 4;
    reader_reset();
    running = 1'b1;
    wait (!running);

    $display("case                 count");
    $display("cycles               %0d", cycles);
    $display("reads checked        %0d", reads_checked);
    $display("beats taken          %0d", beats_taken);
    report_case("frames completed", frames_done);
    report_case("collisions", collisions);
    report_case("half words read", half_words);
    report_case("behind writes", behind_writes);
    report_case("late odd reads", late_odd_reads);
    report_case("reader waits", reader_waits);
    report_case("beat waits", beat_waits);
    report_case("early row ends", early_rows);
    report_case("mid-line restarts", restarts_mid_line);
    report_case("mid-line resets", resets_mid_line);

    if (errors != 0) begin
      $display("linebuf_wide_tb FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1, "linebuf_wide_tb failed");
    end
    $display("linebuf_wide_tb PASS seed %0d", seed);
    $finish;
  end

endmodule
