// Ingress unit: link receiver, stripe FIFO and ingress-ready.
// The link side aligns the eight pairs, takes frames apart, decides what
// each frame does to the stripe being received and writes the stripe FIFO
// words, committing a frame's words only after its CRC has checked. The
// sdram side reads the FIFO as a stream and returns free-buffer tokens.
// A freeze stops all writing so that the sdram side can drain to a pointer
// that no longer moves, and a reset of either side resets the FIFO on both.
module ingress
  import ingress_pkg::*;
(
  input  logic        clk_ingress,
  // reset_ingress is asserted at once and released on clk_ingress, so it
  // clears ing_ready without a clock and resets the aligner on one.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_ingress,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0] link_nibbles,
  output logic        ing_ready,
  output logic        link_aligned,
  output logic        clock_beacon,
  input  logic        freeze,
  output logic        frozen,
  output logic [3:0]  crc_errors_gray,
  output logic [3:0]  dropped_gray,
  output logic [3:0]  lost_stripes_gray,

  input  logic        clk_sdram,
  input  logic        reset_sdram,
  output logic        stripe_valid,
  input  logic        stripe_ready,
  output logic [71:0] stripe_data,
  output logic        stripe_empty,
  output logic        link_down,
  input  logic        token_valid,
  output logic        token_ready,
  input  logic        token_buffer
);

  localparam int FIFO_WORDS      = 1024;
  localparam int WATERMARK_WORDS = 2304 / 8;

  logic        fifo_in_reset;
  logic        link_reset;
  logic        freeze_seen;
  logic        running;

  logic [31:0] word;
  logic        word_valid;
  logic        word_idle;
  logic        word_start;
  logic        restart;

  logic        length_error;
  logic        number_valid;
  logic        header_valid;
  logic        header_first;
  logic        header_last;
  logic [10:0] header_length;
  logic [31:0] header_number;
  logic [31:0] header_index;
  logic        data_valid;
  logic [63:0] data;
  logic        verdict_valid;
  logic        verdict_good;

  logic        plan_valid;
  logic        plan_ready;
  plan_t       plan;
  logic        writer_data_valid;
  logic        writer_verdict_valid;
  logic        writer_overflow;

  logic [1:0]  tokens;
  logic        mid_stripe;
  logic        fence_due;
  logic        token_arrived;
  logic        token_arrived_buffer;

  logic        crc_error_event;
  logic [1:0]  dropped_event;
  logic        lost_valid;
  logic [31:0] lost_event;

  logic        fifo_valid;
  logic        fifo_ready;
  logic [71:0] fifo_data;
  logic        fifo_commit;
  logic        fifo_rewind;
  logic [$clog2(FIFO_WORDS):0] fifo_free;
  logic        fifo_published;

  // Freeze
  cdc_bit_sync freeze_sync (
    .clk     (clk_ingress),
    .reset   (1'b0),
    .data_in (freeze),
    .data_out(freeze_seen)
  );

  // Link-side controls, registered because each reaches most of the unit.
  // The framer gets the reset and the freeze as one hold.
  logic frame_hold;

  // The logic reset starts asserted and is set at once by the domain reset,
  // because the stripe state kept through resets must not see a clock edge
  // with its pending changes at their start-up values.
  initial link_reset = 1'b1;

  always_ff @(posedge clk_ingress or posedge reset_ingress)
    if (reset_ingress) link_reset <= 1'b1;
    else link_reset <= fifo_in_reset;

  always_ff @(posedge clk_ingress) begin
    running    <= !freeze_seen;
    frame_hold <= fifo_in_reset || freeze_seen;
  end

  // Frozen waits for ready to fall, so the sender is stopped before the drain
  assign frozen = !running && fifo_published && !ing_ready;

  // Link receiver
  ingress_align align (
    .clk         (clk_ingress),
    .reset       (reset_ingress),
    .link_nibbles,
    .restart,
    .word,
    .word_valid,
    .word_idle,
    .word_start,
    .aligned     (link_aligned)
  );

  ingress_frame frame (
    .clk          (clk_ingress),
    .hold         (frame_hold),
    .word,
    .word_valid,
    .word_idle,
    .word_start,
    .restart,
    .length_error,
    .number_valid,
    .header_valid,
    .header_first,
    .header_last,
    .header_length,
    .header_number,
    .header_index,
    .data_valid,
    .data,
    .verdict_valid,
    .verdict_good
  );

  ingress_stripe reception (
    .clk              (clk_ingress),
    .reset            (link_reset),
    .enable           (running),
    .length_error,
    .number_valid,
    .header_valid,
    .header_first,
    .header_last,
    .header_length,
    .header_number,
    .header_index,
    .data_valid,
    .verdict_valid,
    .verdict_good,
    .token_valid      (token_arrived),
    .token_buffer     (token_arrived_buffer),
    .plan_valid,
    .plan_ready,
    .plan,
    .writer_data_valid,
    .writer_verdict_valid,
    .writer_overflow,
    .tokens,
    .mid_stripe,
    .fence_due,
    .crc_error_event,
    .dropped_event,
    .lost_valid,
    .lost_event
  );

  ingress_writer writer (
    .clk          (clk_ingress),
    .reset        (link_reset),
    .enable       (running),
    .enable_next  (!freeze_seen),
    .plan_valid,
    .plan_ready,
    .plan,
    .data_valid   (writer_data_valid),
    .data,
    .verdict_valid(writer_verdict_valid),
    .verdict_good,
    .overflow     (writer_overflow),
    .fifo_valid,
    .fifo_ready,
    .fifo_data,
    .fifo_commit,
    .fifo_rewind
  );

  // Stripe FIFO. The whole stripe logic of the link side resets with its
  // write side, a cycle later through a register because the reset reaches
  // a thousand flops.
  ingress_fifo #(.DEPTH(FIFO_WORDS)) stripe_fifo (
    .write_clk      (clk_ingress),
    .write_reset    (reset_ingress),
    .write_valid    (fifo_valid),
    .write_ready    (fifo_ready),
    .write_data     (fifo_data),
    .write_commit   (fifo_commit),
    .write_rewind   (fifo_rewind),
    .write_free     (fifo_free),
    .write_published(fifo_published),
    .write_in_reset (fifo_in_reset),
    .freeze,
    .read_clk       (clk_sdram),
    .read_reset     (reset_sdram),
    .read_valid     (stripe_valid),
    .read_ready     (stripe_ready),
    .read_data      (stripe_data),
    .read_empty     (stripe_empty),
    .read_in_reset  (link_down)
  );

  // Free-buffer tokens
  cdc_handshake #(.WIDTH(1)) token_handshake (
    .source_clk       (clk_sdram),
    .source_reset     (reset_sdram || link_down),
    .source_valid     (token_valid),
    .source_ready     (token_ready),
    .source_data      (token_buffer),
    .destination_clk  (clk_ingress),
    .destination_reset(link_reset),
    .destination_valid(token_arrived),
    .destination_ready(1'b1),
    .destination_data (token_arrived_buffer)
  );

  // Ingress-ready. The register clears at once on reset because the link
  // clock may be stopped when the reset arrives. It also starts clear,
  // because a reset already asserted at configuration gives the clear no
  // edge in simulation.
  initial ing_ready = 1'b0;

  always_ff @(posedge clk_ingress or posedge reset_ingress)
    if (reset_ingress) ing_ready <= 1'b0;
    else ing_ready <= !fifo_in_reset && !link_reset && running && link_aligned && !fence_due
                   && (tokens != '0 || mid_stripe)
                   && fifo_free >= ($clog2(FIFO_WORDS) + 1)'(WATERMARK_WORDS);

  // Register counters
  cdc_event_count crc_error_count (
    .clk   (clk_ingress),
    .reset (link_reset),
    .events(crc_error_event),
    .gray  (crc_errors_gray)
  );

  cdc_event_count #(.WIDTH(2)) dropped_count (
    .clk   (clk_ingress),
    .reset (link_reset),
    .events(dropped_event),
    .gray  (dropped_gray)
  );

  // A skipped range can be billions of stripes, so its count is held here
  // and handed on one event at a time. A step is taken only every other
  // cycle and never in a frame's apply cycle, which lets the nonzero test
  // work from registers.
  logic [31:0] lost_pending;
  logic        lost_any;
  logic        lost_step;
  logic        lost_take;

  assign lost_take = lost_any && !lost_step && !lost_valid;

  always_ff @(posedge clk_ingress)
    if (link_reset) begin
      lost_pending <= '0;
      lost_any     <= 1'b0;
      lost_step    <= 1'b0;
    end else begin
      lost_step <= lost_take;
      if (lost_valid) lost_pending <= lost_pending + lost_event;
      else if (lost_take) lost_pending <= lost_pending - 1'b1;
      lost_any <= lost_pending != '0;
    end

  cdc_event_count lost_stripe_count (
    .clk   (clk_ingress),
    .reset (link_reset),
    .events(lost_step),
    .gray  (lost_stripes_gray)
  );

  // Clock monitor beacon. It runs through every reset, so that the monitor
  // sees the clock whatever state the domain is in.
  logic [3:0] beacon;

  initial beacon = '0;

  always_ff @(posedge clk_ingress) beacon <= beacon + 1'b1;

  assign clock_beacon = beacon[3];

endmodule
