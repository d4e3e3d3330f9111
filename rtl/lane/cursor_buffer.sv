// Stream buffer of the cursor, written a word and read a chunk at a time
module cursor_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [9:0]   read_address,
  output logic [63:0]  read_data
);

  // The cursor never reads a word in the cycle that it is written, so Yosys is told
  // to leave out the logic that would settle such a collision
  (* no_rw_check *)
  logic [63:0] memory [1024];

  always_ff @(posedge clk)
    if (write_enable) begin
      memory[{write_address, 1'b0}] <= write_data[63:0];
      memory[{write_address, 1'b1}] <= write_data[127:64];
    end

  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_address];

endmodule
