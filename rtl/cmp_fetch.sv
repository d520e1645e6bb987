// Fetch channel that reads one plane's source lines from the fabric into a beat FIFO.
module cmp_fetch
  import cmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic        cfg_enable,
  input  logic [39:0] cfg_base,
  input  logic [23:0] cfg_stride,
  input  logic [11:0] cfg_beats,       // beats per source line, 1 to 2048
  input  logic [12:0] cfg_lines,

  // FABRIC
  output logic        req_valid,
  input  logic        req_ready,
  output logic [39:0] req_addr,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data,

  // CONSUMER
  // A pop in the frame_start cycle is ignored. From the cycle after frame_start on,
  // beat_valid shows only beats of the new frame, starting with line 0 beat 0.
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,       // last beat of its source line
  input  logic        beat_pop,        // counts only with beat_valid
  input  logic        skip_line        // drop the rest of the current line; never with a pop, nor in the
                                       // frame_start cycle or the one after
);

  localparam int SKID_DEPTH = 2;
  localparam int QUIET_WIDTH = $clog2(FETCH_QUIET_CYCLES) + 1;

  logic        accept;
  logic        receive;           // a response was taken in the previous cycle
  logic        load;
  logic        issue_ok;
  logic        take;

  // DRAIN AND RESET
  // The quiet count runs only while rst is high and restarts on any fabric transfer.
  // After 256 quiet cycles the fabric owes nothing, whatever the other counts say.
  logic [QUIET_WIDTH-1:0] quiet;
  logic [QUIET_WIDTH-1:0] quiet_next;
  logic                   quiet_done;

  assign quiet_done = quiet[QUIET_WIDTH-1];

  assign accept = req_valid & req_ready;

  // A response is seen one cycle late, so the cycle after it is already counted as quiet.
  always_comb begin
    if (!rst || accept)
      quiet_next = '0;
    else if (receive)
      quiet_next = 1'b1;
    else if (quiet_done)
      quiet_next = quiet;
    else
      quiet_next = quiet + 1'b1;
  end

  always_ff @(posedge clk) begin
    quiet     <= quiet_next;
    rsp_ready <= !quiet_next[QUIET_WIDTH-1];
  end

  // CONFIGURATION COPIES
  logic [11:0] beats_m1;
  logic [12:0] lines_m1;

  always_ff @(posedge clk) begin
    beats_m1 <= cfg_beats - 12'd1;
    lines_m1 <= cfg_lines - 13'd1;
  end

  // CREDITS
  // used counts presented, in-flight, captured, stored and skid beats of this channel.
  logic [7:0]  used;
  logic [7:0]  outstanding;
  logic [7:0]  stale;
  logic        stale_drop;
  logic        pop_any;

  assign stale_drop = receive && (stale != 8'd0);

  // REQUEST LINE STATE
  logic [39:0] next_addr;
  logic [39:0] line_addr_next;
  logic        restart;           // cycle after frame_start, line_addr_next still lacks the stride
  logic [12:0] request_line;
  logic [11:0] request_beat;      // beats of request_line already taken
  logic        request_done;
  logic        request_last_beat;

  // CONSUMER LINE STATE
  logic [12:0] consumer_line;
  logic [11:0] consumer_beat;     // beats of consumer_line already popped by the consumer
  logic [11:0] drop_left;
  logic        same_line;
  logic [11:0] issued;

  assign request_last_beat = (request_beat == beats_m1);
  assign same_line = !request_done && (request_line == consumer_line);
  assign issued    = same_line ? request_beat : cfg_beats;

  // REQUEST ISSUE
  // req_ready reaches the request register only through the load gate below. Under rst
  // issue_ok is low, so a presented request stays until it is accepted and none follows.
  assign load     = !req_valid | req_ready;
  assign issue_ok = !rst && !request_done && (used < 8'(FETCH_CREDITS)) && !frame_start && !restart && !skip_line;
  assign take     = load & issue_ok;

  always_ff @(posedge clk) begin
    if (load) begin
      req_valid <= issue_ok;
      req_addr  <= next_addr;
    end
  end

  // ADDRESS GENERATOR
  // At a frame start line_addr_next takes the base and gets its stride in the next cycle,
  // which keeps the configuration inputs off the address adder. No request is taken then.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart      <= 1'b0;
      request_line <= '0;
      request_beat <= '0;
      request_done <= 1'b1;
    end else if (frame_start) begin
      restart        <= 1'b1;
      next_addr      <= cfg_base;
      line_addr_next <= cfg_base;
      request_line   <= '0;
      request_beat   <= '0;
      request_done   <= !cfg_enable || (cfg_lines == 13'd0);
    end else if (restart) begin
      restart        <= 1'b0;
      line_addr_next <= line_addr_next + {16'd0, cfg_stride};
    end else if ((take && request_last_beat) || (skip_line && same_line)) begin
      next_addr      <= line_addr_next;
      line_addr_next <= line_addr_next + {16'd0, cfg_stride};
      request_line   <= request_line + 13'd1;
      request_beat   <= '0;
      request_done   <= (request_line == lines_m1);
    end else if (take) begin
      next_addr    <= next_addr + 40'd8;
      request_beat <= request_beat + 12'd1;
    end
  end

  // RESPONSE CAPTURE
  // The port is captured with no logic in front; stale beats are dropped at the FIFO write.
  logic        response_valid;
  logic        response_ready;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    response_valid <= rsp_valid;
    response_ready <= rsp_ready;
    response_data  <= rsp_data;
  end

  assign receive = response_valid && response_ready;

  // OUTSTANDING AND STALE COUNTS
  // req_ready arrives late in the cycle, so it only selects among neighbours of each
  // count that are computed in advance.
  logic [7:0] outstanding_up;
  logic [7:0] outstanding_down;
  logic [7:0] outstanding_next;
  logic [7:0] owed_at_restart;

  assign outstanding_up   = outstanding + 8'd1;
  assign outstanding_down = outstanding - 8'd1;

  always_comb begin
    if (accept == receive)
      outstanding_next = outstanding;
    else if (accept)
      outstanding_next = outstanding_up;
    else
      outstanding_next = outstanding_down;
  end

  // At a frame start every response still owed, including that of a request presented
  // and not yet accepted, belongs to the old frame; one taken in the previous cycle is
  // still counted in outstanding and is dropped at the write.
  always_comb begin
    if (req_valid == receive)
      owed_at_restart = outstanding;
    else if (req_valid)
      owed_at_restart = outstanding_up;
    else
      owed_at_restart = outstanding_down;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      stale       <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (frame_start)
        stale <= owed_at_restart;
      else if (stale_drop)
        stale <= stale - 8'd1;
    end
  end

  // CREDIT COUNT
  logic [7:0] used_up;
  logic [7:0] used_down;
  logic [7:0] used_down2;
  logic [7:0] used_next;

  assign used_up    = used + 8'd1;
  assign used_down  = used - 8'd1;
  assign used_down2 = used - 8'd2;

  always_comb begin
    case ({take, pop_any, stale_drop})
      3'b100:                 used_next = used_up;
      3'b010, 3'b001, 3'b111: used_next = used_down;
      3'b011:                 used_next = used_down2;
      default:                used_next = used;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      used <= '0;
    else if (frame_start)
      used <= owed_at_restart;
    else
      used <= used_next;
  end

  // FIFO
  logic        write_enable;
  logic        read_enable;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic [63:0] ram_data;
  logic        read_pending;      // read data arrives from the macro in this cycle
  logic        head_valid;
  logic        tail_valid;
  logic [63:0] head_data;
  logic [63:0] tail_data;
  logic [1:0]  skid_count;
  logic        skid_room;
  logic        consumer_pop;
  logic        drop_pop;

  assign write_enable = receive && !stale_drop && !frame_start && !rst;

  // A read may start only if the skid can take its data next cycle with no pop then.
  assign skid_count = {1'b0, head_valid} + {1'b0, tail_valid};
  assign skid_room  = ({1'b0, read_pending} + skid_count < 2'(SKID_DEPTH)) || pop_any;
  assign read_enable = (stored != 8'd0) && skid_room && !frame_start && !rst;

  cmp_fifo_ram u_ram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_pointer),
    .wr_data (response_data),
    .rd_en   (read_enable),
    .rd_addr (read_pointer),
    .rd_data (ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_enable};
      read_pointer  <= read_pointer + {6'd0, read_enable};
      stored        <= stored + {7'd0, write_enable} - {7'd0, read_enable};
      read_pending  <= read_enable;
    end
  end

  // OUTPUT SKID
  assign beat_valid   = head_valid && (drop_left == 12'd0);
  assign beat_data    = head_data;
  assign beat_last    = (consumer_beat == beats_m1);
  assign consumer_pop = beat_pop && beat_valid;
  assign drop_pop     = head_valid && (drop_left != 12'd0);
  assign pop_any      = consumer_pop || drop_pop;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop_any) begin
      head_valid <= tail_valid || read_pending;
      tail_valid <= tail_valid && read_pending;
    end else begin
      head_valid <= head_valid || read_pending;
      tail_valid <= tail_valid || (head_valid && read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_any) begin
      head_data <= tail_valid ? tail_data : ram_data;
      tail_data <= ram_data;
    end else if (!head_valid) begin
      head_data <= ram_data;
    end else if (!tail_valid) begin
      tail_data <= ram_data;
    end
  end

  // LINE SKIP AND CONSUMER POSITION
  // A skip drops the beats of the consumer's line that were issued and not yet popped.
  // Skips can follow each other before the drop ends, so their counts add up.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      consumer_line <= '0;
      consumer_beat <= '0;
      drop_left     <= '0;
    end else begin
      drop_left <= drop_left - {11'd0, drop_pop} + (skip_line ? issued - consumer_beat : 12'd0);
      if (skip_line || (consumer_pop && beat_last)) begin
        consumer_line <= consumer_line + 13'd1;
        consumer_beat <= '0;
      end else if (consumer_pop) begin
        consumer_beat <= consumer_beat + 12'd1;
      end
    end
  end

endmodule
