`timescale 1ns/1ps

module fetch_restart_tb;

  localparam int CREDITS = 128;
  localparam int ROUND_TRIP = 250;
  localparam int MAX_WAIT = 8;           // cycles a request may wait for req_ready
  localparam int MAX_REPORTS = 10;
  localparam int STALL_LIMIT = 20000;    // cycles of a frame that waits for its last beat
  localparam int LATENCIES [4] = '{1, 30, 100, 230};
  localparam int READY_PCT [3] = '{100, 80, 40};
  localparam int POP_PCT [3] = '{100, 70, 30};

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        frame_start = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [39:0] cfg_base = '0;
  logic [23:0] cfg_stride = '0;
  logic [11:0] cfg_beats = 12'd1;
  logic [12:0] cfg_lines = '0;
  logic        req_valid;
  logic        req_ready = 1'b1;
  logic [39:0] req_addr;
  logic        rsp_valid = 1'b0;
  logic        rsp_ready;
  logic [63:0] rsp_data = 'x;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_pop = 1'b0;
  logic        skip_line = 1'b0;

  cmp_fetch dut (.*);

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

  // CHECKS
  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", message);
  endtask

  // FRAMES
  // Every response carries the number of the frame whose request it answers above the address, so
  // that a beat of an old frame can be told from one of the current frame.
  int          serial;
  int          frame_cycle;
  int          frame_length;     // cycles before the next frame start, 0 to wait for the last beat
  int          latency;
  int          ready_pct;
  int          pop_pct;
  int          lines;
  int          beats;
  bit          enabled;

  int          request_line, request_beat;
  int          consumer_line, consumer_beat;

  function automatic logic [39:0] beat_address(int line, int beat);
    return cfg_base + 40'(line) * 40'(cfg_stride) + 40'(8 * beat);
  endfunction

  function automatic logic [63:0] response_word(int frame, logic [39:0] addr);
    return {24'(frame), addr};
  endfunction

  function automatic string word_name(logic [63:0] word);
    if ($isunknown(word))
      return "unknown";
    return $sformatf("frame %0d address %h", word[63:40], word[39:0]);
  endfunction

  function automatic bit frame_fetched();
    return !enabled || lines == 0 || consumer_line >= lines;
  endfunction

  task automatic new_frame();
    serial++;
    frame_cycle  = 0;
    enabled      = random_below(10) != 0;
    lines        = random_below(12) == 0 ? 0 : 1 + random_below(8);
    beats        = random_below(4) == 0 ? 1 + random_below(400) : 1 + random_below(48);
    latency      = LATENCIES[random_below(4)];
    ready_pct    = READY_PCT[random_below(3)];
    pop_pct      = POP_PCT[random_below(3)];
    frame_length = random_below(3) == 0 ? 0 : 20 + random_below(1200);
    cfg_enable   = enabled;
    cfg_lines    = 13'(lines);
    cfg_beats    = 12'(beats);
    cfg_base     = {8'(random_below(256)), 29'(random_below(1 << 29)), 3'b000};
    cfg_stride   = {21'(random_below(1 << 21)), 3'b000};
    request_line  = 0;
    request_beat  = 0;
    consumer_line = 0;
    consumer_beat = 0;
  endtask

  // FABRIC MODEL
  // Responses return in order, each at least one cycle after its accept and within the round trip.
  typedef struct {
    int          frame;
    logic [39:0] addr;
    longint      due;
  } request_t;

  request_t    in_flight [$];
  longint      cycle;
  longint      last_due;
  bit          presented;        // req_valid seen in an earlier cycle, not yet accepted
  int          presented_frame;
  logic [39:0] presented_addr;
  longint      presented_since;
  int          delivered;        // responses of the current frame given to the channel and not yet popped

  // CASE COUNTS
  int          frame_starts, busy_starts, stale_responses, beats_checked, requests_checked, owed_most;

  // Beat b of line l is the next request of its frame; a request presented before a frame start
  // belongs to the frame before.
  task automatic check_request(int frame, logic [39:0] addr);
    logic [39:0] wanted;
    if (frame != serial)
      return;
    wanted = beat_address(request_line, request_beat);
    requests_checked++;
    if (!enabled || request_line >= lines)
      fail($sformatf("request %h at cycle %0d, after the last request of frame %0d", addr, cycle, serial));
    else if (addr !== wanted)
      fail($sformatf("request %h at cycle %0d, line %0d beat %0d of frame %0d is at %h", addr, cycle, request_line,
                     request_beat, serial, wanted));
    if (++request_beat == beats) begin
      request_beat = 0;
      request_line++;
    end
  endtask

  task automatic check_beat();
    logic [63:0] wanted;
    wanted = response_word(serial, beat_address(consumer_line, consumer_beat));
    beats_checked++;
    if (frame_fetched())
      fail($sformatf("beat %s popped at cycle %0d after the last beat of frame %0d", word_name(beat_data), cycle,
                     serial));
    else if (beat_data !== wanted || beat_last !== (consumer_beat == beats - 1))
      fail($sformatf("beat %s (last %b) popped at cycle %0d, line %0d beat %0d of frame %0d (%s) wanted",
                     word_name(beat_data), beat_last, cycle, consumer_line, consumer_beat, serial, word_name(wanted)));
    delivered--;
    if (++consumer_beat == beats) begin
      consumer_beat = 0;
      consumer_line++;
    end
  endtask

  // CYCLE
  // Outputs are read and inputs are driven at the falling edge, so every transfer of the next rising
  // edge is known here.
  bit running = 1'b0;
  int frames_wanted;

  always @(negedge clk)
    if (running) begin
      bit start;
      bit accept;
      bit respond;
      bit pop;
      longint due;
      int owed;

      if (rsp_ready !== 1'b1)
        fail($sformatf("rsp_ready is %b at cycle %0d, out of reset", rsp_ready, cycle));
      if (req_valid === 1'b1 && !presented) begin
        presented       = 1'b1;
        presented_frame = serial;
        presented_addr  = req_addr;
        presented_since = cycle;
      end else if (presented && (req_valid !== 1'b1 || req_addr !== presented_addr)) begin
        fail($sformatf("request %h withdrawn or changed at cycle %0d before it was accepted", presented_addr, cycle));
        presented = 1'b0;
      end
      if (in_flight.size() + presented + delivered > CREDITS)
        fail($sformatf("%0d beats requested and not used at cycle %0d", in_flight.size() + presented + delivered,
                       cycle));

      start = frame_cycle >= 10 && (frame_length != 0 ? frame_cycle >= frame_length :
                                    frame_fetched() && frame_cycle >= 300);
      if (frame_cycle >= STALL_LIMIT) begin
        fail($sformatf("frame %0d stalled at line %0d beat %0d of %0d lines", serial, consumer_line, consumer_beat,
                       lines));
        running = 1'b0;
      end

      // Pops of the frame start cycle are ignored by the channel.
      pop = beat_valid === 1'b1 && chance(pop_pct);
      beat_pop = pop || (start && chance(50));
      if (pop && !start)
        check_beat();

      accept = presented && (chance(ready_pct) || cycle - presented_since >= MAX_WAIT);
      req_ready = accept || chance(ready_pct);
      if (presented && req_ready) begin
        due = cycle + 1 + latency * (50 + random_below(51)) / 100;
        if (due <= last_due)
          due = last_due + 1;
        if (due > presented_since + ROUND_TRIP)
          due = presented_since + ROUND_TRIP;
        if (due <= last_due)
          fail($sformatf("the fabric model cannot keep the round trip at cycle %0d", cycle));
        last_due = due;
        check_request(presented_frame, presented_addr);
        in_flight.push_back('{frame: presented_frame, addr: presented_addr, due: due});
        presented = 1'b0;
      end

      respond = in_flight.size() != 0 && in_flight[0].due <= cycle;
      rsp_valid = respond;
      rsp_data  = respond ? response_word(in_flight[0].frame, in_flight[0].addr) : 'x;
      if (respond) begin
        if (in_flight[0].frame == serial && !start)
          delivered++;
        else
          stale_responses++;
        void'(in_flight.pop_front());
      end

      if (start) begin
        owed = in_flight.size() + presented + respond;
        frame_starts++;
        if (owed > 16)
          busy_starts++;
        if (owed > owed_most)
          owed_most = owed;
        delivered = 0;
        new_frame();
        if (frame_starts >= frames_wanted || errors >= MAX_REPORTS)
          running = 1'b0;
      end
      frame_start = start;
      cycle++;
      frame_cycle++;
    end

  task automatic report_case(string name, int count);
    $display("%-20s %0d", name, count);
    if (count == 0)
      fail($sformatf("%s never happened", name));
  endtask

  // RUN
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frames_wanted))
      frames_wanted = 400;
    rng_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    void'(random_below(2));
    $display("fetch_restart_tb seed %0d, %0d frames", seed, frames_wanted);

    new_frame();
    repeat (20) @(negedge clk);
    rst = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    running = 1'b1;
    wait (!running);
    @(negedge clk);
    frame_start = 1'b0;

    $display("case                 count");
    $display("cycles               %0d", cycle);
    report_case("frame starts", frame_starts);
    report_case("requests checked", requests_checked);
    report_case("beats checked", beats_checked);
    report_case("stale responses", stale_responses);
    report_case("starts owing 17+", busy_starts);
    $display("most owed at a start %0d", owed_most);

    if (errors != 0) begin
      $display("fetch_restart_tb FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1, "fetch_restart_tb failed");
    end
    $display("fetch_restart_tb PASS seed %0d", seed);
    $finish;
  end

endmodule
