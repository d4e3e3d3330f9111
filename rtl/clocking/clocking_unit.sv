// Clocking unit: PLLs, edge clocks, per-domain resets and clock monitors
//
// The upper-left PLL makes the core and SDRAM clocks, and each lower PLL the
// two 240 MHz edge clocks of one egress link. A sequencer in the oscillator
// domain releases the sdram and core resets once the upper-left PLL holds
// lock, starts every link's edge clock and divider in a known phase, and
// resets one domain at a time on request. Monitors watch the two forwarded
// clocks, and a lost clock drains its link before the link is reset.
module clocking_unit #(
  parameter int STEP_CYCLES   = 8,
  parameter int HOLD_CYCLES   = 64,
  parameter int LOCK_CYCLES   = 64,
  parameter int CORE_COPIES   = 1,
  parameter int SDRAM_COPIES  = 1,
  parameter int RETURN_COPIES = 1
) (
  input  logic       osc_clk,
  input  logic       reset_n,
  input  logic       ing_clk,
  input  logic       ret_clk,

  output logic       clk_core,
  output logic       clk_sdram,
  output logic       clk_sdram_shift,
  output logic       eclk_ingress,
  output logic       clk_ingress,
  output logic       eclk_return,
  output logic       clk_return,
  output logic       eclk_egress_a,
  output logic       eclk_egress_a_shift,
  output logic       clk_egress_a,
  output logic       eclk_egress_b,
  output logic       eclk_egress_b_shift,
  output logic       clk_egress_b,

  // A copy of a reset for each unit that takes it
  output logic [CORE_COPIES-1:0]   reset_core,
  output logic [SDRAM_COPIES-1:0]  reset_sdram,
  output logic       reset_ingress,
  output logic       reset_ingress_gearing,
  output logic [RETURN_COPIES-1:0] reset_return,
  output logic       reset_return_gearing,
  output logic       reset_egress_a,
  output logic       reset_egress_a_gearing,
  output logic       reset_egress_b,
  output logic       reset_egress_b_gearing,

  // Ingress freeze toward the writer, ingress clock
  input  logic       ingress_beacon,
  output logic       ingress_freeze,
  input  logic       ingress_frozen,

  // Stripe FIFO drain, sdram clock
  output logic       drain_valid,
  input  logic       drain_ready,

  // Command FIFO drain, core clock
  output logic       return_freeze,
  input  logic       return_drained,

  // Egress drain before a register reset, egress clocks
  output logic [1:0] egress_drain,
  input  logic [1:0] egress_quiet,

  // Register requests, core clock
  input  logic [4:0] domain_reset_request,

  // Status, oscillator clock
  output logic       pll_locked,
  output logic       ingress_clock_present,
  output logic [3:0] ingress_clock_losses_gray
);

  // Unused outputs of primitives and helpers are left open
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int DOMAIN_INGRESS  = 0;
  localparam int DOMAIN_SDRAM    = 1;
  localparam int DOMAIN_CORE     = 2;
  localparam int DOMAIN_EGRESS_A = 3;

  localparam int PLL_CORE     = 0;
  localparam int PLL_EGRESS_A = 1;
  localparam int PLL_EGRESS_B = 2;

  // Oscillator domain reset, and this unit's own copies of the core and
  // sdram resets
  logic osc_reset;
  logic core_reset;
  logic sdram_reset;

  cdc_reset_sync osc_reset_sync (
    .clk      (osc_clk),
    .reset_in (!reset_n),
    .reset_out(osc_reset)
  );

  // Start-up reset, set only by configuration. The upper-left PLL and the
  // sdram sequencing run from it alone, so the SDRAM clock and refresh carry
  // on through a board reset and no row stays open past tRAS maximum.
  logic [3:0] start_count;
  logic       start_reset;

  initial begin
    start_count = '0;
    start_reset = 1'b1;
  end

  always_ff @(posedge osc_clk)
    if (start_reset) begin
      start_count <= start_count + 1'b1;
      if (start_count == '1) start_reset <= 1'b0;
    end

  // Upper-left PLL: VCO 750 MHz, 75 MHz core, 125 MHz sdram and its shifted copy
  logic [2:0] pll_lock;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA   ("ENABLED"),
    .INTFB_WAKE   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKI_DIV     (1),
    .CLKFB_DIV    (3),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (10),
    .CLKOP_CPHASE (9),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV   (6),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(5)
  ) core_pll (
    .CLKI        (osc_clk),
    .CLKFB       (clk_core),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (start_reset),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clk_core),
    .CLKOS       (clk_sdram),
    .CLKOS2      (clk_sdram_shift),
    .CLKOS3      (),
    .LOCK        (pll_lock[PLL_CORE]),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // Egress PLLs: 5 MHz phase detector, VCO 480 MHz, 240 MHz data edge clock
  // and a copy half a VCO cycle (90 degrees) later for the forwarded clock.
  // They are fixed at the lower corners because each feeds the edge clocks
  // of its own side, and the oscillator reaches them over a global.
  logic [1:0] egress_pll_data;
  logic [1:0] egress_pll_shift;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA   ("ENABLED"),
    .INTFB_WAKE   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKI_DIV     (5),
    .CLKFB_DIV    (48),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (4)
  ) egress_a_pll (
    .CLKI        (osc_clk),
    .CLKFB       (egress_pll_data[0]),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (osc_reset),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (egress_pll_data[0]),
    .CLKOS       (egress_pll_shift[0]),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (pll_lock[PLL_EGRESS_A]),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA   ("ENABLED"),
    .INTFB_WAKE   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKI_DIV     (5),
    .CLKFB_DIV    (48),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (4)
  ) egress_b_pll (
    .CLKI        (osc_clk),
    .CLKFB       (egress_pll_data[1]),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (osc_reset),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (egress_pll_data[1]),
    .CLKOS       (egress_pll_shift[1]),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (pll_lock[PLL_EGRESS_B]),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  // Lock, held for LOCK_CYCLES before a domain may use the clock
  logic [2:0] lock_seen;
  logic [2:0] lock_held;

  cdc_bit_sync #(.WIDTH(3)) lock_sync (
    .clk     (osc_clk),
    .reset   (start_reset),
    .data_in (pll_lock),
    .data_out(lock_seen)
  );

  for (genvar pll = 0; pll < 3; pll++) begin : gen_lock
    logic [$clog2(LOCK_CYCLES)-1:0] count;

    always_ff @(posedge osc_clk)
      if (start_reset || !lock_seen[pll]) begin
        count          <= '0;
        lock_held[pll] <= 1'b0;
      end else if (!lock_held[pll]) begin
        count <= count + 1'b1;
        if (count == $bits(count)'(LOCK_CYCLES - 1)) lock_held[pll] <= 1'b1;
      end
  end

  always_ff @(posedge osc_clk)
    if (osc_reset) pll_locked <= 1'b0;
    else           pll_locked <= &lock_seen;

  // Register requests from the core. Each bit is a four-phase level
  // handshake, so a core reset in the middle of one clears it on both sides
  // and never replays a request.
  logic [4:0] request_pending;
  logic [4:0] request_seen;
  logic [4:0] request_taken;
  logic [4:0] taken_seen;
  logic [4:0] register_reset;

  always_ff @(posedge clk_core)
    if (core_reset) request_pending <= '0;
    else request_pending <= (request_pending | (domain_reset_request & ~taken_seen)) & ~taken_seen;

  cdc_bit_sync #(.WIDTH(5)) request_sync (
    .clk     (osc_clk),
    .reset   (osc_reset),
    .data_in (request_pending),
    .data_out(request_seen)
  );

  always_ff @(posedge osc_clk)
    if (osc_reset) request_taken <= '0;
    else           request_taken <= request_seen;

  assign register_reset = request_seen & ~request_taken;

  cdc_bit_sync #(.WIDTH(5)) taken_sync (
    .clk     (clk_core),
    .reset   (core_reset),
    .data_in (request_taken),
    .data_out(taken_seen)
  );

  // Sdram and core domains follow the upper-left PLL, and a request for a
  // domain already in reset is ignored. The holds are used in this domain
  // and also assert the reset synchronisers of their own domains at once.
  /* verilator lint_off SYNCASYNCNET */
  logic sdram_hold;
  logic core_hold;
  logic board_reset_start;
  /* verilator lint_on SYNCASYNCNET */
  logic board_reset_taken;
  logic sdram_in_reset;
  logic [$clog2(HOLD_CYCLES)-1:0] sdram_count;
  logic [$clog2(HOLD_CYCLES)-1:0] core_count;

  // Board reset into the sdram domain. The falling edge of reset_n asserts
  // the sdram reset at once through osc_reset, and the hold loaded on the
  // next osc edge then takes over and releases it after HOLD_CYCLES, while
  // reset_n may still be low. The flag is set only once sdram_hold is high,
  // so the OR of the two never drops in between. A board reset that starts
  // during a hold does not lengthen it, so that a bouncing reset_n cannot
  // keep rows open. Only in the hold's last cycle is it loaded again,
  // because the flag is set on that edge and the board reset would be lost.
  initial begin
    sdram_hold        = 1'b1;
    board_reset_taken = 1'b1;
  end

  always_ff @(posedge osc_clk)
    board_reset_taken <= osc_reset && (board_reset_taken || sdram_hold);

  assign board_reset_start = osc_reset && !board_reset_taken;

  always_ff @(posedge osc_clk)
    if (start_reset || !lock_held[PLL_CORE]) begin
      sdram_hold  <= 1'b1;
      sdram_count <= $bits(sdram_count)'(STEP_CYCLES - 1);
    end else if ((board_reset_start && (!sdram_hold || sdram_count == '0))
                 || (!sdram_hold && register_reset[DOMAIN_SDRAM])) begin
      sdram_hold  <= 1'b1;
      sdram_count <= $bits(sdram_count)'(HOLD_CYCLES - 1);
    end else if (sdram_hold) begin
      sdram_count <= sdram_count - 1'b1;
      if (sdram_count == '0) sdram_hold <= 1'b0;
    end

  always_ff @(posedge osc_clk)
    if (osc_reset || !lock_held[PLL_CORE]) begin
      core_hold  <= 1'b1;
      core_count <= $bits(core_count)'(2 * STEP_CYCLES - 1);
    end else if (core_hold) begin
      core_count <= core_count - 1'b1;
      if (core_count == '0) core_hold <= 1'b0;
    end else if (register_reset[DOMAIN_CORE]) begin
      core_hold  <= 1'b1;
      core_count <= $bits(core_count)'(HOLD_CYCLES - 1);
    end

  cdc_bit_sync #(.RESET_VALUE(1'b1)) sdram_state_sync (
    .clk     (osc_clk),
    .reset   (start_reset),
    .data_in (sdram_reset),
    .data_out(sdram_in_reset)
  );

  // Forwarded clocks. The return domain has no beacon of its own, so its
  // counter is kept here. It is never reset, so it runs through every reset
  // of the domain.
  logic [3:0] return_beacon;
  logic       ingress_present;
  logic       ingress_lost;
  logic       return_present;
  logic       ingress_stop;
  logic       return_stop;

  initial return_beacon = '0;

  always_ff @(posedge clk_return) return_beacon <= return_beacon + 1'b1;

  clock_monitor ingress_monitor (
    .clk    (osc_clk),
    .reset  (osc_reset),
    .beacon (ingress_beacon),
    .pause  (ingress_stop),
    .present(ingress_present),
    .lost   (ingress_lost)
  );

  clock_monitor return_monitor (
    .clk    (osc_clk),
    .reset  (osc_reset),
    .beacon (return_beacon[3]),
    .pause  (return_stop),
    .present(return_present),
    .lost   ()
  );

  assign ingress_clock_present = ingress_present;

  cdc_event_count clock_loss_count (
    .clk   (osc_clk),
    .reset (osc_reset),
    .events(ingress_lost),
    .gray  (ingress_clock_losses_gray)
  );

  // Link sequencers
  logic ingress_drain_request;
  logic ingress_drain_done;
  logic ingress_divider_reset;
  logic ingress_gearing_hold;
  logic ingress_logic_hold;

  link_sequencer #(
    .FORWARDED  (1'b1),
    .STEP_CYCLES(STEP_CYCLES),
    .HOLD_CYCLES(HOLD_CYCLES)
  ) ingress_sequencer (
    .clk           (osc_clk),
    .reset         (osc_reset),
    .clock_ready   (ingress_present),
    .start_allowed (!sdram_hold && !sdram_in_reset),
    .register_reset(register_reset[DOMAIN_INGRESS]),
    .drain_request (ingress_drain_request),
    .drain_done    (ingress_drain_done),
    .stop          (ingress_stop),
    .divider_reset (ingress_divider_reset),
    .gearing_hold  (ingress_gearing_hold),
    .logic_hold    (ingress_logic_hold)
  );

  logic return_drain_request;
  logic return_drained_seen;
  logic return_divider_reset;
  logic return_gearing_hold;
  logic return_logic_hold;

  link_sequencer #(
    .FORWARDED  (1'b1),
    .STEP_CYCLES(STEP_CYCLES),
    .HOLD_CYCLES(HOLD_CYCLES)
  ) return_sequencer (
    .clk           (osc_clk),
    .reset         (osc_reset),
    .clock_ready   (return_present),
    .start_allowed (1'b1),
    .register_reset(1'b0),
    .drain_request (return_drain_request),
    .drain_done    (return_drained_seen || core_hold),
    .stop          (return_stop),
    .divider_reset (return_divider_reset),
    .gearing_hold  (return_gearing_hold),
    .logic_hold    (return_logic_hold)
  );

  logic [1:0] egress_stop;
  logic [1:0] egress_divider_reset;
  logic [1:0] egress_gearing_hold;
  logic [1:0] egress_logic_hold;

  // A link whose PLL has lost lock cannot answer its drain
  logic [1:0] egress_quiet_seen;

  cdc_bit_sync #(.WIDTH(2)) egress_quiet_sync (
    .clk     (osc_clk),
    .reset   (osc_reset),
    .data_in (egress_quiet),
    .data_out(egress_quiet_seen)
  );

  for (genvar link = 0; link < 2; link++) begin : gen_egress
    link_sequencer #(
      .FORWARDED  (1'b0),
      .STEP_CYCLES(STEP_CYCLES),
      .HOLD_CYCLES(HOLD_CYCLES)
    ) sequencer (
      .clk           (osc_clk),
      .reset         (osc_reset),
      .clock_ready   (lock_held[PLL_EGRESS_A + link]),
      .start_allowed (1'b1),
      .register_reset(register_reset[DOMAIN_EGRESS_A + link]),
      .drain_request (egress_drain[link]),
      .drain_done    (egress_quiet_seen[link] || !lock_held[PLL_EGRESS_A + link]),
      .stop          (egress_stop[link]),
      .divider_reset (egress_divider_reset[link]),
      .gearing_hold  (egress_gearing_hold[link]),
      .logic_hold    (egress_logic_hold[link])
    );
  end

  // Ingress drain: freeze the writer unless its clock has gone, then let the
  // sdram side empty the stripe FIFO. An sdram reset empties it anyway.
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_WRITER,
    DRAIN_OFFER,
    DRAIN_WAIT,
    DRAIN_DONE
  } drain_e;

  drain_e drain_state;
  logic   frozen_seen;
  logic   drain_offer_ready;

  cdc_bit_sync frozen_sync (
    .clk     (osc_clk),
    .reset   (osc_reset),
    .data_in (ingress_frozen),
    .data_out(frozen_seen)
  );

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      drain_state    <= DRAIN_IDLE;
      ingress_freeze <= 1'b0;
    end else begin
      ingress_freeze <= ingress_drain_request || drain_state != DRAIN_IDLE;

      case (drain_state)
        DRAIN_IDLE:   if (ingress_drain_request) drain_state <= DRAIN_WRITER;
        DRAIN_WRITER: if (frozen_seen || !ingress_present) drain_state <= DRAIN_OFFER;
        DRAIN_OFFER:  if (drain_offer_ready) drain_state <= DRAIN_WAIT;
        DRAIN_WAIT:   if (drain_offer_ready) drain_state <= DRAIN_DONE;
        DRAIN_DONE:   if (!ingress_drain_request) drain_state <= DRAIN_IDLE;
        default:      drain_state <= DRAIN_IDLE;
      endcase

      if (sdram_hold && drain_state inside {DRAIN_WRITER, DRAIN_OFFER, DRAIN_WAIT})
        drain_state <= DRAIN_DONE;
    end

  assign ingress_drain_done = drain_state == DRAIN_DONE;

  cdc_handshake #(.WIDTH(1)) drain_handshake (
    .source_clk       (osc_clk),
    .source_reset     (osc_reset || sdram_hold),
    .source_valid     (drain_state == DRAIN_OFFER),
    .source_ready     (drain_offer_ready),
    .source_data      (1'b1),
    .destination_clk  (clk_sdram),
    .destination_reset(sdram_reset),
    .destination_valid(drain_valid),
    .destination_ready(drain_ready),
    .destination_data ()
  );

  // Return drain: the core runs the commands already in the command FIFO
  cdc_bit_sync return_drained_sync (
    .clk     (osc_clk),
    .reset   (osc_reset),
    .data_in (return_drained),
    .data_out(return_drained_seen)
  );

  assign return_freeze = return_drain_request;

  // Edge clocks and dividers. ALIGNWD is tied low everywhere, and the
  // receivers find the nibble boundary in the fabric.
  ECLKSYNCB ingress_edge (
    .ECLKI(ing_clk),
    .STOP (ingress_stop),
    .ECLKO(eclk_ingress)
  );

  CLKDIVF #(.DIV("2.0")) ingress_divider (
    .CLKI   (eclk_ingress),
    .RST    (ingress_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (clk_ingress)
  );

  ECLKSYNCB return_edge (
    .ECLKI(ret_clk),
    .STOP (return_stop),
    .ECLKO(eclk_return)
  );

  CLKDIVF #(.DIV("2.0")) return_divider (
    .CLKI   (eclk_return),
    .RST    (return_divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (clk_return)
  );

  // nextpnr-ecp5 0.11.1 gives each bank's edge clocks indices in the order it
  // meets their I/O registers and places a divider by that index. The egress
  // serialisers name the forwarded clock register first, so the shifted edge
  // clock takes ECLK0 of banks 3 and 6 and the data edge clock ECLK1, which
  // puts the egress dividers on CLKDIV_R1 and CLKDIV_L1 beside ingress and
  // return on index 0. The flow checks this in the nextpnr log.
  ECLKSYNCB egress_a_edge (
    .ECLKI(egress_pll_data[0]),
    .STOP (egress_stop[0]),
    .ECLKO(eclk_egress_a)
  );

  ECLKSYNCB egress_a_shift_edge (
    .ECLKI(egress_pll_shift[0]),
    .STOP (egress_stop[0]),
    .ECLKO(eclk_egress_a_shift)
  );

  CLKDIVF #(.DIV("2.0")) egress_a_divider (
    .CLKI   (eclk_egress_a),
    .RST    (egress_divider_reset[0]),
    .ALIGNWD(1'b0),
    .CDIVX  (clk_egress_a)
  );

  ECLKSYNCB egress_b_edge (
    .ECLKI(egress_pll_data[1]),
    .STOP (egress_stop[1]),
    .ECLKO(eclk_egress_b)
  );

  ECLKSYNCB egress_b_shift_edge (
    .ECLKI(egress_pll_shift[1]),
    .STOP (egress_stop[1]),
    .ECLKO(eclk_egress_b_shift)
  );

  CLKDIVF #(.DIV("2.0")) egress_b_divider (
    .CLKI   (eclk_egress_b),
    .RST    (egress_divider_reset[1]),
    .ALIGNWD(1'b0),
    .CDIVX  (clk_egress_b)
  );

  // Reset synchronisers, one per reset in its own clock. The sdram, core and
  // return resets reach several units and have one copy each, plus one for
  // this unit.
  reset_tree #(.COPIES(SDRAM_COPIES + 1)) sdram_resets (
    .clk  (clk_sdram),
    .hold (sdram_hold || board_reset_start),
    .reset({reset_sdram, sdram_reset})
  );

  reset_tree #(.COPIES(CORE_COPIES + 1)) core_resets (
    .clk  (clk_core),
    .hold (core_hold),
    .reset({reset_core, core_reset})
  );

  cdc_reset_sync ingress_reset_sync (
    .clk      (clk_ingress),
    .reset_in (ingress_logic_hold),
    .reset_out(reset_ingress)
  );

  cdc_reset_sync ingress_gearing_reset_sync (
    .clk      (clk_ingress),
    .reset_in (ingress_gearing_hold),
    .reset_out(reset_ingress_gearing)
  );

  reset_tree #(.COPIES(RETURN_COPIES)) return_resets (
    .clk  (clk_return),
    .hold (return_logic_hold),
    .reset(reset_return)
  );

  cdc_reset_sync return_gearing_reset_sync (
    .clk      (clk_return),
    .reset_in (return_gearing_hold),
    .reset_out(reset_return_gearing)
  );

  cdc_reset_sync egress_a_reset_sync (
    .clk      (clk_egress_a),
    .reset_in (egress_logic_hold[0]),
    .reset_out(reset_egress_a)
  );

  cdc_reset_sync egress_a_gearing_reset_sync (
    .clk      (clk_egress_a),
    .reset_in (egress_gearing_hold[0]),
    .reset_out(reset_egress_a_gearing)
  );

  cdc_reset_sync egress_b_reset_sync (
    .clk      (clk_egress_b),
    .reset_in (egress_logic_hold[1]),
    .reset_out(reset_egress_b)
  );

  cdc_reset_sync egress_b_gearing_reset_sync (
    .clk      (clk_egress_b),
    .reset_in (egress_gearing_hold[1]),
    .reset_out(reset_egress_b_gearing)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
