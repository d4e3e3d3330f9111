// Span cutting of one checked stripe, eight columns at a time
//
// For each group of eight columns we read the column entries, push a
// dictionary batch span for every oversize DICTIONARY_V2 column, and keep each
// column's span target and open span in an eight-entry ring. Then row group
// by row group we read the selected bit and the eight position entries, and
// close a column's span when its row streams have grown by the target since
// the span's first row group, when the row group is skipped, or after the
// last row group. One row group is read at a time, and only while the span
// queue has room for eight spans, so a closed span never waits.
module scheduler_cut #(
  parameter int MIN_TARGET = 65_536
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  // Stripe to cut
  input  logic         start,
  input  logic         start_buffer,
  input  logic [6:0]   start_columns,
  input  logic [11:0]  start_row_groups,
  input  logic [22:0]  start_row_group_table,
  input  logic [22:0]  start_position_table,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output logic [31:0]  selected_rows,

  // Spans
  output logic         span_valid,
  output logic         span_dictionary,
  output logic [5:0]   span_column,
  output logic [11:0]  span_first,
  output logic [11:0]  span_count,
  output logic [22:0]  span_position,
  input  logic         span_room,

  // Reader. Offsets and lengths have passed the check against a stream area
  // of at most 48 MiB, so only their low 26 bits are read.
  output logic         job_valid,
  input  logic         job_ready,
  output logic [23:0]  job_address,
  output logic [5:0]   job_units,
  input  logic         unit_valid_in,
  input  logic [127:0] unit_in,
  input  logic         reader_pending
);

  typedef enum logic [3:0] {
    U_IDLE, U_GROUP, U_GROUP_DATA, U_ROW, U_ROW_POSITIONS, U_ROW_DATA, U_END_WAIT, U_END, U_DRAIN,
    U_DONE
  } cut_e;

  typedef struct packed {
    logic        used;
    logic        open;
    logic [24:0] target;
    logic [11:0] first;
    logic [28:0] limit;
    logic [22:0] position;
  } ring_t;

  cut_e        state;
  logic        buffer;
  logic [6:0]  columns;
  logic [11:0] row_groups;
  logic [22:0] row_group_table;
  logic [22:0] position_table;
  logic [6:0]  group;
  logic [4:0]  group_unit;
  logic [11:0] row;
  logic [22:0] row_address;
  logic [22:0] entry_address;
  logic [3:0]  row_unit;
  logic [2:0]  end_slot;
  logic        selected;
  ring_t       ring [8];
  ring_t       head;
  ring_t       next_head;

  assign busy = state != U_IDLE;
  assign head = ring[0];

  // Units are used a cycle after they arrive, off the read data path
  logic         unit_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] unit;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst || flush) unit_valid <= 1'b0;
    else unit_valid <= unit_valid_in;

  // The row streams' offsets of a position entry, summed as it arrives
  logic [27:0] offset_sum;

  always_ff @(posedge clk)
    if (unit_valid_in) begin
      unit       <= unit_in;
      offset_sum <= 28'(unit_in[25:0]) + 28'(unit_in[57:32]) + 28'(unit_in[89:64]);
    end

  // Column entries
  logic [1:0]  entry_word;
  logic        entry_used;
  logic        dictionary;
  logic [31:0] entry_count;
  logic [25:0] present_length;
  logic [25:0] length_length;
  logic [25:0] data_length;
  logic [27:0] row_bytes;
  logic [24:0] eighth;
  logic        oversize;
  logic [24:0] target;

  assign entry_word = group_unit[1:0];
  assign entry_used = group + 7'(group_unit[4:2]) < columns;
  assign row_bytes  = 28'(present_length) + 28'(data_length) + (dictionary ? 28'd0 : 28'(length_length));
  assign eighth     = 25'(row_bytes >> 3);
  assign target     = eighth > 25'(MIN_TARGET) ? eighth : 25'(MIN_TARGET);

  // Over 4,096 entries or 16,384 bytes
  assign oversize = dictionary && (entry_count[31:13] != 0 || (entry_count[12] && entry_count[11:0] != 0)
                                   || unit[63:47] != 0 || (unit[46] && unit[45:32] != 0));

  // Position entries
  logic        close;
  logic        open_here;

  assign close      = head.used && head.open
                   && (state == U_END || !selected || 29'(offset_sum) >= head.limit);
  assign open_here  = head.used && selected && state == U_ROW_DATA && (!head.open || close);

  always_comb begin
    next_head = head;
    if (state == U_END) begin
      next_head.open = 1'b0;
    end else begin
      next_head.open = head.used && selected;
      if (open_here) begin
        next_head.first     = row;
        next_head.limit     = 29'(offset_sum) + 29'(head.target);
        next_head.position  = entry_address;
      end
    end
  end

  // Spans out, registered. A span leaves a cycle after it closes, which the
  // room checks allow for with one entry to spare.
  logic        dictionary_span;
  logic        close_valid;
  logic        close_dictionary;
  logic [5:0]  close_column;
  logic [11:0] close_first;
  logic [11:0] close_count;
  logic [22:0] close_position;

  always_ff @(posedge clk)
    if (rst || flush) span_valid <= 1'b0;
    else begin
      span_valid      <= close_valid;
      span_dictionary <= close_dictionary;
      span_column     <= close_column;
      span_first      <= close_first;
      span_count      <= close_count;
      span_position   <= close_position;
    end

  assign dictionary_span = state == U_GROUP_DATA && unit_valid && entry_word == 2'd2 && entry_used && oversize;

  always_comb begin
    close_valid      = 1'b0;
    close_dictionary = 1'b0;
    close_column     = 6'(group) + 6'(group_unit[4:2]);
    close_first      = head.first;
    close_count      = row - head.first;
    close_position   = head.position;
    if (dictionary_span) begin
      close_valid      = 1'b1;
      close_dictionary = 1'b1;
      close_first      = 12'd4095;
      close_count      = 12'd1;
      close_position   = '0;
    end else if ((state == U_ROW_DATA && unit_valid && row_unit != 0) || state == U_END) begin
      close_valid  = close;
      close_column = 6'(group) + 6'(state == U_END ? end_slot : 3'(row_unit - 4'd1));
    end
  end

  // Reader jobs
  logic room;

  assign room = span_room && !reader_pending && !unit_valid;

  always_comb begin
    job_valid   = 1'b0;
    job_address = {buffer, 10'd0, group[6:3], 3'b001, 6'd0};
    job_units   = 6'd32;
    case (state)
      U_GROUP: job_valid = room && !abort;
      U_ROW: begin
        job_valid   = room && !abort;
        job_address = {buffer, row_group_table + {8'd0, row, 3'd0}};
        job_units   = 6'd1;
      end
      U_ROW_POSITIONS: begin
        job_valid   = !abort;
        job_address = {buffer, row_address};
        job_units   = 6'd8;
      end
      default: ;
    endcase
  end

  // Sequence
  always_ff @(posedge clk)
    if (rst || flush) begin
      state <= U_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        U_IDLE:
          if (start) begin
            buffer          <= start_buffer;
            columns         <= start_columns;
            row_groups      <= start_row_groups;
            row_group_table <= start_row_group_table;
            position_table  <= start_position_table;
            group           <= '0;
            state           <= U_GROUP;
          end

        U_GROUP:
          if (abort) state <= U_DRAIN;
          else if (job_valid && job_ready) begin
            group_unit <= '0;
            state      <= U_GROUP_DATA;
          end

        U_GROUP_DATA:
          if (abort) state <= U_DRAIN;
          else if (unit_valid) begin
            group_unit <= group_unit + 5'd1;
            if (group_unit == 5'd31) begin
              row         <= '0;
              row_address <= position_table + {12'd0, group, 4'd0};
              state       <= U_ROW;
            end
          end

        U_ROW:
          if (abort) state <= U_DRAIN;
          else if (job_valid && job_ready) begin
            row_unit      <= '0;
            entry_address <= row_address;
            state         <= U_ROW_POSITIONS;
          end

        // The row group entry can arrive before the position job is taken
        U_ROW_POSITIONS:
          if (abort) state <= U_DRAIN;
          else begin
            if (unit_valid) begin
              row_unit <= 4'd1;
              selected <= unit[32];
            end
            if (job_ready) state <= U_ROW_DATA;
          end

        U_ROW_DATA:
          if (abort) state <= U_DRAIN;
          else if (unit_valid) begin
            row_unit <= row_unit + 4'd1;
            if (row_unit == 0) selected <= unit[32];
            else entry_address <= entry_address + 23'd16;
            if (row_unit == 4'd8) begin
              row         <= row + 12'd1;
              row_address <= row_address + {12'd0, columns, 4'd0};
              if (row == row_groups - 12'd1) begin
                end_slot <= '0;
                state    <= U_END_WAIT;
              end else begin
                state <= U_ROW;
              end
            end
          end

        // Spans still open close in one pass of the ring after the last row group
        U_END_WAIT:
          if (span_room) state <= U_END;

        U_END: begin
          end_slot <= end_slot + 3'd1;
          if (end_slot == 3'd7) begin
            group <= group + 7'd8;
            if (group + 7'd8 < columns) state <= U_GROUP;
            else state <= U_DONE;
          end
        end

        U_DRAIN:
          if (!reader_pending && !unit_valid) state <= U_DONE;

        default: begin
          done  <= 1'b1;
          state <= U_IDLE;
        end
      endcase
    end

  // Rows of the selected row groups, summed on the first group's pass
  logic row_entry;

  assign row_entry = unit_valid && (state == U_ROW_POSITIONS || (state == U_ROW_DATA && row_unit == 0));

  always_ff @(posedge clk)
    if (state == U_IDLE) selected_rows <= '0;
    else if (row_entry && group == 0 && unit[32]) selected_rows <= selected_rows + 32'(unit[20:0]);

  // Ring loads and rotation
  always_ff @(posedge clk)
    if (state == U_GROUP_DATA && unit_valid) begin
      case (entry_word)
        2'd0: begin
          dictionary     <= unit[16];
          entry_count    <= unit[63:32];
          present_length <= unit[121:96];
        end
        2'd1: begin
          length_length <= unit[57:32];
          data_length   <= unit[121:96];
        end
        2'd2: begin
          for (int slot = 0; slot < 7; slot++) ring[slot] <= ring[slot + 1];
          ring[7] <= {entry_used, 1'b0, target, 12'd0, 29'd0, 23'd0};
        end
        default: ;
      endcase
    end else if ((state == U_ROW_DATA && unit_valid && row_unit != 0) || state == U_END) begin
      for (int slot = 0; slot < 7; slot++) ring[slot] <= ring[slot + 1];
      ring[7] <= next_head;
    end

endmodule
