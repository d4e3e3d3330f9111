// RLE v2 decoder for the unsigned LENGTH and DATA streams
//
// Run headers and varints are read a byte a cycle from a two-chunk window, and
// every other field (values, SHORT_REPEAT and PATCHED_BASE bases, patch entries)
// goes through a three-stage extractor that returns up to 64 bits ending anywhere
// in the window, one field a cycle. A PATCHED_BASE run fetches its patch list into
// the patch region and checks every entry first, then reads the list again to
// apply each patch as its value streams past. A run is started only while the
// consumer still wants values, so a stream is never read beyond what it needs.
module rle_v2
  import penacova_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         clear,
  input  logic         restart,
  input  logic [2:0]   start_lane,
  input  logic [25:0]  start_position,
  input  logic [25:0]  start_bytes_left,
  input  logic [8:0]   start_discard,
  input  logic [2:0]   stream_lane,
  input  logic         halt,

  input  logic         demand_valid,
  input  logic [21:0]  demand_count,

  input  logic         chunk_valid,
  input  logic [63:0]  chunk_data,
  output logic         chunk_pop,

  output logic         patch_request,
  output logic [25:0]  patch_position,
  output logic [7:0]   patch_bytes,
  input  logic         patch_opened,
  output logic         patch_rewind,
  input  logic         patch_chunk_valid,
  input  logic [63:0]  patch_chunk_data,
  output logic         patch_chunk_pop,

  output logic         value_valid,
  output logic [31:0]  value,
  output logic         value_wide,
  input  logic         value_pop,

  output logic         seek_done,
  output logic         at_end,
  output logic         quiet,
  output logic         error,
  output close_cause_e error_cause,
  output logic         error_exhausted
);

  localparam logic [1:0] KIND_SHORT_REPEAT = 2'd0;
  localparam logic [1:0] KIND_DIRECT       = 2'd1;
  localparam logic [1:0] KIND_PATCHED_BASE = 2'd2;

  localparam logic [2:0] TAG_NONE  = 3'd0;
  localparam logic [2:0] TAG_VALUE = 3'd1;
  localparam logic [2:0] TAG_GAP   = 3'd2;
  localparam logic [2:0] TAG_PATCH = 3'd3;
  localparam logic [2:0] TAG_SHIFT = 3'd4;
  localparam logic [2:0] TAG_BASE  = 3'd5;

  localparam logic [1:0] FORM_BASE        = 2'd0;
  localparam logic [1:0] FORM_FIXED_DELTA = 2'd1;
  localparam logic [1:0] FORM_DELTA       = 2'd2;

  localparam logic [10:0] NO_TARGET  = 11'h7FF;
  localparam int          FIFO_LIMIT = 12;

  typedef enum logic [4:0] {
    S_IDLE, S_RUN, S_HEADER1, S_HEADER2, S_HEADER3, S_VALUES_CHECK, S_LIST_CHECK,
    S_BASE, S_BASE_WAIT, S_PATCH_FETCH, S_PASS1, S_PASS1_WAIT, S_REWIND, S_RESTART, S_ENTRY, S_ENTRY_PATCH,
    S_ENTRY_WAIT, S_ENTRY_DECIDE, S_SHIFT_WAIT, S_VARINT, S_DELTA_CHECK, S_EMIT, S_SKIP, S_SKIP_STEP,
    S_FAILED
  } state_e;

  function automatic logic [6:0] decode_width(input logic [4:0] code);
    if (code <= 5'd23) return {2'b00, code} + 7'd1;
    case (code)
      5'd24:   return 7'd26;
      5'd25:   return 7'd28;
      5'd26:   return 7'd30;
      5'd27:   return 7'd32;
      5'd28:   return 7'd40;
      5'd29:   return 7'd48;
      5'd30:   return 7'd56;
      default: return 7'd64;
    endcase
  endfunction

  function automatic logic [6:0] closest_width(input logic [6:0] bits);
    if (bits <= 7'd24) return bits;
    if (bits <= 7'd26) return 7'd26;
    if (bits <= 7'd28) return 7'd28;
    if (bits <= 7'd30) return 7'd30;
    if (bits <= 7'd32) return 7'd32;
    if (bits <= 7'd40) return 7'd40;
    if (bits <= 7'd48) return 7'd48;
    if (bits <= 7'd56) return 7'd56;
    return 7'd64;
  endfunction

  // Low bits set below a width of 0 to 64, split into byte and bit parts to keep
  // it one LUT deep
  function automatic logic [63:0] field_mask(input logic [6:0] bits);
    logic [7:0] byte_above;
    logic [7:0] byte_equal;
    logic [7:0] bit_above;
    for (int i = 0; i < 8; i++) begin
      byte_above[i] = bits[5:3] > 3'(i);
      byte_equal[i] = bits[5:3] == 3'(i);
      bit_above[i]  = bits[2:0] > 3'(i);
    end
    for (int i = 0; i < 64; i++)
      field_mask[i] = bits[6] || byte_above[i / 8] || (byte_equal[i / 8] && bit_above[i % 8]);
  endfunction

  // Windows, whose next pointers are chosen among sums formed ahead of the choice.
  // A header byte is taken before its length check, since a failure stops the run anyway.
  logic [6:0]   value_next;
  logic [6:0]   patch_next;
  logic [127:0] value_bits;
  logic [63:0]  value_first;
  logic [5:0]   value_pointer;
  logic         value_first_valid;
  logic         value_second_valid;
  logic         patch_restart;
  logic [5:0]   patch_start_bit;
  logic [6:0]   patch_advance;
  logic [127:0] patch_bits;
  logic [5:0]   patch_pointer;
  logic         patch_first_valid;
  logic         patch_second_valid;

  // Not every window output is needed by each user
  /* verilator lint_off PINCONNECTEMPTY */
  chunk_window values_window (
    .clk, .rst,
    .restart     (restart || clear),
    .start_bit   ({start_lane, 3'b000}),
    .chunk_valid, .chunk_data, .chunk_pop,
    .next_pointer(value_next),
    .bits        (value_bits),
    .first_chunk (value_first),
    .second_chunk(),
    .bit_pointer (value_pointer),
    .first_valid (value_first_valid),
    .second_valid(value_second_valid)
  );

  chunk_window patch_window (
    .clk, .rst,
    .restart     (patch_restart || restart || clear),
    .start_bit   (patch_start_bit),
    .chunk_valid (patch_chunk_valid),
    .chunk_data  (patch_chunk_data),
    .chunk_pop   (patch_chunk_pop),
    .next_pointer(patch_next),
    .bits        (patch_bits),
    .first_chunk (),
    .second_chunk(),
    .bit_pointer (patch_pointer),
    .first_valid (patch_first_valid),
    .second_valid(patch_second_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [7:0] peek;
  logic       peek_valid;

  assign peek       = value_first[8 * value_pointer[5:3] +: 8];
  assign peek_valid = value_first_valid;

  // Run state
  state_e      state;
  logic [1:0]  kind;
  logic [25:0] position;
  logic [25:0] bytes_left;
  logic [21:0] wanted;
  logic [4:0]  width_code;
  logic        length_high;
  logic [6:0]  width;
  logic [6:0]  value_room;
  logic [6:0]  entry_room;
  logic        value_tail_fits;
  logic        entry_tail_fits;
  logic        value_still;
  logic        entry_still;
  logic        width_written;
  logic        header_move;
  logic        field_move;
  logic        skip_move;
  logic [9:0]  run_length;
  logic [9:0]  remaining;
  logic [9:0]  index;
  logic [3:0]  base_bytes;
  logic [6:0]  patch_width;
  logic [4:0]  patch_count;
  logic [3:0]  gap_width;
  logic        fields_fresh;
  logic [6:0]  entry_width;
  logic [12:0] packed_bytes;
  logic [2:0]  packed_pad;
  logic [7:0]  list_bytes;
  logic [11:0] skip_left;
  logic [63:0] accumulator;
  logic [63:0] base;
  logic        base_negative;
  logic [63:0] delta_base;
  logic [63:0] patch_shifted;
  logic [63:0] patch_value;
  logic        patch_marker;
  logic        varint_second;
  logic [3:0]  varint_count;
  logic [4:0]  entries_left;
  logic [10:0] target;
  logic [10:0] gap_total;
  logic        first_patch;
  logic [1:0]  emit_form;
  logic [2:0]  mult_wait;

  // Product of a count and a width, two cycles after the operands settle
  logic [9:0]  mult_a;
  logic [6:0]  mult_b;
  logic [15:0] mult_low;
  logic [15:0] mult_high;
  logic [15:0] product;
  logic [12:0] product_bytes;
  logic [2:0]  product_pad;
  logic [15:0] product_sum;

  always_ff @(posedge clk) begin
    mult_low  <= (mult_b[0] ? 16'(mult_a)      : 16'd0) + (mult_b[1] ? 16'(mult_a) << 1 : 16'd0)
               + (mult_b[2] ? 16'(mult_a) << 2 : 16'd0) + (mult_b[3] ? 16'(mult_a) << 3 : 16'd0);
    mult_high <= (mult_b[4] ? 16'(mult_a) << 4 : 16'd0) + (mult_b[5] ? 16'(mult_a) << 5 : 16'd0)
               + (mult_b[6] ? 16'(mult_a) << 6 : 16'd0);
    product   <= product_sum;
    product_bytes <= 13'((product + 16'd7) >> 3);
    product_pad   <= 3'(-product[2:0]);
  end

  assign product_sum = mult_low + mult_high;

  // Extractor issue
  logic        run_take;
  logic        varint_take;
  logic        patched_now;
  logic        last_value;
  logic        index_zero;
  logic [10:0] next_target;
  logic        emit_issue;
  logic        emit_patched;
  logic        first_values;
  logic        base_issue;
  logic        gap_issue;
  logic        patch_issue;
  logic        shift_issue;
  logic [6:0]  issue_mask;
  logic [1:0]  value_form;
  logic        issue_patched;
  logic [6:0]  issue_shift;


  // Extractor stages
  logic [127:0] stage0_bits;
  logic [6:0]   stage0_shift;
  logic [6:0]   stage0_mask;
  logic [2:0]   stage0_tag;
  logic [1:0]   stage0_form;
  logic         stage0_patched;
  logic         stage0_first_pass;
  logic [63:0]  stage0_operand;
  logic         stage0_carry;
  logic [70:0]  stage1_bits;
  logic [2:0]   stage1_shift;
  logic [63:0]  stage1_mask;
  logic [2:0]   stage1_tag;
  logic [1:0]   stage1_form;
  logic         stage1_patched;
  logic         stage1_first_pass;
  logic [63:0]  stage1_operand;
  logic         stage1_carry;
  logic [63:0]  result;
  logic [2:0]   result_tag;
  logic [1:0]   result_form;
  logic         result_patched;
  logic         result_first_pass;
  logic [63:0]  result_operand;
  logic         result_carry;

  logic [2:0]   values_in_flight;
  logic         push_held;
  logic [31:0]  push_value;
  logic         push_wide;
  logic [31:0]  push_high;
  logic [8:0]   discard_left;
  logic [4:0]   fifo_count;
  logic         can_emit;
  logic         credit;

  // Room in the value queue is judged a cycle late, which the limit allows for
  always_ff @(posedge clk)
    credit <= ({2'b00, fifo_count} + {4'd0, values_in_flight}) < 7'(FIFO_LIMIT - 1);

  // Whether values are wanted is kept exactly in a register. The sum with new
  // demand is formed beside the issue, and only its last step waits on it.
  logic        has_wanted;
  logic [21:0] wanted_plus;

  assign wanted_plus = wanted + (demand_valid ? demand_count : 22'd0);

  always_ff @(posedge clk)
    if (rst || clear) has_wanted <= 1'b0;
    else if (restart) has_wanted <= 22'(start_discard) + (demand_valid ? demand_count : 22'd0) != 0;
    else has_wanted <= wanted_plus != 0 && !(emit_issue && wanted_plus == 22'd1);

  assign can_emit = !halt && has_wanted && credit;

  // The run's base or delta rides with each op, because the next run's header can
  // replace them before the op reaches the forming stage
  always_ff @(posedge clk) begin
    if (gap_issue || patch_issue)  stage0_bits <= patch_bits;
    else if (shift_issue)          stage0_bits <= {patch_value, 64'd0};
    else if (emit_issue || base_issue) stage0_bits <= value_bits;
    stage0_shift      <= issue_shift;
    stage0_mask       <= issue_mask;
    stage0_form       <= value_form;
    stage0_patched    <= issue_patched;
    stage0_first_pass <= state == S_PASS1;
    stage0_operand    <= value_form == FORM_BASE ? base : delta_base;
    stage0_carry      <= value_form == FORM_BASE && base_negative;

    stage1_bits       <= 71'(stage0_bits >> {stage0_shift[6:3], 3'b000});
    stage1_shift      <= stage0_shift[2:0];
    stage1_mask       <= field_mask(stage0_mask);
    stage1_form       <= stage0_form;
    stage1_patched    <= stage0_patched;
    stage1_first_pass <= stage0_first_pass;
    stage1_operand    <= stage0_operand;
    stage1_carry      <= stage0_carry;

    result            <= 64'(stage1_bits >> stage1_shift) & stage1_mask;
    result_form       <= stage1_form;
    result_patched    <= stage1_patched;
    result_first_pass <= stage1_first_pass;
    result_operand    <= stage1_operand;
    result_carry      <= stage1_carry;
  end

  always_ff @(posedge clk)
    if (rst || clear || restart) begin
      stage0_tag       <= TAG_NONE;
      stage1_tag       <= TAG_NONE;
      result_tag       <= TAG_NONE;
      values_in_flight <= '0;
    end else begin
      stage0_tag       <= ({3{emit_issue}} & TAG_VALUE) | ({3{base_issue}} & TAG_BASE) | ({3{gap_issue}} & TAG_GAP)
                          | ({3{patch_issue}} & TAG_PATCH) | ({3{shift_issue}} & TAG_SHIFT);
      stage1_tag       <= stage0_tag;
      result_tag       <= stage1_tag;
      values_in_flight <= values_in_flight + 3'(emit_issue) - 3'(push_held || (result_tag == TAG_VALUE && discard_left != 0));
    end

  // Value forming
  logic [63:0] previous;
  logic [63:0] addend_a;
  logic [63:0] addend_b;
  logic        carry_in;
  logic [63:0] formed;
  logic        push;

  always_comb begin
    addend_a = previous;
    addend_b = result_operand;
    carry_in = 1'b0;
    case (result_form)
      FORM_BASE: begin
        addend_a = result_operand;
        addend_b = result | (result_patched ? patch_shifted : 64'd0);
        carry_in = result_carry;
      end
      FORM_DELTA: begin
        addend_b = result_operand[63] ? ~result : result;
        carry_in = result_operand[63];
      end
      default: ;
    endcase
  end

  assign formed = addend_a + addend_b + 64'(carry_in);

  // Formed values are registered once more before the queue, off the adder

  always_ff @(posedge clk) begin
    push_value <= formed[31:0];
    push_high  <= formed[63:32];
  end

  assign push_wide = |push_high;

  always_ff @(posedge clk)
    if (rst || clear || restart) push_held <= 1'b0;
    else push_held <= result_tag == TAG_VALUE && discard_left == 0;

  assign push = push_held;

  always_ff @(posedge clk)
    if (result_tag == TAG_VALUE) previous <= formed;

  always_ff @(posedge clk)
    if (rst || clear)
      discard_left <= '0;
    else if (restart)
      discard_left <= start_discard;
    else if (result_tag == TAG_VALUE && discard_left != 0)
      discard_left <= discard_left - 9'd1;

  fifo_distributed #(.WIDTH(33), .DEPTH(16)) value_fifo (
    .clk, .rst,
    .flush    (clear || restart),
    .push,
    .push_data({push_wide, push_value}),
    .pop      (value_pop),
    .not_empty(value_valid),
    .head     ({value_wide, value}),
    .count    (fifo_count)
  );

  // Patch list checks, on the first pass. A gap result is reduced to a marker flag
  // and a saturated 11-bit value as it arrives, and each entry is checked a cycle
  // after its patch result, which keeps the sums off the extractor's output.
  logic        gap_is_marker;
  logic [10:0] gap_result;
  logic        entry_marker;
  logic        check_valid;
  logic        check_marker;
  logic [10:0] check_value;
  logic [10:0] check_gap;
  logic [10:0] check_target;
  logic        check_first;
  logic        check_failed;
  logic [4:0]  check_count;
  logic [11:0] check_sum;
  logic [11:0] check_next;

  always_ff @(posedge clk)
    if (result_tag == TAG_GAP) begin
      gap_is_marker <= result == 64'd255;
      gap_result    <= (|result[63:11]) ? 11'h7FF : result[10:0];
    end

  assign entry_marker = gap_is_marker && result == 64'd0;
  assign check_sum    = {1'b0, check_gap} + {1'b0, check_value};
  assign check_next   = {1'b0, check_target} + {1'b0, check_sum[11] ? 11'h7FF : check_sum[10:0]};

  always_ff @(posedge clk) begin
    check_marker <= entry_marker;
    check_value  <= gap_result;
  end

  always_ff @(posedge clk)
    if (rst || clear || restart || state == S_PATCH_FETCH) begin
      check_valid  <= 1'b0;
      check_gap    <= '0;
      check_target <= '0;
      check_first  <= 1'b1;
      check_failed <= 1'b0;
      check_count  <= '0;
    end else begin
      check_valid <= result_tag == TAG_PATCH && result_first_pass;
      if (check_valid) begin
        check_count <= check_count + 5'd1;
        if (check_marker) begin
          check_gap <= check_sum[11] ? 11'h7FF : check_sum[10:0];
          if (check_count + 5'd1 == patch_count) check_failed <= 1'b1;
        end else begin
          check_gap    <= '0;
          check_first  <= 1'b0;
          check_target <= check_next[11] ? 11'h7FF : check_next[10:0];
          if ((check_sum == 12'd0 && !check_first) || check_next >= {2'b00, run_length})
            check_failed <= 1'b1;
        end
      end
    end

  // Stream bytes, moved by one amount
  logic [13:0] need;
  logic [13:0] consume;
  logic        short;
  logic        no_bytes;

  // Header needs are at most 9 bytes and come from the byte just peeked, so they get
  // a short comparison of their own, off the long one
  logic        few_bytes;
  logic [3:0]  late_consume;
  logic [3:0]  header_need;
  logic        header_short;
  logic [13:0] body_need;
  logic [13:0] list_need;

  assign few_bytes    = bytes_left[25:4] == 0;
  assign header_short = few_bytes && bytes_left[3:0] < header_need;
  assign short        = (state == S_RUN || state == S_HEADER1) ? header_short
                      : bytes_left[25:14] == 0 && bytes_left[13:0] < body_need;

  // Body needs come from registers only
  assign body_need = state == S_LIST_CHECK ? list_need : 14'(product_bytes);

  always_ff @(posedge clk)
    list_need <= 14'(base_bytes) + 14'(packed_bytes) + 14'(product_bytes);

  always_comb
    if (state == S_RUN && peek[7:6] == KIND_SHORT_REPEAT) header_need = {1'b0, peek[5:3]} + 4'd2;
    else if (state == S_HEADER1 && kind == KIND_PATCHED_BASE) header_need = 4'd4;
    else header_need = 4'd2;

  always_comb begin
    need    = 14'd2;
    consume = 14'd0;
    case (state)
      S_RUN:
        if (peek[7:6] == KIND_SHORT_REPEAT) need = 14'({1'b0, peek[5:3]} + 4'd2);
      S_HEADER1:
        if (kind == KIND_PATCHED_BASE) need = 14'd4;
        else if (peek_valid) consume = 14'd2;
      S_HEADER3:
        if (peek_valid) consume = 14'd4;
      S_VALUES_CHECK: begin
        need = 14'(product_bytes);
        if (mult_wait == 0 && kind == KIND_DIRECT) consume = need;
      end
      S_LIST_CHECK: begin
        need = list_need;
        if (mult_wait == 0) consume = need;
      end
      S_VARINT: begin
        need = 14'd1;
        if (varint_take) consume = 14'd1;
      end
      S_DELTA_CHECK: begin
        need = 14'(product_bytes);
        if (width != 0 && mult_wait == 0) consume = need;
      end
      default: ;
    endcase
    consume = consume | 14'(late_consume);
  end

  // A SHORT_REPEAT run's bytes are counted a cycle after its header, off the peek.
  // The next header is several cycles away.
  always_ff @(posedge clk)
    if (rst || clear || restart) late_consume <= '0;
    else late_consume <= run_take && peek[7:6] == KIND_SHORT_REPEAT ? {1'b0, peek[5:3]} + 4'd2 : 4'd0;

  // Sign and magnitude of a PATCHED_BASE base
  logic [5:0]  sign_index;
  logic [63:0] magnitude;

  assign sign_index = {base_bytes[2:0] - 3'd1, 3'b111};

  always_comb begin
    magnitude             = result;
    magnitude[sign_index] = 1'b0;
  end

  // Control
  logic         fail_pending;
  close_cause_e pending_cause;
  logic         pending_exhausted;
  logic         fail;
  close_cause_e fail_cause;
  logic         fail_exhausted;
  logic [63:0]  varint_value;
  logic         pass1_patch_next;
  logic         pass1_done;
  logic [12:0]  skip_end;
  logic         skip_short;
  logic [5:0]   skip_target;
  logic [11:0]  skip_rest;
  logic [6:0]   list_bits;
  logic         value_fits;
  logic         entry_fits;
  logic [6:0]   value_end;
  logic [6:0]   entry_end;

  assign list_bits    = entry_width - patch_width;
  assign skip_end     = {7'd0, value_pointer} + {1'b0, skip_left};
  assign value_end    = {1'b0, value_pointer} + width;
  assign entry_end    = {1'b0, patch_pointer} + entry_width;
  assign value_fits   = value_first_valid && (value_second_valid || (value_tail_fits && value_still));
  assign entry_fits   = patch_first_valid && (patch_second_valid || (entry_tail_fits && entry_still));

  // With one chunk left, at a stream's end, a field fits if it ends inside that
  // chunk. The comparison is registered and trusted only when neither the pointer
  // nor the width moved in the cycle before, which costs at most a cycle there.
  always_ff @(posedge clk) begin
    value_tail_fits <= {1'b0, value_pointer} <= value_room;
    entry_tail_fits <= {1'b0, patch_pointer} <= entry_room;
    value_still     <= !(field_move || header_move || skip_move || width_written || restart || clear);
    entry_still     <= !(patch_issue || patch_restart || restart || clear);
  end

  assign width_written = run_take || (state == S_HEADER1 && peek_valid) || (state == S_LIST_CHECK && mult_wait == 0)
                         || (state == S_BASE_WAIT && result_tag == TAG_BASE);

  // Shift amounts of every kind of op, formed beside the choice of op
  logic [6:0] value_shift;
  logic [6:0] gap_shift;
  logic [6:0] patch_shift;
  logic [6:0] result_shift;

  assign value_shift  = 7'(8'd128 - {1'b0, value_end});
  assign gap_shift    = 7'(8'd128 - {2'b00, patch_pointer} - {1'b0, list_bits});
  assign patch_shift  = 7'(8'd128 - {1'b0, entry_end});
  assign result_shift = 7'd64 - width;

  always_comb
    if (shift_issue) issue_shift = result_shift;
    else if (patch_issue) issue_shift = patch_shift;
    else if (gap_issue) issue_shift = gap_shift;
    else issue_shift = value_shift;

  assign header_move = run_take || varint_take
                       || ((state == S_HEADER1 || state == S_HEADER2 || state == S_HEADER3) && peek_valid);
  assign field_move  = base_issue || (emit_issue && (emit_form == FORM_BASE ? kind != KIND_SHORT_REPEAT || last_value
                                                                            : !(first_values || emit_form == FORM_FIXED_DELTA)));
  assign skip_move   = state == S_SKIP_STEP && (skip_short || value_first_valid);

  always_comb begin
    if (field_move)       value_next = value_end;
    else if (header_move) value_next = {1'b0, value_pointer} + 7'd8;
    else if (skip_move)   value_next = skip_short ? {1'b0, skip_target} : 7'd64;
    else                  value_next = {1'b0, value_pointer};
    patch_next = patch_advance != 0 ? entry_end : {1'b0, patch_pointer};
  end

  assign pass1_done   = stage0_tag == TAG_NONE && stage1_tag == TAG_NONE && result_tag == TAG_NONE
                        && !check_valid && check_count == patch_count;

  always_comb begin
    varint_value = accumulator;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (4'(bit_index / 7) == varint_count) varint_value[bit_index] = peek[bit_index % 7];
  end

  // Form of a value op from the run's registers alone, since no other op uses it
  assign value_form = emit_form != FORM_BASE && (first_values || emit_form == FORM_FIXED_DELTA)
                      ? (index_zero ? FORM_BASE : FORM_FIXED_DELTA) : emit_form;

  // Op fields straight from the issue signals of each kind
  always_comb begin
    issue_patched = emit_issue && emit_patched;
    patch_advance = patch_issue ? entry_width : 7'd0;
    patch_request = state == S_PATCH_FETCH;
    patch_rewind  = state == S_REWIND;
    patch_restart = (state == S_PATCH_FETCH && patch_opened) || state == S_RESTART;

    if (patch_issue)      issue_mask = patch_width;
    else if (gap_issue)   issue_mask = list_bits;
    else if (shift_issue) issue_mask = 7'd64;
    else if (base_issue)  issue_mask = width;
    else                  issue_mask = emit_form != FORM_BASE && (first_values || emit_form == FORM_FIXED_DELTA)
                                       ? 7'd0 : width;

    if (fail_pending) begin
      patch_request = 1'b0;
      patch_rewind  = 1'b0;
      patch_restart = 1'b0;
    end
  end

  // Per-value flags kept in registers, off the issue loop
  assign next_target = (first_patch ? 11'd0 : target) + gap_total + gap_result;

  always_ff @(posedge clk)
    if (rst || clear || restart) begin
      patched_now  <= 1'b0;
      last_value   <= 1'b0;
      index_zero   <= 1'b1;
      first_values <= 1'b1;
    end else if (state == S_RUN && run_take) begin
      patched_now  <= 1'b0;
      last_value   <= 1'b0;
      index_zero   <= 1'b1;
      first_values <= 1'b1;
    end else if (state == S_HEADER1 && peek_valid) begin
      last_value <= {length_high, peek} == 9'd0;
    end else if (state == S_ENTRY_DECIDE && !patch_marker) begin
      patched_now <= next_target == {1'b0, index};
    end else if (emit_issue) begin
      patched_now  <= !emit_patched && target == {1'b0, index} + 11'd1;
      last_value   <= remaining == 10'd2;
      index_zero   <= 1'b0;
      first_values <= index_zero;
    end

  assign run_take    = state == S_RUN && !halt && has_wanted && !no_bytes && peek_valid;
  assign varint_take = state == S_VARINT && peek_valid && !no_bytes;

  // Each state's issue has its own signal, because the run counters and the state
  // hang on it and must not wait on the other states' checks
  assign base_issue  = state == S_BASE && value_fits && !fail_pending;
  assign gap_issue   = (state == S_ENTRY || (state == S_PASS1 && !pass1_patch_next && entries_left != 0))
                       && entry_fits && !fail_pending;
  assign patch_issue = (state == S_ENTRY_PATCH || (state == S_PASS1 && pass1_patch_next)) && !fail_pending;
  assign shift_issue = state == S_ENTRY_DECIDE && !patch_marker && !fail_pending;
  assign emit_patched = emit_form == FORM_BASE && patched_now;
  assign emit_issue   = state == S_EMIT && can_emit && !fail_pending
                        && (value_fits || (emit_form != FORM_BASE && (first_values || emit_form == FORM_FIXED_DELTA)));

  // Malformed runs
  always_comb begin
    fail           = 1'b0;
    fail_cause     = CAUSE_OVERRUN;
    fail_exhausted = 1'b0;
    case (state)
      S_RUN:
        if (!halt && has_wanted) begin
          if (no_bytes) begin
            fail           = 1'b1;
            fail_exhausted = 1'b1;
          end else begin
            fail = peek_valid && short;
          end
        end

      S_HEADER1:
        fail = peek_valid && short;

      // PATCHED_BASE fields are checked from registers in the cycle after the
      // header, before any length check
      S_VALUES_CHECK:
        if (kind == KIND_PATCHED_BASE && fields_fresh) begin
          fail_cause = CAUSE_RUN_HEADER;
          fail       = width + patch_width > 7'd64 || {3'd0, gap_width} + patch_width > 7'd64 || patch_count == 5'd0;
        end else begin
          fail = mult_wait == 0 && kind == KIND_DIRECT && short;
        end

      S_LIST_CHECK:
        fail = mult_wait == 0 && short;

      S_PASS1_WAIT: begin
        fail_cause = CAUSE_RUN_HEADER;
        fail       = pass1_done && check_failed;
      end

      S_VARINT:
        if (no_bytes) begin
          fail = 1'b1;
        end else if (peek_valid && varint_count == 4'd9) begin
          fail_cause = CAUSE_RUN_HEADER;
          fail       = peek[7] || peek[6:1] != 6'd0;
        end

      S_DELTA_CHECK:
        if (width != 7'd0) begin
          if (run_length < 10'd2) begin
            fail_cause = CAUSE_RUN_HEADER;
            fail       = 1'b1;
          end else begin
            fail = mult_wait == 0 && short;
          end
        end

      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst || clear || restart) pass1_patch_next <= 1'b0;
    else pass1_patch_next <= state == S_PASS1 && gap_issue;

  // The entry width follows from registered fields, several cycles before the
  // list length needs it
  always_ff @(posedge clk) begin
    fields_fresh <= state == S_HEADER3 && peek_valid;
    entry_width  <= closest_width(7'(gap_width) + patch_width);
    entry_room   <= 7'd64 - entry_width;
  end

  // A failure takes effect a cycle after its check. The checking states issue
  // nothing, and nothing is issued while the failure is pending, so no value
  // of the bad run gets out.
  always_ff @(posedge clk)
    if (rst || clear || restart) begin
      fail_pending <= 1'b0;
    end else begin
      fail_pending      <= fail && state != S_FAILED;
      pending_cause     <= fail_cause;
      pending_exhausted <= fail_exhausted;
    end

  always_ff @(posedge clk)
    if (rst || clear) begin
      state           <= S_IDLE;
      no_bytes        <= 1'b1;
      wanted          <= '0;
      mult_wait       <= '0;
      error           <= 1'b0;
      error_cause     <= CAUSE_COMPLETE;
      error_exhausted <= 1'b0;
    end else if (restart) begin
      state           <= S_RUN;
      position        <= start_position;
      bytes_left      <= start_bytes_left;
      no_bytes        <= start_bytes_left == 0;
      wanted          <= 22'(start_discard) + (demand_valid ? demand_count : 22'd0);
      mult_wait       <= '0;
      error           <= 1'b0;
      error_cause     <= CAUSE_COMPLETE;
      error_exhausted <= 1'b0;
    end else begin
      wanted     <= wanted_plus - 22'(emit_issue);
      position   <= position + 26'(consume);
      bytes_left <= bytes_left - 26'(consume);
      no_bytes   <= bytes_left == 26'(consume);
      if (mult_wait != 0) mult_wait <= mult_wait - 3'd1;

      if (fail_pending) begin
        state           <= S_FAILED;
        error           <= 1'b1;
        error_cause     <= pending_cause;
        error_exhausted <= pending_exhausted;
      end else begin
        case (state)
          S_RUN:
            if (run_take) begin
              kind          <= peek[7:6];
              width_code    <= peek[5:1];
              length_high   <= peek[0];
              base          <= '0;
              base_negative <= 1'b0;
              emit_form     <= FORM_BASE;
              index         <= '0;
              target        <= NO_TARGET;
              if (peek[7:6] == KIND_SHORT_REPEAT) begin
                width      <= {peek[5:3], 3'b000} + 7'd8;
                value_room <= 7'd56 - {peek[5:3], 3'b000};
                remaining  <= {7'd0, peek[2:0]} + 10'd3;
                state      <= S_EMIT;
              end else begin
                state <= S_HEADER1;
              end
            end

          S_HEADER1:
            if (peek_valid) begin
              run_length <= {length_high, peek} + 10'd1;
              remaining  <= {length_high, peek} + 10'd1;
              case (kind)
                KIND_DIRECT: begin
                  width      <= decode_width(width_code);
                  value_room <= 7'd64 - decode_width(width_code);
                  mult_a     <= {length_high, peek} + 10'd1;
                  mult_b     <= decode_width(width_code);
                  mult_wait  <= 3'd4;
                  state      <= S_VALUES_CHECK;
                end
                KIND_PATCHED_BASE: begin
                  width      <= decode_width(width_code);
                  value_room <= 7'd64 - decode_width(width_code);
                  state      <= S_HEADER2;
                end
                default: begin
                  width         <= width_code == 5'd0 ? 7'd0 : decode_width(width_code);
                  value_room    <= width_code == 5'd0 ? 7'd64 : 7'd64 - decode_width(width_code);
                  accumulator   <= '0;
                  varint_count  <= '0;
                  varint_second <= 1'b0;
                  state         <= S_VARINT;
                end
              endcase
            end

          S_HEADER2:
            if (peek_valid) begin
              base_bytes  <= {1'b0, peek[7:5]} + 4'd1;
              patch_width <= decode_width(peek[4:0]);
              state       <= S_HEADER3;
            end

          S_HEADER3:
            if (peek_valid) begin
              patch_count <= peek[4:0];
              gap_width   <= {1'b0, peek[7:5]} + 4'd1;
              mult_a      <= run_length;
              mult_b      <= width;
              mult_wait   <= 3'd4;
              state       <= S_VALUES_CHECK;
            end

          S_VALUES_CHECK:
            if (mult_wait == 0) begin
              packed_bytes <= product_bytes;
              packed_pad   <= product_pad;
              if (kind == KIND_DIRECT) begin
                skip_left <= 12'(product_pad);
                state     <= S_EMIT;
              end else begin
                mult_a    <= {5'd0, patch_count};
                mult_b    <= entry_width;
                mult_wait <= 3'd5;
                state     <= S_LIST_CHECK;
              end
            end

          // The base is read through the extractor as a field of whole bytes, so the
          // width stands for the base until its result is back
          S_LIST_CHECK:
            if (mult_wait == 0) begin
              list_bytes <= product_bytes[7:0];
              skip_left  <= 12'(packed_pad) + {1'b0, product_bytes[7:0], 3'b000};
              width      <= {base_bytes, 3'b000};
              value_room <= 7'd64 - {base_bytes, 3'b000};
              state      <= S_BASE;
            end

          S_BASE:
            if (base_issue) begin
              patch_position <= position - 26'(list_bytes);
              state          <= S_BASE_WAIT;
            end

          S_BASE_WAIT:
            if (result_tag == TAG_BASE) begin
              base_negative <= result[sign_index];
              base          <= result[sign_index] ? ~magnitude : magnitude;
              width         <= decode_width(width_code);
              value_room    <= 7'd64 - decode_width(width_code);
              state         <= S_PATCH_FETCH;
            end

          // The patch window starts with the cursor's reset of the patch port, so
          // no chunk left from an earlier list can slip in
          S_PATCH_FETCH:
            if (patch_opened) begin
              entries_left <= patch_count;
              state        <= S_PASS1;
            end

          S_PASS1:
            if (patch_issue)
              entries_left <= entries_left - 5'd1;
            else if (!gap_issue && !pass1_patch_next && entries_left == 0)
              state <= S_PASS1_WAIT;

          S_PASS1_WAIT:
            if (pass1_done && !check_failed) state <= S_REWIND;

          // The cursor resets the patch port a cycle after the rewind, and the
          // window restarts with it
          S_REWIND:
            state <= S_RESTART;

          S_RESTART: begin
            entries_left <= patch_count;
            gap_total    <= '0;
            first_patch  <= 1'b1;
            target       <= '0;
            state        <= S_ENTRY;
          end

          S_ENTRY:
            if (gap_issue) state <= S_ENTRY_PATCH;

          S_ENTRY_PATCH:
            state <= S_ENTRY_WAIT;

          // The patch value and its marker flag are registered before the
          // shift op is chosen, off the zero test of the extractor's result
          S_ENTRY_WAIT:
            if (result_tag == TAG_PATCH) begin
              entries_left <= entries_left - 5'd1;
              patch_value  <= result;
              patch_marker <= entry_marker;
              state        <= S_ENTRY_DECIDE;
            end

          S_ENTRY_DECIDE:
            if (patch_marker) begin
              gap_total <= gap_total + gap_result;
              state     <= S_ENTRY;
            end else begin
              target      <= next_target;
              gap_total   <= '0;
              first_patch <= 1'b0;
              state       <= S_SHIFT_WAIT;
            end

          S_SHIFT_WAIT:
            if (result_tag == TAG_SHIFT) begin
              patch_shifted <= result;
              state         <= S_EMIT;
            end

          S_VARINT:
            if (varint_take) begin
              if (peek[7]) begin
                accumulator  <= varint_value;
                varint_count <= varint_count + 4'd1;
              end else begin
                accumulator   <= '0;
                varint_count  <= '0;
                varint_second <= 1'b1;
                if (!varint_second) begin
                  base <= varint_value;
                end else begin
                  delta_base <= {1'b0, varint_value[63:1]} ^ {64{varint_value[0]}};
                  emit_form  <= width == 7'd0 ? FORM_FIXED_DELTA : FORM_DELTA;
                  mult_a     <= run_length - 10'd2;
                  mult_b     <= width;
                  mult_wait  <= 3'd4;
                  state      <= S_DELTA_CHECK;
                end
              end
            end

          S_DELTA_CHECK:
            if (width == 7'd0) begin
              skip_left <= '0;
              state     <= S_EMIT;
            end else if (mult_wait == 0) begin
              skip_left <= 12'(product_pad);
              state     <= S_EMIT;
            end

          S_EMIT:
            if (emit_issue) begin
              index     <= index + 10'd1;
              remaining <= remaining - 10'd1;
              if (last_value && kind == KIND_SHORT_REPEAT)
                state <= S_RUN;
              else if (last_value)
                state <= S_SKIP;
              else if (emit_patched && entries_left != 0)
                state <= S_ENTRY;
              if (emit_patched && entries_left == 0) target <= NO_TARGET;
            end

          // The skip runs to the end of the first chunk, or stops short of it. Its
          // sum is registered in one cycle and acted on in the next.
          S_SKIP:
            if (skip_left == 0) begin
              state <= S_RUN;
            end else begin
              skip_short  <= skip_end[12:6] == 7'd0;
              skip_target <= skip_end[5:0];
              skip_rest   <= 12'(skip_end - 13'd64);
              state       <= S_SKIP_STEP;
            end

          S_SKIP_STEP:
            if (skip_move) begin
              skip_left <= skip_short ? 12'd0 : skip_rest;
              state     <= S_SKIP;
            end

          default: ;
        endcase
      end
    end

  assign patch_bytes     = list_bytes;
  assign patch_start_bit = {stream_lane + patch_position[2:0], 3'b000};
  assign seek_done       = discard_left == 0 && state != S_IDLE;

  // Status for the end of a dictionary load, a cycle late and taken together
  always_ff @(posedge clk)
    if (rst || clear || restart) begin
      at_end <= 1'b0;
      quiet  <= 1'b0;
    end else begin
      at_end <= state == S_RUN && no_bytes;
      quiet  <= !has_wanted && values_in_flight == 0 && (state == S_RUN || state == S_EMIT);
    end

endmodule
