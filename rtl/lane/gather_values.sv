// Value bytes of a batch, from the dictionary banks or straight from a stream
//
// The dictionary sits in eight byte-lane banks, byte n + r in bank (n + r) % 8
// at row (n + r) / 8, where r is the byte lane of DICTIONARY_DATA's first byte
// in its chunk, so that loading needs no rotation. A step takes bytes from one
// bank row or one copy chunk only, up to its end, so every bank reads the same
// row and a copy never needs the next chunk. The step is rotated onto the fill
// position and written lane by lane into the word queue, where the word is built
// in place. The last word of a batch is known only once the batch is flushed,
// so the newest word is held in the queue until then.
module gather_values (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        halt,

  // Dictionary load
  input  logic        load_start,
  input  logic [14:0] load_length,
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
  assign load_first = load_chunk == 12'd0;
  assign load_last  = load_chunk + 12'd1 == load_chunks;
  assign first_lanes = 8'hFF << load_lane;
  assign last_lanes  = load_end == 3'd0 ? 8'hFF : ~(8'hFF << load_end);

  always_ff @(posedge clk)
    load_done <= loading && !load_start && load_chunk == load_chunks;

  always_ff @(posedge clk)
    if (rst || clear) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading     <= 1'b1;
      load_chunk  <= '0;
      load_end    <= load_length[2:0] + load_lane;
      // An empty DICTIONARY_DATA is never read, whatever its first byte's lane
      load_chunks <= load_length == '0 ? 12'd0 : 12'((16'(load_length) + 16'(load_lane) + 16'd7) >> 3);
    end else if (load_take) begin
      load_chunk <= load_chunk + 12'd1;
    end

  // Step credit against the word queue
  logic [4:0] queue_count;
  logic [1:0] steps_in_flight;
  logic       room;
  logic       credit;

  // Room is judged a cycle late. Each step in flight closes at most one word and
  // may write the entry after the open one, which the margin allows for.
  always_ff @(posedge clk)
    if (rst || clear) room <= 1'b0;
    else room <= {1'b0, queue_count} + 6'(steps_in_flight) < 6'd10;

  assign credit = !halt && room;

  // Copy steps
  logic [2:0]  copy_byte;
  logic [3:0]  copy_room;
  logic [25:0] granted;
  logic [25:0] granted_next;
  logic        granted_big;
  logic        granted_some;
  logic        copy_to_end;
  logic [3:0]  copy_count;
  logic        copy_step;

  assign copy_room   = 4'd8 - {1'b0, copy_byte};
  assign copy_to_end = granted_big || {1'b0, granted[2:0]} >= copy_room;
  assign copy_count  = copy_to_end ? copy_room : {1'b0, granted[2:0]};
  assign copy_step   = credit && granted_some && chunk_valid && !loading;
  assign chunk_pop   = loading ? load_take : copy_step && copy_to_end;

  always_ff @(posedge clk)
    if (rst || clear || copy_restart) copy_byte <= copy_lane;
    else if (copy_step) copy_byte <= copy_byte + copy_count[2:0];

  // The count's size flags are registered from its next value, off the step loop.
  // They are formed from the count with the new grant, before and after a step,
  // and the step only picks one.
  logic [25:0] granted_plus;
  logic        plus_high;
  logic        step_big;
  logic        step_some;
  logic        still_big;
  logic        still_some;

  assign granted_plus = granted + grant_bytes;
  assign granted_next = granted_plus - (copy_step ? 26'(copy_count) : 26'd0);
  assign plus_high    = granted_plus[25:5] != 0;
  assign step_big     = plus_high || granted_plus[4:0] >= 5'(copy_count) + 5'd8;
  assign step_some    = plus_high || granted_plus[4:0] != 5'(copy_count);
  assign still_big    = plus_high || granted_plus[4:3] != 0;
  assign still_some   = plus_high || granted_plus[4:0] != 0;

  always_ff @(posedge clk)
    if (rst || clear || copy_restart) begin
      granted      <= '0;
      granted_big  <= 1'b0;
      granted_some <= 1'b0;
    end else begin
      granted      <= granted_next;
      granted_big  <= copy_step ? step_big : still_big;
      granted_some <= copy_step ? step_some : still_some;
    end

  // Entry queue and gather steps
  logic [29:0] queue [2];
  logic [1:0]  entries;
  logic [14:0] step_position;
  logic [14:0] step_left;
  logic [3:0]  row_room;
  logic        gather_to_end;
  logic [3:0]  gather_count;
  logic        gather_step;
  logic        next_entry;

  assign entry_ready   = entries != 2'd2;
  assign row_room      = 4'd8 - {1'b0, step_position[2:0]};
  assign gather_to_end = step_left[14:4] == 0 && step_left[3:0] <= row_room;
  assign gather_count  = gather_to_end ? step_left[3:0] : row_room;
  assign gather_step   = credit && step_left != 0;
  assign next_entry    = entries != 0 && (step_left == 0 || (gather_step && gather_to_end));

  always_ff @(posedge clk) begin
    case ({entry_valid && entry_ready, next_entry})
      2'b10:
        if (entries == 2'd0) queue[0] <= {entry_start, entry_length};
        else queue[1] <= {entry_start, entry_length};
      2'b01:
        queue[0] <= queue[1];
      2'b11:
        if (entries == 2'd1) begin
          queue[0] <= {entry_start, entry_length};
        end else begin
          queue[0] <= queue[1];
          queue[1] <= {entry_start, entry_length};
        end
      default: ;
    endcase

    // A step that does not end the entry runs to the end of its row
    if (next_entry) step_position <= queue[0][29:15];
    else if (gather_step) step_position <= {step_position[14:3] + 12'd1, 3'b000};
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      entries   <= '0;
      step_left <= '0;
    end else begin
      entries <= entries + 2'(entry_valid && entry_ready) - 2'(next_entry);
      if (next_entry) step_left <= queue[0][14:0];
      else if (gather_step) step_left <= step_left - 15'(gather_count);
    end

  // Banks
  logic [7:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic write;

    assign write = load_take && (!load_first || first_lanes[bank]) && (!load_last || last_lanes[bank]);

    gather_ram #(.WIDTH(8), .DEPTH(2048)) storage (
      .clk,
      .write_enable (write),
      .write_address(load_chunk[10:0]),
      .write_data   (chunk_data[8 * bank +: 8]),
      .read_enable  (gather_step),
      .read_address (step_position[13:3]),
      .read_data    (bank_data[bank])
    );
  end

  // Step pipeline. Fill, lanes and rotation are worked out at issue, so the
  // write into the queue needs no feedback.
  logic       step;
  logic [3:0] step_count;
  logic [2:0] step_start;
  logic [2:0] fill;
  logic [3:0] fill_end;
  logic [7:0] step_lanes;
  logic [7:0] step_ahead;

  assign step       = gather_step || copy_step;
  assign step_count = gather_step ? gather_count : copy_count;
  assign step_start = gather_step ? step_position[2:0] : copy_byte;
  assign fill_end   = {1'b0, fill} + step_count;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      step_ahead[lane] = 3'(lane) < fill;
      step_lanes[lane] = step_ahead[lane] ? 4'(lane) + 4'd8 < fill_end : 4'(lane) < fill_end;
    end

  always_ff @(posedge clk)
    if (rst || clear || batch_start) fill <= '0;
    else if (step) fill <= fill_end[2:0];

  // A copy's chunk is taken at issue and waits a cycle beside the bank read, so
  // that both kinds of step reach the queue two cycles after issue
  logic        stage1;
  logic        stage1_copy;
  logic [63:0] copy_data;
  logic        stage2;
  logic [63:0] stage2_data;
  logic [2:0]  stage1_rotate;
  logic [7:0]  stage1_lanes;
  logic [7:0]  stage1_ahead;
  logic        stage1_close;
  logic [2:0]  stage2_rotate;
  logic [7:0]  stage2_lanes;
  logic [7:0]  stage2_ahead;
  logic        stage2_close;

  always_ff @(posedge clk) begin
    if (copy_step) copy_data <= chunk_data;
    for (int lane = 0; lane < 8; lane++)
      stage2_data[8 * lane +: 8] <= stage1_copy ? copy_data[8 * lane +: 8] : bank_data[lane];
    stage1_rotate <= fill - step_start;
    stage1_lanes  <= step_lanes;
    stage1_ahead  <= step_ahead;
    stage1_close  <= fill_end[3];
    stage2_rotate <= stage1_rotate;
    stage2_lanes  <= stage1_lanes;
    stage2_ahead  <= stage1_ahead;
    stage2_close  <= stage1_close;
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      stage1          <= 1'b0;
      stage1_copy     <= 1'b0;
      stage2          <= 1'b0;
      steps_in_flight <= '0;
    end else begin
      stage1          <= step;
      stage1_copy     <= copy_step;
      stage2          <= stage1;
      steps_in_flight <= steps_in_flight + 2'(step) - 2'(stage2);
    end

  // Rotate onto the fill position
  logic [63:0] rotated;

  assign rotated = 64'(({stage2_data, stage2_data} << (8 * stage2_rotate)) >> 64);

  // Batch end
  logic       flushing;
  logic       written;
  logic       drained;
  logic       closing;
  logic [3:0] tail_bytes;

  assign drained = entries == 0 && step_left == 0 && !granted_some && steps_in_flight == 0;
  assign closing = flushing && drained && !flushed;

  always_ff @(posedge clk)
    if (rst || clear || batch_start) begin
      flushing <= 1'b0;
      flushed  <= 1'b0;
      written  <= 1'b0;
    end else begin
      if (flush) flushing <= 1'b1;
      if (stage2) written <= 1'b1;
      if (closing) flushed <= 1'b1;
    end

  // An empty values buffer is one word of no bytes
  always_ff @(posedge clk)
    if (closing) tail_bytes <= fill != 0 ? {1'b0, fill} : written ? 4'd8 : 4'd0;

  // Word queue
  logic [7:0] write_lanes;
  logic       close;
  logic       queue_single;
  logic       queue_several;

  assign write_lanes = stage2 ? stage2_lanes : 8'd0;
  assign close       = stage2 ? stage2_close : closing && (fill != 0 || !written);

  gather_queue #(.LANES(8), .LANE_WIDTH(8)) words (
    .clk, .rst,
    .flush      (clear),
    .write_lanes,
    .write_ahead(stage2_ahead),
    .write_data (rotated),
    .close,
    .pop        (word_pop),
    .head       (word_data),
    .count      (queue_count),
    .single     (queue_single),
    .several    (queue_several)
  );

  assign word_last  = flushed && queue_single;
  assign word_valid = queue_several || word_last;
  assign word_bytes = word_last ? tail_bytes : 4'd8;

endmodule
