`timescale 1ns/1ps

module cmp_tb_passthrough
  import cmp_tb_pkg::*;
(
  input  logic         clk,
  output logic         rst_n,
  output logic         in_valid,
  output logic [255:0] in_data,
  input  logic         out_valid,
  input  logic [255:0] out_data
);

  // SETTINGS
  bit checks_on;
  int valid_percent;
  int reset_request;            // edges of reset still to apply
  bit hold_reset;               // keep rst_fabric_n low

  // REFERENCE PIPELINE
  bit           stage1_valid;
  logic [255:0] stage1_data;
  bit           stage2_valid;
  logic [255:0] stage2_data;
  bit           have_last;
  logic [255:0] last_out;
  int           edges_since_reset;

  // COUNTS
  longint beats_in;
  longint beats_out;
  longint beats_dropped;
  longint first_cycle_beats;
  longint resets_applied;
  bit     releasing;

  initial begin
    checks_on = 0;
    valid_percent = 60;
    reset_request = 0;
    hold_reset = 1;
    stage1_valid = 0;
    stage1_data = 0;
    stage2_valid = 0;
    stage2_data = 0;
    have_last = 0;
    last_out = 0;
    edges_since_reset = 0;
    beats_in = 0;
    beats_out = 0;
    beats_dropped = 0;
    first_cycle_beats = 0;
    resets_applied = 0;
    releasing = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  always @(posedge clk) begin
    // compare the outputs with the reference, then advance it
    if (checks_on) begin
      assert (out_valid === stage2_valid)
        else fail($sformatf("pass-through: pt_out_valid %b, expected %b", out_valid, stage2_valid));
      assert (!stage2_valid || out_data === stage2_data)
        else fail("pass-through: pt_out_data differs from pt_in_data two cycles earlier");
      assert (stage2_valid || !have_last || edges_since_reset <= 3 || out_data === last_out)
        else fail("pass-through: pt_out_data changed while pt_out_valid was low");
    end
    if (stage2_valid) begin
      beats_out++;
      last_out = stage2_data;
      have_last = 1;
    end

    if (!rst_n) begin
      beats_dropped += stage1_valid + in_valid;
      stage1_valid = 0;
      stage2_valid = 0;
      edges_since_reset = 0;
      have_last = 0;
    end else begin
      stage2_valid = stage1_valid;
      if (stage1_valid)
        stage2_data = stage1_data;
      stage1_valid = in_valid;
      if (in_valid) begin
        stage1_data = in_data;
        beats_in++;
        if (releasing)
          first_cycle_beats++;
      end
      edges_since_reset++;
    end

    // drive the next cycle
    releasing = 0;
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_request--;
      if (reset_request == 0)
        resets_applied++;
    end else if (hold_reset) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      releasing = !rst_n;
    end
    in_valid <= releasing || $urandom_range(99) < valid_percent;
    in_data <= random_beat();
  end

endmodule
