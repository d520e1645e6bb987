`timescale 1ns/1ps

package cmp_tb_pkg;

  // FAILURE RECORD
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
    if (failures <= 20)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_UPDATE   = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_EN   = 12'h00C;
  localparam logic [11:0] REG_CTRL     = 12'h010;
  localparam logic [11:0] REG_H_ACTIVE = 12'h014;
  localparam logic [11:0] REG_H_TOTAL  = 12'h018;
  localparam logic [11:0] REG_V_ACTIVE = 12'h01C;
  localparam logic [11:0] REG_V_TOTAL  = 12'h020;
  localparam logic [11:0] REG_BG_COLOR = 12'h024;
  localparam logic [11:0] REG_ZORDER   = 12'h028;
  localparam logic [11:0] REG_CAP_PERM = 12'h02C;

  localparam logic [11:0] PLANE_BASE   = 12'h100;
  localparam logic [11:0] PLANE_PITCH  = 12'h040;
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

  localparam logic [31:0] ID_VALUE = 32'h49474C01;

  localparam int STATUS_CAP_OVERFLOW = 4;
  localparam int STATUS_UPDATE_DONE  = 5;
  localparam int STATUS_VBLANK       = 6;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_ROUND_TRIP = 250;      // clk_core cycles, stalls included
  localparam int QUIET_CYCLES = 256;        // drain length of a fetch channel

  function automatic logic [11:0] plane_reg(input int plane, input logic [11:0] offset);
    return PLANE_BASE + 12'(plane) * PLANE_PITCH + offset;
  endfunction

  function automatic string plane_name(input int plane);
    case (plane)
      0: return "v0";
      1: return "v1";
      2: return "g0";
      default: return "g1";
    endcase
  endfunction

  // Staged registers: address, reset value and the bits that read back.
  // The returned mask is zero for an address that is not a staged register.
  function automatic logic [31:0] staged_mask(input logic [11:0] address);
    logic [11:0] offset;
    int plane;
    case (address)
      REG_CTRL:     return 32'h0000_0003;
      REG_H_ACTIVE: return 32'h0000_1FFF;
      REG_H_TOTAL:  return 32'h0000_1FFF;
      REG_V_ACTIVE: return 32'h0000_1FFF;
      REG_V_TOTAL:  return 32'h0000_1FFF;
      REG_BG_COLOR: return 32'h3FFF_FFFF;
      REG_ZORDER:   return 32'h0000_00FF;
      REG_CAP_PERM: return 32'h0000_0003;
      default: ;
    endcase
    if (address < PLANE_BASE || address >= PLANE_BASE + 4 * PLANE_PITCH || address[1:0] != 0)
      return 0;
    plane = int'((address - PLANE_BASE) / PLANE_PITCH);
    offset = (address - PLANE_BASE) % PLANE_PITCH;
    case (offset)
      OFF_P_CTRL:  return 32'h0000_0001;
      OFF_BASE_LO: return 32'hFFFF_FFF8;
      OFF_BASE_HI: return 32'h0000_00FF;
      OFF_STRIDE:  return 32'h00FF_FFF8;
      OFF_WIN_X:   return 32'h0000_1FFE;
      OFF_WIN_Y:   return 32'h0000_1FFF;
      OFF_WIN_W:   return 32'h0000_1FFE;
      OFF_WIN_H:   return 32'h0000_1FFF;
      default: ;
    endcase
    if (plane >= 2)
      return 0;
    case (offset)
      OFF_SRC_W:  return 32'h0000_0FFF;
      OFF_SRC_H:  return 32'h0000_1FFF;
      OFF_STEP_X: return 32'h0001_FFFF;
      OFF_STEP_Y: return 32'h0001_FFFF;
      default:    return 0;
    endcase
  endfunction

  function automatic logic [31:0] staged_reset(input logic [11:0] address);
    logic [11:0] offset;
    case (address)
      REG_H_ACTIVE: return 3840;
      REG_H_TOTAL:  return 4400;
      REG_V_ACTIVE: return 2160;
      REG_V_TOTAL:  return 2250;
      REG_ZORDER:   return 32'hE4;
      default: ;
    endcase
    offset = (address - PLANE_BASE) % PLANE_PITCH;
    if (address >= PLANE_BASE && (offset == OFF_STEP_X || offset == OFF_STEP_Y))
      return 32'h1_0000;
    return 0;
  endfunction

  function automatic bit is_permutation(input logic [7:0] zorder);
    logic [3:0] seen;
    seen = 0;
    for (int slot = 0; slot < 4; slot++)
      seen[zorder[2*slot +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  // FRAME SETTINGS
  // One frame's staged set, by word address (0x000 to 0x1FC).
  typedef logic [31:0] register_image_t [128];

  function automatic logic [39:0] plane_base(input register_image_t image, input int plane);
    return {image[plane_reg(plane, OFF_BASE_HI) >> 2][7:0], image[plane_reg(plane, OFF_BASE_LO) >> 2][31:3], 3'b000};
  endfunction

  function automatic logic [39:0] plane_stride(input register_image_t image, input int plane);
    return 40'(image[plane_reg(plane, OFF_STRIDE) >> 2] & 32'h00FF_FFF8);
  endfunction

  function automatic bit plane_fetches(input register_image_t image, input int plane);
    return image[REG_CTRL >> 2][0] && image[plane_reg(plane, OFF_P_CTRL) >> 2][0];
  endfunction

  function automatic int plane_lines(input register_image_t image, input int plane);
    if (plane < 2)
      return int'(image[plane_reg(plane, OFF_SRC_H) >> 2] & 32'h1FFF);
    return int'(image[plane_reg(plane, OFF_WIN_H) >> 2] & 32'h1FFF);
  endfunction

  function automatic int plane_beats(input register_image_t image, input int plane);
    if (plane < 2)
      return int'(image[plane_reg(plane, OFF_SRC_W) >> 2] & 32'hFFF) / 2;
    return int'(image[plane_reg(plane, OFF_WIN_W) >> 2] & 32'h1FFE) / 2;
  endfunction

endpackage
