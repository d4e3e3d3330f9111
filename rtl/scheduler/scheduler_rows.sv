// Row counts for each lane's span, kept up to two row groups ahead of the lane
//
// Each lane's next row group and the row groups it has left live in a small
// distributed RAM. A lane that holds no count is picked for a fetch, and the
// fetch reads the 16 bytes at its next row group entry, which hold that entry
// and the one after it. The first count goes to the lane and the second, if
// the span has one, waits in a second RAM until the lane takes the first.
module scheduler_rows (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  // Spans
  input  logic             start,
  input  logic [2:0]       start_lane,
  input  logic             start_buffer,
  input  logic [11:0]      start_row_group,
  input  logic [11:0]      start_count,
  input  logic [7:0]       stop,
  input  logic [1:0][22:0] table_offset,
  output logic [7:0]       pending,

  // Lanes
  output logic [7:0]       rows_valid,
  input  logic [7:0]       rows_ready,
  output logic [7:0][20:0] rows_count,

  // Reader, of which only the row counts of the two entries are used
  output logic             job_valid,
  input  logic             job_ready,
  output logic [23:0]      job_address,
  input  logic             unit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     unit
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [7:0] running;
  logic [7:0] buffer;
  logic [7:0] more;
  logic [7:0] second_valid;
  logic [7:0] wanted;
  logic [7:0] taken;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      taken[lane]  = rows_valid[lane] && rows_ready[lane];
      wanted[lane] = running[lane] && more[lane] && !pending[lane] && !rows_valid[lane]
                  && !second_valid[lane] && !stop[lane];
    end

  // Pick a lane, lowest first
  logic       picked;
  logic [2:0] pick_lane;
  logic [2:0] pick_next;
  logic       pick;
  logic       advance;

  always_comb begin
    pick_next = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (wanted[lane]) pick_next = 3'(lane);
  end

  // A start owns the RAM's write port, so it holds back the advance. A lane
  // is pending from its pick until its answer, so it is never picked twice.
  assign advance = picked && !start && (!job_valid || job_ready);
  assign pick    = (!picked || advance) && wanted != 0;

  always_ff @(posedge clk)
    if (rst || flush) picked <= 1'b0;
    else if (!picked || advance) picked <= wanted != 0;

  always_ff @(posedge clk)
    if (pick) pick_lane <= pick_next;

  // Next row group and row groups left of each lane
  logic [11:0] next_row_group;
  logic [11:0] left;
  logic        two;

  assign two = left[11:1] != 0;

  ram_distributed #(.WIDTH(24), .DEPTH(8)) spans (
    .clk,
    .write_enable (start || advance),
    .write_address(start ? start_lane : pick_lane),
    .write_data   (start ? {start_row_group, start_count}
                         : {next_row_group + (two ? 12'd2 : 12'd1), left - (two ? 12'd2 : 12'd1)}),
    .read_address (pick_lane),
    .read_data    ({next_row_group, left})
  );

  // The fetch leaves from registers
  always_ff @(posedge clk)
    if (rst || flush) job_valid <= 1'b0;
    else if (advance) job_valid <= 1'b1;
    else if (job_ready) job_valid <= 1'b0;

  always_ff @(posedge clk)
    if (advance) job_address <= {buffer[pick_lane], table_offset[buffer[pick_lane]] + {8'd0, next_row_group, 3'd0}};

  // Fetches in flight, in order: the lane and whether it takes both entries
  logic [2:0] fetch_lane;
  logic       fetch_two;
  logic [2:0] fetch_write;
  logic [2:0] fetch_read;

  ram_distributed #(.WIDTH(4), .DEPTH(8)) fetches (
    .clk,
    .write_enable (advance),
    .write_address(fetch_write),
    .write_data   ({two, pick_lane}),
    .read_address (fetch_read),
    .read_data    ({fetch_two, fetch_lane})
  );

  always_ff @(posedge clk)
    if (rst || flush) begin
      fetch_write <= '0;
      fetch_read  <= '0;
    end else begin
      if (advance) fetch_write <= fetch_write + 3'd1;
      if (unit_valid) fetch_read <= fetch_read + 3'd1;
    end

  // An answer is registered with its lane before it is stored
  logic        arrived;
  logic [2:0]  arrived_lane;
  logic        arrived_two;
  logic [20:0] arrived_first;
  logic [20:0] arrived_second;

  always_ff @(posedge clk)
    if (rst || flush) arrived <= 1'b0;
    else arrived <= unit_valid;

  always_ff @(posedge clk)
    if (unit_valid) begin
      arrived_lane   <= fetch_lane;
      arrived_two    <= fetch_two;
      arrived_first  <= unit[20:0];
      arrived_second <= unit[84:64];
    end

  // Second counts wait here, and move to their lane one lane a cycle, in a
  // cycle without an answer because both use the same path into the lanes
  logic [20:0] second_count;
  logic [7:0]  refill_wanted;
  logic [2:0]  refill_lane;
  logic        refill;

  always_comb begin
    refill_wanted = second_valid & ~rows_valid;
    refill_lane   = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (refill_wanted[lane]) refill_lane = 3'(lane);
  end

  assign refill = refill_wanted != 0 && !arrived;

  ram_distributed #(.WIDTH(21), .DEPTH(8)) seconds (
    .clk,
    .write_enable (arrived && arrived_two),
    .write_address(arrived_lane),
    .write_data   (arrived_second),
    .read_address (refill_lane),
    .read_data    (second_count)
  );

  logic [20:0] count_in;

  assign count_in = arrived ? arrived_first : second_count;

  // A lane that stops while picked or with a fetch in flight drops the answer
  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      if (rst || flush) begin
        running[lane]      <= 1'b0;
        more[lane]         <= 1'b0;
        pending[lane]      <= 1'b0;
        rows_valid[lane]   <= 1'b0;
        second_valid[lane] <= 1'b0;
      end else begin
        logic here;
        logic moved;
        here  = arrived && arrived_lane == 3'(lane);
        moved = refill && refill_lane == 3'(lane);

        if (start && start_lane == 3'(lane)) begin
          running[lane] <= 1'b1;
          buffer[lane]  <= start_buffer;
          more[lane]    <= start_count != 0;
        end else if (stop[lane]) begin
          running[lane] <= 1'b0;
        end

        if (advance && pick_lane == 3'(lane)) more[lane] <= left != (two ? 12'd2 : 12'd1);

        if (pick && pick_next == 3'(lane)) pending[lane] <= 1'b1;
        else if (here) pending[lane] <= 1'b0;

        if (stop[lane] || taken[lane]) rows_valid[lane] <= 1'b0;
        else if ((here && running[lane]) || moved) rows_valid[lane] <= 1'b1;

        if (stop[lane] || moved) second_valid[lane] <= 1'b0;
        else if (here && running[lane] && arrived_two) second_valid[lane] <= 1'b1;

        if (here || moved) rows_count[lane] <= count_in;
      end

endmodule
