`timescale 1ns/1ps

module hscale_filter_tb #(
  parameter int HTAPS = 2
);

  localparam int LATENCY = 6;           // window pair at stage 1 to pixel bundle at stage 7
  localparam int READ_LATENCY = 4;      // rd_issue to in_valid through the vertical scaler
  localparam int SETTLE = 4;            // cycles the reader waits after a row change
  localparam int MAX_SRC_W = 1024;
  localparam int MAX_REPORTS = 10;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         restart = 1'b0;
  logic [11:0]  cfg_src_w = 12'd4;
  logic [16:0]  cfg_step_x = 17'h1_0000;
  logic         win_in = 1'b0;
  logic         win_first = 1'b0;
  logic         win_last = 1'b0;
  logic         in_valid;
  logic [127:0] in_data;
  logic         rd_issue;
  logic         queue_room;
  logic [1:0]   pix_cov;
  logic [13:0]  pix_alpha;
  logic [59:0]  pix_color;
  logic [3:0]   pix_tag;
  logic         underflow;

  cmp_horizontal_scaler #(.HTAPS(HTAPS)) dut (.*);

  always #0.5 clk = ~clk;

  // RANDOM SOURCE
  logic [63:0] rng_state;

  function automatic int unsigned random_below(int unsigned n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return n == 0 ? 0 : 32'((rng_state >> 11) % 64'(n));
  endfunction

  // CHECKS
  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", message);
  endtask

  // SOURCE ROW
  // Each output line gets a new row of vertically filtered pixels, {tag, R, G, B} in 32 bits.
  int          src_w;
  logic [16:0] step;
  int          win_w;
  logic [31:0] row [MAX_SRC_W + 4];     // and the words past the end that an idle reader addresses

  function automatic int clamp(int k);
    return k < 0 ? 0 : k > src_w - 1 ? src_w - 1 : k;
  endfunction

  function automatic logic [31:0] sample(int u);
    longint x = longint'(u) * longint'(step);
    int     i = int'(x >> 16);
    int     p = int'((x >> 10) & 63);
    logic [31:0] result;
    result[31:30] = row[clamp(i)][31:30];
    for (int c = 0; c < 3; c++) begin
      int v0 = row[clamp(i - 1)][10 * c +: 10];
      int v1 = row[clamp(i)][10 * c +: 10];
      int v2 = row[clamp(i + 1)][10 * c +: 10];
      int v3 = row[clamp(i + 2)][10 * c +: 10];
      if (HTAPS == 4)
        result[10 * c +: 10] = 10'((v0 * (64 - p) + v1 * (128 - p) + v2 * (64 + p) + v3 * p + 128) >> 8);
      else
        result[10 * c +: 10] = 10'((v1 * (64 - p) + v2 * p + 32) >> 6);
    end
    return result;
  endfunction

  task automatic new_row();
    for (int k = 0; k < src_w; k++)
      row[k] = {2'(random_below(4)), 10'(random_below(1024)), 10'(random_below(1024)), 10'(random_below(1024))};
  endtask

  // READER
  // A copy of the vertical scaler's read side: a row restarts at word 0 after every row end and restart,
  // waits SETTLE cycles, and then reads one word a cycle while the queue has room.
  logic [127:0] pipe_data [READ_LATENCY];
  logic         pipe_valid [READ_LATENCY];
  int           rd_count;
  int           settle;
  bit           kill;

  assign in_valid = pipe_valid[READ_LATENCY-1];
  assign in_data  = pipe_data[READ_LATENCY-1];
  assign rd_issue = !rst && !kill && settle == 0 && queue_room && rd_count < src_w / 4;

  always @(posedge clk) begin
    for (int s = READ_LATENCY - 1; s > 0; s--) begin
      pipe_valid[s] <= kill || rst ? 1'b0 : pipe_valid[s-1];
      pipe_data[s]  <= pipe_data[s-1];
    end
    pipe_valid[0] <= !kill && !rst && rd_issue;
    pipe_data[0]  <= {row[4 * rd_count + 3], row[4 * rd_count + 2], row[4 * rd_count + 1], row[4 * rd_count]};
    if (rst || kill) begin
      rd_count <= 0;
      settle   <= SETTLE;
    end else begin
      if (rd_issue)
        rd_count <= rd_count + 1;
      if (settle != 0)
        settle <= settle - 1;
    end
  end

  // EXPECTED BUNDLES
  // Entry n is the bundle due at the falling edge n + 1 cycles from now.
  logic [63:0]        due [LATENCY];
  logic [LATENCY-1:0] due_cov;

  // CASE COUNTS
  int pairs_checked, phase_pairs, clamped_pairs, lines_done, frames_done;

  task automatic check_bundle();
    logic [13:0] alpha;
    logic [59:0] color;
    logic [3:0]  tag;
    alpha = due_cov[0] ? {7'd64, 7'd64} : 14'd0;
    color = due_cov[0] ? {due[0][61:32], due[0][29:0]} : 60'd0;
    tag   = due_cov[0] ? {due[0][63:62], due[0][31:30]} : 4'd0;
    if (pix_cov !== {2{due_cov[0]}} || pix_alpha !== alpha || pix_color !== color || pix_tag !== tag)
      fail($sformatf("bundle at %0t, line %0d of frame %0d (step %h, width %0d, source %0d): cov %b alpha %h color %h tag %h seen, cov %b alpha %h color %h tag %h wanted",
                     $realtime, lines_done, frames_done, step, win_w, src_w, pix_cov, pix_alpha, pix_color, pix_tag,
                     {2{due_cov[0]}}, alpha, color, tag));
    if (underflow !== 1'b0)
      fail($sformatf("underflow at %0t, line %0d of frame %0d", $realtime, lines_done, frames_done));
    if (due_cov[0])
      pairs_checked++;
  endtask

  // Inputs change at the falling edge; the pair given there is at stage 1 until the next rising edge.
  task automatic next_cycle(bit in, bit first, bit last, bit frame, logic [63:0] bundle);
    @(negedge clk);
    if (!rst)
      check_bundle();
    for (int n = 0; n < LATENCY - 1; n++) begin
      due[n]     = due[n + 1];
      due_cov[n] = due_cov[n + 1];
    end
    due[LATENCY-1]     = bundle;
    due_cov[LATENCY-1] = in;
    win_in    = in;
    win_first = first;
    win_last  = last;
    restart   = frame;
    kill      = frame || (in && last);
  endtask

  task automatic run_line();
    longint x;
    repeat (16 + random_below(64))
      next_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0);
    for (int pair = 0; pair < win_w / 2; pair++) begin
      x = longint'(2 * pair) * longint'(step);
      if (x[15:10] != 0)
        phase_pairs++;
      if (((x + longint'(step)) >> 16) + 2 > src_w - 1)
        clamped_pairs++;
      next_cycle(1'b1, pair == 0, pair == win_w / 2 - 1, 1'b0, {sample(2 * pair + 1), sample(2 * pair)});
    end
    // The reader moves to the next row only after the row end, so the new row is made after the last pair.
    next_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0);
    new_row();
    lines_done++;
  endtask

  task automatic run_frame();
    int lines;
    case (random_below(4))
      0:       step = 17'h1_0000;
      1:       step = 17'h0_8000;
      default: step = 17'(1 + random_below(17'h1_0000));
    endcase
    src_w = 4 * (1 + random_below(random_below(4) == 0 ? MAX_SRC_W / 4 : 16));
    win_w = 2 * (1 + random_below(random_below(4) == 0 ? 600 : 40));
    lines = 1 + random_below(5);
    cfg_step_x = step;
    cfg_src_w  = 12'(src_w);
    new_row();
    next_cycle(1'b0, 1'b0, 1'b0, 1'b1, '0);
    repeat (lines)
      run_line();
    frames_done++;
  endtask

  task automatic report_case(string name, int count);
    $display("%-20s %0d", name, count);
    if (count == 0)
      fail($sformatf("%s never happened", name));
  endtask

  // RUN
  int unsigned seed;
  int          frames_wanted;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frames_wanted))
      frames_wanted = 300;
    rng_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    void'(random_below(2));
    $display("hscale_filter_tb seed %0d, %0d frames, HTAPS %0d", seed, frames_wanted, HTAPS);

    due_cov = '0;
    src_w = 4;
    kill = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (frames_done < frames_wanted && errors < MAX_REPORTS)
      run_frame();
    repeat (LATENCY + 2)
      next_cycle(1'b0, 1'b0, 1'b0, 1'b0, '0);

    $display("case                 count");
    report_case("frames", frames_done);
    report_case("lines", lines_done);
    report_case("pairs checked", pairs_checked);
    report_case("pairs with a phase", phase_pairs);
    report_case("pairs at the edge", clamped_pairs);

    if (errors != 0) begin
      $display("hscale_filter_tb FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1, "hscale_filter_tb failed");
    end
    $display("hscale_filter_tb PASS seed %0d", seed);
    $finish;
  end

endmodule
