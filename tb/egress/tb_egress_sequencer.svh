// Clock and reset sequencing, as the clocking unit does it

  localparam int STEP_CYCLES = 8;
  localparam int HOLD_CYCLES = 64;

  logic links_started = 1'b0;

  task automatic osc_cycles(int count);
    repeat (count) @(posedge osc_clk);
  endtask

  task automatic set_stop(int link, logic value);
    case (link)
      0: stop_a = value;
      1: stop_b = value;
      default: stop_return = value;
    endcase
  endtask

  task automatic set_divider_reset(int link, logic value);
    case (link)
      0: divider_reset_a = value;
      1: divider_reset_b = value;
      default: divider_reset_return = value;
    endcase
  endtask

  task automatic set_holds(int link, logic value);
    case (link)
      0: begin a_gearing_hold = value; a_hold = value; end
      1: begin b_gearing_hold = value; b_hold = value; end
      default: begin return_gearing_hold = value; return_hold = value; end
    endcase
  endtask

  // Edge-clock start-up, one step every 320 ns
  task automatic start_link(int link);
    set_stop(link, 1'b1);
    osc_cycles(STEP_CYCLES);
    set_divider_reset(link, 1'b1);
    osc_cycles(STEP_CYCLES);
    set_divider_reset(link, 1'b0);
    osc_cycles(STEP_CYCLES);
    set_stop(link, 1'b0);
    osc_cycles(STEP_CYCLES);
    set_holds(link, 1'b0);
  endtask

  initial begin
    osc_cycles(20);
    core_hold = 1'b0;
    fork
      begin osc_cycles(64); start_link(0); end
      begin osc_cycles(73); start_link(1); end
      begin osc_cycles(64); start_link(2); end
    join
    links_started = 1'b1;
  end

  // Register resets of one domain
  logic [4:0] request_last = '0;
  int         reset_requests [5] = '{0, 0, 0, 0, 0};

  // Drain before a register reset of a link. The drain is lowered one link
  // cycle before the hold rises, so its fall leaves the synchroniser in the
  // same link cycle as the link's registered reset rises.
  logic drained_reset [2] = '{1'b0, 1'b0};

  task automatic link_edge(int link);
    if (link == 0) @(posedge clk_egress_a);
    else           @(posedge clk_egress_b);
    #(0.5);
  endtask

  function automatic logic counted_waiting(int link);
    return link == 0 ? dut_egress.gen_link[0].link_logic.counted_ready
                     : dut_egress.gen_link[1].link_logic.counted_ready;
  endfunction

  task automatic drain_then_hold(int link);
    string  name     = link == 0 ? "A" : "B";
    longint deadline = now_ps() + 20_000_000;

    egress_drain[link] = 1'b1;
    note($sformatf("G %0d %0d drain", now_ps(), link));
    while (!egress_quiet[link] && now_ps() < deadline) @(posedge osc_clk);
    osc_cycles(2);
    if (!egress_quiet[link]) fail($sformatf("link %s never reported quiet after its drain", name));
    note($sformatf("G %0d %0d quiet", now_ps(), link));

    // A counted frame must be waiting, with credit open, when the drain falls
    do link_edge(link); while (!counted_waiting(link) && now_ps() < deadline);
    if (!counted_waiting(link)) fail($sformatf("no counted frame waiting on link %s behind its drain", name));
    egress_drain[link] = 1'b0;
    note($sformatf("G %0d %0d fall", now_ps(), link));

    link_edge(link);
    if (link == 0) a_hold = 1'b1;
    else           b_hold = 1'b1;
  endtask

  task automatic register_reset(int domain);
    reset_requests[domain]++;
    note($sformatf("D %0d %0d", now_ps(), domain));
    if ((domain == 2 && core_hold) || (domain == 3 && a_hold) || (domain == 4 && b_hold)) begin
      note($sformatf("D %0d %0d ignored, already in reset", now_ps(), domain));
      return;
    end
    osc_cycles(3);
    if (domain >= 3 && drained_reset[domain - 3]) drain_then_hold(domain - 3);
    case (domain)
      2: core_hold = 1'b1;
      3: a_hold = 1'b1;
      4: b_hold = 1'b1;
      default: return;
    endcase
    osc_cycles(HOLD_CYCLES);
    case (domain)
      2: core_hold = 1'b0;
      3: a_hold = 1'b0;
      4: b_hold = 1'b0;
      default: ;
    endcase
  endtask

  always @(posedge clk_core) begin
    if (core_reset) begin
      request_last <= '0;
    end else begin
      for (int domain = 0; domain < 5; domain++)
        if (domain_reset_request[domain] && !request_last[domain]) begin
          automatic int chosen = domain;
          fork register_reset(chosen); join_none
        end
      request_last <= domain_reset_request;
    end
  end

  // Loss of the return clock: freeze, drain the command FIFO, reset, restart
  logic [1:0] drained_sync = '0;
  always @(posedge osc_clk) drained_sync <= {drained_sync[0], return_drained};

  task automatic return_clock_loss(int stopped_us, logic send_during_reset);
    longint deadline;
    note($sformatf("K %0d stop", now_ps()));
    ret_run = 1'b0;
    osc_cycles(12);
    return_freeze = 1'b1;
    note($sformatf("K %0d freeze", now_ps()));
    deadline = now_ps() + 20_000_000;
    while (!drained_sync[1] && now_ps() < deadline) @(posedge osc_clk);
    if (!drained_sync[1]) fail("return_drained never rose after return_freeze");
    note($sformatf("K %0d drained", now_ps()));
    return_gearing_hold = 1'b1;
    return_hold         = 1'b1;
    #(stopped_us * 1000.0);

    ret_run = 1'b1;
    quiet_until = now_ps() + QUIET_PS;
    note($sformatf("K %0d start", now_ps()));
    if (send_during_reset) begin
      register_write(SCRATCH, 32'h0000_1234, "during-return-reset");
      send_in_quiet = 1'b1;
    end
    osc_cycles(64);
    start_link(2);
    return_freeze = 1'b0;
    note($sformatf("K %0d released", now_ps()));
  endtask

  // Ports that must stay shut while the logic behind them is in reset. The return side learns of an
  // egress reset through a synchroniser, so ready may stay high for a few return cycles.
  localparam int CREDIT_LATENCY = 6;
  int   credit_reset_age [2] = '{0, 0};
  logic credit_watch [2] = '{1'b0, 1'b0};
  logic credit_reported [2] = '{1'b0, 1'b0};
  int   credit_ready_age [2] = '{0, 0};
  logic return_reset_seen = 1'b1;
  always @(posedge clk_return) begin
    if (return_reset_seen && !return_reset) credit_watch = '{1'b1, 1'b1};
    return_reset_seen = return_reset;
    for (int link = 0; link < 2; link++) begin
      automatic logic held     = link == 0 ? egress_a_reset : egress_b_reset;
      automatic logic released = credit_reset_age[link] > 0 && !held;

      if (credit_valid[link] && return_reset)
        fail($sformatf("credit port %0d valid while the return domain is in reset", link));
      if (credit_ready[link] && credit_reset_age[link] >= CREDIT_LATENCY && held && !credit_reported[link]) begin
        fail($sformatf("credit port %0d ready %0d return cycles into the egress reset", link,
                       credit_reset_age[link] + 1));
        credit_reported[link] = 1'b1;
      end
      if (credit_ready[link] && held) credit_ready_age[link] = credit_reset_age[link] + 1;
      if (credit_valid[link] && credit_ready[link] && held && credit_reset_age[link] >= CREDIT_LATENCY)
        fail($sformatf("credit port %0d took a credit %0d return cycles into the egress reset", link,
                       credit_reset_age[link] + 1));

      if (released) begin
        note($sformatf("P %0d %0d credit ready until cycle %0d of %0d in reset", now_ps(), link,
                       credit_ready_age[link], credit_reset_age[link]));
        credit_ready_age[link] = 0;
        credit_reported[link]  = 1'b0;
        credit_watch[link]     = 1'b1;
      end
      if (credit_watch[link] && credit_valid[link] && credit_ready[link]) begin
        note($sformatf("U %0d %0d first credit transfer after a reset", now_ps(), link));
        credit_watch[link] = 1'b0;
      end
      credit_reset_age[link] = held ? credit_reset_age[link] + 1 : 0;
    end
  end
