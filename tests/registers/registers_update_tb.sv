`timescale 1ns/1ps

module registers_update_tb;

  localparam real APB_PERIOD = 10.0;
  localparam real CORE_PERIODS [3] = '{0.833, 1.0, 2.5};
  localparam int  REGISTERS = 56;       // 8 global, then 12 for each plane
  localparam int  VIEWS = REGISTERS + 8;  // and fetch beats and lines of each plane
  localparam int  MAX_REPORTS = 10;

  // DESIGN PORTS
  logic             clk_apb = 1'b0;
  logic             rst_apb = 1'b1;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             apb_irq;
  logic             clk_core = 1'b0;
  logic             rst_core = 1'b1;
  logic             update_point = 1'b0;
  logic             next_disp_en;
  logic             cfg_cap_en;
  logic [12:0]      cfg_h_active;
  logic [12:0]      cfg_h_total;
  logic [12:0]      cfg_v_active;
  logic [12:0]      cfg_v_total;
  logic [29:0]      cfg_bg_color;
  logic [7:0]       cfg_zorder;
  logic [1:0]       cfg_cap_perm;
  logic [3:0]       cfg_plane_enable;
  logic [3:0][39:0] cfg_plane_base;
  logic [3:0][23:0] cfg_plane_stride;
  logic [3:0][12:0] cfg_win_x;
  logic [3:0][12:0] cfg_win_y;
  logic [3:0][12:0] cfg_win_w;
  logic [3:0][12:0] cfg_win_h;
  logic [3:0][11:0] cfg_fetch_beats;
  logic [3:0][12:0] cfg_fetch_lines;
  logic [1:0][11:0] cfg_src_w;
  logic [1:0][12:0] cfg_src_h;
  logic [1:0][16:0] cfg_step_x;
  logic [1:0][16:0] cfg_step_y;
  logic [3:0]       underflow = '0;
  logic             cap_overflow = 1'b0;
  logic             vblank = 1'b1;
  logic             scan_en = 1'b0;

  cmp_registers dut (.*);

  // CLOCKS
  // The core period changes between trials, and a stretched low phase moves its phase.
  real core_period = 1.0;
  real core_stretch = 0.0;

  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  initial begin
    #0.31;
    forever begin
      #(core_period / 2) clk_core = 1'b1;
      #(core_period / 2 + core_stretch) clk_core = 1'b0;
      core_stretch = 0.0;
    end
  end

  // RANDOM SOURCE
  logic [63:0] rng_state;

  function automatic int unsigned random_below(int unsigned n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return n == 0 ? 0 : 32'((rng_state >> 11) % 64'(n));
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
  endfunction

  // REGISTER TABLE
  // Index r < 8 is a global register from CTRL on; 8 + 12 * p + k is register k of plane p.
  function automatic bit mapped(int r);
    return r < 8 || (r - 8) / 12 < 2 || (r - 8) % 12 < 8;
  endfunction

  function automatic logic [11:0] address(int r);
    if (r < 8)
      return 12'(32'h010 + 4 * r);
    return 12'(32'h100 + 32'h40 * ((r - 8) / 12) + 4 * ((r - 8) % 12));
  endfunction

  function automatic logic [31:0] field_mask(int r);
    if (r < 8)
      case (r)
        0:       return 32'h3;
        5:       return 32'h3FFF_FFFF;
        6:       return 32'hFF;
        7:       return 32'h3;
        default: return 32'h1FFF;
      endcase
    case ((r - 8) % 12)
      0:       return 32'h1;
      1:       return 32'hFFFF_FFF8;
      2:       return 32'hFF;
      3:       return 32'hFF_FFF8;
      4, 6:    return 32'h1FFE;
      8:       return 32'hFFF;
      10, 11:  return 32'h1_FFFF;
      default: return 32'h1FFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int r);
    case (r)
      1:       return 32'd3840;
      2:       return 32'd4400;
      3:       return 32'd2160;
      4:       return 32'd2250;
      6:       return 32'hE4;
      default: return (r >= 8 && (r - 8) % 12 >= 10) ? 32'h1_0000 : 32'h0;
    endcase
  endfunction

  function automatic string register_name(int r);
    string names [12] = '{"CTRL", "BASE_LO", "BASE_HI", "STRIDE", "WIN_X", "WIN_Y", "WIN_W", "WIN_H",
                          "SRC_W", "SRC_H", "STEP_X", "STEP_Y"};
    string globals [8] = '{"CTRL", "H_ACTIVE", "H_TOTAL", "V_ACTIVE", "V_TOTAL", "BG_COLOR", "ZORDER",
                           "CAP_PERM"};
    if (r < 8)
      return globals[r];
    if (r >= REGISTERS)
      return $sformatf("fetch %s of plane %0d", (r - REGISTERS) % 2 ? "lines" : "beats", (r - REGISTERS) / 2);
    return $sformatf("%s of plane %0d", names[(r - 8) % 12], (r - 8) / 12);
  endfunction

  // VIEWS OF THE ACTIVE SET
  // A view is an active setting in register format, so that it can be compared with a staged set.
  typedef logic [31:0] register_set_t [REGISTERS];

  function automatic logic [31:0] expected_view(register_set_t set, int v);
    int p;
    int k;
    if (v >= REGISTERS) begin
      p = (v - REGISTERS) / 2;
      if ((v - REGISTERS) % 2 == 0)
        return p < 2 ? {21'd0, set[8 + 12 * p + 8][11:1]} : {20'd0, set[8 + 12 * p + 6][12:1]};
      return p < 2 ? set[8 + 12 * p + 9] : set[8 + 12 * p + 7];
    end
    if (!mapped(v))
      return '0;
    if (v >= 8 && (v - 8) % 12 == 0)
      return set[v] & set[0] & 32'h1;
    return set[v] & field_mask(v);
  endfunction

  function automatic logic [31:0] observed_view(int v);
    int p;
    int k;
    if (v >= REGISTERS) begin
      p = (v - REGISTERS) / 2;
      return (v - REGISTERS) % 2 == 0 ? 32'(cfg_fetch_beats[p]) : 32'(cfg_fetch_lines[p]);
    end
    if (v < 8)
      case (v)
        0:       return {30'd0, cfg_cap_en, next_disp_en};
        1:       return 32'(cfg_h_active);
        2:       return 32'(cfg_h_total);
        3:       return 32'(cfg_v_active);
        4:       return 32'(cfg_v_total);
        5:       return 32'(cfg_bg_color);
        6:       return 32'(cfg_zorder);
        default: return 32'(cfg_cap_perm);
      endcase
    p = (v - 8) / 12;
    k = (v - 8) % 12;
    case (k)
      0:       return 32'(cfg_plane_enable[p]);
      1:       return {cfg_plane_base[p][31:3], 3'b000};
      2:       return 32'(cfg_plane_base[p][39:32]);
      3:       return 32'(cfg_plane_stride[p]);
      4:       return 32'(cfg_win_x[p]);
      5:       return 32'(cfg_win_y[p]);
      6:       return 32'(cfg_win_w[p]);
      7:       return 32'(cfg_win_h[p]);
      8:       return p < 2 ? 32'(cfg_src_w[p[0]]) : '0;
      9:       return p < 2 ? 32'(cfg_src_h[p[0]]) : '0;
      10:      return p < 2 ? 32'(cfg_step_x[p[0]]) : '0;
      default: return p < 2 ? 32'(cfg_step_y[p[0]]) : '0;
    endcase
  endfunction

  function automatic int views_differing(register_set_t set);
    int count = 0;
    for (int v = 0; v < VIEWS; v++)
      if (observed_view(v) !== expected_view(set, v))
        count++;
    return count;
  endfunction

  function automatic string first_differences(register_set_t set);
    string text = "";
    int    shown = 0;
    for (int v = 0; v < VIEWS && shown < 3; v++)
      if (observed_view(v) !== expected_view(set, v)) begin
        text = {text, $sformatf("%s%s %h (wanted %h)", shown ? ", " : "", register_name(v), observed_view(v),
                                expected_view(set, v))};
        shown++;
      end
    return text;
  endfunction

  // A new set differs from the active set and from the reset values in every field of more than one bit.
  function automatic register_set_t new_set(register_set_t active);
    register_set_t set;
    logic [7:0]    zorder;
    int            order [4];
    for (int r = 0; r < REGISTERS; r++) begin
      set[r] = '0;
      if (!mapped(r))
        continue;
      if (r == 6) begin
        order = '{0, 1, 2, 3};
        do begin
          for (int i = 3; i > 0; i--) begin
            int j = random_below(i + 1);
            int t = order[i];
            order[i] = order[j];
            order[j] = t;
          end
          zorder = {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
        end while (zorder == active[6][7:0] || zorder == 8'hE4);
        set[r] = 32'(zorder);
      end else if ($countones(field_mask(r)) == 1 || r == 0) begin
        set[r] = random_word() & field_mask(r);
      end else begin
        do
          set[r] = random_word() & field_mask(r);
        while (set[r] == (active[r] & field_mask(r)) || set[r] == reset_value(r));
      end
    end
    return set;
  endfunction

  // APB DRIVER
  // Inputs change right after a clk_apb edge, and the response is sampled in the middle of the cycle.
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata,
                            output logic error);
    @(posedge clk_apb);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge clk_apb);
    #0.1;
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD / 2 - 0.1);
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge clk_apb);
        #0.1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        break;
      end
      @(posedge clk_apb);
      #0.1;
    end
  endtask

  // CHECKS
  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", message);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h at %0t: PSLVERR", data, addr, $realtime));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, addr, '0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h at %0t: PSLVERR", addr, $realtime));
  endtask

  // CORE SIDE
  // One update point is given, sampled by the core edge at update_sample.
  real update_sample;

  task automatic pulse_update_point(real not_before);
    while ($realtime < not_before)
      @(posedge clk_core);
    #0.05;
    update_point = 1'b1;
    @(posedge clk_core);
    update_sample = $realtime;
    #0.05;
    update_point = 1'b0;
  endtask

  // TRIALS
  register_set_t active;
  register_set_t staged;
  int            trials_wanted;
  int            late_takes, early_takes, cancelled, unreset_takes, middle_cancels;

  task automatic wait_idle();
    logic [31:0] rdata;
    int          polls = 0;
    do begin
      read_register(12'h004, rdata);
      polls++;
    end while (rdata[0] !== 1'b0 && polls < 50);
    if (rdata[0] !== 1'b0)
      fail($sformatf("UPDATE still pending at %0t", $realtime));
  endtask

  task automatic judge_copy(string trial, register_set_t requested, output bit taken);
    int to_new;
    int to_old;
    to_new = views_differing(requested);
    to_old = views_differing(active);
    taken = to_new == 0;
    if (to_new != 0 && to_old != 0)
      fail($sformatf("%s: the active set is neither the old nor the new one, %0d views off the new set: %s",
                     trial, to_new, first_differences(requested)));
  endtask

  task automatic run_trial(int trial);
    real         lead;
    real         apb_reset_edge;
    int          offset;
    int          length;
    bit          apb_reset;
    bit          taken;
    logic [31:0] rdata;
    string       name;

    core_period  = CORE_PERIODS[random_below(3)];
    core_stretch = 0.001 * random_below(1000);
    repeat (2) @(posedge clk_apb);

    staged = new_set(active);
    for (int r = 0; r < REGISTERS; r++)
      if (mapped(r))
        write_register(address(r), staged[r]);
    write_register(12'h004, 32'h1);
    repeat (3 + random_below(4)) @(posedge clk_apb);

    apb_reset = random_below(4) != 0;
    offset = int'(random_below(19)) - 12;
    name = $sformatf("trial %0d (core %.3f ns, %s, update point %0d core cycles from the reset edge)", trial,
                     core_period, apb_reset ? "APB reset" : "no reset", offset);

    // The reset is raised after the next edge, so the registers first see it at the edge after that.
    @(posedge clk_apb);
    lead = 4 * APB_PERIOD;
    apb_reset_edge = $realtime + lead;
    fork
      pulse_update_point(apb_reset_edge + (offset - 1) * core_period);
      if (apb_reset) begin
        repeat (3) @(posedge clk_apb);
        #0.1;
        rst_apb = 1'b1;
        length = 5 + random_below(8);
        while (length * APB_PERIOD < 40 * core_period)
          length++;
        repeat (length) @(posedge clk_apb);
        #0.1;
        rst_apb = 1'b0;
      end
    join
    repeat (4) @(posedge clk_apb);

    judge_copy(name, staged, taken);
    if (apb_reset) begin
      if (taken && update_sample > apb_reset_edge)
        late_takes++;
      else if (taken)
        early_takes++;
      else if (update_sample < apb_reset_edge + 3 * core_period)
        middle_cancels++;
      else
        cancelled++;
      if (update_sample < apb_reset_edge - 0.02 && !taken)
        fail($sformatf("%s: cancelled, though sampled %.3f ns before the reset edge", name,
                       apb_reset_edge - update_sample));
      if (update_sample > apb_reset_edge + 3 * core_period && taken)
        fail($sformatf("%s: taken, though sampled %.3f ns after the reset edge", name,
                       update_sample - apb_reset_edge));
    end else begin
      unreset_takes++;
      if (!taken)
        fail($sformatf("%s: update not taken", name));
    end
    if (taken)
      active = staged;

    wait_idle();
    if (apb_reset)
      for (int r = 0; r < REGISTERS; r++)
        if (mapped(r)) begin
          read_register(address(r), rdata);
          if (rdata !== reset_value(r))
            fail($sformatf("%s: %s reads %h after the reset, not its reset value %h", name, register_name(r),
                           rdata, reset_value(r)));
        end
    judge_copy($sformatf("%s, after the handshake", name), active, taken);
    if (!taken)
      fail($sformatf("%s: the active set changed after the trial", name));
  endtask

  task automatic report_case(string name, int count);
    $display("%-20s %0d", name, count);
    if (count == 0)
      fail($sformatf("%s never happened", name));
  endtask

  // RUN
  int unsigned seed;
  bit          reset_copy;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials_wanted))
      trials_wanted = 200;
    rng_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    void'(random_below(2));
    $display("registers_update_tb seed %0d, %0d trials", seed, trials_wanted);

    for (int r = 0; r < REGISTERS; r++)
      active[r] = mapped(r) ? reset_value(r) : '0;
    repeat (8) @(posedge clk_apb);
    @(posedge clk_core);
    #0.05 rst_core = 1'b0;
    @(posedge clk_apb);
    #0.1 rst_apb = 1'b0;
    repeat (2) @(posedge clk_apb);
    judge_copy("after reset", active, reset_copy);

    for (int trial = 0; trial < trials_wanted && errors < MAX_REPORTS; trial++)
      run_trial(trial);

    $display("case                 count");
    report_case("taken, no reset", unreset_takes);
    report_case("taken before reset", early_takes);
    report_case("taken after edge", late_takes);
    report_case("cancelled at edge", middle_cancels);
    report_case("cancelled", cancelled);

    if (errors != 0) begin
      $display("registers_update_tb FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1, "registers_update_tb failed");
    end
    $display("registers_update_tb PASS seed %0d", seed);
    $finish;
  end

endmodule
