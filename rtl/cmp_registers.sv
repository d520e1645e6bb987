// APB register file with the staged configuration, the update handshake and status.
module cmp_registers
  import cmp_pkg::*;
(
  // APB
  input  logic             clk_apb,
  input  logic             rst_apb,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             apb_irq,

  // CORE
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             update_point,
  output logic             next_disp_en,     // display enable after this edge, for the timing generator
  output logic             cfg_cap_en,
  output logic [12:0]      cfg_h_active,
  output logic [12:0]      cfg_h_total,
  output logic [12:0]      cfg_v_active,
  output logic [12:0]      cfg_v_total,
  output logic [29:0]      cfg_bg_color,
  output logic [7:0]       cfg_zorder,
  output logic [1:0]       cfg_cap_perm,
  output logic [3:0]       cfg_plane_enable,
  output logic [3:0][39:0] cfg_plane_base,
  output logic [3:0][23:0] cfg_plane_stride,
  output logic [3:0][12:0] cfg_win_x,
  output logic [3:0][12:0] cfg_win_y,
  output logic [3:0][12:0] cfg_win_w,
  output logic [3:0][12:0] cfg_win_h,
  output logic [3:0][11:0] cfg_fetch_beats,
  output logic [3:0][12:0] cfg_fetch_lines,
  output logic [1:0][11:0] cfg_src_w,
  output logic [1:0][12:0] cfg_src_h,
  output logic [1:0][16:0] cfg_step_x,
  output logic [1:0][16:0] cfg_step_y,

  // STATUS FROM THE CORE
  input  logic [3:0]       underflow,
  input  logic             cap_overflow,
  input  logic             vblank,

  input  logic             scan_en
);

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_UPDATE = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_EN = 10'h003;
  localparam logic [9:0] WORD_CTRL = 10'h004;
  localparam logic [9:0] WORD_H_ACTIVE = 10'h005;
  localparam logic [9:0] WORD_H_TOTAL = 10'h006;
  localparam logic [9:0] WORD_V_ACTIVE = 10'h007;
  localparam logic [9:0] WORD_V_TOTAL = 10'h008;
  localparam logic [9:0] WORD_BG_COLOR = 10'h009;
  localparam logic [9:0] WORD_ZORDER = 10'h00A;
  localparam logic [9:0] WORD_CAP_PERM = 10'h00B;

  localparam logic [3:0] PLANE_CTRL = 4'h0;
  localparam logic [3:0] PLANE_BASE_LO = 4'h1;
  localparam logic [3:0] PLANE_BASE_HI = 4'h2;
  localparam logic [3:0] PLANE_STRIDE = 4'h3;
  localparam logic [3:0] PLANE_WIN_X = 4'h4;
  localparam logic [3:0] PLANE_WIN_Y = 4'h5;
  localparam logic [3:0] PLANE_WIN_W = 4'h6;
  localparam logic [3:0] PLANE_WIN_H = 4'h7;
  localparam logic [3:0] PLANE_SRC_W = 4'h8;
  localparam logic [3:0] PLANE_SRC_H = 4'h9;
  localparam logic [3:0] PLANE_STEP_X = 4'hA;
  localparam logic [3:0] PLANE_STEP_Y = 4'hB;

  localparam logic [31:0] ID_VALUE = 32'h4947_4C01;

  // RESET VALUES
  localparam logic [12:0] RESET_H_ACTIVE = 13'd3840;
  localparam logic [12:0] RESET_H_TOTAL = 13'd4400;
  localparam logic [12:0] RESET_V_ACTIVE = 13'd2160;
  localparam logic [12:0] RESET_V_TOTAL = 13'd2250;
  localparam logic [7:0]  RESET_ZORDER = 8'hE4;
  localparam logic [16:0] RESET_STEP = 17'h1_0000;

  // STATUS BITS
  localparam int STATUS_BITS = 7;
  localparam int STATUS_CAP_OVERFLOW = 4;
  localparam int STATUS_UPDATE_DONE = 5;
  localparam int STATUS_VBLANK = 6;

  // ADDRESS DECODE
  logic [9:0] word;
  logic [3:0] plane_register;
  logic [1:0] plane_index;
  logic       global_page;
  logic       plane_page;
  logic       global_mapped;
  logic       plane_mapped;
  logic       staged_word;

  assign word = apb_paddr[11:2];
  assign plane_register = apb_paddr[5:2];
  assign plane_index = apb_paddr[7:6];
  assign global_page = apb_paddr[11:6] == 6'h00;
  assign plane_page = apb_paddr[11:8] == 4'h1;
  assign global_mapped = global_page & (word[3:0] <= WORD_CAP_PERM[3:0]);
  assign plane_mapped = plane_page & ((plane_register <= PLANE_WIN_H) |
                                      ((plane_register <= PLANE_STEP_Y) & ~plane_index[1]));
  assign staged_word = plane_mapped | (global_mapped & (word[3:0] >= WORD_CTRL[3:0]));

  // APB PHASES
  // Response flops load in the setup phase, so the access phase needs no wait state.
  logic access_phase;
  logic commit;

  assign access_phase = apb_psel & apb_penable;

  // An access phase left unanswered, because its setup phase fell inside the reset, is answered
  // one cycle late instead of never.
  logic respond;
  assign respond = apb_psel & ~apb_pready;
  assign commit = access_phase & apb_pwrite & apb_pready & ~apb_pslverr & ~rst_apb;

  // UPDATE HANDSHAKE, APB SIDE
  logic update_request;
  logic update_release;
  logic update_pending;
  logic update_done;
  logic update_ack_apb;
  logic update_write;

  assign update_pending = update_request | update_release;
  assign update_write = commit & (word == WORD_UPDATE) & apb_pwdata[0];
  assign update_done = update_release & ~update_ack_apb;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      update_request <= 1'b0;
      update_release <= 1'b0;
    end else if (update_write) begin
      update_request <= 1'b1;
    end else if (update_request & update_ack_apb) begin
      update_request <= 1'b0;
      update_release <= 1'b1;
    end else if (update_done) begin
      update_release <= 1'b0;
    end
  end

  // ZORDER CHECK
  logic [3:0] zorder_planes;
  logic       zorder_valid;

  always_comb begin
    zorder_planes = '0;
    for (int slot = 0; slot < 4; slot++) begin
      zorder_planes[apb_pwdata[2*slot +: 2]] = 1'b1;
    end
  end

  assign zorder_valid = &zorder_planes;

  // SLAVE ERROR
  logic access_error;

  assign access_error = ~(global_mapped | plane_mapped) |
                        (apb_pwrite & ((word == WORD_ID) |
                                       (update_pending & (staged_word | (word == WORD_UPDATE))) |
                                       ((word == WORD_ZORDER) & ~zorder_valid)));

  // STAGED REGISTERS
  logic        staged_disp_en;
  logic        staged_cap_en;
  logic [12:0] staged_h_active;
  logic [12:0] staged_h_total;
  logic [12:0] staged_v_active;
  logic [12:0] staged_v_total;
  logic [29:0] staged_bg_color;
  logic [7:0]  staged_zorder;
  logic [1:0]  staged_cap_perm;

  logic [3:0]       staged_plane_en;
  logic [3:0][28:0] staged_base_lo;     // address bits 31:3
  logic [3:0][7:0]  staged_base_hi;
  logic [3:0][20:0] staged_stride;      // bits 23:3
  logic [3:0][11:0] staged_win_x;       // bits 12:1
  logic [3:0][12:0] staged_win_y;
  logic [3:0][11:0] staged_win_w;       // bits 12:1
  logic [3:0][12:0] staged_win_h;
  logic [1:0][11:0] staged_src_w;
  logic [1:0][12:0] staged_src_h;
  logic [1:0][16:0] staged_step_x;
  logic [1:0][16:0] staged_step_y;

  logic global_write;

  assign global_write = commit & global_page;

  cmp_staged_register #(.WIDTH(2)) u_ctrl (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_CTRL[3:0])), .data (apb_pwdata[1:0]),
    .q ({staged_cap_en, staged_disp_en})
  );

  cmp_staged_register #(.WIDTH(13), .RESET(RESET_H_ACTIVE)) u_h_active (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_H_ACTIVE[3:0])), .data (apb_pwdata[12:0]),
    .q (staged_h_active)
  );

  cmp_staged_register #(.WIDTH(13), .RESET(RESET_H_TOTAL)) u_h_total (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_H_TOTAL[3:0])), .data (apb_pwdata[12:0]),
    .q (staged_h_total)
  );

  cmp_staged_register #(.WIDTH(13), .RESET(RESET_V_ACTIVE)) u_v_active (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_V_ACTIVE[3:0])), .data (apb_pwdata[12:0]),
    .q (staged_v_active)
  );

  cmp_staged_register #(.WIDTH(13), .RESET(RESET_V_TOTAL)) u_v_total (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_V_TOTAL[3:0])), .data (apb_pwdata[12:0]),
    .q (staged_v_total)
  );

  cmp_staged_register #(.WIDTH(30)) u_bg_color (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_BG_COLOR[3:0])), .data (apb_pwdata[29:0]),
    .q (staged_bg_color)
  );

  cmp_staged_register #(.WIDTH(8), .RESET(RESET_ZORDER)) u_zorder (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_ZORDER[3:0])), .data (apb_pwdata[7:0]),
    .q (staged_zorder)
  );

  cmp_staged_register #(.WIDTH(2)) u_cap_perm (
    .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
    .write (global_write & (word[3:0] == WORD_CAP_PERM[3:0])), .data (apb_pwdata[1:0]),
    .q (staged_cap_perm)
  );

  for (genvar p = 0; p < 4; p++) begin : g_plane
    logic write;

    assign write = commit & plane_page & (plane_index == p[1:0]);

    cmp_staged_register #(.WIDTH(1)) u_enable (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_CTRL)), .data (apb_pwdata[0]),
      .q (staged_plane_en[p])
    );

    cmp_staged_register #(.WIDTH(29)) u_base_lo (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_BASE_LO)), .data (apb_pwdata[31:3]),
      .q (staged_base_lo[p])
    );

    cmp_staged_register #(.WIDTH(8)) u_base_hi (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_BASE_HI)), .data (apb_pwdata[7:0]),
      .q (staged_base_hi[p])
    );

    cmp_staged_register #(.WIDTH(21)) u_stride (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_STRIDE)), .data (apb_pwdata[23:3]),
      .q (staged_stride[p])
    );

    cmp_staged_register #(.WIDTH(12)) u_win_x (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_WIN_X)), .data (apb_pwdata[12:1]),
      .q (staged_win_x[p])
    );

    cmp_staged_register #(.WIDTH(13)) u_win_y (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_WIN_Y)), .data (apb_pwdata[12:0]),
      .q (staged_win_y[p])
    );

    cmp_staged_register #(.WIDTH(12)) u_win_w (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_WIN_W)), .data (apb_pwdata[12:1]),
      .q (staged_win_w[p])
    );

    cmp_staged_register #(.WIDTH(13)) u_win_h (
      .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
      .write (write & (plane_register == PLANE_WIN_H)), .data (apb_pwdata[12:0]),
      .q (staged_win_h[p])
    );

    if (p < 2) begin : g_video
      cmp_staged_register #(.WIDTH(12)) u_src_w (
        .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
        .write (write & (plane_register == PLANE_SRC_W)), .data (apb_pwdata[11:0]),
        .q (staged_src_w[p])
      );

      cmp_staged_register #(.WIDTH(13)) u_src_h (
        .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
        .write (write & (plane_register == PLANE_SRC_H)), .data (apb_pwdata[12:0]),
        .q (staged_src_h[p])
      );

      cmp_staged_register #(.WIDTH(17), .RESET(RESET_STEP)) u_step_x (
        .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
        .write (write & (plane_register == PLANE_STEP_X)), .data (apb_pwdata[16:0]),
        .q (staged_step_x[p])
      );

      cmp_staged_register #(.WIDTH(17), .RESET(RESET_STEP)) u_step_y (
        .clk (clk_apb), .rst (rst_apb), .hold (update_request), .scan_en (scan_en),
        .write (write & (plane_register == PLANE_STEP_Y)), .data (apb_pwdata[16:0]),
        .q (staged_step_y[p])
      );
    end
  end

  // STATUS AND INTERRUPT
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] irq_enable;
  logic [STATUS_BITS-1:0] status_set;
  logic [4:0]             report_apb;
  logic                   vblank_apb;
  logic                   display_off_apb;
  logic                   vblank_apb_last;

  // Level reports set their bits for as long as the core holds them. VBLANK takes the start of
  // blanking, and the whole time the display is off.
  assign status_set[3:0] = report_apb[3:0];
  assign status_set[STATUS_CAP_OVERFLOW] = report_apb[4];
  assign status_set[STATUS_UPDATE_DONE] = update_done;
  assign status_set[STATUS_VBLANK] = (vblank_apb & ~vblank_apb_last) | display_off_apb;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      status <= '0;
      irq_enable <= '0;
      vblank_apb_last <= 1'b1;
      apb_irq <= 1'b0;
    end else begin
      if (commit & (word == WORD_STATUS)) begin
        status <= (status & ~apb_pwdata[STATUS_BITS-1:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (commit & (word == WORD_IRQ_EN)) begin
        irq_enable <= apb_pwdata[STATUS_BITS-1:0];
      end
      vblank_apb_last <= vblank_apb;
      apb_irq <= |(status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (global_page) begin
      case (word[3:0])
        WORD_ID[3:0]:       read_value = ID_VALUE;
        WORD_UPDATE[3:0]:   read_value[0] = update_pending;
        WORD_STATUS[3:0]:   read_value[STATUS_BITS-1:0] = status;
        WORD_IRQ_EN[3:0]:   read_value[STATUS_BITS-1:0] = irq_enable;
        WORD_CTRL[3:0]:     read_value[1:0] = {staged_cap_en, staged_disp_en};
        WORD_H_ACTIVE[3:0]: read_value[12:0] = staged_h_active;
        WORD_H_TOTAL[3:0]:  read_value[12:0] = staged_h_total;
        WORD_V_ACTIVE[3:0]: read_value[12:0] = staged_v_active;
        WORD_V_TOTAL[3:0]:  read_value[12:0] = staged_v_total;
        WORD_BG_COLOR[3:0]: read_value[29:0] = staged_bg_color;
        WORD_ZORDER[3:0]:   read_value[7:0] = staged_zorder;
        WORD_CAP_PERM[3:0]: read_value[1:0] = staged_cap_perm;
        default:            read_value = '0;
      endcase
    end else if (plane_page) begin
      case (plane_register)
        PLANE_CTRL:    read_value[0] = staged_plane_en[plane_index];
        PLANE_BASE_LO: read_value[31:3] = staged_base_lo[plane_index];
        PLANE_BASE_HI: read_value[7:0] = staged_base_hi[plane_index];
        PLANE_STRIDE:  read_value[23:3] = staged_stride[plane_index];
        PLANE_WIN_X:   read_value[12:1] = staged_win_x[plane_index];
        PLANE_WIN_Y:   read_value[12:0] = staged_win_y[plane_index];
        PLANE_WIN_W:   read_value[12:1] = staged_win_w[plane_index];
        PLANE_WIN_H:   read_value[12:0] = staged_win_h[plane_index];
        PLANE_SRC_W:   read_value[11:0] = plane_index[1] ? 12'd0 : staged_src_w[plane_index[0]];
        PLANE_SRC_H:   read_value[12:0] = plane_index[1] ? 13'd0 : staged_src_h[plane_index[0]];
        PLANE_STEP_X:  read_value[16:0] = plane_index[1] ? 17'd0 : staged_step_x[plane_index[0]];
        PLANE_STEP_Y:  read_value[16:0] = plane_index[1] ? 17'd0 : staged_step_y[plane_index[0]];
        default:       read_value = '0;
      endcase
    end
  end

  // APB RESPONSE
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & access_error;
      apb_prdata <= (respond & ~apb_pwrite & ~access_error) ? read_value : '0;
    end
  end

  // UPDATE HANDSHAKE, CORE SIDE
  // The request synchronizer and the acknowledge take no core reset. An update taken just before a core
  // reset then still completes its handshake, and one not yet taken is taken after the release.
  logic request_core;
  logic update_ack;
  logic take_update;

  cmp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (update_request),
    .q   (request_core)
  );

  assign take_update = update_point & request_core & ~update_ack & ~rst_core;

  always_ff @(posedge clk_core) begin
    if (!request_core) begin
      update_ack <= 1'b0;
    end else if (take_update) begin
      update_ack <= 1'b1;
    end
  end

  cmp_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (update_ack),
    .q   (update_ack_apb)
  );

  // ACTIVE SET
  // Loaded from the staged set, which the held request keeps stable, at an update point.
  logic active_clk;

  cmp_clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (take_update | rst_core),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  logic             active_disp_en;
  logic [3:0]       active_plane_enable;
  logic [3:0][28:0] active_base_lo;
  logic [3:0][7:0]  active_base_hi;
  logic [3:0][20:0] active_stride;
  logic [3:0][11:0] active_win_x;
  logic [3:0][12:0] active_win_y;
  logic [3:0][11:0] active_win_w;
  logic [3:0][12:0] active_win_h;

  always_ff @(posedge active_clk) begin
    if (rst_core) begin
      active_disp_en <= 1'b0;
      cfg_cap_en <= 1'b0;
      cfg_h_active <= RESET_H_ACTIVE;
      cfg_h_total <= RESET_H_TOTAL;
      cfg_v_active <= RESET_V_ACTIVE;
      cfg_v_total <= RESET_V_TOTAL;
      cfg_bg_color <= '0;
      cfg_zorder <= RESET_ZORDER;
      cfg_cap_perm <= '0;
      active_plane_enable <= '0;
      active_base_lo <= '0;
      active_base_hi <= '0;
      active_stride <= '0;
      active_win_x <= '0;
      active_win_y <= '0;
      active_win_w <= '0;
      active_win_h <= '0;
      cfg_src_w <= '0;
      cfg_src_h <= '0;
      cfg_step_x <= {RESET_STEP, RESET_STEP};
      cfg_step_y <= {RESET_STEP, RESET_STEP};
    end else begin
      active_disp_en <= staged_disp_en;
      cfg_cap_en <= staged_cap_en;
      cfg_h_active <= staged_h_active;
      cfg_h_total <= staged_h_total;
      cfg_v_active <= staged_v_active;
      cfg_v_total <= staged_v_total;
      cfg_bg_color <= staged_bg_color;
      cfg_zorder <= staged_zorder;
      cfg_cap_perm <= staged_cap_perm;
      // A plane is off while the display is off, so that no channel fetches.
      active_plane_enable <= staged_plane_en & {4{staged_disp_en}};
      active_base_lo <= staged_base_lo;
      active_base_hi <= staged_base_hi;
      active_stride <= staged_stride;
      active_win_x <= staged_win_x;
      active_win_y <= staged_win_y;
      active_win_w <= staged_win_w;
      active_win_h <= staged_win_h;
      cfg_src_w <= staged_src_w;
      cfg_src_h <= staged_src_h;
      cfg_step_x <= staged_step_x;
      cfg_step_y <= staged_step_y;
    end
  end

  assign next_disp_en = take_update ? staged_disp_en : active_disp_en;

  // PLANE OUTPUTS
  for (genvar p = 0; p < 4; p++) begin : g_plane_out
    assign cfg_plane_enable[p] = active_plane_enable[p];
    assign cfg_plane_base[p] = {active_base_hi[p], active_base_lo[p], 3'b000};
    assign cfg_plane_stride[p] = {active_stride[p], 3'b000};
    assign cfg_win_x[p] = {active_win_x[p], 1'b0};
    assign cfg_win_y[p] = active_win_y[p];
    assign cfg_win_w[p] = {active_win_w[p], 1'b0};
    assign cfg_win_h[p] = active_win_h[p];
  end

  // Video fetches its source image and graphics its window.
  for (genvar p = 0; p < 2; p++) begin : g_video_fetch
    assign cfg_fetch_beats[p] = {1'b0, cfg_src_w[p][11:1]};
    assign cfg_fetch_lines[p] = cfg_src_h[p];
  end

  for (genvar p = 2; p < 4; p++) begin : g_graphics_fetch
    assign cfg_fetch_beats[p] = active_win_w[p];
    assign cfg_fetch_lines[p] = active_win_h[p];
  end

  // STATUS REPORTS, CORE SIDE
  // Each event is held for at least one whole frame: the report falls at the second frame boundary after
  // the last event. While the display is off there are no frames, and a 64-cycle tick takes their place.
  logic [4:0] report_event;
  logic [4:0] report;
  logic [4:0] report_armed;
  logic [5:0] idle_count;
  logic       report_tick;
  logic       display_off;

  assign report_event = {cap_overflow, underflow};
  assign report_tick = active_disp_en ? update_point : (idle_count == 6'd63);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      report <= '0;
      report_armed <= '0;
      idle_count <= '0;
      display_off <= 1'b1;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (report_event[i]) begin
          report[i] <= 1'b1;
          report_armed[i] <= 1'b0;
        end else if (report_tick & report[i]) begin
          report[i] <= ~report_armed[i];
          report_armed[i] <= ~report_armed[i];
        end
      end
      idle_count <= active_disp_en ? 6'd0 : idle_count + 6'd1;
      display_off <= ~active_disp_en;
    end
  end

  // The status synchronizer takes no APB reset, so that straight after one it already shows the core's
  // levels, and a blanking already under way is not taken for a new one.
  cmp_sync #(.WIDTH(7)) u_status_sync (
    .clk (clk_apb),
    .rst (1'b0),
    .d   ({display_off, vblank, report}),
    .q   ({display_off_apb, vblank_apb, report_apb})
  );

endmodule
