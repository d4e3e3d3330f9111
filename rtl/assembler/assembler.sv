// Batch assembler: lane output buffers, two merge paths and the record writer
//
// Each lane writes into its own output buffer, which cuts frames and queues
// them with the batch close entries. A dispatcher hands the oldest frame of
// the next lane in turn to whichever merge path is free, and keeps frame
// indexes, per-link frame counts, row groups and stripe numbers in small
// distributed RAM tables. Close records and register responses are written by
// a record writer that pushes the same words into both paths while both are
// idle, so a close record follows everything of its batch or stripe on each
// link. A stripe close copy that a link reset loses is written again into
// that link's path alone, and a complete copy that a link reset finds still in
// the path is turned failed on its way into the frame FIFO. Data frames of a
// stripe that a link resynchronisation failed are dropped there. Wide
// selections are ORs of registers that are zero unless selected.
module assembler
  import penacova_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Lane outputs
  input  logic [7:0]        out_valid,
  output logic [7:0]        out_ready,
  input  logic [7:0][1:0]   out_kind,
  input  logic [7:0][63:0]  out_data,
  input  logic [7:0][3:0]   out_bytes,
  input  logic [7:0]        out_last,
  input  logic [7:0]        batch_valid,
  output logic [7:0]        batch_ready,
  // Row groups are counted from the span context, so the lane's own copy is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][11:0]  batch_row_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][20:0]  batch_rows,
  input  logic [7:0][20:0]  batch_nulls,
  input  logic [7:0][31:0]  batch_value_bytes,
  input  logic [7:0][1:0]   batch_flags,

  // Span contexts from the scheduler
  input  logic              span_valid,
  input  logic [2:0]        span_lane,
  input  logic [1:0]        span_tag,
  input  logic [31:0]       span_stripe,
  input  logic [5:0]        span_column,
  input  logic [15:0]       span_orc_column,
  input  logic [11:0]       span_first_row_group,
  output logic [7:0]        span_ready,

  // Discard of a stopped lane's unfinished batch
  input  logic              discard_valid,
  output logic              discard_ready,
  input  logic [2:0]        discard_lane,

  // Stripe close records
  input  logic              close_valid,
  output logic              close_ready,
  input  logic              close_held,
  input  logic [1:0]        close_tag,
  input  logic [31:0]       close_stripe,
  input  logic              close_status,
  input  logic [7:0]        close_cause,
  input  logic [5:0]        close_column,
  input  logic [31:0]       close_row_group,
  input  logic [31:0]       close_rows,
  input  logic [1:0]        stripe_held,
  input  logic [1:0]        held_generation,
  output logic              fail_open,

  // Stripe closes as sent, for the registers
  output logic              stripe_closed,
  output logic              stripe_failed,
  output logic [7:0]        failure_cause,
  output logic [5:0]        failure_column,
  output logic [31:0]       failure_row_group,

  // Register responses
  input  logic              response_valid,
  output logic              response_ready,
  input  logic [15:0]       response_address,
  input  logic [7:0]        response_tag,
  input  logic [7:0]        response_status,
  input  logic [31:0]       response_data,

  // Frame FIFOs and link state
  output logic [1:0]        frame_valid,
  input  logic [1:0]        frame_ready,
  output logic [1:0][71:0]  frame_data,
  input  logic [1:0]        link_synced,
  input  logic [1:0]        link_resync,
  input  logic [1:0]        link_down,
  input  logic [1:0]        close_sent
);

  localparam logic [7:0] TYPE_DATA         = 8'd1;
  localparam logic [7:0] TYPE_BATCH_CLOSE  = 8'd2;
  localparam logic [7:0] TYPE_STRIPE_CLOSE = 8'd3;
  localparam logic [7:0] TYPE_RESPONSE     = 8'd4;
  localparam logic [7:0] TAG_PAYLOAD       = 8'h00;
  localparam logic [7:0] TAG_HEADER        = 8'h01;
  localparam logic [7:0] TAG_OFFSET        = 8'h02;
  localparam logic [7:0] TAG_LAST          = 8'h80;

  function automatic logic [1:0] region_of(input logic [1:0] kind);
    case (kind)
      KIND_VALIDITY: return 2'd0;
      KIND_VALUES:   return 2'd2;
      default:       return 2'd1;
    endcase
  endfunction

  // First set bit at or after a start position, wrapping: the requests at
  // or above the start are tried first, then all of them
  function automatic logic [3:0] lowest(input logic [7:0] requests);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (requests[bit_index]) return {1'b0, 3'(bit_index)};
    return 4'b1000;
  endfunction

  function automatic logic [3:0] rotate_pick(input logic [7:0] requests, input logic [2:0] start);
    logic [7:0] upper;
    upper = requests & (8'hFF << start);
    return upper != 0 ? lowest(upper) : lowest(requests);
  endfunction

  // Lane output buffers
  logic [7:0]        span_take;
  logic [7:0]        span_context;
  logic [7:0]        head_valid;
  logic [7:0]        head_close;
  logic [7:0][1:0]   taken_kind;
  logic [7:0][6:0]   taken_words;
  logic [7:0][2:0]   taken_tail_bytes;
  logic [7:0]        taken_buffer_last;
  logic [7:0]        taken_context;
  logic [7:0][1:0]   taken_tag;
  logic [7:0]        head_context;
  logic [7:0][1:0]   head_tag;
  logic [7:0]        pop;
  logic [7:0][2:0]   record_select;
  logic [7:0]        frame_done;
  logic [7:0][20:0]  record_rows;
  logic [7:0][20:0]  record_nulls;
  logic [7:0][31:0]  record_value_bytes;
  logic [7:0][1:0]   record_flags;
  logic [7:0]        read;
  logic [7:0][63:0]  read_data;
  logic [7:0]        holds_pending;
  logic [1:0]        pending_tag;
  logic [7:0]        lane_discard;
  logic [7:0]        discard_clears;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign span_take[lane] = span_valid && span_lane == 3'(lane);

    assembler_lane buffer (
      .clk, .rst,
      .out_valid           (out_valid[lane]),
      .out_ready           (out_ready[lane]),
      .out_kind            (out_kind[lane]),
      .out_data            (out_data[lane]),
      .out_bytes           (out_bytes[lane]),
      .out_last            (out_last[lane]),
      .batch_valid         (batch_valid[lane]),
      .batch_ready         (batch_ready[lane]),
      .batch_rows          (batch_rows[lane]),
      .batch_nulls         (batch_nulls[lane]),
      .batch_value_bytes   (batch_value_bytes[lane]),
      .batch_flags         (batch_flags[lane]),
      .span_take           (span_take[lane]),
      .span_tag            (span_tag),
      .span_ready          (span_ready[lane]),
      .span_context        (span_context[lane]),
      .head_valid          (head_valid[lane]),
      .head_close          (head_close[lane]),
      .head_context        (head_context[lane]),
      .head_tag            (head_tag[lane]),
      .pop                 (pop[lane]),
      .taken_kind          (taken_kind[lane]),
      .taken_words         (taken_words[lane]),
      .taken_tail_bytes    (taken_tail_bytes[lane]),
      .taken_buffer_last   (taken_buffer_last[lane]),
      .taken_context       (taken_context[lane]),
      .taken_tag           (taken_tag[lane]),
      .record_select       (record_select[lane]),
      .record_rows         (record_rows[lane]),
      .record_nulls        (record_nulls[lane]),
      .record_value_bytes  (record_value_bytes[lane]),
      .record_flags        (record_flags[lane]),
      .read                (read[lane]),
      .read_data           (read_data[lane]),
      .frame_done          (frame_done[lane]),
      .pending_tag         (pending_tag),
      .holds_pending       (holds_pending[lane]),
      .discard             (lane_discard[lane]),
      .discard_clears      (discard_clears[lane])
    );
  end

  // Stripe numbers by tag, and column index and ORC column id by lane and span context
  logic [1:0]  tag_address;
  logic [31:0] tag_stripe;
  logic [3:0]  context_address;
  logic [21:0] context_entry;

  ram_distributed #(.WIDTH(32), .DEPTH(4)) stripe_table (
    .clk,
    .write_enable (span_valid),
    .write_address(span_tag),
    .write_data   (span_stripe),
    .read_address (tag_address),
    .read_data    (tag_stripe)
  );

  ram_distributed #(.WIDTH(22), .DEPTH(16)) context_table (
    .clk,
    .write_enable (span_valid),
    .write_address({span_lane, span_context[span_lane]}),
    .write_data   ({span_orc_column, span_column}),
    .read_address (context_address),
    .read_data    (context_entry)
  );

  // Row group of the batch at the head of each lane and span context. A span
  // writes its first row group, and each batch close record moves it on.
  // Both share the write port, so the move waits while a span is written,
  // and the lane counts as busy until it is done.
  logic [11:0] row_group_value;
  logic        bump_pending;
  logic [3:0]  bump_address;
  logic [11:0] bump_value;

  ram_distributed #(.WIDTH(12), .DEPTH(16)) row_group_table (
    .clk,
    .write_enable (span_valid || bump_pending),
    .write_address(span_valid ? {span_lane, span_context[span_lane]} : bump_address),
    .write_data   (span_valid ? span_first_row_group : bump_value),
    .read_address (context_address),
    .read_data    (row_group_value)
  );

  // Close entry written in the last cycle, to leave its lane in this one
  logic       close_pop;
  logic [2:0] close_pop_lane;

  // Frames in the dispatcher's third stage, which reads the tables below,
  // and in its fourth, which writes them
  logic       count_valid_d;
  logic       frame_valid_d;
  logic [2:0] frame_lane;
  logic [1:0] frame_kind;

  // Frame index per lane and region, and data frames per link of each lane's batch
  logic        index_write;
  logic [4:0]  index_address;
  logic [20:0] index_value;
  logic [20:0] index_next;
  logic        count_write;
  logic [2:0]  count_address;
  logic [2:0]  count_read_address;
  logic [43:0] count_value;
  logic [43:0] count_next;

  // Validity needs 7 bits of frame index (2^20 rows), so it has a table of its own
  logic [1:0]  frame_region;
  logic [6:0]  validity_index;
  logic [20:0] buffer_index;

  assign frame_region = region_of(frame_kind);
  assign index_value  = frame_region == 2'd0 ? 21'(validity_index) : buffer_index;

  ram_distributed #(.WIDTH(7), .DEPTH(8)) validity_table (
    .clk,
    .write_enable (index_write && index_address[1:0] == 2'd0),
    .write_address(index_address[4:2]),
    .write_data   (index_next[6:0]),
    .read_address (frame_lane),
    .read_data    (validity_index)
  );

  ram_distributed #(.WIDTH(21), .DEPTH(16)) index_table (
    .clk,
    .write_enable (index_write && index_address[1:0] != 2'd0),
    .write_address({index_address[4:2], index_address[1]}),
    .write_data   (index_next),
    .read_address ({frame_lane, frame_region[1]}),
    .read_data    (buffer_index)
  );

  ram_distributed #(.WIDTH(44), .DEPTH(8)) count_table (
    .clk,
    .write_enable (count_write),
    .write_address(count_address),
    .write_data   (count_next),
    .read_address (count_read_address),
    .read_data    (count_value)
  );

  // Paths
  logic [1:0]       path_valid;
  logic [1:0]       path_ready;
  logic [1:0]       path_start;
  logic [1:0]       path_busy;
  logic [1:0]       path_end;
  logic [1:0]       advance;
  logic [1:0]       insert_valid;
  logic [71:0]      insert_data;
  logic [1:0][7:0]  path_read;
  logic [1:0][7:0]  path_lanes;
  logic [1:0][71:0] path_data;
  logic [7:0]       start_lane;
  logic [6:0]       start_words;
  logic [63:0]      start_header;
  logic [31:0]      start_offset;

  for (genvar path = 0; path < 2; path++) begin : gen_path
    assembler_path merge (
      .clk, .rst,
      .start       (path_start[path]),
      .start_lane  (start_lane),
      .start_words (start_words),
      .start_header(start_header),
      .start_offset(start_offset),
      .busy        (path_busy[path]),
      .frame_end   (path_end[path]),
      .read        (path_read[path]),
      .lane_data   (read_data),
      .advance     (advance[path]),
      .insert_valid(insert_valid[path]),
      .insert_data (insert_data),
      .frame_valid (path_valid[path]),
      .frame_ready (path_ready[path]),
      .frame_data  (path_data[path])
    );

    always_ff @(posedge clk)
      if (path_start[path]) path_lanes[path] <= start_lane;
  end

  assign read = path_read[0] | path_read[1];

  // A lane's frame slot comes free once its path has passed on the last word
  always_comb
    for (int lane = 0; lane < 8; lane++)
      frame_done[lane] = (path_end[0] && path_lanes[0][lane]) || (path_end[1] && path_lanes[1][lane]);

  // Lanes in use by a path, the dispatcher, the record writer or a discard
  typedef enum logic [2:0] {JOB_NONE, JOB_RESPONSE, JOB_LOAD, JOB_BATCH, JOB_STRIPE} job_e;

  job_e       job;
  logic [2:0] job_lane;
  logic       fetch_valid;
  logic [2:0] fetch_lane;
  logic       fetch_path;
  logic       frame_path;
  logic [7:0] lane_busy;
  logic [7:0] lane_locked;
  logic       discard_busy;
  logic       dispatching;

  assign dispatching = fetch_valid || frame_valid_d || count_valid_d;

  // Table clear after reset. Distributed RAM has no reset, and a lane's first
  // frame reads its frame index and link counts before anything has written
  // them, so every entry is zeroed while dispatch and records are held off.
  logic       clearing;
  logic [4:0] clear_slot;

  always_ff @(posedge clk)
    if (rst) begin
      clearing   <= 1'b1;
      clear_slot <= '0;
    end else if (clearing) begin
      clear_slot <= clear_slot + 5'd1;
      if (clear_slot == 5'd31) clearing <= 1'b0;
    end

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      lane_busy[lane] = (path_busy[0] && path_lanes[0][lane]) || (path_busy[1] && path_lanes[1][lane])
                     || (fetch_valid && fetch_lane == 3'(lane)) || (frame_valid_d && frame_lane == 3'(lane))
                     || ((job == JOB_LOAD || job == JOB_BATCH) && job_lane == 3'(lane))
                     || (close_pop && close_pop_lane == 3'(lane))
                     || (bump_pending && bump_address[3:1] == 3'(lane));
      lane_locked[lane] = discard_valid && discard_lane == 3'(lane);
    end

  logic [7:0] data_ready;
  logic [7:0] close_lanes;
  logic [1:0] path_idle;

  assign data_ready  = head_valid & ~head_close & ~lane_busy & ~lane_locked;
  assign close_lanes = head_valid & head_close & ~lane_busy & ~lane_locked;

  always_comb
    for (int path = 0; path < 2; path++)
      path_idle[path] = !path_busy[path] && !(fetch_valid && fetch_path == 1'(path))
                        && !(frame_valid_d && frame_path == 1'(path));

  // Stripe close waiting for its batches. The wait is judged a cycle late,
  // which is safe because no new entry of the stripe's tag can appear once
  // its close has been asked for.
  logic        pending_valid;
  logic        pending_written;
  logic        pending_held;
  logic [31:0] pending_stripe;
  logic        pending_status;
  logic [7:0]  pending_cause;
  logic [5:0]  pending_column;
  logic [31:0] pending_row_group;
  logic [31:0] pending_rows;
  logic [19:0] pending_batches;
  logic        pending_clear;
  logic        stripe_due;
  logic        stripe_quiet;
  logic        resync_now;

  assign stripe_quiet = holds_pending == 0;

  // Wanted work of the record writer holds back new data frames
  logic response_wanted;
  logic response_path;
  logic close_wanted;
  logic writer_free;

  logic stripe_waiting;

  assign stripe_waiting = pending_valid && !pending_written && !pending_clear && (!pending_held || stripe_quiet);

  // Close copies per link: pushed into the path and not yet started on the
  // wire, taken into the frame FIFO, and owed again after a link reset
  logic [1:0] close_unsent;
  logic [1:0] close_in_fifo;
  logic [1:0] copy_owed;
  logic       copy_link;

  assign copy_link = !copy_owed[0];

  always_ff @(posedge clk)
    if (rst) begin
      stripe_due   <= 1'b0;
      close_wanted <= 1'b0;
    end else begin
      stripe_due   <= stripe_waiting;
      close_wanted <= close_lanes != 0 || stripe_waiting || copy_owed != 0;
    end

  assign response_wanted = response_valid && link_synced != 0;
  assign response_path   = !link_synced[0];
  assign writer_free     = job == JOB_NONE && !dispatching && !discard_busy && !clearing;

  // Dispatch, first stage: a lane and a path
  logic [1:0] path_allowed;
  logic [3:0] data_pick;
  logic [2:0] data_turn;
  logic       prefer_path;
  logic       choose;
  logic       chosen_path;

  // A data frame never starts in the cycle that a record does, because the
  // registered close_wanted lags the record writer's own choice by a cycle.
  // Nor does one start while a discard waits, since the discard clears the
  // tables through the dispatcher's port.
  logic record_starting;

  always_comb
    for (int path = 0; path < 2; path++)
      path_allowed[path] = path_idle[path] && job == JOB_NONE && !discard_valid && !close_wanted && !clearing
                           && !record_starting && !(response_wanted && response_path == 1'(path));

  assign data_pick   = rotate_pick(data_ready, data_turn);
  assign choose      = !data_pick[3] && path_allowed != 0;
  assign chosen_path = path_allowed == 2'b11 ? prefer_path : path_allowed[1];

  always_ff @(posedge clk)
    if (rst) begin
      fetch_valid <= 1'b0;
      data_turn   <= '0;
      prefer_path <= 1'b0;
    end else begin
      fetch_valid <= choose;
      if (choose) begin
        fetch_lane <= data_pick[2:0];
        fetch_path <= chosen_path;
        data_turn  <= data_pick[2:0] + 3'd1;
        if (path_allowed == 2'b11) prefer_path <= !prefer_path;
      end
    end

  // Dispatch, second stage: the chosen lane's queue head, which the lane
  // registers for the OR below
  logic [6:0]  frame_words;
  logic [2:0]  frame_tail;
  logic        frame_last;
  logic        frame_context;
  logic [1:0]  frame_tag;

  always_ff @(posedge clk)
    if (rst) frame_valid_d <= 1'b0;
    else begin
      frame_valid_d <= fetch_valid;
      if (fetch_valid) begin
        frame_lane <= fetch_lane;
        frame_path <= fetch_path;
      end
    end

  always_comb begin
    frame_kind    = '0;
    frame_words   = '0;
    frame_tail    = '0;
    frame_last    = 1'b0;
    frame_context = 1'b0;
    frame_tag     = '0;
    for (int lane = 0; lane < 8; lane++) begin
      frame_kind    = frame_kind | taken_kind[lane];
      frame_words   = frame_words | taken_words[lane];
      frame_tail    = frame_tail | taken_tail_bytes[lane];
      frame_last    = frame_last | taken_buffer_last[lane];
      frame_context = frame_context | taken_context[lane];
      frame_tag     = frame_tag | taken_tag[lane];
    end
  end

  // Dispatch, third stage: the frame's header, offset and counts
  logic [10:0] frame_length;
  logic [31:0] frame_word3;

  assign frame_length = {1'b0, frame_words, 3'd0} + (frame_tail == 0 ? 11'd8 : 11'(frame_tail));
  assign frame_word3  = {frame_kind, context_entry[5:0], row_group_value, tag_stripe[11:0]};

  assign path_start   = {frame_valid_d && frame_path, frame_valid_d && !frame_path};
  assign start_lane   = 8'd1 << frame_lane;
  assign start_words  = frame_words;
  assign start_header = {frame_word3, 8'd0, 5'd0, frame_length, TYPE_DATA};
  assign start_offset = 32'(index_value) << 10;

  // Dispatch, fourth stage: the frame index and the link count written back.
  // The tables are read in the third stage and written here, which is safe
  // because a lane's next frame or close comes many cycles later.
  logic [2:0]  count_lane;
  logic        count_path;
  logic [4:0]  index_slot;
  logic        index_clear;
  logic [20:0] index_seen;
  logic [43:0] count_seen;

  always_ff @(posedge clk)
    if (rst) count_valid_d <= 1'b0;
    else begin
      count_valid_d <= frame_valid_d;
      if (frame_valid_d) begin
        count_lane  <= frame_lane;
        count_path  <= frame_path;
        index_slot  <= {frame_lane, region_of(frame_kind)};
        index_clear <= frame_last;
        index_seen  <= index_value;
        count_seen  <= count_value;
      end
    end

  // Record writer
  logic [2:0]  job_index;
  logic        job_path;
  logic        copy_job;
  logic [1:0]  job_tag;
  logic        job_context;
  logic [2:0]  close_turn;
  logic        job_push;
  logic        job_end;
  logic [19:0] tag_batches;

  // Lanes are looked at for a close entry one a cycle, which is quick enough
  // for one record a batch and needs no priority encoder
  logic close_here;

  assign close_here = close_lanes[close_turn];

  logic start_response;
  logic start_batch;
  logic start_stripe;
  logic start_copy;

  assign start_response = writer_free && response_wanted && path_idle[response_path];
  assign start_batch    = writer_free && !start_response && close_here && path_idle == 2'b11;
  assign start_stripe   = writer_free && !start_response && !close_here && stripe_due && path_idle == 2'b11;
  assign start_copy     = writer_free && !start_response && !close_here && !stripe_due && copy_owed != 0
                          && path_idle[copy_link];
  assign record_starting = start_batch || start_stripe || start_copy;

  // A record is pushed into both paths in the same cycle, or into the
  // path of a response or of an owed close copy alone.
  always_comb begin
    job_push = 1'b0;
    case (job)
      JOB_RESPONSE: job_push = advance[job_path];
      JOB_BATCH:    job_push = advance == 2'b11;
      JOB_STRIPE:   job_push = copy_job ? advance[job_path] : advance == 2'b11;
      default: ;
    endcase
  end

  assign job_end = job_push && job_index == (job == JOB_RESPONSE ? 3'd2 : 3'd5);

  always_comb begin
    insert_valid = '0;
    if (job == JOB_RESPONSE || copy_job) insert_valid[job_path] = job_push;
    else insert_valid = {2{job_push}};
  end

  // Every record starts with a load cycle, so the word registers below are
  // loaded from registered state and never from the start decision.
  job_e       job_next;
  job_e       job_after;
  logic [2:0] word_next;

  always_comb begin
    job_next  = job;
    word_next = job_index;
    case (job)
      JOB_NONE: begin
        word_next = '0;
        if (start_response || start_batch || start_stripe || start_copy) job_next = JOB_LOAD;
      end
      JOB_LOAD: job_next = job_after;
      default:
        if (job_push) begin
          word_next = job_index + 3'd1;
          if (job_end) job_next = JOB_NONE;
        end
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      job        <= JOB_NONE;
      job_index  <= '0;
      close_turn <= '0;
      copy_job   <= 1'b0;
    end else begin
      job       <= job_next;
      job_index <= word_next;
      if (!close_here || start_batch) close_turn <= close_turn + 3'd1;
      if (job == JOB_NONE) begin
        job_after <= start_response ? JOB_RESPONSE : start_batch ? JOB_BATCH : JOB_STRIPE;
        copy_job  <= start_copy;
        if (start_response) job_path <= response_path;
        else if (start_copy) job_path <= copy_link;
        if (!start_response && start_batch) begin
          job_lane    <= close_turn;
          job_tag     <= head_tag[close_turn];
          job_context <= head_context[close_turn];
        end
      end
    end

  // Record words. Each field is loaded into a register of its own in the
  // cycle before its word can be pushed and is zero at any other time, so a
  // word is the OR of the registers, and of the selected lane's record
  // fields, which the lane clears the same way. Every source holds still
  // until the record's last word: the response by its handshake, the stripe
  // close in the pending registers, and the batch close in the lane's
  // record, the tables and the table addresses.
  logic [15:0] word_type;
  logic [29:0] word_batch_header;
  logic [11:0] word_stripe_header;
  logic [63:0] word_response;
  logic [53:0] word_stripe_status;
  logic [21:0] word_count_a;
  logic [31:0] word_stripe_row_group;
  logic [19:0] word_stripe_batches;
  logic [15:0] word_orc_column;
  logic [21:0] word_count_b;
  logic [31:0] word_stripe_rows;
  logic [31:0] word_batch_stripe;

  // Word index of the next cycle, from registered state only
  logic [2:0] index_ahead;

  assign index_ahead = job_push ? job_index + 3'd1 : job_index;

  function automatic logic due(input job_e wanted, input logic [2:0] word);
    return (job == JOB_LOAD && job_after == wanted && word == 3'd0)
        || (job == wanted && index_ahead == word && !job_end);
  endfunction

  always_ff @(posedge clk) begin
    if (due(JOB_RESPONSE, 3'd0)) word_type <= {8'd8, TYPE_RESPONSE};
    else if (due(JOB_BATCH, 3'd0)) word_type <= {8'd32, TYPE_BATCH_CLOSE};
    else if (due(JOB_STRIPE, 3'd0)) word_type <= {8'd32, TYPE_STRIPE_CLOSE};
    else word_type <= '0;

    if (!due(JOB_BATCH, 3'd0)) word_batch_header <= '0;
    else word_batch_header <= {context_entry[5:0], row_group_value, tag_stripe[11:0]};

    if (!due(JOB_STRIPE, 3'd0)) word_stripe_header <= '0;
    else word_stripe_header <= pending_stripe[11:0];

    if (!due(JOB_RESPONSE, 3'd2)) word_response <= '0;
    else word_response <= {response_data, response_status, response_tag, response_address};

    if (!due(JOB_STRIPE, 3'd2)) word_stripe_status <= '0;
    else word_stripe_status <= {pending_column, pending_cause, 7'd0, pending_status, pending_stripe};

    if (!due(JOB_BATCH, 3'd3)) word_count_a <= '0;
    else word_count_a <= count_value[21:0];

    if (!due(JOB_STRIPE, 3'd3)) word_stripe_row_group <= '0;
    else word_stripe_row_group <= pending_row_group;

    if (due(JOB_STRIPE, 3'd3) && !copy_job) pending_batches <= pending_held ? tag_batches : '0;

    if (!due(JOB_STRIPE, 3'd3)) word_stripe_batches <= '0;
    else if (copy_job) word_stripe_batches <= pending_batches;
    else if (pending_held) word_stripe_batches <= tag_batches;
    else word_stripe_batches <= '0;

    if (!due(JOB_BATCH, 3'd4)) begin
      word_orc_column <= '0;
      word_count_b    <= '0;
    end else begin
      word_orc_column <= context_entry[21:6];
      word_count_b    <= count_value[43:22];
    end

    if (!due(JOB_STRIPE, 3'd4)) word_stripe_rows <= '0;
    else word_stripe_rows <= pending_rows;

    if (!due(JOB_BATCH, 3'd5)) word_batch_stripe <= '0;
    else word_batch_stripe <= tag_stripe;
  end

  // A lane's record field is selected from the word before its own, so the
  // select comes from registered state alone, and is masked here to its word
  always_comb
    for (int lane = 0; lane < 8; lane++)
      for (int field = 0; field < 3; field++)
        record_select[lane][field] = job == JOB_BATCH && job_lane == 3'(lane)
                                     && (job_index == 3'(field + 1) || job_index == 3'(field + 2));

  logic [20:0] any_rows;
  logic [20:0] any_nulls;
  logic [31:0] any_value_bytes;
  logic [1:0]  any_flags;

  always_comb begin
    any_rows        = '0;
    any_nulls       = '0;
    any_value_bytes = '0;
    any_flags       = '0;
    for (int lane = 0; lane < 8; lane++) begin
      any_rows        = any_rows | record_rows[lane];
      any_nulls       = any_nulls | record_nulls[lane];
      any_value_bytes = any_value_bytes | record_value_bytes[lane];
      any_flags       = any_flags | record_flags[lane];
    end
    if (job_index != 3'd2) begin
      any_rows  = '0;
      any_nulls = '0;
    end
    if (job_index != 3'd3) any_value_bytes = '0;
    if (job_index != 3'd4) any_flags = '0;
  end

  logic [63:0] job_word;

  assign job_word = {2'd0, word_batch_header, 16'd0, word_type}
                  | {20'd0, word_stripe_header, 32'd0}
                  | word_response
                  | {10'd0, word_stripe_status}
                  | {11'd0, any_nulls, 11'd0, any_rows}
                  | {10'd0, word_count_a, any_value_bytes}
                  | {12'd0, word_stripe_batches, word_stripe_row_group}
                  | {14'd0, any_flags, word_orc_column, 10'd0, word_count_b}
                  | {32'd0, word_stripe_rows}
                  | {32'd0, word_batch_stripe};

  always_comb
    case (job_index)
      3'd0:    insert_data = {TAG_HEADER, job_word};
      3'd1:    insert_data = {TAG_OFFSET, job_word};
      default: insert_data = {job_end ? TAG_LAST : TAG_PAYLOAD, job_word};
    endcase

  assign response_ready = job == JOB_RESPONSE && job_end;

  // Tables are read with the lane of the dispatch's third stage or of the
  // record being written, both registered. The close entry's own fields are
  // taken when its record is chosen.
  assign context_address = frame_valid_d ? {frame_lane, frame_context} : {job_lane, job_context};
  assign tag_address     = frame_valid_d ? frame_tag : job_tag;

  // Batches closed per stripe tag
  logic batch_closed;

  assign batch_closed  = job == JOB_BATCH && job_end;
  assign pending_clear = job == JOB_STRIPE && job_end && !copy_job;

  ram_distributed #(.WIDTH(20), .DEPTH(4)) batch_table (
    .clk,
    .write_enable (clearing || batch_closed || (pending_clear && pending_held)),
    .write_address(clearing ? clear_slot[1:0] : batch_closed ? job_tag : pending_tag),
    .write_data   (batch_closed && !clearing ? tag_batches + 20'd1 : 20'd0),
    .read_address (job == JOB_BATCH ? job_tag : pending_tag),
    .read_data    (tag_batches)
  );

  always_ff @(posedge clk)
    if (rst) bump_pending <= 1'b0;
    else if (batch_closed) begin
      bump_pending <= 1'b1;
      bump_address <= {job_lane, job_context};
      bump_value   <= row_group_value + 12'd1;
    end else if (!span_valid) begin
      bump_pending <= 1'b0;
    end

  // A written close entry leaves its lane a cycle later, off the paths'
  // advance, and the lane stays busy until then
  always_ff @(posedge clk)
    if (rst) close_pop <= 1'b0;
    else begin
      close_pop      <= batch_closed;
      close_pop_lane <= job_lane;
    end

  always_comb begin
    pop = '0;
    if (fetch_valid) pop[fetch_lane] = 1'b1;
    if (close_pop) pop[close_pop_lane] = 1'b1;
  end

  // Stripe close records, failed with cause 15 when a link resynchronised while open
  logic [1:0] resync_seen;
  logic       close_take;
  logic       resync_fails_close;

  // A link that drops out of sync has lost whatever its frame FIFO held, so
  // the fall of link_synced fails the open stripes at once. The resync event
  // itself arrives only after the link domain has woken again, by which time
  // a stripe could have closed complete over the lost frames.
  logic [1:0] synced_previous;

  always_ff @(posedge clk)
    if (rst) synced_previous <= '0;
    else synced_previous <= link_synced;

  assign resync_now         = link_resync != 0 || (synced_previous & ~link_synced) != 0;
  assign close_ready        = !pending_valid && !rst;
  assign close_take         = close_valid && close_ready;
  assign resync_fails_close = close_held && !close_status && (resync_now || resync_seen[close_tag[0]]);

  // Once the status word of a stripe record is loaded to be pushed, the record stands
  logic stripe_word_sent;

  assign stripe_word_sent = job == JOB_STRIPE && index_ahead >= 3'd2;

  logic pending_fail;

  // A complete record turns failed once a copy is owed again, and a failed
  // one is repeated as it was, so the copies on the two links still agree.
  // The owed copy is judged from registers alone, and never while the first
  // copy is being pushed.
  assign pending_fail = (close_take && resync_fails_close)
                     || (resync_now && pending_valid && !pending_written && !pending_status && !stripe_word_sent)
                     || (copy_owed != 0 && !pending_status && job != JOB_STRIPE);

  // The record stands until its copy has started on the wire on both links,
  // and no other stripe close is taken meanwhile
  always_ff @(posedge clk)
    if (rst) begin
      pending_valid   <= 1'b0;
      pending_written <= 1'b0;
      resync_seen     <= '0;
      fail_open       <= 1'b0;
    end else begin
      fail_open <= resync_now;
      if (resync_now) resync_seen <= resync_seen | stripe_held;

      if (close_take) begin
        pending_valid   <= 1'b1;
        pending_written <= 1'b0;
        if (close_held) resync_seen[close_tag[0]] <= 1'b0;
      end else begin
        if (pending_clear) pending_written <= 1'b1;
        if (pending_written && close_unsent == 0 && copy_owed == 0) pending_valid <= 1'b0;
      end
    end

  // A copy is lost once its header is in the frame FIFO, so a link reset
  // from then until the frame starts on the wire owes a failed copy on that
  // link. A copy still in the path is written into the emptied FIFO instead.
  logic [1:0] close_header_taken;
  logic [1:0] copy_header_pushed;

  always_comb
    for (int link = 0; link < 2; link++) begin
      close_header_taken[link] = frame_valid[link] && frame_ready[link] && path_data[link][71:64] == TAG_HEADER
                                 && path_data[link][7:0] == TYPE_STRIPE_CLOSE;
      copy_header_pushed[link] = job == JOB_STRIPE && job_push && job_index == 3'd0
                                 && (!copy_job || job_path == 1'(link));
    end

  always_ff @(posedge clk)
    if (rst) begin
      close_unsent  <= '0;
      close_in_fifo <= '0;
      copy_owed     <= '0;
    end else
      for (int link = 0; link < 2; link++) begin
        if (copy_header_pushed[link]) close_unsent[link] <= 1'b1;
        if (close_header_taken[link]) close_in_fifo[link] <= 1'b1;
        if (close_sent[link]) begin
          close_unsent[link]  <= 1'b0;
          close_in_fifo[link] <= 1'b0;
        end
        if (job == JOB_STRIPE && job_end && copy_job && job_path == 1'(link)) copy_owed[link] <= 1'b0;
        if (link_down[link] && close_in_fifo[link]) begin
          close_unsent[link]  <= 1'b0;
          close_in_fifo[link] <= 1'b0;
          copy_owed[link]     <= 1'b1;
        end
      end

  // A copy still in the path at a link reset enters the emptied FIFO, so a
  // complete one is rewritten there as a failed one, as an owed copy would
  // be written. The status word gets cause 15 and column 0, and the next
  // word row group 0. Only one close copy is ever in a path, so the first
  // stripe close header taken after the reset is that copy.
  logic [1:0]      copy_stale;
  logic [1:0][3:0] rewrite_step;
  logic [1:0]      rewrite_complete;

  always_ff @(posedge clk)
    if (rst) begin
      copy_stale   <= '0;
      rewrite_step <= '0;
    end else
      for (int link = 0; link < 2; link++) begin
        if (link_down[link] && (close_unsent[link] || copy_header_pushed[link]) && !close_in_fifo[link])
          copy_stale[link] <= 1'b1;

        if (frame_valid[link] && frame_ready[link]) rewrite_step[link] <= rewrite_step[link] << 1;
        if (close_header_taken[link] && copy_stale[link]) begin
          copy_stale[link]   <= 1'b0;
          rewrite_step[link] <= 4'b0001;
        end
      end

  always_ff @(posedge clk)
    for (int link = 0; link < 2; link++)
      if (rewrite_step[link][1]) rewrite_complete[link] <= !path_data[link][32];

  always_comb
    for (int link = 0; link < 2; link++) begin
      frame_data[link] = path_data[link];
      if (rewrite_step[link][1] && !path_data[link][32]) begin
        frame_data[link][32]    = 1'b1;
        frame_data[link][47:40] = 8'(CAUSE_EGRESS_RESYNC);
        frame_data[link][53:48] = '0;
      end
      if (rewrite_step[link][2] && rewrite_complete[link]) frame_data[link][31:0] = '0;
    end

  // Data frames of a stripe failed by a link resynchronisation are taken
  // from the path and dropped, on both links, from their header on. The
  // header is judged again in every cycle that it waits, so a frame held
  // behind a full or resetting frame FIFO is dropped as well. A tag stays
  // failed until the stripe's close record has gone out, which follows
  // every frame of the stripe on each link. A stripe released in the few
  // cycles before the core hears of a resynchronisation has its record
  // turned failed, and its tag is marked from the record too.
  logic [3:0]      tag_failed;
  logic [1:0][1:0] path_tag;
  logic [1:0]      path_dropping;
  logic [1:0]      path_header;
  logic [1:0]      drop_word;

  always_ff @(posedge clk)
    for (int path = 0; path < 2; path++)
      if (path_start[path]) path_tag[path] <= frame_tag;

  always_ff @(posedge clk)
    if (rst) tag_failed <= '0;
    else begin
      if (pending_valid && pending_held && pending_written && close_unsent == 0 && copy_owed == 0)
        tag_failed[pending_tag] <= 1'b0;
      if (resync_now && pending_valid && pending_held && !pending_written) tag_failed[pending_tag] <= 1'b1;
      if (close_take && close_held && resync_fails_close) tag_failed[close_tag] <= 1'b1;
      if (resync_now)
        for (int slot = 0; slot < 2; slot++)
          if (stripe_held[slot]) tag_failed[{held_generation[slot], 1'(slot)}] <= 1'b1;
    end

  always_comb
    for (int link = 0; link < 2; link++) begin
      path_header[link] = path_valid[link] && path_data[link][71:64] == TAG_HEADER;
      drop_word[link]   = path_header[link] ? path_data[link][7:0] == TYPE_DATA && tag_failed[path_tag[link]]
                                            : path_dropping[link];
      frame_valid[link] = path_valid[link] && !drop_word[link];
      path_ready[link]  = frame_ready[link] || drop_word[link];
    end

  always_ff @(posedge clk)
    if (rst) path_dropping <= '0;
    else
      for (int link = 0; link < 2; link++)
        if (path_valid[link] && drop_word[link]) path_dropping[link] <= !path_data[link][71];

  always_ff @(posedge clk)
    if (pending_fail) begin
      pending_status    <= 1'b1;
      pending_cause     <= 8'(CAUSE_EGRESS_RESYNC);
      pending_column    <= '0;
      pending_row_group <= '0;
    end else if (close_take) begin
      pending_status    <= close_status;
      pending_cause     <= close_cause;
      pending_column    <= close_column;
      pending_row_group <= close_row_group;
    end

  always_ff @(posedge clk)
    if (close_take) begin
      pending_held   <= close_held;
      pending_tag    <= close_tag;
      pending_stripe <= close_stripe;
      pending_rows   <= close_rows;
    end

  always_ff @(posedge clk)
    if (rst) stripe_closed <= 1'b0;
    else begin
      stripe_closed     <= pending_clear;
      stripe_failed     <= pending_status;
      failure_cause     <= pending_cause;
      failure_column    <= pending_column;
      failure_row_group <= pending_row_group;
    end

  // Discards, applied once no path or record is using the lane
  typedef enum logic [2:0] {
    DISCARD_IDLE, DISCARD_APPLY, DISCARD_CLEAR_0, DISCARD_CLEAR_1, DISCARD_CLEAR_2, DISCARD_DONE
  } discard_e;

  discard_e discard_state;

  assign discard_busy  = discard_state != DISCARD_IDLE;
  assign discard_ready = discard_state == DISCARD_DONE;

  always_comb begin
    lane_discard = '0;
    if (discard_state == DISCARD_APPLY) lane_discard[discard_lane] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) discard_state <= DISCARD_IDLE;
    else
      case (discard_state)
        DISCARD_IDLE:
          if (discard_valid && !lane_busy[discard_lane] && job == JOB_NONE && !dispatching && !record_starting
              && !clearing)
            discard_state <= DISCARD_APPLY;
        DISCARD_APPLY:
          if (discard_clears[discard_lane]) discard_state <= DISCARD_CLEAR_0;
          else discard_state <= DISCARD_DONE;
        DISCARD_CLEAR_0: discard_state <= DISCARD_CLEAR_1;
        DISCARD_CLEAR_1: discard_state <= DISCARD_CLEAR_2;
        DISCARD_CLEAR_2: discard_state <= DISCARD_DONE;
        default:         discard_state <= DISCARD_IDLE;
      endcase

  // Table ports: the dispatcher reads in its third stage and writes in its
  // fourth, and the record writer and the discard use them in between
  assign count_read_address = frame_valid_d ? frame_lane : job_lane;

  // A batch close never meets a discard, which holds the record writer off,
  // so the batch close drives only the count table's write enable and the
  // data and addresses do not wait for it.
  always_comb begin
    index_write   = 1'b0;
    index_address = index_slot;
    index_next    = index_clear ? 21'd0 : index_seen + 21'd1;
    count_write   = batch_closed;
    count_address = job_lane;
    count_next    = '0;
    if (clearing) begin
      index_address = clear_slot;
      count_address = clear_slot[2:0];
      index_write   = 1'b1;
      count_write   = 1'b1;
      index_next    = '0;
    end else if (count_valid_d) begin
      count_address = count_lane;
      count_next    = count_seen;
      index_write   = 1'b1;
      count_write   = 1'b1;
      if (count_path) count_next[43:22] = count_seen[43:22] + 22'd1;
      else count_next[21:0] = count_seen[21:0] + 22'd1;
    end else if (discard_busy) begin
      count_address = discard_lane;
      index_next    = '0;
      case (discard_state)
        DISCARD_CLEAR_0: begin
          index_address = {discard_lane, 2'd0};
          index_write   = 1'b1;
          count_write   = 1'b1;
        end
        DISCARD_CLEAR_1: begin
          index_address = {discard_lane, 2'd1};
          index_write   = 1'b1;
        end
        DISCARD_CLEAR_2: begin
          index_address = {discard_lane, 2'd2};
          index_write   = 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
