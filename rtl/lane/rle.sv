// Integer and PRESENT decoders of a lane, with the value demand between them
module rle
  import penacova_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         halt,

  // Integer stream
  input  logic         integer_restart,
  input  logic [2:0]   integer_start_lane,
  input  logic [25:0]  integer_start_position,
  input  logic [25:0]  integer_bytes_left,
  input  logic [8:0]   integer_discard,
  input  logic [2:0]   integer_stream_lane,
  input  logic         integer_demand_valid,
  input  logic [21:0]  integer_demand_count,
  input  logic         integer_chunk_valid,
  input  logic [63:0]  integer_chunk_data,
  output logic         integer_chunk_pop,
  output logic         patch_request,
  output logic [25:0]  patch_position,
  output logic [7:0]   patch_bytes,
  input  logic         patch_opened,
  output logic         patch_rewind,
  input  logic         patch_chunk_valid,
  input  logic [63:0]  patch_chunk_data,
  output logic         patch_chunk_pop,
  output logic         value_valid,
  output logic [31:0]  value,
  output logic         value_wide,
  input  logic         value_pop,
  output logic         integer_seek_done,
  output logic         integer_at_end,
  output logic         integer_quiet,
  output logic         integer_error,
  output close_cause_e integer_error_cause,
  output logic         integer_error_exhausted,

  // PRESENT stream
  input  logic         present_restart,
  input  logic [2:0]   present_start_lane,
  input  logic [25:0]  present_bytes_left,
  input  logic [7:0]   present_discard_bytes,
  input  logic [2:0]   present_discard_bits,
  input  logic         present_demand_valid,
  input  logic [20:0]  present_demand_rows,
  input  logic         present_chunk_valid,
  input  logic [63:0]  present_chunk_data,
  output logic         present_chunk_pop,
  output logic         bit_valid,
  output logic         bit_value,
  input  logic         bit_pop,
  output logic         present_seek_done,
  output logic         present_error
);

  // Present rows each take one value. Demand reaches the decoders a cycle late,
  // which only delays their first run. The sum is registered, so that it does not
  // feed the integer decoder's own sum in the same cycle, and the ones are
  // registered before it, off the PRESENT decoder's credit logic. They come a
  // cycle later than row counts, which is safe because the integer decoder is
  // never restarted while PRESENT rows are being credited.
  logic [4:0]  ones;
  logic [4:0]  ones_held;
  logic        present_held;
  logic [20:0] present_rows_held;
  logic        demand_valid;
  logic [21:0] demand_count;

  always_ff @(posedge clk)
    if (rst || clear) begin
      ones_held    <= '0;
      demand_valid <= 1'b0;
      present_held <= 1'b0;
    end else begin
      ones_held         <= ones;
      demand_valid      <= integer_demand_valid || ones_held != 5'd0;
      demand_count      <= (integer_demand_valid ? integer_demand_count : 22'd0) + 22'(ones_held);
      present_held      <= present_demand_valid;
      present_rows_held <= present_demand_rows;
    end

  // Restarts and their start values reach the decoders from registers, as the
  // demand does, so the lane's phase logic stays off the decoders' reset paths
  logic        integer_restart_held;
  logic [2:0]  integer_start_lane_held;
  logic [25:0] integer_start_position_held;
  logic [25:0] integer_bytes_left_held;
  logic [8:0]  integer_discard_held;
  logic [2:0]  integer_stream_lane_held;
  logic        present_restart_held;
  logic [2:0]  present_start_lane_held;
  logic [25:0] present_bytes_left_held;
  logic [7:0]  present_discard_bytes_held;
  logic [2:0]  present_discard_bits_held;

  always_ff @(posedge clk) begin
    integer_start_lane_held     <= integer_start_lane;
    integer_start_position_held <= integer_start_position;
    integer_bytes_left_held     <= integer_bytes_left;
    integer_discard_held        <= integer_discard;
    integer_stream_lane_held    <= integer_stream_lane;
    present_start_lane_held     <= present_start_lane;
    present_bytes_left_held     <= present_bytes_left;
    present_discard_bytes_held  <= present_discard_bytes;
    present_discard_bits_held   <= present_discard_bits;
  end

  always_ff @(posedge clk)
    if (rst || clear) begin
      integer_restart_held <= 1'b0;
      present_restart_held <= 1'b0;
    end else begin
      integer_restart_held <= integer_restart;
      present_restart_held <= present_restart;
    end

  rle_v2 integer_decoder (
    .clk, .rst, .clear, .halt,
    .restart         (integer_restart_held),
    .start_lane      (integer_start_lane_held),
    .start_position  (integer_start_position_held),
    .start_bytes_left(integer_bytes_left_held),
    .start_discard   (integer_discard_held),
    .stream_lane     (integer_stream_lane_held),
    .demand_valid, .demand_count,
    .chunk_valid     (integer_chunk_valid),
    .chunk_data      (integer_chunk_data),
    .chunk_pop       (integer_chunk_pop),
    .patch_request, .patch_position, .patch_bytes, .patch_opened, .patch_rewind,
    .patch_chunk_valid, .patch_chunk_data, .patch_chunk_pop,
    .value_valid, .value, .value_wide, .value_pop,
    .seek_done       (integer_seek_done),
    .at_end          (integer_at_end),
    .quiet           (integer_quiet),
    .error           (integer_error),
    .error_cause     (integer_error_cause),
    .error_exhausted (integer_error_exhausted)
  );

  rle_byte present_decoder (
    .clk, .rst, .clear, .halt,
    .restart            (present_restart_held),
    .start_lane         (present_start_lane_held),
    .start_bytes_left   (present_bytes_left_held),
    .start_discard_bytes(present_discard_bytes_held),
    .start_discard_bits (present_discard_bits_held),
    .demand_valid       (present_held),
    .demand_rows        (present_rows_held),
    .chunk_valid        (present_chunk_valid),
    .chunk_data         (present_chunk_data),
    .chunk_pop          (present_chunk_pop),
    .bit_valid, .bit_value, .bit_pop, .ones,
    .seek_done          (present_seek_done),
    .error              (present_error)
  );

endmodule
