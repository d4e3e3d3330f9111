// Read request pool and the bank-aware choice of the next read
//
// Requests leave the request FIFO into a pool of eight kept in arrival
// order, and only the oldest of each source and stream may go, so a stream's
// words arrive in order. Among those we prefer a request that needs no row
// change in the bank in use, then the stream with the most words waiting,
// whose region is the emptiest because a cursor only asks for room it has.
// The choice takes four pipelined cycles and starts again after every take
// and every change of the bank in use.
module sdram_reads (
  input  logic         clk,
  input  logic         reset,

  // Request FIFO, read side
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [3:0]   request_source,
  input  logic [1:0]   request_stream,
  input  logic         request_patch,
  input  logic [26:4]  request_address,
  input  logic [5:0]   request_words,

  // Engine
  output logic         read_wanted,
  output logic         read_access_valid,
  output logic [26:4]  read_access_address,
  output logic [11:4]  read_access_last,
  output logic [6:0]   read_access_tag,
  input  logic         read_access_take,
  input  logic         bank_change,
  input  logic         bank_in_use_valid,
  input  logic [1:0]   bank_in_use,
  input  logic [12:0]  row_in_use,
  input  logic         reads_idle,
  input  logic         read_word_done,
  output logic         read_discard,

  // Read FIFO room and core reset, both seen in this domain
  input  logic [9:0]   read_free,
  input  logic         core_in_reset
);

  localparam int POOL  = 8;
  localparam int INDEX = $clog2(POOL);

  typedef struct packed {
    logic [6:0]  tag;
    logic [26:4] address;
    logic [5:0]  words;
    logic [11:4] last;
    logic [8:0]  waiting;
  } entry_t;

  entry_t [POOL-1:0] pool;
  logic [POOL-1:0]  occupied;
  logic [INDEX-1:0] winner;

  // Arrival register. A request that would run past its 4 KiB row is cut
  // at the row's end.
  logic       incoming_valid;
  entry_t     incoming;
  logic [8:0] request_end;
  logic       insert;

  assign request_end   = {1'b0, request_address[11:4]} + 9'(request_words) - 9'd1;
  assign request_ready = !reset && !core_in_reset && (!incoming_valid || insert);

  // A request joins the pool no sooner than a cycle after it arrives, so
  // that its stream is compared with the pool from registers
  logic incoming_settled;

  always_ff @(posedge clk)
    if (reset || core_in_reset) begin
      incoming_valid   <= 1'b0;
      incoming_settled <= 1'b0;
    end else begin
      if (request_ready) incoming_valid <= request_valid;
      incoming_settled <= incoming_valid && !request_ready;
    end

  always_ff @(posedge clk)
    if (request_ready) begin
      incoming.tag     <= {request_patch, request_stream, request_source};
      incoming.address <= request_address;
      incoming.words   <= request_end[8] ? 6'(9'd256 - {1'b0, request_address[11:4]}) : request_words;
      incoming.last    <= request_end[8] ? 8'hFF : request_end[7:0];
      incoming.waiting <= 9'(request_words);
    end

  // Pool update: a removal one cycle after the take closes the gap, and the
  // new request joins at the tail. The filled entries are a thermometer code
  // and the entries that move down are decoded at the take, so that the
  // update starts from flops. A new request adds its words to the older
  // requests of its stream a cycle after it joins, which only delays a
  // preference.
  logic            remove;
  logic [POOL-1:0] shift;
  logic [POOL-1:0] place;

  always_ff @(posedge clk)
    if (reset) remove <= 1'b0;
    else remove <= read_access_take;

  // The winner's fields are offered from registers. A read offered in one
  // cycle is taken in the next, and neither the entry nor its place can
  // change in between, because that needs a removal.
  logic [INDEX-1:0] offer_index;
  logic [26:4]      offer_address;
  logic [11:4]      offer_last;
  logic [6:0]       offer_tag;
  logic [5:0]       offer_words;

  always_ff @(posedge clk) begin
    offer_index   <= winner;
    offer_address <= pool[winner].address;
    offer_last    <= pool[winner].last;
    offer_tag     <= pool[winner].tag;
    offer_words   <= pool[winner].words;
  end

  always_ff @(posedge clk)
    if (read_access_take)
      for (int i = 0; i < POOL; i++) shift[i] <= i >= int'(offer_index) && i < POOL - 1;

  assign insert = incoming_settled && (!occupied[POOL - 1] || remove);

  // First free entry as a one-hot code, with a top bit for a full pool, so
  // that the place of a new request is one gate from flops
  logic [POOL:0] tail;

  always_ff @(posedge clk)
    if (reset || core_in_reset) tail <= 1;
    else if (insert && !remove) tail <= tail << 1;
    else if (remove && !insert) tail <= tail >> 1;

  always_comb
    for (int i = 0; i < POOL; i++)
      place[i] = incoming_settled && (remove ? tail[i + 1] : tail[i]);

  // Which entries, where they land, share the new request's stream
  logic [POOL-1:0] same_stream;
  logic [POOL-1:0] landed_match;
  logic [POOL-1:0] add_hit;
  logic [8:0]      add_words;

  // The comparison is registered, so it lags the pool by a cycle. No
  // request joined in that cycle, and an entry that moved down is followed.
  logic [POOL-1:0] same_before;
  logic            removed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++) same_before[i] <= pool[i].tag[5:0] == incoming.tag[5:0];
    removed <= remove;
  end

  always_comb
    for (int i = 0; i < POOL; i++)
      if (i < POOL - 1 && removed && shift[i]) same_stream[i] = same_before[i + 1];
      else same_stream[i] = same_before[i];

  always_comb
    for (int i = 0; i < POOL; i++)
      if (i < POOL - 1 && remove && shift[i]) landed_match[i] = same_stream[i + 1];
      else landed_match[i] = same_stream[i];

  // The entries that stay older than the new request are known from flops,
  // one set for an entry that moves down and one for an entry that stays.
  logic [POOL-1:0] older_moved;
  logic [POOL-1:0] older_kept;

  always_comb
    for (int i = 0; i < POOL; i++) begin
      logic moved;
      logic above;
      moved          = i < POOL - 1 && remove && shift[i];
      above          = i < POOL - 1 && occupied[i + 1];
      older_moved[i] = incoming_settled && moved && above;
      older_kept[i]  = incoming_settled && !moved && (remove ? above : occupied[i] && !occupied[POOL - 1]);
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++)
      add_hit[i] <= !reset && ((older_moved[i] && same_stream[(i + 1) % POOL]) || (older_kept[i] && same_stream[i]));
    add_words <= incoming.waiting;
  end

  // Older entries of the same stream, one bit per older slot. The bits move
  // with the entries, so the oldest request of each stream is known without
  // comparing tags in the choice.
  logic [POOL-1:0] older [POOL];

  always_ff @(posedge clk)
    for (int i = 0; i < POOL; i++)
      for (int j = 0; j < POOL; j++)
        if (j >= i) older[i][j] <= 1'b0;
        else if (place[i]) older[i][j] <= landed_match[j];
        else if (i < POOL - 1 && remove && shift[i]) older[i][j] <= shift[j] ? older[i + 1][j + 1] : older[i + 1][j];

  entry_t [POOL-1:0] grown;

  always_comb
    for (int i = 0; i < POOL; i++) begin
      grown[i] = pool[i];
      grown[i].waiting = pool[i].waiting + (add_hit[i] ? add_words : 9'd0);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < POOL; i++)
      if (place[i]) pool[i] <= incoming;
      else if (i < POOL - 1 && remove && shift[i]) pool[i] <= grown[i + 1];
      else pool[i] <= grown[i];

  always_ff @(posedge clk)
    if (reset || core_in_reset) occupied <= '0;
    else if (insert && !remove) occupied <= {occupied[POOL-2:0], 1'b1};
    else if (remove && !insert) occupied <= {1'b0, occupied[POOL-1:1]};

  // Whether an entry needs no row change in the bank in use. The test is
  // registered and follows the pool update of its cycle, which leaves it
  // exact, because a change of the bank in use restarts the choice anyway.
  function automatic logic clean_for(logic [26:12] bank_row);
    return !bank_in_use_valid || bank_row[13:12] != bank_in_use || bank_row[26:14] == row_in_use;
  endfunction

  logic [POOL-1:0] clean_before;
  logic            clean_incoming;
  logic [POOL-1:0] placed;
  logic [POOL-1:0] clean;

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++) clean_before[i] <= clean_for(pool[i].address[26:12]);
    clean_incoming <= clean_for(incoming.address[26:12]);
    placed         <= place;
  end

  always_comb
    for (int i = 0; i < POOL; i++)
      if (placed[i]) clean[i] = clean_incoming;
      else if (i < POOL - 1 && removed && shift[i]) clean[i] = clean_before[i + 1];
      else clean[i] = clean_before[i];

  // Stage 1: which entries may go and how much they want it. The words
  // waiting are compared in steps of eight to keep the comparators short.
  logic [7:0] score [POOL];

  always_ff @(posedge clk)
    for (int i = 0; i < POOL; i++)
      score[i] <= {occupied[i] && older[i] == '0, clean[i], pool[i].waiting[8:3]};

  // Stages 2 to 4: pairwise, the older entry wins a tie
  logic [7:0]       pair_score [POOL / 2];
  logic [INDEX-1:0] pair_index [POOL / 2];
  logic [7:0]       quad_score [POOL / 4];
  logic [INDEX-1:0] quad_index [POOL / 4];
  logic             best_first;

  always_ff @(posedge clk) begin
    for (int p = 0; p < POOL / 2; p++)
      if (score[2 * p + 1] > score[2 * p]) begin
        pair_score[p] <= score[2 * p + 1];
        pair_index[p] <= INDEX'(2 * p + 1);
      end else begin
        pair_score[p] <= score[2 * p];
        pair_index[p] <= INDEX'(2 * p);
      end

    for (int q = 0; q < POOL / 4; q++)
      if (pair_score[2 * q + 1] > pair_score[2 * q]) begin
        quad_score[q] <= pair_score[2 * q + 1];
        quad_index[q] <= pair_index[2 * q + 1];
      end else begin
        quad_score[q] <= pair_score[2 * q];
        quad_index[q] <= pair_index[2 * q];
      end

    if (quad_score[1] > quad_score[0]) begin
      best_first <= quad_score[1][7];
      winner     <= quad_index[1];
    end else begin
      best_first <= quad_score[0][7];
      winner     <= quad_index[0];
    end
  end

  // A result counts only if it was built after the last removal and the
  // last change of the bank in use
  logic [2:0] fresh;

  always_ff @(posedge clk)
    if (reset || remove || bank_change) fresh <= '0;
    else if (fresh != 3'd4) fresh <= fresh + 3'd1;

  // Room in the read FIFO for the largest request and every word in flight
  // The reservation and the room flag lag a take by two cycles, which is
  // harmless because the next choice comes at least five cycles after it.
  logic [9:0] reserved;
  logic       room;
  logic [5:0] taken_words;
  logic       wanted;

  always_ff @(posedge clk)
    if (reset) begin
      reserved    <= '0;
      room        <= 1'b0;
      taken_words <= '0;
      wanted      <= 1'b0;
    end else begin
      taken_words <= read_access_take ? offer_words : 6'd0;
      reserved    <= reserved + 10'(taken_words) - 10'(read_word_done);
      room        <= read_free >= reserved + 10'd32;
      wanted      <= occupied[0] && room && !read_discard;
    end

  // Words of reads issued before a core reset are dropped until the engine
  // has no read left, so none reaches a lane of the new epoch.
  always_ff @(posedge clk)
    if (reset) read_discard <= 1'b0;
    else if (core_in_reset) read_discard <= 1'b1;
    else if (reads_idle) read_discard <= 1'b0;

  assign read_wanted         = wanted;
  assign read_access_valid   = read_wanted && fresh == 3'd4 && best_first && !remove && !bank_change;
  assign read_access_address = offer_address;
  assign read_access_last    = offer_last;
  assign read_access_tag     = offer_tag;

endmodule
