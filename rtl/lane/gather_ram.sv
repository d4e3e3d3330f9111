// Simple dual-port block RAM of the gather, without read-during-write bypass
module gather_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2048
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // The dictionary is written only while loading and read only while gathering,
  // so a read never meets a write. The attribute drops the bypass logic that
  // synthesis would otherwise add for that case.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_address];

endmodule
