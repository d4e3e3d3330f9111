// Behavioural model of the ECP5 block RAM, as the synthesized netlist uses it
`timescale 1ns / 1ps
// The model keeps every parameter that the design or Yosys sets on the
// primitive, and stops at time zero on a mode that it does not model.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
// String parameters are compared at their own lengths
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
         ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
         DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
         ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
         DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam [20479:0] INITIAL_WORDS = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                                        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                                        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                                        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                                        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                                        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                                        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                                        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // 1,024 words of 18 bits, two 9-bit bytes each. The 1, 2 and 4-bit modes
  // see only the low eight bits of every byte.
  reg [17:0] words [0:1023];

  integer word;
  initial
    for (word = 0; word < 1024; word = word + 1)
      words[word] = INITIAL_WORDS[320 * (word / 16) + 20 * (word % 16) +: 18];

  // Modes
  function automatic legal_width(input integer width);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "DP16KD model: data widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD model: a 36-bit read needs the 36-bit write on port A");
    if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model: a 36-bit read needs one REGMODE on both ports");
    if ((DATA_WIDTH_A < 9) != (DATA_WIDTH_B < 9))
      $fatal(1, "DP16KD model: widths %0d and %0d mix the byte layouts", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && INITIAL_WORDS != 0)
      $fatal(1, "DP16KD model: initial contents in a mode under 9 bits");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD model: REGMODE %0s and %0s", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: RESETMODE %0s", RESETMODE);
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE" ||
        WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      $fatal(1, "DP16KD model: WRITEMODE %0s and %0s", WRITEMODE_A, WRITEMODE_B);
  end

  // Word access. The address keeps its low bits in every mode. Below 18
  // bits they select the part of a word, and at 18 and 36 bits ADx1, ADx0
  // (and ADA3, ADA2 at 36) are the byte enables of a write.
  function automatic [35:0] read_word(input integer width, input [13:0] address);
    reg [13:0] bit_address;
    integer    n;
    begin
      read_word = 36'b0;
      case (width)
        36: read_word = {words[{address[13:5], 1'b1}], words[{address[13:5], 1'b0}]};
        18: read_word[17:0] = words[address[13:4]];
        9:  read_word[8:0] = address[3] ? words[address[13:4]][17:9] : words[address[13:4]][8:0];
        default:
          for (n = 0; n < width; n = n + 1) begin
            bit_address = 14'((address & ~(width - 1)) + n);
            read_word[n] = words[bit_address[13:4]][9 * bit_address[3] + bit_address[2:0]];
          end
      endcase
    end
  endfunction

  task automatic write_word(input integer width, input [13:0] address, input [35:0] data);
    reg [13:0] bit_address;
    integer    n;
    begin
      case (width)
        36: begin
          if (address[0]) words[{address[13:5], 1'b0}][8:0]  = data[8:0];
          if (address[1]) words[{address[13:5], 1'b0}][17:9] = data[17:9];
          if (address[2]) words[{address[13:5], 1'b1}][8:0]  = data[26:18];
          if (address[3]) words[{address[13:5], 1'b1}][17:9] = data[35:27];
        end
        18: begin
          if (address[0]) words[address[13:4]][8:0]  = data[8:0];
          if (address[1]) words[address[13:4]][17:9] = data[17:9];
        end
        9:
          if (address[3]) words[address[13:4]][17:9] = data[8:0];
          else            words[address[13:4]][8:0]  = data[8:0];
        default:
          for (n = 0; n < width; n = n + 1) begin
            bit_address = 14'((address & ~(width - 1)) + n);
            words[bit_address[13:4]][9 * bit_address[3] + bit_address[2:0]] = data[n];
          end
      endcase
    end
  endtask

  // Ports
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};

  function automatic [2:0] select_code(input [39:0] decode);
    select_code = {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  wire selected_a = {CSA2, CSA1, CSA0} == select_code(CSDECODE_A);
  wire selected_b = {CSB2, CSB1, CSB0} == select_code(CSDECODE_B);
  wire clock_a    = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b    = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // In the 36-bit mode port A only writes, with DIB as its high half, and
  // port B only reads, with DOA as its low half.
  wire [35:0] write_data_a = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'b0, data_in_a};
  wire [35:0] write_data_b = {18'b0, data_in_b};

  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // Both output stages start at zero, as after configuration
  reg  [35:0] latch_a;
  reg  [35:0] latch_b;
  reg  [35:0] register_a;
  reg  [35:0] register_b;

  initial {latch_a, latch_b, register_a, register_b} = 144'b0;

  // Port A
  always @(posedge clock_a or posedge async_reset_a) begin
    if (RSTA) begin
      latch_a <= 36'b0;
      if (REGMODE_A == "OUTREG") register_a <= 36'b0;
    end else begin
      if (OCEA) register_a <= latch_a;
      if (CEA && selected_a) begin
        if (WEA) begin
          if (WRITEMODE_A == "READBEFOREWRITE" && DATA_WIDTH_A != 36) latch_a <= read_word(DATA_WIDTH_A, address_a);
          write_word(DATA_WIDTH_A, address_a, write_data_a);
          if (WRITEMODE_A == "WRITETHROUGH" && DATA_WIDTH_A != 36) latch_a <= read_word(DATA_WIDTH_A, address_a);
        end else if (DATA_WIDTH_A != 36) begin
          latch_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end
    end
  end

  // Port B
  always @(posedge clock_b or posedge async_reset_b) begin
    if (RSTB) begin
      latch_b <= 36'b0;
      if (REGMODE_B == "OUTREG") register_b <= 36'b0;
    end else begin
      if (OCEB) register_b <= latch_b;
      if (CEB && selected_b) begin
        if (WEB && DATA_WIDTH_B == 36) begin
          $fatal(1, "DP16KD model: a write on port B in the 36-bit mode");
        end else if (WEB) begin
          if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
          write_word(DATA_WIDTH_B, address_b, write_data_b);
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
        end else begin
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end
    end
  end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] data_out_a = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  wire [17:0] data_out_b = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;
endmodule
