// Scenarios

  // Side inputs of control
  logic        clk_sdram;
  logic [31:0] gray_binary [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  tb_egress_clock #(.PERIOD_NS(8.0), .START_NS(2.9)) sdram_generator (.run(1'b1), .clk(clk_sdram),
                                                                      .clk_quarter());

  task automatic gray_events(int index, int count);
    repeat (count) begin
      if (index < 4) @(posedge osc_clk);
      else           @(posedge clk_sdram);
      gray_binary[index]++;
      gray_counts[index] <= gray_binary[index][3:0] ^ (gray_binary[index][3:0] >> 1);
    end
  endtask

  task automatic stripe_event(logic failed, logic [7:0] cause = 0, logic [5:0] column = 0,
                              logic [31:0] row_group = 0);
    @(posedge clk_core);
    stripe_closed     <= 1'b1;
    stripe_failed     <= failed;
    failure_cause     <= cause;
    failure_column    <= column;
    failure_row_group <= row_group;
    @(posedge clk_core);
    stripe_closed <= 1'b0;
    stripe_failed <= 1'b0;
  endtask

  // Waiting
  task automatic wait_us(int count);
    #(count * 1000.0);
  endtask

  task automatic wait_sent();
    wait (commands.size() == 0 && tx_queue.size() == 0 && !tx_end_due);
  endtask

  task automatic wait_label(string label);
    wait (last_label == label);
  endtask

  task automatic wait_links_up(int limit);
    longint deadline = now_ps() + longint'(limit) * 1_000_000;
    while (!(synced_core == 2'b11 && node_synced[0] && node_synced[1]) && now_ps() < deadline)
      @(posedge clk_core);
    if (synced_core != 2'b11) fail($sformatf("links not synced within %0d us", limit));
  endtask

  task automatic wait_quiet(int quiet_us, int limit_us);
    longint deadline = now_ps() + longint'(limit_us) * 1_000_000;
    while (now_ps() < deadline) begin
      if (source_done(0) && source_done(1) && responses_a.size() == 0 && responses_b.size() == 0
          && !in_frame[0] && !in_frame[1]
          && now_ps() - node_last_counted[0] > longint'(quiet_us) * 1_000_000
          && now_ps() - node_last_counted[1] > longint'(quiet_us) * 1_000_000)
        return;
      wait_us(1);
    end
    fail($sformatf("frames still waiting after %0d us (A %0d of %0d words, B %0d of %0d)", limit_us,
                   source_word[0], word_count[0], source_word[1], word_count[1]));
  endtask

  task automatic wait_link_idle(int link, int quiet_us, int limit_us);
    longint deadline = now_ps() + longint'(limit_us) * 1_000_000;
    while (now_ps() < deadline) begin
      if (!in_frame[link] && (link == 0 ? responses_a.size() : responses_b.size()) == 0
          && now_ps() - node_last_counted[link] > longint'(quiet_us) * 1_000_000)
        return;
      wait_us(1);
    end
    fail($sformatf("link %s still sending counted frames after %0d us", link == 0 ? "A" : "B", limit_us));
  endtask

  task automatic wait_responses(int limit_us);
    longint deadline = now_ps() + longint'(limit_us) * 1_000_000;
    wait_sent();
    while (responses_taken < reads_sent && now_ps() < deadline) wait_us(1);
  endtask

  // Register checks
  localparam logic [31:0] ID_VALUE = 32'h4352_4F50;

  function automatic logic [31:0] status_value();
    return {20'd0, buffer_state[3:2], buffer_state[1:0], 2'b00, 2'b11, 1'b1, ingress_aligned, 2'b11};
  endfunction

  task automatic clear_counters();
    register_write(RETURN_CRC_ERRORS, 0, "clear");
    register_write(EGRESS_A_RESYNCS, 0, "clear");
    register_write(EGRESS_B_RESYNCS, 0, "clear");
    register_write(EGRESS_A_FRAMES, 0, "clear");
    register_write(EGRESS_B_FRAMES, 0, "clear");
    register_write(STRIPES_COMPLETE, 0, "clear");
    register_write(STRIPES_FAILED, 0, "clear");
    wait_sent();
    wait_us(2);
    note($sformatf("M %0d counters cleared", now_ps()));
  endtask

  task automatic register_map_checks();
    register_read(ID, ID_VALUE);
    register_read(VERSION_REGISTER, VERSION);
    register_read(STATUS, status_value(), 32'hFFFF_FFFF, 0, "status");
    register_write(SCRATCH, 32'hA5A5_5A5A);
    register_read(SCRATCH, 32'hA5A5_5A5A);
    register_write(SCRATCH, 32'h0123_4567);
    register_read(SCRATCH, 32'h0123_4567);
    register_read(16'h038, 0, 32'hFFFF_FFFF, 1, "unmapped");
    register_read(16'h0F0, 0, 32'hFFFF_FFFF, 1, "unmapped");
    register_read(16'h100, 0, 32'hFFFF_FFFF, 1, "unmapped");
    register_read(16'hFFFC, 0, 32'hFFFF_FFFF, 1, "unmapped");
    register_write(16'h0F0, 32'hFFFF_FFFF, "unmapped");
    register_read(16'h0F0, 0, 32'hFFFF_FFFF, 1, "unmapped");
    register_write(ID, 32'h0, "read-only");
    register_read(ID, ID_VALUE);
    register_read(DOMAIN_RESET, 0, 32'hFFFF_FFFF, 0, "write-only");
    register_read(REBOOT, 0, 32'hFFFF_FFFF, 0, "write-only");
    register_read(STATUS_INTERVAL, 1500);
    register_read(LAST_FAILURE, 0);
    for (int lane = 0; lane < 8; lane += 7) register_read(LANE_STATUS + 16'(4 * lane), lane_status[lane]);
    wait_responses(50);
    ingress_aligned = 1'b0;
    buffer_state    = 4'b0110;
    wait_us(1);
    register_read(STATUS, status_value(), 32'hFFFF_FFFF, 0, "status");
  endtask

  task automatic counter_checks();
    fork
      gray_events(0, 5);
      gray_events(1, 17);
      gray_events(2, 2);
      gray_events(3, 1);
      gray_events(4, 40);
      gray_events(5, 1000);
      gray_events(6, 33);
      gray_events(7, 9);
      begin
        repeat (3) stripe_event(1'b0);
        stripe_event(1'b1, 8'd5, 6'd9, 32'h0001_1234);
        stripe_event(1'b1, 8'd11, 6'd0, 32'd7);
      end
    join
    wait_us(1);
    register_read(INGRESS_CRC_ERRORS, 5);
    register_read(INGRESS_DROPPED, 17);
    register_read(INGRESS_LOST, 2);
    register_read(INGRESS_LOSSES, 1);
    register_read(SDRAM_BUSY, 40);
    register_read(SDRAM_CYCLES, 1000);
    register_read(SDRAM_WRITES, 33);
    register_read(SDRAM_READS, 9);
    register_read(STRIPES_COMPLETE, 3);
    register_read(STRIPES_FAILED, 2);
    register_read(LAST_FAILURE, {16'd7, 2'b00, 6'd0, 8'd11});
    register_write(INGRESS_DROPPED, 32'h1, "clear");
    register_read(INGRESS_DROPPED, 0);
  endtask

  // Flash bridge, four bytes under one chip select
  int flash_sent = 0;

  task automatic flash_checks();
    register_write(FLASH_CONTROL, 32'h1, "flash");
    for (int index = 0; index < 4; index++) begin
      register_write(FLASH_DATA, 32'h3C + 32'(index * 29), "flash");
      register_write(FLASH_CONTROL, 32'h101, "flash");
      register_read(FLASH_DATA, 32'hA0 + 32'(flash_sent * 7), 32'hFF, 0, "flash");
      flash_sent++;
    end
    register_read(FLASH_CONTROL, 32'h1, 32'h301, 0, "flash");
    register_write(FLASH_CONTROL, 32'h0, "flash");
    register_read(FLASH_CONTROL, 32'h0, 32'h301, 0, "flash");
  endtask

  // Counter clear against an event, one core cycle further on each time
  task automatic clear_sweep(int points);
    for (int offset = 0; offset < points; offset++) begin
      string label = $sformatf("sweep-%0d", offset);
      repeat (3) stripe_event(1'b0);
      register_write(STRIPES_COMPLETE, 0, label);
      wait_label(label);
      repeat (offset) @(posedge clk_core);
      stripe_event(1'b0);
      wait_us(1);
      register_read(STRIPES_COMPLETE, 0, 32'h0, 0, label);
      wait_responses(20);
    end
  endtask

  task automatic final_reads();
    register_read(EGRESS_A_FRAMES, 0, 32'h0, 0, "frames-a");
    register_read(EGRESS_B_FRAMES, 0, 32'h0, 0, "frames-b");
    register_read(EGRESS_A_RESYNCS, 0, 32'h0, 0, "resyncs-a");
    register_read(EGRESS_B_RESYNCS, 0, 32'h0, 0, "resyncs-b");
    register_read(RETURN_CRC_ERRORS, 0, 32'h0, 0, "crc-errors");
    wait_responses(50);
  endtask

  // Ordinary traffic with every register kind
  task automatic scenario_traffic(int gaps);
    gap_percent          = gaps;
    response_gap_percent = 30;
    source_enable        = 1'b1;
    wait_us(20);
    register_map_checks();
    wait_responses(50);
    counter_checks();
    wait_responses(50);
    flash_checks();
    wait_responses(100);
  endtask

  // Credit window, stalls, lost and corrupted return frames, status interval
  longint reboot_write = 0;

  task automatic scenario_credits();
    node_window   = '{16, 16};
    turnaround_ps = 10_000_000;
    gap_percent   = 10;
    source_enable = 1'b1;
    register_write(REBOOT, 32'h1234_5678, "reboot-wrong");
    register_write(REBOOT, 32'h5EB0_075E, "reboot");
    reboot_write = now_ps();
    wait_us(30);

    // Link A held at a frozen limit, with a credit of another epoch that must be ignored
    node_frozen[0] = node_last_limit[0];
    node_freeze[0] = 1'b1;
    note($sformatf("T %0d stall a", now_ps()));
    wait_us(10);
    raw_command(8'd1, 8'd0, node_epoch[0] + 8'd1, 16'd0, node_frozen[0] + 32'd1000, "other-epoch");
    wait_us(35);

    // The first credit after the stall is lost while A is blocked
    node_lose[0]      = 1;
    node_freeze[0]    = 1'b0;
    node_due_since[0] = now_ps();
    note($sformatf("T %0d stall a ends", now_ps()));
    wait_us(30);

    // No credit frames at all for B
    node_mute[1] = 1'b1;
    note($sformatf("T %0d mute b", now_ps()));
    wait_us(30);
    node_mute[1] = 1'b0;
    note($sformatf("T %0d mute b ends", now_ps()));

    // Corrupted frames and frames that pass the CRC but name nothing
    register_write(SCRATCH, 32'h1111_2222);
    wait_sent();
    corrupt_next = 1;
    register_write(SCRATCH, 32'hDEAD_BEEF, "corrupt");
    register_read(SCRATCH, 32'h1111_2222);
    wait_sent();
    corrupt_next = 1;
    register_read(SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, 0, "corrupt");
    wait_us(3);
    raw_command(8'd5, 8'd0, 8'd0, 16'd0, 32'd0, "unknown-type");
    raw_command(8'd1, 8'd2, 8'd0, 16'd0, 32'hFFFF_FFFF, "unknown-link");
    raw_command(8'd4, 8'd3, 8'd0, 16'd0, 32'd0, "unknown-link");
    raw_command(8'd1, 8'd1, node_epoch[1], 16'd0, node_last_limit[1] - 32'd8, "lower-limit");
    wait_responses(50);

    // A shorter status interval while B has nothing to send
    source_pause[1] = 1'b1;
    wait_us(5);
    register_write(STATUS_INTERVAL, 300, "interval");
    register_read(STATUS_INTERVAL, 300);
    wait_us(25);
    register_write(STATUS_INTERVAL, 1500, "interval");
    register_read(STATUS_INTERVAL, 1500);
    source_pause[1] = 1'b0;
    wait_responses(50);

    // The reboot pulse lasts 1 ms
    while (now_ps() < reboot_write + 1_100_000_000 && !(reboot_fall != 0 && reboot_n === 1'b1)) wait_us(10);
  endtask

  // Link A restarts with its credit frozen at 0 and is then given credit a
  // frame at a time, until a stripe close frame waits in one of its staging
  // slots with the writer stopped behind it
  function automatic logic close_staged();
    for (int slot = 0; slot < 2; slot++)
      if (dut_egress.gen_link[0].link_logic.slot_full[slot]
          && dut_egress.gen_link[0].link_logic.slot_type[slot] == 8'd3)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stage_close(int limit_us);
    longint deadline = now_ps() + longint'(limit_us) * 1_000_000;
    source_pause[0] = 1'b1;
    node_frozen[0]  = '0;
    node_freeze[0]  = 1'b1;
    register_write(DOMAIN_RESET, 32'h8, "reset-a-stage");
    wait_label("reset-a-stage");
    wait_us(5);
    while (!synced_core[0] && now_ps() < deadline) wait_us(1);

    pause_after_close[0] = 1'b1;
    source_pause[0]      = 1'b0;
    while (!close_staged()) begin
      if (now_ps() > deadline) begin
        fail($sformatf("no stripe close frame staged on link A within %0d us", limit_us));
        break;
      end
      if (dut_egress.gen_link[0].link_logic.slot_full != 0
          && dut_egress.gen_link[0].link_logic.sequence_number == dut_egress.gen_link[0].link_logic.limit
          && node_frozen[0] != dut_egress.gen_link[0].link_logic.limit + 32'd1) begin
        node_frozen[0]    = dut_egress.gen_link[0].link_logic.limit + 32'd1;
        node_due_since[0] = now_ps();
      end
      wait_us(1);
    end
    pause_after_close[0] = 1'b0;
    source_pause[0]      = 1'b1;
    note($sformatf("T %0d close staged a", now_ps()));
  endtask

  // Resets of each domain in mid-traffic, a resynchronise command and a clear against an event
  task automatic scenario_resets(int points);
    gap_percent   = 15;
    source_enable = 1'b1;
    wait_us(40);

    register_write(DOMAIN_RESET, 32'h8, "reset-a");
    wait_us(40);
    register_write(DOMAIN_RESET, 32'h10, "reset-b");
    wait_us(40);

    // A resynchronise command naming another epoch must be ignored
    raw_command(8'd4, 8'd1, node_epoch[1] + 8'd1, 16'd0, 32'd0, "resync-other-epoch");
    wait_us(10);

    // Responses go to link B while A waits for the credit of its new epoch
    node_hold_epoch[0] = 1'b1;
    node_resync(0);
    wait_us(10);
    register_read(ID, ID_VALUE, 32'hFFFF_FFFF, 0, "while-a-resyncs");
    register_read(SCRATCH, 32'h0123_4567, 32'h0, 0, "while-a-resyncs");
    wait_us(40);
    node_hold_epoch[0] = 1'b0;
    wait_us(20);

    // File frames are held back, so both writers have a frame waiting when the core reset ends
    source_pause = '{1'b1, 1'b1};
    clear_sweep(points);
    register_read(EGRESS_A_RESYNCS, 0, 32'h0, 0, "resyncs-a");
    register_read(EGRESS_B_RESYNCS, 0, 32'h0, 0, "resyncs-b");
    wait_us(20);

    register_write(SCRATCH, 32'h5A5A_0001);
    register_write(STATUS_INTERVAL, 1000, "interval");
    // Link A gets no credit in its next epoch either until the core reset is
    // well over, so a staged close frame could only start after it
    stage_close(200);
    node_frozen[0] = '0;
    register_write(DOMAIN_RESET, 32'h4, "reset-core");
    wait_label("reset-core");
    source_pause = '{1'b0, 1'b0};
    register_read(ID, ID_VALUE, 32'hFFFF_FFFF, 0, "during-core-reset");
    wait_us(15);
    node_freeze[0] = 1'b0;
    register_read(SCRATCH, 0, 32'hFFFF_FFFF, 0, "after-core-reset");
    register_read(STATUS_INTERVAL, 1500, 32'hFFFF_FFFF, 0, "after-core-reset");
    register_write(SCRATCH, 32'h0BAD_CAFE);
    wait_sent();
    wait_us(2);

    return_clock_loss(8, 1'b1);
    wait_us(12);
    register_read(SCRATCH, 32'h0BAD_CAFE, 32'hFFFF_FFFF, 0, "after-return-reset");
    wait_responses(50);
  endtask

  // Link A drained for a register reset while a counted frame waits, with the
  // drain falling a link cycle before the reset. EGRESS_A_FRAMES is read
  // before and after, each time while link A has nothing to send.
  task automatic scenario_drain();
    gap_percent   = 15;
    source_enable = 1'b1;
    wait_us(20);

    source_pause[0] = 1'b1;
    wait_link_idle(0, 5, 50);
    register_read(EGRESS_A_FRAMES, 0, 32'h0, 0, "drain-frames-before");
    wait_responses(50);
    source_pause[0] = 1'b0;
    wait_us(10);

    drained_reset[0] = 1'b1;
    register_write(DOMAIN_RESET, 32'h8, "reset-a-drained");
    wait_label("reset-a-drained");
    wait (a_hold);
    wait (!a_hold);
    drained_reset[0] = 1'b0;
    wait_links_up(60);
    wait_us(30);

    source_pause[0] = 1'b1;
    wait_link_idle(0, 5, 50);
    register_read(EGRESS_A_FRAMES, 0, 32'h0, 0, "drain-frames-after");
    wait_responses(50);
    source_pause[0] = 1'b0;
  endtask

  // Random stalls, lost credits and turnarounds on both links
  task automatic scenario_credits_long();
    scenario_credits();
    for (int round = 0; round < 12; round++) begin
      automatic int link = $urandom_range(1);
      turnaround_ps = longint'($urandom_range(12)) * 1_000_000;
      node_window[link] = 16 + $urandom_range(48);
      if ($urandom_range(1)) begin
        node_frozen[link] = node_last_limit[link];
        node_freeze[link] = 1'b1;
      end else begin
        node_mute[link] = 1'b1;
      end
      note($sformatf("T %0d stall %0d round %0d", now_ps(), link, round));
      wait_us(5 + $urandom_range(40));
      node_lose[link] = $urandom_range(2);
      node_freeze[link] = 1'b0;
      node_mute[link] = 1'b0;
      node_due_since[link] = now_ps();
      if ($urandom_range(3) == 0) corrupt_next = 1;
      wait_us(10 + $urandom_range(30));
    end
    turnaround_ps = 0;
  endtask

  // Resets against credit stalls, resynchronisation and each other
  task automatic scenario_resets_long();
    scenario_resets(48);

    node_frozen[0] = node_last_limit[0];
    node_freeze[0] = 1'b1;
    wait_us(30);
    register_write(DOMAIN_RESET, 32'h8, "reset-a-blocked");
    wait_us(5);
    node_freeze[0] = 1'b0;
    wait_us(30);

    register_write(DOMAIN_RESET, 32'h18, "reset-both");
    wait_us(40);

    // A second reset before the first credit of the new epoch
    node_hold_epoch[1] = 1'b1;
    register_write(DOMAIN_RESET, 32'h10, "reset-b");
    wait_us(20);
    register_write(DOMAIN_RESET, 32'h10, "reset-b-again");
    wait_us(25);
    node_hold_epoch[1] = 1'b0;
    wait_us(20);

    register_write(DOMAIN_RESET, 32'h8, "reset-a");
    node_resync(1);
    wait_us(40);

    register_write(DOMAIN_RESET, 32'h8, "reset-a");
    register_write(DOMAIN_RESET, 32'h4, "reset-core");
    wait_us(40);

    return_clock_loss(30, 1'b0);
    wait_us(15);
    register_read(SCRATCH, 0, 32'hFFFF_FFFF, 0, "after-second-return-reset");
    wait_responses(50);

    // Four resets of A within one resynchronisation, with a credit of the old epoch among them
    begin
      automatic logic [7:0] old_epoch = node_epoch[0];
      node_hold_epoch[0] = 1'b1;
      for (int round = 0; round < 4; round++) begin
        register_write(DOMAIN_RESET, 32'h8, "reset-a-burst");
        if (round == 1)
          raw_command(8'd1, 8'd0, old_epoch, 16'd0, node_last_limit[0] + 32'd500, "old-epoch");
        wait_us(8);
      end
      wait_us(10);
      node_hold_epoch[0] = 1'b0;
      wait_us(30);
    end

    // The query node resets while A waits for its first credit, and asks again
    node_hold_epoch[0] = 1'b1;
    register_write(DOMAIN_RESET, 32'h8, "reset-a");
    wait_us(15);
    node_resync(0);
    wait_us(10);
    node_hold_epoch[0] = 1'b0;
    wait_us(30);
  endtask

  // Run
  task automatic finish_run();
    close_return_capture();
    note($sformatf("Z %0d failures %0d eye %0d %0d flash_clock %0d", now_ps(), failures, eye_errors_a,
                   eye_errors_b, flash_clock_errors));
    $fflush(log_file);
    $display("END failures %0d", failures);
    $finish;
  endtask

  initial begin : main
    wait (links_started);
    wait_links_up(200);
    clear_counters();
    case (scenario)
      "traffic":       scenario_traffic(20);
      "traffic_long":  scenario_traffic(35);
      "empty_frames":  begin gap_percent = 10; source_enable = 1'b1; end
      "credits":       scenario_credits();
      "credits_long":  scenario_credits_long();
      "traffic_junk":  scenario_traffic(20);
      "resets":        scenario_resets(24);
      "resets_long":   scenario_resets_long();
      "drain":         scenario_drain();
      default:         fail({"unknown scenario ", scenario});
    endcase
    wait_quiet(10, int'(limit_us));
    wait_us(45);
    final_reads();
    wait_us(5);
    finish_run();
  end

  initial begin : watchdog
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still running after %0d us", limit_us));
    finish_run();
  end
