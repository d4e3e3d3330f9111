// sdram unit testbench: ingress and core played by the bench, the memory by the timing model
`timescale 1ns / 1ps

`ifndef SDRAM_TOP
`define SDRAM_TOP sdram
`endif

module tb_sdram_unit;
  import tb_sdram_unit_pkg::*;

  // Clocks. The phases are spread so that no two domains share an edge.
  logic clk_sdram       = 1'b0;
  logic clk_sdram_shift = 1'b0;
  logic clk_core        = 1'b0;
  logic clk_ingress     = 1'b0;
  logic osc_clk         = 1'b0;
  bit   ingress_running = 1'b1;

  initial forever #4.0 clk_sdram = ~clk_sdram;
  initial begin #3.5; forever #4.0 clk_sdram_shift = ~clk_sdram_shift; end
  initial begin #0.9; forever #6.667 clk_core = ~clk_core; end
  initial begin #1.7; forever #20.0 osc_clk = ~osc_clk; end

  // The ingress clock stops low, as a forwarded clock that is lost
  initial begin
    #2.3;
    forever begin
      #4.167;
      if (ingress_running || clk_ingress) clk_ingress = ~clk_ingress;
    end
  end

  // Resets, held from the oscillator domain as the clocking unit holds them.
  // They rise just after time zero, so that the synchronisers see an edge.
  logic sdram_hold   = 1'b0;
  logic core_hold    = 1'b0;
  logic ingress_hold = 1'b0;

  initial begin
    #0.1;
    sdram_hold   = 1'b1;
    core_hold    = 1'b1;
    ingress_hold = 1'b1;
  end
  logic sdram_reset;
  logic core_reset;
  logic reset_ingress;

  cdc_reset_sync sdram_reset_sync   (.clk(clk_sdram),   .reset_in(sdram_hold),   .reset_out(sdram_reset));
  cdc_reset_sync core_reset_sync    (.clk(clk_core),    .reset_in(core_hold),    .reset_out(core_reset));
  cdc_reset_sync ingress_reset_sync (.clk(clk_ingress), .reset_in(ingress_hold), .reset_out(reset_ingress));

  // Ingress freeze and stripe FIFO drain
  logic freeze = 1'b0;
  logic frozen;
  logic frozen_seen;
  logic drain_offer = 1'b0;
  logic drain_offer_ready;
  logic freeze_valid;
  logic freeze_ready;

  cdc_bit_sync frozen_sync (.clk(osc_clk), .reset(1'b0), .data_in(frozen), .data_out(frozen_seen));

  cdc_handshake #(.WIDTH(1)) drain_handshake (
    .source_clk       (osc_clk),
    .source_reset     (sdram_hold),
    .source_valid     (drain_offer),
    .source_ready     (drain_offer_ready),
    .source_data      (1'b1),
    .destination_clk  (clk_sdram),
    .destination_reset(sdram_reset),
    .destination_valid(freeze_valid),
    .destination_ready(freeze_ready),
    .destination_data ()
  );

  // Unit under test
  logic         stripe_valid;
  logic         stripe_ready;
  logic [71:0]  stripe_data;
  logic         token_valid;
  logic         token_ready;
  logic         token_buffer;
  logic         link_down;
  logic         request_valid;
  logic         request_ready;
  logic [3:0]   request_source;
  logic [1:0]   request_stream;
  logic         request_patch;
  logic [26:0]  request_address;
  logic [5:0]   request_words;
  logic         read_valid;
  logic         read_ready;
  logic [127:0] read_data;
  logic [3:0]   read_source;
  logic [1:0]   read_stream;
  logic         read_patch;
  logic         read_last;
  logic         event_valid;
  logic         event_ready;
  logic         event_dropped;
  logic         event_buffer;
  logic [31:0]  event_stripe;
  logic [31:0]  event_length;
  logic [7:0]   event_cause;
  logic [23:0]  event_frame;
  logic         memory_lost;
  logic         release_valid;
  logic         release_ready;
  logic         release_buffer;
  logic [3:0]   buffer_state;
  logic [3:0]   busy_count;
  logic [3:0]   cycle_count;
  logic [3:0]   write_count;
  logic [3:0]   read_count;
  logic         sd_cke;
  logic         sd_cs_n;
  logic         sd_ras_n;
  logic         sd_cas_n;
  logic         sd_we_n;
  logic [1:0]   sd_ba;
  logic [12:0]  sd_a;
  logic [7:0]   sd_dqm;
  logic [63:0]  sd_dq_out;
  logic [63:0]  sd_dq_oe_n;
  logic [63:0]  sd_dq_in;

  `SDRAM_TOP dut (
    .clk_sdram,
    .sdram_reset,
    .clk_core,
    .core_reset,
    .stripe_valid,
    .stripe_ready,
    .stripe_data,
    .token_valid,
    .token_ready,
    .token_buffer,
    .freeze_valid,
    .freeze_ready,
    .ingress_in_reset(link_down),
    .request_valid,
    .request_ready,
    .request_source,
    .request_stream,
    .request_patch,
    .request_address,
    .request_words,
    .read_valid,
    .read_ready,
    .read_data,
    .read_source,
    .read_stream,
    .read_patch,
    .read_last,
    .event_valid,
    .event_ready,
    .event_dropped,
    .event_buffer,
    .event_stripe,
    .event_length,
    .event_cause,
    .event_frame,
    .memory_lost,
    .release_valid,
    .release_ready,
    .release_buffer,
    .buffer_state,
    .busy_count,
    .cycle_count,
    .write_count,
    .read_count,
    .sd_cke,
    .sd_cs_n,
    .sd_ras_n,
    .sd_cas_n,
    .sd_we_n,
    .sd_ba,
    .sd_a,
    .sd_dqm,
    .sd_dq_out,
    .sd_dq_oe_n,
    .sd_dq_in
  );

  tb_ingress_side ingress (
    .clk_ingress,
    .reset_ingress,
    .freeze,
    .frozen,
    .clk_sdram,
    .reset_sdram(sdram_reset),
    .stripe_valid,
    .stripe_ready,
    .stripe_data,
    .link_down,
    .token_valid,
    .token_ready,
    .token_buffer
  );

  tb_core_side core (
    .clk_core,
    .core_reset,
    .sdram_reset,
    .request_valid,
    .request_ready,
    .request_source,
    .request_stream,
    .request_patch,
    .request_address,
    .request_words,
    .read_valid,
    .read_ready,
    .read_data,
    .read_source,
    .read_stream,
    .read_patch,
    .read_last,
    .event_valid,
    .event_ready,
    .event_dropped,
    .event_buffer,
    .event_stripe,
    .event_length,
    .event_cause,
    .event_frame,
    .memory_lost,
    .release_valid,
    .release_ready,
    .release_buffer,
    .buffer_state,
    .busy_count,
    .cycle_count,
    .write_count,
    .read_count
  );

  // SDRAM on the board. Only the read data is delayed, by the clock path to
  // the memory, its output delay and the flight back: 10.4 ns at the late
  // corner of the clock and reset plan's assumed figures, 6.5 ns at the early.
  logic        refresh_lapse_allowed = 1'b1;
  wire  [63:0] memory_dq;
  real         read_delay;
  logic [63:0] read_value  = '0;
  logic [7:0]  read_enable = '0;

  initial if (!$value$plusargs("read_delay_ns=%f", read_delay)) read_delay = 10.4;

  // Intra-assignment delays are evaluated late in Verilator, so changes
  // are queued with their due times instead.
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
    assign memory_dq[8 * lane +: 8] = memory.drive_enable[lane] ? 8'bz : sd_dq_out[8 * lane +: 8];
    assign sd_dq_in[8 * lane +: 8]  = read_enable[lane] ? read_value[8 * lane +: 8] : sd_dq_out[8 * lane +: 8];
  end

  // The 133 MHz grade figures, which the controller's cycle counts also cover
  sdram_model #(
    .T_RCD(20.0),
    .T_RP (20.0),
    .T_RAS(44.0),
    .T_RC (66.0),
    .T_RRD(15.0),
    .T_WR (15.0),
    .T_RFC(66.0)
  ) memory (
    .clk  (clk_sdram_shift),
    .cke  (sd_cke),
    .cs_n (sd_cs_n),
    .ras_n(sd_ras_n),
    .cas_n(sd_cas_n),
    .we_n (sd_we_n),
    .ba   (sd_ba),
    .a    (sd_a),
    .dqm  (sd_dqm),
    .dq   (memory_dq),
    .refresh_lapse_allowed,
    .controller_reset(sdram_reset)
  );

  // Pin monitor
  longint pin_cycles = 0;
  longint pin_busy = 0;
  longint pin_reads = 0;
  longint pin_writes = 0;
  longint pin_refreshes = 0;
  longint mode_loads = 0;
  bit     mode_loaded = 1'b0;
  bit     token_early = 1'b0;

  always @(posedge clk_sdram_shift) begin
    logic command;
    command = sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} != 3'b111;
    pin_cycles++;
    if (command || sd_dq_oe_n != '1 || memory.drive_enable != '0) pin_busy++;
    if (command && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b101) pin_reads++;
    if (command && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b100) pin_writes++;
    if (command && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b001) pin_refreshes++;
    if (command && core.trace)
      $display("trace %0.3f: pins %s bank %0d address 0x%04h", $realtime,
               {sd_ras_n, sd_cas_n, sd_we_n} == 3'b011 ? string'("ACTIVE") : {sd_ras_n, sd_cas_n, sd_we_n} == 3'b101 ? string'("READ") :
               {sd_ras_n, sd_cas_n, sd_we_n} == 3'b100 ? string'("WRITE") : {sd_ras_n, sd_cas_n, sd_we_n} == 3'b010 ? string'("PRECHARGE") :
               {sd_ras_n, sd_cas_n, sd_we_n} == 3'b001 ? string'("REFRESH") : "MODE", sd_ba, sd_a);
    if (command && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b000) begin
      mode_loads++;
      mode_loaded           = 1'b1;
      refresh_lapse_allowed = 1'b0;
      core.initialised      = 1'b1;
    end
  end

  // Sdram side ports
  longint sdram_cycle = 0;
  longint fifo_waiting_cycles = 0;

  always @(posedge clk_sdram) begin
    sdram_cycle++;
    if (stripe_valid) fifo_waiting_cycles++;
    if (link_down) tokens_in_flight_lost();
    // A token may leave with the LOAD MODE REGISTER command, which the
    // memory sees half a cycle later
    if (sdram_reset) mode_loaded = 1'b0;
    if (token_early && !mode_loaded) fail("token handed out before the controller loaded the mode register");
    token_early = token_valid && token_ready && !mode_loaded;
    if (sdram_reset) begin
      if (stripe_valid && stripe_ready) fail("stripe FIFO word taken while the sdram domain is in reset");
      if (token_valid && token_ready)   fail("token handed out while the sdram domain is in reset");
      if (freeze_valid && freeze_ready) fail("freeze acknowledged while the sdram domain is in reset");
    end else if (token_valid && token_ready) begin
      if (core.trace) $display("trace %0.3f: token buffer %0d", $realtime, token_buffer);
      token_issued(int'(token_buffer));
    end
  end

  // Core side saturation, for the mixed load
  longint core_cycle = 0;
  longint backlog_cycles = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core.reads_outstanding() >= 24) backlog_cycles++;
  end

  // Test options
  string  test_name;
  int     seed;
  int     scale;
  real    window_us;
  real    watchdog_us;
  int     efficiency_floor;
  int     share_floor;

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 20_000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the test did not finish within %0.0f us of simulated time", watchdog_us));
    finish_run();
  end

  `include "tb_sdram_unit_tests.svh"

endmodule
