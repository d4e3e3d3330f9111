// Stripe scheduler unit testbench, checked against spans and close records from the reference model

module tb_scheduler;

  localparam int LANES = 8;
  localparam int WINDOW = 8;
  localparam int CANCEL_SLACK = 4;
  localparam int ABORT_SLACK = 16;
  localparam int FROZEN_SLACK = 64;
  localparam int CONTEXT_WINDOW = 64;
  localparam int QUIET_CYCLES = 300;
  localparam int AFTER_ERROR_CYCLES = 50;
  localparam int UNCHECKED = -1;

  localparam int LANE_OFF = 0;
  localparam int LANE_IDLE = 1;
  localparam int LANE_RUN = 2;
  localparam int LANE_REST = 3;
  localparam int LANE_DRAIN = 4;
  localparam int LANE_FROZEN = 5;
  localparam int LANE_RESET = 6;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.667 clk = ~clk;

  // Stripe events and release
  logic         event_valid = 1'b0;
  logic         event_ready;
  logic         event_dropped = 1'b0;
  logic         event_buffer = 1'b0;
  logic [31:0]  event_stripe = '0;
  logic [31:0]  event_length = '0;
  logic [7:0]   event_cause = '0;
  logic [23:0]  event_frame = '0;
  logic         memory_lost = 1'b0;
  logic         release_valid;
  logic         release_ready = 1'b0;
  logic         release_buffer;

  // Descriptor reads
  logic         read_request_valid;
  logic         read_request_ready = 1'b0;
  logic [1:0]   read_request_stream;
  logic [26:0]  read_request_address;
  logic [5:0]   read_request_words;
  logic         read_data_valid = 1'b0;
  logic [1:0]   read_data_stream = '0;
  logic [127:0] read_data = '0;

  // Span command
  logic [7:0]   command_valid;
  logic [7:0]   command_ready = '0;
  logic [26:0]  stream_area_base;
  logic [5:0]   column_index;
  logic         encoding;
  logic         has_present;
  logic [31:0]  dictionary_size;
  logic         dictionary_batch;
  logic         dictionary_resident;
  logic [25:0]  stream_offset [4];
  logic [25:0]  stream_length [4];
  logic [11:0]  first_row_group;
  logic [11:0]  row_group_count;
  logic [25:0]  present_offset;
  logic [7:0]   present_discard_bytes;
  logic [2:0]   present_discard_bits;
  logic [25:0]  length_offset;
  logic [25:0]  data_offset;
  logic [8:0]   rle_discard;

  // Row counts and span ends
  logic [7:0]       rows_valid;
  logic [7:0]       rows_ready = '0;
  logic [7:0][20:0] rows_count;
  logic [7:0]       abort;
  logic [7:0]       lane_reset;
  logic [7:0]       done_valid = '0;
  logic [7:0]       done_failed = '0;
  logic [7:0][3:0]  done_cause = '0;
  logic [7:0][11:0] done_row_group = '0;

  // Assembler side
  logic         span_valid;
  logic [2:0]   span_lane;
  logic [1:0]   span_tag;
  logic [31:0]  span_stripe;
  logic [5:0]   span_column;
  logic [15:0]  span_orc_column;
  logic [11:0]  span_first_row_group;
  logic [7:0]   span_ready = '1;
  logic         discard_valid;
  logic         discard_ready = 1'b1;
  logic [2:0]   discard_lane;
  logic         close_valid;
  logic         close_ready = 1'b0;
  logic         close_held;
  logic [1:0]   close_tag;
  logic [31:0]  close_stripe;
  logic         close_status;
  logic [7:0]   close_cause;
  logic [5:0]   close_column;
  logic [31:0]  close_row_group;
  logic [31:0]  close_rows;
  logic [1:0]   stripe_held;
  logic [1:0]   held_generation;
  logic         fail_open = 1'b0;
  logic [7:0][31:0] lane_status;

  scheduler dut (.*);

  // Options and totals
  int  seed = 1;
  bit  verbose = 1'b0;
  int  passed = 0;
  int  failed = 0;

  // Case description
  string  case_name;
  longint limit;
  int     lane_mask;
  int     ready_delay_max, rows_stall, done_min, done_max, request_stall, data_latency_max;
  int     release_stall, close_stall, event_gap_max;

  // Stripes, in the order the buffer manager offers them, then those made at run time
  int     s_dropped [$];
  longint s_number [$];
  int     s_buffer [$];
  longint s_length [$];
  int     s_cause [$];
  int     s_frame [$];
  longint s_size [$];
  int     s_good [$];
  int     s_column_first [$];
  int     s_columns [$];
  int     s_group_first [$];
  int     s_groups [$];
  int     s_span_first [$];
  int     s_spans [$];
  int     s_dictionary_first [$];
  int     s_dictionaries [$];
  int     s_memory_first [$];
  int     s_memory_words [$];
  int     s_fetches [$];
  int     s_fetches_made [$];
  int     file_stripes;

  // Expected close record, failure plan
  int     e_status [$];
  int     e_cause [$];
  int     e_column [$];
  longint e_row_group [$];
  longint e_rows [$];
  int     f_span [$];
  int     f_column [$];
  int     f_cause [$];
  int     f_row_group [$];
  int     f_counts [$];
  int     f_latency [$];

  // Stripe progress
  int     r_offered [$];
  int     r_taken [$];
  longint r_taken_cycle [$];
  int     r_closed [$];
  int     r_released [$];
  int     r_cleared [$];
  int     r_voided [$];
  longint r_failed_cycle [$];
  int     r_next_span [$];
  int     r_issued [$];
  int     r_ended [$];
  int     r_alternative [$];

  // Column table, four stream extents a column
  int     c_orc [$];
  int     c_encoding [$];
  int     c_present [$];
  longint c_dictionary_size [$];
  int     c_oversize [$];
  longint c_offset [$];
  longint c_length [$];
  int     c_started [$];

  // Row groups, expected spans and dictionary batches
  longint g_rows [$];
  int     g_selected [$];
  int     g_given [$];
  int     p_column [$];
  int     p_first [$];
  int     p_count [$];
  longint p_present_offset [$];
  int     p_present_bytes [$];
  int     p_present_bits [$];
  longint p_length_offset [$];
  longint p_data_offset [$];
  int     p_rle_discard [$];
  int     p_issued [$];
  int     d_column [$];
  int     d_issued [$];
  logic [127:0] memory_words [$];

  // Row count reads by stripe, byte offset and units, and how often each is expected and made
  int     fetch_expected [string];
  int     fetch_made [string];

  // Resets and memory losses
  int     t_kind [$];
  int     t_stripe [$];
  int     t_spans [$];
  int     t_delay [$];
  int     t_cycles [$];
  int     t_state [$];
  int     t_count [$];

  // Run state
  bit     case_go = 1'b0;
  bit     case_finished = 1'b0;
  longint cycle;
  int     errors;
  string  first_error;
  longint error_cycle;
  longint quiet_from;
  longint unsigned random_state;
  int     assignments;
  int     idle_aborts;
  int     request_stall_override = -1;
  int     past_descriptor;

  int     buffer_holder [2];
  int     buffer_busy [2];
  int     buffer_generation [2];
  logic [127:0] buffer_memory [longint];
  int     front_queue [$];
  int     next_stripe;
  int     offered;
  int     event_gap;
  int     reset_left;
  bit     reset_first;
  bit     opening_reset;
  int     lost_left;

  // Lanes
  int     lane_state [LANES];
  int     lane_stripe [LANES];
  int     lane_span [LANES];
  int     lane_column [LANES];
  int     lane_dictionary [LANES];
  int     lane_counts_needed [LANES];
  int     lane_counts_taken [LANES];
  int     lane_count_target [LANES];
  int     lane_timer [LANES];
  bit     lane_fails [LANES];
  bit     lane_done_now [LANES];
  longint lane_stop_cycle [LANES];
  longint lane_start_cycle [LANES];
  int     strict_stripe [LANES];
  int     strict_column [LANES];
  int     loose_stripe [LANES];
  int     loose_column [LANES];

  // Idle lanes and dictionaries of the last cycles
  bit     snap_valid [WINDOW];
  longint snap_cycle [WINDOW];
  logic [7:0] snap_idle [WINDOW];
  int     snap_strict_stripe [WINDOW][LANES];
  int     snap_strict_column [WINDOW][LANES];
  int     snap_loose_stripe [WINDOW][LANES];
  int     snap_loose_column [WINDOW][LANES];
  int     snap_head;

  // Read model, one queue per stream
  longint q_address [4][$];
  int     q_words [4][$];
  longint q_ready [4][$];
  int     q_head_word [4];

  // Span contexts
  longint x_cycle [LANES][$];
  longint x_stripe [LANES][$];
  int     x_column [LANES][$];
  int     x_orc [LANES][$];
  int     x_first [LANES][$];
  longint w_deadline [LANES][$];
  longint w_stripe [LANES][$];
  int     w_column [LANES][$];
  int     w_orc [LANES][$];
  int     w_first [LANES][$];

  // Previous cycle, for the hold checks
  bit          previous_valid;
  logic [7:0]  previous_rows_valid;
  logic [7:0]  previous_rows_ready;
  logic [7:0][20:0] previous_rows_count;
  bit          previous_request;
  logic [35:0] previous_request_payload;
  bit          previous_close;
  logic [142:0] previous_close_payload;
  bit          previous_release;
  logic        previous_release_buffer;

  // Random numbers
  function automatic int unsigned random_below(int unsigned bound);
    if (bound == 0) return 0;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(bound));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // Errors
  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
      error_cycle = cycle;
    end
    errors++;
    if (verbose) $display("  error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    if (verbose) $display("  %0d: %s", cycle, message);
  endfunction

  // Case file
  function automatic int read_ints(int file, int count, output longint values [16]);
    for (int index = 0; index < count; index++)
      if ($fscanf(file, "%d", values[index]) != 1) return 0;
    return 1;
  endfunction

  function automatic void clear_case();
    s_dropped.delete(); s_number.delete(); s_buffer.delete(); s_length.delete(); s_cause.delete();
    s_frame.delete(); s_size.delete(); s_good.delete(); s_column_first.delete(); s_columns.delete();
    s_group_first.delete(); s_groups.delete(); s_span_first.delete(); s_spans.delete();
    s_dictionary_first.delete(); s_dictionaries.delete(); s_memory_first.delete(); s_memory_words.delete();
    e_status.delete(); e_cause.delete(); e_column.delete(); e_row_group.delete(); e_rows.delete();
    f_span.delete(); f_column.delete(); f_cause.delete(); f_row_group.delete(); f_counts.delete();
    f_latency.delete();
    r_offered.delete(); r_taken.delete(); r_taken_cycle.delete(); r_closed.delete();
    r_released.delete(); r_cleared.delete(); r_voided.delete(); r_failed_cycle.delete();
    r_next_span.delete(); r_issued.delete(); r_ended.delete(); r_alternative.delete();
    c_orc.delete(); c_encoding.delete(); c_present.delete(); c_dictionary_size.delete();
    c_oversize.delete(); c_offset.delete(); c_length.delete(); c_started.delete();
    g_rows.delete(); g_selected.delete(); g_given.delete();
    p_column.delete(); p_first.delete(); p_count.delete(); p_present_offset.delete();
    p_present_bytes.delete(); p_present_bits.delete(); p_length_offset.delete(); p_data_offset.delete();
    p_rle_discard.delete(); p_issued.delete(); d_column.delete(); d_issued.delete(); memory_words.delete();
    t_kind.delete(); t_stripe.delete(); t_spans.delete(); t_delay.delete(); t_cycles.delete();
    t_state.delete(); t_count.delete();
    s_fetches.delete(); s_fetches_made.delete(); fetch_expected.delete(); fetch_made.delete();
  endfunction

  function automatic void add_stripe(int dropped, longint number, int buffer, longint length, int cause,
                                     int frame, longint size, int good_descriptor);
    s_dropped.push_back(dropped);
    s_number.push_back(number);
    s_buffer.push_back(buffer);
    s_length.push_back(length);
    s_cause.push_back(cause);
    s_frame.push_back(frame);
    s_size.push_back(size);
    s_good.push_back(good_descriptor);
    s_column_first.push_back(c_orc.size());
    s_columns.push_back(0);
    s_group_first.push_back(g_rows.size());
    s_groups.push_back(0);
    s_span_first.push_back(p_column.size());
    s_spans.push_back(0);
    s_dictionary_first.push_back(d_column.size());
    s_dictionaries.push_back(0);
    s_memory_first.push_back(memory_words.size());
    s_memory_words.push_back(0);
    s_fetches.push_back(UNCHECKED);
    s_fetches_made.push_back(0);
    e_status.push_back(1);
    e_cause.push_back(cause);
    e_column.push_back(UNCHECKED);
    e_row_group.push_back(UNCHECKED);
    e_rows.push_back(UNCHECKED);
    f_span.push_back(-2);
    f_column.push_back(0);
    f_cause.push_back(0);
    f_row_group.push_back(0);
    f_counts.push_back(0);
    f_latency.push_back(0);
    r_offered.push_back(0);
    r_taken.push_back(0);
    r_taken_cycle.push_back(0);
    r_closed.push_back(0);
    r_released.push_back(0);
    r_cleared.push_back(0);
    r_voided.push_back(0);
    r_failed_cycle.push_back(-1);
    r_next_span.push_back(0);
    r_issued.push_back(0);
    r_ended.push_back(0);
    r_alternative.push_back(0);
  endfunction

  function automatic bit read_case(string path);
    int file;
    string word;
    longint v [16];
    logic [127:0] line;

    file = $fopen(path, "r");
    if (file == 0) begin
      case_name = path;
      fail("cannot open the case file");
      return 1'b0;
    end
    clear_case();
    case_name = path;
    limit = 0;

    forever begin
      if ($fscanf(file, "%s", word) != 1) begin
        fail("the case file ends without a finish line");
        $fclose(file);
        return 1'b0;
      end

      if (word == "#") begin
        void'($fgets(word, file));
      end else if (word == "case") begin
        void'($fscanf(file, "%s", case_name));
      end else if (word == "profile") begin
        if (!read_ints(file, 10, v)) break;
        lane_mask = int'(v[0]);
        ready_delay_max = int'(v[1]);
        rows_stall = int'(v[2]);
        done_min = int'(v[3]);
        done_max = int'(v[4]);
        request_stall = int'(v[5]);
        data_latency_max = int'(v[6]);
        release_stall = int'(v[7]);
        close_stall = int'(v[8]);
        event_gap_max = int'(v[9]);
        if (request_stall_override >= 0) request_stall = request_stall_override;
      end else if (word == "stripe") begin
        if (!read_ints(file, 9, v)) break;
        if (v[0] != s_number.size()) break;
        add_stripe(int'(v[1]), v[2], int'(v[3]), v[4], int'(v[5]), int'(v[6]), v[7], int'(v[8]));
      end else if (word == "column") begin
        if (!read_ints(file, 15, v)) break;
        if (v[1] != s_columns[v[0]]) break;
        c_orc.push_back(int'(v[2]));
        c_encoding.push_back(int'(v[3]));
        c_present.push_back(int'(v[4]));
        c_dictionary_size.push_back(v[5]);
        c_oversize.push_back(int'(v[6]));
        c_started.push_back(0);
        for (int stream = 0; stream < 4; stream++) begin
          c_offset.push_back(v[7 + 2 * stream]);
          c_length.push_back(v[8 + 2 * stream]);
        end
        s_columns[v[0]]++;
      end else if (word == "group") begin
        if (!read_ints(file, 4, v)) break;
        if (v[1] != s_groups[v[0]]) break;
        g_rows.push_back(v[2]);
        g_selected.push_back(int'(v[3]));
        for (int column = 0; column < s_columns[v[0]]; column++) g_given.push_back(0);
        s_groups[v[0]]++;
      end else if (word == "dictionary") begin
        if (!read_ints(file, 2, v)) break;
        d_column.push_back(int'(v[1]));
        d_issued.push_back(0);
        s_dictionaries[v[0]]++;
      end else if (word == "span") begin
        if (!read_ints(file, 10, v)) break;
        p_column.push_back(int'(v[1]));
        p_first.push_back(int'(v[2]));
        p_count.push_back(int'(v[3]));
        p_present_offset.push_back(v[4]);
        p_present_bytes.push_back(int'(v[5]));
        p_present_bits.push_back(int'(v[6]));
        p_length_offset.push_back(v[7]);
        p_data_offset.push_back(v[8]);
        p_rle_discard.push_back(int'(v[9]));
        p_issued.push_back(0);
        s_spans[v[0]]++;
      end else if (word == "fail") begin
        if (!read_ints(file, 7, v)) break;
        f_span[v[0]] = int'(v[1]);
        f_column[v[0]] = int'(v[2]);
        f_cause[v[0]] = int'(v[3]);
        f_row_group[v[0]] = int'(v[4]);
        f_counts[v[0]] = int'(v[5]);
        f_latency[v[0]] = int'(v[6]);
      end else if (word == "close") begin
        if (!read_ints(file, 6, v)) break;
        e_status[v[0]] = int'(v[1]);
        e_cause[v[0]] = int'(v[2]);
        e_column[v[0]] = int'(v[3]);
        e_row_group[v[0]] = v[4];
        e_rows[v[0]] = v[5];
      end else if (word == "memory") begin
        if (!read_ints(file, 3, v)) break;
        if (v[1] != 0) break;
        s_memory_words[v[0]] = int'(v[2]);
        for (int index = 0; index < v[2]; index++) begin
          if ($fscanf(file, "%h", line) != 1) break;
          memory_words.push_back(line);
        end
      end else if (word == "fetches") begin
        if (!read_ints(file, 2, v)) break;
        if (v[0] >= s_number.size()) break;
        s_fetches[v[0]] = int'(v[1]);
        for (int index = 0; index < v[1]; index++) begin
          longint fetch [16];
          if (!read_ints(file, 2, fetch)) break;
          fetch_expected[fetch_key(int'(v[0]), fetch[0], int'(fetch[1]))]++;
        end
      end else if (word == "reset" || word == "lost") begin
        if (!read_ints(file, 4, v)) break;
        t_kind.push_back(word == "reset" ? 0 : 1);
        t_stripe.push_back(int'(v[0]));
        t_spans.push_back(int'(v[1]));
        t_delay.push_back(int'(v[2]));
        t_cycles.push_back(int'(v[3]));
        t_state.push_back(0);
        t_count.push_back(0);
      end else if (word == "limit") begin
        if (!read_ints(file, 1, v)) break;
        limit = v[0];
      end else if (word == "finish") begin
        $fclose(file);
        file_stripes = s_number.size();
        if (file_stripes == 0 || limit == 0) begin
          fail("the case file has no stripe or no limit");
          return 1'b0;
        end
        return 1'b1;
      end else begin
        fail($sformatf("unknown record '%s' in the case file", word));
        $fclose(file);
        return 1'b0;
      end
    end
    fail($sformatf("malformed '%s' record in the case file", word));
    $fclose(file);
    return 1'b0;
  endfunction

  // Lookups
  function automatic string fetch_key(int id, longint offset, int units);
    return $sformatf("stripe %0d byte %0d units %0d", s_number[id], offset, units);
  endfunction

  function automatic int column_entry(int id, int column);
    return s_column_first[id] + column;
  endfunction

  function automatic int stripe_of_number(logic [31:0] number);
    for (int id = 0; id < s_number.size(); id++)
      if (r_taken[id] && !r_closed[id] && !r_cleared[id] && s_number[id][31:0] == number) return id;
    return -1;
  endfunction

  function automatic bit stripe_has_work(int id);
    if (!s_good[id] || r_failed_cycle[id] >= 0 || r_voided[id] || r_cleared[id]) return 1'b0;
    if (r_next_span[id] < s_spans[id]) return 1'b1;
    for (int index = 0; index < s_dictionaries[id]; index++)
      if (!d_issued[s_dictionary_first[id] + index]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int lowest(logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) return lane;
    return -1;
  endfunction

  function automatic void clear_holding(int lane);
    strict_stripe[lane] = -1;
    strict_column[lane] = -1;
    loose_stripe[lane] = -1;
    loose_column[lane] = -1;
  endfunction

  function automatic void stop_lane(int lane, int state);
    lane_state[lane] = state;
    lane_timer[lane] = between(0, ready_delay_max);
    lane_stop_cycle[lane] = cycle;
  endfunction

  // Lane choice. The rule is met if it holds for the idle lanes and dictionaries of one of the
  // last WINDOW cycles, under one of four readings of "holds a dictionary": the last span only or
  // any span since the last dictionary load, and a dictionary of another stripe counting as a
  // dictionary or as none.
  function automatic bit choice_legal(int lane, int id, int column, bit wants_dictionary);
    for (int back = 0; back < WINDOW; back++) begin
      int slot = (snap_head - back + WINDOW) % WINDOW;
      logic [7:0] idle;
      if (!snap_valid[slot]) continue;
      idle = snap_idle[slot];
      if (!idle[lane]) continue;
      for (int reading = 0; reading < 4; reading++) begin
        logic [7:0] holder = '0;
        logic [7:0] holds_none = '0;
        bit legal;
        for (int other = 0; other < LANES; other++) begin
          int held_stripe = reading[0] ? snap_loose_stripe[slot][other] : snap_strict_stripe[slot][other];
          int held_column = reading[0] ? snap_loose_column[slot][other] : snap_strict_column[slot][other];
          if (wants_dictionary && held_stripe == id && held_column == column) holder[other] = 1'b1;
          if (held_stripe < 0 || (reading[1] && held_stripe != id)) holds_none[other] = 1'b1;
        end
        holder &= idle;
        holds_none &= idle;
        if (holder != '0) legal = holder[lane];
        else if (holds_none != '0) legal = holds_none[lane];
        else legal = lane == lowest(idle);
        if (legal) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_snapshot();
    snap_head = (snap_head + 1) % WINDOW;
    snap_valid[snap_head] = 1'b1;
    snap_cycle[snap_head] = cycle;
    snap_idle[snap_head] = command_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      snap_strict_stripe[snap_head][lane] = strict_stripe[lane];
      snap_strict_column[snap_head][lane] = strict_column[lane];
      snap_loose_stripe[snap_head][lane] = loose_stripe[lane];
      snap_loose_column[snap_head][lane] = loose_column[lane];
    end
  endfunction

  function automatic void flush_reads();
    for (int stream = 0; stream < 4; stream++) begin
      q_address[stream].delete();
      q_words[stream].delete();
      q_ready[stream].delete();
      q_head_word[stream] = 0;
    end
  endfunction

  function automatic int runtime_drop(int id, int cause, int frame);
    add_stripe(1, s_number[id], 0, 0, cause, frame, 0, 0);
    e_row_group[e_row_group.size() - 1] = frame;
    e_rows[e_rows.size() - 1] = 0;
    return s_number.size() - 1;
  endfunction

  function automatic logic [127:0] memory_at(logic [26:0] address);
    longint key = longint'(buffer_generation[address[26]]) << 33 | longint'(address[26]) << 32
                  | longint'(address[25:4]);
    if (buffer_memory.exists(key)) return buffer_memory[key];
    return {2{32'hF111_0000 | 32'(address[19:4]), 32'h5A5A_0000 | 32'(address[26:20])}};
  endfunction

  function automatic void load_buffer(int id);
    int buffer = s_buffer[id];
    buffer_generation[buffer]++;
    for (int index = 0; index < s_memory_words[id]; index++)
      buffer_memory[longint'(buffer_generation[buffer]) << 33 | longint'(buffer) << 32 | longint'(index)] =
        memory_words[s_memory_first[id] + index];
  endfunction

  // Inputs for the next clock edge
  task automatic drive();
    logic [7:0] ready;
    logic [7:0] rows;
    logic [7:0] done;

    // Core reset and memory loss
    reset_first = 1'b0;
    if (reset_left > 0) begin
      if (!rst) reset_first = 1'b1;
      rst = 1'b1;
      reset_left--;
    end else begin
      rst = 1'b0;
    end
    memory_lost = lost_left > 0;
    if (lost_left > 0) lost_left--;

    if (reset_first) core_reset_starts();

    // Stripe events. The first one of a case is offered in the first cycle after the opening
    // reset. The drops owed after a core reset are offered while that reset is still on, as the
    // sdram unit does, so that the scheduler must refuse them until the reset ends.
    if (!rst) opening_reset = 1'b0;
    if (offered < 0 && !memory_lost && event_gap == 0 && !opening_reset) begin
      if (front_queue.size() != 0) begin
        offered = front_queue.pop_front();
      end else if (next_stripe < file_stripes
                   && (s_dropped[next_stripe] || buffer_busy[s_buffer[next_stripe]] < 0)) begin
        offered = next_stripe;
        next_stripe++;
      end
      if (offered >= 0) begin
        r_offered[offered] = 1;
        if (!s_dropped[offered]) begin
          buffer_busy[s_buffer[offered]] = offered;
          load_buffer(offered);
        end
        note($sformatf("offer stripe %0d (%0d)", offered, s_number[offered]));
      end
    end
    if (event_gap > 0) event_gap--;
    event_valid = offered >= 0 && !memory_lost;
    if (offered >= 0) begin
      event_dropped = s_dropped[offered] != 0;
      event_buffer = s_buffer[offered][0];
      event_stripe = s_number[offered][31:0];
      event_length = s_dropped[offered] ? 32'd0 : s_length[offered][31:0];
      event_cause = 8'(s_cause[offered]);
      event_frame = 24'(s_frame[offered]);
    end

    release_ready = !memory_lost && !chance(release_stall);
    read_request_ready = !memory_lost && !chance(request_stall);
    close_ready = !chance(close_stall);

    // Read data, one word a cycle from any stream whose head has arrived
    read_data_valid = 1'b0;
    if (!rst && !memory_lost && !chance(request_stall)) begin
      int start = int'(random_below(4));
      for (int step = 0; step < 4; step++) begin
        int stream = (start + step) % 4;
        if (q_address[stream].size() != 0 && q_ready[stream][0] <= cycle) begin
          read_data_valid = 1'b1;
          read_data_stream = 2'(stream);
          read_data = memory_at(27'(q_address[stream][0] + 16 * q_head_word[stream]));
          q_head_word[stream]++;
          if (q_head_word[stream] == q_words[stream][0]) begin
            void'(q_address[stream].pop_front());
            void'(q_words[stream].pop_front());
            void'(q_ready[stream].pop_front());
            q_head_word[stream] = 0;
          end
          break;
        end
      end
    end

    // Lanes
    ready = '0;
    rows = '0;
    done = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_done_now[lane] = 1'b0;
      done_failed[lane] = 1'b0;
      done_cause[lane] = '0;
      done_row_group[lane] = '0;
      case (lane_state[lane])
        LANE_IDLE: ready[lane] = 1'b1;
        LANE_RUN: begin
          if (lane_counts_taken[lane] < lane_count_target[lane]) begin
            rows[lane] = !chance(rows_stall);
          end else if (lane_timer[lane] > 0) begin
            lane_timer[lane]--;
          end else begin
            done[lane] = 1'b1;
            lane_done_now[lane] = 1'b1;
            if (lane_fails[lane]) begin
              done_failed[lane] = 1'b1;
              done_cause[lane] = 4'(f_cause[lane_stripe[lane]]);
              done_row_group[lane] = 12'(f_row_group[lane_stripe[lane]]);
            end
          end
        end
        LANE_REST, LANE_DRAIN: begin
          if (lane_timer[lane] > 0) lane_timer[lane]--;
          else lane_state[lane] = LANE_IDLE;
        end
        LANE_RESET: if (!lane_reset[lane] && !rst) stop_lane(lane, LANE_DRAIN);
        default: ;
      endcase
    end
    command_ready = rst ? '0 : ready;
    rows_ready = rst ? '0 : rows;
    done_valid = rst ? '0 : done;
  endtask

  // A core reset clears the scheduler and the lanes. The buffer manager frees the buffers that
  // the core held and reports their stripes as dropped with cause 14.
  task automatic core_reset_starts();
    note("core reset");
    for (int id = 0; id < s_number.size(); id++) begin
      if (r_taken[id] && !r_released[id] && !r_cleared[id] && !r_voided[id] && !(s_dropped[id] && r_closed[id])) begin
        r_cleared[id] = 1;
        if (!s_dropped[id]) begin
          front_queue.push_back(runtime_drop(id, 14, 16'h100 + id));
          buffer_holder[s_buffer[id]] = -1;
          buffer_busy[s_buffer[id]] = -1;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] != LANE_OFF) lane_state[lane] = LANE_RESET;
      clear_holding(lane);
      x_cycle[lane].delete(); x_stripe[lane].delete(); x_column[lane].delete(); x_orc[lane].delete();
      x_first[lane].delete(); w_deadline[lane].delete(); w_stripe[lane].delete(); w_column[lane].delete();
      w_orc[lane].delete(); w_first[lane].delete();
    end
    for (int slot = 0; slot < WINDOW; slot++) snap_valid[slot] = 1'b0;
    flush_reads();
    event_gap = 0;
  endtask

  // The sdram domain is in reset: both buffers are void, the reads are cut, and the stripes the
  // core holds must close with cause 13 and no release.
  task automatic memory_lost_starts();
    note("memory lost");
    for (int buffer = 0; buffer < 2; buffer++) begin
      int id = buffer_holder[buffer];
      if (id >= 0) begin
        r_voided[id] = 1;
        if (!r_closed[id]) r_alternative[id] = 1;
        buffer_holder[buffer] = -1;
      end
      buffer_busy[buffer] = -1;
    end
    if (offered >= 0) begin
      if (s_dropped[offered]) front_queue.push_front(offered);
      else front_queue.push_front(runtime_drop(offered, 13, 0));
      r_offered[offered] = 0;
      offered = -1;
    end
    event_gap = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_state[lane] == LANE_RUN && r_voided[lane_stripe[lane]]) begin
        lane_state[lane] = LANE_FROZEN;
        lane_stop_cycle[lane] = cycle;
      end
    flush_reads();
  endtask

  // Checks of one span command
  task automatic take_command(int lane);
    int buffer = int'(stream_area_base[26]);
    int id = buffer_holder[buffer];
    int column = int'(column_index);
    int entry;
    int span;
    bit wants_dictionary;

    if ($countones(command_valid) > 1) fail($sformatf("span commands offered to lanes %b at once", command_valid));
    if (id < 0) begin
      fail($sformatf("span command for buffer %0d, which the scheduler does not hold", buffer));
      stop_lane(lane, LANE_DRAIN);
      return;
    end
    if (abort[lane] || lane_reset[lane]) fail($sformatf("lane %0d is aborted in the cycle it takes a span", lane));
    if (!s_good[id]) fail($sformatf("span command for stripe %0d, whose descriptor fails its check", s_number[id]));
    if (longint'(stream_area_base) != longint'(buffer) * 64'h400_0000 + s_size[id])
      fail($sformatf("stream_area_base %h, expected %h", stream_area_base,
                     longint'(buffer) * 64'h400_0000 + s_size[id]));
    if (r_failed_cycle[id] >= 0 && cycle > r_failed_cycle[id] + CANCEL_SLACK)
      fail($sformatf("span given out %0d cycles after a lane failed stripe %0d",
                     cycle - r_failed_cycle[id], s_number[id]));
    for (int other = 0; other < s_number.size(); other++)
      if (other != id && r_taken[other] && r_taken_cycle[other] < r_taken_cycle[id] && stripe_has_work(other))
        fail($sformatf("span of stripe %0d given out while the older stripe %0d still has spans queued",
                       s_number[id], s_number[other]));
    if (column >= s_columns[id]) begin
      fail($sformatf("column index %0d of a %0d-column stripe", column, s_columns[id]));
      stop_lane(lane, LANE_DRAIN);
      return;
    end

    // Column table fields
    entry = column_entry(id, column);
    if (encoding != c_encoding[entry][0] || has_present != c_present[entry][0]
        || longint'(dictionary_size) != c_dictionary_size[entry])
      fail($sformatf("column %0d: encoding %0d present %0d dictionary size %0d, expected %0d %0d %0d", column,
                     encoding, has_present, dictionary_size, c_encoding[entry], c_present[entry],
                     c_dictionary_size[entry]));
    for (int stream = 0; stream < 4; stream++)
      if (longint'(stream_offset[stream]) != c_offset[4 * entry + stream]
          || longint'(stream_length[stream]) != c_length[4 * entry + stream])
        fail($sformatf("column %0d stream %0d: extent %0d+%0d, expected %0d+%0d", column, stream,
                       stream_offset[stream], stream_length[stream], c_offset[4 * entry + stream],
                       c_length[4 * entry + stream]));

    lane_stripe[lane] = id;
    lane_column[lane] = column;
    lane_counts_taken[lane] = 0;
    lane_fails[lane] = 1'b0;
    lane_timer[lane] = between(done_min, done_max);
    wants_dictionary = c_encoding[entry] == 1 && !c_oversize[entry];

    if (dictionary_batch) begin
      int found = -1;
      for (int index = 0; index < s_dictionaries[id]; index++)
        if (d_column[s_dictionary_first[id] + index] == column) found = s_dictionary_first[id] + index;
      if (found < 0) fail($sformatf("dictionary batch for column %0d, which is not an oversize dictionary column", column));
      else if (d_issued[found]) fail($sformatf("second dictionary batch for column %0d", column));
      else d_issued[found] = 1;
      if (c_started[entry]) fail($sformatf("dictionary batch for column %0d after its first span", column));
      lane_span[lane] = -1;
      lane_dictionary[lane] = 1;
      lane_counts_needed[lane] = 0;
      if (f_span[id] == -1 && f_column[id] == column) lane_fails[lane] = 1'b1;
      note($sformatf("lane %0d takes the dictionary batch of stripe %0d column %0d", lane, s_number[id], column));
    end else begin
      // The column's spans in row group order, columns interleaved in any order
      span = -1;
      for (int index = 0; index < s_spans[id]; index++)
        if (p_column[s_span_first[id] + index] == column && !p_issued[s_span_first[id] + index]) begin
          span = index;
          break;
        end
      lane_dictionary[lane] = 0;
      lane_counts_needed[lane] = int'(row_group_count);
      if (span < 0) begin
        fail($sformatf("span column %0d row groups %0d+%0d is one more than the column's expected spans", column,
                       first_row_group, row_group_count));
        lane_span[lane] = -2;
      end else begin
        int index = s_span_first[id] + span;
        p_issued[index] = 1;
        if (column != p_column[index] || int'(first_row_group) != p_first[index]
            || int'(row_group_count) != p_count[index])
          fail($sformatf("span %0d of stripe %0d is column %0d row groups %0d+%0d, expected column %0d row groups %0d+%0d",
                         span, s_number[id], column, first_row_group, row_group_count, p_column[index],
                         p_first[index], p_count[index]));
        else if (longint'(present_offset) != p_present_offset[index] || int'(present_discard_bytes) != p_present_bytes[index]
                 || int'(present_discard_bits) != p_present_bits[index] || longint'(length_offset) != p_length_offset[index]
                 || longint'(data_offset) != p_data_offset[index] || int'(rle_discard) != p_rle_discard[index])
          fail($sformatf("span %0d position %0d/%0d/%0d %0d %0d %0d, expected %0d/%0d/%0d %0d %0d %0d", span,
                         present_offset, present_discard_bytes, present_discard_bits, length_offset, data_offset,
                         rle_discard, p_present_offset[index], p_present_bytes[index], p_present_bits[index],
                         p_length_offset[index], p_data_offset[index], p_rle_discard[index]));
        lane_span[lane] = span;
        r_next_span[id]++;
        if (f_span[id] == span) lane_fails[lane] = 1'b1;
      end
      if (c_oversize[entry])
        for (int index = 0; index < s_dictionaries[id]; index++)
          if (d_column[s_dictionary_first[id] + index] == column && !d_issued[s_dictionary_first[id] + index])
            fail($sformatf("span of oversize column %0d before its dictionary batch", column));
      c_started[entry] = 1;

      // Every selected row group of every column exactly once
      for (int group = int'(first_row_group); group < int'(first_row_group) + int'(row_group_count); group++) begin
        if (group >= s_groups[id]) begin
          fail($sformatf("span reaches row group %0d of %0d", group, s_groups[id]));
          break;
        end
        if (!g_selected[s_group_first[id] + group])
          fail($sformatf("skipped row group %0d of column %0d given out", group, column));
        if (given(id, group, column)) fail($sformatf("row group %0d of column %0d given out twice", group, column));
        mark_given(id, group, column);
      end

      // Resident dictionary
      if (wants_dictionary) begin
        bit holds_strict = strict_stripe[lane] == id && strict_column[lane] == column;
        bit holds_loose = loose_stripe[lane] == id && loose_column[lane] == column;
        if (dictionary_resident && !holds_loose)
          fail($sformatf("dictionary_resident set for lane %0d, which does not hold column %0d's dictionary", lane, column));
        if (!dictionary_resident && holds_strict)
          fail($sformatf("dictionary_resident clear for lane %0d, whose last span loaded column %0d's dictionary", lane, column));
      end
      note($sformatf("lane %0d takes stripe %0d column %0d row groups %0d+%0d%s", lane, s_number[id], column,
                     first_row_group, row_group_count, dictionary_resident ? " resident" : ""));
    end

    // Lane choice
    assignments++;
    if (!choice_legal(lane, id, column, wants_dictionary && !dictionary_batch))
      fail($sformatf("span of stripe %0d column %0d given to lane %0d, against the lane choice rule (idle %b,%s)",
                     s_number[id], column, lane, command_ready, holdings()));

    // Span context to the assembler
    w_deadline[lane].push_back(cycle + CONTEXT_WINDOW);
    w_stripe[lane].push_back(s_number[id]);
    w_column[lane].push_back(column);
    w_orc[lane].push_back(c_orc[entry]);
    w_first[lane].push_back(dictionary_batch ? -1 : int'(first_row_group));
    match_contexts(lane);

    lane_count_target[lane] = lane_fails[lane] ? f_counts[id] : lane_counts_needed[lane];
    if (lane_fails[lane]) lane_timer[lane] = f_latency[id];
    lane_state[lane] = LANE_RUN;
    lane_start_cycle[lane] = cycle;
    r_issued[id]++;
  endtask

  function automatic bit given(int id, int group, int column);
    return g_given[given_index(id, group, column)] != 0;
  endfunction

  function automatic int given_index(int id, int group, int column);
    int base = 0;
    for (int other = 0; other < id; other++) base += s_groups[other] * s_columns[other];
    return base + group * s_columns[id] + column;
  endfunction

  function automatic void mark_given(int id, int group, int column);
    g_given[given_index(id, group, column)] = 1;
  endfunction

  function automatic void match_contexts(int lane);
    while (w_deadline[lane].size() != 0) begin
      int found = -1;
      for (int index = 0; index < x_cycle[lane].size(); index++)
        if (x_cycle[lane][index] >= w_deadline[lane][0] - 2 * CONTEXT_WINDOW) begin
          found = index;
          break;
        end
      if (found < 0) return;
      if (x_stripe[lane][found] != w_stripe[lane][0] || x_column[lane][found] != w_column[lane][0]
          || x_orc[lane][found] != w_orc[lane][0] || (w_first[lane][0] >= 0 && x_first[lane][found] != w_first[lane][0]))
        fail($sformatf("span context for lane %0d names stripe %0d column %0d ORC column %0d row group %0d, expected %0d %0d %0d %0d",
                       lane, x_stripe[lane][found], x_column[lane][found], x_orc[lane][found], x_first[lane][found],
                       w_stripe[lane][0], w_column[lane][0], w_orc[lane][0], w_first[lane][0]));
      for (int index = 0; index <= found; index++) begin
        void'(x_cycle[lane].pop_front()); void'(x_stripe[lane].pop_front()); void'(x_column[lane].pop_front());
        void'(x_orc[lane].pop_front()); void'(x_first[lane].pop_front());
      end
      void'(w_deadline[lane].pop_front()); void'(w_stripe[lane].pop_front()); void'(w_column[lane].pop_front());
      void'(w_orc[lane].pop_front()); void'(w_first[lane].pop_front());
    end
  endfunction

  // The close record of one stripe
  task automatic take_close();
    int id = stripe_of_number(close_stripe);
    bit as_expected;
    bit alternative;

    if (id < 0) begin
      fail($sformatf("close record for stripe %0d, which has no open stripe event", close_stripe));
      return;
    end
    as_expected = close_status == e_status[id][0] && int'(close_cause) == e_cause[id]
              && (e_column[id] == UNCHECKED || int'(close_column) == e_column[id])
              && (e_row_group[id] == UNCHECKED || longint'(close_row_group) == e_row_group[id])
              && (e_rows[id] == UNCHECKED || longint'(close_rows) == e_rows[id]);
    alternative = r_alternative[id] && close_status && close_cause == 8'd13;
    if (!as_expected && !alternative)
      fail($sformatf("stripe %0d closes with status %0d cause %0d column %0d row group %0d rows %0d, expected %0d %0d %0d %0d %0d%s",
                     close_stripe, close_status, close_cause, close_column, close_row_group, close_rows,
                     e_status[id], e_cause[id], e_column[id], e_row_group[id], e_rows[id],
                     r_alternative[id] ? " or cause 13" : ""));

    // What must have happened before
    if (!s_dropped[id] && s_good[id] && !close_status) begin
      if (r_next_span[id] != s_spans[id] || r_ended[id] != s_spans[id] + s_dictionaries[id])
        fail($sformatf("stripe %0d closes complete after %0d of %0d spans given out and %0d ended", close_stripe,
                       r_next_span[id], s_spans[id] + s_dictionaries[id], r_ended[id]));
    end
    if (!s_dropped[id] && !s_good[id] && r_issued[id] != 0)
      fail($sformatf("stripe %0d failed its descriptor check but gave out %0d spans", close_stripe, r_issued[id]));
    if (close_status && !r_voided[id])
      for (int lane = 0; lane < LANES; lane++)
        if (lane_stripe[lane] == id && (lane_state[lane] == LANE_RUN || lane_state[lane] == LANE_DRAIN
                                        || lane_state[lane] == LANE_FROZEN))
          fail($sformatf("stripe %0d closes as failed while lane %0d has not stopped", close_stripe, lane));
    if (!close_status)
      for (int lane = 0; lane < LANES; lane++)
        if (lane_stripe[lane] == id && lane_state[lane] == LANE_RUN)
          fail($sformatf("stripe %0d closes complete while lane %0d runs its span", close_stripe, lane));
    note($sformatf("close stripe %0d status %0d cause %0d", close_stripe, close_status, close_cause));
    r_closed[id] = 1;
  endtask

  task automatic take_release();
    int buffer = int'(release_buffer);
    int id = buffer_holder[buffer];
    if (id < 0) begin
      fail($sformatf("release of buffer %0d, which the scheduler does not hold", buffer));
      return;
    end
    if (!r_closed[id]) fail($sformatf("buffer %0d released before stripe %0d's close record was taken", buffer, s_number[id]));
    note($sformatf("release buffer %0d", buffer));
    r_released[id] = 1;
    buffer_holder[buffer] = -1;
    buffer_busy[buffer] = -1;
  endtask

  task automatic take_request();
    longint address = longint'(read_request_address);
    int words = int'(read_request_words);
    int buffer = int'(read_request_address[26]);
    int id = buffer_holder[buffer];
    longint offset = longint'(read_request_address[25:0]);

    if (words < 1 || words > 32) fail($sformatf("read request of %0d words at %h", words, address));
    if (address % 16 != 0) fail($sformatf("read request at %h is not 16-byte aligned", address));
    if (address % 4096 + 16 * words > 4096) fail($sformatf("read request at %h of %0d words crosses 4 KiB", address, words));
    if (id < 0) fail($sformatf("descriptor read at %h from buffer %0d, which the scheduler does not hold", address, buffer));
    else if (s_good[id] && offset + 16 * words > s_size[id]) past_descriptor++;
    q_address[read_request_stream].push_back(address);
    q_words[read_request_stream].push_back(words == 0 ? 1 : words);
    q_ready[read_request_stream].push_back(cycle + 2 + between(0, data_latency_max));
  endtask

  // Row count reads are seen where the row count fetcher hands them to the scheduler's read
  // engine, since at the read request port they look like any other descriptor read
  task automatic take_fetch();
    logic [23:0] address = dut.reader_job_address[3];
    int units = int'(dut.reader_job_units[3]);
    int id = buffer_holder[address[23]];
    longint offset = longint'(address[22:0]);

    if (offset % 16 != 0)
      fail($sformatf("row count read at byte %0d is not 16-byte aligned", offset));
    else if (units < 1 || offset % 64 + 16 * units > 64)
      fail($sformatf("row count read of %0d units at byte %0d does not stay inside one 64-byte block", units,
                     offset));
    if (id >= 0 && s_fetches[id] != UNCHECKED) begin
      fetch_made[fetch_key(id, offset, units)]++;
      s_fetches_made[id]++;
    end
  endtask

  // Every expected row count read made as often as expected. With the totals
  // equal, no other read can have been made.
  function automatic void check_fetches();
    string key;
    for (int id = 0; id < s_fetches.size(); id++)
      if (s_fetches[id] != UNCHECKED && s_fetches_made[id] != s_fetches[id]) begin
        fail($sformatf("stripe %0d made %0d row count reads, expected %0d", s_number[id], s_fetches_made[id],
                       s_fetches[id]));
        return;
      end
    if (fetch_expected.first(key))
      do
        if (!fetch_made.exists(key) || fetch_made[key] != fetch_expected[key]) begin
          fail($sformatf("row count read of %s made %0d times, expected %0d", key,
                         fetch_made.exists(key) ? fetch_made[key] : 0, fetch_expected[key]));
          return;
        end
      while (fetch_expected.next(key));
  endfunction

  task automatic lane_ends(int lane);
    int id = lane_stripe[lane];
    int entry = column_entry(id, lane_column[lane]);
    if (done_failed[lane]) begin
      if (r_failed_cycle[id] < 0) begin
        r_failed_cycle[id] = cycle;
        e_status[id] = 1;
        e_cause[id] = int'(done_cause[lane]);
        e_column[id] = lane_column[lane];
        e_row_group[id] = longint'(done_row_group[lane]);
        e_rows[id] = UNCHECKED;
      end
      clear_holding(lane);
      stop_lane(lane, LANE_DRAIN);
      note($sformatf("lane %0d fails with cause %0d", lane, done_cause[lane]));
    end else begin
      if (c_encoding[entry] == 1 && !c_oversize[entry] && !lane_dictionary[lane]) begin
        strict_stripe[lane] = id;
        strict_column[lane] = lane_column[lane];
        loose_stripe[lane] = id;
        loose_column[lane] = lane_column[lane];
      end else begin
        strict_stripe[lane] = -1;
        strict_column[lane] = -1;
      end
      stop_lane(lane, LANE_REST);
    end
    r_ended[id]++;
  endtask

  // One clock cycle, seen after the inputs for its edge are set
  task automatic observe();
    // Nothing transfers in reset
    if (rst) begin
      if (event_valid && event_ready)
        fail($sformatf("stripe event %0d taken while the core is in reset", event_stripe));
      if (!reset_first && (command_valid != '0 || rows_valid != '0 || read_request_valid || close_valid
                           || release_valid))
        fail($sformatf("transfer offered in reset: command %b rows %b read %b close %b release %b",
                       command_valid, rows_valid, read_request_valid, close_valid, release_valid));
      previous_valid = 1'b0;
      return;
    end
    take_snapshot();

    // Hold checks
    if (previous_valid) begin
      for (int lane = 0; lane < LANES; lane++)
        if (previous_rows_valid[lane] && !previous_rows_ready[lane] && lane_state[lane] == LANE_RUN
            && !abort[lane] && !lane_reset[lane]
            && (!rows_valid[lane] || rows_count[lane] != previous_rows_count[lane]))
          fail($sformatf("row count to lane %0d withdrawn or changed before it was taken", lane));
      if (previous_request && !memory_lost
          && (!read_request_valid || {read_request_stream, read_request_address, read_request_words} != previous_request_payload))
        fail($sformatf("read request %h withdrawn or changed before it was taken (now valid %b, %h)",
                       previous_request_payload, read_request_valid,
                       {read_request_stream, read_request_address, read_request_words}));
      if (previous_close && (!close_valid || {close_stripe, close_status, close_cause, close_column, close_row_group,
                                                close_rows, 32'd0} != previous_close_payload))
        fail("close record withdrawn or changed before it was taken");
      if (previous_release && !memory_lost && (!release_valid || release_buffer != previous_release_buffer))
        fail("release withdrawn or changed before it was taken");
    end

    // Stripe event
    if (event_valid && event_ready) begin
      r_taken[offered] = 1;
      r_taken_cycle[offered] = cycle;
      if (!s_dropped[offered]) buffer_holder[s_buffer[offered]] = offered;
      note($sformatf("event of stripe %0d taken", s_number[offered]));
      offered = -1;
      event_gap = between(0, event_gap_max);
    end

    if (read_request_valid && read_request_ready) take_request();
    if (dut.reader_job_valid[3] && dut.reader_job_ready[3]) take_fetch();

    // Lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (command_valid[lane] && lane_state[lane] != LANE_IDLE)
        fail($sformatf("span offered to lane %0d, which is not idle", lane));
      if (command_valid[lane] && command_ready[lane]) take_command(lane);
      else if (rows_valid[lane]) begin
        bit stopped = lane_state[lane] == LANE_DRAIN || lane_state[lane] == LANE_FROZEN
                      || lane_state[lane] == LANE_RESET || cycle <= lane_stop_cycle[lane] + 3;
        if (!stopped && (lane_state[lane] != LANE_RUN || lane_counts_taken[lane] >= lane_counts_needed[lane]))
          fail($sformatf("row count offered to lane %0d, which expects none", lane));
      end
      if (rows_valid[lane] && rows_ready[lane]) begin
        int id = lane_stripe[lane];
        int group = int'(first_row_group_of(lane)) + lane_counts_taken[lane];
        if (group < s_groups[id] && longint'(rows_count[lane]) != g_rows[s_group_first[id] + group])
          fail($sformatf("lane %0d row count %0d for row group %0d, expected %0d", lane, rows_count[lane], group,
                         g_rows[s_group_first[id] + group]));
        lane_counts_taken[lane]++;
      end
      if (lane_done_now[lane]) lane_ends(lane);
      if (lane_state[lane] == LANE_RUN && !(abort[lane] || lane_reset[lane]) && r_failed_cycle[lane_stripe[lane]] >= 0
          && cycle == (r_failed_cycle[lane_stripe[lane]] > lane_start_cycle[lane]
                       ? r_failed_cycle[lane_stripe[lane]] : lane_start_cycle[lane]) + ABORT_SLACK)
        fail($sformatf("lane %0d still runs stripe %0d %0d cycles after a lane failed it", lane,
                       s_number[lane_stripe[lane]], ABORT_SLACK));
      if (lane_state[lane] == LANE_FROZEN && !(abort[lane] || lane_reset[lane]) && cycle == lane_stop_cycle[lane] + FROZEN_SLACK)
        fail($sformatf("lane %0d is neither aborted nor reset %0d cycles after the memory was lost", lane, FROZEN_SLACK));
      if (abort[lane] || lane_reset[lane]) begin
        if (lane_state[lane] == LANE_RUN || lane_state[lane] == LANE_FROZEN) begin
          int id = lane_stripe[lane];
          if (r_failed_cycle[id] < 0 && !r_voided[id] && !r_cleared[id])
            fail($sformatf("lane %0d %s while stripe %0d has not failed", lane, abort[lane] ? "aborted" : "reset",
                           s_number[id]));
          clear_holding(lane);
          if (lane_reset[lane]) lane_state[lane] = LANE_RESET;
          else stop_lane(lane, LANE_DRAIN);
          note($sformatf("lane %0d %s", lane, abort[lane] ? "aborted" : "reset"));
        end else if (lane_reset[lane] && lane_state[lane] != LANE_OFF) begin
          clear_holding(lane);
          lane_state[lane] = LANE_RESET;
        end else begin
          idle_aborts++;
        end
      end
    end

    // Assembler side
    if (span_valid && span_ready[span_lane]) begin
      x_cycle[span_lane].push_back(cycle);
      x_stripe[span_lane].push_back(longint'(span_stripe));
      x_column[span_lane].push_back(int'(span_column));
      x_orc[span_lane].push_back(int'(span_orc_column));
      x_first[span_lane].push_back(int'(span_first_row_group));
      match_contexts(int'(span_lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (w_deadline[lane].size() != 0 && w_deadline[lane][0] < cycle) begin
        fail($sformatf("no span context for lane %0d within %0d cycles of its command", lane, CONTEXT_WINDOW));
        w_deadline[lane].delete(); w_stripe[lane].delete(); w_column[lane].delete(); w_orc[lane].delete();
        w_first[lane].delete();
      end
      while (x_cycle[lane].size() != 0 && x_cycle[lane][0] < cycle - 2 * CONTEXT_WINDOW) begin
        void'(x_cycle[lane].pop_front()); void'(x_stripe[lane].pop_front()); void'(x_column[lane].pop_front());
        void'(x_orc[lane].pop_front()); void'(x_first[lane].pop_front());
      end
    end
    if (close_valid && close_ready) take_close();
    if (release_valid && release_ready) take_release();

    previous_valid = 1'b1;
    previous_rows_valid = rows_valid;
    previous_rows_ready = rows_ready;
    previous_rows_count = rows_count;
    previous_request = read_request_valid && !read_request_ready;
    previous_request_payload = {read_request_stream, read_request_address, read_request_words};
    previous_close = close_valid && !close_ready;
    previous_close_payload = {close_stripe, close_status, close_cause, close_column, close_row_group, close_rows, 32'd0};
    previous_release = release_valid && !release_ready;
    previous_release_buffer = release_buffer;

    triggers();
  endtask

  function automatic string holdings();
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (strict_stripe[lane] >= 0 || loose_stripe[lane] >= 0)
        text = {text, $sformatf(" lane %0d holds stripe %0d column %0d (last span) or %0d column %0d (since loaded)",
                                lane, strict_stripe[lane] < 0 ? -1 : s_number[strict_stripe[lane]], strict_column[lane],
                                loose_stripe[lane] < 0 ? -1 : s_number[loose_stripe[lane]], loose_column[lane])};
    return text == "" ? " no lane holds a dictionary" : text;
  endfunction

  function automatic int first_row_group_of(int lane);
    int id = lane_stripe[lane];
    if (lane_span[lane] < 0) return 0;
    return p_first[s_span_first[id] + lane_span[lane]];
  endfunction

  task automatic triggers();
    for (int index = 0; index < t_kind.size(); index++) begin
      int id = t_stripe[index];
      if (t_state[index] == 0 && id < s_number.size() && r_taken[id] && r_issued[id] >= t_spans[index]) begin
        t_state[index] = 1;
        t_count[index] = t_delay[index];
      end else if (t_state[index] == 1) begin
        if (t_count[index] > 0) begin
          t_count[index]--;
        end else begin
          t_state[index] = 2;
          if (t_kind[index] == 0) begin
            reset_left = t_cycles[index];
          end else begin
            lost_left = t_cycles[index];
            memory_lost_starts();
          end
        end
      end
    end
  endtask

  function automatic bit case_complete();
    if (offered >= 0 || front_queue.size() != 0 || next_stripe < file_stripes) return 1'b0;
    if (reset_left > 0 || lost_left > 0 || rst || memory_lost) return 1'b0;
    for (int id = 0; id < s_number.size(); id++) begin
      if (!r_taken[id]) return 1'b0;
      if (!r_closed[id] && !r_cleared[id]) return 1'b0;
      if (!s_dropped[id] && !r_released[id] && !r_cleared[id] && !r_voided[id]) return 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (lane_state[lane] != LANE_IDLE && lane_state[lane] != LANE_OFF) return 1'b0;
    for (int stream = 0; stream < 4; stream++) if (q_address[stream].size() != 0) return 1'b0;
    for (int index = 0; index < t_kind.size(); index++) if (t_state[index] != 2) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string summary();
    string text = "";
    for (int id = 0; id < s_number.size(); id++)
      text = {text, $sformatf(" [stripe %0d taken %0d closed %0d released %0d spans %0d/%0d ended %0d]", s_number[id],
                               r_taken[id], r_closed[id], r_released[id], r_next_span[id], s_spans[id], r_ended[id])};
    for (int lane = 0; lane < LANES; lane++) text = {text, $sformatf(" lane%0d:%0d", lane, lane_state[lane])};
    for (int index = 0; index < t_kind.size(); index++) text = {text, $sformatf(" trigger%0d:%0d", index, t_state[index])};
    return text;
  endfunction

  // Clocked process
  always begin
    @(negedge clk);
    if (case_go && !case_finished) begin
      drive();
      #1;
      observe();
      if (quiet_from < 0 && errors == 0 && case_complete()) quiet_from = cycle;
      if (quiet_from >= 0 && cycle > quiet_from && errors == 0 && (command_valid != '0 || rows_valid != '0 || close_valid
                                            || release_valid || read_request_valid))
        fail($sformatf("activity after every stripe has closed: command %b rows %b close %b release %b read %b at %h",
                       command_valid, rows_valid, close_valid, release_valid, read_request_valid, read_request_address));
      if (errors == 0 && cycle > limit) fail($sformatf("watchdog after %0d cycles:%s", cycle, summary()));
      if ((quiet_from >= 0 && cycle >= quiet_from + QUIET_CYCLES) || (errors != 0 && cycle >= error_cycle + AFTER_ERROR_CYCLES))
        case_finished = 1'b1;
      cycle++;
    end
  end

  task automatic run_case(string path, int number);
    errors = 0;
    first_error = "";
    if (!read_case(path)) begin
      failed++;
      $display("FAIL %s: %s", case_name, first_error);
      return;
    end

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(number + 1);
    void'(random_below(2));
    cycle = 0;
    quiet_from = -1;
    assignments = 0;
    idle_aborts = 0;
    past_descriptor = 0;
    next_stripe = 0;
    offered = -1;
    event_gap = 0;
    front_queue.delete();
    buffer_memory.delete();
    lost_left = 0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_holder[buffer] = -1;
      buffer_busy[buffer] = -1;
      buffer_generation[buffer] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = lane_mask[lane] ? LANE_RESET : LANE_OFF;
      lane_stripe[lane] = -1;
      lane_span[lane] = -1;
      lane_stop_cycle[lane] = -100;
      clear_holding(lane);
      x_cycle[lane].delete(); x_stripe[lane].delete(); x_column[lane].delete(); x_orc[lane].delete();
      x_first[lane].delete(); w_deadline[lane].delete(); w_stripe[lane].delete(); w_column[lane].delete();
      w_orc[lane].delete(); w_first[lane].delete();
    end
    for (int slot = 0; slot < WINDOW; slot++) snap_valid[slot] = 1'b0;
    snap_head = 0;
    flush_reads();
    previous_valid = 1'b0;

    // Every case starts from a core reset, and the first stripe event is offered in the first
    // cycle after it
    @(negedge clk);
    reset_left = 4 + int'(random_below(8));
    opening_reset = 1'b1;
    case_finished = 1'b0;
    case_go = 1'b1;
    while (!case_finished) @(negedge clk);
    case_go = 1'b0;
    event_valid = 1'b0;
    command_ready = '0;
    rows_ready = '0;
    done_valid = '0;
    read_data_valid = 1'b0;
    memory_lost = 1'b0;
    rst = 1'b1;
    @(negedge clk);

    if (errors == 0) check_fetches();
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d stripes, %0d lane choices, %0d reads past the descriptor, %0d cycles)", case_name,
               s_number.size(), assignments, past_descriptor, cycle);
    end else begin
      failed++;
      $display("FAIL %s: %s%s", case_name, first_error, errors > 1 ? $sformatf(" (%0d errors)", errors) : "");
    end
  endtask

  initial begin
    string list;
    string path;
    int file;
    int number = 0;

    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("request_stall=%d", request_stall_override)) $display("request stall held at %0d%%", request_stall_override);
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($value$plusargs("waves=%s", list)) begin
      $dumpfile(list);
      $dumpvars(0, tb_scheduler);
    end
    if (!$value$plusargs("cases=%s", list)) begin
      $display("tb_scheduler: no +cases=LIST given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $display("tb_scheduler: cannot open %s", list);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (4) @(negedge clk);
    while ($fscanf(file, "%s", path) == 1) begin
      run_case(path, number);
      number++;
    end
    $fclose(file);

    if (number == 0) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
