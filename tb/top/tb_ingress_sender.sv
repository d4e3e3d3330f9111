// Flash controller side of the ingress link, run from a program of link words
`timescale 1ns / 1ps

module tb_ingress_sender
  import tb_top_pkg::*;
(
  output logic       clk,
  output logic [7:0] data,
  input  logic       ready,
  input  logic       board_reset_n,
  input  int         closed_stripes,
  input  int         node_flag,

  output int         sender_flag,
  output int         frames_sent,
  output bit         clock_stopped,
  output real        clock_stop_time,
  output bit         done,
  output int         errors
);

  localparam real MHZ             = 240.0;
  localparam real TURNAROUND_NS   = 500.0;
  localparam real CLOCK_HOLD_NS   = 2000.0;
  localparam int  ALIGN_WORDS     = 64;
  localparam int  FRAMES_PER_IDLE = 16;
  localparam int  READY_FALL_WORDS = 25;

  real         ppm;
  real         wander;
  real         wander_period;
  real         start_time;
  real         slot_start;
  int          slip;
  int          skew_bits;
  logic [7:0]  skew_mask;
  logic [63:0] history [8];

  logic        ready_meta;
  logic        ready_sync;
  bit          stripe_open;
  bit          last_token_open;
  real         last_stripe_end;
  int          frames_since_idle;
  int          words_since_token;
  logic [31:0] token_stripe;
  bit          reset_in_stripe;

  integer      program_file;
  integer      log_file;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns ingress sender: %s", $realtime, text);
  endfunction

  initial begin
    clk         = 1'b0;
    data        = '0;
    sender_flag = 0;
    frames_sent = 0;
    done        = 1'b0;
    errors      = 0;
    ready_meta  = 1'b0;
    ready_sync  = 1'b0;
    stripe_open = 1'b0;
    last_stripe_end   = -1.0e9;
    frames_since_idle = 0;
    words_since_token = -1;
    last_token_open   = 1'b0;
    reset_in_stripe   = 1'b0;
    clock_stopped     = 1'b0;
    clock_stop_time   = 0.0;
    for (int pair = 0; pair < 8; pair++) history[pair] = '0;
    if (!$value$plusargs("ingress_ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("ingress_wander_ppm=%f", wander)) wander = 0.0;
    if (!$value$plusargs("ingress_wander_us=%f", wander_period)) wander_period = 0.0;
    wander_period = 1000.0 * wander_period;
    if (!$value$plusargs("ingress_start_ns=%f", start_time)) start_time = 1000.0;
    if (!$value$plusargs("ingress_slip=%d", slip)) slip = 0;
    if (!$value$plusargs("ingress_skew_bits=%d", skew_bits)) skew_bits = 0;
    if (!$value$plusargs("ingress_skew_mask=%h", skew_mask)) skew_mask = '0;
  end

  // Bit slots. Data changes at the start of a slot and the clock toggles in
  // its middle, so every clock edge sits in the centre of its bit.

  task automatic send_bits(logic [7:0] bits_now);
    real half;
    for (int pair = 0; pair < 8; pair++) begin
      history[pair] = {history[pair][62:0], bits_now[pair]};
      data[pair]    = skew_mask[pair] ? history[pair][skew_bits] : bits_now[pair];
    end
    half = half_period(MHZ, ppm, wander, wander_period, slot_start);
    #(slot_start + 0.5 * half - $realtime);
    clk = ~clk;
    #(slot_start + half - $realtime);
    slot_start = slot_start + half;
  endtask

  task automatic send_word(logic [31:0] word);
    logic [7:0] bits_now;
    ready_sync = ready_meta;
    ready_meta = ready === 1'b1;
    if (words_since_token >= 0) begin
      words_since_token++;
      if (ready !== 1'b1) begin
        if (words_since_token > READY_FALL_WORDS)
          $display("note %0.3f ns ingress sender: ing_ready fell %0d link cycles after the last frame of stripe %0d",
                   $realtime, words_since_token - 1, token_stripe);
        words_since_token = -1;
      end else if (words_since_token == READY_FALL_WORDS) begin
        error($sformatf("ing_ready still high %0d link cycles after the last frame of stripe %0d, which took the last buffer",
                        READY_FALL_WORDS - 1, token_stripe));
      end else if (words_since_token > 4000) begin
        words_since_token = -1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int pair = 0; pair < 8; pair++) bits_now[pair] = word[4 * pair + 3 - slot];
      send_bits(bits_now);
    end
  endtask

  task automatic send_idles(int count);
    repeat (count) send_word(IDLE_WORD);
  endtask

  task automatic stop_clock(real duration);
    $fwrite(log_file, "%0.3f clock_stop %0.3f\n", $realtime, duration);
    clock_stopped   = 1'b1;
    clock_stop_time = $realtime;
    #(duration);
    clock_stopped = 1'b0;
    slot_start = $realtime;
    $fwrite(log_file, "%0.3f clock_start\n", $realtime);
    send_idles(ALIGN_WORDS);
  endtask

  always @(negedge board_reset_n) if (stripe_open) reset_in_stripe = 1'b1;

  // Program

  // A wait that runs past its limit is an error, and the program goes on
  real wait_limit;
  real closed_wait_limit;

  initial begin
    if (!$value$plusargs("sender_wait_us=%f", wait_limit)) wait_limit = 300.0;
    if (!$value$plusargs("closed_wait_us=%f", closed_wait_limit)) closed_wait_limit = wait_limit;
  end

  function automatic bit wait_expired(logic [7:0] tag, logic [31:0] value, real since);
    real limit;
    limit = tag == SEND_WAIT_CLOSED ? closed_wait_limit : wait_limit;
    if ($realtime - since < 1000.0 * limit) return 1'b0;
    error($sformatf("step %02x %08x still waiting after %0.1f us", tag, value, limit));
    return 1'b1;
  endfunction

  task automatic next_record(output bit found, output logic [7:0] tag, output logic [31:0] value);
    string      line;
    logic [39:0] record;
    while ($fgets(line, program_file)) begin
      if (line.len() < 10 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", record) != 1) $fatal(1, "ingress program: cannot read '%s'", line);
      tag   = record[39:32];
      value = record[31:0];
      found = 1'b1;
      return;
    end
    found = 1'b0;
  endtask

  task automatic send_frame(logic [31:0] start);
    logic [7:0]  tag;
    logic [31:0] value;
    logic [31:0] header [3];
    int          count;
    bit          found;

    count = int'(start[15:0]);

    // The device forgets a stripe in a board reset, so the rest of it is not sent
    if (start[START_FIRST]) reset_in_stripe = 1'b0;
    if (reset_in_stripe) begin
      for (int index = 0; index < count; index++) begin
        next_record(found, tag, value);
        if (!found || tag != SEND_WORD)
          $fatal(1, "ingress program: frame ends after %0d of %0d words", index, count);
        if (index < 3) header[index] = value;
      end
      $fwrite(log_file, "%0.3f skip %0d %0d %0d\n", $realtime, header[1], header[2], header[0][15:8]);
      stripe_open = !start[START_LAST];
      if (start[START_LAST]) last_stripe_end = $realtime;
      return;
    end

    if (!start[START_IGNORE]) begin
      if (start[START_FIRST])
        while ($realtime - last_stripe_end < TURNAROUND_NS) send_word(IDLE_WORD);
      while (!ready_sync) send_word(IDLE_WORD);
    end

    if (start[START_FIRST]) begin
      stripe_open = 1'b1;
      $fwrite(log_file, "%0.3f begin\n", $realtime);
    end
    send_word(START_WORD);
    for (int index = 0; index < count; index++) begin
      next_record(found, tag, value);
      if (!found || tag != SEND_WORD)
        $fatal(1, "ingress program: frame ends after %0d of %0d words", index, count);
      send_word(value);
      if (index < 3) header[index] = value;
      if (index == 2 && start[START_FIRST]) $fwrite(log_file, "%0.3f begin %0d\n", $realtime, header[1]);
      if (index == 2 && start[START_LAST_TOKEN]) begin
        last_token_open = 1'b1;
        token_stripe    = header[1];
      end
    end

    // A cut frame ends after its count of words and leaves the stripe open
    if (start[START_CUT]) begin
      $fwrite(log_file, "%0.3f cut %0d %0d %0d\n", $realtime, header[1], header[2], count);
      return;
    end

    // Ready falls only once the stripe that took the last buffer has ended
    if (start[START_LAST] && last_token_open) begin
      words_since_token = 0;
      last_token_open   = 1'b0;
    end
    frames_sent++;
    $fwrite(log_file, "%0.3f frame %0d %0d %0d\n", $realtime, header[1], header[2], header[0][15:8]);

    stripe_open = !start[START_LAST];
    if (start[START_LAST]) last_stripe_end = $realtime;
    frames_since_idle++;
    if (frames_since_idle == FRAMES_PER_IDLE) begin
      send_word(IDLE_WORD);
      frames_since_idle = 0;
    end
  endtask

  initial begin
    string       path;
    logic [7:0]  tag;
    logic [31:0] value;
    real         since;
    bit          found;

    if (!$value$plusargs("ingress_program=%s", path)) $fatal(1, "ingress sender: no +ingress_program");
    program_file = $fopen(path, "r");
    if (program_file == 0) $fatal(1, "ingress sender: cannot open %s", path);
    if (!$value$plusargs("ingress_log=%s", path)) path = "ingress.log";
    log_file = $fopen(path, "w");
    $fwrite(log_file, "# ingress sender events: time in ns, event, fields\n");

    #(start_time);
    slot_start = $realtime;
    $fwrite(log_file, "%0.3f clock_start\n", $realtime);
    for (int index = slip - 1; index >= 0; index--) send_bits({8{IDLE_NIBBLE[index]}});
    send_idles(ALIGN_WORDS);

    forever begin
      next_record(found, tag, value);
      if (!found) break;
      case (tag)
        SEND_START: send_frame(value);
        SEND_IDLE:  send_idles(int'(value));
        SEND_CLOCK_STOP: begin
          if (!stripe_open)
            while ($realtime - last_stripe_end < CLOCK_HOLD_NS) send_word(IDLE_WORD);
          stripe_open = 1'b0;
          stop_clock(real'(value));
        end
        SEND_WAIT_CLOSED: begin
          since = $realtime;
          while (closed_stripes < int'(value) && !wait_expired(tag, value, since)) send_word(IDLE_WORD);
        end
        SEND_SET_FLAG: begin
          sender_flag = int'(value);
          $fwrite(log_file, "%0.3f flag %0d\n", $realtime, value);
        end
        SEND_WAIT_FLAG: begin
          since = $realtime;
          while (node_flag < int'(value) && !wait_expired(tag, value, since)) send_word(IDLE_WORD);
        end
        SEND_PAUSE: begin
          since = $realtime;
          while ($realtime - since < real'(value)) send_word(IDLE_WORD);
        end
        PROGRAM_END: break;
        default: $fatal(1, "ingress program: unknown record tag %02x", tag);
      endcase
    end
    $fwrite(log_file, "%0.3f end %0d\n", $realtime, frames_sent);
    $fflush(log_file);
    done = 1'b1;
    forever send_word(IDLE_WORD);
  end

endmodule
