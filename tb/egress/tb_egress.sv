// Egress and control units together, with a query node on the return link
`timescale 1ns / 1ps
module tb_egress;

  localparam int          MAX_WORDS   = 1 << 19;
  localparam logic [31:0] VERSION     = 32'h0001_0003;
  localparam longint      REPEAT_PS   = 19_000_000;
  localparam longint      QUIET_PS    = 10_500_000;

  // Register map
  localparam logic [15:0] ID                 = 16'h000;
  localparam logic [15:0] VERSION_REGISTER   = 16'h004;
  localparam logic [15:0] DOMAIN_RESET       = 16'h008;
  localparam logic [15:0] STATUS             = 16'h00C;
  localparam logic [15:0] INGRESS_CRC_ERRORS = 16'h010;
  localparam logic [15:0] INGRESS_DROPPED    = 16'h014;
  localparam logic [15:0] INGRESS_LOST       = 16'h018;
  localparam logic [15:0] INGRESS_LOSSES     = 16'h01C;
  localparam logic [15:0] STRIPES_COMPLETE   = 16'h020;
  localparam logic [15:0] STRIPES_FAILED     = 16'h024;
  localparam logic [15:0] LAST_FAILURE       = 16'h028;
  localparam logic [15:0] RETURN_CRC_ERRORS  = 16'h02C;
  localparam logic [15:0] EGRESS_A_RESYNCS   = 16'h030;
  localparam logic [15:0] EGRESS_B_RESYNCS   = 16'h034;
  localparam logic [15:0] FLASH_CONTROL      = 16'h040;
  localparam logic [15:0] FLASH_DATA         = 16'h044;
  localparam logic [15:0] REBOOT             = 16'h048;
  localparam logic [15:0] STATUS_INTERVAL    = 16'h050;
  localparam logic [15:0] SDRAM_BUSY         = 16'h060;
  localparam logic [15:0] SDRAM_CYCLES       = 16'h064;
  localparam logic [15:0] SDRAM_WRITES       = 16'h068;
  localparam logic [15:0] SDRAM_READS        = 16'h06C;
  localparam logic [15:0] EGRESS_A_FRAMES    = 16'h070;
  localparam logic [15:0] EGRESS_B_FRAMES    = 16'h074;
  localparam logic [15:0] LANE_STATUS        = 16'h080;
  localparam logic [15:0] SCRATCH            = 16'h0FC;

  // Run options and log
  string  scenario = "traffic";
  string  out_dir  = ".";
  string  plant    = "";
  int     seed     = 1;
  longint limit_us = 3000;
  int     log_file;
  int     return_capture;
  int     failures = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void note(string text);
    $fwrite(log_file, "%s\n", text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("V %0d %s", now_ps(), text);
    note($sformatf("V %0d %s", now_ps(), text));
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    log_file = $fopen({out_dir, "/events.log"}, "w");
    if (log_file == 0) $fatal(1, "cannot open %s/events.log", out_dir);
    return_capture = $fopen({out_dir, "/return.txt"}, "w");
    load_frames();
    note($sformatf("S %0d scenario %s seed %0d plant %s", now_ps(), scenario, seed, plant));
  end

  // Clocks, each with its own offset and wander
  logic osc_clk, clk_core, raw_a, raw_a_shift, raw_b, raw_b_shift, ret_clk, ret_clk_quarter;
  logic ret_run = 1'b1;

  tb_egress_clock #(.PERIOD_NS(40.0))       osc_generator  (.run(1'b1), .clk(osc_clk), .clk_quarter());
  tb_egress_clock #(.PERIOD_NS(13.3333333), .START_NS(1.7)) core_generator (.run(1'b1), .clk(clk_core),
                                                                            .clk_quarter());
  tb_egress_clock #(.PERIOD_NS(4.1666667),  .START_NS(0.31)) egress_a_generator (.run(1'b1), .clk(raw_a),
                                                                                .clk_quarter(raw_a_shift));
  tb_egress_clock #(.PERIOD_NS(4.1666667),  .START_NS(0.77)) egress_b_generator (.run(1'b1), .clk(raw_b),
                                                                                .clk_quarter(raw_b_shift));
  tb_egress_clock #(.PERIOD_NS(4.1666667),  .START_NS(0.53)) return_generator (.run(ret_run), .clk(ret_clk),
                                                                              .clk_quarter(ret_clk_quarter));

  initial begin
    int offset [5];
    int wander [5];
    offset = '{-30, 120, 180, -210, 260};
    wander = '{5, 40, 60, 50, 80};
    if ($test$plusargs("drift_swap")) offset = '{40, -150, -90, 240, -260};
    osc_generator.offset_ppm      = offset[0];
    core_generator.offset_ppm     = offset[1];
    egress_a_generator.offset_ppm = offset[2];
    egress_b_generator.offset_ppm = offset[3];
    return_generator.offset_ppm   = offset[4];
    osc_generator.wander_ppm      = wander[0];
    core_generator.wander_ppm     = wander[1];
    egress_a_generator.wander_ppm = wander[2];
    egress_b_generator.wander_ppm = wander[3];
    return_generator.wander_ppm   = wander[4];
    egress_a_generator.wander_ns  = 73_000.0;
    egress_b_generator.wander_ns  = 131_000.0;
    return_generator.wander_ns    = 97_000.0;
    core_generator.wander_ns      = 211_000.0;
  end

  // Edge clocks and dividers
  logic stop_a = 1'b1, stop_b = 1'b1, stop_return = 1'b1;
  logic divider_reset_a = 1'b1, divider_reset_b = 1'b1, divider_reset_return = 1'b1;
  logic eclk_egress_a, eclk_egress_a_shift, clk_egress_a;
  logic eclk_egress_b, eclk_egress_b_shift, clk_egress_b;
  logic eclk_return, clk_return;

  ECLKSYNCB edge_a       (.ECLKI(raw_a),       .STOP(stop_a), .ECLKO(eclk_egress_a));
  ECLKSYNCB edge_a_shift (.ECLKI(raw_a_shift), .STOP(stop_a), .ECLKO(eclk_egress_a_shift));
  CLKDIVF #(.DIV("2.0")) divider_a (.CLKI(eclk_egress_a), .RST(divider_reset_a), .ALIGNWD(1'b0),
                                    .CDIVX(clk_egress_a));
  ECLKSYNCB edge_b       (.ECLKI(raw_b),       .STOP(stop_b), .ECLKO(eclk_egress_b));
  ECLKSYNCB edge_b_shift (.ECLKI(raw_b_shift), .STOP(stop_b), .ECLKO(eclk_egress_b_shift));
  CLKDIVF #(.DIV("2.0")) divider_b (.CLKI(eclk_egress_b), .RST(divider_reset_b), .ALIGNWD(1'b0),
                                    .CDIVX(clk_egress_b));
  ECLKSYNCB edge_return  (.ECLKI(ret_clk), .STOP(stop_return), .ECLKO(eclk_return));
  CLKDIVF #(.DIV("2.0")) divider_return (.CLKI(eclk_return), .RST(divider_reset_return), .ALIGNWD(1'b0),
                                         .CDIVX(clk_return));

  // Reset synchronisers, asserted at once and released on the second flop
  logic core_hold = 1'b1, a_hold = 1'b1, a_gearing_hold = 1'b1, b_hold = 1'b1, b_gearing_hold = 1'b1;
  logic return_hold = 1'b1, return_gearing_hold = 1'b1;
  logic [1:0] core_sync = 2'b11, a_sync = 2'b11, a_gearing_sync = 2'b11, b_sync = 2'b11, b_gearing_sync = 2'b11;
  logic [1:0] return_sync = 2'b11, return_gearing_sync = 2'b11;

  always @(posedge clk_core or posedge core_hold)
    if (core_hold) core_sync <= 2'b11; else core_sync <= {core_sync[0], 1'b0};
  always @(posedge clk_egress_a or posedge a_hold)
    if (a_hold) a_sync <= 2'b11; else a_sync <= {a_sync[0], 1'b0};
  always @(posedge clk_egress_a or posedge a_gearing_hold)
    if (a_gearing_hold) a_gearing_sync <= 2'b11; else a_gearing_sync <= {a_gearing_sync[0], 1'b0};
  always @(posedge clk_egress_b or posedge b_hold)
    if (b_hold) b_sync <= 2'b11; else b_sync <= {b_sync[0], 1'b0};
  always @(posedge clk_egress_b or posedge b_gearing_hold)
    if (b_gearing_hold) b_gearing_sync <= 2'b11; else b_gearing_sync <= {b_gearing_sync[0], 1'b0};
  always @(posedge clk_return or posedge return_hold)
    if (return_hold) return_sync <= 2'b11; else return_sync <= {return_sync[0], 1'b0};
  always @(posedge clk_return or posedge return_gearing_hold)
    if (return_gearing_hold) return_gearing_sync <= 2'b11;
    else                     return_gearing_sync <= {return_gearing_sync[0], 1'b0};

  wire core_reset             = core_sync[1];
  wire egress_a_reset         = a_sync[1];
  wire egress_a_gearing_reset = a_gearing_sync[1];
  wire egress_b_reset         = b_sync[1];
  wire egress_b_gearing_reset = b_gearing_sync[1];
  wire return_reset           = return_sync[1];
  wire return_gearing_reset   = return_gearing_sync[1];

  always @(core_reset)     note($sformatf("H %0d core %0d", now_ps(), core_reset));
  always @(egress_a_reset) note($sformatf("H %0d a %0d", now_ps(), egress_a_reset));
  always @(egress_b_reset) note($sformatf("H %0d b %0d", now_ps(), egress_b_reset));
  always @(return_reset)   note($sformatf("H %0d return %0d", now_ps(), return_reset));

  // Units under test
  logic [1:0]       frame_valid = '0;
  logic [1:0]       frame_ready;
  logic [1:0][71:0] frame_data = '0;
  logic [31:0]      status_interval, status_interval_seen;
  logic [1:0]       egress_synced, egress_resync, egress_new_epoch, egress_frame_sent;
  logic [1:0]       egress_close_sent, egress_link_down;
  logic [1:0]       credit_valid, credit_ready, credit_resync, credit_present;
  logic [1:0][7:0]  credit_epoch;
  logic [1:0][31:0] credit_limit, credit_limit_seen;
  logic             ega_clk, egb_clk;
  logic [7:0]       ega_data, egb_data, ega_data_seen, egb_data_seen;
  logic             ret_data = 1'b1;

  logic             response_valid;
  logic             response_ready = 1'b0;
  logic [15:0]      response_address;
  logic [7:0]       response_tag, response_status;
  logic [31:0]      response_data;
  logic [4:0]       domain_reset_request;
  logic             return_freeze = 1'b0;
  logic             return_drained;
  logic [1:0]       egress_drain = '0;
  logic [1:0]       egress_quiet;
  logic             reboot_n, flash_cs_n, flash_mosi, flash_miso;
  logic             flash_clock = 1'b0;

  logic             ingress_aligned = 1'b1;
  logic [3:0]       buffer_state = 4'b1110;
  logic [7:0][3:0]  gray_counts = '0;
  logic             stripe_closed = 1'b0, stripe_failed = 1'b0;
  logic [7:0]       failure_cause = '0;
  logic [5:0]       failure_column = '0;
  logic [31:0]      failure_row_group = '0;
  logic [7:0][31:0] lane_status;

  initial for (int lane = 0; lane < 8; lane++) lane_status[lane] = 32'h1357_9BDF ^ (32'h0101_0101 * lane);

  // Planted faults sit on the unit boundary, so the units stay untouched
  longint plant_after_ps = 150_000_000;
  logic pin_fault = 1'b0;
  int   pin_fault_words = 0;
  logic [7:0] ega_data_late;
  assign #(1.0) ega_data_late = ega_data;

  always_comb begin
    credit_limit_seen    = credit_limit;
    status_interval_seen = status_interval;
    ega_data_seen        = ega_data;
    egb_data_seen        = egb_data;
    if (plant == "credit") credit_limit_seen[0] = credit_limit[0] + 32'd3;
    if (plant == "status") status_interval_seen = status_interval >> 1;
    if (pin_fault) egb_data_seen = egb_data ^ 8'h10;
    if (plant == "eye") ega_data_seen = ega_data_late;
  end

  always @(posedge eclk_egress_b)
    if (plant == "pin" && now_ps() > plant_after_ps && pin_fault_words < 1 && egb_data != 8'h00
        && egb_data != 8'hFF) begin
      pin_fault = 1'b1;
      #(2.0) pin_fault = 1'b0;
      pin_fault_words++;
    end

  egress dut_egress (
    .clk_core,
    .core_reset,
    .frame_valid,
    .frame_ready,
    .frame_data,
    .status_interval       (status_interval_seen),
    .synced                (egress_synced),
    .resync                (egress_resync),
    .new_epoch             (egress_new_epoch),
    .frame_sent            (egress_frame_sent),
    .close_sent            (egress_close_sent),
    .link_down             (egress_link_down),
    .clk_return,
    .return_reset          ({2{return_reset}}),
    .credit_valid,
    .credit_ready,
    .credit_resync,
    .credit_present,
    .credit_epoch,
    .credit_limit          (credit_limit_seen),
    .eclk_egress_a,
    .eclk_egress_a_shift,
    .clk_egress_a,
    .egress_a_reset,
    .egress_a_gearing_reset,
    .ega_clk,
    .ega_data,
    .eclk_egress_b,
    .eclk_egress_b_shift,
    .clk_egress_b,
    .egress_b_reset,
    .egress_b_gearing_reset,
    .egb_clk,
    .egb_data,
    .drain                 (egress_drain),
    .quiet                 (egress_quiet)
  );

  // Close-copy events to the assembler, logged for the checker
  always @(posedge clk_core)
    for (int link = 0; link < 2; link++) begin
      if (egress_close_sent[link]) note($sformatf("CS %0d %0d", now_ps(), link));
      if (egress_link_down[link])  note($sformatf("LD %0d %0d", now_ps(), link));
    end

  control #(.VERSION(VERSION)) dut_control (
    .eclk_return,
    .clk_return,
    .return_reset,
    .return_gearing_reset,
    .ret_data,
    .clk_core,
    .core_reset,
    .credit_valid,
    .credit_ready,
    .credit_resync,
    .credit_present,
    .credit_epoch,
    .credit_limit,
    .response_valid,
    .response_ready,
    .response_address,
    .response_tag,
    .response_status,
    .response_data,
    .status_interval,
    .domain_reset_request,
    .return_freeze,
    .return_drained,
    .reboot_n,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .pll_locked               (1'b1),
    .ingress_clock_present    (1'b1),
    .ingress_aligned,
    .egress_synced,
    .buffer_state,
    .ingress_crc_errors_gray  (gray_counts[0]),
    .ingress_dropped_gray     (gray_counts[1]),
    .ingress_lost_stripes_gray(gray_counts[2]),
    .ingress_clock_losses_gray(gray_counts[3]),
    .sdram_busy_cycles_gray   (gray_counts[4]),
    .sdram_cycles_gray        (gray_counts[5]),
    .sdram_write_bytes_gray   (gray_counts[6]),
    .sdram_read_bytes_gray    (gray_counts[7]),
    .egress_new_epoch,
    .egress_frame_sent,
    .stripe_closed,
    .stripe_failed,
    .failure_cause,
    .failure_column,
    .failure_row_group,
    .lane_status
  );

  // Configuration flash and reboot pin
  bind USRMCLK tb_egress_flash_probe flash_pin (.pin(MCLK));

  int flash_bytes, flash_clock_errors;
  tb_egress_flash flash (
    .flash_clock,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .bytes_in    (flash_bytes),
    .clock_errors(flash_clock_errors)
  );

  function automatic void note_flash_byte(logic [7:0] value);
    note($sformatf("F %0d %02x", now_ps(), value));
  endfunction

  longint reboot_fall = 0;
  always @(reboot_n) begin
    if (reboot_n === 1'b0) reboot_fall = now_ps();
    else if (reboot_fall != 0) note($sformatf("B %0d %0d", reboot_fall, now_ps()));
  end

  // Egress pins
  int          rx_frames_a, rx_frames_b, eye_errors_a, eye_errors_b;
  logic [7:0]  rx_type_a, rx_type_b, rx_epoch_a, rx_epoch_b;
  logic [31:0] rx_sequence_a, rx_sequence_b;
  logic        rx_good_a, rx_good_b, rx_aligned_a, rx_aligned_b;

  tb_egress_receiver #(.NAME("a")) receiver_a (
    .link_clk(ega_clk), .link_data(ega_data_seen), .frames(rx_frames_a), .frame_type(rx_type_a),
    .frame_epoch(rx_epoch_a), .frame_sequence(rx_sequence_a), .frame_good(rx_good_a),
    .aligned(rx_aligned_a), .eye_errors(eye_errors_a));
  tb_egress_receiver #(.NAME("b")) receiver_b (
    .link_clk(egb_clk), .link_data(egb_data_seen), .frames(rx_frames_b), .frame_type(rx_type_b),
    .frame_epoch(rx_epoch_b), .frame_sequence(rx_sequence_b), .frame_good(rx_good_b),
    .aligned(rx_aligned_b), .eye_errors(eye_errors_b));

  `include "tb_egress_query.svh"
  `include "tb_egress_source.svh"
  `include "tb_egress_sequencer.svh"
  `include "tb_egress_scenarios.svh"

endmodule
