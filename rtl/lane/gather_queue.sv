// Value word queue of the gather, written a lane at a time
//
// A word is built in place in the open entry. Each lane has its own write
// enable and may instead write the entry after the open one, so a step that
// crosses a word boundary lands in one cycle. Closing the open entry makes it
// visible at the head.
module gather_queue #(
  parameter int LANES      = 8,
  parameter int LANE_WIDTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,

  input  logic [LANES-1:0]              write_lanes,
  input  logic [LANES-1:0]              write_ahead,
  input  logic [LANES*LANE_WIDTH-1:0]   write_data,
  input  logic                          close,

  input  logic                          pop,
  output logic [LANES*LANE_WIDTH-1:0]   head,
  output logic [4:0]                    count,
  output logic                          single,
  output logic                          several
);

  logic [3:0] open_entry;
  logic [3:0] next_entry;
  logic [3:0] read_entry;
  logic       grow;
  logic       shrink;

  assign next_entry = open_entry + 4'd1;
  assign grow       = close && !pop;
  assign shrink     = pop && !close;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [LANE_WIDTH-1:0] memory [16];
    logic [3:0]            address;

    assign address = write_ahead[lane] ? next_entry : open_entry;

    always_ff @(posedge clk)
      if (write_lanes[lane]) memory[address] <= write_data[LANE_WIDTH * lane +: LANE_WIDTH];

    assign head[LANE_WIDTH * lane +: LANE_WIDTH] = memory[read_entry];
  end

  // The count's flags are registered for the head's users. They are formed from
  // the present count, so that close and pop enter only at the last gate.
  always_ff @(posedge clk)
    if (rst || flush) begin
      open_entry <= '0;
      read_entry <= '0;
      count      <= '0;
      single     <= 1'b0;
      several    <= 1'b0;
    end else begin
      if (close) open_entry <= next_entry;
      if (pop) read_entry <= read_entry + 4'd1;
      count   <= count + (grow ? 5'd1 : shrink ? 5'h1F : 5'd0);
      single  <= count == 5'd0 ? grow : count == 5'd1 ? !grow && !shrink : count == 5'd2 && shrink;
      several <= count == 5'd1 ? grow : count == 5'd2 ? !shrink : count > 5'd2;
    end

endmodule
