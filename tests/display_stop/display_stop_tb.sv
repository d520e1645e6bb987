// Stops a running display while a video plane still owes requests of its frame, and checks at the
// block's ports that no new request follows the frame start that disables the display, that no request
// leaves the configured source image, and that every response still due is accepted.
`timescale 1ns/1ps

module display_stop_tb;

  localparam realtime CORE_PERIOD = 1.000ns;
  localparam realtime FABRIC_PERIOD = 0.909ns;
  localparam realtime APB_PERIOD = 10.0ns;

  localparam int RESET_CYCLES = 600;        // core cycles with every reset low
  localparam int SETTLE_CYCLES = 16;        // core cycles after release before the first write
  localparam int FRAMES_BEFORE_STOP = 2;    // frame starts seen at the display port before the stop
  localparam int CYCLES_AFTER_STOP = 4000;  // core cycles run after the stop's update is taken
  localparam int LATENCY_MIN = 2;
  localparam int LATENCY_MAX = 40;
  localparam int STOP_LEAD = 12;            // the frame start falls this many cycles before the end of the frame
  localparam int MAX_REPORTS = 10;

  // REGISTER MAP
  localparam logic [11:0] REG_UPDATE   = 12'h004;
  localparam logic [11:0] REG_CTRL     = 12'h010;
  localparam logic [11:0] REG_H_ACTIVE = 12'h014;
  localparam logic [11:0] REG_H_TOTAL  = 12'h018;
  localparam logic [11:0] REG_V_ACTIVE = 12'h01C;
  localparam logic [11:0] REG_V_TOTAL  = 12'h020;
  localparam logic [11:0] PLANE_V0     = 12'h100;
  localparam logic [11:0] OFF_P_CTRL   = 12'h00;
  localparam logic [11:0] OFF_BASE_LO  = 12'h04;
  localparam logic [11:0] OFF_BASE_HI  = 12'h08;
  localparam logic [11:0] OFF_STRIDE   = 12'h0C;
  localparam logic [11:0] OFF_WIN_X    = 12'h10;
  localparam logic [11:0] OFF_WIN_Y    = 12'h14;
  localparam logic [11:0] OFF_WIN_W    = 12'h18;
  localparam logic [11:0] OFF_WIN_H    = 12'h1C;
  localparam logic [11:0] OFF_SRC_W    = 12'h20;
  localparam logic [11:0] OFF_SRC_H    = 12'h24;
  localparam logic [11:0] OFF_STEP_X   = 12'h28;
  localparam logic [11:0] OFF_STEP_Y   = 12'h2C;

  // THE DISPLAYED CONFIGURATION
  localparam int H_ACTIVE = 100;
  localparam int H_TOTAL = 134;
  localparam int V_ACTIVE = 7;
  localparam int V_TOTAL = 43;
  localparam int SRC_W = 2000;
  localparam int SRC_H = 6;
  localparam logic [39:0] BASE = 40'h10_0010_0000;
  localparam int STRIDE = 8000;
  localparam int SOURCE_BEATS = SRC_W / 2 * SRC_H;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic        fetch_v0_req_valid, fetch_v1_req_valid, fetch_g0_req_valid, fetch_g1_req_valid;
  logic        fetch_v0_rsp_ready, fetch_v1_rsp_ready, fetch_g0_rsp_ready, fetch_g1_rsp_ready;
  logic [39:0] fetch_v0_req_addr, fetch_v1_req_addr, fetch_g0_req_addr, fetch_g1_req_addr;
  // The fabric accepts every request in the cycle it is presented.
  logic        fetch_v0_req_ready = 1'b1, fetch_v1_req_ready = 1'b1, fetch_g0_req_ready = 1'b1, fetch_g1_req_ready = 1'b1;
  logic        fetch_v0_rsp_valid = 1'b0, fetch_v1_rsp_valid = 1'b0, fetch_g0_rsp_valid = 1'b0, fetch_g1_rsp_valid = 1'b0;
  logic [63:0] fetch_v0_rsp_data = '0, fetch_v1_rsp_data = '0, fetch_g0_rsp_data = '0, fetch_g1_rsp_data = '0;

  logic         disp_valid, disp_sof, disp_eol;
  logic [63:0]  disp_data;
  logic         cap_valid, cap_sof, cap_eol;
  logic [127:0] cap_data;
  logic         cap_ready = 1'b1;

  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;

  logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr, apb_irq;

  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  igloolik_cmp dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  // RANDOM SOURCE
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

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

  // CYCLES
  // Every port is sampled at the falling edge of clk_core, which shows the value of the cycle that the
  // rising edge before it began, and the fabric's inputs change there too.
  longint cycle;

  // FABRIC MODEL
  // Each channel answers in order, LATENCY_MIN to LATENCY_MAX cycles after the accept.
  typedef struct {
    logic [39:0] addr;
    longint      due;
  } response_t;

  response_t   owed [4][$];
  longint      last_due [4];
  logic [3:0]  rsp_valid_now;

  // The configuration of plane v0 whose image is being fetched; a request outside it is a failure.
  bit          image_known;
  int          requests_total [4];
  int          requests_outside;
  int          requests_late;
  longint      first_late;
  logic [39:0] first_outside;

  function automatic bit in_image(logic [39:0] addr);
    logic [39:0] offset = addr - BASE;
    longint      line;
    longint      byte_in_line;
    if (offset[2:0] != 3'd0)
      return 1'b0;
    line = longint'(offset) / STRIDE;
    byte_in_line = longint'(offset) % STRIDE;
    return line < SRC_H && byte_in_line < 4 * SRC_W;
  endfunction

  // DISPLAY PORT
  // The first beat of each line, and the frame starts at the port, for the frame start of the stop.
  longint line_first_beat;
  bit     in_line;
  int     sof_seen;
  int     lines_in_frame;

  // STOP
  longint stop_requested_cycle;    // the cycle in which the write of UPDATE.REQ that stops the display ended
  longint frame_start_cycle [$];   // frame starts derived from the display port, in order
  typedef struct {
    longint      cycle;
    int          channel;
    logic [39:0] addr;
  } request_t;
  request_t requests_seen [$];

  // SAMPLING AND FABRIC
  always @(negedge clk_core) begin
    logic [3:0]       req_valid;
    logic [3:0][39:0] req_addr;
    logic [3:0]       rsp_ready;
    cycle++;
    req_valid = {fetch_g1_req_valid, fetch_g0_req_valid, fetch_v1_req_valid, fetch_v0_req_valid};
    req_addr  = {fetch_g1_req_addr, fetch_g0_req_addr, fetch_v1_req_addr, fetch_v0_req_addr};
    rsp_ready = {fetch_g1_rsp_ready, fetch_g0_rsp_ready, fetch_v1_rsp_ready, fetch_v0_rsp_ready};

    // Display port: a line's first beat, and the frame starts, which fall STOP_LEAD cycles before the
    // port reaches the end of the frame, that is H_TOTAL / 2 - STOP_LEAD cycles after the first beat of
    // the frame's last line.
    if (!rst_core_n) begin
      in_line = 1'b0;
      lines_in_frame = 0;
    end else if (disp_valid === 1'b1) begin
      if (!in_line) begin
        line_first_beat = cycle;
        in_line = 1'b1;
      end
      if (disp_sof === 1'b1) begin
        sof_seen++;
        lines_in_frame = 0;
      end
      if (disp_eol === 1'b1) begin
        in_line = 1'b0;
        lines_in_frame++;
        if (lines_in_frame == V_ACTIVE)
          frame_start_cycle.push_back(line_first_beat + H_TOTAL / 2 - STOP_LEAD);
      end
    end

    // Requests: the fabric accepts each in the cycle it is presented.
    for (int p = 0; p < 4; p++) begin
      if (rst_core_n && req_valid[p] === 1'b1) begin
        response_t r;
        requests_total[p]++;
        requests_seen.push_back('{cycle, p, req_addr[p]});
        if (p != 0)
          fail($sformatf("cycle %0d: channel %0d presents a request at %h, but its plane is off", cycle, p, req_addr[p]));
        else if (!in_image(req_addr[p])) begin
          if (requests_outside == 0)
            first_outside = req_addr[p];
          requests_outside++;
          if (requests_outside <= 3)
            fail($sformatf("cycle %0d: v0 request at %h lies outside the source image at %h (%0d lines of %0d bytes, stride %0d)",
                           cycle, req_addr[p], BASE, SRC_H, 4 * SRC_W, STRIDE));
        end
        r.addr = req_addr[p];
        r.due = cycle + LATENCY_MIN + random_below(LATENCY_MAX - LATENCY_MIN + 1);
        if (r.due <= last_due[p])
          r.due = last_due[p] + 1;
        last_due[p] = r.due;
        owed[p].push_back(r);
      end else if (req_valid[p] === 1'bx || req_valid[p] === 1'bz) begin
        if (rst_core_n)
          fail($sformatf("cycle %0d: req_valid of channel %0d is %b", cycle, p, req_valid[p]));
      end
    end

    // Responses: one a cycle per channel, held until rsp_ready takes it.
    for (int p = 0; p < 4; p++) begin
      if (rsp_valid_now[p] && rsp_ready[p] === 1'b1)
        void'(owed[p].pop_front());
      rsp_valid_now[p] = owed[p].size() != 0 && owed[p][0].due <= cycle;
    end
    fetch_v0_rsp_valid = rsp_valid_now[0];
    fetch_v1_rsp_valid = rsp_valid_now[1];
    fetch_g0_rsp_valid = rsp_valid_now[2];
    fetch_g1_rsp_valid = rsp_valid_now[3];
    fetch_v0_rsp_data = owed[0].size() != 0 ? {24'h0, owed[0][0].addr} : '0;
    fetch_v1_rsp_data = owed[1].size() != 0 ? {24'h0, owed[1][0].addr} : '0;
    fetch_g0_rsp_data = owed[2].size() != 0 ? {24'h0, owed[2][0].addr} : '0;
    fetch_g1_rsp_data = owed[3].size() != 0 ? {24'h0, owed[3][0].addr} : '0;
  end

  // APB
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1);
    #1;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB write of %h to %h ended with pslverr %b", data, addr, apb_pslverr));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1);
    data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_v0(logic [11:0] offset, logic [31:0] data);
    apb_write(PLANE_V0 + offset, data);
  endtask

  // RESET
  // All three resets together; the fabric model goes on answering what it owes through the drain.
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    for (int p = 0; p < 4; p++)
      if (owed[p].size() != 0)
        fail($sformatf("channel %0d: %0d responses still owed at the end of the reset", p, owed[p].size()));
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  // ONE CASE
  // $(1) case number: 1 stops the display alone, 2 also stages a new source and raster for v0.
  task automatic run_case(int number);
    logic [31:0] update;
    longint      stop_frame_start;
    longint      last_cycle;
    int          late;
    int          on_time;
    int          in_last_frame;
    int          outside_at_start;

    $display("case %0d: display on, v0 fetching a source of %0d beats in frames of %0d cycles", number, SOURCE_BEATS,
             V_TOTAL * (H_TOTAL / 2));
    reset_all();
    requests_seen.delete();
    frame_start_cycle.delete();
    sof_seen = 0;
    in_line = 1'b0;
    outside_at_start = requests_outside;

    apb_write(REG_H_ACTIVE, H_ACTIVE);
    apb_write(REG_H_TOTAL, H_TOTAL);
    apb_write(REG_V_ACTIVE, V_ACTIVE);
    apb_write(REG_V_TOTAL, V_TOTAL);
    write_v0(OFF_P_CTRL, 32'd1);
    write_v0(OFF_WIN_X, 32'd12);
    write_v0(OFF_WIN_Y, 32'd0);
    write_v0(OFF_WIN_W, 32'd40);
    write_v0(OFF_WIN_H, 32'd7);
    write_v0(OFF_SRC_W, SRC_W);
    write_v0(OFF_SRC_H, SRC_H);
    write_v0(OFF_STEP_X, 32'h5555);
    write_v0(OFF_STEP_Y, 32'h9000);
    write_v0(OFF_BASE_HI, 32'(BASE[39:32]));
    write_v0(OFF_BASE_LO, BASE[31:0]);
    write_v0(OFF_STRIDE, STRIDE);
    apb_write(REG_CTRL, 32'd1);
    apb_write(REG_UPDATE, 32'd1);

    // About two frames, then the stop is requested in mid-frame.
    wait (sof_seen >= FRAMES_BEFORE_STOP);
    repeat (V_TOTAL * (H_TOTAL / 2) / 2) @(negedge clk_core);
    if (number == 2) begin
      write_v0(OFF_SRC_W, 32'd2048);
      write_v0(OFF_SRC_H, 32'd1000);
      write_v0(OFF_STRIDE, 32'hFF_FFF8);
      write_v0(OFF_BASE_HI, 32'h20);
      write_v0(OFF_BASE_LO, 32'h0);
      apb_write(REG_H_ACTIVE, 32'd40);
      apb_write(REG_H_TOTAL, 32'd132);
      apb_write(REG_V_ACTIVE, 32'd4);
      apb_write(REG_V_TOTAL, 32'd10);
    end
    apb_write(REG_CTRL, 32'd0);
    apb_write(REG_UPDATE, 32'd1);
    stop_requested_cycle = cycle;
    do apb_read(REG_UPDATE, update); while (update[0] !== 1'b0);
    repeat (CYCLES_AFTER_STOP) @(negedge clk_core);
    last_cycle = cycle;

    // The frame start that disabled the display is the one at the end of the last frame that the display
    // port shows. It follows the request, and the port must then stay idle for more than a frame.
    if (frame_start_cycle.size() < 2) begin
      fail($sformatf("case %0d: the display port showed %0d whole frames", number, frame_start_cycle.size()));
      return;
    end
    stop_frame_start = frame_start_cycle[frame_start_cycle.size() - 1];
    if (stop_frame_start <= stop_requested_cycle)
      fail($sformatf("case %0d: the last frame ended in cycle %0d, before the stop was requested in cycle %0d", number,
                     stop_frame_start, stop_requested_cycle));
    if (last_cycle - stop_frame_start <= V_TOTAL * (H_TOTAL / 2))
      fail($sformatf("case %0d: a frame ended in cycle %0d, %0d cycles before the end of the run: the display did not stop",
                     number, stop_frame_start, last_cycle - stop_frame_start));

    // Requests of the frame that the stop ended, and any after its frame start.
    late = 0;
    on_time = 0;
    in_last_frame = 0;
    foreach (requests_seen[i]) begin
      if (requests_seen[i].cycle > stop_frame_start) begin
        late++;
        if (late <= 3)
          fail($sformatf("case %0d: channel %0d presents a request at %h in cycle %0d, %0d cycles after the frame start that disabled the display",
                         number, requests_seen[i].channel, requests_seen[i].addr, requests_seen[i].cycle,
                         requests_seen[i].cycle - stop_frame_start));
      end else begin
        on_time++;
        if (frame_start_cycle.size() >= 2 && requests_seen[i].cycle > frame_start_cycle[frame_start_cycle.size() - 2])
          in_last_frame++;
      end
    end

    // The case must reach the state of the fault: the frame that the stop ended still owed requests.
    if (on_time == 0)
      fail($sformatf("case %0d: no request before the stop", number));
    if (in_last_frame == 0 || in_last_frame >= SOURCE_BEATS)
      fail($sformatf("case %0d: the stopped frame issued %0d of %0d requests, so none was left to issue", number,
                     in_last_frame, SOURCE_BEATS));
    for (int p = 0; p < 4; p++)
      if (owed[p].size() != 0 && owed[p][0].due + 2 < last_cycle)
        fail($sformatf("case %0d: channel %0d leaves a response due since cycle %0d unaccepted", number, p, owed[p][0].due));

    $display("case %0d: stop requested in cycle %0d, frame start at cycle %0d, %0d frames shown", number,
             stop_requested_cycle, stop_frame_start, frame_start_cycle.size());
    $display("case %0d: requests before it %0d (%0d in the stopped frame), after it %0d, outside the image %0d",
             number, on_time, in_last_frame, late, requests_outside - outside_at_start);
    requests_late += late;
  endtask

  initial begin
    run_case(1);
    run_case(2);
    // The last case's responses are owed through a final reset, which checks that none is left.
    reset_all();
    $display("requests after a disabling frame start: %0d; outside the source image: %0d", requests_late,
             requests_outside);
    if (errors != 0) begin
      $display("display_stop_tb FAIL: %0d failures", errors);
      $error("display_stop_tb failed");
    end else
      $display("display_stop_tb PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000ns);
    $display("display_stop_tb FAIL: watchdog at cycle %0d", cycle);
    $error("display_stop_tb: watchdog");
    $finish;
  end

endmodule
