// Runs the block testbench unchanged and dumps the block's ports, or all its top-level nets, for power.
`timescale 1ns/1ps

module power_dump_tb;

  igloolik_cmp_tb bench ();

  string vcd_file;

  // A netlist is flat, so its top level holds every net. Deeper levels would add the cell models' own signals.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "power.vcd";
    $dumpfile(vcd_file);
    if ($test$plusargs("dump_nets"))
      $dumpvars(1, bench.dut);
    else
      $dumpvars(0,
        bench.dut.clk_core, bench.dut.clk_fabric, bench.dut.clk_apb,
        bench.dut.rst_core_n, bench.dut.rst_apb_n, bench.dut.rst_fabric_n,
        bench.dut.fetch_v0_req_valid, bench.dut.fetch_v0_req_ready, bench.dut.fetch_v0_req_addr,
        bench.dut.fetch_v0_rsp_valid, bench.dut.fetch_v0_rsp_ready, bench.dut.fetch_v0_rsp_data,
        bench.dut.fetch_v1_req_valid, bench.dut.fetch_v1_req_ready, bench.dut.fetch_v1_req_addr,
        bench.dut.fetch_v1_rsp_valid, bench.dut.fetch_v1_rsp_ready, bench.dut.fetch_v1_rsp_data,
        bench.dut.fetch_g0_req_valid, bench.dut.fetch_g0_req_ready, bench.dut.fetch_g0_req_addr,
        bench.dut.fetch_g0_rsp_valid, bench.dut.fetch_g0_rsp_ready, bench.dut.fetch_g0_rsp_data,
        bench.dut.fetch_g1_req_valid, bench.dut.fetch_g1_req_ready, bench.dut.fetch_g1_req_addr,
        bench.dut.fetch_g1_rsp_valid, bench.dut.fetch_g1_rsp_ready, bench.dut.fetch_g1_rsp_data,
        bench.dut.disp_valid, bench.dut.disp_sof, bench.dut.disp_eol, bench.dut.disp_data,
        bench.dut.cap_valid, bench.dut.cap_ready, bench.dut.cap_data, bench.dut.cap_sof, bench.dut.cap_eol,
        bench.dut.pt_in_valid, bench.dut.pt_in_data, bench.dut.pt_out_valid, bench.dut.pt_out_data,
        bench.dut.apb_psel, bench.dut.apb_penable, bench.dut.apb_pwrite, bench.dut.apb_paddr,
        bench.dut.apb_pwdata, bench.dut.apb_prdata, bench.dut.apb_pready, bench.dut.apb_pslverr,
        bench.dut.apb_irq,
        bench.dut.scan_en, bench.dut.test_mode, bench.dut.scan_in, bench.dut.scan_out);
  end

endmodule
