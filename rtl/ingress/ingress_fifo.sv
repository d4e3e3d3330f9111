// Stripe FIFO of the ingress unit, from the link clock to the sdram clock.
// It works as cdc_fifo does with commit and rewind, and adds a drain for a
// frozen writer. Committed words reach the reader one Gray step per link
// cycle, so a link clock that stops in between would strand checked words on
// the write side, and after a freeze the read side takes the binary commit
// pointer instead, which no longer moves by then.
module ingress_fifo #(
  parameter int DEPTH = 1024
) (
  input  logic                   write_clk,
  input  logic                   write_reset,
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [71:0]            write_data,
  input  logic                   write_commit,
  input  logic                   write_rewind,
  output logic [$clog2(DEPTH):0] write_free,
  output logic                   write_published,
  output logic                   write_in_reset,

  // Level from the oscillator domain. The write side must commit nothing
  // from a few of its own cycles after the freeze rises until its reset.
  input  logic                   freeze,

  input  logic                   read_clk,
  input  logic                   read_reset,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [71:0]            read_data,
  output logic                   read_empty,
  output logic                   read_in_reset
);

  localparam int AW = $clog2(DEPTH);

  // Read-side cycles from the synchronised freeze to the switch
  localparam int FREEZE_WAIT = 16;
  localparam int FREEZE_BITS = $clog2(FREEZE_WAIT) + 1;

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    for (int i = 0; i <= AW; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  logic [71:0] memory [DEPTH];

  // Reset handshake. The requests are set asynchronously, so a side whose
  // clock has stopped still holds the other side until its clock returns.
  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic write_request_seen;
  logic write_acknowledge_seen;
  logic read_request_seen;
  logic read_acknowledge_seen;
  logic write_hold;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_request     <= 1'b1;
      write_acknowledge <= 1'b0;
    end else begin
      if (read_acknowledge_seen) write_request <= 1'b0;
      write_acknowledge <= read_request_seen;
    end

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_request     <= 1'b1;
      read_acknowledge <= 1'b0;
    end else begin
      if (write_acknowledge_seen) read_request <= 1'b0;
      read_acknowledge <= write_request_seen;
    end

  cdc_bit_sync #(.WIDTH(2)) write_handshake_sync (
    .clk     (write_clk),
    .reset   (1'b0),
    .data_in ({read_request, read_acknowledge}),
    .data_out({read_request_seen, read_acknowledge_seen})
  );

  cdc_bit_sync #(.WIDTH(2)) read_handshake_sync (
    .clk     (read_clk),
    .reset   (1'b0),
    .data_in ({write_request, write_acknowledge}),
    .data_out({write_request_seen, write_acknowledge_seen})
  );

  // The write side sees its own request at once and the other terms a cycle
  // late through a register, to keep the wide reset fan-out short.
  always_ff @(posedge write_clk)
    write_hold <= write_acknowledge || read_request_seen || read_acknowledge_seen;

  assign write_in_reset = write_request || write_hold;
  assign read_in_reset  = read_request || read_acknowledge
                       || write_request_seen || write_acknowledge_seen;

  // Write side. Ready and the free count come from registers, which leaves
  // the last word unused.
  pointer_t write_pointer;
  pointer_t commit_pointer;
  pointer_t publish_pointer;
  pointer_t publish_gray;
  pointer_t read_gray;
  pointer_t read_gray_seen;
  pointer_t read_pointer_seen;
  pointer_t write_used;
  logic     write_room;
  logic     write_accept;

  cdc_bit_sync #(.WIDTH(AW + 1)) read_pointer_sync (
    .clk     (write_clk),
    .reset   (write_in_reset),
    .data_in (read_gray),
    .data_out(read_gray_seen)
  );

  assign write_used      = write_pointer - read_pointer_seen;
  assign write_ready     = !write_in_reset && write_room;
  assign write_accept    = write_valid && write_ready;
  assign write_published = publish_pointer == commit_pointer;

  // The RAM write trails the accept by a cycle. The word is still in the
  // RAM by the edge that moves the commit pointer over it.
  logic          store;
  logic [AW-1:0] store_address;
  logic [71:0]   store_data;

  always_ff @(posedge write_clk) begin
    store         <= write_accept;
    store_address <= write_pointer[AW-1:0];
    store_data    <= write_data;
    if (store) memory[store_address] <= store_data;
  end

  always_ff @(posedge write_clk)
    if (write_in_reset) begin
      write_pointer     <= '0;
      commit_pointer    <= '0;
      publish_pointer   <= '0;
      publish_gray      <= '0;
      read_pointer_seen <= '0;
      write_room        <= 1'b1;
      write_free        <= pointer_t'(DEPTH);
    end else begin
      if (write_rewind) write_pointer <= commit_pointer;
      else if (write_accept) write_pointer <= write_pointer + 1'b1;

      if (write_commit) commit_pointer <= write_pointer;

      // A commit can move many words at once, so the published pointer
      // follows it one step a cycle and its Gray code changes one bit at a
      // time.
      if (!write_published) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray    <= to_gray(publish_pointer + 1'b1);
      end

      read_pointer_seen <= from_gray(read_gray_seen);
      write_room        <= write_used < pointer_t'(DEPTH - 1);
      write_free        <= pointer_t'(DEPTH) - write_used;
    end

  // Read side
  pointer_t read_pointer;
  pointer_t write_gray_seen;
  pointer_t write_pointer_seen;
  logic     read_available;
  logic     read_fetch;
  logic     read_loaded;

  cdc_bit_sync #(.WIDTH(AW + 1)) write_pointer_sync (
    .clk     (read_clk),
    .reset   (read_in_reset),
    .data_in (publish_gray),
    .data_out(write_gray_seen)
  );

  // Frozen drain. The commit pointer crosses in binary, which is safe only
  // because it is static whenever it is used. The write side's enable is the
  // freeze through two flops and a register, so its last commit comes at most
  // four link cycles (33 ns) after the freeze rises. Here the freeze takes
  // two flops and FREEZE_WAIT more cycles before the switch, so the first
  // binary sample is taken at least 128 ns after it rose. The switch holds
  // until the FIFO is reset, which always follows a freeze, because the
  // pointer must never step back. A write-side reset moves the pointer too,
  // but its request gets here no later than the new value, as for the Gray
  // pointer. The sdram side ends its drain only after 31 quiet cycles of a
  // drain request that itself follows the freeze, which leaves the switched
  // pointer time to show the last frame.
  logic                   freeze_seen;
  logic [FREEZE_BITS-1:0] freeze_cycles;
  logic                   drain_pointer;
  pointer_t               commit_seen;

  cdc_bit_sync freeze_sync (
    .clk     (read_clk),
    .reset   (1'b0),
    .data_in (freeze),
    .data_out(freeze_seen)
  );

  cdc_bit_sync #(.WIDTH(AW + 1)) commit_pointer_sync (
    .clk     (read_clk),
    .reset   (read_in_reset),
    .data_in (commit_pointer),
    .data_out(commit_seen)
  );

  always_ff @(posedge read_clk)
    if (read_in_reset) begin
      freeze_cycles <= '0;
      drain_pointer <= 1'b0;
    end else begin
      if (!freeze_seen) freeze_cycles <= '0;
      else if (!drain_pointer) freeze_cycles <= freeze_cycles + 1'b1;
      if (freeze_cycles == FREEZE_BITS'(FREEZE_WAIT)) drain_pointer <= 1'b1;
    end

  // The output register is masked as soon as a reset request arrives,
  // because the request reaches this side between clock edges.
  assign read_valid     = read_loaded && !read_in_reset;
  assign read_available = read_pointer != write_pointer_seen;
  assign read_fetch     = !read_in_reset && read_available && (!read_loaded || read_ready);
  assign read_empty     = !read_loaded && !read_available;

  always_ff @(posedge read_clk)
    if (read_fetch) read_data <= memory[read_pointer[AW-1:0]];

  always_ff @(posedge read_clk)
    if (read_in_reset) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      read_loaded        <= 1'b0;
    end else begin
      if (!drain_pointer) write_pointer_seen <= from_gray(write_gray_seen);
      else if (freeze_seen) write_pointer_seen <= commit_seen;

      if (read_fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end

      if (read_fetch) read_loaded <= 1'b1;
      else if (read_ready) read_loaded <= 1'b0;
    end

endmodule
