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
  logic gathering;
  logic copying;

  assign encoded             = mode == MODE_ENCODED;
  assign batch_of_dictionary = mode == MODE_DICTIONARY_BATCH;
  assign present_bits        = has_present && !batch_of_dictionary;
  assign gathering           = mode == MODE_DICTIONARY;
  assign copying             = mode == MODE_DIRECT || batch_of_dictionary;

  // Start table, even and odd entries apart so one cycle reads an entry's start
  // and the next one's. Entry 0 always starts at DICTIONARY_DATA's lane, so its
  // slot holds the dictionary's end when there are 4,096 entries, and the table
  // needs no 4,097th slot.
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

  gather_ram #(.WIDTH(15), .DEPTH(2048)) even_table (
    .clk,
    .write_enable (write_pending && !write_index[0]),
    .write_address(write_index[11:1]),
    .write_data   (write_value),
    .read_enable  (table_read),
    .read_address (value[11:1] + 11'(value[0])),
    .read_data    (even_data)
  );

  gather_ram #(.WIDTH(15), .DEPTH(2048)) odd_table (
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
    .load_length (dictionary_length[14:0]),
    .load_lane   (dictionary_lane),
    .load_done   (values_load_done),
    .copy_restart(rows_start),
    .copy_lane,
    .chunk_valid, .chunk_data, .chunk_pop,
    .batch_start,
    .entry_valid, .entry_start, .entry_length, .entry_ready,
    .grant_bytes,
    .flush       (values_flush),
    .flushed     (values_flushed),
    .word_valid, .word_data, .word_bytes, .word_last, .word_pop
  );

  // End of the dictionary in the banks
  logic [14:0] dictionary_end;

  always_ff @(posedge clk)
    dictionary_end <= 15'(dictionary_length) + 15'(dictionary_lane);

  // Dictionary load
  logic         loading;
  logic         load_checking;
  logic [12:0]  load_index;
  logic [14:0]  load_sum;
  logic [15:0]  load_sum_next;
  logic         load_over;
  logic         load_fail;
  close_cause_e load_cause;
  logic         load_pop;
  logic         load_end;
  logic         more_entries;

  // After the last entry, the sum is written once more as the start of entry
  // number dictionary_size, which is the end of the last entry
  assign load_end      = loading && !load_checking && !more_entries && !load_start;
  assign table_write   = (load_pop || load_end) && !load_fail;
  assign table_index   = load_index[11:0];
  assign table_value   = load_sum;
  assign load_pop      = loading && !load_checking && !halt && more_entries && value_valid;
  assign load_sum_next = 16'(load_sum) + 16'(value[14:0]);

  // The sum of entry lengths starts at the lane of DICTIONARY_DATA's first byte,
  // so it is each entry's start in the banks. A loaded dictionary holds at most
  // 16,384 bytes, so 15 bits and a sticky flag for anything larger are enough.
  // The comparison with the dictionary's end is registered, since the sum is
  // settled before the check reads it.
  logic sum_matches;

  always_ff @(posedge clk)
    sum_matches <= !load_over && load_sum == dictionary_end;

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
      load_sum      <= 15'(dictionary_lane);
      load_over     <= 1'b0;
    end else if (loading && !load_fail) begin
      if (load_pop) begin
        load_index <= load_index + 13'd1;
        load_sum   <= load_sum_next[14:0];
        if (load_sum_next[15] || value[30:15] != 0) load_over <= 1'b1;
      end
      if (load_end) load_checking <= 1'b1;
      if (load_checking && value_quiet && values_load_done) load_done <= 1'b1;
    end

  // Batch sequencing
  typedef enum logic [2:0] {
    B_IDLE, B_NEXT, B_START, B_ROWS, B_FLUSH, B_RECORD, B_DONE
  } batch_state_e;

  batch_state_e batch_state;
  logic         batch_held;
  logic [11:0]  batch_index;
  logic [20:0]  rows_left;
  logic [5:0]   committed;
  logic [20:0]  nulls;
  logic [31:0]  offset;
  logic         offset_overflow;
  logic [25:0]  stream_remaining;
  logic [3:0]   needed_lasts;
  logic [3:0]   taken_lasts;
  logic         start_now;
  logic [20:0]  start_rows;
  logic         empty_batch;
  logic         opening;
  logic         commit;
  logic         commit_last;
  logic         flush_fail;
  logic         token_sent;
  logic         more_rows;

  logic        more_batches;
  logic [20:0] next_rows;

  assign more_batches   = batch_index != (batch_of_dictionary ? 12'd1 : row_group_count);
  assign rows_ready     = batch_state == B_NEXT && !batch_of_dictionary && more_batches && !halt;
  assign start_rows     = next_rows;
  assign start_now      = batch_state == B_START && !halt;
  assign batch_start    = start_now;
  assign demand_rows    = start_rows;
  assign present_demand = start_now && present_bits;
  assign value_demand   = start_now && !present_bits;
  assign span_done      = batch_state == B_DONE;

  always_ff @(posedge clk)
    if (batch_state == B_NEXT) next_rows <= batch_of_dictionary ? dictionary_size[20:0] : rows_count;

  // The batch's first offset and an empty batch's words go out in the cycle after
  // its start
  always_ff @(posedge clk)
    if (rst || clear) opening <= 1'b0;
    else opening <= start_now;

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

  assign row_present    = present_bits ? bit_valid && bit_value : 1'b1;
  assign presence_error = present_bits && !bit_valid && present_error;
  assign accept = advance && batch_state == B_ROWS && more_rows && !token_sent
                  && (!present_bits || bit_valid || present_error)
                  && (!row_present || presence_error || value_valid || value_error);
  assign bit_pop    = accept && present_bits && bit_valid;
  assign value_pop  = (accept && row_present && !presence_error && value_valid) || load_pop;
  assign table_read = accept && gathering;

  always_ff @(posedge clk)
    if (rst || clear) more_rows <= 1'b0;
    else if (start_now) more_rows <= start_rows != 0;
    else if (accept) more_rows <= rows_left != 21'd1;

  always_ff @(posedge clk)
    if (rst || clear || start_now) token_sent <= 1'b0;
    else if (accept && (presence_error || (row_present && !value_valid))) token_sent <= 1'b1;

  // From the third stage on, a dictionary row carries its entry length in place
  // of its code, and a null row a value of zero
  always_ff @(posedge clk)
    if (advance) begin
      s1_present <= row_present;
      s1_value   <= value;
      s1_wide    <= value_wide;
      s1_error   <= presence_error || (row_present && !value_valid);
      if (presence_error) s1_cause <= CAUSE_OVERRUN;
      else if (value_error_exhausted && batch_of_dictionary) s1_cause <= CAUSE_DICTIONARY;
      else s1_cause <= value_error_cause;
      s1_last    <= rows_left == 21'd1;

      s2_present  <= s1_present;
      s2_value    <= s1_value;
      s2_wide     <= s1_wide;
      s2_error    <= s1_error;
      s2_cause    <= s1_cause;
      s2_last     <= s1_last;
      s2_bad_code <= s1_wide || s1_value >= dictionary_size;
      s2_start    <= s1_value[11:0] == 12'd0 ? 15'(dictionary_lane) : s1_value[0] ? odd_data : even_data;
      s2_end      <= s1_value[0] ? even_data : odd_data;

      s3_present  <= s2_present;
      s3_value    <= !s2_present ? 32'd0 : {s2_value[31:15], gathering ? s2_end - s2_start : s2_value[14:0]};
      s3_wide     <= s2_wide;
      s3_error    <= s2_error;
      s3_cause    <= s2_cause;
      s3_last     <= s2_last;
      s3_bad_code <= s2_bad_code;
      s3_start    <= s2_start;

      s4_present  <= s3_present;
      s4_value    <= s3_value;
      s4_wide     <= s3_wide;
      s4_error    <= s3_error;
      s4_cause    <= s3_cause;
      s4_last     <= s3_last;
      s4_bad_code <= s3_bad_code;
      s4_start    <= s3_start;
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

  // Checks at the fourth stage, which also keeps the running offset. A DIRECT_V2
  // length never passes the DATA bytes left, so only a dictionary batch's offset
  // can pass 32 bits, and only a dictionary gather's can reach bit 31. The offset
  // stays zero when dictionary-encoded, so that the sum is the row's index.
  //
  // A dictionary batch grants its lengths unchecked. When they pass the end of
  // DICTIONARY_DATA, the copy waits for bytes that never come, and the batch end
  // check fails the span without waiting for it.
  logic [32:0]  offset_sum;
  logic [31:0]  offset_next;
  logic [26:0]  remaining_after;
  logic         value_over;
  logic         row_fail;
  close_cause_e row_cause;
  logic [31:0]  pair_value;
  logic         check;
  logic         s5_valid;
  logic         s5_present;
  logic         s5_last;
  logic         s5_fail;
  close_cause_e s5_cause;
  logic [31:0]  s5_pair;
  logic         s5_entry;
  logic [14:0]  s5_start;
  logic [14:0]  s5_length;
  logic         s5_grant;
  logic [25:0]  s5_bytes;

  assign offset_sum      = {1'b0, offset} + {1'b0, s4_value};
  assign offset_next     = offset_sum[31:0];
  assign remaining_after = {1'b0, stream_remaining} - {1'b0, s4_value[25:0]};
  assign value_over      = s4_wide || s4_value[31:26] != 0 || remaining_after[26];
  assign pair_value      = offset_next;
  assign check           = s4_valid && advance && batch_state == B_ROWS;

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
          end else if (value_over) begin
            row_fail  = 1'b1;
            row_cause = CAUSE_OVERRUN;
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

  // The pair register is cleared with the batch start, so the open word's low
  // half can take the first offset of zero from it in the next cycle
  always_ff @(posedge clk)
    if (start_now) s5_pair <= '0;
    else if (advance) s5_pair <= pair_value;

  always_ff @(posedge clk)
    if (advance) begin
      s5_present <= s4_present;
      s5_last    <= s4_last;
      s5_fail    <= row_fail;
      s5_cause   <= row_cause;
      s5_entry   <= gathering && s4_present && s4_value[14:0] != 0;
      s5_start   <= s4_start;
      s5_length  <= s4_value[14:0];
      s5_grant   <= s4_present && copying;
      s5_bytes   <= s4_value[25:0];
    end

  always_ff @(posedge clk)
    if (rst || clear || start_now) s5_valid <= 1'b0;
    else if (advance) s5_valid <= check;

  // Commit at the fifth stage
  logic        validity_full;
  logic        pair_stall;

  // A halt does not stop the pipeline, since nothing it does then is emitted and
  // the clear that follows drops it
  assign advance       = !(s5_valid && (validity_full || pair_stall || (s5_entry && !entry_ready)));
  assign commit        = s5_valid && advance && !s5_fail && batch_state == B_ROWS;
  assign commit_last   = commit && s5_last;

  assign entry_valid  = commit && s5_entry;
  assign entry_start  = s5_start;
  assign entry_length = s5_length;

  // Grants reach the copy engine from a register, off the commit logic, and are
  // zero in every cycle without one
  always_ff @(posedge clk)
    if (rst || clear || !(commit && s5_grant)) grant_bytes <= '0;
    else grant_bytes <= s5_bytes;

  // Offset and index words, two values to a word. The low half waits in a
  // register and the word is offered whole. A word that ends on its low half is
  // offered a cycle after that half, so the word's low half always comes from
  // the register.
  logic        pair_high;
  logic [31:0] pair_low;
  logic [63:0] pair_word;
  logic        pair_full;
  logic        pair_short;
  logic        pair_complete;
  logic [3:0]  pair_bytes;
  logic        pair_last;
  logic        pair_pop;

  assign pair_complete = (commit && pair_high) || (pair_short && !pair_full);
  assign pair_stall    = pair_full && pair_high;

  always_ff @(posedge clk)
    if ((opening && !encoded) || (commit && !pair_high)) pair_low <= s5_pair;

  always_ff @(posedge clk)
    if (pair_complete) pair_word <= {s5_pair, pair_low};

  always_ff @(posedge clk)
    if (rst || clear) begin
      pair_full  <= 1'b0;
      pair_short <= 1'b0;
    end else begin
      if (pair_complete) pair_full <= 1'b1;
      else if (pair_pop) pair_full <= 1'b0;
      if ((opening && empty_batch) || (commit_last && !pair_high)) pair_short <= 1'b1;
      else if (!pair_full) pair_short <= 1'b0;
    end

  always_ff @(posedge clk)
    if (pair_complete) begin
      pair_bytes <= pair_short ? (encoded && empty_batch ? 4'd0 : 4'd4) : 4'd8;
      pair_last  <= pair_short || s5_last;
    end

  // Validity bits enter a byte from the top, and each full byte is written into
  // its lane of the word. The last byte of a batch is padded with zeros, a bit a
  // cycle. The word is offered to the output as it stands, and rows wait while it
  // is, which costs a few cycles in 64 rows. Lanes past the last byte keep stale
  // bits, which out_bytes excludes.
  logic [6:0]  validity_byte;
  logic [63:0] validity_word;
  logic        validity_padding;
  logic        validity_shift;
  logic        validity_in;
  logic        validity_final;
  logic        byte_done;
  logic [3:0]  validity_bytes;
  logic        validity_last;
  logic        validity_pop;

  assign validity_shift = (commit && !batch_of_dictionary) || validity_padding;
  assign validity_in    = commit && s5_present;
  assign validity_final = commit_last || validity_padding;
  assign byte_done      = validity_shift && committed[2:0] == 3'd7;

  always_ff @(posedge clk)
    if (validity_shift) validity_byte <= {validity_in, validity_byte[6:1]};

  for (genvar lane = 0; lane < 8; lane++) begin : validity_lanes
    always_ff @(posedge clk)
      if (byte_done && committed[5:3] == 3'(lane))
        validity_word[8 * lane +: 8] <= {validity_in, validity_byte};
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      validity_full    <= 1'b0;
      validity_padding <= 1'b0;
    end else begin
      if (byte_done && (committed[5:3] == 3'd7 || validity_final)) validity_full <= 1'b1;
      else if (opening && empty_batch && !batch_of_dictionary) validity_full <= 1'b1;
      else if (validity_pop) validity_full <= 1'b0;
      if (commit_last && !batch_of_dictionary && committed[2:0] != 3'd7) validity_padding <= 1'b1;
      else if (byte_done) validity_padding <= 1'b0;
    end

  always_ff @(posedge clk)
    if (byte_done) begin
      validity_bytes <= 4'(committed[5:3]) + 4'd1;
      validity_last  <= validity_final;
    end else if (opening && empty_batch) begin
      validity_bytes <= 4'd0;
      validity_last  <= 1'b1;
    end

  always_ff @(posedge clk)
    if (start_now) begin
      rows_left       <= start_rows;
      committed       <= '0;
      nulls           <= '0;
      offset          <= '0;
      offset_overflow <= 1'b0;
      pair_high       <= !encoded;
      empty_batch     <= start_rows == 0;
      taken_lasts     <= '0;
    end else begin
      if (accept) rows_left <= rows_left - 21'd1;
      if (check && !encoded) begin
        offset <= offset_next;
        if (offset_sum[32]) offset_overflow <= 1'b1;
      end
      if (validity_shift) committed <= committed + 6'd1;
      if (commit) begin
        nulls     <= nulls + 21'(!s5_present);
        pair_high <= !pair_high;
      end
      if (out_valid && out_ready && out_last) taken_lasts[out_kind] <= 1'b1;
    end

  // A length past the bytes left fails its row, so what is left after it does
  // not matter
  always_ff @(posedge clk)
    if (rows_start) stream_remaining <= data_left;
    else if (check && s4_present) stream_remaining <= remaining_after[25:0];

  // Batch end checks of a dictionary batch. The byte count is compared with the
  // dictionary length a cycle late, off the lane's failure logic, and the check
  // waits for a cycle in which the offset did not move.
  logic offset_mismatch;
  logic offset_settled;
  logic flush_checked;

  always_ff @(posedge clk) begin
    offset_mismatch <= offset != 32'(dictionary_length);
    offset_settled  <= !(start_now || (check && !encoded));
  end

  assign flush_fail = batch_state == B_FLUSH && batch_of_dictionary && !halt
                      && (value_error || (value_quiet && (!value_at_end || offset_overflow
                                                          || (offset_settled && offset_mismatch))));

  always_ff @(posedge clk)
    if (rst || clear || start_now) flush_checked <= 1'b0;
    else if (batch_state == B_FLUSH && (value_quiet || !batch_of_dictionary) && offset_settled && !flush_fail)
      flush_checked <= 1'b1;

  assign values_flush = batch_state == B_FLUSH && flush_checked && !encoded;

  // The row group in progress, also the batch record's
  always_ff @(posedge clk)
    fail_row_group <= batch_of_dictionary ? 12'd4095 : first_row_group + batch_index;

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
            batch_rows        <= start_rows;
            batch_nulls       <= nulls;
            batch_value_bytes <= offset;
            batch_flags       <= {batch_of_dictionary, encoded || batch_of_dictionary};
            batch_row_group   <= fail_row_group;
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
  assign fail = load_fail || (s5_valid && s5_fail && batch_state == B_ROWS && !halt) || flush_fail;

  always_comb
    if (load_fail) fail_cause = load_cause;
    else if (flush_fail) fail_cause = CAUSE_DICTIONARY;
    else fail_cause = s5_cause;

  // Output port, silent from the first cycle of a halt
  logic       out_held;
  logic [1:0] out_turn;
  logic [2:0] offered;
  logic [1:0] chosen;
  logic       found;
  logic       out_load;

  assign offered     = {word_valid, pair_full, validity_full};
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
            out_data  <= validity_word;
            out_bytes <= validity_bytes;
            out_last  <= validity_last;
          end
          2'd1: begin
            out_kind  <= encoded ? KIND_INDICES : KIND_OFFSETS;
            out_data  <= pair_word;
            out_bytes <= pair_bytes;
            out_last  <= pair_last;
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
