// One lane output buffer: four frame slots, frame cutting and the frame queue
//
// The 512-word buffer is four slots of 128 words, one frame each. Validity,
// offsets and values each own an open slot that lane words fill in order,
// and the fourth slot is spare. A slot is cut into a frame when it holds 128
// words or at the last word of a buffer, queued behind the frames cut before
// it, and its buffer kind moves on to the spare slot. The slot comes free
// again once a merge path has read it. A batch record queues a close entry
// behind the batch's frames, and a discard drops the queued frames of the
// unfinished batch.
module assembler_lane
  import penacova_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Lane output
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [1:0]  out_kind,
  input  logic [63:0] out_data,
  input  logic [3:0]  out_bytes,
  input  logic        out_last,
  input  logic        batch_valid,
  output logic        batch_ready,
  input  logic [20:0] batch_rows,
  input  logic [20:0] batch_nulls,
  input  logic [31:0] batch_value_bytes,
  input  logic [1:0]  batch_flags,

  // Span context
  input  logic        span_take,
  input  logic [1:0]  span_tag,
  output logic        span_ready,
  output logic        span_context,

  // Queue head
  output logic        head_valid,
  output logic        head_close,
  output logic        head_context,
  output logic [1:0]  head_tag,
  input  logic        pop,

  // Frame entry popped in the last cycle, zero after any other cycle
  output logic [1:0]  taken_kind,
  output logic [6:0]  taken_words,
  output logic [2:0]  taken_tail_bytes,
  output logic        taken_buffer_last,
  output logic        taken_context,
  output logic [1:0]  taken_tag,

  // Record of the queued close entry, each field zero unless selected
  input  logic [2:0]  record_select,
  output logic [20:0] record_rows,
  output logic [20:0] record_nulls,
  output logic [31:0] record_value_bytes,
  output logic [1:0]  record_flags,

  // Reads by a merge path, and the end of the frame being read
  input  logic        read,
  output logic [63:0] read_data,
  input  logic        frame_done,

  // Entries still queued for the stripe whose close record waits
  input  logic [1:0]  pending_tag,
  output logic        holds_pending,

  // Discard of the unfinished batch
  input  logic        discard,
  output logic        discard_clears
);

  localparam int QUEUE = 4;

  function automatic logic [1:0] region_of(input logic [1:0] kind);
    case (kind)
      KIND_VALIDITY: return 2'd0;
      KIND_VALUES:   return 2'd2;
      default:       return 2'd1;
    endcase
  endfunction

  // Queue entries
  typedef struct packed {
    logic        close;
    logic [1:0]  kind;
    logic [6:0]  words;
    logic [2:0]  tail_bytes;
    logic        buffer_last;
    logic [1:0]  slot;
  } entry_t;

  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] close_next;
  logic       queued;
  logic       push;
  entry_t     push_entry;
  entry_t     head;

  ram_distributed #(.WIDTH($bits(entry_t)), .DEPTH(QUEUE)) queue (
    .clk,
    .write_enable (push),
    .write_address(queue_write),
    .write_data   (push_entry),
    .read_address (queue_read),
    .read_data    (head)
  );

  // Valid and close bits of the head are registered, and a pop hides the
  // head for a cycle, so they never describe an entry already taken.
  always_ff @(posedge clk)
    if (rst) begin
      head_valid <= 1'b0;
      head_close <= 1'b0;
    end else begin
      head_valid <= queued && !pop && !discard;
      head_close <= head.close;
    end

  // Span contexts, two so that a new span can start behind the last one's
  // frames. The queue holds frames of at most two batches, the one with its
  // record taken and the one being written, so the head's context is the
  // record's while one is held.
  logic        current_context;
  logic [1:0]  context_tag [2];
  logic        record_full;
  logic        record_context;

  assign head_context   = record_full ? record_context : current_context;
  assign head_tag       = context_tag[head_context];
  assign span_context   = !current_context;
  assign span_ready     = !rst && (!queued || head_context == current_context);

  always_ff @(posedge clk)
    if (rst) current_context <= 1'b0;
    else if (span_take) current_context <= !current_context;

  always_ff @(posedge clk)
    if (span_take) context_tag[!current_context] <= span_tag;

  // The dispatcher ORs every lane's copy, so a copy is cleared unless its
  // lane was popped, which costs the flip-flops no logic
  always_ff @(posedge clk)
    if (!(pop && !head.close)) begin
      taken_kind        <= '0;
      taken_words       <= '0;
      taken_tail_bytes  <= '0;
      taken_buffer_last <= 1'b0;
      taken_context     <= 1'b0;
      taken_tag         <= '0;
    end else begin
      taken_kind        <= head.kind;
      taken_words       <= head.words;
      taken_tail_bytes  <= head.tail_bytes;
      taken_buffer_last <= head.buffer_last;
      taken_context     <= head_context;
      taken_tag         <= head_tag;
    end

  assign holds_pending = queued && (context_tag[head_context] == pending_tag
                                    || context_tag[current_context] == pending_tag);

  // Slots of the three buffer kinds
  logic [2:0]       open;
  logic [2:0][1:0]  slot;
  logic [2:0][6:0]  level;
  logic [2:0]       frame_due;
  logic [3:0]       free;
  logic [3:0]       unfinished;
  logic [1:0]       free_pick;
  logic [3:0]       free_next;
  logic [3:0]       unfinished_next;
  logic [6:0]       word_level;
  logic [6:0]       next_level;

  always_comb begin
    free_pick = 2'd3;
    for (int index = 2; index >= 0; index--)
      if (free[index]) free_pick = 2'(index);
  end

  // Word acceptance
  logic       word_take;
  logic       record_take;
  logic [1:0] word_region;
  logic       word_stored;
  logic       word_cut;
  logic       ready_word;

  assign word_take   = out_valid && out_ready;
  assign word_region = region_of(out_kind);
  assign word_stored = word_take && out_bytes != 0;

  // An empty last word stores nothing and cuts nothing. The lane sends one
  // only for an empty buffer, so no words of that buffer can be waiting.
  assign word_cut = word_stored && (frame_due[word_region] || out_last);

  assign out_ready   = ready_word;
  assign record_take = batch_valid && batch_ready;
  assign batch_ready = ready_word && !record_full && !word_take;

  // A close entry carries whatever the word fields hold, and nothing reads them
  always_comb begin
    push_entry.close       = record_take;
    push_entry.kind        = out_kind;
    push_entry.words       = word_level;
    push_entry.tail_bytes  = out_bytes[2:0];
    push_entry.buffer_last = out_last;
    push_entry.slot        = slot[word_region];
  end

  assign push = word_cut || record_take;

  // Record register, one batch at a time
  logic [20:0] held_rows;
  logic [20:0] held_nulls;
  logic [31:0] held_value_bytes;
  logic [1:0]  held_flags;

  always_ff @(posedge clk)
    if (rst) record_full <= 1'b0;
    else if (record_take) record_full <= 1'b1;
    else if (pop && head.close) record_full <= 1'b0;

  always_ff @(posedge clk)
    if (record_take) begin
      held_rows        <= batch_rows;
      held_nulls       <= batch_nulls;
      held_value_bytes <= batch_value_bytes;
      held_flags       <= batch_flags;
      record_context   <= current_context;
    end

  // The record writer ORs every lane's copy into the word it is writing, so
  // a field is cleared unless its lane and word are selected, which costs
  // the flip-flops no logic.
  always_ff @(posedge clk) begin
    if (!record_select[0]) begin
      record_rows  <= '0;
      record_nulls <= '0;
    end else begin
      record_rows  <= held_rows;
      record_nulls <= held_nulls;
    end

    if (!record_select[1]) record_value_bytes <= '0;
    else record_value_bytes <= held_value_bytes;

    if (!record_select[2]) record_flags <= '0;
    else record_flags <= held_flags;
  end

  // Storage. A slot is never written while a path reads it, so the RAM need
  // not resolve a read and a write of one address in a cycle.
  (* no_rw_check *) logic [63:0] storage [512];

  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [1:0] read_slot;
  logic [6:0] read_offset;

  assign word_level    = level[word_region];
  assign next_level    = word_level + 7'd1;
  assign write_address = {slot[word_region], word_level};
  assign read_address  = {read_slot, read_offset};

  always_ff @(posedge clk)
    if (word_stored) storage[write_address] <= out_data;

  always_ff @(posedge clk)
    if (read) read_data <= storage[read_address];

  always_ff @(posedge clk)
    if (pop && !head.close) begin
      read_slot   <= head.slot;
      read_offset <= '0;
    end else if (read) begin
      read_offset <= read_offset + 7'd1;
    end

  // Slot state. Only one kind at a time can be without a slot, because the
  // word that leaves it so drops the registered ready for the next cycle.
  logic [2:0] need;
  logic [2:0] open_next;

  always_comb
    for (int region = 0; region < 3; region++) begin
      need[region]      = !open[region] || (word_cut && word_region == 2'(region));
      open_next[region] = need[region] ? free != 0 : open[region];
    end

  always_ff @(posedge clk)
    if (rst) begin
      open       <= '1;
      slot       <= {2'd2, 2'd1, 2'd0};
      free       <= 4'b1000;
      unfinished <= '0;
      for (int region = 0; region < 3; region++) begin
        level[region]     <= '0;
        frame_due[region] <= 1'b0;
      end
    end else begin
      for (int region = 0; region < 3; region++) begin
        if (discard || (word_cut && word_region == 2'(region))) begin
          level[region]     <= '0;
          frame_due[region] <= 1'b0;
        end else if (word_stored && word_region == 2'(region)) begin
          level[region]     <= next_level;
          frame_due[region] <= next_level == 7'd127;
        end

        if (need[region]) begin
          open[region] <= free != 0;
          slot[region] <= free_pick;
        end
      end

      free       <= free_next;
      unfinished <= unfinished_next;
    end

  // The frames of the unfinished batch still queued are dropped with it
  always_comb begin
    free_next       = free;
    unfinished_next = unfinished;
    if (need != 0 && free != 0) free_next[free_pick] = 1'b0;
    if (frame_done) free_next[read_slot] = 1'b1;
    if (word_cut) unfinished_next[slot[word_region]] = 1'b1;
    if (pop && !head.close) unfinished_next[head.slot] = 1'b0;
    if (record_take) unfinished_next = '0;
    if (discard) begin
      free_next       = free_next | unfinished;
      unfinished_next = '0;
    end
  end

  // Queue pointers. The queue never holds more than three entries (two
  // frames while a kind waits for a slot, and one close), so it is empty
  // exactly when its pointers are equal. A discard drops the entries behind
  // a queued close entry, or all of them once the close has left.
  logic open_read;

  assign queued = queue_write != queue_read;

  always_ff @(posedge clk)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      open_read   <= 1'b0;
    end else if (discard) begin
      queue_write <= record_full ? close_next : queue_read;
      open_read   <= 1'b0;
    end else begin
      if (push) queue_write <= queue_write + 2'd1;
      if (pop) queue_read <= queue_read + 2'd1;
      if (record_take) open_read <= 1'b0;
      else if (pop && !head.close && !record_full) open_read <= 1'b1;
    end

  always_ff @(posedge clk)
    if (record_take) close_next <= queue_write + 2'd1;

  assign discard_clears = open_read;

  always_ff @(posedge clk)
    if (rst) ready_word <= 1'b0;
    else ready_word <= open_next == 3'b111 && !discard;

endmodule
