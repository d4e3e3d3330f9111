// One merge path: reads a frame from any lane output buffer into a frame FIFO
//
// Read data passes a register per lane, then two stages of OR, so the
// eight-way choice is two LUT levels with a register after each. Every
// register in the path holds either a word that is still to be sent or zero,
// so the header, the offset and the record writer's words join the payload
// in the last OR instead of through a multiplexer. Every stage shares one
// enable, which is the skid buffer's registered ready, so a full frame FIFO
// freezes the whole pipeline.
module assembler_path (
  input  logic             clk,
  input  logic             rst,

  // Frame to send
  input  logic             start,
  input  logic [7:0]       start_lane,
  input  logic [6:0]       start_words,
  input  logic [63:0]      start_header,
  input  logic [31:0]      start_offset,
  output logic             busy,
  output logic             frame_end,

  // Lane output buffers
  output logic [7:0]       read,
  input  logic [7:0][63:0] lane_data,

  // Words from the record writer, taken only while the path is idle
  output logic             advance,
  input  logic             insert_valid,
  input  logic [71:0]      insert_data,

  // Frame FIFO
  output logic             frame_valid,
  input  logic             frame_ready,
  output logic [71:0]      frame_data
);

  localparam logic [7:0] TAG_PAYLOAD = 8'h00;
  localparam logic [7:0] TAG_HEADER  = 8'h01;
  localparam logic [7:0] TAG_OFFSET  = 8'h02;
  localparam logic [7:0] TAG_LAST    = 8'h80;

  logic       in_frame;
  logic [7:0] lanes;
  logic [6:0] reads_left;
  logic       issuing;
  assign read    = {8{issuing && advance}} & lanes;

  // Valid and last flags of the read data, the lane registers and the OR stage
  logic [2:0] stage_valid;
  logic [2:0] stage_last;

  always_ff @(posedge clk)
    if (rst) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], issuing};
      stage_last  <= {stage_last[1:0], reads_left == 7'd0};
    end

  // A lane's register is cleared unless it takes a valid word of its own
  // lane, which the flip-flop's reset does, so the choice costs no LUT.
  logic [7:0][63:0] gated;
  logic [63:0]      low_half;
  logic [63:0]      high_half;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_gate
    always_ff @(posedge clk)
      if (advance && !(stage_valid[0] && lanes[lane])) gated[lane] <= '0;
      else if (advance) gated[lane] <= lane_data[lane];
  end

  always_ff @(posedge clk)
    if (advance) begin
      low_half  <= gated[0] | gated[1] | gated[2] | gated[3];
      high_half <= gated[4] | gated[5] | gated[6] | gated[7];
    end

  // Header, offset and record words, each zero once it has moved on
  logic        header_due;
  logic        offset_due;
  logic [63:0] header;
  logic [31:0] offset_held;
  logic [31:0] offset;
  logic        insert_held;
  logic [63:0] insert_word;
  logic [7:0]  insert_tag;

  always_ff @(posedge clk)
    if (rst) begin
      header_due <= 1'b0;
      offset_due <= 1'b0;
    end else if (start) begin
      header_due <= 1'b1;
    end else if (advance) begin
      header_due <= 1'b0;
      offset_due <= header_due;
    end

  always_ff @(posedge clk) begin
    if (rst || (advance && header_due)) header <= '0;
    else if (start) header <= start_header;

    if (start) offset_held <= start_offset;

    if (advance && !header_due) offset <= '0;
    else if (advance) offset <= offset_held;
  end

  always_ff @(posedge clk)
    if (rst) insert_held <= 1'b0;
    else if (advance) insert_held <= insert_valid;

  always_ff @(posedge clk)
    if (advance && !insert_valid) begin
      insert_word <= '0;
      insert_tag  <= '0;
    end else if (advance) begin
      insert_word <= insert_data[63:0];
      insert_tag  <= insert_data[71:64];
    end

  // Last OR stage
  logic        word_held;
  logic [63:0] word;
  logic [7:0]  word_tag;
  logic        word_ends_frame;

  always_ff @(posedge clk)
    if (rst) begin
      word_held       <= 1'b0;
      word_ends_frame <= 1'b0;
    end else if (advance) begin
      word_held       <= header_due || offset_due || insert_held || stage_valid[2];
      word_ends_frame <= stage_valid[2] && stage_last[2];
    end

  always_ff @(posedge clk)
    if (advance) begin
      word <= low_half | high_half | header | {32'd0, offset} | insert_word;
      if (header_due) word_tag <= TAG_HEADER;
      else if (offset_due) word_tag <= TAG_OFFSET;
      else if (insert_held) word_tag <= insert_tag;
      else word_tag <= stage_last[2] ? TAG_LAST : TAG_PAYLOAD;
    end

  // Frame sequence
  logic in_valid;

  assign in_valid  = advance && word_held;
  assign frame_end = in_valid && word_ends_frame;
  assign busy      = in_frame || insert_held;

  always_ff @(posedge clk)
    if (rst) begin
      in_frame <= 1'b0;
      issuing  <= 1'b0;
    end else if (start) begin
      in_frame   <= 1'b1;
      issuing    <= 1'b1;
      lanes      <= start_lane;
      reads_left <= start_words;
    end else begin
      if (issuing && advance) begin
        reads_left <= reads_left - 7'd1;
        if (reads_left == 7'd0) issuing <= 1'b0;
      end
      if (frame_end) in_frame <= 1'b0;
    end

  // Skid buffer toward the frame FIFO
  logic [71:0] in_data;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic [71:0] second;
  logic        take;

  assign in_data     = {word_tag, word};
  assign take        = frame_valid && frame_ready;
  assign frame_valid = held != 0;
  assign held_next   = held + 2'(in_valid) - 2'(take);

  always_ff @(posedge clk)
    if (rst) begin
      held    <= '0;
      advance <= 1'b0;
    end else begin
      held    <= held_next;
      advance <= held_next <= 2'd1;
    end

  always_ff @(posedge clk) begin
    if (held == 0 || (held == 1 && take)) frame_data <= in_data;
    else if (held == 2 && take) frame_data <= second;
    if (in_valid) second <= in_data;
  end

endmodule
