// Stripe reception state of the ingress unit.
// Every frame is decided when its header is complete, and the decision
// becomes a write plan for the stripe FIFO and a set of pending state
// changes. A good CRC applies the pending changes, a bad one applies only
// the failure of the open stripe, and the writer takes back what the plan
// wrote. The stripe numbers survive every domain reset: a stripe open at the
// reset counts as closed, and the first plan after the reset is a fence
// naming the next expected number.
module ingress_stripe
  import ingress_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,

  input  logic        length_error,
  input  logic        number_valid,
  input  logic        header_valid,
  input  logic        header_first,
  input  logic        header_last,
  input  logic [10:0] header_length,
  input  logic [31:0] header_number,
  input  logic [31:0] header_index,
  input  logic        data_valid,
  input  logic        verdict_valid,
  input  logic        verdict_good,

  input  logic        token_valid,
  input  logic        token_buffer,

  output logic        plan_valid,
  input  logic        plan_ready,
  output plan_t       plan,
  output logic        writer_data_valid,
  output logic        writer_verdict_valid,
  input  logic        writer_overflow,

  output logic [1:0]  tokens,
  output logic        mid_stripe,
  output logic        fence_due,

  output logic        crc_error_event,
  output logic [1:0]  dropped_event,
  output logic        lost_valid,
  output logic [31:0] lost_event
);

  typedef enum logic [1:0] {IDLE, STRIPE, DISCARD} state_e;

  // Stripe state
  state_e      state;
  logic [31:0] stripe;
  logic [16:0] frames;
  logic        buffer;
  logic [31:0] expected;
  logic        expected_valid;
  logic [31:0] last_closed;
  logic        last_closed_valid;
  logic [4:0]  named;

  // Kept through domain resets, so they start from their configuration
  // values only. The state starts idle as well, because the first reset
  // records an open stripe as closed.
  initial begin
    expected_valid    = 1'b0;
    last_closed_valid = 1'b0;
    named             = '0;
    fence_due         = 1'b0;
    state             = IDLE;
  end

  // Stripe number checks, over the two cycles after the number
  logic [31:0] distance;
  logic        same_stripe;
  logic        same_closed;
  logic        behind;
  logic [31:0] gap;
  logic [4:0]  gap_reported;

  always_ff @(posedge clk)
    if (number_valid) begin
      distance    <= header_number - expected;
      same_stripe <= header_number == stripe;
      same_closed <= last_closed_valid && header_number == last_closed;
    end

  always_ff @(posedge clk) begin
    behind       <= expected_valid && distance[31];
    gap          <= expected_valid && !distance[31] ? distance : '0;
    gap_reported <= !expected_valid || distance[31] ? 5'd0
                  : distance[31:4] != '0 ? 5'd16 : distance[4:0];
  end

  // Header checks, a cycle after the index, so that the decision is made
  // from registers. Every frame of an open stripe but the last carries 1,024
  // bytes, so its image so far is frames x 1,024 and the 64 MiB limit is
  // passed exactly when 65,536 frames are in. The stripe state cannot change
  // between the header and the decision, because the previous frame's CRC
  // result has been applied by then.
  logic        decide;
  logic        stripe_open;
  logic        continuing;
  logic        open_failed;
  logic        grows;
  logic        settled;
  logic        closed_same;
  logic        start_ok;
  logic        no_buffer;
  logic        second_buffer;
  logic [16:0] frames_next;
  logic [26:0] grown_length;

  // tokens_held counts the open stripe's buffer as well, because a frame that
  // takes a token always ends the open stripe first.
  always_ff @(posedge clk) begin
    logic       in_stripe;
    logic       follows;
    logic       frame_fits;
    logic       index_zero;
    logic [1:0] tokens_held;

    in_stripe   = state == STRIPE;
    follows     = in_stripe && !header_first && same_stripe && header_index == {15'b0, frames};
    frame_fits  = header_last || header_length[10];
    index_zero  = header_index == '0;
    tokens_held = tokens | (in_stripe ? 2'(1) << buffer : 2'b0);

    decide        <= header_valid && enable && !reset;
    stripe_open   <= in_stripe;
    continuing    <= follows;
    open_failed   <= in_stripe && !follows;
    grows         <= follows && frame_fits && !frames[16];
    settled       <= follows || (!header_first && (in_stripe || state == DISCARD));
    closed_same   <= in_stripe && !follows ? same_stripe : same_closed;
    start_ok      <= header_first && index_zero && tokens_held != '0 && frame_fits;
    no_buffer     <= header_first && index_zero && tokens_held == '0;
    second_buffer <= !tokens_held[0];
    frames_next   <= frames + 1'b1;
    grown_length  <= header_length[10] ? {frames + 1'b1, 10'b0} : {frames, header_length[9:0]};
  end

  // Decision
  plan_t       decision;
  state_e      next_state;
  logic        next_stripe;
  logic [16:0] next_frames;
  logic        next_buffer;
  logic        next_expected;
  logic        close_stripe;
  logic        close_number;
  logic [1:0]  take;
  logic [1:0]  give;
  logic [1:0]  drops;
  logic [31:0] lost;
  logic        has_words;

  always_comb begin
    decision               = '0;
    decision.stripe        = stripe;
    decision.frames        = frames;
    decision.number        = header_number;
    decision.failure_drop  = stripe_open;
    next_state             = state;
    next_stripe            = 1'b0;
    next_frames            = frames;
    next_buffer            = buffer;
    next_expected          = 1'b0;
    close_stripe           = 1'b0;
    close_number           = 1'b0;
    take                   = '0;
    give                   = '0;
    drops                  = '0;
    lost                   = '0;

    // Frame of the open stripe
    if (continuing) begin
      if (grows) begin
        decision.payload      = 1'b1;
        decision.image_length = grown_length;
        next_frames           = frames_next;
        if (header_last) begin
          decision.finish = 1'b1;
          next_state      = IDLE;
          close_stripe    = 1'b1;
        end
      end else begin
        decision.open_drop = 1'b1;
        give[buffer]       = 1'b1;
        drops              = 2'd1;
        next_state         = DISCARD;
        close_stripe       = 1'b1;
      end
    end

    // Any other frame ends the open stripe first
    if (open_failed) begin
      decision.open_drop = 1'b1;
      give[buffer]       = 1'b1;
      drops              = 2'd1;
      next_state         = DISCARD;
      close_stripe       = 1'b1;
    end

    if (settled) begin
      // nothing more to do for this frame
    end else if (behind) begin
      if (!closed_same) begin
        decision.number_drop  = 1'b1;
        decision.number_cause = CAUSE_ORDER;
        drops                 = drops + 1'b1;
        close_number          = 1'b1;
      end
      next_state = DISCARD;
    end else begin
      decision.gap_count = gap_reported;
      lost               = gap;
      next_expected      = 1'b1;

      if (!start_ok) begin
        decision.number_drop  = 1'b1;
        decision.number_cause = no_buffer ? CAUSE_NO_BUFFER : CAUSE_ORDER;
        drops                 = drops + 1'b1;
        next_state            = DISCARD;
        close_number          = 1'b1;
      end else begin
        decision.start        = 1'b1;
        decision.buffer       = second_buffer;
        decision.payload      = 1'b1;
        decision.image_length = 27'(header_length);
        take                  = second_buffer ? 2'b10 : 2'b01;
        next_state            = STRIPE;
        next_stripe           = 1'b1;
        next_frames           = 17'd1;
        next_buffer           = second_buffer;
        if (header_last) begin
          decision.finish = 1'b1;
          next_state      = IDLE;
          close_number    = 1'b1;
        end
      end
    end
  end

  // A frame writes nothing only if it is discarded or repeats a stripe that
  // has just been closed, and never while a stripe is open.
  assign has_words = stripe_open || !((settled && !continuing) || (behind && same_closed));

  // Plans to the writer, registered. A plan is sent only if the writer had
  // room for it when the frame was decided, and the writer never loses room
  // in between. A length error with a stripe open needs a plan of its own for
  // the failure drop.
  plan_t failure;

  always_comb begin
    failure = '0;
    if (fence_due) begin
      failure.number = expected;
      failure.span   = named;
      failure.fence  = 1'b1;
      failure.finish = 1'b1;
    end else begin
      failure.stripe       = stripe;
      failure.frames       = frames;
      failure.failure_drop = 1'b1;
      failure.failed       = 1'b1;
    end
  end

  logic length_failure;
  logic fence_send;

  assign length_failure = length_error && enable && state == STRIPE;
  assign fence_send     = fence_due && enable && plan_ready;

  // The plan is picked by the length error and the fence alone, because a
  // header never arrives in the same cycle and an unwanted plan is not sent.
  // The fence goes out in the first enabled cycle after the reset, when the
  // framer has only just been released and cannot have a header yet.
  always_ff @(posedge clk) begin
    plan_valid <= !reset && plan_ready && ((decide && has_words) || length_failure || fence_send);
    plan       <= length_error || fence_due ? failure : decision;
  end

  always_ff @(posedge clk)
    if (reset) fence_due <= expected_valid;
    else if (fence_send) fence_due <= 1'b0;

  // Pending changes until the CRC result. Stripe numbers are picked only
  // then, from the open stripe or the frame's number, because both stay put
  // until the next frame's header. The named count is summed here instead,
  // to keep the adder off the apply path, which is safe because only this
  // frame's result can change it in between.
  logic        pushed;
  logic        refused;
  logic        pending_payload;
  state_e      pending_state;
  logic        pending_stripe;
  logic [16:0] pending_frames;
  logic        pending_buffer;
  logic        pending_expected;
  logic        pending_close_stripe;
  logic        pending_close_number;
  logic [1:0]  pending_take;
  logic [1:0]  pending_give;
  logic [1:0]  pending_drops;
  logic [31:0] pending_lost;
  logic [4:0]  pending_named;
  logic        pending_last;

  always_ff @(posedge clk)
    if (decide) begin
      pushed                    <= has_words && plan_ready;
      refused                   <= has_words && !plan_ready;
      pending_payload           <= decision.payload && plan_ready;
      pending_state             <= next_state;
      pending_stripe            <= next_stripe;
      pending_frames            <= next_frames;
      pending_buffer            <= next_buffer;
      pending_expected          <= next_expected;
      pending_close_stripe      <= close_stripe;
      pending_close_number      <= close_number;
      pending_take              <= take;
      pending_give              <= give;
      pending_drops             <= drops;
      pending_lost              <= lost;
      pending_named             <= 6'(named) + 6'(gap_reported) >= 6'd15 ? 5'd16 : named + gap_reported + 1'b1;
      pending_last              <= header_last;
    end

  assign writer_data_valid    = data_valid && pending_payload;
  assign writer_verdict_valid = verdict_valid && pushed && enable;

  // CRC result, applied a cycle late from registers. So is a length error's
  // failure drop, a cycle after its plan was sent. No other frame can arrive
  // in between.
  logic good;
  logic apply;
  logic fail_open;

  // Both write the kept stripe numbers, so neither may start set
  initial begin
    apply     = 1'b0;
    fail_open = 1'b0;
  end

  assign good = verdict_good && !(pushed && writer_overflow);

  always_ff @(posedge clk)
    if (reset) begin
      apply     <= 1'b0;
      fail_open <= 1'b0;
    end else begin
      apply     <= enable && verdict_valid && !refused && good;
      fail_open <= enable && state == STRIPE
                && ((verdict_valid && !refused && !good) || (length_failure && plan_ready));
    end

  // A reset keeps the expected and last closed numbers. The sdram side closes
  // the stripe that was open (cause 10 after a drain, or through the fence),
  // so its later frames are discarded as frames of a closed stripe.
  always_ff @(posedge clk)
    if (reset) begin
      state      <= IDLE;
      tokens     <= '0;
      mid_stripe <= 1'b0;
      if (state == STRIPE) begin
        last_closed       <= stripe;
        last_closed_valid <= 1'b1;
      end
    end else begin
      if (apply) begin
        state      <= pending_state;
        frames     <= pending_frames;
        buffer     <= pending_buffer;
        mid_stripe <= !pending_last;
        if (pending_stripe) stripe <= header_number;
        if (pending_expected) begin
          expected       <= header_number + 1'b1;
          expected_valid <= 1'b1;
          named          <= pending_named;
        end
        if (pending_close_number) last_closed <= header_number;
        else if (pending_close_stripe) last_closed <= stripe;
        if (pending_close_number || pending_close_stripe) last_closed_valid <= 1'b1;
      end else if (fail_open) begin
        state             <= DISCARD;
        last_closed       <= stripe;
        last_closed_valid <= 1'b1;
      end

      tokens <= (tokens | (token_valid ? 2'(1) << token_buffer : 2'b0)
                        | (apply ? pending_give : 2'b0)
                        | (fail_open ? 2'(1) << buffer : 2'b0))
              & ~(apply ? pending_take : 2'b0);
    end

  // Counter events
  always_ff @(posedge clk) begin
    crc_error_event <= enable && ((verdict_valid && (refused || !good)) || length_error);
    dropped_event   <= apply ? pending_drops : fail_open ? 2'd1 : 2'd0;
    lost_valid      <= apply;
    lost_event      <= apply ? pending_lost : '0;
  end

endmodule
