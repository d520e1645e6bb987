`timescale 1ns/1ps

module cmp_tb_capture
  import cmp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         sof,
  input  logic         eol
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_PACED = 1;    // random, but never low in two cycles in a row
  localparam int READY_LOW = 2;

  // SETTINGS
  bit checks_on;
  bit quiet;
  bit armed;
  bit compare_on;
  bit overflow_allowed;
  int ready_mode;
  int ready_percent;

  // EXPECTED BEATS
  logic [127:0] expected [int unsigned];
  logic [1:0]   expected_flags [int unsigned];
  int           beats_per_frame;
  int           frames_to_check;
  int           frame_source [MAX_FRAMES];

  // PROGRESS
  longint cycle;
  int     reset_edges;
  bit     done;
  int     frame_index;
  int     beat_in_frame;
  longint beats_checked;
  bit     was_waiting;
  logic [129:0] waiting_beat;
  int     truncated_frame;
  int     delivered_before_drop;

  initial begin
    checks_on = 0;
    quiet = 0;
    armed = 0;
    compare_on = 1;
    overflow_allowed = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    beats_per_frame = 0;
    frames_to_check = 0;
    cycle = 0;
    reset_edges = 0;
    done = 0;
    frame_index = -1;
    beat_in_frame = 0;
    beats_checked = 0;
    was_waiting = 0;
    waiting_beat = 0;
    truncated_frame = -1;
    delivered_before_drop = 0;
    ready = 1'b1;
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_source[f] = 0;
  end

  task automatic load(input string path, input string flags_path);
    logic [127:0] words [int unsigned];
    logic [1:0] flags [int unsigned];
    $readmemh(path, words);
    $readmemh(flags_path, flags);
    expected = words;
    expected_flags = flags;
  endtask

  task automatic clear();
    expected.delete();
    expected_flags.delete();
  endtask

  task automatic arm(input int frames);
    frames_to_check = frames;
    done = frames == 0;
    frame_index = -1;
    beat_in_frame = 0;
    truncated_frame = -1;
    delivered_before_drop = 0;
    quiet = 0;
    armed = 1;
  endtask

  task automatic disarm();
    armed = 0;
  endtask

  task automatic compare_beat();
    int index;
    if (sof) begin
      if (frame_index >= 0 && beat_in_frame != beats_per_frame && compare_on) begin
        if (overflow_allowed && truncated_frame < 0) begin
          truncated_frame = frame_index;
          delivered_before_drop = beat_in_frame;
        end else begin
          fail($sformatf("capture: frame %0d ended after %0d of %0d beats", frame_index, beat_in_frame,
                         beats_per_frame));
        end
      end
      frame_index++;
      beat_in_frame = 0;
    end
    if (frame_index < 0) begin
      fail("capture: first beat after enabling has no cap_sof");
      frame_index = 0;
    end
    if (frame_index >= frames_to_check) begin
      done = 1;
      return;
    end
    index = frame_source[frame_index] * beats_per_frame + beat_in_frame;
    if (!compare_on) begin
      // frames are followed without comparison
    end else if (beat_in_frame >= beats_per_frame || !expected.exists(index)) begin
      fail($sformatf("capture: frame %0d has more than %0d beats", frame_index, beats_per_frame));
    end else begin
      if ({sof, eol} != expected_flags[index])
        fail($sformatf("capture: frame %0d beat %0d sof,eol %b%b, expected %b", frame_index, beat_in_frame, sof,
                       eol, expected_flags[index]));
      if (data != expected[index])
        fail($sformatf("capture: frame %0d beat %0d data %h, expected %h", frame_index, beat_in_frame, data,
                       expected[index]));
    end
    beat_in_frame++;
    beats_checked++;
    if (frame_index + 1 >= frames_to_check && beat_in_frame >= beats_per_frame)
      done = 1;
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    // A beat may be withdrawn only by a core reset.
    if (checks_on) begin
      assert (!was_waiting || !rst_n || valid)
        else fail("capture: beat withdrawn before it was accepted");
      assert (!was_waiting || !rst_n || !valid || {data, sof, eol} == waiting_beat)
        else fail("capture: beat changed before it was accepted");
      assert (reset_edges < 5 || !valid)
        else fail("capture: cap_valid in core reset");
      assert (reset_edges >= 5 || !quiet || !valid)
        else fail("capture: cap_valid while capture is off");
    end
    if (valid && ready && armed && !done)
      compare_beat();
    was_waiting = valid && !ready;
    waiting_beat = {data, sof, eol};

    case (ready_mode)
      READY_ALWAYS: ready <= 1'b1;
      READY_PACED:  ready <= !ready || $urandom_range(99) < ready_percent;
      default:      ready <= 1'b0;
    endcase
  end

endmodule
