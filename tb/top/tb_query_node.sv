// Query node: credits and commands on the return link, run from a program
`timescale 1ns / 1ps

module tb_query_node
  import tb_top_pkg::*;
(
  output logic         clk,
  output logic         data,

  input  logic [31:0]  next_sequence_a,
  input  logic [31:0]  next_sequence_b,
  input  logic [7:0]   epoch_a,
  input  logic [7:0]   epoch_b,
  input  int           sync_count_a,
  input  int           sync_count_b,
  input  int           counted_frames_a,
  input  int           counted_frames_b,
  input  logic [4095:0] closed_a,
  input  logic [4095:0] closed_b,
  input  logic [255:0] answered_a,
  input  logic [255:0] answered_b,
  input  int           sender_flag,
  input  int           refresh_actives,
  input  int           write_commands,

  output int           closed_stripes,
  output int           node_flag,
  output logic         refresh_lapse_allowed,
  output logic         board_reset,
  output bit           done,
  output int           errors
);

  localparam real MHZ            = 240.0;
  localparam int  ALIGN_NIBBLES  = 8 * 64;
  localparam int  FRAME_NIBBLES  = 40;
  localparam int  QUEUE_DEPTH    = 64;
  localparam int  FRAMES_PER_IDLE = 16;

  real         ppm;
  real         wander;
  real         wander_period;
  real         start_time;
  real         slot_start;
  real         repeat_ns;
  int          window;

  integer      log_file;

  // Frames waiting to go, as 12-byte bodies in three words
  logic [95:0] queue [QUEUE_DEPTH];
  int          queue_head;
  int          queue_fill;

  logic [3:0]  frame_nibbles [FRAME_NIBBLES];
  int          nibbles_left;
  int          idle_due;
  int          frames_since_idle;
  int          next_link;

  // Credit state of each link
  bit          stalled   [2];
  bit          awaiting  [2];
  int          awaited_sync [2];
  int          drops     [2];
  logic [31:0] sent_limit [2];
  logic [7:0]  sent_epoch [2];
  real         sent_time  [2];
  bit          ever_sent  [2];
  real         resync_time [2];

  initial begin
    clk  = 1'b0;
    data = 1'b0;
    node_flag = 0;
    refresh_lapse_allowed = 1'b0;
    board_reset = 1'b0;
    done = 1'b0;
    errors = 0;
    queue_head = 0;
    queue_fill = 0;
    nibbles_left = 0;
    idle_due = 0;
    frames_since_idle = 0;
    next_link = 0;
    for (int link = 0; link < 2; link++) begin
      stalled[link]    = 1'b0;
      awaiting[link]   = 1'b0;
      awaited_sync[link] = 0;
      drops[link]      = 0;
      sent_limit[link] = '0;
      sent_epoch[link] = '0;
      sent_time[link]  = -1.0e9;
      ever_sent[link]  = 1'b0;
      resync_time[link] = -1.0e9;
    end
    if (!$value$plusargs("return_ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("return_wander_ppm=%f", wander)) wander = 0.0;
    if (!$value$plusargs("return_wander_us=%f", wander_period)) wander_period = 0.0;
    wander_period = 1000.0 * wander_period;
    if (!$value$plusargs("return_start_ns=%f", start_time)) start_time = 1500.0;
    if (!$value$plusargs("credit_window=%d", window)) window = 16;
    if (!$value$plusargs("credit_repeat_ns=%f", repeat_ns)) repeat_ns = 19000.0;
  end

  always_comb begin
    closed_stripes = 0;
    for (int number = 0; number < 4096; number++) closed_stripes += int'(closed_a[number] | closed_b[number]);
  end

  // Link state seen by the receivers

  function automatic logic [31:0] next_sequence(int link);
    return link == 0 ? next_sequence_a : next_sequence_b;
  endfunction

  function automatic logic [7:0] epoch(int link);
    return link == 0 ? epoch_a : epoch_b;
  endfunction

  function automatic int sync_count(int link);
    return link == 0 ? sync_count_a : sync_count_b;
  endfunction

  function automatic logic [31:0] limit(int link);
    return next_sequence(link) + window;
  endfunction

  // Frames

  function automatic logic [95:0] body(logic [7:0] kind, logic [7:0] link_or_tag, logic [7:0] frame_epoch,
                                       logic [15:0] address, logic [31:0] value);
    return {value, 16'h0000, address, 8'h00, frame_epoch, link_or_tag, kind};
  endfunction

  task automatic enqueue(logic [95:0] frame_body);
    if (queue_fill == QUEUE_DEPTH) $fatal(1, "query node: command queue overflow");
    queue[(queue_head + queue_fill) % QUEUE_DEPTH] = frame_body;
    queue_fill++;
  endtask

  task automatic load_frame(logic [95:0] frame_body);
    logic [31:0] crc;
    logic [7:0]  bytes [20];
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 3; index++) crc = crc_word(crc, frame_body[32 * index +: 32]);
    crc = ~crc;
    for (int index = 0; index < 4; index++) bytes[index] = 8'h55;
    for (int index = 0; index < 12; index++) bytes[4 + index] = frame_body[8 * index +: 8];
    for (int index = 0; index < 4; index++) bytes[16 + index] = crc[8 * index +: 8];
    for (int index = 0; index < 20; index++) begin
      frame_nibbles[2 * index]     = bytes[index][7:4];
      frame_nibbles[2 * index + 1] = bytes[index][3:0];
    end
    nibbles_left = FRAME_NIBBLES;
    frames_since_idle++;
    if (frames_since_idle == FRAMES_PER_IDLE) begin
      idle_due = 8;
      frames_since_idle = 0;
    end
  endtask

  function automatic bit credit_due(int link);
    if (stalled[link] || sync_count(link) == 0) return 1'b0;
    if (awaiting[link]) begin
      if (sync_count(link) <= awaited_sync[link]) return 1'b0;
      awaiting[link] = 1'b0;
    end
    return !ever_sent[link] || limit(link) != sent_limit[link] || epoch(link) != sent_epoch[link]
           || $realtime - sent_time[link] >= repeat_ns;
  endfunction

  // Picks what the next frame slot carries. Commands go first, then the
  // links' credits in turn.
  task automatic choose_frame();
    int link;
    if (queue_fill > 0) begin
      $fwrite(log_file, "%0.3f send type %0d tag_or_link %0d address %03x value %08x\n", $realtime,
              queue[queue_head][7:0], queue[queue_head][15:8], queue[queue_head][47:32],
              queue[queue_head][95:64]);
      load_frame(queue[queue_head]);
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_fill--;
      return;
    end
    for (int turn = 0; turn < 2; turn++) begin
      link = (next_link + turn) % 2;

      // The resynchronise request names our epoch and repeats until a sync of another epoch comes
      if (awaiting[link] && sync_count(link) <= awaited_sync[link] && $realtime - resync_time[link] >= repeat_ns) begin
        next_link         = 1 - link;
        resync_time[link] = $realtime;
        $fwrite(log_file, "%0.3f send type 4 tag_or_link %0d address 000 value 00000000 epoch %0d\n", $realtime,
                link, epoch(link));
        load_frame(body(8'd4, 8'(link), epoch(link), 16'h0000, 32'h0));
        return;
      end

      if (credit_due(link)) begin
        next_link        = 1 - link;
        sent_limit[link] = limit(link);
        sent_epoch[link] = epoch(link);
        sent_time[link]  = $realtime;
        ever_sent[link]  = 1'b1;
        if (drops[link] > 0) begin
          drops[link]--;
          $fwrite(log_file, "%0.3f drop credit link %0d epoch %0d limit %0d\n", $realtime, link,
                  sent_epoch[link], sent_limit[link]);
          return;
        end
        load_frame(body(8'd1, 8'(link), epoch(link), 16'h0000, limit(link)));
        return;
      end
    end
  endtask

  // Bit slots of the return pair, one nibble every four

  task automatic send_nibble(logic [3:0] nibble);
    real half;
    for (int slot = 0; slot < 4; slot++) begin
      data = nibble[3 - slot];
      half = half_period(MHZ, ppm, wander, wander_period, slot_start);
      #(slot_start + 0.5 * half - $realtime);
      clk = ~clk;
      #(slot_start + half - $realtime);
      slot_start = slot_start + half;
    end
  endtask

  bit          clock_stop_request;
  real         clock_stop_duration;

  initial begin
    string path;
    clock_stop_request = 1'b0;
    if (!$value$plusargs("node_log=%s", path)) path = "node.log";
    log_file = $fopen(path, "w");
    $fwrite(log_file, "# query node events: time in ns, event, fields\n");

    #(start_time);
    slot_start = $realtime;
    repeat (ALIGN_NIBBLES) send_nibble(IDLE_NIBBLE);
    forever begin
      if (clock_stop_request && nibbles_left == 0) begin
        clock_stop_request = 1'b0;
        $fwrite(log_file, "%0.3f clock_stop %0.3f\n", $realtime, clock_stop_duration);
        #(clock_stop_duration);
        slot_start = $realtime;
        $fwrite(log_file, "%0.3f clock_start\n", $realtime);
        repeat (ALIGN_NIBBLES) send_nibble(IDLE_NIBBLE);
      end
      if (nibbles_left == 0 && idle_due == 0) choose_frame();
      if (nibbles_left > 0) begin
        send_nibble(frame_nibbles[FRAME_NIBBLES - nibbles_left]);
        nibbles_left--;
      end else begin
        if (idle_due > 0) idle_due--;
        send_nibble(IDLE_NIBBLE);
      end
    end
  end

  // Program

  integer program_file;

  task automatic next_record(output bit found, output logic [7:0] tag, output logic [31:0] value);
    string       line;
    logic [39:0] record;
    while ($fgets(line, program_file)) begin
      if (line.len() < 10 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", record) != 1) $fatal(1, "node program: cannot read '%s'", line);
      tag   = record[39:32];
      value = record[31:0];
      found = 1'b1;
      return;
    end
    found = 1'b0;
  endtask

  // A wait that runs past its limit is an error, and the program goes on so
  // that the run still ends with its register reads.
  real wait_limit;
  real closed_wait_limit;
  real wait_start;

  function automatic bit wait_expired(logic [7:0] tag, logic [31:0] value);
    if ($realtime - wait_start < wait_limit) return 1'b0;
    errors++;
    $display("ERROR %0.3f ns query node: step %02x %08x still waiting after %0.1f us", $realtime, tag, value,
             ($realtime - wait_start) / 1000.0);
    return 1'b1;
  endfunction

  initial begin
    string       path;
    logic [7:0]  tag;
    logic [31:0] value;
    logic [7:0]  data_tag;
    logic [31:0] write_data;
    int          link;
    int          base;
    real         quiet_since;
    bit          found;

    if (!$value$plusargs("node_program=%s", path)) $fatal(1, "query node: no +node_program");
    if (!$value$plusargs("node_wait_us=%f", wait_limit)) wait_limit = 300.0;
    if (!$value$plusargs("closed_wait_us=%f", closed_wait_limit)) closed_wait_limit = wait_limit;
    wait_limit        = 1000.0 * wait_limit;
    closed_wait_limit = 1000.0 * closed_wait_limit;
    program_file = $fopen(path, "r");
    if (program_file == 0) $fatal(1, "query node: cannot open %s", path);

    forever begin
      next_record(found, tag, value);
      if (!found) break;
      link = int'(value[0]);
      wait_start = $realtime;
      case (tag)
        NODE_WAIT_TIME:     #(real'(value));
        NODE_WAIT_SENDER:
          while (sender_flag < int'(value) && !wait_expired(tag, value)) #100.0;
        NODE_WAIT_FRAMES_A: begin
          base = counted_frames_a;
          while (counted_frames_a < base + int'(value) && !wait_expired(tag, value)) #100.0;
        end
        NODE_WAIT_FRAMES_B: begin
          base = counted_frames_b;
          while (counted_frames_b < base + int'(value) && !wait_expired(tag, value)) #100.0;
        end
        NODE_WAIT_CLOSED: begin
          wait_start = $realtime - wait_limit + closed_wait_limit;
          while (closed_stripes < int'(value) && !wait_expired(tag, value)) #100.0;
        end
        NODE_WAIT_RESPONSE:
          while (!answered_a[value[7:0]] && !answered_b[value[7:0]] && !wait_expired(tag, value)) #100.0;
        NODE_WAIT_BLOCKED:
          while (!(ever_sent[link] && (link == 0 ? next_sequence_a : next_sequence_b) == sent_limit[link])
                 && !wait_expired(tag, value)) #100.0;
        NODE_WAIT_QUIET: begin
          base        = counted_frames_a + counted_frames_b;
          quiet_since = $realtime;
          while ($realtime - quiet_since < real'(value) && !wait_expired(tag, value)) begin
            #100.0;
            if (counted_frames_a + counted_frames_b != base) begin
              base        = counted_frames_a + counted_frames_b;
              quiet_since = $realtime;
            end
          end
        end
        NODE_SET_FLAG:      node_flag = int'(value);
        NODE_STALL:         stalled[link] = 1'b1;
        NODE_RESUME:        stalled[link] = 1'b0;
        NODE_DROP:          drops[link] += int'(value[15:8]);
        NODE_WINDOW:        window = int'(value);
        NODE_REPEAT:        repeat_ns = real'(value);
        NODE_READ:          enqueue(body(8'd3, value[23:16], 8'h00, value[15:0], 32'h0));
        NODE_WRITE: begin
          next_record(found, data_tag, write_data);
          if (!found || data_tag != NODE_WRITE_DATA)
            $fatal(1, "node program: a register write has no data record");
          enqueue(body(8'd2, value[23:16], 8'h00, value[15:0], write_data));
        end
        NODE_RESYNC: begin
          awaiting[link]     = 1'b1;
          awaited_sync[link] = sync_count(link);
          resync_time[link]  = -1.0e9;
        end
        NODE_CLOCK_STOP: begin
          clock_stop_duration = real'(value);
          clock_stop_request  = 1'b1;
          wait (!clock_stop_request);
        end
        NODE_LAPSE:         refresh_lapse_allowed = value[0];
        NODE_BOARD_RESET: begin
          $fwrite(log_file, "%0.3f board_reset %0.3f\n", $realtime, real'(value));
          board_reset = 1'b1;
          #(real'(value));
          board_reset = 1'b0;
        end
        NODE_WAIT_REFRESH: begin
          base = refresh_actives;
          while (refresh_actives == base && !wait_expired(tag, value)) #10.0;
        end
        // Returns in the time step of the WRITE, so a reset that follows
        // finds it still on the pins
        NODE_WAIT_WRITE: begin
          base = write_commands;
          while (write_commands == base && !wait_expired(tag, value)) @(write_commands or clk);
        end
        NODE_WAIT_SYNC: begin
          base = sync_count(link);
          while (sync_count(link) == base && !wait_expired(tag, value)) #10.0;
        end
        PROGRAM_END:        break;
        default: $fatal(1, "node program: unknown record tag %02x", tag);
      endcase
      $fwrite(log_file, "%0.3f step %02x %08x\n", $realtime, tag, value);
    end
    $fflush(log_file);
    done = 1'b1;
  end

endmodule
