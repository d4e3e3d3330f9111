// Row counts for each lane's span, fetched a 64-byte block of the row group table at a time
//
// Each lane's next row group and the row groups it has left live in a small
// distributed RAM. A lane whose store is empty is picked for a fetch, and the
// fetch reads from its next row group entry to the end of that entry's 64-byte
// block, or to the span's last entry, so one burst brings up to eight counts.
// The counts wait in a per-lane store of eight entries, and move one lane a
// cycle into the lane's count register whenever that register is empty.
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

  // Reader, of which only the row counts of each entry are used
  output logic             job_valid,
  input  logic             job_ready,
  output logic [23:0]      job_address,
  output logic [5:0]       job_units,
  input  logic             unit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     unit
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [7:0] running;
  logic [7:0] buffer;
  logic [7:0] more;
  logic [7:0] holding;
  logic [7:0] wanted;
  logic [7:0] taken;
  logic       moving;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      taken[lane]  = rows_valid[lane] && rows_ready[lane];
      wanted[lane] = running[lane] && more[lane] && !pending[lane] && !holding[lane] && !stop[lane];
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

  // A start owns the span RAM's write port and a moving count the position
  // RAM's, so either holds back the advance. A lane is pending from its pick
  // until its answer, so it is never picked twice.
  assign advance = picked && !start && !moving && (!job_valid || job_ready);
  assign pick    = (!picked || advance) && wanted != 0;

  always_ff @(posedge clk)
    if (rst || flush) picked <= 1'b0;
    else if (!picked || advance) picked <= wanted != 0;

  always_ff @(posedge clk)
    if (pick) pick_lane <= pick_next;

  // Span state of each lane
  logic [11:0] next_row_group;
  logic [11:0] left;
  logic [2:0]  first;
  logic [2:0]  start_first;
  logic [3:0]  room;
  logic        ends;
  logic [2:0]  last;

  assign start_first = table_offset[start_buffer][5:3] + start_row_group[2:0];

  // Only the first fetch of a span can start inside a block, so every later
  // one starts at entry 0. The values written when a fetch ends the span are
  // never read, since the lane fetches no more.
  ram_distributed #(.WIDTH(27), .DEPTH(8)) spans (
    .clk,
    .write_enable (start || advance),
    .write_address(start ? start_lane : pick_lane),
    .write_data   (start ? {start_row_group, start_count, start_first}
                         : {next_row_group + 12'(room), left - 12'(room), 3'd0}),
    .read_address (pick_lane),
    .read_data    ({next_row_group, left, first})
  );

  assign room = 4'd8 - 4'(first);
  assign ends = left <= 12'(room);
  assign last = ends ? first + left[2:0] - 3'd1 : 3'd7;

  // The fetch leaves from registers, on a 16-byte boundary inside one block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] entry_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_offset = table_offset[buffer[pick_lane]] + {8'd0, next_row_group, 3'd0};

  always_ff @(posedge clk)
    if (rst || flush) job_valid <= 1'b0;
    else if (advance) job_valid <= 1'b1;
    else if (job_ready) job_valid <= 1'b0;

  always_ff @(posedge clk)
    if (advance) begin
      job_address <= {buffer[pick_lane], entry_offset[22:4], 4'd0};
      job_units   <= 6'(last[2:1] - first[2:1]) + 6'd1;
    end

  // Fetches in flight, in order
  logic [2:0] fetch_lane;
  logic [1:0] fetch_first;
  logic [2:0] fetch_last;
  logic [2:0] fetch_write;
  logic [2:0] fetch_read;
  logic [1:0] received;
  logic [1:0] unit_place;
  logic       unit_last;

  ram_distributed #(.WIDTH(8), .DEPTH(8)) fetches (
    .clk,
    .write_enable (advance),
    .write_address(fetch_write),
    .write_data   ({pick_lane, first[2:1], last}),
    .read_address (fetch_read),
    .read_data    ({fetch_lane, fetch_first, fetch_last})
  );

  assign unit_place = fetch_first + received;
  assign unit_last  = unit_place == fetch_last[2:1];

  always_ff @(posedge clk)
    if (rst || flush) begin
      fetch_write <= '0;
      fetch_read  <= '0;
      received    <= '0;
    end else begin
      if (advance) fetch_write <= fetch_write + 3'd1;
      if (unit_valid) begin
        if (unit_last) begin
          fetch_read <= fetch_read + 3'd1;
          received   <= '0;
        end else begin
          received <= received + 2'd1;
        end
      end
    end

  // Arrived units, the fetch's last entry marked
  logic        arrived;
  logic        arrived_last;
  logic [2:0]  arrived_lane;
  logic [1:0]  arrived_place;
  logic [21:0] arrived_even;
  logic [21:0] arrived_odd;

  always_ff @(posedge clk)
    if (rst || flush) arrived <= 1'b0;
    else arrived <= unit_valid;

  always_ff @(posedge clk)
    if (unit_valid) begin
      arrived_last  <= unit_last;
      arrived_lane  <= fetch_lane;
      arrived_place <= unit_place;
      arrived_even  <= {unit_last && !fetch_last[0], unit[20:0]};
      arrived_odd   <= {unit_last && fetch_last[0], unit[84:64]};
    end

  // Store, even and odd entries of each lane's block side by side, since a
  // unit brings one of each. Every unit of a fetch is written whole, and
  // entries outside the fetch are never read.
  logic [2:0]  refill_lane;
  logic [1:0]  refill_place;
  logic        refill_odd;
  logic [21:0] stored_even;
  logic [21:0] stored_odd;
  logic [21:0] stored;

  ram_distributed #(.WIDTH(22), .DEPTH(32)) store_even (
    .clk,
    .write_enable (arrived),
    .write_address({arrived_lane, arrived_place}),
    .write_data   (arrived_even),
    .read_address ({refill_lane, refill_place}),
    .read_data    (stored_even)
  );

  ram_distributed #(.WIDTH(22), .DEPTH(32)) store_odd (
    .clk,
    .write_enable (arrived),
    .write_address({arrived_lane, arrived_place}),
    .write_data   (arrived_odd),
    .read_address ({refill_lane, refill_place}),
    .read_data    (stored_odd)
  );

  assign stored = refill_odd ? stored_odd : stored_even;

  // Next entry of each lane's store, set to the first entry of each fetch
  logic [2:0] refill_next;
  logic [2:0] position;

  ram_distributed #(.WIDTH(3), .DEPTH(8)) positions (
    .clk,
    .write_enable (advance || moving),
    .write_address(moving ? refill_lane : pick_lane),
    .write_data   (moving ? {refill_place, refill_odd} + 3'd1 : first),
    .read_address (refill_next),
    .read_data    (position)
  );

  // Refill, one lane a cycle. The lane is picked and its store address
  // registered a cycle before the count moves, and a lane being refilled is
  // left out of the next pick because its state is not yet updated.
  logic [7:0] refill_wanted;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      refill_wanted[lane] = holding[lane] && !rows_valid[lane] && !(moving && refill_lane == 3'(lane));
    refill_next = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (refill_wanted[lane]) refill_next = 3'(lane);
  end

  always_ff @(posedge clk)
    if (rst || flush) moving <= 1'b0;
    else moving <= refill_wanted != 0;

  always_ff @(posedge clk) begin
    refill_lane                <= refill_next;
    {refill_place, refill_odd} <= position;
  end

  // Lane state. A lane that stops while picked or with a fetch in flight
  // drops the answer, and a refill already under way for it is dropped with
  // its store.
  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++)
      if (rst || flush) begin
        running[lane]    <= 1'b0;
        more[lane]       <= 1'b0;
        pending[lane]    <= 1'b0;
        holding[lane]    <= 1'b0;
        rows_valid[lane] <= 1'b0;
      end else begin
        logic here;
        logic moved;
        here  = arrived && arrived_last && arrived_lane == 3'(lane);
        moved = moving && refill_lane == 3'(lane) && holding[lane];

        if (start && start_lane == 3'(lane)) begin
          running[lane] <= 1'b1;
          buffer[lane]  <= start_buffer;
          more[lane]    <= start_count != 0;
        end else if (stop[lane]) begin
          running[lane] <= 1'b0;
        end

        if (advance && pick_lane == 3'(lane)) more[lane] <= !ends;

        if (pick && pick_next == 3'(lane)) pending[lane] <= 1'b1;
        else if (here) pending[lane] <= 1'b0;

        if (stop[lane]) holding[lane] <= 1'b0;
        else if (here) holding[lane] <= running[lane];
        else if (moved && stored[21]) holding[lane] <= 1'b0;

        if (moved) rows_count[lane] <= stored[20:0];

        if (stop[lane] || taken[lane]) rows_valid[lane] <= 1'b0;
        else if (moved) rows_valid[lane] <= 1'b1;
      end

endmodule
