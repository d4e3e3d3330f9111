// Behavioural model of the ECP5 1:4 DDR input register, Q0 the earliest bit
`timescale 1ns / 1ps
// The model keeps every port and parameter of the primitive, so that an
// instance compiles unchanged, and uses only those that it models.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);
  reg       rise_bit;
  reg [3:0] bits;

  // Every register starts at zero, as after configuration
  initial begin
    rise_bit         = 1'b0;
    bits             = 4'b0;
    {Q0, Q1, Q2, Q3} = 4'b0;
  end

  // SCLK must come from a CLKDIVF on the same ECLK. Its rising edge then
  // falls on an ECLK rising edge, half a cycle after the last update of
  // bits, so the word is taken without a race.
  always @(posedge ECLK) rise_bit <= D;
  always @(negedge ECLK) bits <= {bits[1:0], rise_bit, D};

  always @(posedge ALIGNWD) $fatal(1, "IDDRX2F model: ALIGNWD is not modelled");

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0;
    else     {Q0, Q1, Q2, Q3} <= bits;
endmodule
