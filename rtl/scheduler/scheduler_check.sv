// Descriptor check of one stripe before any of its spans is issued
//
// We read the header, work out where the tables lie, read the row group table
// once, and then take the columns eight at a time. For each group the column
// entries are checked and their stream lengths shifted into an eight-entry
// ring, and each row group's eight position entries are read as one burst and
// checked against the ring as it rotates. The first field out of range fails
// the stripe, and we drain the reads already asked for before reporting.
//
// Each field is narrowed as soon as its range is known, so a compare is only
// as wide as the values that can pass it, and limits that are constants are
// plain logic rather than carry chains.
module scheduler_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  // Stripe to check
  input  logic         start,
  input  logic         start_buffer,
  input  logic [31:0]  start_length,
  input  logic [31:0]  start_stripe,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output logic         passed,
  output logic [5:0]   fail_column,
  output logic [11:0]  fail_row_group,

  // Tables of a stripe that passed
  output logic [22:0]  descriptor_size,
  output logic [6:0]   column_count,
  output logic [11:0]  row_group_count,
  output logic [22:0]  row_group_table,
  output logic [22:0]  position_table,

  // Reader
  output logic         job_valid,
  input  logic         job_ready,
  output logic [23:0]  job_address,
  output logic [5:0]   job_units,
  input  logic         unit_valid_in,
  input  logic [127:0] unit_in,
  input  logic         reader_pending
);

  localparam logic [31:0] MAGIC = 32'h5344_524F;

  typedef enum logic [3:0] {
    C_IDLE, C_HEADER, C_HEADER_DATA, C_HEADER_CHECK, C_PRODUCT, C_PLACEMENT, C_ROWS,
    C_ROWS_CHECK, C_GROUP, C_GROUP_DATA, C_POSITIONS, C_DRAIN, C_DONE
  } check_e;

  check_e      state;
  logic        buffer;
  logic [31:0] image_length;
  logic [31:0] stripe;
  logic        failed;
  logic        stopping;

  assign busy = state != C_IDLE;

  // Units are checked a cycle after they arrive, off the read data path
  logic         unit_valid;
  logic [127:0] unit;

  always_ff @(posedge clk)
    if (rst || flush) unit_valid <= 1'b0;
    else unit_valid <= unit_valid_in;

  // Extents of a column entry word are summed as they arrive. Offsets and
  // lengths above 26 bits can never fit a stream area of at most 48 MiB.
  logic [26:0] extent_a;
  logic [26:0] extent_b;
  logic        extent_a_high;
  logic        extent_b_high;

  always_ff @(posedge clk)
    if (unit_valid_in) begin
      unit          <= unit_in;
      extent_a      <= 27'(unit_in[25:0]) + 27'(unit_in[57:32]);
      extent_b      <= 27'(unit_in[89:64]) + 27'(unit_in[121:96]);
      extent_a_high <= unit_in[31:26] != 0 || unit_in[63:58] != 0;
      extent_b_high <= unit_in[95:90] != 0 || unit_in[127:122] != 0;
    end

  // Failure, kept from the first field out of range, and registered once
  // before it is kept to stay off the compare chains
  logic        fail_now;
  logic [5:0]  fail_now_column;
  logic [11:0] fail_now_row_group;
  logic        fail_seen;
  logic [5:0]  fail_seen_column;
  logic [11:0] fail_seen_row_group;
  logic        column_failed;
  logic [5:0]  column_failed_index;

  always_ff @(posedge clk)
    if (rst || flush || start) begin
      fail_seen <= 1'b0;
      failed    <= 1'b0;
    end else begin
      fail_seen           <= fail_now;
      fail_seen_column    <= fail_now_column;
      fail_seen_row_group <= fail_now_row_group;
      if (fail_seen && !failed) begin
        failed         <= 1'b1;
        fail_column    <= fail_seen_column;
        fail_row_group <= fail_seen_row_group;
      end
    end

  // Issuing stops two cycles after a failure, and jobs issued meanwhile are drained
  logic draining;

  assign stopping = failed || abort;
  assign draining = reader_pending || unit_valid || fail_seen || column_failed;

  // Header, narrowed as it arrives
  logic [1:0]  header_word;
  logic        header_bad;
  logic [6:0]  columns;
  logic [11:0] row_groups;
  logic [31:0] stripe_rows;
  logic [22:0] size;
  logic [25:0] area;
  logic [22:0] table_rows;
  logic [22:0] table_positions;
  logic        rows_misplaced;
  logic        positions_misplaced;
  logic [31:0] header_stripe;

  // Descriptor size over 4,456,448 (0x440000) or off a 64-byte boundary
  function automatic logic size_bad(input logic [31:0] value);
    return value[31:23] != 0 || value[5:0] != 0
        || (value[22] && (value[21:19] != 0 || (value[18] && value[17:0] != 0)));
  endfunction

  // Stream area over 48 MiB (0x3000000)
  function automatic logic area_bad(input logic [31:0] value);
    return value[31:26] != 0 || (value[25:24] == 2'b11 && value[23:0] != 0);
  endfunction

  always_ff @(posedge clk)
    if (state == C_HEADER) begin
      header_word <= '0;
      header_bad  <= 1'b0;
    end else if (state == C_HEADER_DATA && unit_valid) begin
      header_word <= header_word + 2'd1;
      case (header_word)
        2'd0: begin
          header_bad  <= unit[31:0] != MAGIC || unit[47:32] != 16'd1
                      || unit[63:48] == 0 || unit[63:55] != 0 || (unit[54] && unit[53:48] != 0)
                      || unit[95:64] == 0 || unit[95:76] != 0;
          columns     <= unit[54:48];
          row_groups  <= unit[75:64];
          stripe_rows <= unit[127:96];
        end
        2'd1: begin
          if (size_bad(unit[31:0]) || area_bad(unit[63:32])) header_bad <= 1'b1;
          size                <= unit[22:0];
          area                <= unit[57:32];
          table_rows          <= unit[86:64];
          table_positions     <= unit[118:96];
          rows_misplaced      <= unit[95:87] != 0 || unit[66:64] != 0;
          positions_misplaced <= unit[127:119] != 0 || unit[98:96] != 0;
        end
        default: header_stripe <= unit[31:0];
      endcase
    end

  // Size and stream area against the image, once the narrowed fields are in
  logic [26:0] image_needed;
  logic        image_short;

  assign image_needed = 27'(size) + 27'(area);
  assign image_short  = image_length[31:27] == 0 && image_needed > image_length[26:0];

  // Table placement. The column table ends at 64 (columns + 1), so a table
  // offset below it has bits 12 to 6 at most the column count. The table ends
  // are registered, and the product runs a step longer than it needs, so they
  // are settled when the placement is checked.
  logic [17:0] entries;
  logic [6:0]  product_step;
  logic [23:0] row_table_end;
  logic [23:0] position_table_end;
  logic        placement_bad;

  always_ff @(posedge clk) begin
    row_table_end      <= 24'(table_rows) + {9'd0, row_groups, 3'd0};
    position_table_end <= 24'(table_positions) + {2'd0, entries, 4'd0};
  end

  assign placement_bad = rows_misplaced || positions_misplaced
                      || (table_rows[22:13] == 0 && table_rows[12:6] <= columns)
                      || (table_positions[22:13] == 0 && table_positions[12:6] <= columns)
                      || row_table_end > 24'(size) || position_table_end > 24'(size)
                      || (24'(table_rows) < position_table_end && 24'(table_positions) < row_table_end);

  // Row group entries, two a unit, read in jobs of at most 32 units
  logic [11:0] rows_to_ask;
  logic [22:0] rows_address;
  logic [11:0] entries_left;
  logic [11:0] entry_index;
  logic        low_used;
  logic        high_used;
  logic        low_bad;
  logic        high_bad;
  logic        pair_valid;
  logic [21:0] pair_rows;
  logic [31:0] row_sum;

  // Rows of 0 or over 2^20
  function automatic logic rows_bad(input logic [31:0] value);
    return value == 0 || value[31:21] != 0 || (value[20] && value[19:0] != 0);
  endfunction

  assign low_used  = entries_left != 0;
  assign high_used = entries_left[11:1] != 0;
  assign low_bad   = low_used && rows_bad(unit[31:0]);
  assign high_bad  = high_used && rows_bad(unit[95:64]);

  // Only counts of 2^20 or less are summed, and a larger one has failed the stripe
  always_ff @(posedge clk)
    if (rst || flush || state != C_ROWS) pair_valid <= 1'b0;
    else begin
      pair_valid    <= unit_valid;
      pair_rows     <= (low_used ? 22'(unit[20:0]) : '0) + (high_used ? 22'(unit[84:64]) : '0);
    end

  always_ff @(posedge clk)
    if (state == C_PLACEMENT) row_sum <= '0;
    else if (pair_valid) row_sum <= row_sum + 32'(pair_rows);

  // Column entries, four units each
  logic [6:0]  group;
  logic [4:0]  group_unit;
  logic [1:0]  entry_word;
  logic        entry_used;
  logic [3:0]  group_columns;
  logic        column_bad;
  logic        entry_dictionary;

  assign entry_word = group_unit[1:0];
  assign entry_used = {1'b0, group_unit[4:2]} < group_columns;

  always_comb begin
    column_bad = 1'b0;
    case (entry_word)
      2'd0: column_bad = unit[23:17] != 0 || (!unit[16] && unit[63:32] != 0)
                      || extent_b_high || extent_b > 27'(area) || (!unit[24] && unit[127:64] != 0);
      2'd1: column_bad = extent_a_high || extent_a > 27'(area) || extent_b_high || extent_b > 27'(area);
      2'd2: column_bad = extent_a_high || extent_a > 27'(area) || (!entry_dictionary && unit[63:0] != 0);
      default: ;
    endcase
  end

  // A column entry's checks are registered before they fail the stripe
  always_ff @(posedge clk)
    if (rst || flush) column_failed <= 1'b0;
    else begin
      column_failed       <= state == C_GROUP_DATA && unit_valid && entry_used && column_bad;
      column_failed_index <= 6'(group) + 6'(group_unit[4:2]);
    end

  // Stream lengths of a group, and their rotation under position entries
  typedef struct packed {
    logic        used;
    logic        present;
    logic        dictionary;
    logic [25:0] present_length;
    logic [25:0] length_length;
    logic [25:0] data_length;
  } ring_t;

  ring_t ring [8];
  ring_t staged;
  ring_t head;

  assign entry_dictionary = staged.dictionary;
  assign head             = ring[0];

  always_ff @(posedge clk)
    if (state == C_GROUP_DATA && unit_valid) begin
      case (entry_word)
        2'd0: begin
          staged.used           <= entry_used;
          staged.dictionary     <= unit[16];
          staged.present        <= unit[24];
          staged.present_length <= unit[121:96];
        end
        2'd1: begin
          staged.length_length <= unit[57:32];
          staged.data_length   <= unit[121:96];
        end
        2'd2: begin
          for (int slot = 0; slot < 7; slot++) ring[slot] <= ring[slot + 1];
          ring[7] <= staged;
        end
        default: ;
      endcase
    end else if (state == C_POSITIONS && unit_valid) begin
      for (int slot = 0; slot < 7; slot++) ring[slot] <= ring[slot + 1];
      ring[7] <= ring[0];
    end

  // Position entries against the ring head
  logic        position_bad;
  logic [11:0] issue_row;
  logic        issue_more;
  logic [22:0] row_address;
  logic [11:0] check_row;
  logic [2:0]  check_slot;

  function automatic logic past(input logic [31:0] offset, input logic [25:0] length);
    return offset[31:26] != 0 || offset[25:0] > length;
  endfunction

  assign position_bad = head.used
                     && ((!head.present && unit[111:96] != 0) || (!head.present && unit[31:0] != 0)
                         || past(unit[31:0], head.present_length)
                         || (unit[103] && unit[102:97] != 0) || unit[111:107] != 0
                         || (head.dictionary && unit[63:32] != 0)
                         || past(unit[63:32], head.length_length)
                         || past(unit[95:64], head.data_length)
                         || unit[127:121] != 0);

  always_comb begin
    fail_now           = 1'b0;
    fail_now_column    = '0;
    fail_now_row_group = '0;
    if (column_failed) begin
      fail_now        = 1'b1;
      fail_now_column = column_failed_index;
    end
    case (state)
      C_HEADER:       fail_now = image_length[31:6] == 0;
      C_HEADER_CHECK: fail_now = header_bad || image_short || header_stripe != stripe;
      C_PLACEMENT:    fail_now = placement_bad;
      C_ROWS:
        if (unit_valid && (low_bad || high_bad)) begin
          fail_now           = 1'b1;
          fail_now_row_group = low_bad ? entry_index : entry_index + 12'd1;
        end
      C_ROWS_CHECK:   fail_now = !pair_valid && row_sum != stripe_rows;
      C_POSITIONS: begin
        fail_now           = unit_valid && position_bad;
        fail_now_column    = 6'(group) + 6'(check_slot);
        fail_now_row_group = check_row;
      end
      default: ;
    endcase
  end

  // Reader jobs
  always_comb begin
    job_valid   = 1'b0;
    job_address = {buffer, 23'd0};
    job_units   = 6'd3;
    case (state)
      C_HEADER: job_valid = !stopping;
      C_ROWS: begin
        job_valid   = !stopping && rows_to_ask != 0;
        job_address = {buffer, rows_address};
        job_units   = rows_to_ask[11:5] != 0 ? 6'd32 : 6'(rows_to_ask);
      end
      C_GROUP: begin
        job_valid   = !stopping;
        job_address = {buffer, 10'd0, group[6:3], 3'b001, 6'd0};
        job_units   = 6'd32;
      end
      C_POSITIONS: begin
        job_valid   = !stopping && issue_more;
        job_address = {buffer, row_address};
        job_units   = 6'd8;
      end
      default: ;
    endcase
  end

  // Sequence
  always_ff @(posedge clk)
    if (rst || flush) begin
      state <= C_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        C_IDLE:
          if (start) begin
            buffer       <= start_buffer;
            image_length <= start_length;
            stripe       <= start_stripe;
            state        <= C_HEADER;
          end

        C_HEADER:
          if (stopping) state <= C_DRAIN;
          else if (job_ready) state <= C_HEADER_DATA;

        C_HEADER_DATA:
          if (abort) state <= C_DRAIN;
          else if (unit_valid && header_word == 2'd2) state <= C_HEADER_CHECK;

        C_HEADER_CHECK: begin
          entries      <= '0;
          product_step <= '0;
          if (stopping) state <= C_DRAIN;
          else state <= C_PRODUCT;
        end

        // Row groups times columns, one addition a cycle
        C_PRODUCT: begin
          if (product_step != columns) entries <= entries + 18'(row_groups);
          product_step <= product_step + 7'd1;
          if (product_step == columns) state <= C_PLACEMENT;
        end

        C_PLACEMENT: begin
          rows_to_ask  <= 12'((13'(row_groups) + 13'd1) >> 1);
          rows_address <= table_rows;
          entries_left <= row_groups;
          entry_index  <= '0;
          if (stopping) state <= C_DRAIN;
          else state <= C_ROWS;
        end

        C_ROWS:
          if (stopping) state <= C_DRAIN;
          else begin
            if (job_valid && job_ready) begin
              rows_to_ask  <= rows_to_ask - 12'(job_units);
              rows_address <= rows_address + 23'd512;
            end
            if (unit_valid) begin
              entry_index  <= entry_index + 12'd2;
              entries_left <= high_used ? entries_left - 12'd2 : '0;
              if (entries_left[11:2] == 0 && entries_left != 12'd3) state <= C_ROWS_CHECK;
            end
          end

        // The last pair is summed a cycle after it arrives, so this waits one cycle
        C_ROWS_CHECK: begin
          group <= '0;
          if (!pair_valid) begin
            if (stopping) state <= C_DRAIN;
            else state <= C_GROUP;
          end
        end

        C_GROUP:
          if (stopping) state <= C_DRAIN;
          else if (job_ready) begin
            group_unit    <= '0;
            group_columns <= columns - group >= 7'd8 ? 4'd8 : 4'(columns - group);
            state         <= C_GROUP_DATA;
          end

        C_GROUP_DATA:
          if (stopping) state <= C_DRAIN;
          else if (unit_valid) begin
            group_unit <= group_unit + 5'd1;
            if (group_unit == 5'd31) begin
              issue_row   <= '0;
              issue_more  <= 1'b1;
              row_address <= table_positions + {12'd0, group, 4'd0};
              check_row   <= '0;
              check_slot  <= '0;
              state       <= C_POSITIONS;
            end
          end

        C_POSITIONS:
          if (stopping) state <= C_DRAIN;
          else begin
            if (job_valid && job_ready) begin
              issue_row   <= issue_row + 12'd1;
              issue_more  <= issue_row + 12'd1 != row_groups;
              row_address <= row_address + {12'd0, columns, 4'd0};
            end
            if (unit_valid) begin
              check_slot <= check_slot + 3'd1;
              if (check_slot == 3'd7) begin
                check_row <= check_row + 12'd1;
                if (check_row == row_groups - 12'd1) begin
                  group <= group + 7'd8;
                  if (group + 7'd8 < columns) state <= C_GROUP;
                  else state <= C_DRAIN;
                end
              end
            end
          end

        C_DRAIN:
          if (!draining) state <= C_DONE;

        default: begin
          done  <= 1'b1;
          state <= C_IDLE;
        end
      endcase
    end

  assign passed = !failed;

  // Tables for the cutter and the row counts
  assign descriptor_size = size;
  assign column_count    = columns;
  assign row_group_count = row_groups;
  assign row_group_table = table_rows;
  assign position_table  = table_positions;

endmodule
