// Ingress framer: header, length check, CRC-32 and payload words.
// A frame is taken by its length field, so payload words equal to idle or
// start of frame are data. Header fields leave as they arrive, the payload
// leaves in 64-bit words, and the CRC result follows the last payload word.
// Between frames, a long run of words that are neither idle nor start of
// frame means the link has slipped, and the aligner is restarted.
module ingress_frame (
  input  logic        clk,
  input  logic        hold,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_idle,
  input  logic        word_start,
  output logic        restart,

  output logic        length_error,
  output logic        number_valid,
  output logic        header_valid,
  output logic        header_first,
  output logic        header_last,
  output logic [10:0] header_length,
  output logic [31:0] header_number,
  output logic [31:0] header_index,

  output logic        data_valid,
  output logic [63:0] data,

  output logic        verdict_valid,
  output logic        verdict_good
);

  localparam logic [7:0]  FRAME_TYPE   = 8'h01;
  localparam int          SLIP_WORDS   = 1024;

  typedef enum logic [2:0] {HUNT, TYPE, NUMBER, INDEX, PAYLOAD, CHECK} state_e;

  // CRC-32 over a 32-bit word at once. Each bit of the next CRC is the
  // parity of a fixed set of the 32 CRC bits and 32 word bits, worked out
  // here from the bit-serial update so that it maps to a shallow XOR tree.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [63:0] crc_mask(logic [4:0] bit_index);
    logic [63:0] mask [32];
    logic [63:0] next [32];
    logic [63:0] feedback;
    for (int j = 0; j < 32; j++) mask[j] = 64'(1) << j;
    for (int i = 0; i < 32; i++) begin
      feedback = mask[0] ^ (64'(1) << (32 + i));
      for (int j = 0; j < 32; j++)
        next[j] = (j < 31 ? mask[(j + 1) % 32] : 64'(0)) ^ (POLYNOMIAL[j] ? feedback : 64'(0));
      for (int j = 0; j < 32; j++) mask[j] = next[j];
    end
    return mask[bit_index];
  endfunction

  state_e      state;
  logic [31:0] crc;
  logic [8:0]  words_left;
  logic        high_half;
  logic [31:0] low_word;
  logic [9:0]  garbage;

  logic [10:0] length;
  logic        length_ok;
  logic [31:0] crc_next;

  // A word bit's mask always equals that of the CRC bit in its place, so
  // each parity is taken over crc ^ word, which halves its inputs.
  logic [31:0] crc_input;

  assign crc_input = crc ^ word;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_crc
    localparam logic [31:0] MASK = 32'(crc_mask(5'(bit_index)));
    assign crc_next[bit_index] = ^(MASK & crc_input);
  end

  assign length    = word[26:16];
  assign length_ok = word[7:0] == FRAME_TYPE && word[31:27] == '0
                  && length[2:0] == '0 && length >= 11'd8 && length <= 11'd1024;

  always_ff @(posedge clk) begin
    restart       <= 1'b0;
    length_error  <= 1'b0;
    number_valid  <= 1'b0;
    header_valid  <= 1'b0;
    data_valid    <= 1'b0;
    verdict_valid <= 1'b0;

    if (hold) begin
      state   <= HUNT;
      garbage <= '0;
    end else if (word_valid) begin
      case (state)
        HUNT: begin
          crc <= 32'hFFFF_FFFF;
          if (word_idle) garbage <= '0;
          else if (word_start) state <= TYPE;
          else if (garbage == 10'(SLIP_WORDS - 1)) begin
            garbage <= '0;
            restart <= 1'b1;
          end else garbage <= garbage + 1'b1;
        end

        TYPE: begin
          crc           <= crc_next;
          header_first  <= word[8];
          header_last   <= word[9];
          header_length <= length;
          words_left    <= length[10:2];
          if (length_ok) state <= NUMBER;
          else begin
            state        <= HUNT;
            length_error <= 1'b1;
          end
        end

        NUMBER: begin
          crc           <= crc_next;
          header_number <= word;
          number_valid  <= 1'b1;
          state         <= INDEX;
        end

        INDEX: begin
          crc          <= crc_next;
          header_index <= word;
          header_valid <= 1'b1;
          high_half    <= 1'b0;
          state        <= PAYLOAD;
        end

        PAYLOAD: begin
          crc        <= crc_next;
          high_half  <= !high_half;
          words_left <= words_left - 1'b1;
          if (high_half) begin
            data       <= {word, low_word};
            data_valid <= 1'b1;
          end else low_word <= word;
          if (words_left == 9'd1) state <= CHECK;
        end

        default: begin
          verdict_valid <= 1'b1;
          verdict_good  <= ~crc == word;
          state         <= HUNT;
        end
      endcase
    end
  end

endmodule
