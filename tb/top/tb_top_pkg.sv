// Shared constants and helpers of the top-level testbench
`timescale 1ns / 1ps

package tb_top_pkg;

  localparam logic [31:0] IDLE_WORD  = 32'hCCCCCCCC;
  localparam logic [31:0] START_WORD = 32'h55555555;
  localparam logic [3:0]  IDLE_NIBBLE  = 4'hC;
  localparam logic [3:0]  START_NIBBLE = 4'h5;

  // Ingress program records, tag in bits 39-32
  localparam logic [7:0] SEND_WORD       = 8'h00;
  localparam logic [7:0] SEND_START      = 8'h01;
  localparam logic [7:0] SEND_IDLE       = 8'h02;
  localparam logic [7:0] SEND_CLOCK_STOP = 8'h03;
  localparam logic [7:0] SEND_WAIT_CLOSED = 8'h04;
  localparam logic [7:0] SEND_SET_FLAG   = 8'h05;
  localparam logic [7:0] SEND_WAIT_FLAG  = 8'h06;
  localparam logic [7:0] SEND_PAUSE      = 8'h07;

  // Start record fields
  localparam int START_FIRST  = 31;
  localparam int START_LAST   = 30;
  localparam int START_IGNORE = 29;
  localparam int START_LAST_TOKEN = 28;
  localparam int START_CUT    = 27;

  // Query-node program records
  localparam logic [7:0] NODE_WAIT_TIME     = 8'h10;
  localparam logic [7:0] NODE_WAIT_SENDER   = 8'h11;
  localparam logic [7:0] NODE_WAIT_FRAMES_A = 8'h12;
  localparam logic [7:0] NODE_WAIT_FRAMES_B = 8'h13;
  localparam logic [7:0] NODE_WAIT_CLOSED   = 8'h14;
  localparam logic [7:0] NODE_WAIT_RESPONSE = 8'h15;
  localparam logic [7:0] NODE_WAIT_BLOCKED  = 8'h16;
  localparam logic [7:0] NODE_SET_FLAG      = 8'h17;
  localparam logic [7:0] NODE_WAIT_QUIET    = 8'h18;
  localparam logic [7:0] NODE_STALL         = 8'h20;
  localparam logic [7:0] NODE_RESUME        = 8'h21;
  localparam logic [7:0] NODE_DROP          = 8'h22;
  localparam logic [7:0] NODE_WINDOW        = 8'h23;
  localparam logic [7:0] NODE_REPEAT        = 8'h24;
  localparam logic [7:0] NODE_READ          = 8'h30;
  localparam logic [7:0] NODE_WRITE         = 8'h31;
  localparam logic [7:0] NODE_WRITE_DATA    = 8'h32;
  localparam logic [7:0] NODE_RESYNC        = 8'h33;
  localparam logic [7:0] NODE_CLOCK_STOP    = 8'h34;
  localparam logic [7:0] NODE_LAPSE         = 8'h35;
  localparam logic [7:0] NODE_BOARD_RESET   = 8'h40;
  localparam logic [7:0] NODE_WAIT_REFRESH  = 8'h41;
  localparam logic [7:0] NODE_WAIT_SYNC     = 8'h42;
  localparam logic [7:0] NODE_WAIT_WRITE    = 8'h43;

  localparam logic [7:0] PROGRAM_END = 8'hFF;

  // IEEE 802.3 CRC-32 over one little-endian link word, without the final XOR
  function automatic logic [31:0] crc_word(logic [31:0] state, logic [31:0] word);
    logic [31:0] crc;
    crc = state;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (crc[0] ^ word[bit_index]) crc = (crc >> 1) ^ 32'hEDB88320;
      else                          crc = crc >> 1;
    end
    return crc;
  endfunction

  // Frequency error of a drifting clock, in ppm, at time now (ns)
  function automatic real clock_ppm(real offset, real wander, real wander_period, real now);
    if (wander_period <= 0.0) return offset;
    return offset + wander * $sin(6.283185307179586 * now / wander_period);
  endfunction

  // Half period in ns of a clock of nominal frequency mhz at time now
  function automatic real half_period(real mhz, real offset, real wander, real wander_period, real now);
    return 500.0 / (mhz * (1.0 + 1.0e-6 * clock_ppm(offset, wander, wander_period, now)));
  endfunction

endpackage
