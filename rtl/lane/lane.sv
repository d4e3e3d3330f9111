// One decode lane: span control around a cursor, an rle set and a gather
//
// A span runs in phases. A DICTIONARY_V2 column first loads its dictionary
// unless the lane holds it already, then PRESENT and the integer stream are
// sought to their recorded positions, one after the other, and finally the
// gather emits the span's batches. Between phases every read is allowed to land
// before the buffer regions are reused. A failure or an abort halts all units at
// once, and the lane takes a new command only when no read is outstanding.
module lane
  import penacova_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Read requests
  output logic         read_request_valid,
  input  logic         read_request_ready,
  output logic [1:0]   read_request_stream,
  output logic         read_request_patch,
  output logic [26:0]  read_request_address,
  output logic [5:0]   read_request_words,
  input  logic         read_data_valid,
  input  logic [1:0]   read_data_stream,
  input  logic         read_data_patch,
  input  logic [127:0] read_data,

  // Span command
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [26:0]  stream_area_base,
  input  logic [5:0]   column_index,
  input  logic         encoding,
  input  logic         has_present,
  input  logic [31:0]  dictionary_size,
  input  logic         dictionary_batch,
  input  logic         dictionary_resident,
  input  logic [25:0]  stream_offset [4],
  input  logic [25:0]  stream_length [4],
  input  logic [11:0]  first_row_group,
  input  logic [11:0]  row_group_count,
  input  logic [25:0]  present_offset,
  input  logic [7:0]   present_discard_bytes,
  input  logic [2:0]   present_discard_bits,
  input  logic [25:0]  length_offset,
  input  logic [25:0]  data_offset,
  input  logic [8:0]   rle_discard,

  // Row counts
  input  logic         rows_valid,
  output logic         rows_ready,
  input  logic [20:0]  rows_count,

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
  output logic [1:0]   batch_flags,

  // Span end, the abort name being the specification's
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         done_valid,
  output logic         done_failed,
  output logic [3:0]   done_cause,
  output logic [11:0]  done_row_group
);

  localparam logic [1:0] REGION_PRESENT    = 2'd0;
  localparam logic [1:0] REGION_LENGTH     = 2'd1;
  localparam logic [1:0] REGION_DATA       = 2'd2;
  localparam logic [1:0] REGION_DICTIONARY = 2'd3;

  typedef enum logic [3:0] {
    L_IDLE, L_START, L_LOAD, L_LOAD_SETTLE, L_LOAD_CLEAR, L_PRESENT, L_PRESENT_SEEK, L_VALUES,
    L_VALUES_SEEK, L_ROWS, L_FAIL, L_DRAIN, L_CLEAR
  } lane_state_e;

  lane_state_e  state;
  lane_mode_e   mode;
  logic         start_load;
  close_cause_e cause;
  logic         dictionary_valid;
  logic         span_failed;

  // Command, held for the span
  logic [26:0] area_base;
  logic        column_dictionary;
  logic        column_present;
  logic [31:0] entries;
  logic        entries_batch;
  logic [25:0] offsets [4];
  logic [25:0] lengths [4];
  logic [11:0] row_group;
  logic [11:0] row_groups;
  logic [25:0] present_position;
  logic [7:0]  present_bytes;
  logic [2:0]  present_bits;
  logic [25:0] length_position;
  logic [25:0] data_position;
  logic [8:0]  discard;

  // The scheduler keeps the column index for lane status, so the lane has no use for it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] unused_column;
  assign unused_column = column_index;
  /* verilator lint_on UNUSEDSIGNAL */

  assign command_ready = state == L_IDLE && !rst;

  always_ff @(posedge clk)
    if (command_valid && command_ready) begin
      area_base         <= stream_area_base;
      column_dictionary <= encoding;
      column_present    <= has_present;
      entries           <= dictionary_size;
      entries_batch     <= dictionary_batch;
      for (int region = 0; region < 4; region++) begin
        offsets[region] <= stream_offset[region];
        lengths[region] <= stream_length[region];
      end
      row_group         <= first_row_group;
      row_groups        <= row_group_count;
      present_position  <= present_offset;
      present_bytes     <= present_discard_bytes;
      present_bits      <= present_discard_bits;
      length_position   <= length_offset;
      data_position     <= data_offset;
      discard           <= rle_discard;
    end

  // Decisions and sizes that hold for the whole span, taken with the command. A
  // position past its stream's end shows as a borrow of the bytes left.
  logic        oversize;
  logic        values_in_data;
  logic [1:0]  values_region;
  logic [25:0] values_position;
  logic        needs_load;
  logic        batch_too_large;
  logic        present_bad;
  logic        values_bad;
  logic        data_bad;
  logic [25:0] present_left;
  logic [25:0] values_left;
  logic [25:0] data_left;
  logic [26:0] present_difference;
  logic [26:0] length_difference;
  logic [26:0] data_difference;

  assign present_difference = {1'b0, stream_length[REGION_PRESENT]} - {1'b0, present_offset};
  assign length_difference  = {1'b0, stream_length[REGION_LENGTH]} - {1'b0, length_offset};
  assign data_difference    = {1'b0, stream_length[REGION_DATA]} - {1'b0, data_offset};

  always_ff @(posedge clk)
    if (command_valid && command_ready) begin
      oversize        <= dictionary_size > 32'd4096 || stream_length[REGION_DICTIONARY] > 26'd16384;
      values_in_data  <= encoding && !dictionary_batch;
      values_region   <= encoding && !dictionary_batch ? REGION_DATA : REGION_LENGTH;
      values_position <= encoding && !dictionary_batch ? data_offset : length_offset;
      present_bad     <= present_difference[26] || present_discard_bytes > 8'd129;
      values_bad      <= encoding && !dictionary_batch ? data_difference[26] : length_difference[26];
      data_bad        <= data_difference[26];
      present_left    <= present_difference[25:0];
      values_left     <= encoding && !dictionary_batch ? data_difference[25:0] : length_difference[25:0];
      data_left       <= data_difference[25:0];
      batch_too_large <= dictionary_size > 32'h1F_FFFF;
      needs_load      <= encoding && !dictionary_batch && dictionary_size <= 32'd4096
                         && stream_length[REGION_DICTIONARY] <= 26'd16384
                         && !(dictionary_resident && dictionary_valid);
    end

  // Byte lanes within a chunk of each stream's first byte and of the span's
  // positions
  logic [2:0] stream_lane [4];
  logic [2:0] present_lane;
  logic [2:0] values_lane;
  logic [2:0] copy_lane;

  always_ff @(posedge clk)
    if (command_valid && command_ready) begin
      for (int region = 0; region < 4; region++)
        stream_lane[region] <= stream_area_base[2:0] + stream_offset[region][2:0];
      present_lane <= stream_area_base[2:0] + stream_offset[REGION_PRESENT][2:0] + present_offset[2:0];
      values_lane  <= encoding && !dictionary_batch
                      ? stream_area_base[2:0] + stream_offset[REGION_DATA][2:0] + data_offset[2:0]
                      : stream_area_base[2:0] + stream_offset[REGION_LENGTH][2:0] + length_offset[2:0];
      copy_lane    <= dictionary_batch
                      ? stream_area_base[2:0] + stream_offset[REGION_DICTIONARY][2:0]
                      : stream_area_base[2:0] + stream_offset[REGION_DATA][2:0] + data_offset[2:0];
    end

  // Units
  logic        clear;
  logic        halt;
  logic        open_valid;
  logic [1:0]  open_region;
  logic [25:0] open_position;
  logic        open_ready;
  logic        cursor_idle;
  logic [3:0]  port_enable;
  logic        loading_phase;
  logic [3:0]  chunk_valid;
  logic [63:0] chunk_data [4];
  logic [3:0]  chunk_pop;

  logic        patch_request;
  logic [25:0] patch_position;
  logic [7:0]  patch_bytes;
  logic        patch_opened;
  logic        patch_rewind;

  logic        integer_restart;
  logic        integer_demand_valid;
  logic [21:0] integer_demand_count;
  logic        value_valid;
  logic [31:0] value;
  logic        value_wide;
  logic        value_pop;
  logic        integer_seek_done;
  logic        integer_at_end;
  logic        integer_quiet;
  logic        integer_error;
  close_cause_e integer_error_cause;
  logic        integer_error_exhausted;

  logic        present_restart;
  logic        present_demand;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_pop;
  logic        present_seek_done;
  logic        present_error;

  logic        load_start;
  logic        load_done;
  logic        rows_start;
  logic        span_done;
  logic        gather_fail;
  close_cause_e gather_cause;
  logic [11:0] gather_row_group;
  logic        value_demand;
  logic [20:0] demand_rows;
  logic        gather_out_valid;
  logic        gather_batch_valid;

  assign loading_phase = state == L_LOAD || start_load || entries_batch;
  assign halt          = state == L_DRAIN || state == L_FAIL || state == L_LOAD_SETTLE || state == L_CLEAR
                         || state == L_LOAD_CLEAR;

  // The decoders only stop starting work, so they take the halt a cycle late. The
  // gather takes it at once because its output must go quiet, and the cursor takes
  // it with the abort itself because no read request may be offered after either.
  logic halt_late;
  logic settled;

  always_ff @(posedge clk)
    if (rst) halt_late <= 1'b0;
    else halt_late <= halt;

  // The clear also waits for the decoders, which see the halt a cycle late
  assign settled = cursor_idle && halt_late;

  always_comb
    if (entries_batch) mode = MODE_DICTIONARY_BATCH;
    else if (!column_dictionary) mode = MODE_DIRECT;
    else if (oversize) mode = MODE_ENCODED;
    else mode = MODE_DICTIONARY;

  // Port routing changes only between phases, a cycle ahead of any open
  logic integer_uses_data;
  logic copy_uses_dictionary;
  logic patch_uses_present;

  always_ff @(posedge clk) begin
    if (state != L_IDLE && state != L_START) begin
      if (loading_phase)          port_enable <= 4'b1110;
      else if (column_dictionary) port_enable <= {2'b10, 1'b1, column_present};
      else                        port_enable <= {3'b111, column_present};
    end else begin
      port_enable <= 4'b0000;
    end
    integer_uses_data    <= values_in_data && !loading_phase;
    copy_uses_dictionary <= loading_phase;
    patch_uses_present   <= loading_phase;
  end

  cursor cursor (
    .clk, .rst,
    .stream_area_base(area_base),
    .stream_offset   (offsets),
    .stream_length   (lengths),
    .clear,
    .halt            (halt || abort),
    .open_valid, .open_region, .open_position, .open_ready,
    .idle            (cursor_idle),
    .port_enable,
    .integer_uses_data,
    .copy_uses_dictionary,
    .patch_uses_present,
    .patch_request, .patch_position, .patch_bytes, .patch_opened, .patch_rewind,
    .read_request_valid, .read_request_ready, .read_request_stream, .read_request_patch,
    .read_request_address, .read_request_words,
    .read_data_valid, .read_data_stream, .read_data_patch, .read_data,
    .chunk_valid, .chunk_data, .chunk_pop
  );

  logic [2:0] integer_lane;

  assign integer_lane = loading_phase || !values_in_data ? stream_lane[REGION_LENGTH]
                                                         : stream_lane[REGION_DATA];

  assign integer_demand_valid = start_load || value_demand;
  assign integer_demand_count = start_load ? 22'(entries[12:0]) : {1'b0, demand_rows};

  rle rle (
    .clk, .rst, .clear,
    .halt                  (halt_late),
    .integer_restart,
    .integer_start_lane    (loading_phase ? stream_lane[REGION_LENGTH] : values_lane),
    .integer_start_position(loading_phase ? 26'd0 : values_position),
    .integer_bytes_left    (loading_phase ? lengths[REGION_LENGTH] : values_left),
    .integer_discard       (loading_phase ? 9'd0 : discard),
    .integer_stream_lane   (integer_lane),
    .integer_demand_valid, .integer_demand_count,
    .integer_chunk_valid   (chunk_valid[1]),
    .integer_chunk_data    (chunk_data[1]),
    .integer_chunk_pop     (chunk_pop[1]),
    .patch_request, .patch_position, .patch_bytes, .patch_opened, .patch_rewind,
    .patch_chunk_valid     (chunk_valid[3]),
    .patch_chunk_data      (chunk_data[3]),
    .patch_chunk_pop       (chunk_pop[3]),
    .value_valid, .value, .value_wide, .value_pop,
    .integer_seek_done, .integer_at_end, .integer_quiet,
    .integer_error, .integer_error_cause, .integer_error_exhausted,
    .present_restart,
    .present_start_lane    (present_lane),
    .present_bytes_left    (present_left),
    .present_discard_bytes (present_bytes),
    .present_discard_bits  (present_bits),
    .present_demand_valid  (present_demand),
    .present_demand_rows   (demand_rows),
    .present_chunk_valid   (chunk_valid[0]),
    .present_chunk_data    (chunk_data[0]),
    .present_chunk_pop     (chunk_pop[0]),
    .bit_valid, .bit_value, .bit_pop,
    .present_seek_done, .present_error
  );

  gather gather (
    .clk, .rst, .clear, .halt,
    .mode,
    .has_present      (column_present),
    .dictionary_size  (entries),
    .dictionary_length(lengths[REGION_DICTIONARY]),
    .dictionary_lane  (stream_lane[REGION_DICTIONARY]),
    .data_left,
    .copy_lane,
    .first_row_group  (row_group),
    .row_group_count  (row_groups),
    .load_start, .load_done, .rows_start, .span_done,
    .fail             (gather_fail),
    .fail_cause       (gather_cause),
    .fail_row_group   (gather_row_group),
    .rows_valid, .rows_ready, .rows_count,
    .present_demand, .value_demand, .demand_rows,
    .bit_valid, .bit_value, .bit_pop, .present_error,
    .value_valid, .value, .value_wide, .value_pop,
    .value_error          (integer_error),
    .value_error_cause    (integer_error_cause),
    .value_error_exhausted(integer_error_exhausted),
    .value_quiet          (integer_quiet),
    .value_at_end         (integer_at_end),
    .chunk_valid      (chunk_valid[2]),
    .chunk_data       (chunk_data[2]),
    .chunk_pop        (chunk_pop[2]),
    .out_valid        (gather_out_valid),
    .out_ready, .out_kind, .out_data, .out_bytes, .out_last,
    .batch_valid      (gather_batch_valid),
    .batch_ready, .batch_row_group, .batch_rows, .batch_nulls,
    .batch_value_bytes, .batch_flags
  );

  // Output goes quiet in the abort cycle itself, before the halt registers
  assign out_valid   = gather_out_valid && !abort;
  assign batch_valid = gather_batch_valid && !abort;

  // Region opens, one a cycle as the cursor takes them
  logic [3:0] to_open;
  logic [1:0] next_region;

  always_comb begin
    next_region = 2'd0;
    for (int region = 3; region >= 0; region--)
      if (to_open[region]) next_region = 2'(region);
  end

  assign open_valid = to_open != 0 && !halt;
  assign open_region = next_region;

  always_comb
    case (next_region)
      REGION_PRESENT: open_position = present_position;
      REGION_LENGTH:  open_position = loading_phase ? 26'd0 : length_position;
      REGION_DATA:    open_position = data_position;
      default:        open_position = 26'd0;
    endcase

  // Phases
  logic start_rows;
  logic fail_now;
  close_cause_e fail_now_cause;

  assign start_load = state == L_START && needs_load;

  // The clear is a register set on the way into the clearing states, since it
  // reaches every flip-flop of the lane
  always_ff @(posedge clk)
    if (rst) clear <= 1'b0;
    else clear <= (state == L_DRAIN || state == L_LOAD_SETTLE) && settled;

  always_comb begin
    integer_restart = 1'b0;
    present_restart = 1'b0;
    load_start      = 1'b0;
    start_rows      = 1'b0;
    fail_now        = 1'b0;
    fail_now_cause  = CAUSE_BAD_POSITION;
    case (state)
      L_START:
        if (entries_batch) begin
          if (batch_too_large) begin
            fail_now       = 1'b1;
            fail_now_cause = CAUSE_DICTIONARY;
          end else begin
            integer_restart = 1'b1;
            start_rows      = 1'b1;
          end
        end else if (start_load) begin
          integer_restart = 1'b1;
          load_start      = 1'b1;
        end


      L_PRESENT:
        if (column_present) begin
          if (present_bad) fail_now = 1'b1;
          else present_restart = 1'b1;
        end

      L_VALUES:
        if (values_bad) fail_now = 1'b1;
        else integer_restart = 1'b1;

      L_VALUES_SEEK:
        if (integer_error) begin
          fail_now       = 1'b1;
          fail_now_cause = integer_error_cause;
        end else if (integer_seek_done) begin
          if (!values_in_data && data_bad) fail_now = 1'b1;
          else start_rows = 1'b1;
        end

      L_PRESENT_SEEK:
        if (present_error) begin
          fail_now       = 1'b1;
          fail_now_cause = CAUSE_OVERRUN;
        end

      default: ;
    endcase
  end

  // The gather starts its rows a cycle after the decision
  always_ff @(posedge clk)
    if (rst) rows_start <= 1'b0;
    else rows_start <= start_rows;

  always_ff @(posedge clk)
    if (rst) begin
      state            <= L_IDLE;
      dictionary_valid <= 1'b0;
      to_open          <= '0;
    end else begin
      if (open_valid && open_ready) to_open[next_region] <= 1'b0;

      if (abort && state != L_IDLE && state != L_DRAIN && state != L_CLEAR) begin
        state   <= L_DRAIN;
        to_open <= '0;
        if (state == L_LOAD) dictionary_valid <= 1'b0;
      end else begin
        case (state)
          L_IDLE:
            if (command_valid) state <= L_START;

          L_START: begin
            if (fail_now) begin
              state <= L_FAIL;
              cause <= fail_now_cause;
            end else if (entries_batch) begin
              to_open <= 4'b1010;
              state   <= L_ROWS;
            end else if (start_load) begin
              dictionary_valid <= 1'b0;
              to_open          <= 4'b1010;
              state            <= L_LOAD;
            end else begin
              state <= L_PRESENT;
            end
          end

          L_LOAD:
            if (gather_fail) begin
              state <= L_FAIL;
              cause <= gather_cause;
            end else if (load_done) begin
              dictionary_valid <= 1'b1;
              state            <= L_LOAD_SETTLE;
            end

          L_LOAD_SETTLE:
            if (settled) state <= L_LOAD_CLEAR;

          L_LOAD_CLEAR:
            state <= L_PRESENT;

          L_PRESENT:
            if (fail_now) begin
              state <= L_FAIL;
              cause <= fail_now_cause;
            end else if (column_present) begin
              to_open[REGION_PRESENT] <= 1'b1;
              state                   <= L_PRESENT_SEEK;
            end else begin
              state <= L_VALUES;
            end

          L_PRESENT_SEEK:
            if (fail_now) begin
              state <= L_FAIL;
              cause <= fail_now_cause;
            end else if (present_seek_done) begin
              state <= L_VALUES;
            end

          L_VALUES:
            if (fail_now) begin
              state <= L_FAIL;
              cause <= fail_now_cause;
            end else begin
              to_open[values_region] <= 1'b1;
              state                  <= L_VALUES_SEEK;
            end

          L_VALUES_SEEK:
            if (fail_now) begin
              state <= L_FAIL;
              cause <= fail_now_cause;
            end else if (start_rows) begin
              if (!values_in_data) to_open[REGION_DATA] <= 1'b1;
              state <= L_ROWS;
            end

          L_ROWS:
            if (gather_fail) begin
              state <= L_FAIL;
              cause <= gather_cause;
            end else if (span_done) begin
              state <= L_FAIL;
              cause <= CAUSE_COMPLETE;
            end

          L_FAIL: begin
            to_open <= '0;
            state   <= L_DRAIN;
          end

          L_DRAIN:
            if (settled) state <= L_CLEAR;

          L_CLEAR:
            state <= L_IDLE;

          default: ;
        endcase
      end
    end

  // The span ends in the cycle that the units halt, because an output word that
  // the gather withdraws must not be seen before done_valid. The gather holds the
  // row group in progress, which before the first batch is the span's first row
  // group, or 4,095 for a dictionary batch.
  assign span_failed    = cause != CAUSE_COMPLETE;
  assign done_valid     = state == L_FAIL && !abort;
  assign done_failed    = span_failed;
  assign done_cause     = cause;
  assign done_row_group = gather_row_group;

endmodule
