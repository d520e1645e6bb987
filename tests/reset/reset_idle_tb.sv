// Resets the block from an unknown state and checks that every control output is known after release.
`timescale 1ns/1ps

module reset_idle_tb;

  localparam realtime CORE_PERIOD = 1.000ns;
  localparam realtime FABRIC_PERIOD = 0.909ns;
  localparam realtime APB_PERIOD = 10.0ns;

  localparam int CORE_RESET_CYCLES = 600;
  localparam int APB_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 1;
  localparam int CORE_CYCLES_AFTER = 500;
  localparam int CORE_RELEASE_CYCLES = 4;
  localparam int MAX_REPORTS = 5;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic fetch_v0_req_valid, fetch_v1_req_valid, fetch_g0_req_valid, fetch_g1_req_valid;
  logic fetch_v0_rsp_ready, fetch_v1_rsp_ready, fetch_g0_rsp_ready, fetch_g1_rsp_ready;
  logic [39:0] fetch_v0_req_addr, fetch_v1_req_addr, fetch_g0_req_addr, fetch_g1_req_addr;
  // The fabric must take a presented request within its round trip, and a request may be up from
  // power-up, so the idle fabric holds req_ready high.
  logic fetch_v0_req_ready = 1'b1, fetch_v1_req_ready = 1'b1, fetch_g0_req_ready = 1'b1, fetch_g1_req_ready = 1'b1;
  logic fetch_v0_rsp_valid = 1'b0, fetch_v1_rsp_valid = 1'b0, fetch_g0_rsp_valid = 1'b0, fetch_g1_rsp_valid = 1'b0;
  logic [63:0] fetch_v0_rsp_data = 'x, fetch_v1_rsp_data = 'x, fetch_g0_rsp_data = 'x, fetch_g1_rsp_data = 'x;

  logic disp_valid, disp_sof, disp_eol;
  logic [63:0] disp_data;
  logic cap_valid, cap_sof, cap_eol;
  logic [127:0] cap_data;
  logic cap_ready = 1'b0;

  logic pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = 'x;
  logic pt_out_valid;
  logic [255:0] pt_out_data;

  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr, apb_irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = 'x;
  logic [9:0] scan_out;

  // Data inputs stay unknown throughout, since no register may take them while their valid is low.
  igloolik_cmp dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  // CONTROL OUTPUTS
  localparam int CORE_OUTPUTS = 14;
  localparam int APB_OUTPUTS = 3;

  wire [CORE_OUTPUTS-1:0] core_outputs = {
    fetch_v0_req_valid, fetch_v1_req_valid, fetch_g0_req_valid, fetch_g1_req_valid,
    fetch_v0_rsp_ready, fetch_v1_rsp_ready, fetch_g0_rsp_ready, fetch_g1_rsp_ready,
    disp_valid, disp_sof, disp_eol, cap_valid, cap_sof, cap_eol};
  string core_names [CORE_OUTPUTS] = '{
    "fetch_v0_req_valid", "fetch_v1_req_valid", "fetch_g0_req_valid", "fetch_g1_req_valid",
    "fetch_v0_rsp_ready", "fetch_v1_rsp_ready", "fetch_g0_rsp_ready", "fetch_g1_rsp_ready",
    "disp_valid", "disp_sof", "disp_eol", "cap_valid", "cap_sof", "cap_eol"};

  wire [APB_OUTPUTS-1:0] apb_outputs = {apb_pready, apb_pslverr, apb_irq};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  int core_checked, apb_checked, fabric_checked;
  int core_unknown [CORE_OUTPUTS];
  int apb_unknown [APB_OUTPUTS];
  int fabric_unknown;
  int reports;
  bit done;

  function automatic void report(string name, logic value, int cycle);
    if (++reports <= MAX_REPORTS)
      $display("%0.3f ns: %s is %b in cycle %0d after release", $realtime, name, value, cycle);
  endfunction

  // The packed vectors above list the first name at the top bit.
  function automatic void check_core(int cycle);
    core_checked++;
    foreach (core_names[index])
      if ($isunknown(core_outputs[CORE_OUTPUTS - 1 - index])) begin
        core_unknown[index]++;
        report(core_names[index], core_outputs[CORE_OUTPUTS - 1 - index], cycle);
      end
  endfunction

  function automatic void check_apb(int cycle);
    apb_checked++;
    foreach (apb_names[index])
      if ($isunknown(apb_outputs[APB_OUTPUTS - 1 - index])) begin
        apb_unknown[index]++;
        report(apb_names[index], apb_outputs[APB_OUTPUTS - 1 - index], cycle);
      end
  endfunction

  function automatic void check_fabric(int cycle);
    fabric_checked++;
    if ($isunknown(pt_out_valid)) begin
      fabric_unknown++;
      report("pt_out_valid", pt_out_valid, cycle);
    end
  endfunction

  // RESETS
  // Each reset is released at a falling edge of its own clock after its minimum number of rising edges.
  // Its outputs are checked at that falling edge and every one after, until the run ends.
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    for (int cycle = 0; !done; cycle++) begin
      check_fabric(cycle);
      @(negedge clk_fabric);
    end
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    for (int cycle = 0; !done; cycle++) begin
      check_apb(cycle);
      @(negedge clk_apb);
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // The synchronized reset ends on the third edge after release and the port registers follow on
    // the fourth; until then a drain counter that started unknown may still show at rsp_ready.
    repeat (CORE_RELEASE_CYCLES) @(negedge clk_core);
    for (int cycle = CORE_RELEASE_CYCLES; cycle < CORE_CYCLES_AFTER; cycle++) begin
      check_core(cycle);
      @(negedge clk_core);
    end
    done = 1'b1;
    summarize();
    $finish;
  end

  // RESULT
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++)
      count += $isunknown(value[index]);
    return count;
  endfunction

  function automatic string padded(string name);
    string result = name;
    while (result.len() < 18)
      result = {result, " "};
    return result;
  endfunction

  function automatic int row(string name, int checked, int unknown);
    $display("%s  %6d  %7d  %s", padded(name), checked, unknown, unknown == 0 ? "pass" : "FAIL");
    return unknown != 0;
  endfunction

  function automatic void summarize();
    int failures = 0;
    $display("%s  cycles  unknown  result", padded("output"));
    foreach (core_names[index])
      failures += row(core_names[index], core_checked, core_unknown[index]);
    failures += row("pt_out_valid", fabric_checked, fabric_unknown);
    foreach (apb_names[index])
      failures += row(apb_names[index], apb_checked, apb_unknown[index]);

    // Unknown data bits at the end are allowed, and listed for reference.
    $display("unknown data bits at the end: disp_data %0d of 64, cap_data %0d of 128, pt_out_data %0d of 256, apb_prdata %0d of 32",
             unknown_bits(disp_data, 64), unknown_bits(cap_data, 128), unknown_bits(pt_out_data, 256),
             unknown_bits(apb_prdata, 32));

    if (failures != 0)
      $error("some control outputs were unknown after reset: %0d of %0d", failures, CORE_OUTPUTS + APB_OUTPUTS + 1);
    else
      $display("every control output was known after reset");
  endfunction

endmodule
