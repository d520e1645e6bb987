`timescale 1ns/1ps

module igloolik_cmp_tb;
  import cmp_tb_pkg::*;

  localparam real FABRIC_PERIOD = 0.909;
  localparam real APB_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 600;
  localparam int  APB_RESET_CYCLES = 4;
  localparam int  APB_RESET_CORE_CYCLES = 40;
  localparam int  LATE_LINE_BEATS = 192;        // source and display beats a line in the late-line case
  localparam int  RESTART_CYCLES = 3;           // frame start to the first request of the new frame, by design

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_fabric;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_fabric_n;
  real  core_period;

  // FETCH CHANNELS, INDEXED v0 v1 g0 g1
  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][39:0] req_addr;
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_ready;
  logic [3:0][63:0] rsp_data;

  // DISPLAY AND CAPTURE
  logic         disp_valid;
  logic         disp_sof;
  logic         disp_eol;
  logic [63:0]  disp_data;
  logic         cap_valid;
  logic         cap_ready;
  logic [127:0] cap_data;
  logic         cap_sof;
  logic         cap_eol;

  // PASS-THROUGH
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // TEST PORTS
  logic       scan_en;
  logic       test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  igloolik_cmp dut (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .clk_apb            (clk_apb),
    .rst_core_n         (rst_core_n),
    .rst_apb_n          (rst_apb_n),
    .rst_fabric_n       (rst_fabric_n),
    .fetch_v0_req_valid (req_valid[0]),
    .fetch_v0_req_ready (req_ready[0]),
    .fetch_v0_req_addr  (req_addr[0]),
    .fetch_v0_rsp_valid (rsp_valid[0]),
    .fetch_v0_rsp_ready (rsp_ready[0]),
    .fetch_v0_rsp_data  (rsp_data[0]),
    .fetch_v1_req_valid (req_valid[1]),
    .fetch_v1_req_ready (req_ready[1]),
    .fetch_v1_req_addr  (req_addr[1]),
    .fetch_v1_rsp_valid (rsp_valid[1]),
    .fetch_v1_rsp_ready (rsp_ready[1]),
    .fetch_v1_rsp_data  (rsp_data[1]),
    .fetch_g0_req_valid (req_valid[2]),
    .fetch_g0_req_ready (req_ready[2]),
    .fetch_g0_req_addr  (req_addr[2]),
    .fetch_g0_rsp_valid (rsp_valid[2]),
    .fetch_g0_rsp_ready (rsp_ready[2]),
    .fetch_g0_rsp_data  (rsp_data[2]),
    .fetch_g1_req_valid (req_valid[3]),
    .fetch_g1_req_ready (req_ready[3]),
    .fetch_g1_req_addr  (req_addr[3]),
    .fetch_g1_rsp_valid (rsp_valid[3]),
    .fetch_g1_rsp_ready (rsp_ready[3]),
    .fetch_g1_rsp_data  (rsp_data[3]),
    .disp_valid         (disp_valid),
    .disp_sof           (disp_sof),
    .disp_eol           (disp_eol),
    .disp_data          (disp_data),
    .cap_valid          (cap_valid),
    .cap_ready          (cap_ready),
    .cap_data           (cap_data),
    .cap_sof            (cap_sof),
    .cap_eol            (cap_eol),
    .pt_in_valid        (pt_in_valid),
    .pt_in_data         (pt_in_data),
    .pt_out_valid       (pt_out_valid),
    .pt_out_data        (pt_out_data),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  cmp_tb_fabric u_fabric (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_addr  (req_addr),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  cmp_tb_display u_display (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (disp_valid),
    .sof   (disp_sof),
    .eol   (disp_eol),
    .data  (disp_data)
  );

  cmp_tb_capture u_capture (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (cap_valid),
    .ready (cap_ready),
    .data  (cap_data),
    .sof   (cap_sof),
    .eol   (cap_eol)
  );

  cmp_tb_passthrough u_passthrough (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // RUN STATE
  string  test_name;
  string  case_override;
  int     seed;
  string  step;
  realtime watchdog_limit;
  longint core_cycles;
  bit     finishing;

  initial begin
    clk_core = 0;
    clk_fabric = 0;
    clk_apb = 0;
    rst_core_n = 0;
    rst_apb_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_cycles = 0;
    finishing = 0;
    step = "start";
    watchdog_limit = 400_000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period);
    fork
      core_clock();
      fabric_clock();
      apb_clock();
      watchdog();
      run_test();
    join_none
  end

  // CLOCKS
  task automatic core_clock();
    #(core_period * $urandom_range(999) / 1000.0);
    forever begin
      #(core_period / 2) clk_core = 1;
      #(core_period / 2) clk_core = 0;
    end
  endtask

  // The half periods alternate between 454 and 455 ps to average 909 ps.
  task automatic fabric_clock();
    #(FABRIC_PERIOD * $urandom_range(999) / 1000.0);
    forever begin
      #0.454 clk_fabric = 1;
      #0.455 clk_fabric = 0;
    end
  endtask

  task automatic apb_clock();
    #(APB_PERIOD * $urandom_range(999) / 1000.0);
    forever begin
      #(APB_PERIOD / 2) clk_apb = 1;
      #(APB_PERIOD / 2) clk_apb = 0;
    end
  endtask

  always @(posedge clk_core)
    core_cycles++;

  function automatic int apb_in_core_cycles(input int count);
    return int'($ceil(count * APB_PERIOD / core_period));
  endfunction

  task automatic core_wait(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_wait(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // VERDICT
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failed checks", failures);
      $display("BENCH FAIL %s", first_failure);
      $error("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // A failing run stops a little after its first failure, so that the
  // messages that follow it are still printed.
  task automatic watchdog();
    realtime stop_time;
    stop_time = 0;
    forever begin
      #100;
      if (failures > 0 && stop_time == 0)
        stop_time = $realtime + 500.0 * core_period;
      if (stop_time > 0 && $realtime > stop_time)
        finish_run();
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: test %s stopped in step '%s'", test_name, step));
        finish_run();
      end
    end
  endtask

  task automatic set_watchdog(input real limit_ns);
    watchdog_limit = $realtime + limit_ns;
  endtask

  // APB OUTPUTS IN RESET
  int apb_reset_edges;

  initial
    apb_reset_edges = 0;

  always @(posedge clk_apb) begin
    apb_reset_edges = rst_apb_n ? 0 : apb_reset_edges + 1;
    assert (apb_reset_edges < 5 || !(apb_pready || apb_pslverr || apb_irq))
      else fail($sformatf("APB: pready %b pslverr %b irq %b in reset", apb_pready, apb_pslverr, apb_irq));
  end

  // APB DRIVER
  logic [31:0] staged_shadow [128];
  logic [31:0] irq_enable_shadow;

  task automatic reset_shadow();
    for (int w = 0; w < 128; w++)
      staged_shadow[w] = staged_reset(12'(w * 4)) & staged_mask(12'(w * 4));
    irq_enable_shadow = 0;
  endtask

  // One transfer. With max_wait above zero the access phase may be extended
  // while the APB side is still in reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, input int max_wait = 0);
    int waits;
    string kind [2] = '{"read", "write"};
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready || waits >= max_wait)
        break;
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready)
      fail($sformatf("APB: no pready for the %0s of %h after %0d wait states", kind[write], address, waits));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input int max_wait = 0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error, max_wait);
    if (error != expect_error)
      fail($sformatf("APB: write %h to %h gave pslverr %b, expected %b", data, address, error, expect_error));
    if (!error) begin
      if (staged_mask(address & 12'hFFC) != 0)
        staged_shadow[address[11:2]] = data & staged_mask(address & 12'hFFC);
      if ((address & 12'hFFC) == REG_IRQ_EN)
        irq_enable_shadow = data & 32'h7F;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                          input int max_wait = 0);
    bit error;
    apb_transfer(0, address, 0, data, error, max_wait);
    if (error != expect_error)
      fail($sformatf("APB: read of %h gave pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("APB: %0s at %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic write_staged(input register_image_t settings);
    for (int w = 0; w < 128; w++)
      if (staged_mask(12'(w * 4)) != 0 && staged_shadow[w] != (settings[w] & staged_mask(12'(w * 4))))
        apb_write(12'(w * 4), settings[w]);
  endtask

  task automatic request_update();
    apb_write(REG_UPDATE, 1);
  endtask

  task automatic wait_update_idle();
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_UPDATE, data);
      if (data == 0)
        return;
    end
    fail("UPDATE.REQ stays pending");
  endtask

  task automatic expect_irq(input string what);
    logic [31:0] status;
    apb_wait(3);
    apb_read(REG_STATUS, status);
    if (apb_irq !== |(status & irq_enable_shadow))
      fail($sformatf("apb_irq %b with STATUS %h and IRQ_EN %h (%s)", apb_irq, status, irq_enable_shadow, what));
  endtask

  // TEST CASES
  string       case_dir;
  int          case_frames;
  int          display_beats;
  int          capture_beats;
  int          register_entries;
  logic [31:0] case_info [int unsigned];
  logic [63:0] case_writes [int unsigned];
  register_image_t case_settings [MAX_FRAMES];
  bit          capture_on;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit need_file(input string path);
    if (file_exists(path))
      return 1;
    fail($sformatf("missing case file %s", path));
    return 0;
  endfunction

  task automatic load_case(input string name);
    string path;
    logic [31:0] info_read [int unsigned];
    logic [63:0] writes_read [int unsigned];
    register_image_t settings;
    int entry;
    string rule;
    step = {"load case ", name};
    case_dir = {"tests/cases/", name};
    if (!need_file({case_dir, "/info.mem"}) || !need_file({case_dir, "/regs.mem"}) ||
        !need_file({case_dir, "/disp.mem"}) || !need_file({case_dir, "/disp_flags.mem"}))
      return;
    $readmemh({case_dir, "/info.mem"}, info_read);
    case_info = info_read;
    if (case_info.num() < 14) begin
      fail($sformatf("%s/info.mem has %0d words, expected 14", case_dir, case_info.num()));
      return;
    end
    case_frames = int'(case_info[0]);
    display_beats = int'(case_info[1]);
    capture_beats = int'(case_info[2]);
    register_entries = int'(case_info[3]);
    capture_on = capture_beats != 0;
    if (case_frames < 1 || case_frames > MAX_FRAMES - 8) begin
      fail($sformatf("%s: %0d frames is outside what the bench takes", case_dir, case_frames));
      return;
    end

    // settings of every frame
    $readmemh({case_dir, "/regs.mem"}, writes_read);
    case_writes = writes_read;
    if (case_writes.num() != register_entries)
      fail($sformatf("%s/regs.mem has %0d entries, info.mem says %0d", case_dir, case_writes.num(), register_entries));
    for (int w = 0; w < 128; w++)
      settings[w] = staged_reset(12'(w * 4));
    entry = 0;
    for (int f = 0; f < case_frames; f++) begin
      while (entry < case_writes.num() && int'(case_writes[entry][63:48]) == f) begin
        if (case_writes[entry][47:32] < 16'h200)
          settings[case_writes[entry][40:34]] = case_writes[entry][31:0];
        entry++;
      end
      case_settings[f] = settings;
    end
    if (entry != case_writes.num())
      fail($sformatf("%s/regs.mem: entry %0d is out of frame order", case_dir, entry));

    // memory images
    for (int p = 0; p < 4; p++) begin
      path = {case_dir, "/mem_", plane_name(p), ".mem"};
      if (need_file(path))
        u_fabric.load_image(p, path, 37'(case_info[4 + p]), int'(case_info[8 + p]));
    end

    // expected beats
    u_display.clear();
    u_display.load({case_dir, "/disp.mem"}, {case_dir, "/disp_flags.mem"});
    u_display.beats_per_frame = display_beats;
    if (u_display.expected.num() != case_frames * display_beats || u_display.expected_flags.num() != case_frames * display_beats)
      fail($sformatf("%s: disp.mem has %0d beats and disp_flags.mem %0d, expected %0d", case_dir,
                     u_display.expected.num(), u_display.expected_flags.num(), case_frames * display_beats));
    for (int p = 0; p < 4; p++) begin
      path = {case_dir, "/disp_without_", plane_name(p), ".mem"};
      if (file_exists(path))
        u_display.load_alternate(path);
    end
    u_capture.clear();
    u_capture.beats_per_frame = capture_beats;
    if (capture_on && need_file({case_dir, "/cap.mem"}) && need_file({case_dir, "/cap_flags.mem"})) begin
      u_capture.load({case_dir, "/cap.mem"}, {case_dir, "/cap_flags.mem"});
      if (u_capture.expected.num() != case_frames * capture_beats)
        fail($sformatf("%s: cap.mem has %0d beats, expected %0d", case_dir, u_capture.expected.num(),
                       case_frames * capture_beats));
    end
    rule = "base";
    if (case_info[13] != 0)
      rule = "ECO";
    $display("case %s: %0d frames, %0d display and %0d capture beats a frame, %0d register writes, HTAPS %0d, %0s tag rule",
             name, case_frames, display_beats, capture_beats, register_entries, case_info[12], rule);
  endtask

  // Frames of one color: no plane, background only, capture off. Case frame
  // c has background colors[c].
  task automatic make_solid_case(input logic [29:0] colors [4]);
    register_image_t settings;
    int beat;
    case_frames = 4;
    display_beats = 8 * 4;
    capture_beats = 0;
    capture_on = 0;
    for (int w = 0; w < 128; w++)
      settings[w] = staged_reset(12'(w * 4));
    settings[REG_H_ACTIVE >> 2] = 16;
    settings[REG_H_TOTAL >> 2] = 48;
    settings[REG_V_ACTIVE >> 2] = 4;
    settings[REG_V_TOTAL >> 2] = 12;
    settings[REG_CTRL >> 2] = 1;
    u_display.clear();
    u_capture.clear();
    u_display.beats_per_frame = display_beats;
    u_capture.beats_per_frame = 0;
    for (int c = 0; c < 4; c++) begin
      settings[REG_BG_COLOR >> 2] = {2'b00, colors[c]};
      case_settings[c] = settings;
      for (int b = 0; b < display_beats; b++) begin
        beat = c * display_beats + b;
        u_display.expected[beat] = {2'b00, colors[c], 2'b00, colors[c]};
        u_display.expected_flags[beat] = {b == 0, b % 8 == 7};
      end
    end
  endtask

  // Two video planes at 1:1 on a 384 x 4 active area, v1 on lines 0 and 1 and v0 on lines 2
  // and 3, each source line of one color and tag. v0 has a fourth source line that no output
  // line reads. The line buffer takes it only behind the reader of the last active line, so
  // with 192 beats a line against 128 credits its last requests come late in the frame.
  task automatic make_late_line_case();
    register_image_t settings;
    logic [39:0] base;
    logic [31:0] pixel [2][4];
    int lines [2];
    int beat;
    case_frames = 3;
    display_beats = LATE_LINE_BEATS * 4;
    capture_beats = 0;
    capture_on = 0;
    register_entries = 0;
    case_writes.delete();
    lines[0] = 4;
    lines[1] = 2;
    for (int w = 0; w < 128; w++)
      settings[w] = staged_reset(12'(w * 4));
    settings[REG_H_ACTIVE >> 2] = 2 * LATE_LINE_BEATS;
    settings[REG_H_TOTAL >> 2] = 2 * LATE_LINE_BEATS + 32;
    settings[REG_V_ACTIVE >> 2] = 4;
    settings[REG_V_TOTAL >> 2] = 8;
    settings[REG_BG_COLOR >> 2] = 32'h0804_0201;
    settings[REG_CTRL >> 2] = 1;
    for (int p = 0; p < 2; p++) begin
      settings[plane_reg(p, OFF_P_CTRL) >> 2] = 1;
      settings[plane_reg(p, OFF_STRIDE) >> 2] = 8 * LATE_LINE_BEATS;
      settings[plane_reg(p, OFF_WIN_Y) >> 2] = p == 0 ? 2 : 0;
      settings[plane_reg(p, OFF_WIN_W) >> 2] = 2 * LATE_LINE_BEATS;
      settings[plane_reg(p, OFF_WIN_H) >> 2] = 2;
      settings[plane_reg(p, OFF_SRC_W) >> 2] = 2 * LATE_LINE_BEATS;
      settings[plane_reg(p, OFF_SRC_H) >> 2] = lines[p];
      u_fabric.clear_image(p);
    end
    u_display.clear();
    u_capture.clear();
    u_display.beats_per_frame = display_beats;
    u_capture.beats_per_frame = 0;

    // a new base and new colors every frame
    for (int c = 0; c < case_frames; c++) begin
      for (int p = 0; p < 2; p++) begin
        base = 40'h10_0000 * (p + 1) + 40'h1_0000 * c;
        settings[plane_reg(p, OFF_BASE_LO) >> 2] = base[31:0];
        settings[plane_reg(p, OFF_BASE_HI) >> 2] = 32'(base[39:32]);
        for (int l = 0; l < lines[p]; l++) begin
          pixel[p][l] = {2'(l + c + p), 30'($urandom_range(1, 32'h3FFF_FFFE))};
          for (int b = 0; b < LATE_LINE_BEATS; b++)
            u_fabric.write_image(p, base + 40'(8 * (l * LATE_LINE_BEATS + b)), {pixel[p][l], pixel[p][l]});
        end
      end
      case_settings[c] = settings;
      for (int y = 0; y < 4; y++)
        for (int b = 0; b < LATE_LINE_BEATS; b++) begin
          beat = (c * 4 + y) * LATE_LINE_BEATS + b;
          u_display.expected[beat] = y < 2 ? {2{pixel[1][y]}} : {2{pixel[0][y - 2]}};
          u_display.expected_flags[beat] = {y == 0 && b == 0, b == LATE_LINE_BEATS - 1};
        end
    end
  endtask

  // FRAME PLAN
  // Displayed frame k, and every later one until another assignment, shows
  // case frame source; fetch, display and capture expectations follow it.
  task automatic assign_frame(input int k, input int source, input int choice = -1);
    register_image_t settings;
    settings = case_settings[source];
    for (int f = k; f < MAX_FRAMES; f++) begin
      u_display.frame_source[f] = source;
      u_display.frame_choice[f] = choice;
      u_display.line_cycles[f] = int'(settings[REG_H_TOTAL >> 2] & 32'h1FFF) / 2;
      u_display.active_lines[f] = int'(settings[REG_V_ACTIVE >> 2] & 32'h1FFF);
      u_display.blank_lines[f] = int'((settings[REG_V_TOTAL >> 2] - settings[REG_V_ACTIVE >> 2]) & 32'h1FFF);
      u_capture.frame_source[f] = source;
      for (int p = 0; p < 4; p++)
        u_fabric.set_frame(p, f, settings);
    end
  endtask

  task automatic arm_checkers(input int frames);
    for (int p = 0; p < 4; p++)
      u_fabric.arm_sequence(p);
    u_display.arm(frames);
    if (capture_on)
      u_capture.arm(frames);
    else
      u_capture.quiet = 1;
  endtask

  task automatic disarm_checkers();
    for (int p = 0; p < 4; p++)
      u_fabric.sequence_on[p] = 0;
    u_display.disarm();
    u_capture.disarm();
  endtask

  // Literal writes of the case frame, then whatever else differs from its
  // settings (after a reset of the APB side).
  task automatic program_frame(input int source);
    for (int entry = 0; entry < case_writes.num(); entry++)
      if (int'(case_writes[entry][63:48]) == source)
        apb_write(12'(case_writes[entry][47:32]), case_writes[entry][31:0]);
    write_staged(case_settings[source]);
  endtask

  function automatic int writes_of(input int source);
    int count;
    count = 0;
    for (int entry = 0; entry < case_writes.num(); entry++)
      if (int'(case_writes[entry][63:48]) == source)
        count++;
    return count;
  endfunction

  // Display cycle at which the active region of displayed frame k ends.
  function automatic longint frame_end(input int k);
    return u_display.sof_cycle[k] + longint'(u_display.active_lines[k]) * u_display.line_cycles[k];
  endfunction

  // Into the vertical blanking after the active region of the current
  // frame, so that an update requested now waits a whole frame.
  task automatic wait_after_frame();
    step = "wait for the end of the active region";
    wait (u_display.frame_index >= 0);
    while (u_display.cycle < frame_end(u_display.frame_index) + 10)
      @(posedge clk_core);
  endtask

  task automatic wait_frame_started(input int k);
    step = $sformatf("wait for displayed frame %0d", k);
    wait (u_display.frame_index >= k || u_display.done);
  endtask

  // Settings for displayed frame k, written during frame k - 1 after a random
  // delay that still leaves room for the writes before the frame boundary.
  task automatic update_for_frame(input int k, input int source, input bit late = 0);
    longint slack;
    int writes;
    wait_frame_started(k - 1);
    step = $sformatf("settings for displayed frame %0d", k);
    writes = writes_of(source) + 4;
    slack = frame_end(k - 1) - u_display.cycle - longint'(writes) * apb_in_core_cycles(3) - 120;
    if (slack > 0)
      core_wait(late ? int'(slack) : $urandom_range(int'(slack)));
    wait_update_idle();
    program_frame(source);
    assign_frame(k, source);
    request_update();
    if (u_display.frame_index != k - 1 || u_display.cycle + 30 > frame_end(k - 1))
      fail($sformatf("bench: the update for displayed frame %0d was requested too late", k));
  endtask

  task automatic wait_checked(input int frames);
    step = "wait for the checked frames";
    wait (u_display.done);
    if (capture_on) begin
      step = "wait for the capture beats";
      for (int c = 0; c < 4 * display_beats + 200 && !u_capture.done; c++)
        @(posedge clk_core);
      if (!u_capture.done)
        fail($sformatf("capture: %0d of %0d beats arrived", u_capture.beats_checked, frames * capture_beats));
    end
    core_wait(200);
    for (int p = 0; p < 4; p++)
      if (!u_fabric.fetched_through(p, frames - 1))
        fail($sformatf("fetch %s: frame %0d line %0d beat %0d reached, frames to %0d not fully requested",
                       plane_name(p), u_fabric.current_frame[p], u_fabric.current_line[p],
                       u_fabric.current_beat[p], frames - 1));
  endtask

  // Case frames 0 to frames - 1 in order, from a disabled display.
  task automatic run_case(input int frames, input bit late_updates = 0);
    if (frames > case_frames)
      frames = case_frames;
    set_watchdog(2000.0 + 3.0 * frames * frame_cycles(0) * core_period + 40.0 * APB_PERIOD * register_entries);
    step = "settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(frames);
    request_update();
    for (int k = 1; k < frames; k++)
      update_for_frame(k, k, late_updates);
    wait_checked(frames);
  endtask

  function automatic int frame_cycles(input int source);
    return int'((case_settings[source][REG_H_TOTAL >> 2] & 32'h1FFF) / 2
                * (case_settings[source][REG_V_TOTAL >> 2] & 32'h1FFF));
  endfunction

  // STATUS
  task automatic check_status(input logic [6:0] expected_events, input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[4:0] !== expected_events[4:0])
      fail($sformatf("STATUS %h after %s, expected underflow and overflow bits %b", status, what,
                     expected_events[4:0]));
    if (expected_events[5] && !status[STATUS_UPDATE_DONE])
      fail($sformatf("STATUS %h after %s: UPDATE_DONE not set", status, what));
    if (expected_events[6] && !status[STATUS_VBLANK])
      fail($sformatf("STATUS %h after %s: VBLANK not set", status, what));
    if (status[31:7] != 0)
      fail($sformatf("STATUS %h has bits above 6", status));
  endtask

  // RESET SEQUENCES
  task automatic enable_checks();
    u_fabric.checks_on = 1;
    u_display.checks_on = 1;
    u_capture.checks_on = 1;
  endtask

  task automatic power_on();
    step = "power-on reset";
    rst_core_n = 0;
    rst_apb_n = 0;
    u_passthrough.hold_reset = 1;
    u_display.quiet = 1;
    u_capture.quiet = 1;
    reset_shadow();
    core_wait(8);
    enable_checks();
    fork
      begin
        apb_wait(6);
        #(APB_PERIOD * $urandom_range(999) / 1000.0);
        rst_apb_n = 1;
      end
      begin
        core_wait(CORE_RESET_CYCLES + 100);
        #(core_period * $urandom_range(999) / 1000.0);
        rst_core_n = 1;
      end
      begin
        repeat (4) @(posedge clk_fabric);
        u_passthrough.hold_reset = 0;
        repeat (4) @(posedge clk_fabric);
        u_passthrough.checks_on = 1;
      end
    join
    apb_wait(6);
  endtask

  // rst_core_n for exactly the given number of periods, asserted between
  // clock edges unless the caller has already chosen the moment.
  task automatic pulse_core_reset(input int cycles, input bit random_phase = 1);
    if (random_phase)
      #(core_period * $urandom_range(999) / 1000.0);
    rst_core_n = 0;
    #(cycles * core_period);
    rst_core_n = 1;
  endtask

  // rst_apb_n alone, at its minimum length in both clocks.
  task automatic pulse_apb_reset();
    real length;
    length = APB_RESET_CYCLES * APB_PERIOD;
    if (APB_RESET_CORE_CYCLES * core_period > length)
      length = APB_RESET_CORE_CYCLES * core_period;
    rst_apb_n = 0;
    #(length);
    rst_apb_n = 1;
    reset_shadow();
  endtask

  task automatic default_fabric();
    for (int p = 0; p < 4; p++) begin
      u_fabric.latency[p] = 60;
      u_fabric.ready_percent[p] = 100;
      u_fabric.gap_percent[p] = 0;
      u_fabric.hold_requests_until[p] = 0;
      u_fabric.hold_responses_until[p] = 0;
      u_fabric.skip_allowed[p] = 0;
    end
  endtask

  function automatic string case_for(input string default_name);
    return case_override != "" ? case_override : default_name;
  endfunction

  // TESTS
  // The run starts after every initial block has set its defaults.
  task automatic run_test();
    #0.01;
    default_fabric();
    u_capture.ready_mode = u_capture.READY_PACED;
    u_capture.ready_percent = 50;
    power_on();
    case (test_name)
      "workload":         test_workload();
      "scale":            test_plain(case_for("scale"));
      "case":             test_plain(case_for("scale"));
      "blend":            test_blend();
      "capture_perm":     test_capture_perm();
      "backpressure":     test_backpressure();
      "underflow":        test_underflow();
      "capture_overflow": test_capture_overflow();
      "core_reset":       test_core_reset();
      "apb_reset":        test_apb_reset();
      "fabric_reset":     test_fabric_reset();
      "all_resets":       test_all_resets();
      "registers":        test_registers();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // Sustained throughput at a fabric latency near the maximum round trip.
  task automatic test_workload();
    real pixels_per_cycle;
    load_case(case_for("workload"));
    if (failures > 0)
      return;
    // g0 covers the whole active area, so it uses 128 beats in every 180
    // cycles; the 128 credits cover that only below 180 cycles of latency.
    for (int p = 0; p < 4; p++)
      u_fabric.latency[p] = 230;
    u_fabric.latency[2] = 160;
    run_case(case_frames);
    pixels_per_cycle = u_display.region_cycles == 0 ? 0.0 : real'(u_display.good_pixels) / u_display.region_cycles;
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    if (pixels_per_cycle < 2.0)
      fail($sformatf("pixels_per_cycle %0.3f is below 2.0", pixels_per_cycle));
    check_status(7'b110_0000, "the workload");
  endtask

  task automatic test_plain(input string name);
    load_case(name);
    if (failures > 0)
      return;
    run_case(case_frames);
    check_status(7'b110_0000, name);
  endtask

  // Settings for the frame after the current one, whenever the APB side is
  // free; returns the displayed frame that takes them.
  task automatic update_next(input int source, output int taken);
    int k;
    step = $sformatf("settings of case frame %0d", source);
    wait_update_idle();
    program_frame(source);
    k = u_display.frame_index;
    if (k < 0 || u_display.cycle + apb_in_core_cycles(3) + 80 > frame_end(k)) begin
      wait_frame_started(k + 1);
      k = k + 1;
      core_wait(2);
    end
    assign_frame(k + 1, source);
    request_update();
    if (u_display.frame_index != k || u_display.cycle + 30 > frame_end(k))
      fail($sformatf("bench: the update for displayed frame %0d was requested too late", k + 1));
    taken = k + 1;
  endtask

  // Non-permutations of ZORDER get PSLVERR and leave the staged value.
  task automatic write_bad_zorder();
    logic [7:0] value;
    logic [31:0] staged_value;
    logic [7:0] fixed [5] = '{8'h00, 8'hFF, 8'h7A, 8'hE5, 8'h1B ^ 8'h03};
    staged_value = staged_shadow[REG_ZORDER >> 2];
    for (int i = 0; i < 6; i++) begin
      if (i < 5) begin
        value = fixed[i];
      end else begin
        do
          value = 8'($urandom);
        while (is_permutation(value));
      end
      apb_write(REG_ZORDER, {24'h0, value}, 1);
      apb_expect(REG_ZORDER, staged_value, "ZORDER after a non-permutation");
    end
  endtask

  task automatic test_blend();
    load_case(case_for("blend"));
    if (failures > 0)
      return;
    set_watchdog(2000.0 + 3.0 * case_frames * frame_cycles(0) * core_period + 80.0 * APB_PERIOD * register_entries);
    step = "settings for displayed frame 0";
    program_frame(0);
    write_bad_zorder();
    assign_frame(0, 0);
    arm_checkers(case_frames);
    request_update();
    for (int k = 1; k < case_frames; k++) begin
      wait_update_idle();
      write_bad_zorder();
      update_for_frame(k, k);
    end
    wait_checked(case_frames);
    check_status(7'b110_0000, "blend");
  endtask

  task automatic test_capture_perm();
    load_case(case_for("capture_perm"));
    if (failures > 0)
      return;
    if (!capture_on)
      fail("capture_perm: the case has capture off");
    run_case(case_frames, 1);
    check_status(7'b110_0000, "capture_perm");
  endtask

  task automatic test_backpressure();
    load_case(case_for("blend"));
    if (failures > 0)
      return;
    for (int p = 0; p < 4; p++) begin
      u_fabric.latency[p] = $urandom_range(20, 100);
      u_fabric.ready_percent[p] = 70;
      u_fabric.gap_percent[p] = 25;
    end
    u_capture.ready_percent = 30;
    run_case(case_frames);
    check_status(7'b110_0000, "backpressure");
    for (int p = 0; p < 4; p++)
      $display("fetch %s: latency %0d, %0d requests, at most %0d in flight", plane_name(p), u_fabric.latency[p],
               u_fabric.accepted[p], u_fabric.max_outstanding[p]);
    reset_core_and_apb();
    owed_response_scenario();
  endtask

  // At the end of every frame but the last, v0 still owes the response to its last request,
  // and the fabric returns it in the frame start cycle. The channel takes it in the next
  // cycle, in which it neither issues nor pops, and must still fetch the whole new frame.
  task automatic owed_response_scenario();
    longint boundary [MAX_FRAMES];
    longint start;
    int reached;
    string cycles;
    make_late_line_case();
    default_fabric();
    set_watchdog(4000.0 + 3.0 * case_frames * frame_cycles(0) * core_period + 200.0 * APB_PERIOD);
    step = "late-line settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(case_frames);
    request_update();
    fork
      for (int k = 1; k < case_frames; k++)
        update_for_frame(k, k);

      // Every channel restarts in the same cycle, so the first request of v1 marks the frame
      // start, and the next one follows a frame length later.
      for (int k = 0; k + 1 < case_frames; k++) begin
        step = $sformatf("frame start of displayed frame %0d", k);
        wait (u_fabric.first_request[1][k] != 0);
        boundary[k] = u_fabric.first_request[1][k] - RESTART_CYCLES + frame_cycles(k);
        u_fabric.pinned_response[0][k] = boundary[k];
      end
    join
    wait_checked(case_frames);

    // the owed response and its frame start, seen at the ports
    reached = 0;
    for (int k = 0; k + 1 < case_frames; k++) begin
      start = u_fabric.first_request[1][k + 1] - RESTART_CYCLES;
      if (start == boundary[k] && start inside {u_fabric.sole_responses[0]}) begin
        reached++;
        $display("backpressure: frame start %0d in cycle %0d, the last v0 request of frame %0d presented %0d cycles before",
                 k + 1, start, k, start - u_fabric.last_request[0][k]);
      end else begin
        cycles = "";
        foreach (u_fabric.sole_responses[0][i])
          cycles = $sformatf("%s %0d", cycles, u_fabric.sole_responses[0][i]);
        $display("backpressure: frame start %0d in cycle %0d, expected %0d; v0 responses that were all it owed:%s",
                 k + 1, start, boundary[k], cycles);
      end
    end
    $display("backpressure: %0d of %0d frame starts with a v0 response owed and returned in that cycle", reached,
             case_frames - 1);
    if (reached != case_frames - 1)
      fail($sformatf("backpressure: a v0 response owed at a frame start reached %0d of %0d times", reached,
                     case_frames - 1));
    check_status(7'b110_0000, "the late-line frames");
  endtask

  // A stall of one channel in mid-line, as long as the round trip allows.
  // The stall is the longest legal round trip unless a case needs a longer one to use up its lead; the
  // underflow may then show on more lines after the stall.
  task automatic underflow_scenario(input string name, input int plane, input int stall_cycles = MAX_ROUND_TRIP,
                                    input int late_lines = 2);
    int stall_line;
    longint stall_start;
    longint stall_end;
    longint close;
    int line_cycles;
    logic [31:0] status;
    load_case(name);
    if (failures > 0)
      return;
    if (!u_display.have_alternate) begin
      fail($sformatf("%s: no disp_without file", name));
      return;
    end
    default_fabric();
    u_fabric.latency[plane] = 4;
    u_fabric.skip_allowed[plane] = plane >= 2;
    set_watchdog(4000.0 + 3.0 * case_frames * frame_cycles(0) * core_period + 40.0 * APB_PERIOD * register_entries);
    apb_write(REG_STATUS, 32'h7F);
    apb_write(REG_IRQ_EN, 32'h1 << plane);
    step = "settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(case_frames);
    request_update();
    fork
      for (int k = 1; k < case_frames; k++)
        update_for_frame(k, k);
      begin
        stall_line = 1;
        wait_frame_started(1);
        wait (u_display.frame_index == 1 && u_display.line_in_frame >= stall_line && u_display.in_line);
        line_cycles = u_display.line_cycles[1];
        core_wait(int'(case_settings[1][REG_H_ACTIVE >> 2]) / 8);
        stall_start = u_fabric.cycle;
        u_display.alternate_open = 1;
        u_fabric.hold_requests_until[plane] = stall_start + stall_cycles;
        u_fabric.hold_responses_until[plane] = stall_start + stall_cycles;
        stall_end = stall_start + stall_cycles;
        close = stall_end + u_fabric.latency[plane] + (plane >= 2 ? 32 : late_lines * line_cycles);
        wait (u_fabric.cycle >= close);
        u_display.alternate_open = 0;
        $display("%s: stall of %s from frame 1 line %0d, cycles %0d to %0d, underflow allowed to cycle %0d",
                 name, plane_name(plane), stall_line, stall_start, stall_end, close);
      end
    join
    wait_checked(case_frames);
    $display("%s: %0d beats in %0d lines without %s, %0d lines skipped by the fetch", name,
             u_display.deviated_beats, u_display.deviated_lines, plane_name(plane), u_fabric.skipped_lines[plane]);
    if (u_display.deviated_beats == 0)
      fail($sformatf("%s: the stall did not make %s underflow", name, plane_name(plane)));

    // Only a few requests are in flight when the held responses run out, so the line that underflows
    // still has requests to issue, and a graphics channel must skip them.
    if (plane >= 2 && u_fabric.skipped_lines[plane] == 0)
      fail($sformatf("%s: %s underflowed and requested the rest of its line", name, plane_name(plane)));
    check_status(7'b110_0000 | (7'h1 << plane), name);
    expect_irq("underflow");
    if (!apb_irq)
      fail($sformatf("%s: apb_irq low with UNDERFLOW_%s enabled", name, plane_name(plane).toupper()));
    apb_write(REG_STATUS, 32'h1 << plane);
    apb_read(REG_STATUS, status);
    if (status[plane])
      fail($sformatf("%s: UNDERFLOW_%s still set after writing 1 to it", name, plane_name(plane).toupper()));
    expect_irq("underflow cleared");
    apb_write(REG_IRQ_EN, 0);
    u_fabric.skip_allowed[plane] = 0;
  endtask

  task automatic reset_core_and_apb();
    step = "reset of core and APB";
    disarm_checkers();
    fork
      pulse_core_reset(CORE_RESET_CYCLES + 100);
      pulse_apb_reset();
    join
    apb_wait(6);
    u_display.quiet = 1;
    u_capture.quiet = 1;
  endtask

  task automatic test_underflow();
    underflow_scenario(case_for("underflow_g0"), 2);
    reset_core_and_apb();
    u_display.clear();
    underflow_scenario("underflow_g1", 3);
    reset_core_and_apb();
    u_display.clear();
    underflow_scenario("underflow_v0", 0);
    reset_core_and_apb();
    u_display.clear();
    // At 2x vertical a source line lasts two output lines, so the FIFO and line buffer hold about 340
    // cycles of lead; a stall of 800 cycles, beyond the fabric's legal round trip, is needed to use it up.
    underflow_scenario("underflow_v0_2x", 0, 800, 4);
  endtask

  task automatic test_capture_overflow();
    int before_hold;
    int after_hold;
    load_case(case_for("capture_perm"));
    if (failures > 0)
      return;
    if (!capture_on) begin
      fail("capture_overflow: the case has capture off");
      return;
    end
    set_watchdog(4000.0 + 3.0 * case_frames * frame_cycles(0) * core_period + 40.0 * APB_PERIOD * register_entries);
    apb_write(REG_IRQ_EN, 32'h1 << STATUS_CAP_OVERFLOW);
    step = "settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(case_frames);
    u_capture.overflow_allowed = 1;
    request_update();
    fork
      for (int k = 1; k < case_frames; k++)
        update_for_frame(k, k);
      begin
        wait_frame_started(1);
        wait (u_display.frame_index == 1 && u_display.line_in_frame >= 2);
        before_hold = u_capture.frame_index == 1 ? u_capture.beat_in_frame : -1;
        u_capture.ready_mode = u_capture.READY_LOW;
        core_wait(u_display.line_cycles[1] + 40);
        u_capture.ready_mode = u_capture.READY_PACED;
      end
    join
    wait_checked(case_frames);
    after_hold = u_capture.delivered_before_drop - before_hold;
    $display("capture_overflow: %0d beats of frame 1 before the hold, %0d after it", before_hold, after_hold);
    if (u_capture.truncated_frame != 1)
      fail($sformatf("capture_overflow: frame 1 was not cut short (truncated frame %0d)", u_capture.truncated_frame));
    else if (before_hold < 0 || after_hold < 8 || after_hold > 9)
      fail($sformatf("capture_overflow: %0d beats delivered after the receiver stopped, expected the 8 buffered",
                     after_hold));
    check_status(7'b110_0000 | (7'h1 << STATUS_CAP_OVERFLOW), "capture overflow");
    expect_irq("capture overflow");
    if (!apb_irq)
      fail("capture_overflow: apb_irq low with CAP_OVERFLOW enabled");
  endtask

  // rst_core_n alone while g0 has its credits in flight at a long latency
  // and v0 has a request held by the fabric.
  task automatic test_core_reset();
    longint release_cycle;
    realtime release_time;
    int in_flight;
    bit pending;
    load_case(case_for("workload"));
    if (failures > 0)
      return;
    set_watchdog(20000.0 + 6.0 * frame_cycles(0) * core_period + 80.0 * APB_PERIOD * register_entries);
    step = "settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(1);
    request_update();

    // long latency on g0 and a held request on v0 from the end of frame 0
    wait (u_display.frame_index == 0 && u_display.line_in_frame >= u_display.active_lines[0] - 1);
    u_fabric.latency[2] = 240;
    u_fabric.hold_requests_until[0] = u_fabric.cycle + 100_000;
    wait (u_display.done);
    wait_update_idle();
    request_update();
    step = "wait for the credits in flight";
    for (int c = 0; c < 600 && !(u_fabric.outstanding(2) >= 120 && u_fabric.waiting[0]); c++)
      @(posedge clk_core);
    in_flight = u_fabric.outstanding(2);
    pending = u_fabric.waiting[0];
    $display("core_reset: g0 has %0d requests in flight, v0 request waiting %b", in_flight, pending);
    if (in_flight < 100 || !pending)
      fail($sformatf("core_reset: scenario not reached (g0 in flight %0d, v0 waiting %b)", in_flight, pending));

    step = "core reset";
    disarm_checkers();
    for (int p = 0; p < 4; p++) begin
      u_fabric.entered_reset[p] = 0;
      u_fabric.drain_requests[p] = 0;
    end
    #(core_period * $urandom_range(999) / 1000.0);
    release_time = $realtime + 700 * core_period;
    rst_core_n = 0;
    core_wait(20);
    apb_expect(REG_ID, ID_VALUE, "ID in core reset");
    apb_expect(REG_UPDATE, 1, "UPDATE in core reset");
    apb_write(REG_IRQ_EN, 32'h55);
    apb_expect(REG_IRQ_EN, 32'h55, "IRQ_EN in core reset");
    apb_write(REG_IRQ_EN, 0);
    apb_write(REG_BG_COLOR, 1, 1);
    apb_write(REG_STATUS, 32'h7F);
    #(release_time - 20 * core_period - $realtime);
    for (int p = 0; p < 4; p++) begin
      if (!u_fabric.entered_reset[p])
        fail($sformatf("core_reset: fetch %s never entered reset (req_valid and rsp_ready low)", plane_name(p)));
      if (u_fabric.outstanding(p) != 0)
        fail($sformatf("core_reset: fetch %s still owes %0d responses at the end of the reset", plane_name(p),
                       u_fabric.outstanding(p)));
    end
    if (u_fabric.drain_requests[0] == 0)
      fail("core_reset: the waiting v0 request was not accepted during the drain");

    // the pending update is taken at once, then a full frame is checked
    default_fabric();
    assign_frame(0, 0);
    arm_checkers(2);
    #(release_time - $realtime);
    rst_core_n = 1;
    release_cycle = u_display.cycle;
    step = "frames after the core reset";
    update_for_frame(1, 1);
    wait_checked(2);
    if (u_display.sof_cycle[0] - release_cycle > 30 + longint'(u_display.blank_lines[0]) * u_display.line_cycles[0] + 40)
      fail($sformatf("core_reset: first frame starts %0d cycles after release", u_display.sof_cycle[0] - release_cycle));
    check_status(7'b010_0000, "the frames after the core reset");
  endtask

  // Staged registers read their reset values.
  task automatic expect_reset_values(input string what);
    logic [31:0] data;
    for (int w = 0; w < 128; w++)
      if (staged_mask(12'(w * 4)) != 0)
        apb_expect(12'(w * 4), staged_reset(12'(w * 4)), what);
    apb_expect(REG_IRQ_EN, 0, what);
    apb_expect(REG_UPDATE, 0, what);
    apb_read(REG_STATUS, data);
    if ((data & ~32'h40) != 0)
      fail($sformatf("STATUS %h after %s", data, what));
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    int taken;
    int last;
    load_case(case_for("blend"));
    if (failures > 0)
      return;
    set_watchdog(20000.0 + 12.0 * frame_cycles(0) * core_period + 200.0 * APB_PERIOD * register_entries);

    // mid-traffic, with staged writes and IRQ_EN set
    step = "settings for displayed frame 0";
    program_frame(0);
    assign_frame(0, 0);
    arm_checkers(MAX_FRAMES - 1);
    request_update();
    update_for_frame(1, 1);
    wait_frame_started(1);
    wait_update_idle();
    program_frame(2);
    apb_write(REG_IRQ_EN, 32'h60);
    expect_irq("before the APB reset");
    core_wait($urandom_range(100));
    step = "APB reset in mid-traffic";
    fork
      pulse_apb_reset();
      begin
        apb_wait(2);
        apb_read(REG_ID, data, 0, 12);
        if (data != ID_VALUE)
          fail($sformatf("APB: ID read across the reset returns %h", data));
      end
    join
    expect_reset_values("an APB reset in mid-traffic");
    expect_irq("after the APB reset");
    update_next(2, taken);
    update_next(3, taken);
    last = taken;
    u_display.frames_to_check = last + 1;
    u_capture.frames_to_check = last + 1;
    wait_checked(last + 1);
    $display("apb_reset: case frame 1 shown in displayed frames 1 to %0d", last - 2);

    // each cycle of an update handshake
    reset_core_and_apb();
    handshake_sweep(0);
  endtask

  // Settings A (case frame 0) on the display from the next frame start.
  task automatic show_settings_a();
    write_staged(case_settings[0]);
    request_update();
    wait_update_idle();
    assign_frame(0, 0);
    arm_checkers(MAX_FRAMES - 1);
    wait_frame_started(0);
  endtask

  task automatic wait_for_frame(input int k, output bit started);
    for (int c = 0; c < frame_cycles(0) + 300 && u_display.frame_index < k; c++)
      @(posedge clk_core);
    started = u_display.frame_index >= k;
  endtask

  // An update from settings A to B, with a reset at an offset from the end
  // of the frame that takes it. Side 0 resets the APB side, 1 the core, 2
  // both. An offset of 100 cycles or more before the frame end must act
  // before the copy, one of 10 cycles or more after it must act after the
  // copy, and between the two the outcome may only change once.
  task automatic handshake_sweep(input int side);
    logic [29:0] colors [4];
    logic [31:0] data;
    int trials;
    int offset [32];
    bit after_copy [32];
    int k;
    longint boundary;
    bit started;
    string side_name;
    string side_names [3] = '{"APB", "core", "both"};
    string result;
    colors[0] = 30'h0AB_CDEF;
    colors[1] = 30'h155_5555;
    colors[2] = 30'h2AA_AAAA;
    colors[3] = 30'h3FF_0000;
    make_solid_case(colors);
    for (int c = 0; c < 4; c++)
      case_settings[c][REG_V_TOTAL >> 2] = 20;
    default_fabric();
    side_name = side_names[side];
    trials = side == 2 ? 6 : 20;
    set_watchdog(5000.0 + trials * (20.0 * frame_cycles(0) * core_period + 100.0 * APB_PERIOD));
    step = "settings A";
    show_settings_a();

    for (int trial = 0; trial < trials; trial++) begin
      offset[trial] = (side == 2 ? -60 + 30 * trial : -130 + 10 * trial) + $urandom_range(9);
      step = $sformatf("%s reset trial %0d at offset %0d", side_name, trial, offset[trial]);
      apb_write(REG_STATUS, 32'h7F);
      wait_after_frame();
      k = u_display.frame_index + 1;
      apb_write(REG_BG_COLOR, {2'b00, colors[1]});
      assign_frame(k + 1, 0, 1);
      request_update();
      boundary = frame_end(k - 1) + frame_cycles(0);
      wait (u_display.cycle >= boundary + offset[trial]);
      #(core_period * $urandom_range(1, 999) / 1000.0);

      if (side == 0) begin
        pulse_apb_reset();
        apb_read(REG_ID, data, 0, 8);
        if (data != ID_VALUE)
          fail($sformatf("APB: ID read in the first cycle after release returns %h", data));
        apb_expect(REG_UPDATE, 0, "UPDATE after the APB reset");
        apb_expect(REG_BG_COLOR, 0, "BG_COLOR after the APB reset");
        apb_expect(REG_CTRL, 0, "CTRL after the APB reset");
        wait_for_frame(k + 1, started);
        if (!started) begin
          fail($sformatf("APB reset trial %0d: the display stopped", trial));
          return;
        end
        after_copy[trial] = u_display.chosen_source[k + 1] == 1;
        core_wait(apb_in_core_cycles(8));
        apb_read(REG_STATUS, data);
        if (data[STATUS_UPDATE_DONE])
          fail($sformatf("APB reset trial %0d: UPDATE_DONE set after the reset", trial));
        expect_irq("after the APB reset");
        disarm_checkers();
      end else begin
        disarm_checkers();
        fork
          pulse_core_reset(CORE_RESET_CYCLES, 0);
          if (side == 2)
            pulse_apb_reset();
        join
        assign_frame(0, 1);
        arm_checkers(1);
        wait_for_frame(0, started);
        after_copy[trial] = !started;
        if (started) begin
          if (side == 2)
            fail($sformatf("both resets trial %0d: an update was taken after the resets", trial));
          wait (u_display.done);
        end else begin
          u_display.quiet = 1;
          core_wait(frame_cycles(0));
        end
        disarm_checkers();
        u_display.quiet = 0;
        wait_update_idle();
        apb_read(REG_STATUS, data);
        if (side == 1 && !data[STATUS_UPDATE_DONE])
          fail($sformatf("core reset trial %0d: UPDATE_DONE not set once the handshake is idle", trial));
        if (side == 2)
          expect_reset_values("both resets");
      end
      if (side == 0)
        result = after_copy[trial] ? "new settings kept" : "update cancelled";
      else if (side == 1)
        result = after_copy[trial] ? "update lost" : "update taken after release";
      else
        result = "display disabled, no update";
      $display("%0s reset %0d cycles from the frame end: %0s", side_name, offset[trial], result);
      show_settings_a();
    end

    if (side == 2)
      return;
    for (int trial = 0; trial < trials; trial++) begin
      if (offset[trial] <= -100 && after_copy[trial])
        fail($sformatf("%s reset %0d cycles before the frame end acted after the copy", side_name, offset[trial]));
      if (offset[trial] >= 10 && !after_copy[trial])
        fail($sformatf("%s reset %0d cycles after the frame end acted before the copy", side_name, offset[trial]));
      if (trial > 0 && after_copy[trial - 1] && !after_copy[trial])
        fail($sformatf("%s reset: outcome changes back between offsets %0d and %0d", side_name,
                       offset[trial - 1], offset[trial]));
    end
  endtask

  task automatic test_fabric_reset();
    load_case(case_for("scale"));
    if (failures > 0)
      return;
    fork
      run_case(case_frames);
      repeat (60) begin
        repeat ($urandom_range(5, 40)) @(posedge clk_fabric);
        u_passthrough.reset_request = $urandom_range(1, 4);
        wait (u_passthrough.reset_request == 0);
      end
    join
    repeat (20) @(posedge clk_fabric);
    $display("fabric_reset: %0d resets, %0d beats in, %0d out, %0d dropped, %0d in the first cycle after release",
             u_passthrough.resets_applied, u_passthrough.beats_in, u_passthrough.beats_out,
             u_passthrough.beats_dropped, u_passthrough.first_cycle_beats);
    if (u_passthrough.first_cycle_beats < 60 || u_passthrough.beats_dropped == 0)
      fail("fabric_reset: scenario not reached");
    check_status(7'b110_0000, "fabric resets");
  endtask

  task automatic test_all_resets();
    int reset_at;
    load_case(case_for("workload"));
    if (failures > 0)
      return;

    // Random traffic, then every reset at its minimum length. The traffic
    // may make planes underflow, so its beats are followed but not compared.
    for (int p = 0; p < 4; p++) begin
      u_fabric.latency[p] = $urandom_range(20, 200);
      u_fabric.ready_percent[p] = 80;
      u_fabric.gap_percent[p] = 10;
      u_fabric.skip_allowed[p] = 1;
    end
    u_capture.ready_percent = 20;
    u_display.compare_on = 0;
    u_capture.compare_on = 0;
    reset_at = $urandom_range(200, 2 * frame_cycles(0));
    set_watchdog(40000.0 + 10.0 * frame_cycles(0) * core_period + 200.0 * APB_PERIOD * register_entries);
    run_case(2);
    core_wait(reset_at);
    u_display.compare_on = 1;
    u_capture.compare_on = 1;
    step = "all resets";
    disarm_checkers();
    $display("all_resets: resets %0d cycles into the display, %0d %0d %0d %0d requests in flight", reset_at,
             u_fabric.outstanding(0), u_fabric.outstanding(1), u_fabric.outstanding(2), u_fabric.outstanding(3));
    for (int p = 0; p < 4; p++)
      u_fabric.entered_reset[p] = 0;
    #(core_period * $urandom_range(999) / 1000.0);
    fork
      pulse_core_reset(CORE_RESET_CYCLES, 0);
      pulse_apb_reset();
      u_passthrough.reset_request = 1;
    join
    default_fabric();
    u_capture.ready_percent = 50;
    apb_wait(1);
    expect_reset_values("all resets");
    for (int p = 0; p < 4; p++)
      if (!u_fabric.entered_reset[p])
        $display("all_resets: fetch %s released before its drain ended (%0d responses due)", plane_name(p),
                 u_fabric.outstanding(p));
    u_display.quiet = 1;
    u_capture.quiet = 1;
    core_wait(100);
    run_case(2);
    check_status(7'b110_0000, "all resets");

    // each offset of an update handshake
    reset_core_and_apb();
    handshake_sweep(1);
    reset_core_and_apb();
    handshake_sweep(2);
  endtask

  task automatic test_registers();
    logic [29:0] colors [4];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] zorder;
    logic [11:0] address;
    longint written;
    register_image_t settings;
    set_watchdog(400_000.0);

    // reset values and the register map
    step = "reset values";
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    expect_reset_values("power-on reset");
    step = "read and write";
    for (int w = 0; w < 1024; w++) begin
      address = 12'(w * 4);
      if (w >= 128 && w % 16 != 0 && w != 1023)
        continue;
      if (address == REG_ZORDER || address == REG_ID || address == REG_UPDATE || address == REG_STATUS ||
          address == REG_IRQ_EN)
        continue;
      if (staged_mask(address) != 0) begin
        for (int i = 0; i < 4; i++) begin
          pattern = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : $urandom;
          apb_write(address, pattern);
          apb_expect(address, pattern & staged_mask(address), "read back");
        end
        apb_write(address | 12'h2, 32'hFFFF_FFFF);
        apb_expect(address, staged_mask(address), "write with address bits 1:0 set");
        apb_write(address, staged_reset(address));
      end else begin
        apb_read(address, data, 1);
        if (data != 0)
          fail($sformatf("APB: unmapped address %h reads %h", address, data));
        apb_write(address, 32'hFFFF_FFFF, 1);
      end
    end
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_EN, 32'h7F, "IRQ_EN");
    apb_write(REG_IRQ_EN, 0);
    apb_write(REG_UPDATE, 0);
    apb_write(REG_STATUS, 0);
    expect_reset_values("writes to the whole map");

    // every ZORDER value
    step = "ZORDER values";
    zorder = 32'hE4;
    for (int v = 0; v < 256; v++) begin
      apb_write(REG_ZORDER, v, !is_permutation(8'(v)));
      if (is_permutation(8'(v)))
        zorder = v;
      apb_expect(REG_ZORDER, zorder, "ZORDER");
    end
    apb_write(REG_ZORDER, 32'hE4);

    // update rules with the display running
    step = "update pending";
    colors[0] = 30'h012_3456;
    colors[1] = 30'h3ED_CBA9;
    colors[2] = 30'h000_0000;
    colors[3] = 30'h3FF_FFFF;
    make_solid_case(colors);
    for (int c = 0; c < 4; c++)
      case_settings[c][REG_V_TOTAL >> 2] = 40;
    show_settings_a();
    apb_read(REG_STATUS, data);
    if (!data[STATUS_UPDATE_DONE] || !data[STATUS_VBLANK])
      fail($sformatf("STATUS %h after an update, expected UPDATE_DONE and VBLANK", data));
    apb_write(REG_STATUS, 32'h1 << STATUS_UPDATE_DONE);
    apb_read(REG_STATUS, data);
    if (data[STATUS_UPDATE_DONE])
      fail("STATUS: UPDATE_DONE still set after writing 1 to it");
    apb_write(REG_IRQ_EN, 32'h1 << STATUS_UPDATE_DONE);
    expect_irq("UPDATE_DONE cleared");
    wait_after_frame();
    apb_write(REG_BG_COLOR, {2'b00, colors[1]});
    assign_frame(u_display.frame_index + 2, 1);
    request_update();
    apb_expect(REG_UPDATE, 1, "UPDATE while pending");
    apb_write(REG_BG_COLOR, {2'b00, colors[2]}, 1);
    apb_expect(REG_BG_COLOR, {2'b00, colors[1]}, "BG_COLOR after a write while pending");
    apb_write(REG_ZORDER, 32'h1B, 1);
    apb_write(plane_reg(2, OFF_WIN_X), 32'h10, 1);
    apb_write(REG_UPDATE, 1, 1);
    apb_write(REG_IRQ_EN, 32'h1 << STATUS_UPDATE_DONE);
    apb_expect(REG_ZORDER, 32'hE4, "ZORDER after a write while pending");
    apb_expect(plane_reg(2, OFF_WIN_X), 0, "g0 WIN_X after a write while pending");
    wait_update_idle();
    apb_read(REG_STATUS, data);
    if (!data[STATUS_UPDATE_DONE])
      fail($sformatf("STATUS %h: UPDATE_DONE not set when the update returned to idle", data));
    expect_irq("UPDATE_DONE");
    if (!apb_irq)
      fail("apb_irq low with UPDATE_DONE set and enabled");
    apb_write(REG_STATUS, 32'h1 << STATUS_UPDATE_DONE);
    expect_irq("UPDATE_DONE cleared again");
    wait_frame_started(u_display.frame_index + 2);

    // an update while the display is disabled is taken at once
    step = "update while disabled";
    apb_write(REG_CTRL, 0);
    assign_frame(u_display.frame_index + 1, 1);
    request_update();
    wait_update_idle();
    disarm_checkers();
    u_display.quiet = 1;
    core_wait(2 * frame_cycles(1));
    apb_write(REG_STATUS, 32'h1 << STATUS_VBLANK);
    apb_wait(6);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_VBLANK])
      fail("STATUS: VBLANK not set while the display is disabled");
    apb_write(REG_IRQ_EN, 32'h1 << STATUS_VBLANK);
    expect_irq("VBLANK");
    write_staged(case_settings[0]);
    assign_frame(0, 0);
    arm_checkers(2);
    request_update();
    written = u_display.cycle;
    wait (u_display.done);
    if (u_display.sof_cycle[0] - written > 20 + longint'(u_display.blank_lines[0]) * u_display.line_cycles[0] + 60)
      fail($sformatf("an update with the display disabled started its frame %0d cycles after the request",
                     u_display.sof_cycle[0] - written));

    // every event bit, then write-1-to-clear one at a time
    step = "status events";
    settings = case_settings[0];
    settings[REG_CTRL >> 2] = 3;
    settings[REG_V_TOTAL >> 2] = 5;
    for (int p = 0; p < 4; p++) begin
      settings[plane_reg(p, OFF_P_CTRL) >> 2] = 1;
      settings[plane_reg(p, OFF_BASE_LO) >> 2] = 32'h1_0000 * (p + 1);
      settings[plane_reg(p, OFF_STRIDE) >> 2] = 64;
      settings[plane_reg(p, OFF_WIN_W) >> 2] = 16;
      settings[plane_reg(p, OFF_WIN_H) >> 2] = 4;
      if (p < 2) begin
        settings[plane_reg(p, OFF_SRC_W) >> 2] = 16;
        settings[plane_reg(p, OFF_SRC_H) >> 2] = 4;
      end
      u_fabric.latency[p] = 200;
    end
    case_settings[2] = settings;
    u_capture.ready_mode = u_capture.READY_LOW;
    disarm_checkers();
    u_capture.quiet = 0;
    assign_frame(0, 2);
    for (int p = 0; p < 4; p++) begin
      u_fabric.skip_allowed[p] = p >= 2;
      u_fabric.arm_sequence(p);
    end
    apb_write(REG_STATUS, 32'h7F);
    write_staged(settings);
    request_update();
    core_wait(6 * frame_cycles(2) + 400);
    apb_read(REG_STATUS, data);
    if (data[4:0] != 5'h1F)
      fail($sformatf("STATUS %h after underflow in every plane and a capture overflow", data));
    apb_write(REG_CTRL, 0);
    request_update();
    wait_update_idle();
    core_wait(1000);
    for (int b = 0; b < 5; b++) begin
      apb_write(REG_IRQ_EN, 32'h1 << b);
      expect_irq($sformatf("status bit %0d set", b));
      apb_write(REG_STATUS, (32'h1 << b) | 32'hFFFF_FF80);
      apb_read(REG_STATUS, data);
      if (data[4:0] != 5'h1F & ~((5'h2 << b) - 5'h1))
        fail($sformatf("STATUS %h after clearing bit %0d", data, b));
      expect_irq($sformatf("status bit %0d cleared", b));
    end
    apb_write(REG_IRQ_EN, 0);
    u_capture.ready_mode = u_capture.READY_PACED;
    default_fabric();
  endtask

endmodule
