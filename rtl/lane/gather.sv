// Offsets, validity, indices and batches of a lane
//
// Rows go through a five-stage pipeline that takes a PRESENT bit and, for a
// present row, a value, looks a code up in the start table, forms the entry
// length and commits the row. Every check is made at the commit stage, so a
// failure is always reported for the earliest bad row even though the decoders
// run ahead. Each batch is closed, its record taken, before the next one starts.
module gather
  import penacova_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         halt,

  // Span
  input  lane_mode_e   mode,
  input  logic         has_present,
  input  logic [31:0]  dictionary_size,
  input  logic [25:0]  dictionary_length,
  input  logic [2:0]   dictionary_lane,
  input  logic [25:0]  data_left,
  input  logic [2:0]   copy_lane,
  input  logic [11:0]  first_row_group,
  input  logic [11:0]  row_group_count,
  input  logic         load_start,
  output logic         load_done,
  input  logic         rows_start,
  output logic         span_done,
  output logic         fail,
  output close_cause_e fail_cause,
  output logic [11:0]  fail_row_group,

  // Row counts and demand
  input  logic         rows_valid,
  output logic         rows_ready,
  input  logic [20:0]  rows_count,
  output logic         present_demand,
  output logic         value_demand,
  output logic [20:0]  demand_rows,

  // PRESENT bits
  input  logic         bit_valid,
  input  logic         bit_value,
  output logic         bit_pop,
  input  logic         present_error,

  // Decoded values
  input  logic         value_valid,
  input  logic [31:0]  value,
  input  logic         value_wide,
  output logic         value_pop,
  input  logic         value_error,
  input  close_cause_e value_error_cause,
  input  logic         value_error_exhausted,
  input  logic         value_quiet,
  input  logic         value_at_end,

  // Copy stream
  input  logic         chunk_valid,
  input  logic [63:0]  chunk_data,
  output logic         chunk_pop,

  // Lane output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [63:0]  out_data,
  output logic [3:0]   out_bytes,
  output logic         out_last,
  output logic         batch_valid,
  input  logic         batch_ready,
  output logic [11:0]  batch_row_group,
  output logic [20:0]  batch_rows,
  output logic [20:0]  batch_nulls,
  output logic [31:0]  batch_value_bytes,
  output logic [1:0]   batch_flags
);

  logic encoded;
  logic batch_of_dictionary;
  logic present_bits;

  assign encoded             = mode == MODE_ENCODED;
  assign batch_of_dictionary = mode == MODE_DICTIONARY_BATCH;
  assign present_bits        = has_present && !batch_of_dictionary;

  // Start table, even and odd entries apart so one cycle reads an entry and the next
  logic        table_write;
  logic [11:0] table_index;
  logic [14:0] table_value;
  logic        table_read;
  logic [14:0] even_data;
  logic [14:0] odd_data;

  // Table writes land a cycle after their length, off the load loop
  logic        write_pending;
  logic [11:0] write_index;
  logic [14:0] write_value;

  always_ff @(posedge clk) begin
    write_pending <= table_write;
    write_index   <= table_index;
    write_value   <= table_value;
  end

  ram_block #(.WIDTH(15), .DEPTH(2048)) even_table (
    .clk,
    .write_enable (write_pending && !write_index[0]),
    .write_address(write_index[11:1]),
    .write_data   (write_value),
    .read_enable  (table_read),
    .read_address (value[11:1] + 11'(value[0])),
    .read_data    (even_data)
  );

  ram_block #(.WIDTH(15), .DEPTH(2048)) odd_table (
    .clk,
    .write_enable (write_pending && write_index[0]),
    .write_address(write_index[11:1]),
    .write_data   (write_value),
    .read_enable  (table_read),
    .read_address (value[11:1]),
    .read_data    (odd_data)
  );

  // Value bytes
  logic        values_load_done;
  logic        batch_start;
  logic        entry_valid;
  logic [14:0] entry_start;
  logic [14:0] entry_length;
  logic        entry_ready;
  logic        grant_valid;
  logic [25:0] grant_bytes;
  logic        values_flush;
  logic        values_flushed;
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_last;
  logic        word_pop;

  gather_values values (
    .clk, .rst, .clear, .halt,
    .load_start,
    .load_length (dictionary_length),
    .load_lane   (dictionary_lane),
    .load_done   (values_load_done),
    .copy_restart(rows_start),
    .copy_lane,
    .chunk_valid, .chunk_data, .chunk_pop,
    .batch_start,
    .entry_valid, .entry_start, .entry_length, .entry_ready,
    .grant_valid, .grant_bytes,
    .flush       (values_flush),
    .flushed     (values_flushed),
    .word_valid, .word_data, .word_bytes, .word_last, .word_pop
  );

  // Dictionary load
  logic        loading;
  logic        load_checking;
  logic [12:0] load_index;
  logic [32:0] load_sum;
  logic        load_fail;
  close_cause_e load_cause;
  logic        load_pop;
  logic        more_entries;

  assign table_write = load_pop && !load_fail;
  assign table_index = load_index[11:0];
  assign table_value = 15'(load_sum) + 15'(dictionary_lane);
  assign load_pop    = loading && !load_checking && !halt && more_entries && value_valid;

  // The entry lengths' sum against DICTIONARY_DATA's length, registered because
  // the sum is settled before the check reads it
  logic sum_matches;

  always_ff @(posedge clk)
    sum_matches <= load_sum == 33'(dictionary_length);

  // Entries still to load, kept in a register
  always_ff @(posedge clk)
    if (rst || clear) more_entries <= 1'b0;
    else if (load_start) more_entries <= dictionary_size[12:0] != 13'd0;
    else if (load_pop) more_entries <= load_index + 13'd1 != dictionary_size[12:0];

  always_comb begin
    load_fail  = 1'b0;
    load_cause = CAUSE_DICTIONARY;
    if (loading && !halt) begin
      if (!load_checking) begin
        if (load_pop) begin
          load_fail  = value_wide || value[31];
          load_cause = CAUSE_BAD_LENGTH;
        end else if (more_entries && value_error) begin
          load_fail  = 1'b1;
          load_cause = value_error_cause;
          if (value_error_exhausted) load_cause = CAUSE_DICTIONARY;
        end
      end else if (value_error) begin
        load_fail  = 1'b1;
        load_cause = value_error_cause;
      end else if (value_quiet) begin
        load_fail = !value_at_end || (values_load_done && !sum_matches);
      end
    end
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      loading       <= 1'b0;
      load_checking <= 1'b0;
      load_done     <= 1'b0;
    end else if (load_start) begin
      loading       <= 1'b1;
      load_checking <= 1'b0;
      load_index    <= '0;
      load_sum      <= '0;
    end else if (loading && !load_fail) begin
      if (load_pop) begin
        load_index <= load_index + 13'd1;
        load_sum   <= load_sum[32] ? load_sum : load_sum + 33'(value);
      end
      if (!load_checking && !more_entries && !load_start) load_checking <= 1'b1;
      if (load_checking && value_quiet && values_load_done) load_done <= 1'b1;
    end

  // Batch sequencing
  typedef enum logic [2:0] {
    B_IDLE, B_NEXT, B_START, B_ROWS, B_FLUSH, B_RECORD, B_DONE
  } batch_state_e;

  batch_state_e batch_state;
  logic         batch_held;
  logic [11:0]  batch_index;
  logic [20:0]  rows;
  logic [20:0]  accepted;
  logic [20:0]  committed;
  logic [20:0]  nulls;
  logic [31:0]  offset;
  logic         offset_overflow;
  logic [25:0]  stream_remaining;
  logic [20:0]  rows_last;
  logic [11:0]  last_code;
  logic [14:0]  dictionary_end;
  logic [3:0]   needed_lasts;
  logic [3:0]   taken_lasts;
  logic         start_now;
  logic [20:0]  start_rows;
  logic         commit;
  logic         commit_last;
  logic         flush_fail;
  logic         token_sent;
  logic         more_rows;

  logic        more_batches;
  logic [20:0] next_rows;

  assign more_batches = batch_index != (batch_of_dictionary ? 12'd1 : row_group_count);
  assign rows_ready   = batch_state == B_NEXT && !batch_of_dictionary && more_batches && !halt;
  assign start_rows   = next_rows;
  assign start_now    = batch_state == B_START && !halt;

  always_ff @(posedge clk)
    if (batch_state == B_NEXT) next_rows <= batch_of_dictionary ? dictionary_size[20:0] : rows_count;
  assign batch_start = start_now;
  assign demand_rows = start_rows;
  assign present_demand = start_now && present_bits;
  assign value_demand   = start_now && !present_bits;
  assign span_done   = batch_state == B_DONE;

  always_comb begin
    needed_lasts = 4'b0000;
    case (mode)
      MODE_ENCODED:          needed_lasts = 4'b1001;
      MODE_DICTIONARY_BATCH: needed_lasts = 4'b0110;
      default:               needed_lasts = 4'b0111;
    endcase
  end

  // Row pipeline
  logic         advance;
  logic         accept;
  logic         row_present;
  logic         presence_error;
  logic         s1_valid, s2_valid, s3_valid, s4_valid;
  logic         s1_present, s2_present, s3_present, s4_present;
  logic [31:0]  s1_value, s2_value, s3_value, s4_value;
  logic         s1_wide, s2_wide, s3_wide, s4_wide;
  logic         s1_error, s2_error, s3_error, s4_error;
  close_cause_e s1_cause, s2_cause, s3_cause, s4_cause;
  logic         s1_last, s2_last, s3_last, s4_last;
  logic         s2_bad_code, s3_bad_code, s4_bad_code;
  logic [14:0]  s2_start, s3_start, s4_start;
  logic [14:0]  s2_end;
  logic [14:0]  s3_length, s4_length;

  assign row_present    = present_bits ? bit_valid && bit_value : 1'b1;
  assign presence_error = present_bits && !bit_valid && present_error;
  assign accept = advance && batch_state == B_ROWS && more_rows && !token_sent
                  && (!present_bits || bit_valid || present_error)
                  && (!row_present || presence_error || value_valid || value_error);
  assign bit_pop    = accept && present_bits && bit_valid;
  assign value_pop  = (accept && row_present && !presence_error && value_valid) || load_pop;
  assign table_read = accept && mode == MODE_DICTIONARY;

  always_ff @(posedge clk)
    if (rst || clear) more_rows <= 1'b0;
    else if (start_now) more_rows <= start_rows != 0;
    else if (accept) more_rows <= accepted != rows_last;

  always_ff @(posedge clk)
    if (rst || clear || start_now) token_sent <= 1'b0;
    else if (accept && (presence_error || (row_present && !value_valid))) token_sent <= 1'b1;

  always_ff @(posedge clk)
    if (advance) begin
      s1_present <= row_present;
      s1_value   <= value;
      s1_wide    <= value_wide;
      s1_error   <= presence_error || (row_present && !value_valid);
      if (presence_error) s1_cause <= CAUSE_OVERRUN;
      else if (value_error_exhausted && batch_of_dictionary) s1_cause <= CAUSE_DICTIONARY;
      else s1_cause <= value_error_cause;
      s1_last    <= accepted == rows_last;

      s2_present  <= s1_present;
      s2_value    <= s1_value;
      s2_wide     <= s1_wide;
      s2_error    <= s1_error;
      s2_cause    <= s1_cause;
      s2_last     <= s1_last;
      s2_bad_code <= s1_wide || s1_value >= dictionary_size;
      s2_start    <= s1_value[0] ? odd_data : even_data;
      s2_end      <= s1_value[11:0] == last_code ? dictionary_end : s1_value[0] ? even_data : odd_data;

      s3_present  <= s2_present;
      s3_value    <= s2_value;
      s3_wide     <= s2_wide;
      s3_error    <= s2_error;
      s3_cause    <= s2_cause;
      s3_last     <= s2_last;
      s3_bad_code <= s2_bad_code;
      s3_start    <= s2_start;
      s3_length   <= s2_end - s2_start;

      s4_present  <= s3_present;
      s4_value    <= s3_value;
      s4_wide     <= s3_wide;
      s4_error    <= s3_error;
      s4_cause    <= s3_cause;
      s4_last     <= s3_last;
      s4_bad_code <= s3_bad_code;
      s4_start    <= s3_start;
      s4_length   <= s3_length;
    end

  always_ff @(posedge clk)
    if (rst || clear || start_now) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end

  // Checks at the fourth stage, which also keeps the running offset
  logic [31:0] row_length;
  logic [31:0] offset_next;
  logic        row_fail;
  close_cause_e row_cause;
  logic [31:0] pair_value;
  logic        check;
  logic        s5_valid;
  logic        s5_present;
  logic        s5_last;
  logic        s5_fail;
  close_cause_e s5_cause;
  logic [31:0] s5_pair;
  logic        s5_entry;
  logic [14:0] s5_start;
  logic [14:0] s5_length;
  logic        s5_grant;
  logic [25:0] s5_bytes;
  logic        push_validity;
  logic        push_pair;
  logic        validity_held;
  logic [4:0]  pair_count;
  logic        pair_half;
  logic [31:0] pair_low;
  logic [63:0] validity_word;
  logic [63:0] validity_bit;

  assign row_length  = mode == MODE_DICTIONARY ? 32'(s4_length) : s4_value;
  assign offset_next = offset + (s4_present ? row_length : 32'd0);
  assign pair_value  = encoded ? (s4_present ? s4_value : 32'd0) : offset_next;
  assign check       = s4_valid && advance && batch_state == B_ROWS;

  always_comb begin
    row_fail  = 1'b0;
    row_cause = s4_cause;
    if (s4_error) begin
      row_fail = 1'b1;
    end else if (s4_present) begin
      case (mode)
        MODE_DIRECT:
          if (s4_wide || s4_value[31]) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_LENGTH;
          end else if (s4_value > 32'(stream_remaining)) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_OVERRUN;
          end else if (offset_next[31]) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_LENGTH;
          end
        MODE_DICTIONARY:
          if (s4_bad_code) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_CODE;
          end else if (offset_next[31]) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_LENGTH;
          end
        MODE_ENCODED:
          if (s4_bad_code) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_CODE;
          end
        default:
          if (s4_wide || s4_value[31]) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_BAD_LENGTH;
          end
      endcase
    end
  end

  always_ff @(posedge clk)
    if (advance) begin
      s5_present <= s4_present;
      s5_last    <= s4_last;
      s5_fail    <= row_fail;
      s5_cause   <= row_cause;
      s5_pair    <= pair_value;
      s5_entry   <= mode == MODE_DICTIONARY && s4_present && s4_length != 0;
      s5_start   <= s4_start;
      s5_length  <= s4_length;
      s5_grant   <= s4_present && (mode == MODE_DIRECT || batch_of_dictionary);
      s5_bytes   <= batch_of_dictionary && s4_value > 32'(stream_remaining) ? stream_remaining : s4_value[25:0];
    end

  always_ff @(posedge clk)
    if (rst || clear || start_now) s5_valid <= 1'b0;
    else if (advance) s5_valid <= check;

  // Commit at the fifth stage
  assign push_validity = !batch_of_dictionary && (validity_bit[63] || s5_last);
  assign push_pair     = pair_half || s5_last;
  // A halt does not stop the pipeline, since nothing it does then is emitted and
  // the clear that follows drops it
  assign advance       = !(s5_valid && ((push_validity && validity_held)
                                                 || (push_pair && pair_count == 5'd16)
                                                 || (s5_entry && !entry_ready)));
  assign commit        = s5_valid && advance && !s5_fail && batch_state == B_ROWS;
  assign commit_last   = commit && s5_last;

  assign entry_valid  = commit && s5_entry;
  assign entry_start  = s5_start;
  assign entry_length = s5_length;
  // Grants reach the copy engine from registers, off the commit logic
  always_ff @(posedge clk)
    if (rst || clear) grant_valid <= 1'b0;
    else grant_valid <= commit && s5_grant;

  always_ff @(posedge clk)
    grant_bytes <= s5_bytes;

  // Offset and index words
  logic        pair_push;
  logic [63:0] pair_data;
  logic [3:0]  pair_bytes;
  logic        pair_pop;
  logic        pair_valid;
  logic [63:0] pair_head;
  logic [3:0]  pair_head_bytes;
  logic        pair_head_last;
  logic        empty_push;

  assign empty_push = start_now && start_rows == 0;
  assign pair_push  = (commit && push_pair) || empty_push;
  assign pair_data  = empty_push ? 64'd0 : pair_half ? {s5_pair, pair_low} : {32'd0, s5_pair};
  assign pair_bytes = empty_push ? (encoded ? 4'd0 : 4'd4) : pair_half ? 4'd8 : 4'd4;

  fifo_distributed #(.WIDTH(69), .DEPTH(16)) pairs (
    .clk, .rst,
    .flush    (clear),
    .push     (pair_push),
    .push_data({empty_push || s5_last, pair_bytes, pair_data}),
    .pop      (pair_pop),
    .not_empty(pair_valid),
    .head     ({pair_head_last, pair_head_bytes, pair_head}),
    .count    (pair_count)
  );

  // Validity words
  logic [63:0] validity_hold;
  logic [3:0]  validity_hold_bytes;
  logic        validity_hold_last;
  logic        validity_pop;

  always_ff @(posedge clk)
    if (rst || clear) begin
      validity_held <= 1'b0;
    end else begin
      if (commit && push_validity) begin
        validity_held       <= 1'b1;
        validity_hold       <= validity_word | (s5_present ? validity_bit : 64'd0);
        validity_hold_bytes <= 4'(committed[5:3]) + 4'd1;
        validity_hold_last  <= s5_last;
      end else if (empty_push && !batch_of_dictionary) begin
        validity_held       <= 1'b1;
        validity_hold       <= '0;
        validity_hold_bytes <= 4'd0;
        validity_hold_last  <= 1'b1;
      end else if (validity_pop) begin
        validity_held <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (start_now) begin
      accepted        <= '0;
      committed       <= '0;
      nulls           <= '0;
      offset          <= '0;
      offset_overflow <= 1'b0;
      validity_word   <= '0;
      validity_bit    <= 64'd1;
      rows_last       <= start_rows - 21'd1;
      pair_half       <= !encoded;
      pair_low        <= '0;
      rows            <= start_rows;
      taken_lasts     <= '0;
    end else begin
      if (accept) accepted <= accepted + 21'd1;
      if (check) begin
        offset <= offset_next;
        if (batch_of_dictionary && s4_present && offset_next < offset) offset_overflow <= 1'b1;
      end
      if (commit) begin
        committed     <= committed + 21'd1;
        nulls         <= nulls + 21'(!s5_present);
        validity_word <= push_validity ? 64'd0 : validity_word | (s5_present ? validity_bit : 64'd0);
        validity_bit  <= {validity_bit[62:0], validity_bit[63]};
        pair_half     <= !pair_half;
        pair_low      <= s5_pair;
      end
      if (out_valid && out_ready && out_last) taken_lasts[out_kind] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rows_start)
      stream_remaining <= batch_of_dictionary ? dictionary_length : data_left;
    else if (check && s4_present && (mode == MODE_DIRECT || batch_of_dictionary))
      stream_remaining <= stream_remaining - (s4_value > 32'(stream_remaining) ? stream_remaining : s4_value[25:0]);

  always_ff @(posedge clk) begin
    last_code      <= dictionary_size[11:0] - 12'd1;
    dictionary_end <= 15'(dictionary_length) + 15'(dictionary_lane);
  end

  // Batch end checks of a dictionary batch
  assign flush_fail = batch_state == B_FLUSH && batch_of_dictionary && !halt
                      && (value_error || (value_quiet && (!value_at_end || offset_overflow
                                                          || offset != 32'(dictionary_length))));

  logic flush_checked;

  always_ff @(posedge clk)
    if (rst || clear || start_now) flush_checked <= 1'b0;
    else if (batch_state == B_FLUSH && (value_quiet || !batch_of_dictionary) && !flush_fail) flush_checked <= 1'b1;

  assign values_flush = batch_state == B_FLUSH && flush_checked && !encoded;

  always_ff @(posedge clk)
    if (rst || clear) begin
      batch_state <= B_IDLE;
      batch_index <= '0;
      batch_held  <= 1'b0;
    end else if (!halt) begin
      case (batch_state)
        B_IDLE:
          if (rows_start) batch_state <= B_NEXT;
        B_NEXT:
          if (!more_batches) batch_state <= B_DONE;
          else if (batch_of_dictionary || rows_valid) batch_state <= B_START;
        B_START:
          if (start_rows == 0) batch_state <= B_FLUSH;
          else batch_state <= B_ROWS;
        B_ROWS:
          if (commit_last) batch_state <= B_FLUSH;
        B_FLUSH:
          if (flush_checked && (encoded || values_flushed) && (taken_lasts & needed_lasts) == needed_lasts) begin
            batch_state       <= B_RECORD;
            batch_held        <= 1'b1;
            batch_rows        <= rows;
            batch_nulls       <= nulls;
            batch_value_bytes <= encoded ? 32'd0 : offset;
            batch_flags       <= {batch_of_dictionary, encoded || batch_of_dictionary};
            batch_row_group   <= batch_of_dictionary ? 12'd4095 : first_row_group + batch_index;
          end
        B_RECORD:
          if (batch_ready) begin
            batch_held  <= 1'b0;
            batch_index <= batch_index + 12'd1;
            batch_state <= B_NEXT;
          end
        default: ;
      endcase
    end else begin
      batch_held <= 1'b0;
    end

  // Failures
  assign fail           = load_fail || (s5_valid && s5_fail && batch_state == B_ROWS && !halt) || flush_fail;

  always_comb
    if (load_fail) fail_cause = load_cause;
    else if (flush_fail) fail_cause = CAUSE_DICTIONARY;
    else fail_cause = s5_cause;
  always_ff @(posedge clk)
    fail_row_group <= batch_of_dictionary ? 12'd4095 : first_row_group + batch_index;

  // Output port, silent from the first cycle of a halt
  logic       out_held;
  logic [1:0] out_turn;
  logic [2:0] offered;
  logic [1:0] chosen;
  logic       found;
  logic       out_load;

  assign offered     = {word_valid, pair_valid, validity_held};
  assign out_load    = !out_held || out_ready;
  assign out_valid   = out_held && !halt;
  assign batch_valid = batch_held && !halt;

  // Round robin over validity, offsets and values
  always_comb begin
    found  = offered != 3'b000;
    chosen = 2'd0;
    case (out_turn)
      2'd1:    chosen = offered[1] ? 2'd1 : offered[2] ? 2'd2 : 2'd0;
      2'd2:    chosen = offered[2] ? 2'd2 : offered[0] ? 2'd0 : 2'd1;
      default: chosen = offered[0] ? 2'd0 : offered[1] ? 2'd1 : 2'd2;
    endcase
  end

  assign validity_pop = out_load && found && chosen == 2'd0 && !halt;
  assign pair_pop     = out_load && found && chosen == 2'd1 && !halt;
  assign word_pop     = out_load && found && chosen == 2'd2 && !halt;

  always_ff @(posedge clk)
    if (rst || clear || halt) begin
      out_held <= 1'b0;
      out_turn <= '0;
    end else if (out_load) begin
      out_held <= found;
      if (found) begin
        out_turn <= chosen == 2'd2 ? 2'd0 : chosen + 2'd1;
        case (chosen)
          2'd0: begin
            out_kind  <= KIND_VALIDITY;
            out_data  <= validity_hold;
            out_bytes <= validity_hold_bytes;
            out_last  <= validity_hold_last;
          end
          2'd1: begin
            out_kind  <= encoded ? KIND_INDICES : KIND_OFFSETS;
            out_data  <= pair_head;
            out_bytes <= pair_head_bytes;
            out_last  <= pair_head_last;
          end
          default: begin
            out_kind  <= KIND_VALUES;
            out_data  <= word_data;
            out_bytes <= word_bytes;
            out_last  <= word_last;
          end
        endcase
      end
    end

endmodule
