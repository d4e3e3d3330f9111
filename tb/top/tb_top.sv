// Top-level testbench of penacova_top at its pins
`timescale 1ns / 1ps

`ifndef DUT_MODULE
`define DUT_MODULE penacova_top
`endif

module tb_top
  import tb_top_pkg::*;
;

  // Board clock and reset

  logic osc_clk = 1'b0;
  logic powered_up = 1'b0;
  logic board_reset;
  wire  reset_n = powered_up && !board_reset;

  real  osc_ppm;
  real  osc_wander;
  real  osc_wander_period;
  real  reset_ns;

  initial begin
    real edge_time;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
    if (!$value$plusargs("osc_wander_ppm=%f", osc_wander)) osc_wander = 0.0;
    if (!$value$plusargs("osc_wander_us=%f", osc_wander_period)) osc_wander_period = 0.0;
    osc_wander_period = 1000.0 * osc_wander_period;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + half_period(25.0, osc_ppm, osc_wander, osc_wander_period, edge_time);
      #(edge_time - $realtime);
      osc_clk = ~osc_clk;
    end
  end

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 500.0;
    #(reset_ns);
    powered_up = 1'b1;
  end

  // Pins

  logic        reboot_n;
  logic [1:0]  led;
  logic        ing_clk;
  logic [7:0]  ing_data;
  logic        ing_ready;
  logic        ret_clk;
  logic        ret_data;
  logic        ega_clk;
  logic [7:0]  ega_data;
  logic        egb_clk;
  logic [7:0]  egb_data;
  logic [1:0]  sd_clk;
  logic        sd_cke;
  logic        sd_cs_n;
  logic        sd_ras_n;
  logic        sd_cas_n;
  logic        sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [7:0]  sd_dqm;
  wire  [63:0] sd_dq;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso = 1'b1;
  logic        flash_wp_n;
  logic        flash_hold_n;

  `DUT_MODULE dut (
    .osc_clk,
    .reset_n,
    .reboot_n,
    .led,
    .ing_clk,
    .ing_data,
    .ing_ready,
    .ret_clk,
    .ret_data,
    .ega_clk,
    .ega_data,
    .egb_clk,
    .egb_data,
    .sd_clk,
    .sd_cke,
    .sd_cs_n,
    .sd_ras_n,
    .sd_cas_n,
    .sd_we_n,
    .sd_ba,
    .sd_a,
    .sd_dqm,
    .sd_dq,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .flash_wp_n,
    .flash_hold_n
  );

  // SDRAM, with the design specification's assumed timings. The board adds
  // the same delay to the SDRAM clock and to everything the FPGA sends, so
  // only the read data is delayed here: by the clock path to the memory, its
  // output delay and the flight back. The default of 10.4 ns is the late
  // corner of the clock and reset plan's assumed figures (4.0 + 0.5 + 5.4 +
  // 0.5), and 6.5 ns the early one (2.5 + 0.5 + 3.0 + 0.5).

  logic        refresh_lapse_allowed;
  wire  [63:0] memory_dq;
  real         read_delay;
  logic [63:0] read_value = '0;
  logic [7:0]  read_enable = '0;

  initial if (!$value$plusargs("sdram_read_delay_ns=%f", read_delay)) read_delay = 10.4;

  // Transport delay line. Verilator evaluates an intra-assignment delay late,
  // so changes are queued with their due times instead.
  localparam int PENDING = 16;
  real         pending_time   [PENDING];
  logic [63:0] pending_value  [PENDING];
  logic [7:0]  pending_enable [PENDING];
  int          pending_head  = 0;
  int          pending_count = 0;

  always @(memory.drive_value or memory.drive_enable) begin
    if (pending_count == PENDING) $fatal(1, "SDRAM read delay line overflow");
    pending_time[(pending_head + pending_count) % PENDING]   = $realtime + read_delay;
    pending_value[(pending_head + pending_count) % PENDING]  = memory.drive_value;
    pending_enable[(pending_head + pending_count) % PENDING] = memory.drive_enable;
    pending_count++;
  end

  initial forever begin
    wait (pending_count > 0);
    if (pending_time[pending_head] > $realtime) #(pending_time[pending_head] - $realtime);
    read_value    = pending_value[pending_head];
    read_enable   = pending_enable[pending_head];
    pending_head  = (pending_head + 1) % PENDING;
    pending_count--;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_board
    assign sd_dq[8 * lane +: 8]     = read_enable[lane] ? read_value[8 * lane +: 8] : 8'bz;
    assign memory_dq[8 * lane +: 8] = memory.drive_enable[lane] ? 8'bz : sd_dq[8 * lane +: 8];
  end

  sdram_model #(
    .T_RCD(20.0),
    .T_RP (20.0),
    .T_RAS(44.0),
    .T_RC (66.0),
    .T_RRD(15.0),
    .T_WR (15.0),
    .T_RFC(66.0)
  ) memory (
    .clk  (sd_clk[0]),
    .cke  (sd_cke),
    .cs_n (sd_cs_n),
    .ras_n(sd_ras_n),
    .cas_n(sd_cas_n),
    .we_n (sd_we_n),
    .ba   (sd_ba),
    .a    (sd_a),
    .dqm  (sd_dqm),
    .dq   (memory_dq),
    .refresh_lapse_allowed
  );

  function automatic string pin_command(logic [2:0] code);
    case (code)
      3'b011:  return "ACTIVE";
      3'b101:  return "READ";
      3'b100:  return "WRITE";
      3'b010:  return "PRECHARGE";
      3'b001:  return "REFRESH";
      default: return "OTHER";
    endcase
  endfunction

  // SDRAM command and read data trace, for diagnosis
  integer sdram_trace = 0;
  int     sdram_trace_lines = 0;

  initial begin
    string path;
    if ($value$plusargs("sdram_trace=%s", path)) begin
      sdram_trace = $fopen(path, "w");
      $fwrite(sdram_trace, "# time in ns, then a command with bank and address, or read data on DQ\n");
    end
  end

  always @(posedge sd_clk[0]) if (sdram_trace != 0 && sdram_trace_lines < 200000)
    if (sd_cke === 1'b1 && sd_cs_n === 1'b0 && {sd_ras_n, sd_cas_n, sd_we_n} !== 3'b111) begin
      sdram_trace_lines++;
      $fwrite(sdram_trace, "%0.3f %s %0d %04x\n", $realtime, pin_command({sd_ras_n, sd_cas_n, sd_we_n}), sd_ba,
              sd_a);
    end

  always @(negedge sd_clk[0]) if (sdram_trace != 0 && sdram_trace_lines < 200000 && memory.drive_enable != 0) begin
    sdram_trace_lines++;
    $fwrite(sdram_trace, "%0.3f data %016x\n", $realtime, memory_dq);
  end

  // ACTIVE commands that follow an AUTO REFRESH, and WRITE commands, for
  // query-node steps
  int refresh_actives = 0;
  int write_commands  = 0;
  bit refresh_seen    = 1'b0;

  always @(posedge sd_clk[0])
    if (sd_cke === 1'b1 && sd_cs_n === 1'b0) begin
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b001) refresh_seen = 1'b1;
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b011 && refresh_seen) begin
        refresh_seen = 1'b0;
        refresh_actives++;
      end
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b100) write_commands++;
    end

  // Commands while reset_n holds the SDRAM controller. The window opens at
  // power-up and whenever reset_n falls, and closes at the PRECHARGE ALL that
  // begins the start or restart. A command launched before the fall reaches
  // the memory up to one SDRAM cycle later, so that cycle is excused.
  localparam real SDRAM_CYCLE_NS = 8.0;

  bit  sdram_held      = 1'b1;
  real reset_fall_time = 0.0;
  int  held_commands   = 0;

  always @(negedge reset_n) begin
    sdram_held      = 1'b1;
    reset_fall_time = $realtime;
  end

  always @(posedge sd_clk[0])
    if (sdram_held && $realtime - reset_fall_time > SDRAM_CYCLE_NS && sd_cke === 1'b1 && sd_cs_n === 1'b0
        && {sd_ras_n, sd_cas_n, sd_we_n} !== 3'b111) begin
      if ({sd_ras_n, sd_cas_n, sd_we_n} === 3'b010 && sd_a[10] === 1'b1) begin
        sdram_held = 1'b0;
      end else begin
        held_commands++;
        if (held_commands <= 10)
          $display("ERROR %0.3f ns: SDRAM takes %s to bank %0d address %04x %0.3f us after reset_n went low, before the restart's PRECHARGE ALL",
                   $realtime, pin_command({sd_ras_n, sd_cas_n, sd_we_n}), sd_ba, sd_a,
                   ($realtime - reset_fall_time) / 1000.0);
      end
    end

  // tRAS maximum against the oscillator, because the model checks it only
  // on its own clock edges and a board reset may stop that clock
  int open_row_errors = 0;
  logic [3:0] row_reported = '0;

  always @(posedge osc_clk)
    for (int bank = 0; bank < 4; bank++)
      if (!memory.bank_open[bank]) begin
        row_reported[bank] = 1'b0;
      end else if (!row_reported[bank] && $realtime - memory.activate_time[bank] > memory.T_RAS_MAX) begin
        row_reported[bank] = 1'b1;
        open_row_errors++;
        $display("ERROR %0.3f ns: SDRAM bank %0d row %0d open for %0.3f us since its ACTIVE, tRAS maximum %0.1f us",
                 $realtime, bank, memory.bank_row[bank], ($realtime - memory.activate_time[bank]) / 1000.0,
                 memory.T_RAS_MAX / 1000.0);
      end

  // Rows open when a board reset begins. A scenario that tests tRAS maximum
  // across the reset names the age a row must have reached, and the run
  // fails if none has, because the case would then prove nothing.
  int board_reset_errors = 0;

  always @(posedge board_reset) begin
    real wanted;
    real oldest;
    oldest = -1.0;
    for (int bank = 0; bank < 4; bank++)
      if (memory.bank_open[bank]) begin
        $display("note %0.3f ns: board reset with bank %0d row %0d open since %0.3f ns", $realtime, bank,
                 memory.bank_row[bank], memory.activate_time[bank]);
        if ($realtime - memory.activate_time[bank] > oldest) oldest = $realtime - memory.activate_time[bank];
      end
    if ($value$plusargs("board_reset_row_age_ns=%f", wanted) && oldest < wanted) begin
      board_reset_errors++;
      $display("ERROR %0.3f ns: no SDRAM row open for %0.1f ns at the board reset (oldest %0.1f ns)",
               $realtime, wanted, oldest);
    end
  end

  // Flash controller

  int  closed_stripes;
  int  node_flag;
  int  sender_flag;
  int  frames_sent;
  bit  sender_done;
  int  sender_errors;

  bit  ingress_clock_stopped;
  real ingress_stop_time;

  tb_ingress_sender sender (
    .clk    (ing_clk),
    .data   (ing_data),
    .ready  (ing_ready),
    .board_reset_n (reset_n),
    .clock_stopped (ingress_clock_stopped),
    .clock_stop_time (ingress_stop_time),
    .closed_stripes,
    .node_flag,
    .sender_flag,
    .frames_sent,
    .done   (sender_done),
    .errors (sender_errors)
  );

  // Query node

  logic [31:0]   next_sequence_a, next_sequence_b;
  logic [7:0]    epoch_a, epoch_b;
  int            sync_count_a, sync_count_b;
  int            counted_a, counted_b;
  int            frames_a, frames_b;
  int            closes_a, closes_b;
  logic [4095:0] closed_a, closed_b;
  logic [255:0]  answered_a, answered_b;
  int            errors_a, errors_b;
  bit            node_done;
  int            node_errors;

  tb_link_receiver #(.NAME("A"), .FILE_ARGUMENT("frames_a=%s")) receiver_a (
    .clk            (ega_clk),
    .data           (ega_data),
    .board_reset_n  (reset_n),
    .next_sequence  (next_sequence_a),
    .epoch          (epoch_a),
    .sync_count     (sync_count_a),
    .counted_frames (counted_a),
    .frames_seen    (frames_a),
    .closes_seen    (closes_a),
    .closed_stripes (closed_a),
    .answered_tags  (answered_a),
    .first_headers  (),
    .last_headers   (),
    .errors         (errors_a)
  );

  tb_link_receiver #(.NAME("B"), .FILE_ARGUMENT("frames_b=%s")) receiver_b (
    .clk            (egb_clk),
    .data           (egb_data),
    .board_reset_n  (reset_n),
    .next_sequence  (next_sequence_b),
    .epoch          (epoch_b),
    .sync_count     (sync_count_b),
    .counted_frames (counted_b),
    .frames_seen    (frames_b),
    .closes_seen    (closes_b),
    .closed_stripes (closed_b),
    .answered_tags  (answered_b),
    .first_headers  (),
    .last_headers   (),
    .errors         (errors_b)
  );

  tb_query_node node (
    .clk              (ret_clk),
    .data             (ret_data),
    .next_sequence_a,
    .next_sequence_b,
    .epoch_a,
    .epoch_b,
    .sync_count_a,
    .sync_count_b,
    .counted_frames_a (counted_a),
    .counted_frames_b (counted_b),
    .closed_a,
    .closed_b,
    .answered_a,
    .answered_b,
    .sender_flag,
    .refresh_actives,
    .write_commands,
    .closed_stripes,
    .node_flag,
    .refresh_lapse_allowed,
    .board_reset,
    .done             (node_done),
    .errors           (node_errors)
  );

  logic [31:0] return_limit_a, return_limit_b;
  logic [7:0]  return_epoch_a, return_epoch_b;
  int          return_credits, return_resyncs_a, return_resyncs_b, return_bad;

  tb_return_monitor return_monitor (
    .clk        (ret_clk),
    .data       (ret_data),
    .limit_a    (return_limit_a),
    .limit_b    (return_limit_b),
    .epoch_a    (return_epoch_a),
    .epoch_b    (return_epoch_b),
    .credits    (return_credits),
    .resyncs_a  (return_resyncs_a),
    .resyncs_b  (return_resyncs_b),
    .bad_frames (return_bad)
  );

  // Raw pin bits, for decoding by the model's own functions

  tb_bit_recorder #(.WIDTH(8), .FILE_ARGUMENT("ingress_bits=%s")) ingress_bits (.clk(ing_clk), .data(ing_data));
  tb_bit_recorder #(.WIDTH(1), .FILE_ARGUMENT("return_bits=%s")) return_bits (.clk(ret_clk), .data(ret_data));
  tb_bit_recorder #(.WIDTH(8), .FILE_ARGUMENT("egress_a_bits=%s")) egress_a_bits (.clk(ega_clk), .data(ega_data));

  // Unknown control outputs, from 2 us after the PLLs first lock. A
  // two-state simulator never reports one. The check also starts at 20 us
  // when led[0] has not risen by then, because an unknown led[0] would
  // otherwise keep it off for the whole run.

  int  unknown_outputs = 0;
  bit  checking_outputs = 1'b0;

  initial begin
    fork
      wait (led[0] === 1'b1);
      #20000.0;
    join_any
    #2000.0;
    checking_outputs = 1'b1;
  end

  task automatic unknown_output(string name, logic [63:0] value);
    unknown_outputs++;
    if (unknown_outputs <= 20) $display("ERROR %0.3f ns: %s is unknown (%b)", $realtime, name, value);
  endtask

  always @(posedge osc_clk) if (checking_outputs) begin
    if ($isunknown(reboot_n))     unknown_output("reboot_n", reboot_n);
    if ($isunknown(led))          unknown_output("led", led);
    if ($isunknown(ing_ready))    unknown_output("ing_ready", ing_ready);
    if ($isunknown(ega_clk))      unknown_output("ega_clk", ega_clk);
    if ($isunknown(egb_clk))      unknown_output("egb_clk", egb_clk);
    if ($isunknown(flash_cs_n))   unknown_output("flash_cs_n", flash_cs_n);
    if ($isunknown(flash_mosi))   unknown_output("flash_mosi", flash_mosi);
    if ($isunknown(flash_wp_n))   unknown_output("flash_wp_n", flash_wp_n);
    if ($isunknown(flash_hold_n)) unknown_output("flash_hold_n", flash_hold_n);
  end

  always @(posedge sd_clk[0]) if (checking_outputs) begin
    if ($isunknown(sd_clk[1]))  unknown_output("sd_clk[1]", sd_clk);
    if ($isunknown(sd_cke))     unknown_output("sd_cke", sd_cke);
    if ($isunknown(sd_cs_n))    unknown_output("sd_cs_n", sd_cs_n);
    if ($isunknown(sd_ras_n))   unknown_output("sd_ras_n", sd_ras_n);
    if ($isunknown(sd_cas_n))   unknown_output("sd_cas_n", sd_cas_n);
    if ($isunknown(sd_we_n))    unknown_output("sd_we_n", sd_we_n);
    if ($isunknown(sd_dqm))     unknown_output("sd_dqm", sd_dqm);
    if (sd_cs_n === 1'b0 && {sd_ras_n, sd_cas_n, sd_we_n} != 3'b111 && $isunknown({sd_ba, sd_a}))
      unknown_output("sd_ba, sd_a", {sd_ba, sd_a});
  end

  // Both SDRAM clock pins carry the same clock
  int sdram_clock_mismatches = 0;
  always @(sd_clk) if (checking_outputs && sd_clk[0] !== sd_clk[1]) begin
    #0.2;
    if (sd_clk[0] !== sd_clk[1]) begin
      sdram_clock_mismatches++;
      if (sdram_clock_mismatches == 1) $display("ERROR %0.3f ns: sd_clk[0] and sd_clk[1] differ", $realtime);
    end
  end

  // led[1] while the ingress clock is stopped. The monitor sees a stop
  // within 0.5 us, so from 1 us into it ingress must not show aligned.
  int  stop_led_errors = 0;
  bit  check_stop_led;

  initial check_stop_led = $test$plusargs("check_stop_led");

  always @(posedge osc_clk)
    if (check_stop_led && ingress_clock_stopped && $realtime - ingress_stop_time > 1000.0 && led[1] !== 1'b0) begin
      stop_led_errors++;
      if (stop_led_errors == 1)
        $display("ERROR %0.3f ns: led[1] is %b %0.3f us into an ingress clock stop", $realtime, led[1],
                 ($realtime - ingress_stop_time) / 1000.0);
    end

  // Watchdogs

  real timeout_ns;
  real progress_ns;

  initial begin
    real time_limit;
    if (!$value$plusargs("timeout_us=%f", time_limit)) time_limit = 2000.0;
    timeout_ns = 1000.0 * time_limit;
    #(timeout_ns);
    finish_run($sformatf("watchdog: simulation reached its %0.1f us limit", time_limit));
  end

  initial begin
    real limit;
    int  last_progress;
    real last_time;
    if (!$value$plusargs("progress_us=%f", limit)) limit = 400.0;
    progress_ns   = 1000.0 * limit;
    last_progress = -1;
    last_time     = 0.0;
    forever begin
      #1000.0;
      if (frames_sent + counted_a + counted_b != last_progress) begin
        last_progress = frames_sent + counted_a + counted_b;
        last_time     = $realtime;
      end else if ($realtime - last_time > progress_ns) begin
        finish_run($sformatf("watchdog: no ingress frame and no counted egress frame for %0.1f us", limit));
      end
    end
  end

  // End of run

  // Writes the start of both stripe buffers as the memory holds them, so
  // that a failing run shows whether the image reached the SDRAM intact.
  task automatic dump_sdram();
    string       path;
    integer      dump_file;
    int          bytes;
    logic [26:0] address;
    if (!$value$plusargs("sdram_dump=%s", path)) return;
    if (!$value$plusargs("sdram_dump_bytes=%d", bytes)) bytes = 65536;
    dump_file = $fopen(path, "w");
    $fwrite(dump_file, "# buffer, byte address, 64-bit word as the SDRAM model holds it\n");
    for (int buffer = 0; buffer < 2; buffer++)
      for (int offset = 0; offset < bytes; offset += 8) begin
        address = 27'(buffer) << 26 | 27'(offset);
        $fwrite(dump_file, "%0d %07x %016x\n", buffer, address,
                memory.read_word(int'(address[13:12]), int'(address[26:14]), int'(address[11:3])));
      end
    $fclose(dump_file);
  endtask

  task automatic finish_run(string failure);
    int errors;
    dump_sdram();
    errors = sender_errors + errors_a + errors_b + node_errors + unknown_outputs + sdram_clock_mismatches
             + board_reset_errors + stop_led_errors + held_commands + open_row_errors + (failure != "");
    if (failure != "") $display("ERROR %0.3f ns: %s", $realtime, failure);
    $display("summary ingress_frames=%0d frames_a=%0d frames_b=%0d counted_a=%0d counted_b=%0d syncs_a=%0d syncs_b=%0d",
             frames_sent, frames_a, frames_b, counted_a, counted_b, sync_count_a, sync_count_b);
    $display("summary closed_stripes=%0d return_credits=%0d return_bad=%0d errors=%0d",
             closed_stripes, return_credits, return_bad, errors);
    $display("run %s at %0.3f us", errors == 0 ? "complete" : "failed", $realtime / 1000.0);
    if (errors != 0) $fatal(1, "%0d testbench errors", errors);
    $finish;
  endtask

  initial begin
    real drain;
    if (!$value$plusargs("drain_us=%f", drain)) drain = 25.0;
    wait (node_done && sender_done);
    #(1000.0 * drain);
    finish_run("");
  end

endmodule
