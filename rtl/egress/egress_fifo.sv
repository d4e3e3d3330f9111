// Egress frame FIFO: 512 words across two clocks, read through the block
// RAM's output register. Pointers, commits and the two-sided reset handshake
// work as in cdc_fifo. The read side is a pipeline of two stages, the RAM's
// read latch and its output register, each with its own valid bit, so the
// reader sees its word 0.8 ns after the clock instead of 5 ns.
module egress_fifo #(
  parameter int WIDTH = 72
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  output logic [9:0]       write_free,
  output logic             write_in_reset,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_in_reset
);

  localparam int DEPTH = 512;

  typedef logic [9:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    for (int i = 0; i < 10; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Reset handshake
  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic write_request_seen;
  logic write_acknowledge_seen;
  logic read_request_seen;
  logic read_acknowledge_seen;

  // The requests are set asynchronously, so a side whose clock has stopped
  // still holds the other side until its clock returns.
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

  // Each side sees its own request at once and the other terms a cycle late
  // through a register, which keeps the reset fan-out on a short path. The
  // read side differs from cdc_fifo here.
  logic write_hold;
  logic read_hold;

  always_ff @(posedge write_clk)
    write_hold <= write_acknowledge || read_request_seen || read_acknowledge_seen;

  always_ff @(posedge read_clk)
    read_hold <= read_acknowledge || write_request_seen || write_acknowledge_seen;

  assign write_in_reset = write_request || write_hold;
  assign read_in_reset  = read_request || read_hold;

  // Write side. Ready and the free count come from registers, so ready looks
  // one cycle back and leaves the last word unused.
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
  logic     write_published;

  cdc_bit_sync #(.WIDTH(10)) read_pointer_sync (
    .clk     (write_clk),
    .reset   (write_in_reset),
    .data_in (read_gray),
    .data_out(read_gray_seen)
  );

  assign write_used      = write_pointer - read_pointer_seen;
  assign write_ready     = !write_in_reset && write_room;
  assign write_accept    = write_valid && write_ready;
  assign write_published = publish_pointer == commit_pointer;

  // The RAM write is a cycle behind the accept, and the word is still
  // written before the pointer that covers it can be published.
  logic             store;
  logic [8:0]       store_address;
  logic [WIDTH-1:0] store_data;

  always_ff @(posedge write_clk) begin
    store         <= write_accept;
    store_address <= write_pointer[8:0];
    store_data    <= write_data;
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
      if (write_accept) write_pointer <= write_pointer + 1'b1;

      if (write_commit) commit_pointer <= write_pointer;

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
  logic     read_advance;
  logic     read_fetched;
  logic     read_loaded;

  cdc_bit_sync #(.WIDTH(10)) write_pointer_sync (
    .clk     (read_clk),
    .reset   (read_in_reset),
    .data_in (publish_gray),
    .data_out(write_gray_seen)
  );

  // Whether a word is left to fetch is registered, with both outcomes of this
  // cycle's fetch compared ahead. It is judged against the write pointer of
  // the cycle before, which lags by one more cycle and can only hide a word,
  // never show one that is not there.
  pointer_t read_pointer_next;

  // A word moves from the read latch to the output register when the output
  // is empty or taken, and a new word is fetched when the latch is empty or
  // moves on. The output is masked as soon as a reset request arrives,
  // because the request reaches this side between clock edges.
  assign read_valid     = read_loaded && !read_in_reset;
  assign read_advance   = read_fetched && (!read_loaded || read_ready);
  assign read_fetch     = !read_in_reset && read_available && (!read_fetched || read_advance);

  egress_ram #(.WIDTH(WIDTH)) memory (
    .write_clk    (write_clk),
    .write_enable (store),
    .write_address(store_address),
    .write_data   (store_data),
    .read_clk     (read_clk),
    .read_enable  (read_fetch),
    .read_address (read_pointer[8:0]),
    .output_enable(read_advance),
    .read_data    (read_data)
  );

  always_ff @(posedge read_clk)
    if (read_in_reset) begin
      read_pointer       <= '0;
      read_pointer_next  <= pointer_t'(1);
      read_gray          <= '0;
      write_pointer_seen <= '0;
      read_available     <= 1'b0;
      read_fetched       <= 1'b0;
      read_loaded        <= 1'b0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_seen);

      if (read_fetch) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
        read_gray         <= to_gray(read_pointer_next);
      end

      if (read_fetch) read_available <= read_pointer_next != write_pointer_seen;
      else            read_available <= read_pointer != write_pointer_seen;

      if (read_fetch)        read_fetched <= 1'b1;
      else if (read_advance) read_fetched <= 1'b0;

      if (read_advance)    read_loaded <= 1'b1;
      else if (read_ready) read_loaded <= 1'b0;
    end

endmodule
