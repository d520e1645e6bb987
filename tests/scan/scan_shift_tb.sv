// Shifts a random pattern through every scan chain of the netlist and compares what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, inversions and the cell of every position, from the chain order file.
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MAX_REPORTS = 5;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SHIFTS = 2 * LONGEST + 8;

  // DUT
  // Functional inputs are left open: with scan_en high no flop may take them.
  logic            shift_clock = 1'b0;
  logic            scan_en = 1'b1;
  logic            test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  igloolik_cmp dut (
    .clk_core     (shift_clock),
    .clk_fabric   (shift_clock),
    .clk_apb      (shift_clock),
    .rst_core_n   (1'b1),
    .rst_apb_n    (1'b1),
    .rst_fabric_n (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // STIMULUS
  bit   pattern [CHAINS][SHIFTS];
  int   compared [CHAINS];
  int   errors [CHAINS];
  int   shift;

  function automatic bit loaded_value(int chain, int position, bit inverts);
    return pattern[chain][LONGEST - 1 - position] ^ inverts;
  endfunction

  function automatic void report(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= MAX_REPORTS)
      $display("chain %0d: %s", chain, message);
  endfunction

  // Called from check_loaded_chains for every cell, once the longest chain is full.
  function automatic void check_cell(int chain, int position, logic value, bit inverts);
    bit expected = loaded_value(chain, position, inverts);
    compared[chain]++;
    if (value !== expected)
      report(chain, $sformatf("cell %0d holds %b after loading, expected %b", position, value, expected));
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge. scan_out is read there too, before the change, so that after
  // rising edge n it shows the bit taken at edge n - length + 1, or X while the chain still holds its
  // power-up state.
  initial begin
    void'($urandom(1));
    foreach (pattern[chain, bit_index])
      pattern[chain][bit_index] = 1'($urandom);

    for (shift = 0; shift < SHIFTS; shift++) begin
      foreach (scan_in[chain])
        scan_in[chain] = pattern[chain][shift];
      @(negedge shift_clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = CHAIN_LENGTH[chain] - 1;
        if (shift < first) begin
          if (scan_out[chain] !== 1'bx)
            report(chain, $sformatf("scan_out is %b after %0d shifts, before a bit can arrive",
                                    scan_out[chain], shift + 1));
        end else begin
          automatic bit expected = pattern[chain][shift - first] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected)
            report(chain, $sformatf("scan_out is %b after %0d shifts, expected %b",
                                    scan_out[chain], shift + 1, expected));
        end
      end

      if (shift == LONGEST - 1)
        check_loaded_chains();
    end

    // RESULT
    $display("chain  length  bits compared  errors  result");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d  %6d  %13d  %6d  %s", chain, CHAIN_LENGTH[chain], compared[chain], errors[chain],
               errors[chain] == 0 ? "pass" : "FAIL");
    if (errors.sum() != 0)
      $error("scan shift failed on %0d bits", errors.sum());
    else
      $display("scan shift passed on all %0d chains", CHAINS);
    $finish;
  end

endmodule
