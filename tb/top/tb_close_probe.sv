// Stripe close records and copies, resynchronise commands and held stripes, across egress link resets
`timescale 1ns / 1ps

module tb_close_probe (
  input logic             clk,
  input logic [1:0]       frame_valid,
  input logic [1:0]       frame_ready,
  input logic [1:0][71:0] frame_data,
  input logic [1:0]       link_down,
  input logic [1:0]       fifo_reset,
  input logic [1:0]       header_written,

  input logic [1:0]       link_clk,
  input logic [1:0]       resync_taken,
  input logic [1:0]       resync_applied,
  input logic             close_valid,
  input logic             close_ready,
  input logic [31:0]      close_stripe,
  input logic             close_status,
  input logic [1:0]       stripe_held,
  input logic [1:0][31:0] held_stripe
);

  localparam logic [7:0] TAG_HEADER        = 8'h01;
  localparam logic [7:0] TYPE_STRIPE_CLOSE = 8'd3;

  integer log_file = 0;

  initial begin
    string path;
    if ($value$plusargs("close_probe=%s", path)) begin
      log_file = $fopen(path, "w");
      $fwrite(log_file, "# time in ns, link (- for none), event, low 12 bits of the stripe number where one is named,\n");
      $fwrite(log_file, "# or the whole numbers of the stripes held and of a close record with its status. A down\n");
      $fwrite(log_file, "# gives the headers written into the other link's FIFO since its last reset, then the stripes held\n");
    end
  end

  function automatic bit close_header(int link);
    return frame_valid[link] && frame_data[link][71:64] == TAG_HEADER && frame_data[link][7:0] == TYPE_STRIPE_CLOSE;
  endfunction

  // Frame headers written into each FIFO since its last reset. After the
  // sync that follows that reset the link numbers these frames from zero, so
  // the count at a down on the other link bounds the sequence numbers that
  // were already queued there.
  int unsigned headers_written [2] = '{0, 0};
  logic [1:0]  fifo_reset_previous = '0;

  // A link is down from the start of its FIFO write-side reset to the first
  // cycle that the FIFO takes words again. A stripe close header that waits
  // at the FIFO input through the whole of that time was in the merge path
  // when the reset came. One that arrives during the reset is logged apart.
  bit         down [2] = '{1'b0, 1'b0};
  real        down_time [2];
  logic [1:0] waiting_at_down = '0;

  always @(posedge clk) if (log_file != 0) begin
    // Headers are counted before downs are logged. A header written in the
    // cycle that a down is seen passed before the assembler heard of it.
    for (int link = 0; link < 2; link++) begin
      if (fifo_reset[link]) headers_written[link] = 0;
      else if (header_written[link]) headers_written[link]++;
      if (fifo_reset[link] && !fifo_reset_previous[link])
        $fwrite(log_file, "%0.3f %0d fifo_reset\n", $realtime, link);
      fifo_reset_previous[link] = fifo_reset[link];
    end

    for (int link = 0; link < 2; link++) begin
      if (down[link] && !close_header(link)) waiting_at_down[link] = 1'b0;

      if (link_down[link]) begin
        down[link]            = 1'b1;
        down_time[link]       = $realtime;
        waiting_at_down[link] = close_header(link);
        $fwrite(log_file, "%0.3f %0d down %0d", $realtime, link, headers_written[1 - link]);
        for (int slot = 0; slot < 2; slot++)
          if (stripe_held[slot]) $fwrite(log_file, " %0d", held_stripe[slot]);
        $fwrite(log_file, "\n");
      end else if (down[link] && frame_ready[link]) begin
        down[link] = 1'b0;
        $fwrite(log_file, "%0.3f %0d up %0.3f\n", $realtime, link, $realtime - down_time[link]);
        if (close_header(link))
          $fwrite(log_file, "%0.3f %0d %s %0d\n", $realtime, link,
                  waiting_at_down[link] ? "close_in_path" : "close_during_reset", frame_data[link][43:32]);
      end

      if (close_header(link) && frame_ready[link])
        $fwrite(log_file, "%0.3f %0d close_taken %0d\n", $realtime, link, frame_data[link][43:32]);
    end
  end

  // Resynchronise commands, as the link takes and applies them, with the
  // stripes that the scheduler holds when one is taken
  for (genvar link = 0; link < 2; link++) begin : gen_command
    always @(posedge link_clk[link]) if (log_file != 0) begin
      if (resync_taken[link]) begin
        $fwrite(log_file, "%0.3f %0d resync_taken", $realtime, link);
        for (int slot = 0; slot < 2; slot++)
          if (stripe_held[slot]) $fwrite(log_file, " %0d", held_stripe[slot]);
        $fwrite(log_file, "\n");
      end
      if (resync_applied[link]) $fwrite(log_file, "%0.3f %0d resync_applied\n", $realtime, link);
    end
  end

  always @(posedge clk) if (log_file != 0 && close_valid && close_ready)
    $fwrite(log_file, "%0.3f - close_record %0d %0d\n", $realtime, close_stripe, close_status);

  final if (log_file != 0) $fclose(log_file);

endmodule

bind penacova_top tb_close_probe close_probe (
  .clk           (clk_core),
  .frame_valid   (frame_valid),
  .frame_ready   (frame_ready),
  .frame_data    (frame_data),
  .link_down     (egress_link_down),
  .fifo_reset    ({egress.gen_link[1].link_logic.fifo_write_in_reset, egress.gen_link[0].link_logic.fifo_write_in_reset}),
  .header_written({egress.gen_link[1].link_logic.fifo_write_valid && egress.gen_link[1].link_logic.fifo_write_ready
                   && egress.gen_link[1].link_logic.write_header,
                   egress.gen_link[0].link_logic.fifo_write_valid && egress.gen_link[0].link_logic.fifo_write_ready
                   && egress.gen_link[0].link_logic.write_header}),
  .link_clk      ({clk_egress_b, clk_egress_a}),
  .resync_taken  ({egress.gen_link[1].link_logic.resync_request, egress.gen_link[0].link_logic.resync_request}),
  .resync_applied({egress.gen_link[1].link_logic.apply_resync, egress.gen_link[0].link_logic.apply_resync}),
  .close_valid   (close_valid),
  .close_ready   (close_ready),
  .close_stripe  (close_stripe),
  .close_status  (close_status),
  .stripe_held   (stripe_held),
  .held_stripe   ({scheduler.slot_stripe[1], scheduler.slot_stripe[0]})
);
