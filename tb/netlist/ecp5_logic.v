// Two-state models of the ECP5 logic cells, for the Verilator build of the netlist
`timescale 1ns / 1ps
// Yosys's own models build each LUT4 as a tree of three muxes, which makes
// the Verilator build of the whole design too slow to compile. These give
// the same values at every known input, but a LUT with an unknown input is
// unknown here, so the four-state run keeps Yosys's models.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// String parameters are compared at their own lengths
/* verilator lint_off WIDTHEXPAND */
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

module LUT2 #(
  parameter [3:0] INIT = 4'h0
) (
  input  A,
  input  B,
  output Z
);
  assign Z = INIT[{B, A}];
endmodule

module TRELLIS_FF #(
  parameter         GSR     = "ENABLED",
  parameter [127:0] CEMUX   = "1",
  parameter         CLKMUX  = "CLK",
  parameter         LSRMUX  = "LSR",
  parameter         SRMODE  = "LSR_OVER_CE",
  parameter         REGSET  = "RESET",
  parameter [127:0] LSRMODE = "LSR"
) (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);
  localparam SET_VALUE = REGSET == "SET";

  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire clock  = CLKMUX == "INV" ? ~CLK : CLK;
  wire reset  = LSRMUX == "INV" ? ~LSR : LSR;

  // Every flip-flop starts at its set or reset value, as after configuration
  initial begin
    if (LSRMODE == "PRLD") $fatal(1, "TRELLIS_FF model: LSRMODE PRLD is not modelled");
    Q = SET_VALUE;
  end

  generate
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge clock or posedge reset)
        if (reset)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else begin : g_sync
      always @(posedge clock)
        if (reset)       Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule

module TRELLIS_DPR16X4 #(
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE",
  parameter [63:0] INITVAL = 64'h0000000000000000
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  reg [3:0] words [0:15];

  integer word;
  initial
    for (word = 0; word < 16; word = word + 1)
      words[word] = INITVAL[4 * word +: 4];

  wire clock  = WCKMUX == "INV" ? ~WCK : WCK;
  wire enable = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

  always @(posedge clock)
    if (enable) words[WAD] <= DI;

  assign DO = words[RAD];
endmodule
