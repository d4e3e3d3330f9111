// Stripe scheduler: descriptor checks, spans, lane assignment and stripe close
//
// Each stripe buffer is a slot that a ready event fills. The checker takes the
// slots' stripes in arrival order, the cutter then cuts a passed stripe into
// spans, and the issuer reads each span's column and position entries and
// gives it to an idle lane, preferring the lane that holds the column's
// dictionary. A stripe closes once its spans have all ended, or once every
// lane of it has stopped after a failure, and its buffer is released after
// the assembler has taken the close record.
module scheduler
  import penacova_pkg::*;
#(
  // A span target below 64 KiB would make the seek and refill at a span's
  // start a large share of its decode time. Testbenches lower it to cut
  // small stripes into many spans.
  parameter int MIN_TARGET = 65_536
) (
  input  logic                 clk,
  input  logic                 rst,

  // Stripe events and release, core side of the sdram unit
  input  logic                 event_valid,
  output logic                 event_ready,
  input  logic                 event_dropped,
  input  logic                 event_buffer,
  input  logic [31:0]          event_stripe,
  input  logic [31:0]          event_length,
  input  logic [7:0]           event_cause,
  input  logic [23:0]          event_frame,
  input  logic                 memory_lost,
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic                 release_buffer,

  // Descriptor reads, source 8
  output logic                 read_request_valid,
  input  logic                 read_request_ready,
  output logic [1:0]           read_request_stream,
  output logic [26:0]          read_request_address,
  output logic [5:0]           read_request_words,
  input  logic                 read_data_valid,
  input  logic [1:0]           read_data_stream,
  input  logic [127:0]         read_data,

  // Span command, shared by the lanes
  output logic [7:0]           command_valid,
  input  logic [7:0]           command_ready,
  output logic [26:0]          stream_area_base,
  output logic [5:0]           column_index,
  output logic                 encoding,
  output logic                 has_present,
  output logic [31:0]          dictionary_size,
  output logic                 dictionary_batch,
  output logic                 dictionary_resident,
  output logic [25:0]          stream_offset [4],
  output logic [25:0]          stream_length [4],
  output logic [11:0]          first_row_group,
  output logic [11:0]          row_group_count,
  output logic [25:0]          present_offset,
  output logic [7:0]           present_discard_bytes,
  output logic [2:0]           present_discard_bits,
  output logic [25:0]          length_offset,
  output logic [25:0]          data_offset,
  output logic [8:0]           rle_discard,

  // Row counts
  output logic [7:0]           rows_valid,
  input  logic [7:0]           rows_ready,
  output logic [7:0][20:0]     rows_count,

  // Span ends, the abort name being the lane specification's
  /* verilator lint_off SYMRSVDWORD */
  output logic [7:0]           abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [7:0]           lane_reset,
  input  logic [7:0]           done_valid,
  input  logic [7:0]           done_failed,
  input  logic [7:0][3:0]      done_cause,
  input  logic [7:0][11:0]     done_row_group,

  // Span contexts and discards to the assembler
  output logic                 span_valid,
  output logic [2:0]           span_lane,
  output logic [1:0]           span_tag,
  output logic [31:0]          span_stripe,
  output logic [5:0]           span_column,
  output logic [15:0]          span_orc_column,
  output logic [11:0]          span_first_row_group,
  input  logic [7:0]           span_ready,
  output logic                 discard_valid,
  input  logic                 discard_ready,
  output logic [2:0]           discard_lane,

  // Stripe close records to the assembler
  output logic                 close_valid,
  input  logic                 close_ready,
  output logic                 close_held,
  output logic [1:0]           close_tag,
  output logic [31:0]          close_stripe,
  output logic                 close_status,
  output logic [7:0]           close_cause,
  output logic [5:0]           close_column,
  output logic [31:0]          close_row_group,
  output logic [31:0]          close_rows,
  output logic [1:0]           stripe_held,
  output logic [1:0]           held_generation,
  input  logic                 fail_open,

  // LANE_STATUS registers
  output logic [7:0][31:0]     lane_status
);

  // Slots, one per stripe buffer
  typedef enum logic [2:0] {
    S_IDLE, S_CHECK_WAIT, S_CHECK, S_CUT_WAIT, S_CUT, S_RUN, S_CLOSE, S_RELEASE
  } slot_e;

  slot_e       slot_state [2];
  logic [1:0]  generation;
  logic [31:0] slot_stripe [2];
  logic [31:0] slot_length [2];
  logic [1:0]  slot_failed;
  logic [1:0]  slot_lost;
  logic [3:0]  slot_cause [2];
  logic [5:0]  slot_column [2];
  logic [11:0] slot_row_group [2];
  logic [22:0] slot_size [2];
  logic [6:0]  slot_columns [2];
  logic [11:0] slot_row_groups [2];
  logic [22:0] slot_row_table [2];
  logic [22:0] slot_position_table [2];
  logic [31:0] slot_rows [2];
  logic [4:0]  slot_queued [2];
  logic        older;

  function automatic logic [1:0] tag_of(input logic buffer, input logic [1:0] generations);
    return {generations[buffer], buffer};
  endfunction

  // One reader for the engines: 0 checker, 1 cutter, 2 issuer, 3 row counts.
  // The row counts come first because a lane waits on them.
  logic [3:0]        reader_job_valid;
  logic [3:0]        reader_job_ready;
  logic [3:0][23:0]  reader_job_address;
  logic [3:0][5:0]   reader_job_units;
  logic [3:0]        reader_unit_valid;
  logic [127:0]      reader_unit;
  // Only the checker and the cutter wait for their reads to drain
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        reader_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              flush;

  assign flush = memory_lost;

  scheduler_reader reader (
    .clk, .rst, .flush,
    .job_valid      (reader_job_valid),
    .job_ready      (reader_job_ready),
    .job_address    (reader_job_address),
    .job_units      (reader_job_units),
    .request_valid  (read_request_valid),
    .request_ready  (read_request_ready),
    .request_address(read_request_address),
    .request_words  (read_request_words),
    .data_valid     (read_data_valid),
    .data           (read_data),
    .unit_valid     (reader_unit_valid),
    .unit           (reader_unit),
    .pending        (reader_pending)
  );

  // Every descriptor read is on stream 0, so the stream of read data is not looked at
  assign read_request_stream = 2'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_stream;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_stream = read_data_stream;

  // Stripe events
  logic        drop_pending;
  logic [31:0] drop_stripe;
  logic [7:0]  drop_cause;
  logic [23:0] drop_frame;
  logic        event_take;

  // An event is held in a register until its slot or the drop record is
  // free, so the handshake never waits on the slot states
  logic        held_valid;
  logic        held_dropped;
  logic        held_buffer;
  logic [31:0] held_stripe;
  logic [31:0] held_length;
  logic [7:0]  held_cause;
  logic [23:0] held_frame;
  logic        held_ahead;
  logic [31:0] held_gap;
  logic [31:0] held_gap_next;
  logic        held_fence;
  logic [4:0]  held_span;

  // Next stripe number expected from the events. It is kept through a core
  // reset, so it starts from its configuration value only.
  logic [31:0] expected;
  logic        expected_valid;

  initial expected_valid = 1'b0;

  // The held event is the only writer of the expected number, so it starts
  // empty to keep the first clock edge from taking a start-up value
  initial held_valid = 1'b0;

  // Fence closes, counted down through the drop record
  logic        fence_start;
  logic [31:0] fence_end;
  logic [4:0]  fence_count;
  logic [4:0]  drop_left;

  // The slot's idle state is taken a cycle late to keep the slot state decode
  // off the path into the slot states. A slot leaves S_IDLE only by taking the
  // held event, and the register is empty in the next cycle, so no second
  // event can see the stale flag.
  logic [1:0] slot_idle;

  always_ff @(posedge clk)
    for (int slot = 0; slot < 2; slot++) slot_idle[slot] <= slot_state[slot] == S_IDLE;

  assign event_ready = !held_valid && !memory_lost && !rst;
  assign event_take  = held_valid && !memory_lost && !fence_start
                    && (held_dropped ? !drop_pending : slot_idle[held_buffer]);

  always_ff @(posedge clk)
    if (rst || memory_lost) held_valid <= 1'b0;
    else if (event_valid && event_ready) begin
      held_valid   <= 1'b1;
      held_dropped <= event_dropped;
      held_buffer  <= event_buffer;
      held_stripe  <= event_stripe;
      held_length  <= event_length;
      held_cause   <= event_cause;
      held_frame   <= event_frame;
      held_gap     <= held_gap_next;
      held_ahead   <= !expected_valid || !held_gap_next[31];
    end else if (event_take) begin
      held_valid <= 1'b0;
    end

  // A fence fails every number from the expected one up to its own, but no
  // more than its span, which is at most 16 and never reaches below the
  // first number that ingress named. Any other event moves the expected
  // number past its own unless it names an older stripe, as the cause-14
  // reports of a core reset do. An event lost in the handshake or in the
  // held register by an sdram reset therefore leaves the number behind, and
  // the next fence closes it.
  assign held_gap_next = event_stripe - expected;
  assign held_fence    = held_dropped && held_cause[7];
  assign held_span     = held_frame[4:0];

  always_ff @(posedge clk)
    if (event_take) begin
      if (held_fence) begin
        if (held_span != '0) begin
          expected       <= held_stripe;
          expected_valid <= 1'b1;
        end
      end else if (held_ahead) begin
        expected       <= held_stripe + 1'b1;
        expected_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    fence_start <= !rst && event_take && held_fence;
    fence_end   <= held_stripe;
    if (!expected_valid || (!held_gap[31] && (held_gap[31:5] != '0 || held_gap[4:0] >= held_span)))
      fence_count <= held_span;
    else if (held_gap[31])
      fence_count <= '0;
    else
      fence_count <= held_gap[4:0];
  end

  // Checker
  logic        check_start;
  logic        check_slot;
  logic        check_busy;
  logic        check_done;
  logic        check_passed;
  logic [5:0]  check_column;
  logic [11:0] check_row_group;
  logic [22:0] check_size;
  logic [6:0]  check_columns;
  logic [11:0] check_row_groups;
  logic [22:0] check_row_table;
  logic [22:0] check_position_table;
  logic        check_pick;

  // The older stripe is checked first. The slot is picked a cycle ahead, and
  // the start tests only that slot, to keep the pick off the slot state enables.
  always_ff @(posedge clk)
    if (slot_state[older] == S_CHECK_WAIT) check_pick <= older;
    else check_pick <= !older;

  assign check_start = !check_busy && slot_state[check_pick] == S_CHECK_WAIT && !slot_failed[check_pick];

  scheduler_check check (
    .clk, .rst, .flush,
    .start          (check_start),
    .start_buffer   (check_pick),
    .start_length   (slot_length[check_pick]),
    .start_stripe   (slot_stripe[check_pick]),
    .abort          (check_busy && slot_failed[check_slot]),
    .busy           (check_busy),
    .done           (check_done),
    .passed         (check_passed),
    .fail_column    (check_column),
    .fail_row_group (check_row_group),
    .descriptor_size(check_size),
    .column_count   (check_columns),
    .row_group_count(check_row_groups),
    .row_group_table(check_row_table),
    .position_table (check_position_table),
    .job_valid      (reader_job_valid[0]),
    .job_ready      (reader_job_ready[0]),
    .job_address    (reader_job_address[0]),
    .job_units      (reader_job_units[0]),
    .unit_valid_in  (reader_unit_valid[0]),
    .unit_in        (reader_unit),
    .reader_pending (reader_pending[0])
  );

  // Cutter and the span queue
  logic        cut_start;
  logic        cut_slot;
  logic        cut_busy;
  logic        cut_done;
  logic [31:0] cut_rows;
  logic        cut_pick;
  logic        cut_span_valid;
  logic        cut_span_dictionary;
  logic [5:0]  cut_span_column;
  logic [11:0] cut_span_first;
  logic [11:0] cut_span_count;
  logic [22:0] cut_span_position;
  logic [4:0]  span_count;
  logic        span_room;

  always_ff @(posedge clk)
    if (slot_state[older] == S_CUT_WAIT) cut_pick <= older;
    else cut_pick <= !older;

  assign cut_start = !cut_busy && slot_state[cut_pick] == S_CUT_WAIT && !slot_failed[cut_pick];
  // Room for the eight spans of a row group and one leaving its register
  assign span_room = span_count <= 5'd7;

  scheduler_cut #(.MIN_TARGET(MIN_TARGET)) cut (
    .clk, .rst, .flush,
    .start                (cut_start),
    .start_buffer         (cut_pick),
    .start_columns        (slot_columns[cut_pick]),
    .start_row_groups     (slot_row_groups[cut_pick]),
    .start_row_group_table(slot_row_table[cut_pick]),
    .start_position_table (slot_position_table[cut_pick]),
    .abort                (cut_busy && slot_failed[cut_slot]),
    .busy                 (cut_busy),
    .done                 (cut_done),
    .selected_rows        (cut_rows),
    .span_valid           (cut_span_valid),
    .span_dictionary      (cut_span_dictionary),
    .span_column          (cut_span_column),
    .span_first           (cut_span_first),
    .span_count           (cut_span_count),
    .span_position        (cut_span_position),
    .span_room            (span_room),
    .job_valid            (reader_job_valid[1]),
    .job_ready            (reader_job_ready[1]),
    .job_address          (reader_job_address[1]),
    .job_units            (reader_job_units[1]),
    .unit_valid_in        (reader_unit_valid[1]),
    .unit_in              (reader_unit),
    .reader_pending       (reader_pending[1])
  );

  typedef struct packed {
    logic [1:0]  tag;
    logic        dictionary;
    logic [5:0]  column;
    logic [11:0] first;
    logic [11:0] count;
    logic [22:0] position;
  } span_t;

  span_t span_head;
  logic  span_pop;
  logic  span_waiting;

  fifo_distributed #(.WIDTH($bits(span_t)), .DEPTH(16)) span_queue (
    .clk,
    .rst,
    .flush    (flush),
    .push     (cut_span_valid),
    .push_data({tag_of(cut_slot, generation), cut_span_dictionary, cut_span_column, cut_span_first,
                cut_span_count, cut_span_position}),
    .pop      (span_pop),
    .not_empty(span_waiting),
    .head     (span_head),
    .count    (span_count)
  );

  // Issuer: the head span's column and position entries, then a lane
  typedef enum logic [2:0] {I_IDLE, I_COLUMN, I_POSITION, I_DATA, I_READY, I_GO, I_OFFER} issue_e;

  issue_e      issue_state;
  span_t       issue_span;
  logic [1:0]  issue_unit;
  logic        issue_slot;
  logic        issue_drop;
  logic        issue_sent;
  logic        issue_oversize;
  logic        issue_present;
  logic [15:0] issue_orc_column;
  logic [7:0]  issue_choice;
  logic [2:0]  issue_pick;
  logic [2:0]  issue_lane;
  logic        issue_holder;
  logic        issue_span_encoding;

  assign issue_slot = issue_span.tag[0];
  assign span_pop   = issue_state == I_IDLE && span_waiting && !flush;

  always_comb begin
    reader_job_valid[2]   = 1'b0;
    reader_job_address[2] = {issue_slot, 10'd0, issue_span.column + 7'd1, 6'd0};
    reader_job_units[2]   = 6'd3;
    case (issue_state)
      I_COLUMN: reader_job_valid[2] = 1'b1;
      I_POSITION: begin
        reader_job_valid[2]   = !issue_span.dictionary;
        reader_job_address[2] = {issue_slot, issue_span.position};
        reader_job_units[2]   = 6'd1;
      end
      default: ;
    endcase
  end

  // Lanes
  typedef enum logic [2:0] {L_FREE, L_OFFER, L_RUN, L_STOP, L_DISCARD} lane_e;

  lane_e       lane_state [8];
  logic [1:0]  lane_tag [8];
  logic [5:0]  lane_column [8];
  logic [11:0] lane_first [8];
  logic [7:0]  resident_valid;
  logic [1:0]  resident_tag [8];
  logic [5:0]  resident_column [8];
  logic [7:0]  rows_pending;
  logic [7:0]  rows_stop;

  // Lane choice: the holder of the column's dictionary, else a lane holding
  // none, else the lowest idle lane. A lane left out of a build is never ready.
  logic [7:0] lane_idle;
  logic [7:0] lane_holder;
  logic [7:0] lane_empty;
  logic       dictionary_span;

  assign dictionary_span = issue_span_encoding && !issue_span.dictionary && !issue_oversize;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      lane_idle[lane]   = lane_state[lane] == L_FREE && span_ready[lane] && command_ready[lane];
      lane_holder[lane] = lane_idle[lane] && dictionary_span && resident_valid[lane]
                       && resident_tag[lane] == issue_span.tag && resident_column[lane] == issue_span.column;
      lane_empty[lane]  = lane_idle[lane] && !resident_valid[lane];
    end

  // The candidates are registered, and a span waits a cycle in I_READY for
  // them to reflect its own column. A lane stays idle and ready once it is,
  // since only we start it and the assembler lowers span_ready only when it
  // takes a span.
  logic issue_settled;
  logic choice_holds;

  always_ff @(posedge clk) begin
    issue_choice  <= lane_holder != 0 ? lane_holder : lane_empty != 0 ? lane_empty : lane_idle;
    choice_holds  <= lane_holder != 0;
    issue_settled <= issue_state == I_READY;
  end

  always_comb begin
    issue_pick = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (issue_choice[lane]) issue_pick = 3'(lane);
  end

  // The lane is chosen a cycle before the span is sent, off the wide fanout of the send
  always_ff @(posedge clk)
    if (issue_state == I_READY) begin
      issue_lane   <= issue_pick;
      issue_holder <= choice_holds;
    end

  assign issue_sent = issue_state == I_GO && !slot_failed[issue_slot];
  assign issue_drop = ((issue_state == I_READY || issue_state == I_GO) && slot_failed[issue_slot])
                   || (span_pop && slot_failed[span_head.tag[0]]);

  always_ff @(posedge clk)
    if (rst || flush) begin
      issue_state <= I_IDLE;
    end else
      case (issue_state)
        I_IDLE:
          if (span_pop) begin
            issue_span  <= span_head;
            if (!slot_failed[span_head.tag[0]]) issue_state <= I_COLUMN;
          end

        I_COLUMN:
          if (reader_job_ready[2]) begin
            issue_unit  <= '0;
            if (issue_span.dictionary) issue_state <= I_DATA;
            else issue_state <= I_POSITION;
          end

        // The column entry can arrive before the position job is taken
        I_POSITION: begin
          if (reader_unit_valid[2]) issue_unit <= issue_unit + 2'd1;
          if (reader_job_ready[2]) issue_state <= I_DATA;
        end

        I_DATA:
          if (reader_unit_valid[2]) begin
            issue_unit <= issue_unit + 2'd1;
            if (issue_unit == (issue_span.dictionary ? 2'd2 : 2'd3)) issue_state <= I_READY;
          end

        I_READY:
          if (issue_drop) issue_state <= I_IDLE;
          else if (issue_settled && issue_choice != 0) issue_state <= I_GO;

        I_GO:
          if (issue_drop) issue_state <= I_IDLE;
          else issue_state <= I_OFFER;

        default:
          if (command_valid == 0) issue_state <= I_IDLE;
      endcase

  // Command fields from the column entry and the position entry. Offsets and
  // lengths have passed the check against a stream area of at most 48 MiB, so
  // their top six bits are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] issue_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_data = reader_unit;

  always_ff @(posedge clk) begin
    if (issue_state == I_COLUMN) begin
      present_offset        <= '0;
      present_discard_bytes <= '0;
      present_discard_bits  <= '0;
      length_offset         <= '0;
      data_offset           <= '0;
      rle_discard           <= '0;
    end
    if ((issue_state == I_POSITION || issue_state == I_DATA) && reader_unit_valid[2])
      case (issue_unit)
        2'd0: begin
          issue_orc_column <= issue_data[15:0];
          issue_span_encoding <= issue_data[16];
          issue_present    <= issue_data[24];
          dictionary_size  <= issue_data[63:32];
          stream_offset[0] <= issue_data[89:64];
          stream_length[0] <= issue_data[121:96];
        end
        2'd1: begin
          stream_offset[1] <= issue_data[25:0];
          stream_length[1] <= issue_data[57:32];
          stream_offset[2] <= issue_data[89:64];
          stream_length[2] <= issue_data[121:96];
        end
        2'd2: begin
          stream_offset[3] <= issue_data[25:0];
          stream_length[3] <= issue_data[57:32];
        end
        default: begin
          present_offset        <= issue_data[25:0];
          length_offset         <= issue_data[57:32];
          data_offset           <= issue_data[89:64];
          present_discard_bytes <= issue_data[103:96];
          present_discard_bits  <= issue_data[106:104];
          rle_discard           <= issue_data[120:112];
        end
      endcase
  end

  // Oversize, over 4,096 entries or 16,384 bytes, is decided as the column
  // entry's last unit arrives
  always_ff @(posedge clk)
    if ((issue_state == I_POSITION || issue_state == I_DATA) && reader_unit_valid[2] && issue_unit == 2'd2)
      issue_oversize <= issue_span_encoding
                     && (dictionary_size[31:13] != 0 || (dictionary_size[12] && dictionary_size[11:0] != 0)
                         || issue_data[63:47] != 0 || (issue_data[46] && issue_data[45:32] != 0));

  assign stream_area_base = {issue_slot, 3'd0, slot_size[issue_slot]};
  assign column_index     = issue_span.column;
  assign encoding         = issue_span_encoding;
  assign has_present      = issue_present;
  assign dictionary_batch = issue_span.dictionary;
  assign first_row_group  = issue_span.first;
  assign row_group_count  = issue_span.count;

  // Span context to the assembler, with the command
  always_ff @(posedge clk)
    if (rst) span_valid <= 1'b0;
    else begin
      span_valid <= issue_sent;
      if (issue_sent) begin
        span_lane            <= issue_lane;
        span_tag             <= issue_span.tag;
        span_stripe          <= slot_stripe[issue_slot];
        span_column          <= issue_span.column;
        span_orc_column      <= issue_orc_column;
        span_first_row_group <= issue_span.first;
        dictionary_resident  <= issue_holder;
      end
    end

  // Lane failures are held per lane and passed on one a cycle, the lowest lane
  // first, so two failing lanes never need two selections. A failed lane
  // stays stopped until its failure has been passed on.
  logic [7:0]       failure_held;
  logic [7:0][3:0]  failure_cause;
  logic [7:0][11:0] failure_row_group;
  logic             failure_any;
  logic [2:0]       failure_lane;
  logic             lane_fail;
  logic             lane_fail_slot;
  logic [3:0]       lane_fail_cause;
  logic [5:0]       lane_fail_column;
  logic [11:0]      lane_fail_row_group;

  always_comb begin
    failure_any  = failure_held != 0;
    failure_lane = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (failure_held[lane]) failure_lane = 3'(lane);
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      if (rst || memory_lost) failure_held[lane] <= 1'b0;
      else if (lane_state[lane] == L_RUN && done_valid[lane] && done_failed[lane]) begin
        failure_held[lane]      <= 1'b1;
        failure_cause[lane]     <= done_cause[lane];
        failure_row_group[lane] <= done_row_group[lane];
      end else if (failure_any && failure_lane == 3'(lane)) begin
        failure_held[lane] <= 1'b0;
      end

  always_ff @(posedge clk) begin
    lane_fail           <= !rst && !memory_lost && failure_any;
    lane_fail_slot      <= lane_tag[failure_lane][0];
    lane_fail_cause     <= failure_cause[failure_lane];
    lane_fail_column    <= lane_column[failure_lane];
    lane_fail_row_group <= failure_row_group[failure_lane];
  end

  // Lane states
  logic [2:0] discard_owner;
  logic       discard_busy;
  logic [7:0] lane_of_slot [2];

  always_comb
    for (int slot = 0; slot < 2; slot++)
      for (int lane = 0; lane < 8; lane++)
        lane_of_slot[slot][lane] = lane_state[lane] != L_FREE && lane_tag[lane][0] == 1'(slot);

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      rows_stop[lane]  = lane_state[lane] == L_RUN
                      && (done_valid[lane] || slot_failed[lane_tag[lane][0]] || memory_lost);
    end

  always_ff @(posedge clk)
    if (rst) begin
      for (int lane = 0; lane < 8; lane++) lane_state[lane] <= L_FREE;
      command_valid <= '0;
      abort         <= '0;
      lane_reset    <= '0;
      discard_busy  <= 1'b0;
    end else begin
      lane_reset <= {8{memory_lost}};
      abort      <= '0;

      for (int lane = 0; lane < 8; lane++)
        case (lane_state[lane])
          L_FREE:
            if (issue_sent && issue_lane == 3'(lane)) begin
              lane_state[lane]    <= L_OFFER;
              command_valid[lane] <= 1'b1;
              lane_tag[lane]      <= issue_span.tag;
              lane_column[lane]   <= issue_span.column;
              lane_first[lane]    <= issue_span.first;
            end

          L_OFFER:
            if (command_ready[lane] || memory_lost) begin
              command_valid[lane] <= 1'b0;
              if (memory_lost) lane_state[lane] <= L_STOP;
              else lane_state[lane] <= L_RUN;
            end

          L_RUN:
            if (rows_stop[lane]) begin
              lane_state[lane] <= L_STOP;
              abort[lane]      <= !done_valid[lane];
            end

          L_STOP:
            if (command_ready[lane] && !rows_pending[lane] && !failure_held[lane] && !lane_reset[lane]
                && !memory_lost)
              lane_state[lane] <= L_DISCARD;

          default:
            if (discard_busy && discard_owner == 3'(lane) && discard_ready) lane_state[lane] <= L_FREE;
        endcase

      // One discard at a time
      if (discard_busy) begin
        if (discard_ready) discard_busy <= 1'b0;
      end else begin
        for (int lane = 7; lane >= 0; lane--)
          if (lane_state[lane] == L_DISCARD) begin
            discard_busy  <= 1'b1;
            discard_owner <= 3'(lane);
          end
      end
    end

  assign discard_valid = discard_busy;
  assign discard_lane  = discard_owner;

  // Resident dictionaries, marked when a span that loads one is issued
  always_ff @(posedge clk)
    if (rst || memory_lost) resident_valid <= '0;
    else
      for (int lane = 0; lane < 8; lane++) begin
        if (issue_sent && issue_lane == 3'(lane) && dictionary_span) begin
          resident_valid[lane]  <= 1'b1;
          resident_tag[lane]    <= issue_span.tag;
          resident_column[lane] <= issue_span.column;
        end
        for (int slot = 0; slot < 2; slot++)
          if (slot_state[slot] == S_RELEASE && resident_tag[lane] == tag_of(1'(slot), generation))
            resident_valid[lane] <= 1'b0;
      end

  // Row counts
  logic [1:0][22:0] table_offset;

  assign table_offset[0] = slot_row_table[0];
  assign table_offset[1] = slot_row_table[1];

  scheduler_rows rows (
    .clk, .rst, .flush,
    .start          (issue_sent && !issue_span.dictionary),
    .start_lane     (issue_lane),
    .start_buffer   (issue_slot),
    .start_row_group(issue_span.first),
    .start_count    (issue_span.count),
    .stop           (rows_stop),
    .table_offset   (table_offset),
    .pending        (rows_pending),
    .rows_valid,
    .rows_ready,
    .rows_count,
    .job_valid      (reader_job_valid[3]),
    .job_ready      (reader_job_ready[3]),
    .job_address    (reader_job_address[3]),
    .job_units      (reader_job_units[3]),
    .unit_valid     (reader_unit_valid[3]),
    .unit           (reader_unit)
  );

  // A slot is quiet when no engine, queued span or lane is still at work for it
  logic [1:0] slot_quiet;

  always_comb
    for (int slot = 0; slot < 2; slot++)
      slot_quiet[slot] = !(check_busy && check_slot == 1'(slot)) && !(cut_busy && cut_slot == 1'(slot))
                      && slot_queued[slot] == 0 && lane_of_slot[slot] == 0;

  // Close records: an ingress drop or a slot's stripe, one at a time
  typedef enum logic [1:0] {CLOSE_NONE, CLOSE_DROP, CLOSE_SLOT_0, CLOSE_SLOT_1} close_e;

  close_e close_source;
  logic   close_take;
  logic   close_slot;

  assign close_valid = close_source != CLOSE_NONE;
  assign close_take  = close_valid && close_ready;
  assign close_slot  = close_source == CLOSE_SLOT_1;

  always_comb begin
    close_held      = close_source != CLOSE_DROP;
    close_tag       = tag_of(close_slot, generation);
    close_stripe    = slot_stripe[close_slot];
    close_status    = slot_failed[close_slot];
    close_cause     = '0;
    close_column    = '0;
    close_row_group = '0;
    close_rows      = slot_rows[close_slot];
    if (slot_failed[close_slot]) begin
      close_cause     = 8'(slot_cause[close_slot]);
      close_column    = slot_column[close_slot];
      close_row_group = 32'(slot_row_group[close_slot]);
      close_rows      = '0;
    end
    if (close_source == CLOSE_DROP) begin
      close_stripe    = drop_stripe;
      close_status    = 1'b1;
      close_cause     = drop_cause;
      close_column    = '0;
      close_row_group = {8'd0, drop_frame};
      close_rows      = '0;
    end
  end

  always_ff @(posedge clk)
    if (rst) close_source <= CLOSE_NONE;
    else if (close_source == CLOSE_NONE || close_take) begin
      close_source <= CLOSE_NONE;
      if (drop_pending && !(close_take && close_source == CLOSE_DROP)) close_source <= CLOSE_DROP;
      else if (slot_state[0] == S_CLOSE && !(close_take && close_source == CLOSE_SLOT_0))
        close_source <= CLOSE_SLOT_0;
      else if (slot_state[1] == S_CLOSE && !(close_take && close_source == CLOSE_SLOT_1))
        close_source <= CLOSE_SLOT_1;
    end

  always_ff @(posedge clk)
    if (rst) drop_pending <= 1'b0;
    else if (event_take && held_dropped && !held_fence) begin
      drop_pending <= 1'b1;
      drop_stripe  <= held_stripe;
      drop_cause   <= held_cause;
      drop_frame   <= held_frame;
      drop_left    <= 5'd1;
    end else if (fence_start) begin
      drop_pending <= fence_count != '0;
      drop_stripe  <= fence_end - 32'(fence_count);
      drop_cause   <= {4'd0, held_cause[3:0]};
      drop_frame   <= '0;
      drop_left    <= fence_count;
    end else if (close_take && close_source == CLOSE_DROP) begin
      drop_pending <= drop_left != 5'd1;
      drop_stripe  <= drop_stripe + 1'b1;
      drop_left    <= drop_left - 1'b1;
    end

  // Release, one buffer at a time
  assign release_valid  = slot_state[0] == S_RELEASE || slot_state[1] == S_RELEASE;
  assign release_buffer = slot_state[0] != S_RELEASE;

  // Slot failures from the checker, the lanes and a link resynchronisation
  logic [1:0]  slot_open;
  logic [1:0]  fail_now;
  logic [3:0]  fail_cause [2];
  logic [5:0]  fail_column [2];
  logic [11:0] fail_row_group [2];

  always_comb
    for (int slot = 0; slot < 2; slot++) begin
      slot_open[slot]      = slot_state[slot] != S_IDLE && slot_state[slot] != S_CLOSE
                          && slot_state[slot] != S_RELEASE;
      fail_now[slot]       = 1'b1;
      fail_cause[slot]     = CAUSE_EGRESS_RESYNC;
      fail_column[slot]    = '0;
      fail_row_group[slot] = '0;
      if (check_done && check_slot == 1'(slot) && !check_passed) begin
        fail_cause[slot]     = CAUSE_DESCRIPTOR;
        fail_column[slot]    = check_column;
        fail_row_group[slot] = check_row_group;
      end else if (lane_fail && lane_fail_slot == 1'(slot)) begin
        fail_cause[slot]     = lane_fail_cause;
        fail_column[slot]    = lane_fail_column;
        fail_row_group[slot] = lane_fail_row_group;
      end else if (!fail_open) begin
        fail_now[slot] = 1'b0;
      end
    end

  // Spans leaving the queue count, by issue or by drop
  logic issue_leave;
  logic issue_leave_slot;

  assign issue_leave      = issue_sent || issue_drop;
  assign issue_leave_slot = issue_state == I_IDLE ? span_head.tag[0] : issue_slot;

  // Slot states

  always_ff @(posedge clk)
    if (rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_state[slot]  <= S_IDLE;
        slot_queued[slot] <= '0;
      end
      slot_failed <= '0;
      slot_lost   <= '0;
      generation  <= '0;
      older       <= 1'b0;
      check_slot  <= 1'b0;
      cut_slot    <= 1'b0;
    end else begin
      if (check_start) check_slot <= check_pick;
      if (cut_start) cut_slot <= cut_pick;

      for (int slot = 0; slot < 2; slot++) begin
        // Spans queued or held by the issuer
        if (flush) slot_queued[slot] <= '0;
        else slot_queued[slot] <= slot_queued[slot] + 5'(cut_span_valid && cut_slot == 1'(slot))
                                - 5'(issue_leave && issue_leave_slot == 1'(slot));

        // Failures, the first one named, and a lost buffer over any of them
        if (slot_open[slot]) begin
          if (memory_lost) begin
            slot_failed[slot]    <= 1'b1;
            slot_lost[slot]      <= 1'b1;
            slot_cause[slot]     <= CAUSE_SDRAM_RESET;
            slot_column[slot]    <= '0;
            slot_row_group[slot] <= '0;
          end else if (!slot_failed[slot] && fail_now[slot]) begin
            slot_failed[slot]    <= 1'b1;
            slot_cause[slot]     <= fail_cause[slot];
            slot_column[slot]    <= fail_column[slot];
            slot_row_group[slot] <= fail_row_group[slot];
          end
        end
        if (memory_lost && slot_state[slot] == S_CLOSE) slot_lost[slot] <= 1'b1;

        case (slot_state[slot])
          S_IDLE:
            if (event_take && !held_dropped && held_buffer == 1'(slot)) begin
              slot_state[slot]  <= S_CHECK_WAIT;
              slot_stripe[slot] <= held_stripe;
              slot_length[slot] <= held_length;
              slot_failed[slot] <= 1'b0;
              slot_lost[slot]   <= 1'b0;
              generation[slot]  <= !generation[slot];
              if (!stripe_held[1 - slot]) older <= 1'(slot);
            end

          S_CHECK_WAIT:
            if (slot_failed[slot] || memory_lost) slot_state[slot] <= S_RUN;
            else if (check_start && check_pick == 1'(slot)) slot_state[slot] <= S_CHECK;

          S_CHECK:
            if (check_done) begin
              if (check_passed && !slot_failed[slot]) slot_state[slot] <= S_CUT_WAIT;
              else slot_state[slot] <= S_RUN;
              slot_size[slot]           <= check_size;
              slot_columns[slot]        <= check_columns;
              slot_row_groups[slot]     <= check_row_groups;
              slot_row_table[slot]      <= check_row_table;
              slot_position_table[slot] <= check_position_table;
            end else if (memory_lost) begin
              slot_state[slot] <= S_RUN;
            end

          S_CUT_WAIT:
            if (slot_failed[slot] || memory_lost) slot_state[slot] <= S_RUN;
            else if (cut_start && cut_pick == 1'(slot)) slot_state[slot] <= S_CUT;

          S_CUT: begin
            if (cut_done || memory_lost) slot_state[slot] <= S_RUN;
            if (cut_done) slot_rows[slot] <= cut_rows;
          end

          S_RUN:
            if (slot_quiet[slot] && !memory_lost) slot_state[slot] <= S_CLOSE;

          S_CLOSE:
            if (close_take && close_slot == 1'(slot) && close_source != CLOSE_DROP)
              if (slot_lost[slot]) slot_state[slot] <= S_IDLE;
              else slot_state[slot] <= S_RELEASE;

          default:
            if (memory_lost || slot_lost[slot]) slot_state[slot] <= S_IDLE;
            else if (release_ready && release_buffer == 1'(slot)) slot_state[slot] <= S_IDLE;
        endcase
      end

      if (!stripe_held[older] && stripe_held[!older])
        older <= !older;
    end

  assign stripe_held[0]   = slot_state[0] != S_IDLE && slot_state[0] != S_RELEASE;
  assign stripe_held[1]   = slot_state[1] != S_IDLE && slot_state[1] != S_RELEASE;
  assign held_generation = generation;

  // LANE_STATUS: busy, column index and the first row group of the span
  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_status[lane] = {12'd0, lane_first[lane], 1'b0, lane_column[lane], lane_state[lane] != L_FREE};

endmodule
