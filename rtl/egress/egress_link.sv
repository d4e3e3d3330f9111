// One egress link, from the assembler's frame FIFO to the 32-bit link word.
// The core side writes whole frames into a dual-clock FIFO, and the link side
// copies each frame into one of two staging slots before it sends it, so a
// reset of the core side never cuts a frame on the wire. The sender adds the
// start word, epoch, sequence number and CRC, holds counted frames until the
// credit limit allows them, and makes its own status and sync frames.
module egress_link (
  input  logic        clk_core,
  // The frame FIFO sets its reset request asynchronously, so that a side
  // whose clock has stopped still holds the other. Everything else here
  // takes the reset synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset,
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [71:0] frame_data,
  input  logic [31:0] status_interval,
  output logic        synced,
  output logic        resync,
  output logic        new_epoch,
  output logic        frame_sent,
  output logic        close_sent,
  output logic        link_down,

  input  logic        clk_return,
  input  logic        return_reset,
  input  logic        credit_valid,
  output logic        credit_ready,
  input  logic        credit_resync,
  input  logic        credit_present,
  input  logic [7:0]  credit_epoch,
  input  logic [31:0] credit_limit,

  input  logic        clk_link,
  input  logic        link_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        drain,
  output logic        quiet,
  output logic [31:0] link_word
);

  localparam logic [31:0] IDLE_WORD      = 32'hCCCC_CCCC;
  localparam logic [31:0] START_WORD     = 32'h5555_5555;
  localparam logic [7:0]  TYPE_STATUS    = 8'd6;
  localparam logic [7:0]  TYPE_SYNC      = 8'd7;
  localparam logic [7:0]  TYPE_CLOSE     = 8'd3;
  localparam logic [7:0]  TAG_HEADER     = 8'h01;
  localparam int          FRAME_WORDS    = 131;
  localparam int          WAKE_WORDS     = 1280;
  localparam logic [31:0] RESET_INTERVAL = 32'd1500;

  // Core side: whole frames into the FIFO
  logic       fifo_write_valid;
  logic       fifo_write_ready;
  logic       fifo_write_commit;
  logic [9:0] fifo_write_free;
  logic       fifo_write_in_reset;
  logic       in_frame;
  logic       dropping;
  logic [7:0] write_tag;
  logic       write_header;
  logic       write_last;
  logic       write_accept;

  assign write_tag    = frame_data[71:64];
  assign write_header = write_tag == TAG_HEADER;

  // The last flag is a bit of its own, because an empty frame sets it on the
  // offset word (tag 0x82).
  assign write_last   = write_tag[7];

  // A header is taken only with room for the longest frame, 130 words, and
  // one more because the free count lags the last write by a cycle. Words
  // outside a frame, and the tail of a frame cut by a FIFO reset, are taken
  // and dropped.
  always_comb begin
    fifo_write_valid = 1'b0;
    frame_ready      = 1'b0;
    if (fifo_write_in_reset) begin
      frame_ready = 1'b0;
    end else if (dropping || (!in_frame && !write_header)) begin
      frame_ready = 1'b1;
    end else if (in_frame || fifo_write_free >= 10'(FRAME_WORDS)) begin
      fifo_write_valid = frame_valid;
      frame_ready      = fifo_write_ready;
    end
  end

  assign write_accept = frame_valid && frame_ready;

  // The FIFO publishes the words written before the cycle of a commit, so
  // the commit follows the last word by a cycle.
  always_ff @(posedge clk_core)
    if (core_reset) fifo_write_commit <= 1'b0;
    else            fifo_write_commit <= write_accept && in_frame && !dropping && write_last;

  always_ff @(posedge clk_core)
    if (core_reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
    end else if (fifo_write_in_reset) begin
      if (in_frame) dropping <= 1'b1;
      in_frame <= 1'b0;
    end else if (write_accept) begin
      if (dropping) begin
        if (write_last) dropping <= 1'b0;
      end else if (in_frame) begin
        if (write_last) in_frame <= 1'b0;
      end else if (write_header) begin
        in_frame <= 1'b1;
      end
    end

  // Frame FIFO
  logic        resync_request;
  logic        fifo_read_valid;
  logic        fifo_read_ready;
  logic [71:0] fifo_read_data;
  logic        fifo_read_in_reset;

  egress_fifo #(.WIDTH(72)) frame_fifo (
    .write_clk     (clk_core),
    .write_reset   (core_reset),
    .write_valid   (fifo_write_valid),
    .write_ready   (fifo_write_ready),
    .write_data    (frame_data),
    .write_commit  (fifo_write_commit),
    .write_free    (fifo_write_free),
    .write_in_reset(fifo_write_in_reset),
    .read_clk      (clk_link),
    .read_reset    (link_reset || resync_request),
    .read_valid    (fifo_read_valid),
    .read_ready    (fifo_read_ready),
    .read_data     (fifo_read_data),
    .read_in_reset (fifo_read_in_reset)
  );

  // A local copy of the link reset drives the link logic, so that the reset
  // tree's long net has a single load here. The FIFO read side takes the
  // port itself, because it must see a reset while the link clock is stopped.
  // A resynchronise command resets the FIFO too, from its read side, so the
  // frames queued behind the one on the wire are lost as at a link reset and
  // the core hears of it at once through the FIFO's write side.
  // It starts asserted, and the sender starts with no frame and no free
  // cycle, so that the first clock edge after configuration cannot move the
  // link state that resets keep or toggle an event for the core.
  logic reset_local;

  initial reset_local = 1'b1;

  always_ff @(posedge clk_link) reset_local <= link_reset;

  // Handshake resets. Each side of a handshake is held in reset while either
  // domain is, the other domain's reset reaching it through two flops, so
  // the toggles on both sides are cleared together. Every domain reset lasts
  // far longer than the synchronisers, so the two sides always overlap.
  logic core_reset_link;
  logic link_reset_core;
  logic return_reset_link;
  logic link_reset_return;

  cdc_bit_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk     (clk_link),
    .reset   (reset_local),
    .data_in (core_reset),
    .data_out(core_reset_link)
  );

  cdc_bit_sync #(.RESET_VALUE(1'b1)) link_reset_core_sync (
    .clk     (clk_core),
    .reset   (core_reset),
    .data_in (link_reset),
    .data_out(link_reset_core)
  );

  cdc_bit_sync #(.RESET_VALUE(1'b1)) return_reset_sync (
    .clk     (clk_link),
    .reset   (reset_local),
    .data_in (return_reset),
    .data_out(return_reset_link)
  );

  // The return side also keeps the credit port closed while the link is in
  // reset, so the port never takes a credit that the link cannot receive.
  cdc_bit_sync #(.RESET_VALUE(1'b1)) link_reset_sync (
    .clk     (clk_return),
    .reset   (return_reset),
    .data_in (link_reset),
    .data_out(link_reset_return)
  );

  // Status interval into the link domain. The core side offers its register
  // all the time, so the link copy recovers by itself after either reset.
  logic        unused_interval_ready;
  logic [31:0] interval_data;
  logic        interval_valid;
  logic [31:0] interval;

  cdc_handshake #(.WIDTH(32)) interval_crossing (
    .source_clk       (clk_core),
    .source_reset     (core_reset || link_reset_core),
    .source_valid     (1'b1),
    .source_ready     (unused_interval_ready),
    .source_data      (status_interval),
    .destination_clk  (clk_link),
    .destination_reset(reset_local || core_reset_link),
    .destination_valid(interval_valid),
    .destination_ready(1'b1),
    .destination_data (interval_data)
  );

  always_ff @(posedge clk_link)
    if (reset_local)         interval <= RESET_INTERVAL;
    else if (interval_valid) interval <= interval_data;

  // Credits into the link domain
  logic        credit_arrived;
  logic [41:0] credit_payload;
  logic        payload_resync;
  logic        payload_present;
  logic [7:0]  payload_epoch;
  logic [31:0] payload_limit;

  cdc_handshake #(.WIDTH(42)) credit_crossing (
    .source_clk       (clk_return),
    .source_reset     (return_reset || link_reset_return),
    .source_valid     (credit_valid),
    .source_ready     (credit_ready),
    .source_data      ({credit_resync, credit_present, credit_epoch, credit_limit}),
    .destination_clk  (clk_link),
    .destination_reset(reset_local || return_reset_link),
    .destination_valid(credit_arrived),
    .destination_ready(1'b1),
    .destination_data (credit_payload)
  );

  assign {payload_resync, payload_present, payload_epoch, payload_limit} = credit_payload;

  // Staging: two slots of 256 link words in one block RAM
  typedef enum logic [1:0] {
    FILL_HEADER,
    FILL_OFFSET,
    FILL_LOW,
    FILL_HIGH
  } fill_state_e;

  fill_state_e fill_state;
  logic        fill_slot;
  logic [7:0]  fill_address;
  logic [31:0] fill_high;
  logic        fill_high_last;
  logic [1:0]  slot_full;
  logic [7:0]  slot_type   [2];
  logic [15:0] slot_length [2];
  logic [31:0] slot_target [2];
  logic [31:0] slot_offset [2];
  logic [8:0]  slot_words  [2];
  logic        word_valid;
  logic        word_taken;
  logic [71:0] word_data;
  logic        word_ready;
  logic [7:0]  read_tag;
  logic        read_last;
  logic        stage_write;
  logic [8:0]  stage_write_address;
  logic [31:0] stage_write_data;
  logic        slot_filled;
  logic        slot_sent;
  logic        send_slot;

  // The FIFO's output register holds the word in front of the fill
  assign word_valid      = fifo_read_valid;
  assign word_data       = fifo_read_data;
  assign fifo_read_ready = word_ready;

  assign read_tag   = word_data[71:64];
  assign read_last  = read_tag[7];
  assign word_taken = word_valid && word_ready;

  always_comb
    case (fill_state)
      FILL_HEADER: word_ready = !slot_full[fill_slot];
      FILL_OFFSET,
      FILL_LOW:    word_ready = 1'b1;
      default:     word_ready = 1'b0;
    endcase

  assign stage_write         = (fill_state == FILL_LOW && word_taken) || fill_state == FILL_HIGH;
  assign stage_write_address = {fill_slot, fill_state == FILL_HIGH ? fill_address + 8'd1 : fill_address};
  assign stage_write_data    = fill_state == FILL_HIGH ? fill_high : word_data[31:0];
  assign slot_filled         = (fill_state == FILL_OFFSET && word_taken && read_last)
                            || (fill_state == FILL_HIGH && fill_high_last);

  // A FIFO reset in the middle of a copy abandons that slot
  always_ff @(posedge clk_link)
    if (reset_local || fifo_read_in_reset) begin
      fill_state <= FILL_HEADER;
    end else begin
      case (fill_state)
        FILL_HEADER:
          if (word_taken && read_tag == TAG_HEADER) fill_state <= FILL_OFFSET;
        FILL_OFFSET:
          if (word_taken) begin
            if (read_last) fill_state <= FILL_HEADER;
            else           fill_state <= FILL_LOW;
          end
        FILL_LOW:
          if (word_taken) fill_state <= FILL_HIGH;
        default:
          if (fill_high_last) fill_state <= FILL_HEADER;
          else                fill_state <= FILL_LOW;
      endcase
    end

  // The address and the high half follow the state alone, so the FIFO's
  // valid and reset never reach their enables. The high half is loaded in
  // every cycle of the low state and keeps the word that was taken.
  always_ff @(posedge clk_link)
    case (fill_state)
      FILL_LOW: begin
        fill_high      <= word_data[63:32];
        fill_high_last <= read_last;
      end
      FILL_HIGH: fill_address <= fill_address + 8'd2;
      default:   fill_address <= '0;
    endcase

  // A free slot takes the word in front of it on every cycle of its header
  // and offset states, and keeps the one that was accepted last. This keeps
  // the handshake out of the enables of the slot fields.
  always_ff @(posedge clk_link) begin
    if (fill_state == FILL_HEADER && !slot_full[fill_slot]) begin
      slot_type[fill_slot]   <= word_data[7:0];
      slot_length[fill_slot] <= word_data[23:8];
      slot_words[fill_slot]  <= 9'((11'(word_data[18:8]) + 11'd3) >> 2);
      slot_target[fill_slot] <= word_data[63:32];
    end
    if (fill_state == FILL_OFFSET) slot_offset[fill_slot] <= word_data[31:0];
  end

  // A FIFO reset also empties the slots, as a link reset does, and keeps
  // only a frame that is on the wire. A frame staged before a core reset
  // would otherwise go out later, and its close_sent report would clear the
  // flag of a newer copy in the core.
  logic slot_on_wire;

  always_ff @(posedge clk_link)
    if (reset_local) begin
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      slot_full <= '0;
    end else if (fifo_read_in_reset) begin
      slot_full <= '0;
      fill_slot <= slot_sent ? !send_slot : send_slot;
      if (slot_on_wire) begin
        slot_full[send_slot] <= 1'b1;
        fill_slot            <= !send_slot;
      end
      if (slot_sent) send_slot <= !send_slot;
    end else begin
      if (slot_filled) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot            <= !fill_slot;
      end
      if (slot_sent) begin
        slot_full[send_slot] <= 1'b0;
        send_slot            <= !send_slot;
      end
    end

  logic        fetch;
  logic [8:0]  fetch_address;
  logic [31:0] payload_word;

  // The RAM's output register makes the second stage of the fetch, so the
  // word of a fetch is ready two cycles later. A fill never writes the slot
  // that is being sent, so the two ports never meet on one address.
  egress_ram #(.WIDTH(32)) staging (
    .write_clk    (clk_link),
    .write_enable (stage_write),
    .write_address(stage_write_address),
    .write_data   (stage_write_data),
    .read_clk     (clk_link),
    .read_enable  (fetch),
    .read_address (fetch_address),
    .output_enable(1'b1),
    .read_data    (payload_word)
  );

  // Link state that a reset of the link domain keeps. A resynchronisation
  // moves to a new epoch only once the query node has confirmed the current
  // one, by a credit or by a resynchronise command naming it. Stepping an
  // unconfirmed epoch lets a few quick resets wrap the epoch back onto a
  // credit still in flight. The event toggles run on so that the core never
  // sees a false event.
  logic [7:0] epoch;
  logic       epoch_confirmed;
  logic       resync_seen;
  logic       frame_toggle;
  logic       resync_toggle;
  logic       epoch_toggle;
  logic       close_toggle;

  // Epoch 0 counts as used, so the first sync after configuration is epoch 1
  initial begin
    epoch           = '0;
    epoch_confirmed = 1'b1;
    resync_seen     = 1'b0;
    frame_toggle    = 1'b0;
    resync_toggle   = 1'b0;
    epoch_toggle    = 1'b0;
    close_toggle    = 1'b0;
  end

  // Sender
  typedef enum logic [1:0] {
    WORD_PLAIN,
    WORD_START,
    WORD_COVERED,
    WORD_CRC
  } word_kind_e;

  logic        awake;
  logic [10:0] wake_count;
  logic        idle_owed;
  logic [3:0]  frame_count;
  logic        resync_pending;
  logic        sync_due;
  logic [31:0] sequence_number;
  logic [31:0] limit;
  logic        credit_open;
  logic [34:0] idle_time;
  logic        interval_expired;
  logic        frame_active;
  logic [2:0]  header_step;
  logic        in_payload;
  logic [8:0]  payload_left;
  logic [8:0]  fetch_left;
  logic        frame_counted;
  logic [31:0] header_word;
  logic        payload_last;
  logic [31:0] frame_sequence;
  logic [31:0] frame_target;
  logic [31:0] frame_offset;
  logic [31:0] last_mask;
  logic [31:0] next_word;
  word_kind_e  next_kind;
  logic [31:0] crc;
  logic        link_synced;
  logic        free_cycle;
  logic        link_free;
  logic        drain_seen;
  logic        counted_ready;
  logic        next_slot;
  logic        apply_resync;
  logic        core_lost;
  logic        start_sync;
  logic        start_counted;
  logic        start_status;
  logic        start_frame;
  logic        frame_end;

  // Sign of a difference modulo 2^32. Equality is tested apart from it, on
  // the operands, so that no reduction of the difference follows the carry
  // chain.
  function automatic logic behind(input logic [31:0] value, input logic [31:0] reference);
    return 1'((value - reference) >> 31);
  endfunction

  // A start in the first cycle of a link reset would step the event toggles
  // and the epoch, which the reset keeps, for a frame that never goes out.
  // The drain's release can reach the sender a cycle ahead of the reset, so
  // the local reset closes the gate as well.
  assign free_cycle    = link_free && !drain_seen && !reset_local;
  assign apply_resync  = free_cycle && resync_pending;
  assign start_sync    = free_cycle && !resync_pending && !link_synced && (sync_due || interval_expired);
  assign start_counted = free_cycle && !resync_pending && counted_ready;
  assign start_status  = free_cycle && !resync_pending && link_synced && !counted_ready && interval_expired;
  assign start_frame   = start_sync || start_counted || start_status;
  assign frame_end     = frame_active && !in_payload && header_step == 3'd0;
  assign slot_sent     = frame_end && frame_counted;
  assign slot_on_wire  = (frame_active && frame_counted && !frame_end) || start_counted;

  // Drain before a register reset. No frame starts once the request is
  // seen, and quiet is reported when the last word of the frame on the wire
  // has left the word pipeline, so the reset never cuts a frame.
  logic [3:0] quiet_count;

  cdc_bit_sync drain_sync (
    .clk     (clk_link),
    .reset   (reset_local),
    .data_in (drain),
    .data_out(drain_seen)
  );

  always_ff @(posedge clk_link)
    if (reset_local || !drain_seen || frame_active) begin
      quiet_count <= '0;
      quiet       <= 1'b0;
    end else begin
      if (quiet_count != 4'd15) quiet_count <= quiet_count + 4'd1;
      quiet <= quiet_count == 4'd15;
    end

  // A rising reset of the FIFO read side outside a link reset is a core
  // reset. The frames it lost never had sequence numbers, so the link
  // resynchronises to let the query node fail their stripes.
  logic fifo_reset_previous;

  always_ff @(posedge clk_link)
    if (reset_local) fifo_reset_previous <= 1'b1;
    else             fifo_reset_previous <= fifo_read_in_reset;

  // The FIFO takes the link reset a cycle before the local copy does, and
  // that cycle must not count as a core reset. Otherwise the resynchronisation
  // it asks for is applied in the next cycle, ahead of the local reset, and
  // reported to the core a second time.
  assign core_lost = fifo_read_in_reset && !fifo_reset_previous && !link_reset && !resync_request;

  // A link reset or a resynchronise command is reported to the core when it
  // begins, from the core side of the FIFO, because the frames it loses are
  // gone at once and the core must fail their stripes before it sends any
  // close record. The resynchronisation that follows is then not reported
  // again.
  logic reset_reported;

  always_ff @(posedge clk_link)
    if (reset_local || resync_request) reset_reported <= 1'b1;
    else if (apply_resync)             reset_reported <= 1'b0;

  // Credits and resynchronisation. A credit is held in one cycle, compared
  // with the limit and its epoch in the next, and applied in the third. The
  // compare drops a credit whose epoch is left in that cycle. Credits come at
  // least six cycles apart, so the held fields stay put through all three. A
  // resynchronise command counts only when it names the current epoch.
  logic        credit_held;
  logic        credit_apply;
  logic        credit_larger;
  logic [7:0]  held_epoch;
  logic [31:0] held_limit;

  // A resynchronise command is taken a cycle after it arrives, from a
  // register, and is dropped if its epoch is left in that cycle. That is the
  // same as its arriving a cycle later.
  always_ff @(posedge clk_link)
    resync_request <= !reset_local && credit_arrived && payload_resync != resync_seen
                   && payload_epoch == epoch && !(apply_resync && epoch_confirmed);

  always_ff @(posedge clk_link) begin
    credit_held   <= !reset_local && credit_arrived && payload_present;
    held_epoch    <= payload_epoch;
    held_limit    <= payload_limit;
    credit_apply  <= !reset_local && credit_held && held_epoch == epoch && !(apply_resync && epoch_confirmed);
    credit_larger <= !behind(held_limit, limit) && held_limit != limit;
  end

  always_ff @(posedge clk_link)
    if (reset_local) begin
      resync_pending <= 1'b1;
      link_synced    <= 1'b0;
      sync_due       <= 1'b0;
      limit          <= '0;
      credit_open    <= 1'b0;
    end else begin
      credit_open <= !behind(limit, sequence_number) && limit != sequence_number;

      if (credit_apply) begin
        link_synced <= 1'b1;
        if (credit_larger) limit <= held_limit;
      end

      if (resync_request || core_lost) resync_pending <= 1'b1;

      if (start_sync) sync_due <= 1'b0;

      // A command arriving now is kept only if the epoch stays. An epoch that
      // stays has had no credit yet, so a credit applied in this cycle
      // belongs to it and is kept too.
      if (apply_resync) begin
        resync_pending <= core_lost || (resync_request && !epoch_confirmed);
        sync_due       <= 1'b1;
        if (epoch_confirmed) begin
          link_synced <= 1'b0;
          limit       <= '0;
          credit_open <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk_link) begin
    if (credit_arrived) resync_seen <= payload_resync;

    if (resync_request || credit_apply) epoch_confirmed <= 1'b1;

    if (apply_resync && !reset_reported) resync_toggle <= !resync_toggle;

    if (apply_resync && epoch_confirmed) begin
      epoch           <= epoch + 8'd1;
      epoch_confirmed <= 1'b0;
      epoch_toggle    <= !epoch_toggle;
    end

    if (start_counted) frame_toggle <= !frame_toggle;

    // The header word still holds the type in the first header step. A
    // close frame that reaches this step a cycle into a FIFO reset or later
    // was staged before the reset, so its start is not reported. One that
    // reaches it earlier is reported while the core is still in reset.
    if (frame_active && header_step == 3'd1 && frame_counted && header_word[7:0] == TYPE_CLOSE
        && !fifo_reset_previous)
      close_toggle <= !close_toggle;
  end

  // Whether the next free cycle can start a counted frame, worked out a
  // cycle ahead. The slot that a frame is about to free is never the next
  // one, and a resynchronisation closes the gate at once.
  assign next_slot = slot_sent ? !send_slot : send_slot;

  always_ff @(posedge clk_link)
    if (reset_local) counted_ready <= 1'b0;
    else             counted_ready <= !apply_resync && link_synced && credit_open && slot_full[next_slot];

  // Idle words after a reset, and the status interval
  always_ff @(posedge clk_link)
    if (reset_local) begin
      wake_count       <= '0;
      awake            <= 1'b0;
      interval_expired <= 1'b0;
    end else begin
      if (!awake) wake_count <= wake_count + 11'd1;
      awake <= awake || wake_count == 11'(WAKE_WORDS - 1);
      interval_expired <= idle_time >= {interval, 3'b000};
    end

  // A cycle with no frame, after the wake-up and with no idle word owed,
  // worked out a cycle ahead from the next values of those registers
  initial begin
    link_free    = 1'b0;
    frame_active = 1'b0;
  end

  always_ff @(posedge clk_link)
    if (reset_local) link_free <= 1'b0;
    else             link_free <= !start_frame && !(frame_active && !frame_end)
                               && (awake || wake_count == 11'(WAKE_WORDS - 1))
                               && (!idle_owed || (!frame_active && awake));

  // The idle count is held at zero through a register of its own, which
  // follows frame_active a cycle after the start decision. That keeps the
  // decision off the 35 clear inputs, and the count is zero when a frame
  // ends either way.
  logic idle_clear;

  always_ff @(posedge clk_link) begin
    idle_clear <= reset_local || start_frame || (frame_active && !frame_end);
    if (idle_clear)             idle_time <= '0;
    else if (!interval_expired) idle_time <= idle_time + 35'd5;
  end

  // Frame words. The start word is put in at the link word, so the start
  // decision drives only the frame state and the word kind.
  always_ff @(posedge clk_link)
    if (reset_local) begin
      idle_owed       <= 1'b0;
      frame_count     <= '0;
      sequence_number <= '0;
      frame_active    <= 1'b0;
      in_payload      <= 1'b0;
      header_step     <= '0;
      fetch           <= 1'b0;
      fetch_left      <= '0;
      next_word       <= IDLE_WORD;
      next_kind       <= WORD_PLAIN;
    end else begin
      next_word <= IDLE_WORD;
      next_kind <= WORD_PLAIN;

      if (apply_resync) sequence_number <= '0;
      if (!frame_active && awake) idle_owed <= 1'b0;

      if (start_frame) begin
        next_kind    <= WORD_START;
        frame_active <= 1'b1;
        header_step  <= 3'd1;
        frame_count  <= frame_count + 4'd1;
        if (frame_count == 4'd15) idle_owed <= 1'b1;
      end

      // A counted frame takes its number in its first header step, from a
      // register rather than from the start decision. The next start is at
      // least six cycles away, so the credit check sees the new number.
      if (frame_active && header_step == 3'd1 && frame_counted)
        sequence_number <= sequence_number + 32'd1;

      // Payload words are fetched from header step 3 on, two cycles ahead
      if (frame_active && !in_payload && header_step == 3'd2 && fetch_left != 9'd0)
        fetch <= 1'b1;
      else if (fetch_left == 9'd1)
        fetch <= 1'b0;

      if (fetch) begin
        fetch_address <= fetch_address + 9'd1;
        fetch_left    <= fetch_left - 9'd1;
      end

      // The fields of the frame that would start are loaded in every cycle
      // between frames, so that the start itself drives few registers.
      if (!frame_active) begin
        payload_left   <= counted_ready ? slot_words[send_slot] : 9'd0;
        payload_last   <= counted_ready && slot_words[send_slot] == 9'd1;
        fetch_left     <= counted_ready ? slot_words[send_slot] : 9'd0;
        fetch_address  <= {send_slot, 8'd0};
        frame_counted  <= counted_ready;
        frame_target   <= counted_ready ? slot_target[send_slot] : 32'd0;
        frame_offset   <= counted_ready ? slot_offset[send_slot] : 32'd0;
        frame_sequence <= link_synced ? sequence_number : 32'd0;

        header_word[31:8] <= {counted_ready ? slot_length[send_slot] : 16'd0, epoch};
        if (counted_ready)    header_word[7:0] <= slot_type[send_slot];
        else if (link_synced) header_word[7:0] <= TYPE_STATUS;
        else                  header_word[7:0] <= TYPE_SYNC;

        case (slot_length[send_slot][1:0])
          2'd1:    last_mask <= 32'h0000_00FF;
          2'd2:    last_mask <= 32'h0000_FFFF;
          2'd3:    last_mask <= 32'h00FF_FFFF;
          default: last_mask <= 32'hFFFF_FFFF;
        endcase
      end

      // Header, payload, then the CRC word. The header word register moves
      // on to the next field in each header step. The word left in the
      // pipeline in the CRC step is replaced by the CRC at the link word.
      if (frame_active) begin
        next_kind <= WORD_COVERED;
        if (in_payload) begin
          next_word    <= payload_last ? payload_word & last_mask : payload_word;
          payload_left <= payload_left - 9'd1;
          payload_last <= payload_left == 9'd2;
          if (payload_last) in_payload <= 1'b0;
        end else begin
          next_word <= header_word;
          case (header_step)
            3'd0:    next_kind   <= WORD_CRC;
            3'd1:    header_word <= frame_sequence;
            3'd2:    header_word <= frame_target;
            3'd3:    header_word <= frame_offset;
            default: ;
          endcase
          header_step <= header_step == 3'd4 || header_step == 3'd0 ? 3'd0 : header_step + 3'd1;
          if (header_step == 3'd4 && payload_left != 9'd0) in_payload <= 1'b1;
          if (frame_end) frame_active <= 1'b0;
        end
      end
    end

  // CRC and the link word. The CRC step is linear, so each new CRC bit is
  // the parity of a fixed set of state bits and a fixed set of data bits.
  // The data's share is computed a stage ahead, and the loop through the
  // CRC register holds only the state's share. Writing the step as parities
  // of constant masks keeps each bit to a tree of at most 17 inputs.
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] value;
    value = state;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      value = (value >> 1) ^ (32'hEDB8_8320 & {32{value[0] ^ data[bit_index]}});
    return value;
  endfunction

  function automatic logic [31:0] crc_mask(input bit from_state, input logic [4:0] output_bit);
    logic [31:0] mask;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = from_state ? crc_step(32'd1 << input_bit, 32'd0) : crc_step(32'd0, 32'd1 << input_bit);
      mask[input_bit] = column[output_bit];
    end
    return mask;
  endfunction

  logic [31:0] word_delayed;
  word_kind_e  kind_delayed;
  logic [31:0] data_term;
  logic [31:0] crc_next;

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : gen_crc
    localparam logic [31:0] DATA_MASK  = crc_mask(1'b0, output_bit);
    localparam logic [31:0] STATE_MASK = crc_mask(1'b1, output_bit);

    always_ff @(posedge clk_link) data_term[output_bit] <= ^(next_word & DATA_MASK);
    assign crc_next[output_bit] = ^(crc & STATE_MASK) ^ data_term[output_bit];
  end

  // The CRC register is preset on every word outside a frame body
  always_ff @(posedge clk_link)
    if (reset_local) begin
      word_delayed <= IDLE_WORD;
      kind_delayed <= WORD_PLAIN;
      link_word    <= IDLE_WORD;
      crc          <= '1;
    end else begin
      word_delayed <= next_word;
      kind_delayed <= next_kind;
      case (kind_delayed)
        WORD_START: link_word <= START_WORD;
        WORD_CRC:   link_word <= ~crc;
        default:    link_word <= word_delayed;
      endcase
      if (kind_delayed == WORD_COVERED)   crc <= crc_next;
      else if (kind_delayed != WORD_CRC)  crc <= '1;
    end

  // Reports to the core. Counted frames are at least six link words apart
  // and resynchronisations further still, so a toggle through two flops
  // carries every event. A resynchronisation reports the frames lost at
  // every link reset, while a new epoch is reported only once per exchange
  // with the query node. A stripe close that has started on the wire is
  // reported so that the core stops holding its copy, and the start of a
  // FIFO write-side reset is reported apart as the loss of what the FIFO and
  // the staging slots held.
  logic [4:0] core_seen;
  logic [3:0] core_previous;

  cdc_bit_sync #(.WIDTH(5)) report_sync (
    .clk     (clk_core),
    .reset   (1'b0),
    .data_in ({close_toggle, link_synced, epoch_toggle, resync_toggle, frame_toggle}),
    .data_out(core_seen)
  );

  logic write_reset_previous;
  logic write_reset_start;

  assign write_reset_start = fifo_write_in_reset && !write_reset_previous;

  always_ff @(posedge clk_core) begin
    core_previous        <= {core_seen[4], core_seen[2:0]};
    write_reset_previous <= fifo_write_in_reset;
    if (core_reset) begin
      synced     <= 1'b0;
      resync     <= 1'b0;
      new_epoch  <= 1'b0;
      frame_sent <= 1'b0;
      close_sent <= 1'b0;
      link_down  <= 1'b0;
    end else begin
      synced     <= core_seen[3] && !fifo_write_in_reset;
      resync     <= core_seen[1] != core_previous[1] || write_reset_start;
      new_epoch  <= core_seen[2] != core_previous[2];
      frame_sent <= core_seen[0] != core_previous[0];
      close_sent <= core_seen[4] != core_previous[3];
      link_down  <= write_reset_start;
    end
  end

endmodule
