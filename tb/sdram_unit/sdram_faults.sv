// The sdram unit with one fault planted at its ports, chosen by +fault=NAME
module sdram_faults #(
  parameter int POWER_UP_CYCLES  = 12_500,
  parameter int REFRESH_INTERVAL = 976
) (
  input  logic         clk_sdram,
  input  logic         sdram_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         stripe_valid,
  output logic         stripe_ready,
  input  logic [71:0]  stripe_data,
  output logic         token_valid,
  input  logic         token_ready,
  output logic         token_buffer,
  input  logic         freeze_valid,
  output logic         freeze_ready,
  input  logic         ingress_in_reset,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [3:0]   request_source,
  input  logic [1:0]   request_stream,
  input  logic         request_patch,
  input  logic [26:0]  request_address,
  input  logic [5:0]   request_words,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic [3:0]   read_source,
  output logic [1:0]   read_stream,
  output logic         read_patch,
  output logic         read_last,
  output logic         event_valid,
  input  logic         event_ready,
  output logic         event_dropped,
  output logic         event_buffer,
  output logic [31:0]  event_stripe,
  output logic [31:0]  event_length,
  output logic [7:0]   event_cause,
  output logic [23:0]  event_frame,
  output logic         memory_lost,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic         release_buffer,
  output logic [3:0]   buffer_state,
  output logic [3:0]   busy_count,
  output logic [3:0]   cycle_count,
  output logic [3:0]   write_count,
  output logic [3:0]   read_count,
  output logic         sd_cke,
  output logic         sd_cs_n,
  output logic         sd_ras_n,
  output logic         sd_cas_n,
  output logic         sd_we_n,
  output logic [1:0]   sd_ba,
  output logic [12:0]  sd_a,
  output logic [7:0]   sd_dqm,
  output logic [63:0]  sd_dq_out,
  output logic [63:0]  sd_dq_oe_n,
  input  logic [63:0]  sd_dq_in
);

  string fault;

  initial if (!$value$plusargs("fault=%s", fault)) fault = "";

  logic         unit_token_valid;
  logic         unit_token_ready;
  logic         unit_token_buffer;
  logic [127:0] unit_read_data;
  logic         unit_event_valid;
  logic         unit_event_ready;
  logic [7:0]   unit_event_cause;
  logic         unit_memory_lost;
  logic         unit_request_ready;
  logic         unit_cs_n;
  logic         unit_ras_n;
  logic         unit_cas_n;
  logic         unit_we_n;
  logic         unit_read_last;
  logic [3:0]   unit_buffer_state;
  logic [3:0]   unit_busy_count;

  sdram #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL)
  ) unit (
    .token_valid (unit_token_valid),
    .token_ready (unit_token_ready),
    .token_buffer(unit_token_buffer),
    .read_data   (unit_read_data),
    .event_valid (unit_event_valid),
    .event_ready (unit_event_ready),
    .event_cause (unit_event_cause),
    .memory_lost (unit_memory_lost),
    .request_ready(unit_request_ready),
    .sd_cs_n     (unit_cs_n),
    .sd_ras_n    (unit_ras_n),
    .sd_cas_n    (unit_cas_n),
    .sd_we_n     (unit_we_n),
    .read_last   (unit_read_last),
    .buffer_state(unit_buffer_state),
    .busy_count  (unit_busy_count),
    .*
  );

  // read_word: one bit of the 1000th read word is flipped
  int read_words = 0;

  always @(posedge clk_core) if (read_valid && read_ready) read_words++;

  assign read_data = unit_read_data ^ (fault == "read_word" && read_words == 999 ? 128'h20 : 128'h0);

  // read_last: the 500th read word has its last flag inverted
  assign read_last = unit_read_last ^ (fault == "read_last" && read_words == 499);

  // buffer_state: every buffer shows as free
  assign buffer_state = fault == "buffer_state" ? 4'd0 : unit_buffer_state;

  // busy_count: the busy counter never moves
  assign busy_count = fault == "busy_count" ? 4'd0 : unit_busy_count;

  // drop_cause: a stripe dropped for a lost clock is reported as out of order
  assign event_cause = fault == "drop_cause" && event_dropped && unit_event_cause == 8'd10 ? 8'd11 : unit_event_cause;

  // event_lost: the third stripe event is taken here and never reaches the core
  int  events = 0;
  bit  swallow;

  assign swallow          = fault == "event_lost" && events == 2;
  assign event_valid      = unit_event_valid && !swallow;
  assign unit_event_ready = swallow ? 1'b1 : event_ready;

  always @(posedge clk_core) if (unit_event_valid && unit_event_ready) events++;

  // token_twice: the first token is handed out a second time.
  // early_token: a token for buffer 0 is handed out at 50 us, before the
  // memory is initialised.
  bit token_seen  = 1'b0;
  bit token_again = 1'b0;
  bit token_saved = 1'b0;
  bit early_done  = 1'b0;

  always @(posedge clk_sdram) begin
    if (unit_token_valid && unit_token_ready && !token_seen) begin
      token_seen  <= 1'b1;
      token_again <= fault == "token_twice";
      token_saved <= unit_token_buffer;
    end else if (fault == "early_token" && !early_done && $realtime > 50_000.0) begin
      early_done  <= 1'b1;
      token_again <= 1'b1;
    end else if (token_again && !unit_token_valid && token_ready) begin
      token_again <= 1'b0;
    end
  end

  assign token_valid      = unit_token_valid || token_again;
  assign token_buffer     = unit_token_valid ? unit_token_buffer : token_saved;
  assign unit_token_ready = token_ready;

  // accept_in_reset: the request port shows ready while the core is in reset
  assign request_ready = unit_request_ready || (fault == "accept_in_reset" && core_reset);

  // memory_lost: the level never rises
  assign memory_lost = fault == "memory_lost" ? 1'b0 : unit_memory_lost;

  // refresh: two refreshes in a row after 500 us become NOPs at the pins
  int  refreshes = 0;
  bit  late = 1'b0;
  bit  refresh_command;

  assign refresh_command = !unit_cs_n && !unit_ras_n && !unit_cas_n && unit_we_n;

  always @(posedge clk_sdram) begin
    late <= $realtime > 500_000.0;
    if (refresh_command && late) refreshes++;
  end

  // command_in_reset: the last command before an sdram reset stays on the
  // pins until the reset ends, as pin registers on a stopped clock would
  logic [2:0] last_strobes = 3'b111;
  bit         replay;

  always @(posedge clk_sdram)
    if (!sdram_reset && !unit_cs_n && {unit_ras_n, unit_cas_n, unit_we_n} != 3'b111)
      last_strobes <= {unit_ras_n, unit_cas_n, unit_we_n};

  assign replay = fault == "command_in_reset" && sdram_reset && last_strobes != 3'b111;

  assign sd_cs_n = replay ? 1'b0
                 : unit_cs_n || (fault == "refresh" && refresh_command && late && refreshes < 2);
  assign {sd_ras_n, sd_cas_n, sd_we_n} = replay ? last_strobes : {unit_ras_n, unit_cas_n, unit_we_n};

endmodule
