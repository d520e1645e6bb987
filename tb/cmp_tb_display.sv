`timescale 1ns/1ps

module cmp_tb_display
  import cmp_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        valid,
  input logic        sof,
  input logic        eol,
  input logic [63:0] data
);

  // EXPECTED BEATS
  // Beats of case frame c start at c * beats_per_frame. A displayed frame
  // takes its beats from frame_source, or from frame_choice where either of
  // two settings is allowed.
  logic [63:0] expected [int unsigned];
  logic [1:0]  expected_flags [int unsigned];
  logic [63:0] alternate [int unsigned];
  bit          have_alternate;
  int          beats_per_frame;
  int          frames_to_check;
  int          frame_source [MAX_FRAMES];
  int          frame_choice [MAX_FRAMES];
  int          line_cycles [MAX_FRAMES];
  int          active_lines [MAX_FRAMES];
  int          blank_lines [MAX_FRAMES];

  // CONTROL
  bit checks_on;
  bit quiet;
  bit armed;
  bit compare_on;      // off: frames are followed but beats not compared
  bit alternate_open;

  // PROGRESS
  longint cycle;
  int     reset_edges;
  bit     done;
  int     frame_index;
  int     beat_in_frame;
  int     line_in_frame;
  bit     in_line;
  longint line_start;
  longint sof_cycle [MAX_FRAMES];
  int     chosen_source [MAX_FRAMES];
  longint beats_checked;

  // UNDERFLOW
  bit     line_may_deviate;
  bit     line_switched;
  int     deviated_beats;
  int     deviated_lines;
  longint first_deviation;
  longint last_deviation;

  // THROUGHPUT
  longint good_pixels;
  longint region_cycles;

  initial begin
    checks_on = 0;
    quiet = 0;
    armed = 0;
    compare_on = 1;
    alternate_open = 0;
    have_alternate = 0;
    beats_per_frame = 0;
    frames_to_check = 0;
    cycle = 0;
    reset_edges = 0;
    done = 0;
    frame_index = -1;
    beat_in_frame = 0;
    line_in_frame = 0;
    in_line = 0;
    line_start = 0;
    beats_checked = 0;
    line_may_deviate = 0;
    line_switched = 0;
    deviated_beats = 0;
    deviated_lines = 0;
    first_deviation = 0;
    last_deviation = 0;
    good_pixels = 0;
    region_cycles = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_source[f] = 0;
      frame_choice[f] = -1;
      line_cycles[f] = 0;
      active_lines[f] = 0;
      blank_lines[f] = 0;
      sof_cycle[f] = 0;
      chosen_source[f] = -1;
    end
  end

  task automatic load(input string path, input string flags_path);
    logic [63:0] words [int unsigned];
    logic [1:0] flags [int unsigned];
    $readmemh(path, words);
    $readmemh(flags_path, flags);
    expected = words;
    expected_flags = flags;
  endtask

  task automatic load_alternate(input string path);
    logic [63:0] words [int unsigned];
    $readmemh(path, words);
    alternate = words;
    have_alternate = 1;
  endtask

  task automatic clear();
    expected.delete();
    expected_flags.delete();
    alternate.delete();
    have_alternate = 0;
    deviated_beats = 0;
    deviated_lines = 0;
  endtask

  task automatic arm(input int frames);
    frames_to_check = frames;
    done = frames == 0;
    frame_index = -1;
    beat_in_frame = 0;
    line_in_frame = 0;
    in_line = 0;
    quiet = 0;
    for (int f = 0; f < MAX_FRAMES; f++)
      chosen_source[f] = -1;
    armed = 1;
  endtask

  task automatic disarm();
    armed = 0;
    in_line = 0;
  endtask

  function automatic int source_of(input int f);
    return chosen_source[f] >= 0 ? chosen_source[f] : frame_source[f];
  endfunction

  task automatic start_line();
    int f;
    longint expected_start;
    line_start = cycle;
    line_may_deviate = alternate_open;
    line_switched = 0;
    if (sof) begin
      frame_index++;
      beat_in_frame = 0;
      line_in_frame = 0;
      if (frame_index >= MAX_FRAMES) begin
        fail("display: too many frames");
        frame_index = MAX_FRAMES - 1;
      end
      sof_cycle[frame_index] = cycle;
      f = frame_index;
      if (f > 0 && line_cycles[f] > 0) begin
        expected_start = sof_cycle[f - 1] + longint'(active_lines[f - 1]) * line_cycles[f - 1]
                         + longint'(blank_lines[f]) * line_cycles[f];
        if (cycle != expected_start)
          fail($sformatf("display: frame %0d starts at cycle %0d, %0d cycles after frame %0d, expected %0d",
                         f, cycle, cycle - sof_cycle[f - 1], f - 1, expected_start - sof_cycle[f - 1]));
      end
      // Without an update between them, two frames of a choice show the same settings.
      if (frame_choice[f] >= 0) begin
        if (f > 0 && chosen_source[f - 1] >= 0 && frame_choice[f - 1] == frame_choice[f]
            && frame_source[f - 1] == frame_source[f])
          chosen_source[f] = chosen_source[f - 1];
        else if (expected.exists(frame_choice[f] * beats_per_frame)
                 && data == expected[frame_choice[f] * beats_per_frame]
                 && data != expected[frame_source[f] * beats_per_frame])
          chosen_source[f] = frame_choice[f];
        else
          chosen_source[f] = frame_source[f];
      end
    end else if (frame_index >= 0) begin
      f = frame_index;
      if (line_cycles[f] > 0 && cycle != sof_cycle[f] + longint'(line_in_frame) * line_cycles[f])
        fail($sformatf("display: frame %0d line %0d starts %0d cycles after the frame, expected %0d",
                       f, line_in_frame, cycle - sof_cycle[f], line_in_frame * line_cycles[f]));
    end
  endtask

  task automatic compare_beat();
    int index;
    logic [63:0] normal;
    logic [1:0] flags;
    int f;
    f = frame_index < 0 ? 0 : frame_index;
    if (!compare_on)
      return;
    index = source_of(f) * beats_per_frame + beat_in_frame;
    if (!expected.exists(index)) begin
      fail($sformatf("display: no expected beat %0d (frame %0d)", index, f));
      return;
    end
    normal = expected[index];
    flags = expected_flags[index];
    if ({sof, eol} != flags)
      fail($sformatf("display: frame %0d line %0d beat %0d sof,eol %b%b, expected %b%b",
                     f, line_in_frame, beat_in_frame, sof, eol, flags[1], flags[0]));
    if (!line_switched && data == normal) begin
      good_pixels += 2;
      return;
    end
    if (have_alternate && (line_switched || line_may_deviate) && data == alternate[index]) begin
      if (!line_switched) begin
        deviated_lines++;
        if (deviated_beats == 0)
          first_deviation = cycle;
      end
      line_switched = 1;
      deviated_beats++;
      last_deviation = cycle;
      return;
    end
    if (line_switched)
      fail($sformatf("display: frame %0d line %0d beat %0d data %h, expected %h after an underflow earlier in the line",
                     f, line_in_frame, beat_in_frame, data, alternate[index]));
    else
      fail($sformatf("display: frame %0d line %0d beat %0d data %h, expected %h", f, line_in_frame, beat_in_frame,
                     data, normal));
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (alternate_open)
      line_may_deviate = 1;
    if (checks_on) begin
      assert (valid || !(sof || eol))
        else fail($sformatf("display: disp_sof %b disp_eol %b without disp_valid", sof, eol));
      assert (reset_edges < 5 || !(valid || sof || eol))
        else fail($sformatf("display: disp_valid %b disp_sof %b disp_eol %b in core reset", valid, sof, eol));
      assert (reset_edges >= 5 || !quiet || !valid)
        else fail("display: disp_valid while the display is disabled");
      assert (!armed || done || !in_line || valid)
        else fail($sformatf("display: no beat in cycle %0d of frame %0d line %0d", beat_in_frame, frame_index,
                            line_in_frame));
    end
    if (!armed || done) begin
      in_line = 0;
    end else if (valid) begin
      if (!in_line)
        start_line();
      compare_beat();
      beats_checked++;
      beat_in_frame++;
      if (eol) begin
        in_line = 0;
        region_cycles += cycle - line_start + 1;
        line_in_frame++;
        if (beat_in_frame >= beats_per_frame && frame_index + 1 >= frames_to_check)
          done = 1;
      end else begin
        in_line = 1;
      end
    end
  end

endmodule
