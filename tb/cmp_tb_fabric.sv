`timescale 1ns/1ps

module cmp_tb_fabric
  import cmp_tb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][39:0] req_addr,
  output logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_ready,
  output logic [3:0][63:0] rsp_data
);

  // SETTINGS
  bit     checks_on;
  int     latency [4];
  int     ready_percent [4];
  int     gap_percent [4];
  longint hold_requests_until [4];
  longint hold_responses_until [4];
  longint pinned_response [4][MAX_FRAMES];   // cycle for the response of a frame's last request, 0 for none

  // MEMORY IMAGES
  logic [63:0] image [4][int unsigned];
  logic [36:0] image_base [4];
  int          image_words [4];

  // EXPECTED REQUESTS
  bit          sequence_on [4];
  bit          skip_allowed [4];
  int          frame_count [4];
  bit          frame_enable [4][MAX_FRAMES];
  logic [39:0] frame_base [4][MAX_FRAMES];
  logic [39:0] frame_stride [4][MAX_FRAMES];
  int          frame_lines [4][MAX_FRAMES];
  int          frame_beats [4][MAX_FRAMES];
  int          current_frame [4];
  int          current_line [4];
  int          current_beat [4];
  int          skipped_lines [4];
  longint      first_request [4][MAX_FRAMES];   // cycles in which each frame's first and last requests
  longint      last_request [4][MAX_FRAMES];    // were presented

  // CHANNEL STATE
  longint      cycle;
  longint      accepted [4];
  longint      responded [4];
  int          max_outstanding [4];
  longint      due_queue [4][$];
  longint      deadline_queue [4][$];
  logic [39:0] address_queue [4][$];
  bit          waiting [4];            // presented and not yet accepted
  longint      first_presented [4];
  logic [39:0] waiting_address [4];
  longint      sole_responses [4][$];  // cycles of responses that were all the channel owed

  // RESET OBSERVATION
  longint reset_cycles;
  longint release_cycles;
  int     quiet [4];
  bit     entered_reset [4];
  bit     reported_reset [4];
  int     drain_requests [4];          // requests accepted while rst_core_n was low

  initial begin
    checks_on = 0;
    cycle = 0;
    reset_cycles = 0;
    release_cycles = 0;
    req_ready = '0;
    rsp_valid = '0;
    rsp_data = '0;
    for (int p = 0; p < 4; p++) begin
      latency[p] = 60;
      ready_percent[p] = 100;
      gap_percent[p] = 0;
      hold_requests_until[p] = 0;
      hold_responses_until[p] = 0;
      image_base[p] = 0;
      image_words[p] = 0;
      sequence_on[p] = 0;
      skip_allowed[p] = 0;
      frame_count[p] = 0;
      current_frame[p] = -1;
      current_line[p] = 0;
      current_beat[p] = 0;
      skipped_lines[p] = 0;
      accepted[p] = 0;
      responded[p] = 0;
      max_outstanding[p] = 0;
      waiting[p] = 0;
      first_presented[p] = 0;
      waiting_address[p] = 0;
      quiet[p] = 0;
      entered_reset[p] = 0;
      reported_reset[p] = 0;
      drain_requests[p] = 0;
      for (int f = 0; f < MAX_FRAMES; f++) begin
        pinned_response[p][f] = 0;
        first_request[p][f] = 0;
        last_request[p][f] = 0;
        frame_enable[p][f] = 0;
        frame_base[p][f] = 0;
        frame_stride[p][f] = 0;
        frame_lines[p][f] = 0;
        frame_beats[p][f] = 0;
      end
    end
  end

  // IMAGE ACCESS
  task automatic load_image(input int p, input string path, input logic [36:0] base_word, input int words);
    logic [63:0] words_read [int unsigned];
    $readmemh(path, words_read);
    image[p] = words_read;
    image_base[p] = base_word;
    image_words[p] = words;
    if (words_read.num() != words)
      fail($sformatf("%s holds %0d words, info.mem says %0d", path, words_read.num(), words));
  endtask

  // An image written word by word, at any address.
  task automatic clear_image(input int p);
    image[p].delete();
    image_base[p] = 0;
    image_words[p] = 32'h7FFF_FFFF;
  endtask

  task automatic write_image(input int p, input logic [39:0] address, input logic [63:0] data);
    image[p][32'(address[39:3])] = data;
  endtask

  function automatic logic [63:0] read_image(input int p, input logic [39:0] address);
    logic [36:0] index;
    index = address[39:3] - image_base[p];
    if (index < 37'(image_words[p]) && image[p].exists(32'(index)))
      return image[p][32'(index)];
    return {~address[31:0], address[31:0]};
  endfunction

  function automatic int outstanding(input int p);
    return int'(accepted[p] - responded[p]);
  endfunction

  // REQUEST SEQUENCE
  function automatic int frame_slot(input int p, input int f);
    return (f < frame_count[p]) ? f : frame_count[p] - 1;
  endfunction

  function automatic logic [39:0] expected_address(input int p, input int f, input int l, input int b);
    int g;
    g = frame_slot(p, f);
    return frame_base[p][g] + 40'(l) * frame_stride[p][g] + 40'(8 * b);
  endfunction

  function automatic bit frame_complete(input int p);
    int g;
    if (current_frame[p] < 0)
      return 1;
    g = frame_slot(p, current_frame[p]);
    return current_line[p] >= frame_lines[p][g];
  endfunction

  function automatic int next_enabled_frame(input int p, input int f);
    for (int n = f + 1; n <= f + MAX_FRAMES; n++)
      if (n >= 0 && frame_count[p] > 0 && frame_enable[p][frame_slot(p, n)])
        return n;
    return -1;
  endfunction

  task automatic set_frame(input int p, input int f, input register_image_t settings);
    frame_enable[p][f] = plane_fetches(settings, p);
    frame_base[p][f] = plane_base(settings, p);
    frame_stride[p][f] = plane_stride(settings, p);
    frame_lines[p][f] = plane_lines(settings, p);
    frame_beats[p][f] = plane_beats(settings, p);
    if (f + 1 > frame_count[p])
      frame_count[p] = f + 1;
  endtask

  task automatic arm_sequence(input int p);
    current_frame[p] = -1;
    current_line[p] = 0;
    current_beat[p] = 0;
    skipped_lines[p] = 0;
    sole_responses[p].delete();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      pinned_response[p][f] = 0;
      first_request[p][f] = 0;
      last_request[p][f] = 0;
    end
    sequence_on[p] = 1;
  endtask

  // True once every request of frames up to last has been issued.
  function automatic bit fetched_through(input int p, input int last);
    int e;
    e = -1;
    for (int f = 0; f <= last; f++)
      if (frame_enable[p][frame_slot(p, f)])
        e = f;
    if (e < 0)
      return 1;
    if (current_frame[p] > e)
      return 1;
    return current_frame[p] == e && (frame_complete(p) || skip_allowed[p]);
  endfunction

  task automatic advance(input int p);
    int g;
    g = frame_slot(p, current_frame[p]);
    current_beat[p]++;
    if (current_beat[p] >= frame_beats[p][g]) begin
      current_beat[p] = 0;
      current_line[p]++;
    end
  endtask

  task automatic check_request(input int p, input logic [39:0] address);
    int f;
    int g;
    int n;
    f = current_frame[p];
    if (f >= 0) begin
      g = frame_slot(p, f);
      if (current_line[p] < frame_lines[p][g]) begin
        if (address == expected_address(p, f, current_line[p], current_beat[p])) begin
          advance(p);
          return;
        end
        if (skip_allowed[p] && p >= 2)
          for (int l = current_line[p] + 1; l < frame_lines[p][g]; l++)
            if (address == expected_address(p, f, l, 0)) begin
              current_line[p] = l;
              current_beat[p] = 0;
              skipped_lines[p]++;
              advance(p);
              return;
            end
      end
    end
    n = next_enabled_frame(p, f);
    if (n < 0) begin
      fail($sformatf("fetch %s: request %h while the plane is disabled", plane_name(p), address));
      return;
    end
    if (address == expected_address(p, n, 0, 0) && (frame_complete(p) || skip_allowed[p])) begin
      current_frame[p] = n;
      if (n < MAX_FRAMES)
        first_request[p][n] = first_presented[p];
      current_line[p] = 0;
      current_beat[p] = 0;
      advance(p);
      return;
    end
    if (frame_complete(p))
      fail($sformatf("fetch %s: request %h, expected %h (frame %0d line 0 beat 0)",
                     plane_name(p), address, expected_address(p, n, 0, 0), n));
    else
      fail($sformatf("fetch %s: request %h, expected %h (frame %0d line %0d beat %0d)",
                     plane_name(p), address, expected_address(p, f, current_line[p], current_beat[p]),
                     f, current_line[p], current_beat[p]));
  endtask

  // CHANNELS
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      release_cycles = 0;
    end else begin
      if (reset_cycles > 0)
        for (int p = 0; p < 4; p++) begin
          quiet[p] = 0;
          reported_reset[p] = 0;
        end
      reset_cycles = 0;
      release_cycles++;
    end

    for (int p = 0; p < 4; p++) begin
      bit request;
      bit response;
      bit forced;
      int owed;
      longint due;
      request = req_valid[p] && req_ready[p];
      response = rsp_valid[p] && rsp_ready[p];
      owed = outstanding(p) + int'(req_valid[p]);

      // handshake rules
      if (checks_on) begin
        assert (!waiting[p] || req_valid[p])
          else fail($sformatf("fetch %s: request %h withdrawn before it was accepted", plane_name(p),
                              waiting_address[p]));
        assert (!waiting[p] || !req_valid[p] || req_addr[p] == waiting_address[p])
          else fail($sformatf("fetch %s: address changed from %h to %h before acceptance", plane_name(p),
                              waiting_address[p], req_addr[p]));
        assert (!req_valid[p] || req_addr[p][2:0] == 0)
          else fail($sformatf("fetch %s: address %h is not beat aligned", plane_name(p), req_addr[p]));
        assert (!rsp_valid[p] || rsp_ready[p])
          else fail($sformatf("fetch %s: response not accepted (rsp_ready low)", plane_name(p)));
        assert (rst_n || reset_cycles < 5 || !req_valid[p] || waiting[p])
          else fail($sformatf("fetch %s: new request %h issued during core reset", plane_name(p), req_addr[p]));
        if (!reported_reset[p]) begin
          assert (rst_n || quiet[p] <= QUIET_CYCLES + 6 || !(req_valid[p] || rsp_ready[p]))
            else begin
              fail($sformatf("fetch %s: req_valid %b rsp_ready %b after %0d quiet cycles in core reset",
                             plane_name(p), req_valid[p], rsp_ready[p], quiet[p]));
              reported_reset[p] = 1;
            end
          assert (!rst_n || release_cycles < 6 || rsp_ready[p])
            else begin
              fail($sformatf("fetch %s: rsp_ready low out of reset", plane_name(p)));
              reported_reset[p] = 1;
            end
        end
      end
      if (!rst_n && quiet[p] > QUIET_CYCLES + 6 && !req_valid[p] && !rsp_ready[p])
        entered_reset[p] = 1;

      // request
      if (req_valid[p] && !waiting[p])
        first_presented[p] = cycle;
      if (request) begin
        due = cycle + latency[p];
        if (sequence_on[p] && rst_n) begin
          check_request(p, req_addr[p]);

          // last request of a frame, whose response waits for its pinned cycle if the round trip allows
          if (current_frame[p] >= 0 && current_frame[p] < MAX_FRAMES && frame_complete(p)) begin
            last_request[p][current_frame[p]] = first_presented[p];
            if (pinned_response[p][current_frame[p]] > cycle &&
                pinned_response[p][current_frame[p]] <= first_presented[p] + MAX_ROUND_TRIP)
              due = pinned_response[p][current_frame[p]];
          end
        end
        due_queue[p].push_back(due);
        deadline_queue[p].push_back(first_presented[p] + MAX_ROUND_TRIP);
        address_queue[p].push_back(req_addr[p]);
        accepted[p]++;
        if (!rst_n)
          drain_requests[p]++;
        waiting[p] = 0;
      end else if (req_valid[p]) begin
        waiting[p] = 1;
        waiting_address[p] = req_addr[p];
      end else begin
        waiting[p] = 0;
      end

      // response
      if (response) begin
        assert (cycle <= deadline_queue[p][0])
          else fail($sformatf("fetch %s: fabric model exceeded the round trip by %0d cycles", plane_name(p),
                              cycle - deadline_queue[p][0]));
        void'(due_queue[p].pop_front());
        void'(deadline_queue[p].pop_front());
        void'(address_queue[p].pop_front());
        responded[p]++;
        if (owed == 1)
          sole_responses[p].push_back(cycle);
      end
      if (outstanding(p) > max_outstanding[p])
        max_outstanding[p] = outstanding(p);

      if (!rst_n) begin
        if (request || response)
          quiet[p] = 0;
        else
          quiet[p]++;
      end

      // next response
      if (rsp_valid[p] && !rsp_ready[p]) begin
        // a response stays presented until taken
      end else if (due_queue[p].size() > 0 && due_queue[p][0] <= cycle + 1) begin
        forced = deadline_queue[p][0] <= cycle + 3;
        if (forced || (cycle + 1 >= hold_responses_until[p] && $urandom_range(99) >= gap_percent[p])) begin
          rsp_valid[p] <= 1'b1;
          rsp_data[p] <= read_image(p, address_queue[p][0]);
        end else begin
          rsp_valid[p] <= 1'b0;
        end
      end else begin
        rsp_valid[p] <= 1'b0;
      end

      // next ready
      if (waiting[p] && cycle + 1 - first_presented[p] + latency[p] >= MAX_ROUND_TRIP - 4)
        req_ready[p] <= 1'b1;
      else if (cycle + 1 < hold_requests_until[p])
        req_ready[p] <= 1'b0;
      else
        req_ready[p] <= $urandom_range(99) < ready_percent[p];
    end
  end

endmodule
