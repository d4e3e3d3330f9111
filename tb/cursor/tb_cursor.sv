// Stream buffer testbench: the lane's cursor between an SDRAM read model and four chunk consumers
`timescale 1ns / 1ps

module tb_cursor;

  localparam int REGIONS      = 4;
  localparam int REGION_WORDS = 128;
  localparam int COPY_PORT    = 2;
  localparam int COPY_WORDS   = 8;
  localparam int WATCHDOG     = 400000;

  // The lane copies up to 8 bytes a cycle. The open and the first read take a
  // few cycles, which 64 KiB at 7.5 bytes a cycle leaves room for.
  localparam real COPY_RATE   = 7.5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle++;

  // Cursor

  logic [26:0]  stream_area_base;
  logic [25:0]  stream_offset [4];
  logic [25:0]  stream_length [4];
  logic         clear;
  logic         open_valid;
  logic [1:0]   open_region;
  logic [25:0]  open_position;
  logic         open_ready;
  logic         idle;
  logic [3:0]   port_enable;
  logic         integer_uses_data;
  logic         copy_uses_dictionary;
  logic         read_request_valid;
  logic         read_request_ready;
  logic [1:0]   read_request_stream;
  logic         read_request_patch;
  logic [26:0]  read_request_address;
  logic [5:0]   read_request_words;
  logic         read_data_valid;
  logic [1:0]   read_data_stream;
  logic [127:0] read_data;
  logic [3:0]   chunk_valid;
  logic [63:0]  chunk_data [4];
  logic [3:0]   chunk_pop;

  cursor dut (
    .clk,
    .rst,
    .stream_area_base,
    .stream_offset,
    .stream_length,
    .clear,
    .halt                (1'b0),
    .open_valid,
    .open_region,
    .open_position,
    .open_ready,
    .idle,
    .port_enable,
    .integer_uses_data,
    .copy_uses_dictionary,
    .patch_uses_present  (1'b0),
    .patch_request       (1'b0),
    .patch_position      (26'd0),
    .patch_bytes         (8'd0),
    .patch_opened        (),
    .patch_rewind        (1'b0),
    .read_request_valid,
    .read_request_ready,
    .read_request_stream,
    .read_request_patch,
    .read_request_address,
    .read_request_words,
    .read_data_valid,
    .read_data_stream,
    .read_data_patch     (1'b0),
    .read_data,
    .chunk_valid,
    .chunk_data,
    .chunk_pop
  );

  // Memory contents. Each byte is a hash of its address, so a word from the
  // wrong place, or a stale one, shows in the data.
  function automatic logic [7:0] memory_byte(int unsigned address);
    int unsigned mixed;
    mixed = (address + 32'h1234567) * 32'h9E3779B1;
    return mixed[31:24] ^ mixed[18:11];
  endfunction

  function automatic logic [63:0] memory_chunk(int unsigned address);
    for (int k = 0; k < 8; k++) memory_chunk[8 * k +: 8] = memory_byte(address + k);
  endfunction

  // Case settings

  int unsigned area_base;
  bit          region_used   [4];
  int unsigned region_offset [4];
  int unsigned region_length [4];
  int unsigned region_start  [4];
  int          port_of_region [4];
  int          request_ready_percent;
  int          latency_limit;
  int          stall_percent;
  bit          mixed_streams;
  int          pop_percent [4];
  int          hold_cycles;
  int          hold_every;

  // Expected results, per region

  int unsigned next_request [4];
  int unsigned stream_end   [4];
  int          words_requested [4];
  int          words_expected  [4];
  int          chunks_expected [4];
  int          chunks_seen     [4];
  int unsigned next_chunk      [4];
  int          requests_seen;
  int          requests_wanted;
  int          cases_run;
  int          first_half [4];
  int          errors;
  int          case_errors;
  bit          verbose;

  function automatic void error(string text);
    case_errors++;
    if (verbose || case_errors <= 5) $display("  error at cycle %0d: %s", cycle, text);
  endfunction

  // SDRAM read model. Each region keeps its own queue, words of one request
  // come back in order, and the queues are served in any order when the case
  // mixes streams.

  typedef struct {
    int unsigned address;
    int          words;
    int unsigned due;
  } request_t;

  request_t pending [4][$];
  int       sent_in_request [4];
  int       last_served;

  task automatic take_request();
    request_t    request;
    int          region;
    int unsigned first_byte;
    int unsigned last_byte;
    region     = int'(read_request_stream);
    first_byte = int'(read_request_address);
    last_byte  = first_byte + 16 * int'(read_request_words) - 1;
    requests_seen++;

    if (read_request_patch) error("a patch fetch was asked for, and none was opened");
    if (read_request_address[3:0] != 4'd0) error($sformatf("request at %h is not 16-byte aligned", first_byte));
    if (read_request_words == 0 || read_request_words > 32)
      error($sformatf("request of %0d words", read_request_words));
    if (first_byte >> 12 != last_byte >> 12)
      error($sformatf("request %h+%0d words crosses a 4 KiB boundary", first_byte, read_request_words));
    if (!region_used[region]) error($sformatf("request for region %0d, which was not opened", region));
    if (first_byte != next_request[region])
      error($sformatf("region %0d request at %h, expected the next word %h", region, first_byte,
                      next_request[region]));
    if (last_byte >= ((stream_end[region] + 15) & ~32'd15))
      error($sformatf("region %0d request reaches %h, past the word that ends its stream at %h", region,
                      last_byte, stream_end[region]));

    next_request[region] = last_byte + 1;
    words_requested[region] += int'(read_request_words);
    request.address = first_byte;
    request.words   = int'(read_request_words);
    request.due     = cycle + 1 + $urandom_range(latency_limit);
    pending[region].push_back(request);
  endtask

  function automatic int choose_queue();
    int candidates [$];
    for (int region = 0; region < REGIONS; region++)
      if (pending[region].size() != 0 && pending[region][0].due <= cycle) candidates.push_back(region);
    if (candidates.size() == 0) return -1;
    if (!mixed_streams) begin
      // Whole requests, oldest region first
      foreach (candidates[index])
        if (candidates[index] == last_served && sent_in_request[last_served] != 0) return last_served;
      return candidates[0];
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Reservation. A region holds 128 words and its port a few more, so more
  // words requested and not yet taken by the consumer means unread data was
  // overwritten or is about to be.
  function automatic int port_words(int region);
    return port_of_region[region] == COPY_PORT ? COPY_WORDS + 1 : 1;
  endfunction

  always @(negedge clk) if (!rst) begin
    for (int region = 0; region < REGIONS; region++)
      if (region_used[region] && words_requested[region] - (chunks_seen[region] + first_half[region]) / 2
          > REGION_WORDS - 1 + port_words(region))
        error($sformatf("region %0d has %0d words requested and not consumed", region,
                        words_requested[region] - (chunks_seen[region] + first_half[region]) / 2));
  end

  // Stimulus and consumers, all driven between clock edges

  bit consumers_on;

  always @(negedge clk) begin
    int region;
    bit ready_now;
    request_t request;

    // A request offered now is taken at the next edge if ready is high
    ready_now = $urandom_range(99) < request_ready_percent;
    read_request_ready <= ready_now;
    if (!rst && !clear && read_request_valid && ready_now) take_request();

    // Read data
    read_data_valid <= 1'b0;
    if (!rst && $urandom_range(99) >= stall_percent) begin
      region = choose_queue();
      if (region >= 0) begin
        request = pending[region][0];
        for (int k = 0; k < 16; k++)
          read_data[8 * k +: 8] <= memory_byte(request.address + 16 * sent_in_request[region] + k);
        read_data_valid  <= 1'b1;
        read_data_stream <= 2'(region);
        last_served = region;
        sent_in_request[region]++;
        if (sent_in_request[region] == request.words) begin
          void'(pending[region].pop_front());
          sent_in_request[region] = 0;
        end
      end
    end

    // Consumers, with long holds where the case asks for them
    for (int port = 0; port < 4; port++) begin
      bit hold;
      hold = hold_every != 0 && (cycle % hold_every) < hold_cycles;
      chunk_pop[port] = 1'b0;
      if (consumers_on && chunk_valid[port] && !hold && $urandom_range(99) < pop_percent[port]) begin
        chunk_pop[port] = 1'b1;
        for (int candidate = 0; candidate < REGIONS; candidate++)
          if (region_used[candidate] && port_of_region[candidate] == port) begin
            if (chunks_seen[candidate] >= chunks_expected[candidate])
              error($sformatf("port %0d gave chunk %0d of region %0d, which has only %0d", port,
                              chunks_seen[candidate] + 1, candidate, chunks_expected[candidate]));
            else if (chunk_data[port] !== memory_chunk(next_chunk[candidate]))
              error($sformatf("port %0d chunk %0d of region %0d is %h, expected %h from %h", port,
                              chunks_seen[candidate], candidate, chunk_data[port],
                              memory_chunk(next_chunk[candidate]), next_chunk[candidate]));
            chunks_seen[candidate]++;
            next_chunk[candidate] += 8;
          end
      end
    end
  end

  // One case

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic open_stream(int region);
    while (!open_ready) @(negedge clk);
    open_valid    <= 1'b1;
    open_region   <= 2'(region);
    open_position <= 26'(region_start[region]);
    @(negedge clk);
    open_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic run_case(string name, int routing, output int cycles);
    int unsigned first_byte;
    int          started;
    bit          done;
    string       result;

    case_errors   = 0;
    requests_seen = 0;
    cases_run++;
    consumers_on  = 1'b0;

    // Routing: 0 a DIRECT_V2 span, 1 a dictionary load, 2 dictionary codes
    integer_uses_data    <= routing == 2;
    copy_uses_dictionary <= routing == 1;
    port_of_region = '{0, 1, routing == 2 ? 1 : 2, routing == 1 ? 2 : 3};
    port_enable <= '0;
    for (int region = 0; region < REGIONS; region++)
      if (region_used[region]) port_enable[port_of_region[region]] <= 1'b1;

    stream_area_base <= 27'(area_base);
    for (int region = 0; region < REGIONS; region++) begin
      stream_offset[region] <= 26'(region_offset[region]);
      stream_length[region] <= 26'(region_length[region]);
      first_byte             = area_base + region_offset[region] + region_start[region];
      stream_end[region]     = area_base + region_offset[region] + region_length[region];
      next_request[region]   = first_byte & ~32'd15;
      next_chunk[region]     = first_byte & ~32'd7;
      first_half[region]     = int'(first_byte[3]);
      words_requested[region] = 0;
      chunks_seen[region]    = 0;
      words_expected[region] = !region_used[region] || region_start[region] >= region_length[region] ? 0
                               : int'(((stream_end[region] + 15) >> 4) - (first_byte >> 4));
      chunks_expected[region] = words_expected[region] == 0 ? 0 : 2 * words_expected[region] - first_half[region];
      pending[region].delete();
      sent_in_request[region] = 0;
    end

    clear <= 1'b1;
    wait_cycles(2);
    clear <= 1'b0;
    wait_cycles(1);

    started = int'(cycle);
    consumers_on = 1'b1;
    for (int region = 0; region < REGIONS; region++)
      if (region_used[region]) open_stream(region);

    // Every chunk taken, every read answered and the cursor idle
    done = 1'b0;
    while (!done && int'(cycle) - started < WATCHDOG) begin
      @(negedge clk);
      done = idle;
      for (int region = 0; region < REGIONS; region++)
        if (chunks_seen[region] < chunks_expected[region] || pending[region].size() != 0) done = 1'b0;
    end
    cycles = int'(cycle) - started;
    if (!done) error($sformatf("not finished after %0d cycles", WATCHDOG));

    // Nothing more may come out
    wait_cycles(50);
    for (int port = 0; port < 4; port++)
      if (chunk_valid[port]) error($sformatf("port %0d offers a chunk after the end of its stream", port));
    for (int region = 0; region < REGIONS; region++)
      if (words_requested[region] != words_expected[region])
        error($sformatf("region %0d asked for %0d words, its stream covers %0d", region,
                        words_requested[region], words_expected[region]));
    if (requests_wanted >= 0 && requests_seen != requests_wanted)
      error($sformatf("%0d requests, expected %0d", requests_seen, requests_wanted));
    consumers_on = 1'b0;

    if (case_errors == 0) $display("PASS %s in %0d cycles", name, cycles);
    else $display("FAIL %s: %0d errors", name, case_errors);
    errors += case_errors != 0;
  endtask

  // Case drawing

  task automatic quiet_settings();
    request_ready_percent = 100;
    latency_limit         = 0;
    stall_percent         = 0;
    mixed_streams         = 1'b0;
    hold_every            = 0;
    hold_cycles           = 0;
    requests_wanted       = -1;
    for (int port = 0; port < 4; port++) pop_percent[port] = 100;
  endtask

  function automatic int pick(int first, int second, int third, int fourth = -1);
    int choice;
    choice = $urandom_range(fourth < 0 ? 2 : 3);
    return choice == 0 ? first : choice == 1 ? second : choice == 2 ? third : fourth;
  endfunction

  task automatic random_settings();
    int profile;
    request_ready_percent = pick(100, 70, 30);
    latency_limit         = pick(0, 7, 39, 199);
    stall_percent         = pick(0, 5, 40);
    mixed_streams         = $urandom_range(1);
    profile               = $urandom_range(3);
    hold_every            = profile == 3 ? 5000 : 0;
    hold_cycles           = profile == 3 ? 3000 : 0;
    for (int port = 0; port < 4; port++) pop_percent[port] = pick(100, 90, 50, 10);
  endtask

  task automatic random_streams(int routing, int most_bytes);
    int unsigned offset;
    area_base = $urandom_range(1 << 19) << 6 | $urandom_range(1) << 26;
    offset    = 8 * $urandom_range(512);
    for (int region = 0; region < REGIONS; region++) begin
      region_used[region] = routing == 0 ? region != 3 : routing == 1 ? region == 1 || region == 3
                                                                      : region == 0 || region == 2;
      region_length[region] = $urandom_range(3) == 0 ? $urandom_range(40) : $urandom_range(most_bytes);
      region_start[region]  = $urandom_range(7) == 0 ? region_length[region]
                              : $urandom_range(region_length[region]);
      region_offset[region] = offset;
      offset += (region_length[region] + 7 + 8 * $urandom_range(64)) & ~32'd7;
    end
  endtask

  initial begin
    int seed;
    int count;
    int cycles;
    int passed;
    int unsigned bytes;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", count)) count = 40;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    errors = 0;
    cases_run = 0;

    clear                = 1'b0;
    open_valid           = 1'b0;
    open_region          = '0;
    open_position        = '0;
    port_enable          = '0;
    integer_uses_data    = 1'b0;
    copy_uses_dictionary = 1'b0;
    read_request_ready   = 1'b0;
    read_data_valid      = 1'b0;
    read_data_stream     = '0;
    read_data            = '0;
    chunk_pop            = '0;
    stream_area_base     = '0;
    for (int region = 0; region < REGIONS; region++) begin
      stream_offset[region] = '0;
      stream_length[region] = '0;
      region_used[region]   = 1'b0;
    end
    quiet_settings();
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(2);

    // One 512-byte access arriving at 16 bytes a cycle into the DATA region
    area_base = 32'h0400_0000;
    region_used = '{0, 0, 1, 0};
    region_offset = '{0, 0, 32'h2000, 0};
    region_length = '{0, 0, 512, 0};
    region_start = '{0, 0, 0, 0};
    requests_wanted = 1;
    run_case("one_access_16_bytes", 0, cycles);
    requests_wanted = -1;

    // The copy port on a long stream with reads answered at once
    region_length = '{0, 0, 65536, 0};
    run_case("copy_64_kib", 0, cycles);
    if (65536.0 / cycles < COPY_RATE) begin
      $display("FAIL copy_64_kib_rate: %0.2f bytes a cycle, under %0.1f", 65536.0 / cycles, COPY_RATE);
      errors++;
    end else begin
      $display("PASS copy_64_kib_rate: %0.2f bytes a cycle", 65536.0 / cycles);
    end

    // Consumers that stop for 3,000 of every 5,000 cycles while reads keep coming
    region_used   = '{1, 1, 1, 0};
    region_offset = '{8, 20000, 40000, 0};
    region_length = '{18000, 19000, 30000, 0};
    region_start  = '{5, 3001, 7, 0};
    hold_every  = 5000;
    hold_cycles = 3000;
    run_case("held_consumers", 0, cycles);
    quiet_settings();

    // Empty streams and positions at the end of their stream ask for nothing
    region_used   = '{1, 1, 1, 0};
    region_offset = '{0, 64, 128, 0};
    region_length = '{0, 40, 17, 0};
    region_start  = '{0, 40, 16, 0};
    run_case("stream_ends", 0, cycles);

    // Drawn cases over the three routings
    for (int index = 0; index < count; index++) begin
      int    routing;
      string kind;
      routing = index % 3;
      kind    = routing == 0 ? "direct" : routing == 1 ? "load" : "codes";
      random_settings();
      random_streams(routing, index % 4 == 0 ? 40000 : 3000);
      run_case($sformatf("random_%0d_%s", index, kind), routing, cycles);
    end

    passed = cases_run + 1 - errors;
    $display("%0d passed, %0d failed", passed, errors);
    $finish;
  end

endmodule
