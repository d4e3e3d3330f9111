// penacova-orc on the LFE5U-85F: pads, clocks and resets, and the unit instances
//
// LVDS pairs appear as their true pins, and the constraints file gives them
// their I/O standard. The SDRAM pin registers sit in the sdram unit, and the
// flow moves them into the I/O cells. The core-side read request arbiter and
// read data router between the lanes, the scheduler and the sdram unit are
// here because no unit owns them.
module penacova_top #(
  parameter int LANES = 8
) (
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic        reboot_n,
  output logic [1:0]  led,

  input  logic        ing_clk,
  input  logic [7:0]  ing_data,
  output logic        ing_ready,

  input  logic        ret_clk,
  input  logic        ret_data,

  output logic        ega_clk,
  output logic [7:0]  ega_data,
  output logic        egb_clk,
  output logic [7:0]  egb_data,

  output logic [1:0]  sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [7:0]  sd_dqm,
  inout  wire  [63:0] sd_dq,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  // Clock nets keep the names that the constraints file gives them
  (* keep *) logic clk_core;
  (* keep *) logic clk_sdram;
  (* keep *) logic clk_sdram_shift;
  (* keep *) logic eclk_ingress;
  (* keep *) logic clk_ingress;
  (* keep *) logic eclk_return;
  (* keep *) logic clk_return;
  (* keep *) logic eclk_egress_a;
  (* keep *) logic eclk_egress_a_shift;
  (* keep *) logic clk_egress_a;
  (* keep *) logic eclk_egress_b;
  (* keep *) logic eclk_egress_b_shift;
  (* keep *) logic clk_egress_b;

  // One copy of the sdram, core and return resets for each unit that takes it
  localparam int CORE_TOP       = 0;
  localparam int CORE_SDRAM     = 1;
  localparam int CORE_SCHEDULER = 2;
  localparam int CORE_ASSEMBLER = 3;
  localparam int CORE_EGRESS    = 4;
  localparam int CORE_CONTROL   = 5;
  localparam int CORE_LANE      = 6;
  localparam int CORE_COPIES    = CORE_LANE + 8;

  localparam int SDRAM_UNIT     = 0;
  localparam int SDRAM_INGRESS  = 1;
  localparam int SDRAM_COPIES   = 2;

  localparam int RETURN_CONTROL  = 0;
  localparam int RETURN_EGRESS_A = 1;
  localparam int RETURN_EGRESS_B = 2;
  localparam int RETURN_COPIES   = 3;

  logic [CORE_COPIES-1:0]   reset_core;
  logic [SDRAM_COPIES-1:0]  reset_sdram;
  logic reset_ingress;
  logic reset_ingress_gearing;
  logic [RETURN_COPIES-1:0] reset_return;
  logic reset_return_gearing;
  logic reset_egress_a;
  logic reset_egress_a_gearing;
  logic reset_egress_b;
  logic reset_egress_b_gearing;

  // Clocks and resets
  logic       ingress_beacon;
  logic       ingress_freeze;
  logic       ingress_frozen;
  logic       drain_valid;
  logic       drain_ready;
  logic       return_freeze;
  logic       return_drained;
  logic [4:0] domain_reset_request;
  logic       pll_locked;
  logic       ingress_clock_present;
  logic [3:0] ingress_clock_losses_gray;
  logic [1:0] egress_drain;
  logic [1:0] egress_quiet;

  clocking_unit #(
    .CORE_COPIES  (CORE_COPIES),
    .SDRAM_COPIES (SDRAM_COPIES),
    .RETURN_COPIES(RETURN_COPIES)
  ) clocks (
    .osc_clk,
    .reset_n,
    .ing_clk,
    .ret_clk,
    .clk_core,
    .clk_sdram,
    .clk_sdram_shift,
    .eclk_ingress,
    .clk_ingress,
    .eclk_return,
    .clk_return,
    .eclk_egress_a,
    .eclk_egress_a_shift,
    .clk_egress_a,
    .eclk_egress_b,
    .eclk_egress_b_shift,
    .clk_egress_b,
    .reset_core,
    .reset_sdram,
    .reset_ingress,
    .reset_ingress_gearing,
    .reset_return,
    .reset_return_gearing,
    .reset_egress_a,
    .reset_egress_a_gearing,
    .reset_egress_b,
    .reset_egress_b_gearing,
    .ingress_beacon,
    .ingress_freeze,
    .ingress_frozen,
    .drain_valid,
    .drain_ready,
    .return_freeze,
    .return_drained,
    .egress_drain,
    .egress_quiet,
    .domain_reset_request,
    .pll_locked,
    .ingress_clock_present,
    .ingress_clock_losses_gray
  );

  // Ingress
  logic [31:0] link_nibbles;
  logic        ingress_aligned;
  logic        ingress_shown_aligned;
  logic [3:0]  ingress_crc_errors_gray;
  logic [3:0]  ingress_dropped_gray;
  logic [3:0]  ingress_lost_stripes_gray;
  logic        stripe_valid;
  logic        stripe_ready;
  logic [71:0] stripe_data;
  logic        ingress_link_down;
  logic        token_valid;
  logic        token_ready;
  logic        token_buffer;

  ingress_gearing ingress_pins (
    .eclk_ingress,
    .clk_ingress,
    .gearing_reset(reset_ingress_gearing),
    .ing_data,
    .link_nibbles
  );

  ingress ingress (
    .clk_ingress,
    .reset_ingress,
    .link_nibbles,
    .ing_ready,
    .link_aligned     (ingress_aligned),
    .clock_beacon     (ingress_beacon),
    .freeze           (ingress_freeze),
    .frozen           (ingress_frozen),
    .crc_errors_gray  (ingress_crc_errors_gray),
    .dropped_gray     (ingress_dropped_gray),
    .lost_stripes_gray(ingress_lost_stripes_gray),
    .clk_sdram,
    .reset_sdram      (reset_sdram[SDRAM_INGRESS]),
    .stripe_valid,
    .stripe_ready,
    .stripe_data,
    /* verilator lint_off PINCONNECTEMPTY */
    .stripe_empty     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .link_down        (ingress_link_down),
    .token_valid,
    .token_ready,
    .token_buffer
  );

  // SDRAM
  logic         request_valid;
  logic         request_ready;
  logic [3:0]   request_source;
  logic [1:0]   request_stream;
  logic         request_patch;
  logic [26:0]  request_address;
  logic [5:0]   request_words;
  logic         read_valid;
  logic [127:0] read_data;
  logic [3:0]   read_source;
  logic [1:0]   read_stream;
  logic         read_patch;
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
  logic [3:0]   sdram_busy_cycles_gray;
  logic [3:0]   sdram_cycles_gray;
  logic [3:0]   sdram_write_bytes_gray;
  logic [3:0]   sdram_read_bytes_gray;
  logic [63:0]  sd_dq_out;
  logic [63:0]  sd_dq_oe_n;
  logic [63:0]  sd_dq_in;

  sdram sdram (
    .clk_sdram,
    .sdram_reset     (reset_sdram[SDRAM_UNIT]),
    .clk_core,
    .core_reset      (reset_core[CORE_SDRAM]),
    .stripe_valid,
    .stripe_ready,
    .stripe_data,
    .token_valid,
    .token_ready,
    .token_buffer,
    .freeze_valid    (drain_valid),
    .freeze_ready    (drain_ready),
    .ingress_in_reset(ingress_link_down),
    .request_valid,
    .request_ready,
    .request_source,
    .request_stream,
    .request_patch,
    .request_address,
    .request_words,
    .read_valid,
    .read_ready      (1'b1),
    .read_data,
    .read_source,
    .read_stream,
    .read_patch,
    /* verilator lint_off PINCONNECTEMPTY */
    .read_last       (),
    /* verilator lint_on PINCONNECTEMPTY */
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
    .busy_count      (sdram_busy_cycles_gray),
    .cycle_count     (sdram_cycles_gray),
    .write_count     (sdram_write_bytes_gray),
    .read_count      (sdram_read_bytes_gray),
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

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_dq
    BB pad (
      .I(sd_dq_out[bit_index]),
      .T(sd_dq_oe_n[bit_index]),
      .O(sd_dq_in[bit_index]),
      .B(sd_dq[bit_index])
    );
  end

  // The memory clocks run from the shifted PLL output through an output
  // register, as the SDRAM clock phase budget assumes.
  for (genvar clock = 0; clock < 2; clock++) begin : gen_sd_clk
    ODDRX1F pad (
      .SCLK(clk_sdram_shift),
      .RST (1'b0),
      .D0  (1'b1),
      .D1  (1'b0),
      .Q   (sd_clk[clock])
    );
  end

  // Read data, registered once and steered by source. The register takes the
  // block RAM output delay of the read FIFO off the paths into the lanes,
  // which lie across the whole die.
  logic [8:0]   delivered;
  logic [127:0] delivered_data;
  logic [1:0]   delivered_stream;
  logic         delivered_patch;

  always_ff @(posedge clk_core)
    if (reset_core[CORE_TOP]) delivered <= '0;
    else
      for (int source = 0; source < 9; source++)
        delivered[source] <= read_valid && read_source == 4'(source);

  always_ff @(posedge clk_core) begin
    delivered_data   <= read_data;
    delivered_stream <= read_stream;
    delivered_patch  <= read_patch;
  end

  // Read requests: lanes 0 to 7 are sources 0 to 7, the scheduler is source 8
  localparam int SOURCES = 9;

  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0]        source_ready;
  logic [SOURCES-1:0][1:0]   source_stream;
  logic [SOURCES-1:0]        source_patch;
  logic [SOURCES-1:0][26:0]  source_address;
  logic [SOURCES-1:0][5:0]   source_words;
  logic [SOURCES-1:0]        after_last;
  logic [SOURCES-1:0]        ahead;
  logic [SOURCES-1:0]        grant;
  logic [SOURCES-1:0]        offer;
  logic                      taken;
  logic                      slot_free;
  logic [3:0]                offer_source;
  logic [1:0]                offer_stream;
  logic                      offer_patch;
  logic [26:0]               offer_address;
  logic [5:0]                offer_words;

  // Round robin, starting after the source taken last. The choice is
  // registered as an offer, so each source's ready comes straight from a
  // register, and a taken request waits in a register for the request FIFO.
  // That gives one request every other cycle, far more than accesses of up
  // to 32 cycles can use.
  assign ahead        = source_valid & after_last;
  assign grant        = ahead != '0 ? ahead & -ahead : source_valid & -source_valid;
  assign source_ready = offer;
  assign taken        = (offer & source_valid) != '0;
  assign slot_free    = (!request_valid || request_ready) && !taken;

  always_comb begin
    offer_source  = '0;
    offer_stream  = '0;
    offer_patch   = 1'b0;
    offer_address = '0;
    offer_words   = '0;
    for (int source = 0; source < SOURCES; source++)
      if (offer[source]) begin
        offer_source  |= 4'(source);
        offer_stream  |= source_stream[source];
        offer_patch   |= source_patch[source];
        offer_address |= source_address[source];
        offer_words   |= source_words[source];
      end
  end

  // A request taken in the first cycle of memory_lost is dropped with the
  // slot, and its lane is reset in the next cycle.
  always_ff @(posedge clk_core)
    if (reset_core[CORE_TOP] || memory_lost) begin
      offer         <= '0;
      request_valid <= 1'b0;
      after_last    <= '0;
    end else begin
      offer <= slot_free ? grant : '0;
      if (taken) begin
        request_valid <= 1'b1;
        after_last    <= ~((offer << 1) - 1'b1);
      end else if (request_ready) begin
        request_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk_core)
    if (taken) begin
      request_source  <= offer_source;
      request_stream  <= offer_stream;
      request_patch   <= offer_patch;
      request_address <= offer_address;
      request_words   <= offer_words;
    end

  // Scheduler
  logic [7:0]       command_valid;
  logic [7:0]       command_ready;
  logic [26:0]      stream_area_base;
  logic [5:0]       column_index;
  logic             encoding;
  logic             has_present;
  logic [31:0]      dictionary_size;
  logic             dictionary_batch;
  logic             dictionary_resident;
  logic [25:0]      stream_offset [4];
  logic [25:0]      stream_length [4];
  logic [11:0]      first_row_group;
  logic [11:0]      row_group_count;
  logic [25:0]      present_offset;
  logic [7:0]       present_discard_bytes;
  logic [2:0]       present_discard_bits;
  logic [25:0]      length_offset;
  logic [25:0]      data_offset;
  logic [8:0]       rle_discard;
  logic [7:0]       rows_valid;
  logic [7:0]       rows_ready;
  logic [7:0][20:0] rows_count;
  logic [7:0]       lane_abort;
  logic [7:0]       lane_reset;
  logic [7:0]       done_valid;
  logic [7:0]       done_failed;
  logic [7:0][3:0]  done_cause;
  logic [7:0][11:0] done_row_group;
  logic             span_valid;
  logic [2:0]       span_lane;
  logic [1:0]       span_tag;
  logic [31:0]      span_stripe;
  logic [5:0]       span_column;
  logic [15:0]      span_orc_column;
  logic [11:0]      span_first_row_group;
  logic [7:0]       span_ready;
  logic             discard_valid;
  logic             discard_ready;
  logic [2:0]       discard_lane;
  logic             close_valid;
  logic             close_ready;
  logic             close_held;
  logic [1:0]       close_tag;
  logic [31:0]      close_stripe;
  logic             close_status;
  logic [7:0]       close_cause;
  logic [5:0]       close_column;
  logic [31:0]      close_row_group;
  logic [31:0]      close_rows;
  logic [1:0]       stripe_held;
  logic [1:0]       held_generation;
  logic             fail_open;
  logic [7:0][31:0] lane_status;

  assign source_patch[8] = 1'b0;

  scheduler scheduler (
    .clk                 (clk_core),
    .rst                 (reset_core[CORE_SCHEDULER]),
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
    .read_request_valid  (source_valid[8]),
    .read_request_ready  (source_ready[8]),
    .read_request_stream (source_stream[8]),
    .read_request_address(source_address[8]),
    .read_request_words  (source_words[8]),
    .read_data_valid     (delivered[8]),
    .read_data_stream    (delivered_stream),
    .read_data           (delivered_data),
    .command_valid,
    .command_ready,
    .stream_area_base,
    .column_index,
    .encoding,
    .has_present,
    .dictionary_size,
    .dictionary_batch,
    .dictionary_resident,
    .stream_offset,
    .stream_length,
    .first_row_group,
    .row_group_count,
    .present_offset,
    .present_discard_bytes,
    .present_discard_bits,
    .length_offset,
    .data_offset,
    .rle_discard,
    .rows_valid,
    .rows_ready,
    .rows_count,
    .abort               (lane_abort),
    .lane_reset,
    .done_valid,
    .done_failed,
    .done_cause,
    .done_row_group,
    .span_valid,
    .span_lane,
    .span_tag,
    .span_stripe,
    .span_column,
    .span_orc_column,
    .span_first_row_group,
    .span_ready,
    .discard_valid,
    .discard_ready,
    .discard_lane,
    .close_valid,
    .close_ready,
    .close_held,
    .close_tag,
    .close_stripe,
    .close_status,
    .close_cause,
    .close_column,
    .close_row_group,
    .close_rows,
    .stripe_held,
    .held_generation,
    .fail_open,
    .lane_status
  );

  // The sdram side drops the partial stripe of a lost clock or an ingress
  // reset, and a fence drops the stripes that a reset took, so ingress never
  // counts them. Both close through the scheduler's drop record, one stripe
  // a cycle at most, and are counted here as each record is taken.
  logic drain_dropped;

  always_ff @(posedge clk_core)
    drain_dropped <= !reset_core[CORE_TOP] && close_valid && close_ready && !close_held
                     && close_cause == 8'(penacova_pkg::CAUSE_INGRESS_CLOCK);

  // Lanes
  logic [7:0]        out_valid;
  logic [7:0]        out_ready;
  logic [7:0][1:0]   out_kind;
  logic [7:0][63:0]  out_data;
  logic [7:0][3:0]   out_bytes;
  logic [7:0]        out_last;
  logic [7:0]        batch_valid;
  logic [7:0]        batch_ready;
  logic [7:0][11:0]  batch_row_group;
  logic [7:0][20:0]  batch_rows;
  logic [7:0][20:0]  batch_nulls;
  logic [7:0][31:0]  batch_value_bytes;
  logic [7:0][1:0]   batch_flags;

  // A build with fewer lanes leaves the rest out, and the scheduler never
  // gives them a span because they are never ready. The flow uses it to time
  // the other units in a part-filled device.
  for (genvar index = 0; index < 8; index++) begin : gen_lane
    if (index < LANES) begin : present
      lane lane (
        .clk                  (clk_core),
        .rst                  (reset_core[CORE_LANE + index] || lane_reset[index]),
        .read_request_valid   (source_valid[index]),
        .read_request_ready   (source_ready[index]),
        .read_request_stream  (source_stream[index]),
        .read_request_patch   (source_patch[index]),
        .read_request_address (source_address[index]),
        .read_request_words   (source_words[index]),
        .read_data_valid      (delivered[index]),
        .read_data_stream     (delivered_stream),
        .read_data_patch      (delivered_patch),
        .read_data            (delivered_data),
        .command_valid        (command_valid[index]),
        .command_ready        (command_ready[index]),
        .stream_area_base,
        .column_index,
        .encoding,
        .has_present,
        .dictionary_size,
        .dictionary_batch,
        .dictionary_resident,
        .stream_offset,
        .stream_length,
        .first_row_group,
        .row_group_count,
        .present_offset,
        .present_discard_bytes,
        .present_discard_bits,
        .length_offset,
        .data_offset,
        .rle_discard,
        .rows_valid           (rows_valid[index]),
        .rows_ready           (rows_ready[index]),
        .rows_count           (rows_count[index]),
        .out_valid            (out_valid[index]),
        .out_ready            (out_ready[index]),
        .out_kind             (out_kind[index]),
        .out_data             (out_data[index]),
        .out_bytes            (out_bytes[index]),
        .out_last             (out_last[index]),
        .batch_valid          (batch_valid[index]),
        .batch_ready          (batch_ready[index]),
        .batch_row_group      (batch_row_group[index]),
        .batch_rows           (batch_rows[index]),
        .batch_nulls          (batch_nulls[index]),
        .batch_value_bytes    (batch_value_bytes[index]),
        .batch_flags          (batch_flags[index]),
        .abort                (lane_abort[index]),
        .done_valid           (done_valid[index]),
        .done_failed          (done_failed[index]),
        .done_cause           (done_cause[index]),
        .done_row_group       (done_row_group[index])
      );
    end else begin : absent
      assign source_valid[index]      = 1'b0;
      assign source_stream[index]     = '0;
      assign source_patch[index]      = 1'b0;
      assign source_address[index]    = '0;
      assign source_words[index]      = '0;
      assign command_ready[index]     = 1'b0;
      assign rows_ready[index]        = 1'b0;
      assign out_valid[index]         = 1'b0;
      assign out_kind[index]          = '0;
      assign out_data[index]          = '0;
      assign out_bytes[index]         = '0;
      assign out_last[index]          = 1'b0;
      assign batch_valid[index]       = 1'b0;
      assign batch_row_group[index]   = '0;
      assign batch_rows[index]        = '0;
      assign batch_nulls[index]       = '0;
      assign batch_value_bytes[index] = '0;
      assign batch_flags[index]       = '0;
      assign done_valid[index]        = 1'b0;
      assign done_failed[index]       = 1'b0;
      assign done_cause[index]        = '0;
      assign done_row_group[index]    = '0;
    end
  end

  // A link that is about to be reset by register takes no more register
  // responses, which would be lost with its frame FIFO. The assembler sees
  // it as unsynced from the write until the link itself reports the loss.
  logic [1:0] egress_synced;
  logic [1:0] egress_resetting;
  logic [1:0] egress_usable;

  always_ff @(posedge clk_core)
    if (reset_core[CORE_TOP]) egress_resetting <= '0;
    else
      for (int link = 0; link < 2; link++)
        if (domain_reset_request[3 + link]) egress_resetting[link] <= 1'b1;
        else if (!egress_synced[link]) egress_resetting[link] <= 1'b0;

  assign egress_usable = egress_synced & ~egress_resetting;

  // Assembler
  logic [1:0]       frame_valid;
  logic [1:0]       frame_ready;
  logic [1:0][71:0] frame_data;
  logic [1:0]       egress_resync;
  logic [1:0]       egress_new_epoch;
  logic [1:0]       egress_frame_sent;
  logic [1:0]       egress_close_sent;
  logic [1:0]       egress_link_down;
  logic             stripe_closed;
  logic             stripe_failed;
  logic [7:0]       failure_cause;
  logic [5:0]       failure_column;
  logic [31:0]      failure_row_group;
  logic             response_valid;
  logic             response_ready;
  logic [15:0]      response_address;
  logic [7:0]       response_tag;
  logic [7:0]       response_status;
  logic [31:0]      response_data;

  assembler assembler (
    .clk                 (clk_core),
    .rst                 (reset_core[CORE_ASSEMBLER]),
    .out_valid,
    .out_ready,
    .out_kind,
    .out_data,
    .out_bytes,
    .out_last,
    .batch_valid,
    .batch_ready,
    .batch_row_group,
    .batch_rows,
    .batch_nulls,
    .batch_value_bytes,
    .batch_flags,
    .span_valid,
    .span_lane,
    .span_tag,
    .span_stripe,
    .span_column,
    .span_orc_column,
    .span_first_row_group,
    .span_ready,
    .discard_valid,
    .discard_ready,
    .discard_lane,
    .close_valid,
    .close_ready,
    .close_held,
    .close_tag,
    .close_stripe,
    .close_status,
    .close_cause,
    .close_column,
    .close_row_group,
    .close_rows,
    .stripe_held,
    .held_generation,
    .fail_open,
    .stripe_closed,
    .stripe_failed,
    .failure_cause,
    .failure_column,
    .failure_row_group,
    .response_valid,
    .response_ready,
    .response_address,
    .response_tag,
    .response_status,
    .response_data,
    .frame_valid,
    .frame_ready,
    .frame_data,
    .link_synced         (egress_usable),
    .link_resync         (egress_resync),
    .link_down           (egress_link_down),
    .close_sent          (egress_close_sent)
  );

  // Egress
  logic [31:0]      status_interval;
  logic [1:0]       credit_valid;
  logic [1:0]       credit_ready;
  logic [1:0]       credit_resync;
  logic [1:0]       credit_present;
  logic [1:0][7:0]  credit_epoch;
  logic [1:0][31:0] credit_limit;

  egress egress (
    .clk_core,
    .core_reset            (reset_core[CORE_EGRESS]),
    .frame_valid,
    .frame_ready,
    .frame_data,
    .status_interval,
    .synced                (egress_synced),
    .resync                (egress_resync),
    .new_epoch             (egress_new_epoch),
    .frame_sent            (egress_frame_sent),
    .close_sent            (egress_close_sent),
    .link_down             (egress_link_down),
    .clk_return,
    .return_reset          (reset_return[RETURN_EGRESS_B:RETURN_EGRESS_A]),
    .credit_valid,
    .credit_ready,
    .credit_resync,
    .credit_present,
    .credit_epoch,
    .credit_limit,
    .eclk_egress_a,
    .eclk_egress_a_shift,
    .clk_egress_a,
    .egress_a_reset        (reset_egress_a),
    .egress_a_gearing_reset(reset_egress_a_gearing),
    .ega_clk,
    .ega_data,
    .eclk_egress_b,
    .eclk_egress_b_shift,
    .clk_egress_b,
    .egress_b_reset        (reset_egress_b),
    .egress_b_gearing_reset(reset_egress_b_gearing),
    .egb_clk,
    .egb_data,
    .drain                 (egress_drain),
    .quiet                 (egress_quiet)
  );

  // Control
  control control (
    .eclk_return,
    .clk_return,
    .return_reset             (reset_return[RETURN_CONTROL]),
    .return_gearing_reset     (reset_return_gearing),
    .ret_data,
    .clk_core,
    .core_reset               (reset_core[CORE_CONTROL]),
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
    .pll_locked,
    .ingress_clock_present,
    .ingress_aligned      (ingress_shown_aligned),
    .egress_synced,
    .buffer_state,
    .ingress_crc_errors_gray,
    .ingress_dropped_gray,
    .drain_dropped,
    .ingress_lost_stripes_gray,
    .ingress_clock_losses_gray,
    .sdram_busy_cycles_gray,
    .sdram_cycles_gray,
    .sdram_write_bytes_gray,
    .sdram_read_bytes_gray,
    .egress_new_epoch,
    .egress_frame_sent,
    .stripe_closed,
    .stripe_failed,
    .failure_cause,
    .failure_column,
    .failure_row_group,
    .lane_status
  );

  // The aligned flag clears only when the ingress reset comes after the
  // drain, so the status shows it through the clock monitor as well, which
  // sees a stopped clock within 0.5 us.
  assign ingress_shown_aligned = ingress_aligned && ingress_clock_present;

  // Board signals
  assign led          = {ingress_shown_aligned, pll_locked};
  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

endmodule
