// Test sequences of the sdram unit testbench, included in tb_sdram_unit

  random_stream dice;

  // Ingress commands
  task automatic push_stripe(int length, int cause = 0, int frame = 0, int partial_words = 0);
    command_t command;
    command.kind          = COMMAND_STRIPE;
    command.length        = length;
    command.cause         = cause;
    command.frame         = frame;
    command.partial_words = partial_words;
    commands.push_back(command);
  endtask

  function automatic command_t drop_command(int cause, int frame);
    command_t command;
    command.kind          = COMMAND_DROP;
    command.length        = 0;
    command.cause         = cause;
    command.frame         = frame;
    command.partial_words = 0;
    return command;
  endfunction

  task automatic push_drop(int cause, int frame = 0);
    commands.push_back(drop_command(cause, frame));
  endtask

  task automatic push_wait_no_token();
    command_t command;
    command.kind = COMMAND_WAIT_NO_TOKEN;
    commands.push_back(command);
  endtask

  // Image lengths are whole words. A quarter of them sit on or next to a
  // frame, burst or row boundary.
  function automatic int random_length(int largest);
    int length;
    if (dice.percent(25)) begin
      length = (1 << dice.range(6, 16)) + 8 * dice.range(-1, 1);
      if (length > largest) length = largest;
    end else begin
      length = dice.range(1, largest);
    end
    length = (length + 7) / 8 * 8;
    return length < 8 ? 8 : length;
  endfunction

  // A random failure for a stripe of this length
  task automatic push_random_stripe(int largest);
    int length;
    int frames;
    int choice;
    length = random_length(largest);
    frames = (length + FRAME_BYTES - 1) / FRAME_BYTES;
    choice = dice.range(0, 99);
    if (frames > 1 && choice < 10) begin
      int frame;
      frame = dice.range(1, frames - 1);
      push_stripe(length, CAUSE_CRC, frame,
                  dice.range(1, (length - FRAME_BYTES * frame) / 8 < 128 ? (length - FRAME_BYTES * frame) / 8 - 1 : 127));
    end else if (frames > 1 && choice < 15) begin
      push_stripe(length, CAUSE_ORDER, dice.range(1, frames - 1));
    end else if (choice < 20) begin
      push_drop(CAUSE_SKIPPED);
      push_stripe(length);
    end else begin
      push_stripe(length);
    end
  endtask

  task automatic vary_rates();
    ingress.rate_percent     = dice.range(20, 100);
    core.request_percent     = dice.range(20, 100);
    core.read_ready_percent  = dice.range(40, 100);
    core.event_ready_percent = dice.range(5, 100);
    core.consume_percent     = dice.range(10, 100);
    core.release_delay_max   = dice.range(0, 3000);
    core.largest_request     = dice.percent(50) ? 32 : dice.range(1, 32);
  endtask

  // Waiting
  function automatic bit settled();
    return commands.size() == 0 && ingress.idle() && stripes_waiting() == 0 && core.reads_outstanding() == 0
        && !core.holds_any() && !core.first_armed && !release_valid;
  endfunction

  function automatic bit reported();
    return commands.size() == 0 && ingress.idle() && stripes_waiting() == 0;
  endfunction

  task automatic explain_state(string what);
    fail($sformatf("%s: %0d commands queued, writer %s, %0d stripes unreported, %0d reads outstanding, core holds %0b%0b, buffers %s and %s",
                   what, commands.size(), ingress.idle() ? string'("idle") : "busy", stripes_waiting(),
                   core.reads_outstanding(), core.held[1], core.held[0], owner_name(owner[0]), owner_name(owner[1])));
    report_waiting();
  endtask

  task automatic wait_settled(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!settled() && $realtime < limit) @(posedge clk_core);
    if (!settled()) explain_state($sformatf("traffic did not settle within %0.0f us", timeout_us));
  endtask

  task automatic wait_reported(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!reported() && $realtime < limit) @(posedge clk_core);
    if (!reported()) explain_state($sformatf("stripes were not all reported within %0.0f us", timeout_us));
  endtask

  // Until the stripe being written has this many bytes committed
  task automatic wait_committed(longint bytes, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while ($realtime < limit) begin
      @(posedge clk_ingress);
      if (!ingress.idle() && stripes.exists(ingress.stripe) && stripes[ingress.stripe].committed_bytes >= bytes) return;
    end
    explain_state($sformatf("the writer did not commit %0d bytes of a stripe within %0.0f us", bytes, timeout_us));
  endtask

  task automatic wait_mid_traffic(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while ($realtime < limit) begin
      @(posedge clk_core);
      if (core.holds_any() && core.reads_outstanding() >= 4
          && (owner[0] == OWNER_WRITING || owner[1] == OWNER_WRITING)) return;
    end
    explain_state($sformatf("no point with reads outstanding and a stripe being written within %0.0f us", timeout_us));
  endtask

  // Domain resets. What is to be offered in the first cycle after one is
  // armed while it still holds.
  task automatic core_reset_pulse(bit first_read = 1'b0, int first_buffer = 0, longint first_stripe = -1);
    note("core reset");
    @(posedge osc_clk);
    core_hold <= 1'b1;
    repeat (64) @(posedge osc_clk);
    if (first_read) arm_first_read(first_buffer, first_stripe);
    repeat (2) @(posedge osc_clk);
    core_hold <= 1'b0;
  endtask

  task automatic sdram_reset_pulse(bit first_drop, bit first_read, int hold_cycles = 66, bit at_once = 1'b0);
    note("sdram reset");
    ingress_stale         = 1'b1;
    refresh_lapse_allowed = 1'b1;
    if (at_once) sdram_hold = 1'b1;
    @(posedge osc_clk);
    sdram_hold <= 1'b1;
    repeat (hold_cycles - 2) @(posedge osc_clk);
    if (first_drop) begin
      if (!ingress.link_reset) fail("the ingress side was not reset by the sdram reset");
      ingress.first_after_reset = 1'b1;
      ingress.first_word_delay  = -1;
      commands.push_front(drop_command(CAUSE_NO_BUFFER, 0));
    end
    if (first_read) arm_first_read(0, -1);
    repeat (2) @(posedge osc_clk);
    sdram_hold <= 1'b0;
  endtask

  // A row that the pins opened after an AUTO REFRESH and that the model still
  // shows open the given time later, with no refresh in between
  task automatic wait_open_row(real age_us);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int      bank;
      realtime opened;
      @(posedge clk_sdram_shift iff sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b001);
      @(posedge clk_sdram_shift iff sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b011);
      bank   = int'(sd_ba);
      opened = $realtime;
      #(age_us * 1000.0);
      if (memory.bank_open[bank] && memory.activate_time[bank] == opened) begin
        note($sformatf("bank %0d row %0d open since %0.3f us", bank, memory.bank_row[bank], opened / 1000.0));
        return;
      end
    end
    explain_state($sformatf("no row stayed open for %0.1f us after a refresh", age_us));
  endtask

  // A read offered in the first core cycle after a reset. Its data is
  // checked only when the buffer still holds a known stripe.
  task automatic arm_first_read(int buffer, longint stripe_number);
    core.first_request.buffer   = buffer;
    core.first_request.offset   = 0;
    core.first_request.words    = 8;
    core.first_request.received = 0;
    core.first_request.patch    = 1'b0;
    core.first_request.checked  = stripe_number >= 0;
    core.first_request.first    = 1'b1;
    core.first_request.stripe   = stripe_number >= 0 ? 32'(stripe_number) : 0;
    core.first_request.length   = stripe_number >= 0 ? stripes[32'(stripe_number)].length : 0;
    if (stripe_number >= 0 && core.first_request.length < 128)
      core.first_request.words = int'((core.first_request.length + 15) / 16);
    core.first_channel   = 4 * dice.range(0, 8);
    core.first_offered   = -1;
    core.first_accepted  = -1;
    core.first_completed = -1;
    core.first_armed     = 1'b1;
  endtask

  task automatic wait_first_read(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (core.first_completed < 0 && $realtime < limit) @(posedge clk_core);
    if (core.first_completed < 0)
      fail($sformatf("the read offered in the first cycle after the reset %s within %0.0f us",
                     core.first_accepted < 0 ? string'("was never accepted") : "never returned its data", timeout_us));
    else
      note($sformatf("read offered in the first core cycle after the reset: accepted %0d cycles later, data complete after %0d",
                     core.first_accepted - core.first_offered, core.first_completed - core.first_offered));
  endtask

  // Ingress freeze, for a register reset (clock running) or a lost clock
  task automatic freeze_ingress(bit stop_clock, real stopped_us, bit first_drop);
    int wait_cycles;
    note(stop_clock ? string'("ingress clock stopped") : "ingress frozen for a register reset");
    if (stop_clock) begin
      ingress_running = 1'b0;
      repeat (13) @(posedge osc_clk);
    end else begin
      freeze <= 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge osc_clk);
        wait_cycles++;
      end while (!frozen_seen && wait_cycles < 1000);
      if (!frozen_seen) fail("the ingress writer never reported frozen");
    end

    // Drain
    note($sformatf("stripe FIFO holds %0d words when the drain is offered", 11'(ingress.stripe_fifo.publish_pointer - ingress.stripe_fifo.read_pointer)));
    ingress_drained(ingress.published);
    drain_offer <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge osc_clk);
      wait_cycles++;
    end while (!drain_offer_ready && wait_cycles < 5000);
    drain_offer <= 1'b0;
    do begin
      @(posedge osc_clk);
      wait_cycles++;
    end while (!drain_offer_ready && wait_cycles < 10000);
    if (!drain_offer_ready) fail("the sdram side never acknowledged the stripe FIFO drain");

    ingress_hold <= 1'b1;
    ingress_tokens_lost();
    if (stop_clock) begin
      #(stopped_us * 1000.0);
      ingress_running = 1'b1;
    end
    repeat (64) @(posedge osc_clk);
    if (first_drop) begin
      ingress.first_after_reset = 1'b1;
      ingress.first_word_delay  = -1;
      commands.push_front(drop_command(CAUSE_NO_BUFFER, 0));
    end
    freeze <= 1'b0;
    repeat (4) @(posedge osc_clk);
    ingress_hold <= 1'b0;
  endtask

  // End of every test: everything reported, every buffer back with ingress
  task automatic finish_test(real timeout_us);
    realtime limit;
    core.hold_stripes = 1'b0;
    core.hold_events  = 1'b0;
    core.stop_mixed();
    ingress.paused    = 1'b0;
    wait_settled(timeout_us);

    limit = $realtime + 200_000.0;
    while (!(owner[0] == OWNER_TOKEN && owner[1] == OWNER_TOKEN) && $realtime < limit) @(posedge clk_core);
    if (!(owner[0] == OWNER_TOKEN && owner[1] == OWNER_TOKEN))
      fail($sformatf("buffers not returned to ingress at the end: buffer 0 %s, buffer 1 %s",
                     owner_name(owner[0]), owner_name(owner[1])));
    repeat (64) @(posedge clk_core);
    if (memory_lost) fail("memory_lost is high at the end of the test");

    // A buffer whose token is with ingress may show as free or as being written
    for (int buffer = 0; buffer < 2; buffer++)
      if (buffer_state[2 * buffer +: 2] > 2'd1)
        fail($sformatf("buffer_state shows %0d for buffer %0d, whose token is with ingress", buffer_state[2 * buffer +: 2], buffer));
    finish_run();
  endtask

  task automatic finish_run();
    $display("summary: longest read request took %0d core cycles from acceptance to its last word", core.longest_wait);
    $display("summary: %0d stripes lost in an sdram reset without any report from the unit", lost_without_report());
    $display("summary: %0d stripes, %0d ready, %0d dropped, %0d releases, %0d tokens, %0d read words, %0d bytes checked, %0d checks, %0.1f us",
             stripes.size(), ready_events, dropped_events, releases, tokens_issued, read_words, checked_bytes, checks,
             $realtime / 1000.0);
    if (errors == 0) $display("RESULT %s seed %0d: pass", test_name, seed);
    else $display("RESULT %s seed %0d: fail, %0d errors, first: %s", test_name, seed, errors, first_error);
    $finish;
  endtask

  // Tests
  task automatic test_basic();
    int lengths [$] = '{8, 16, 24, 1016, 1024, 1032, 4096, 4104, 8712, 65536};
    ingress.rate_percent = 70;
    foreach (lengths[i]) push_stripe(lengths[i]);
    repeat (4 * scale) push_stripe(random_length(48 * 1024 * scale));
    finish_test(3000.0 * scale);
  endtask

  task automatic test_drops();
    ingress.rate_percent = 60;
    push_stripe(3000);
    push_stripe(5000, CAUSE_CRC, 2, 17);
    push_stripe(2048);
    push_stripe(6000, CAUSE_ORDER, 1);
    push_drop(CAUSE_SKIPPED);
    push_stripe(9000, CAUSE_CRC, 1, 5);
    push_stripe(4104);
    wait_settled(1000.0);

    // No token left: both buffers are with the core
    core.hold_stripes = 1'b1;
    push_stripe(1000);
    push_stripe(2000);
    push_wait_no_token();
    push_drop(CAUSE_NO_BUFFER);
    wait_reported(1000.0);
    core.hold_stripes = 1'b0;

    push_stripe(6216);
    push_stripe(1024, CAUSE_ORDER, 0);
    push_stripe(2048, CAUSE_CRC, 1, 127);
    finish_test(1000.0);
  endtask

  task automatic test_freeze();
    int unsigned target;
    realtime     limit;

    // Reads of a held stripe keep the memory busy, so the stripe FIFO is
    // full when the drains below are offered
    ingress.rate_percent = 100;
    core.mixed           = 1'b1;
    push_stripe(128 * 1024);
    begin
      realtime limit;
      limit = $realtime + 1_000_000.0;
      while (!core.holds_any() && $realtime < limit) @(posedge clk_core);
    end

    // Register reset in the middle of a stripe
    push_stripe(40_000);
    wait_committed(20_000, 500.0);
    freeze_ingress(1'b0, 0.0, 1'b1);
    push_stripe(3000);
    wait_reported(1000.0);
    if (ingress.first_word_delay < 0) fail("the ingress word offered after the freeze was never taken");

    // Freeze just after the end word, which the drain should find
    target = next_stripe;
    push_stripe(20_000);
    limit = $realtime + 500_000.0;
    while (!(stripes.exists(target) && stripes[target].ready_allowed) && $realtime < limit) @(posedge clk_ingress);
    if (!stripes.exists(target)) fail("the stripe before the freeze was never started");
    freeze_ingress(1'b0, 0.0, 1'b0);
    wait_reported(1000.0);

    // Lost clock in the middle of a stripe
    push_stripe(30_000);
    wait_committed(12_000, 500.0);
    freeze_ingress(1'b1, 5.0, 1'b1);
    push_stripe(5000);
    wait_reported(1000.0);

    // Lost clock just after a stripe's last frame, before its end word
    target = next_stripe;
    push_stripe(9000);
    limit = $realtime + 500_000.0;
    while (!(stripes.exists(target) && stripes[target].committed_bytes == 9000) && $realtime < limit) @(posedge clk_ingress);
    if (!stripes.exists(target)) fail("the stripe before the clock stop was never started");
    freeze_ingress(1'b1, 2.0, 1'b0);
    core.stop_mixed();
    wait_settled(1000.0);

    // Freeze between stripes, with tokens held
    freeze_ingress(1'b0, 0.0, 1'b0);
    ingress.rate_percent = 50;
    push_stripe(7000);
    push_stripe(1024);
    finish_test(1000.0);
  endtask

  task automatic test_core_reset();
    longint stripe_number;
    int     buffer;

    // Reads outstanding and the other buffer being written
    ingress.rate_percent     = 40;
    core.release_delay_max   = 2000;
    push_stripe(200_000);
    push_stripe(150_000);
    wait_mid_traffic(2000.0);
    core_reset_pulse(1'b1, dice.range(0, 1), -1);
    wait_first_read(200.0);
    wait_settled(3000.0);

    // A held stripe whose buffer is read again in the first cycle
    core.hold_stripes = 1'b1;
    push_stripe(30_000);
    begin
      realtime limit;
      limit = $realtime + 1_000_000.0;
      while (!(core.holds_any() && core.reads_outstanding() == 0 && core.segments.size() == 0) && $realtime < limit)
        @(posedge clk_core);
    end
    ingress.paused = 1'b1;
    buffer         = core.held[1] ? 1 : 0;
    stripe_number  = longint'(core.held_stripe[buffer]);
    core_reset_pulse(1'b1, buffer, stripe_number);
    wait_first_read(200.0);
    ingress.paused    = 1'b0;
    core.hold_stripes = 1'b0;
    wait_settled(1000.0);

    // A ready event waiting at the reset
    core.hold_events = 1'b1;
    push_stripe(5000);
    begin
      realtime limit;
      limit = $realtime + 500_000.0;
      while (!(commands.size() == 0 && ingress.idle()) && $realtime < limit) @(posedge clk_core);
    end
    #5000;
    core_reset_pulse();
    core.hold_events = 1'b0;

    push_stripe(12_000);
    push_stripe(800);
    finish_test(2000.0);
  endtask

  task automatic test_sdram_reset();
    ingress.rate_percent = 40;
    push_stripe(100_000);
    push_stripe(100_000);
    push_stripe(100_000);
    wait_mid_traffic(2000.0);
    sdram_reset_pulse(1'b1, 1'b1);
    wait_first_read(400.0);
    wait_settled(3000.0);
    if (ingress.first_word_delay < 0) fail("the ingress word offered after the sdram reset was never taken");

    // Idle
    sdram_reset_pulse(1'b0, 1'b0);
    push_stripe(20_000);
    push_stripe(4104);
    push_stripe(8);
    finish_test(2000.0);
  endtask

  // A board reset 6.5 us after an ACTIVE, held for 3 us and the PLL's 13 us
  // relock, and two sdram resets 20 us apart 5 us after an ACTIVE. The model
  // stops the run if a row stays open past tRAS maximum.
  task automatic test_open_row_reset();
    ingress.rate_percent = 40;
    repeat (3) push_stripe(100_000);
    wait_mid_traffic(2000.0);
    wait_open_row(6.5);
    sdram_reset_pulse(1'b1, 1'b1, 400);
    wait_first_read(400.0);
    wait_settled(3000.0);
    push_stripe(20_000);
    finish_test(2000.0);
  endtask

  // An sdram reset asserted just after the memory has taken a WRITE, or two
  // cycles after a READ while its data is still on the way. The pins must
  // show no command and the data enables must be off from the first clock
  // edge of the reset, and the model checks the restart's PRECHARGE ALL.
  task automatic cut_command(logic [2:0] strobes, int delay_cycles);
    realtime limit;
    limit = $realtime + 2_000_000.0;
    while ($realtime < limit) begin
      @(posedge clk_sdram_shift);
      if (sd_cke && !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == strobes) break;
    end
    if ($realtime >= limit) begin
      explain_state($sformatf("no command %03b on the pins within 2000 us", strobes));
      return;
    end
    repeat (delay_cycles) @(posedge clk_sdram_shift);
    note($sformatf("sdram reset %0d cycles after %s", delay_cycles, strobes == 3'b100 ? "WRITE" : "READ"));
    fork
      sdram_reset_pulse(1'b1, 1'b0, 66, 1'b1);
      begin
        @(posedge clk_sdram);
        #0.5;
        if (!sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} != 3'b111)
          fail($sformatf("pins show command %03b on the first clock edge of the sdram reset",
                         {sd_ras_n, sd_cas_n, sd_we_n}));
        if (sd_dq_oe_n != '1)
          fail($sformatf("DQ enables 0x%016h on the first clock edge of the sdram reset", ~sd_dq_oe_n));
      end
    join
  endtask

  task automatic test_cut(bit write);
    ingress.rate_percent = 40;
    repeat (3) push_stripe(100_000);
    wait_mid_traffic(2000.0);
    if (write) cut_command(3'b100, 0);
    else       cut_command(3'b101, 2);
    wait_settled(3000.0);
    push_stripe(20_000);
    finish_test(2000.0);
  endtask

  task automatic test_open_row_two_resets();
    ingress.rate_percent = 40;
    repeat (3) push_stripe(100_000);
    wait_mid_traffic(2000.0);
    wait_open_row(5.0);
    fork
      sdram_reset_pulse(1'b0, 1'b0);
      #20_000.0;
    join
    sdram_reset_pulse(1'b0, 1'b0);
    wait_settled(3000.0);
    push_stripe(20_000);
    finish_test(2000.0);
  endtask

  // Saturated writes and 512-byte reads, for the arbiter's shares and the
  // efficiency from the unit's own counters
  task automatic test_mixed();
    longint busy [2];
    longint cycles [2];
    longint writes [2];
    longint reads [2];
    longint pins [2][4];
    longint waiting [2];
    longint backlog [2];
    longint sdram_cycles [2];
    longint core_cycles [2];
    real    efficiency;
    real    write_share;
    real    read_share;
    real    fifo_busy;
    real    read_backlog;
    real    pin_efficiency;

    ingress.rate_percent     = 100;
    core.request_percent     = 100;
    core.read_ready_percent  = 100;
    core.event_ready_percent = 100;
    core.mixed               = 1'b1;
    push_stripe(256 * 1024);
    begin
      realtime limit;
      limit = $realtime + 2_000_000.0;
      while (!core.holds_any() && $realtime < limit) @(posedge clk_core);
    end
    push_stripe(16 * 1024 * 1024);
    wait_committed(64 * 1024, 1000.0);

    for (int point = 0; point < 2; point++) begin
      if (point == 1) #(window_us * 1000.0);
      @(posedge clk_core);
      busy[point]         = core.busy_total;
      cycles[point]       = core.cycle_total;
      writes[point]       = core.write_total;
      reads[point]        = core.read_total;
      pins[point]         = '{pin_cycles, pin_busy, pin_writes, pin_reads};
      waiting[point]      = fifo_waiting_cycles;
      backlog[point]      = backlog_cycles;
      sdram_cycles[point] = sdram_cycle;
      core_cycles[point]  = core_cycle;
    end

    efficiency     = real'(busy[1] - busy[0]) / real'(cycles[1] - cycles[0] > 0 ? cycles[1] - cycles[0] : 1);
    write_share    = real'(writes[1] - writes[0]) / real'(writes[1] - writes[0] + reads[1] - reads[0] + 1);
    read_share     = real'(reads[1] - reads[0]) / real'(writes[1] - writes[0] + reads[1] - reads[0] + 1);
    fifo_busy      = real'(waiting[1] - waiting[0]) / real'(sdram_cycles[1] - sdram_cycles[0]);
    read_backlog   = real'(backlog[1] - backlog[0]) / real'(core_cycles[1] - core_cycles[0]);
    pin_efficiency = real'(pins[1][1] - pins[0][1]) / real'(pins[1][0] - pins[0][0]);

    $display("measure: window %0.1f us, unit counters: %0d busy of %0d cycles, %0d write bursts, %0d read bursts",
             window_us, busy[1] - busy[0], cycles[1] - cycles[0], writes[1] - writes[0], reads[1] - reads[0]);
    $display("measure: pins: %0d busy of %0d cycles, %0d WRITE, %0d READ",
             pins[1][1] - pins[0][1], pins[1][0] - pins[0][0], pins[1][2] - pins[0][2], pins[1][3] - pins[0][3]);
    $display("measure: efficiency %0.1f%% (pins %0.1f%%), write share %0.1f%%, read share %0.1f%%",
             100.0 * efficiency, 100.0 * pin_efficiency, 100.0 * write_share, 100.0 * read_share);
    $display("measure: stripe FIFO offering words %0.1f%% of sdram cycles, 24 or more reads outstanding %0.1f%% of core cycles",
             100.0 * fifo_busy, 100.0 * read_backlog);
    $display("measure: read words by source %p", core.words_by_source);

    // The load must be saturated for the shares to mean anything
    if (fifo_busy < 0.95) fail($sformatf("writes were not saturated: the stripe FIFO offered words %0.1f%% of the time", 100.0 * fifo_busy));
    if (read_backlog < 0.90) fail($sformatf("reads were not saturated: 24 or more reads outstanding %0.1f%% of the time", 100.0 * read_backlog));

    // The unit's counters against the pins
    if (cycles[1] - cycles[0] < (pins[1][0] - pins[0][0]) * 99 / 100 || cycles[1] - cycles[0] > (pins[1][0] - pins[0][0]) * 101 / 100 + 16)
      fail($sformatf("SDRAM_CYCLES advanced %0d over a window of %0d sdram cycles", cycles[1] - cycles[0], pins[1][0] - pins[0][0]));
    if (busy[1] - busy[0] < (pins[1][1] - pins[0][1]) * 97 / 100 - 16 || busy[1] - busy[0] > (pins[1][1] - pins[0][1]) * 103 / 100 + 16)
      fail($sformatf("SDRAM_BUSY_CYCLES advanced %0d, the pins were busy %0d cycles", busy[1] - busy[0], pins[1][1] - pins[0][1]));
    if (writes[1] - writes[0] < (pins[1][2] - pins[0][2]) - 8 || writes[1] - writes[0] > (pins[1][2] - pins[0][2]) + 8)
      fail($sformatf("SDRAM_WRITE_BYTES advanced %0d bursts, %0d WRITE commands were issued", writes[1] - writes[0], pins[1][2] - pins[0][2]));
    if (reads[1] - reads[0] < (pins[1][3] - pins[0][3]) - 8 || reads[1] - reads[0] > (pins[1][3] - pins[0][3]) + 8)
      fail($sformatf("SDRAM_READ_BYTES advanced %0d bursts, %0d READ commands were issued", reads[1] - reads[0], pins[1][3] - pins[0][3]));

    if (100.0 * efficiency < real'(efficiency_floor))
      fail($sformatf("SDRAM efficiency %0.1f%% is under %0d%%", 100.0 * efficiency, efficiency_floor));
    if (100.0 * write_share < real'(share_floor) || 100.0 * read_share < real'(share_floor))
      fail($sformatf("shares under a saturated mixed load: writes %0.1f%%, reads %0.1f%%, each must be at least %0d%%",
                     100.0 * write_share, 100.0 * read_share, share_floor));

    cut_short = 1'b1;
    finish_test(3000.0);
  endtask

  // The largest image in one buffer, with a smaller one beside it, so that
  // every row of buffer 0 is written and read back
  task automatic test_large();
    ingress.rate_percent    = 100;
    core.request_percent    = 100;
    core.consume_percent    = 100;
    core.read_ready_percent = 100;
    core.largest_request    = 32;
    core.patch_percent      = 1;
    push_stripe(64 * 1024 * 1024);
    push_stripe(16 * 1024 * 1024 + 8);
    finish_test(2_000_000.0);
  endtask

  task automatic test_random();
    for (int episode = 0; episode < 6 * scale; episode++) begin
      int disturbance;
      int stripes_now;
      vary_rates();
      stripes_now = dice.range(1, 4);
      repeat (stripes_now) push_random_stripe(dice.percent(20) ? 200_000 : 24_000);
      disturbance = dice.range(0, 99);
      if (disturbance >= 50) begin
        #(1000.0 * dice.range(5, 150));
        if (disturbance < 62)      freeze_ingress(1'b0, 0.0, dice.percent(50));
        else if (disturbance < 74) freeze_ingress(1'b1, 1.0 * dice.range(1, 20), dice.percent(50));
        else if (disturbance < 87) core_reset_pulse(dice.percent(50), dice.range(0, 1), -1);
        else                       sdram_reset_pulse(dice.percent(50), dice.percent(50));
      end
      wait_settled(5000.0);
    end
    vary_rates();
    push_stripe(4104);
    finish_test(3000.0);
  endtask

  // Power-up, then the chosen test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scale=%d", scale)) scale = 1;
    if (!$value$plusargs("window_us=%f", window_us)) window_us = 100.0;
    if (!$value$plusargs("efficiency_floor=%d", efficiency_floor)) efficiency_floor = 80;
    if (!$value$plusargs("share_floor=%d", share_floor)) share_floor = 40;
    dice = new(seed, 3);
    #1000 sdram_hold <= 1'b0;
    #1000 core_hold <= 1'b0;
    #1000 ingress_hold <= 1'b0;
    note($sformatf("test %s, seed %0d, scale %0d, read delay %0.1f ns", test_name, seed, scale, read_delay));
    case (test_name)
      "basic":       test_basic();
      "drops":       test_drops();
      "freeze":      test_freeze();
      "core_reset":  test_core_reset();
      "sdram_reset": test_sdram_reset();
      "open_row_reset": test_open_row_reset();
      "open_row_two_resets": test_open_row_two_resets();
      "cut_write":   test_cut(1'b1);
      "cut_read":    test_cut(1'b0);
      "mixed":       test_mixed();
      "random":      test_random();
      "large":       test_large();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end
