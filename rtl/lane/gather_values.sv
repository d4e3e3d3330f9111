// Value bytes of a batch, from the dictionary banks or straight from a stream
//
// The dictionary sits in eight byte-lane banks, byte n + r in bank (n + r) % 8
// at row (n + r) / 8, where r is the byte lane of DICTIONARY_DATA's first byte
// in its chunk, so that loading needs no rotation. A gather step reads eight
// consecutive bytes from all banks at once, and a copy step takes them from two
// chunks of the copy port. Both kinds of step are rotated onto the fill position
// of the word being built, and the last full word is held back until the batch
// ends, so that it can carry the last flag.
module gather_values (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        halt,

  // Dictionary load
  input  logic        load_start,
  input  logic [25:0] load_length,
  input  logic [2:0]  load_lane,
  output logic        load_done,

  // Copy stream
  input  logic        copy_restart,
  input  logic [2:0]  copy_lane,
  input  logic        chunk_valid,
  input  logic [63:0] chunk_data,
  output logic        chunk_pop,

  // Batch
  input  logic        batch_start,
  input  logic        entry_valid,
  input  logic [14:0] entry_start,
  input  logic [14:0] entry_length,
  output logic        entry_ready,
  input  logic        grant_valid,
  input  logic [25:0] grant_bytes,
  input  logic        flush,
  output logic        flushed,

  // Value words
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_bytes,
  output logic        word_last,
  input  logic        word_pop
);

  localparam int FIFO_LIMIT = 11;

  // Bank loading
  logic        loading;
  logic [11:0] load_chunk;
  logic [11:0] load_chunks;
  logic [2:0]  load_end;
  logic        load_take;
  logic [7:0]  first_lanes;
  logic [7:0]  last_lanes;
  logic        load_first;
  logic        load_last;

  assign load_take  = loading && chunk_valid && load_chunk != load_chunks;
  always_ff @(posedge clk)
    load_done <= loading && !load_start && load_chunk == load_chunks;
  assign load_first = load_chunk == 12'd0;
  assign load_last  = load_chunk + 12'd1 == load_chunks;

  // Lanes of the first and last chunk that hold dictionary bytes
  assign first_lanes = 8'hFF << load_lane;
  assign last_lanes  = load_end == 3'd0 ? 8'hFF : ~(8'hFF << load_end);

  always_ff @(posedge clk)
    if (rst || clear) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading     <= 1'b1;
      load_chunk  <= '0;
      load_end    <= load_length[2:0] + load_lane;
      load_chunks <= 12'((27'(load_length) + 27'(load_lane) + 27'd7) >> 3);
    end else if (load_take) begin
      load_chunk <= load_chunk + 12'd1;
    end

  // Copy window
  logic [6:0]  copy_advance;
  logic [63:0] copy_first;
  logic [63:0] copy_second;

  // Copies move whole bytes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  copy_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        copy_first_valid;
  logic        copy_second_valid;
  logic        window_pop;

  // The copy window exposes its chunks by lane, not as one bit string
  /* verilator lint_off PINCONNECTEMPTY */
  chunk_window #(.EARLY_TAKE(1'b1)) copy_window (
    .clk, .rst,
    .restart     (copy_restart || clear),
    .start_bit   ({copy_lane, 3'b000}),
    .chunk_valid (chunk_valid && !loading),
    .chunk_data,
    .chunk_pop   (window_pop),
    .next_pointer({1'b0, copy_pointer} + copy_advance),
    .bits        (),
    .first_chunk (copy_first),
    .second_chunk(copy_second),
    .bit_pointer (copy_pointer),
    .first_valid (copy_first_valid),
    .second_valid(copy_second_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign chunk_pop = loading ? load_take : window_pop;

  // Step credit against the word queue
  logic [4:0] fifo_count;
  logic [1:0] steps_in_flight;
  logic       credit;

  // Room is judged a cycle late, which the limit allows for
  logic room;

  always_ff @(posedge clk)
    if (rst || clear) room <= 1'b0;
    else room <= {1'b0, fifo_count} + 6'(steps_in_flight) < 6'(FIFO_LIMIT - 1);

  assign credit = !halt && room;

  // Direct copy steps
  logic [25:0] granted;
  logic [25:0] granted_next;
  logic        granted_big;
  logic        granted_some;
  logic [3:0]  copy_count;
  logic [2:0]  copy_byte;
  logic        copy_step;

  assign copy_byte  = copy_pointer[5:3];
  assign copy_count = granted_big ? 4'd8 : {1'b0, granted[2:0]};
  assign copy_step  = credit && granted_some && copy_first_valid
                      && ({1'b0, copy_byte} + copy_count <= 4'd8 || copy_second_valid);
  assign copy_advance = copy_step ? {copy_count[3:0], 3'b000} : 7'd0;

  // The count's size flags are registered from its next value, off the step loop

  assign granted_next = granted - (copy_step ? 26'(copy_count) : 26'd0) + (grant_valid ? grant_bytes : 26'd0);

  always_ff @(posedge clk)
    if (rst || clear || copy_restart) begin
      granted      <= '0;
      granted_big  <= 1'b0;
      granted_some <= 1'b0;
    end else begin
      granted      <= granted_next;
      granted_big  <= granted_next >= 26'd8;
      granted_some <= granted_next != 0;
    end

  // Entry queue and gather steps
  logic [29:0] queue [2];
  logic [1:0]  queue_count;
  logic [14:0] step_position;
  logic [14:0] step_left;
  logic        gather_step;
  logic [3:0]  gather_count;
  logic        next_entry;

  assign entry_ready  = queue_count != 2'd2;
  assign gather_count = step_left >= 15'd8 ? 4'd8 : step_left[3:0];
  assign gather_step  = credit && step_left != 0;
  assign next_entry   = queue_count != 0 && (step_left == 0 || (gather_step && step_left <= 15'd8));

  always_ff @(posedge clk) begin
    case ({entry_valid && entry_ready, next_entry})
      2'b10:
        if (queue_count == 2'd0) queue[0] <= {entry_start, entry_length};
        else queue[1] <= {entry_start, entry_length};
      2'b01:
        queue[0] <= queue[1];
      2'b11:
        if (queue_count == 2'd1) begin
          queue[0] <= {entry_start, entry_length};
        end else begin
          queue[0] <= queue[1];
          queue[1] <= {entry_start, entry_length};
        end
      default: ;
    endcase

    if (next_entry) begin
      step_position <= queue[0][29:15];
    end else if (gather_step) begin
      step_position <= step_position + 15'd8;
    end
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      queue_count <= '0;
      step_left   <= '0;
    end else begin
      queue_count <= queue_count + 2'(entry_valid && entry_ready) - 2'(next_entry);
      if (next_entry) step_left <= queue[0][14:0];
      else if (gather_step) step_left <= step_left - 15'(gather_count);
    end

  // Banks
  logic [7:0] bank_data [8];
  logic [10:0] row;

  assign row = step_position[13:3];

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic [10:0] read_row;
    logic        write;

    // Bank 0 never reads from the next row, which the check flags as constant
    /* verilator lint_off CMPCONST */
    assign read_row = row + 11'(3'(bank) < step_position[2:0]);
    /* verilator lint_on CMPCONST */
    assign write    = load_take && (!load_first || first_lanes[bank]) && (!load_last || last_lanes[bank]);

    ram_block #(.WIDTH(8), .DEPTH(2048)) storage (
      .clk,
      .write_enable (write),
      .write_address(load_chunk[10:0]),
      .write_data   (chunk_data[8 * bank +: 8]),
      .read_enable  (gather_step),
      .read_address (read_row),
      .read_data    (bank_data[bank])
    );
  end

  // Step pipeline, fill tracked at issue so the merge needs no feedback
  logic [2:0]  fill_issue;
  logic        step;
  logic [3:0]  step_count;
  logic [2:0]  step_start;

  assign step       = gather_step || copy_step;
  assign step_count = gather_step ? gather_count : copy_count;
  assign step_start = gather_step ? step_position[2:0] : copy_byte;

  logic        copy_stage;
  logic [63:0] copy_stage_data;
  logic        bank_stage1;
  logic        bank_stage2;
  logic [63:0] bank_stage2_data;
  logic [2:0]  stage1_rotate;
  logic [3:0]  stage1_count;
  logic [2:0]  stage1_fill;
  logic [2:0]  stage2_rotate;
  logic [3:0]  stage2_count;
  logic [2:0]  stage2_fill;
  logic        merge;
  logic [63:0] merge_source;
  logic [2:0]  merge_rotate;
  logic [3:0]  merge_count;
  logic [2:0]  merge_fill;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      copy_stage_data[8 * lane +: 8] <= 3'(lane) >= copy_byte ? copy_first[8 * lane +: 8]
                                                              : copy_second[8 * lane +: 8];
    for (int lane = 0; lane < 8; lane++)
      bank_stage2_data[8 * lane +: 8] <= bank_data[lane];
    stage1_rotate <= fill_issue - step_start;
    stage1_count  <= step_count;
    stage1_fill   <= fill_issue;
    stage2_rotate <= stage1_rotate;
    stage2_count  <= stage1_count;
    stage2_fill   <= stage1_fill;
  end

  always_ff @(posedge clk)
    if (rst || clear || batch_start) begin
      fill_issue <= '0;
    end else if (step) begin
      fill_issue <= fill_issue + step_count[2:0];
    end

  always_ff @(posedge clk)
    if (rst || clear) begin
      copy_stage      <= 1'b0;
      bank_stage1     <= 1'b0;
      bank_stage2     <= 1'b0;
      steps_in_flight <= '0;
    end else begin
      copy_stage      <= copy_step;
      bank_stage1     <= gather_step;
      bank_stage2     <= bank_stage1;
      steps_in_flight <= steps_in_flight + 2'(step) - 2'(merge);
    end

  assign merge        = copy_stage || bank_stage2;
  assign merge_source = copy_stage ? copy_stage_data : bank_stage2_data;
  assign merge_rotate = copy_stage ? stage1_rotate : stage2_rotate;
  assign merge_count  = copy_stage ? stage1_count : stage2_count;
  assign merge_fill   = copy_stage ? stage1_fill : stage2_fill;

  // Rotate and merge
  logic [63:0] rotated;
  logic [7:0]  lane_mask;
  logic [63:0] building;
  logic [63:0] merged;
  logic        complete;
  logic [4:0]  fill_end;

  assign rotated  = 64'(({merge_source, merge_source} << (8 * merge_rotate)) >> 64);
  assign fill_end = {2'b00, merge_fill} + {1'b0, merge_count};
  assign complete = fill_end[3];

  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_mask[lane] = 4'(lane) >= {1'b0, merge_fill} && 5'(lane) < fill_end;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      merged[8 * lane +: 8] = lane_mask[lane] ? rotated[8 * lane +: 8] : building[8 * lane +: 8];

  // Held word and flush
  logic        held;
  logic [63:0] held_data;
  logic        push;
  logic [63:0] push_data;
  logic [3:0]  push_bytes;
  logic        push_last;
  logic        flushing;
  logic        drained;
  logic [2:0]  fill;

  assign drained = queue_count == 0 && step_left == 0 && granted == 0 && steps_in_flight == 0;

  always_comb begin
    push       = 1'b0;
    push_data  = held_data;
    push_bytes = 4'd8;
    push_last  = 1'b0;
    if (merge && complete && held) begin
      push = 1'b1;
    end else if (flushing && drained && !flushed && !merge) begin
      push = 1'b1;
      if (held) begin
        push_last = fill == 0;
      end else begin
        for (int lane = 0; lane < 8; lane++)
          push_data[8 * lane +: 8] = 3'(lane) < fill ? building[8 * lane +: 8] : 8'd0;
        push_bytes = {1'b0, fill};
        push_last  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (merge) begin
      building <= complete ? rotated : merged;
      if (complete) held_data <= merged;
    end

  always_ff @(posedge clk)
    if (rst || clear || batch_start) begin
      held     <= 1'b0;
      fill     <= '0;
      flushing <= 1'b0;
      flushed  <= 1'b0;
    end else begin
      if (flush) flushing <= 1'b1;
      if (merge) fill <= fill_end[2:0];
      if (merge && complete) held <= 1'b1;
      else if (push && held) held <= 1'b0;
      if (push && push_last) flushed <= 1'b1;
    end

  fifo_distributed #(.WIDTH(69), .DEPTH(16)) words (
    .clk, .rst,
    .flush    (clear),
    .push,
    .push_data({push_last, push_bytes, push_data}),
    .pop      (word_pop),
    .not_empty(word_valid),
    .head     ({word_last, word_bytes, word_data}),
    .count    (fifo_count)
  );

endmodule
