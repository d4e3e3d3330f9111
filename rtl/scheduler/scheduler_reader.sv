// Descriptor reads of the scheduler's engines, as 16-byte units from any 8-byte boundary
//
// Every engine posts jobs of 1 to 32 units here, the highest engine first when
// two wait, and all of them share one stream of source 8. A job becomes one or
// two requests that stay inside a 4 KiB row, and a job that starts halfway into
// a word reads one word more so that the halves of neighbouring words can be
// joined. Units come back in job order on one bus with a valid per engine, and
// read data is never held back, so an engine takes a unit in every cycle that
// one comes.
module scheduler_reader #(
  parameter int ENGINES     = 4,
  parameter int JOBS        = 8,
  parameter int OUTSTANDING = 64
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,

  // Jobs: buffer in bit 23, byte offset in the buffer on an 8-byte boundary
  input  logic [ENGINES-1:0]        job_valid,
  output logic [ENGINES-1:0]        job_ready,
  input  logic [ENGINES-1:0][23:0]  job_address,
  input  logic [ENGINES-1:0][5:0]   job_units,

  // Read requests
  output logic                      request_valid,
  input  logic                      request_ready,
  output logic [26:0]               request_address,
  output logic [5:0]                request_words,

  // Read data of source 8
  input  logic                      data_valid,
  input  logic [127:0]              data,

  // Units in job order, and the engines with a job not yet answered
  output logic [ENGINES-1:0]        unit_valid,
  output logic [127:0]              unit,
  output logic [ENGINES-1:0]        pending
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int JOB_BITS    = $clog2(JOBS);
  localparam int COUNT       = $clog2(OUTSTANDING + 1);

  // Job choice. The engine to serve is picked a cycle ahead and the chosen
  // job is registered before it is split into requests, so no engine's job
  // logic reaches another engine's handshake or the request arithmetic.
  logic [ENGINE_BITS-1:0] choice;
  logic [ENGINE_BITS-1:0] grant;
  logic                   accept;
  logic                   take_job;
  logic                   taken;
  logic [ENGINE_BITS-1:0] taken_engine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]            taken_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]             taken_units;
  logic [6:0]             taken_words;
  logic                   issuing;
  logic [JOB_BITS:0]      job_count;

  always_comb begin
    choice = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (job_valid[engine]) choice = ENGINE_BITS'(engine);
  end

  // A stale grant in the cycle after a take is harmless, since no job is
  // accepted in that cycle
  always_ff @(posedge clk)
    grant <= choice;

  assign accept    = !taken && !issuing && job_count != (JOB_BITS + 1)'(JOBS) && !flush;
  // Ready does not wait for valid, so an engine acts on ready only with its
  // own valid, and no engine's valid reaches its own handshake through us
  always_comb
    for (int engine = 0; engine < ENGINES; engine++)
      job_ready[engine] = accept && grant == ENGINE_BITS'(engine);

  assign take_job = accept && job_valid[grant];

  always_ff @(posedge clk)
    if (rst || flush) taken <= 1'b0;
    else taken <= take_job;

  always_ff @(posedge clk)
    if (take_job) begin
      taken_engine  <= grant;
      taken_address <= job_address[grant];
      taken_units   <= job_units[grant];
    end

  assign taken_words = 7'(taken_units) + 7'(taken_address[3]);

  // Request side. The next request is formed a cycle before it is offered,
  // and it waits for room for the largest request rather than for its own size.
  logic                buffer;
  logic [22:4]         next_word;
  logic [6:0]          words_left;
  logic [COUNT-1:0]    outstanding;
  logic [8:0]          row_room;
  logic [5:0]          chunk;
  logic                offered;
  logic [5:0]          offered_words;
  logic                request_take;

  assign row_room = 9'd256 - {1'b0, next_word[11:4]};

  always_comb begin
    chunk = words_left > 7'd32 ? 6'd32 : 6'(words_left);
    if ({3'd0, chunk} > row_room) chunk = 6'(row_room);
  end

  assign request_valid   = offered && !flush;
  assign request_address = {buffer, 3'd0, next_word, 4'd0};
  assign request_words   = offered_words;
  assign request_take    = request_valid && request_ready;

  always_ff @(posedge clk)
    if (rst || flush) begin
      issuing <= 1'b0;
      offered <= 1'b0;
    end else if (taken) begin
      issuing    <= 1'b1;
      buffer     <= taken_address[23];
      next_word  <= taken_address[22:4];
      words_left <= taken_words;
    end else if (request_take) begin
      offered    <= 1'b0;
      next_word  <= next_word + 19'(offered_words);
      words_left <= words_left - 7'(offered_words);
      if (words_left == 7'(offered_words)) issuing <= 1'b0;
    end else if (issuing && !offered && 32'(outstanding) <= OUTSTANDING - 32) begin
      offered       <= 1'b1;
      offered_words <= chunk;
    end

  always_ff @(posedge clk)
    if (rst || flush) outstanding <= '0;
    else outstanding <= outstanding + (request_take ? COUNT'(offered_words) : '0) - COUNT'(data_valid);

  // Jobs waiting for data: engine and last word index
  logic [JOB_BITS-1:0]    job_write;
  logic [JOB_BITS-1:0]    job_read;
  logic [JOB_BITS-1:0]    read_next;
  logic [ENGINE_BITS-1:0] head_engine;
  logic [5:0]             head_last;
  logic [5:0]             received;
  logic                   job_done;

  ram_distributed #(.WIDTH(ENGINE_BITS + 6), .DEPTH(JOBS)) jobs (
    .clk,
    .write_enable (taken),
    .write_address(job_write),
    .write_data   ({taken_engine, 6'(taken_words - 7'd1)}),
    .read_address (job_read),
    .read_data    ({head_engine, head_last})
  );

  // The present job's split is kept in a register of its own, because it
  // steers all 128 bits of the unit
  logic [JOBS-1:0] splits;
  logic            split;

  assign read_next = job_read + JOB_BITS'(job_done);

  always_ff @(posedge clk)
    if (taken) splits[job_write] <= taken_address[3];

  always_ff @(posedge clk)
    if (taken && job_write == read_next) split <= taken_address[3];
    else split <= splits[read_next];

  assign job_done = data_valid && received == head_last;

  // Units leave through a register
  logic [63:0] previous;

  always_ff @(posedge clk)
    if (data_valid) previous <= data[127:64];

  always_ff @(posedge clk) begin
    unit_valid <= '0;
    if (!rst && !flush && data_valid && (received != 0 || !split)) unit_valid[head_engine] <= 1'b1;
    unit <= split ? {data[63:0], previous} : data;
  end

  always_ff @(posedge clk)
    if (rst || flush) begin
      job_write <= '0;
      job_read  <= '0;
      job_count <= '0;
      received  <= '0;
    end else begin
      if (taken) job_write <= job_write + 1'b1;
      if (job_done) job_read <= job_read + 1'b1;
      job_count <= job_count + (JOB_BITS + 1)'(take_job) - (JOB_BITS + 1)'(job_done);
      if (job_done) received <= '0;
      else if (data_valid) received <= received + 6'd1;
    end

  // Jobs of each engine in flight
  logic [ENGINES-1:0][JOB_BITS:0] engine_jobs;

  always_ff @(posedge clk)
    for (int engine = 0; engine < ENGINES; engine++)
      if (rst || flush) engine_jobs[engine] <= '0;
      else engine_jobs[engine] <= engine_jobs[engine]
                                + (JOB_BITS + 1)'(take_job && grant == ENGINE_BITS'(engine))
                                - (JOB_BITS + 1)'(job_done && head_engine == ENGINE_BITS'(engine));

  always_comb
    for (int engine = 0; engine < ENGINES; engine++)
      pending[engine] = engine_jobs[engine] != 0 || unit_valid[engine];

endmodule
