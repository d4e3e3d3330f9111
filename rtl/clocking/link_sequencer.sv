// Edge-clock start-up and resets of one link, in the oscillator domain
//
// A link waits for its clock (a PLL that has held lock, or a forwarded clock
// that the monitor finds present), then stops the edge clock, pulses the
// divider reset, restarts the edge clock and releases the gearing and logic
// resets, each step STEP_CYCLES apart. A lost clock or a register reset first
// asks for the link's drain and only then puts the logic back in reset. The
// drain request stays up until the logic is released again, so a link never
// sees its drain end before its reset. A register reset keeps the edge clock
// and gearing running and lasts HOLD_CYCLES, while a lost clock sends the
// link back to waiting.
module link_sequencer #(
  parameter bit FORWARDED   = 1'b0,
  parameter int STEP_CYCLES = 8,
  parameter int HOLD_CYCLES = 64
) (
  input  logic clk,
  input  logic reset,
  input  logic clock_ready,
  input  logic start_allowed,
  input  logic register_reset,
  output logic drain_request,
  input  logic drain_done,
  output logic stop,
  output logic divider_reset,
  output logic gearing_hold,
  output logic logic_hold
);

  typedef enum logic [2:0] {
    WAIT,
    STOP_EDGE,
    DIVIDER_RESET,
    DIVIDER_RELEASE,
    START_EDGE,
    RUN,
    DRAIN,
    HOLD
  } state_e;

  localparam int TIMER_BITS = $clog2(HOLD_CYCLES > STEP_CYCLES ? HOLD_CYCLES : STEP_CYCLES);

  state_e                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_done;
  logic                  clock_gone;

  assign timer_done = timer == '0;

  always_ff @(posedge clk)
    if (reset) begin
      state      <= WAIT;
      timer      <= '0;
      clock_gone <= 1'b0;
    end else begin
      if (!timer_done) timer <= timer - 1'b1;

      case (state)
        WAIT:
          if (clock_ready && start_allowed) begin
            state <= STOP_EDGE;
            timer <= TIMER_BITS'(STEP_CYCLES - 1);
          end

        STOP_EDGE, DIVIDER_RESET, DIVIDER_RELEASE, START_EDGE:
          if (!clock_ready) begin
            state <= WAIT;
          end else if (timer_done) begin
            state <= state_e'(state + 1'b1);
            timer <= TIMER_BITS'(STEP_CYCLES - 1);
          end

        RUN:
          if (!clock_ready || register_reset) begin
            state      <= DRAIN;
            clock_gone <= !clock_ready;
          end

        DRAIN: begin
          if (!clock_ready) clock_gone <= 1'b1;
          if (drain_done) begin
            state <= clock_gone || !clock_ready ? WAIT : HOLD;
            timer <= TIMER_BITS'(HOLD_CYCLES - 1);
          end
        end

        HOLD:
          if (!clock_ready) state <= WAIT;
          else if (timer_done) state <= RUN;

        default: state <= WAIT;
      endcase
    end

  // A forwarded clock keeps its divider running while we wait, because the
  // monitor watches the divided clock.
  always_ff @(posedge clk)
    if (reset) begin
      stop          <= 1'b1;
      divider_reset <= 1'b1;
      gearing_hold  <= 1'b1;
      logic_hold    <= 1'b1;
      drain_request <= 1'b0;
    end else begin
      stop          <= state == WAIT ? !FORWARDED : state inside {STOP_EDGE, DIVIDER_RESET, DIVIDER_RELEASE};
      divider_reset <= state == WAIT ? !FORWARDED : state == DIVIDER_RESET;
      gearing_hold  <= !(state inside {RUN, DRAIN, HOLD});
      logic_hold    <= !(state inside {RUN, DRAIN});
      drain_request <= state == DRAIN || (drain_request && state != RUN);
    end

endmodule
