// Frame FIFO writers and register responses, as the assembler would drive them

  logic [71:0] words_a [MAX_WORDS];
  logic [71:0] words_b [MAX_WORDS];
  int          word_count [2] = '{0, 0};

  task automatic load_frames();
    int sizes;
    sizes = $fopen({out_dir, "/sizes.txt"}, "r");
    if (sizes == 0) $fatal(1, "cannot open %s/sizes.txt", out_dir);
    if ($fscanf(sizes, "%d %d", word_count[0], word_count[1]) != 2) $fatal(1, "bad sizes.txt");
    $fclose(sizes);
    if (word_count[0] > MAX_WORDS || word_count[1] > MAX_WORDS) $fatal(1, "frame files over %0d words", MAX_WORDS);
    if (word_count[0] > 0) $readmemh({out_dir, "/link_a.hex"}, words_a, 0, word_count[0] - 1);
    if (word_count[1] > 0) $readmemh({out_dir, "/link_b.hex"}, words_b, 0, word_count[1] - 1);
  endtask

  function automatic logic [71:0] file_word(int link, int index);
    return link == 0 ? words_a[index] : words_b[index];
  endfunction

  // Link state as the core sees it
  logic [1:0] synced_meta = '0, synced_core = '0;
  always @(posedge clk_core) begin
    synced_meta <= egress_synced;
    synced_core <= synced_meta;
  end

  // Register responses are taken from control and placed on a link at once
  typedef struct {
    logic [15:0] address;
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] data;
  } response_t;

  response_t responses_a [$];
  response_t responses_b [$];
  int        responses_taken = 0;
  int        response_gap_percent = 0;

  always @(posedge clk_core) begin
    if (response_valid && core_reset) fail("response offered while the core is in reset");
    if (response_valid && response_ready && !core_reset) begin
      automatic response_t response = '{response_address, response_tag, response_status, response_data};
      automatic int        link     = synced_core[0] ? 0 : 1;
      if (link == 0) responses_a.push_back(response);
      else           responses_b.push_back(response);
      responses_taken++;
      note($sformatf("Q %0d %0d %0d %0d %0d %0d %0d", now_ps(), response_tag, response_address,
                     response_status, response_data, link, synced_core[0]));
    end
    response_ready <= !core_sync[0] && $urandom_range(99) >= response_gap_percent;
  end

  // Frame writers
  logic   source_enable = 1'b0;
  logic   source_pause [2] = '{1'b0, 1'b0};
  logic   pause_after_close [2] = '{1'b0, 1'b0};
  int     gap_percent = 0;
  int     source_word [2] = '{0, 0};
  int     source_frame [2] = '{0, 0};
  int     frames_written [2] = '{0, 0};
  logic   in_frame [2] = '{1'b0, 1'b0};
  logic   response_frame [2] = '{1'b0, 1'b0};
  int     response_index [2] = '{0, 0};
  logic [71:0] response_words [2][3];
  logic [7:0]  response_tag_of [2];
  int     words_sent [2] = '{0, 0};
  longint frame_first [2] = '{0, 0};
  int     reset_age [2] = '{0, 0};
  logic   ready_reported [2] = '{1'b0, 1'b0};
  logic   core_reported [2] = '{1'b0, 1'b0};
  longint first_after_reset [2] = '{-1, -1};
  string  first_label [2] = '{"core", "core"};

  function automatic logic source_done(int link);
    return source_word[link] >= word_count[link] && !in_frame[link];
  endfunction

  function automatic logic [71:0] current_word(int link);
    if (response_frame[link]) return response_words[link][response_index[link]];
    return file_word(link, source_word[link]);
  endfunction

  function automatic string frame_name(int link);
    return response_frame[link] ? $sformatf("r%0d", response_tag_of[link]) : $sformatf("%0d", source_frame[link]);
  endfunction

  task automatic skip_file_frame(int link);
    while (source_word[link] < word_count[link] && !file_word(link, source_word[link])[71]) source_word[link]++;
    source_word[link]++;
    source_frame[link]++;
  endtask

  task automatic start_frame(int link);
    response_t response;
    logic      have_response = 1'b0;
    if (link == 0 && responses_a.size() > 0) begin
      response = responses_a.pop_front();
      have_response = 1'b1;
    end
    if (link == 1 && responses_b.size() > 0) begin
      response = responses_b.pop_front();
      have_response = 1'b1;
    end

    if (have_response) begin
      response_frame[link]    = 1'b1;
      response_index[link]    = 0;
      response_tag_of[link]   = response.tag;
      response_words[link][0] = {8'h01, 32'h0, 8'h00, 16'd8, 8'd4};
      response_words[link][1] = {8'h02, 64'h0};
      response_words[link][2] = {8'h80, response.data, response.status, response.tag, response.address};
      in_frame[link]          = 1'b1;
      words_sent[link]        = 0;
      return;
    end

    if (source_enable && !source_pause[link] && source_word[link] < word_count[link]) begin
      if (file_word(link, source_word[link])[71:64] != 8'h01)
        $fatal(1, "link %0d word %0d is not a frame header", link, source_word[link]);
      response_frame[link] = 1'b0;
      in_frame[link]       = 1'b1;
      words_sent[link]     = 0;
    end
  endtask

  task automatic source_step(int link);
    logic ready = frame_ready[link] || (plant == "ready" && link == 0 && egress_a_reset);
    logic transfer = frame_valid[link] && ready;
    logic link_reset = link == 0 ? egress_a_reset : egress_b_reset;

    // Acceptance while the logic behind the port is in reset
    if (!link_reset && reset_age[link] > 0) begin
      first_after_reset[link] = 0;
      first_label[link] = "egress";
    end
    reset_age[link] = link_reset ? reset_age[link] + 1 : 0;
    if (ready && core_reset && !core_reported[link]) begin
      fail($sformatf("frame port %s ready while the core is in reset", link == 0 ? "A" : "B"));
      core_reported[link] = 1'b1;
    end
    if (!core_reset) core_reported[link] = 1'b0;
    if (ready && reset_age[link] > 4 && !ready_reported[link]) begin
      fail($sformatf("frame port %s ready %0d core cycles into the egress reset", link == 0 ? "A" : "B",
                     reset_age[link]));
      ready_reported[link] = 1'b1;
    end
    if (reset_age[link] == 0) ready_reported[link] = 1'b0;

    if (transfer) begin
      if (first_after_reset[link] == 0) begin
        first_after_reset[link] = now_ps();
        note($sformatf("A %0d %0d %s", now_ps(), link, first_label[link]));
      end
      if (words_sent[link] == 0) frame_first[link] = now_ps();
      words_sent[link]++;
      if (current_word(link)[71]) begin
        note($sformatf("W %0d %0d %s %0d", now_ps(), link, frame_name(link), frame_first[link]));
        frames_written[link]++;
        in_frame[link] = 1'b0;
        if (pause_after_close[link] && !response_frame[link]
            && file_word(link, source_word[link] + 1 - words_sent[link])[7:0] == 8'd3)
          source_pause[link] = 1'b1;
        if (!response_frame[link]) source_frame[link]++;
      end
      if (response_frame[link]) response_index[link]++;
      else                      source_word[link]++;
    end

    // The writer is part of the core domain, so a core reset abandons its frame
    if (core_sync[0]) begin
      if (in_frame[link] && words_sent[link] > 0) begin
        note($sformatf("X %0d %0d %s", now_ps(), link, frame_name(link)));
        if (!response_frame[link]) skip_file_frame(link);
      end
      if (in_frame[link] && response_frame[link] && words_sent[link] == 0)
        note($sformatf("X %0d %0d %s", now_ps(), link, frame_name(link)));
      while (link == 0 && responses_a.size() > 0)
        note($sformatf("X %0d 0 r%0d", now_ps(), responses_a.pop_front().tag));
      while (link == 1 && responses_b.size() > 0)
        note($sformatf("X %0d 1 r%0d", now_ps(), responses_b.pop_front().tag));
      in_frame[link] = 1'b0;
      words_sent[link] = 0;
      first_after_reset[link] = 0;
      first_label[link] = "core";
      frame_valid[link] <= 1'b0;
      return;
    end

    if (!in_frame[link]) start_frame(link);
    if (!in_frame[link]) begin
      frame_valid[link] <= 1'b0;
      return;
    end
    if (frame_valid[link] && !transfer) return;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      frame_valid[link] <= 1'b0;
      return;
    end
    frame_valid[link]   <= 1'b1;
    frame_data[link]    <= current_word(link);
  endtask

  always @(posedge clk_core) begin
    source_step(0);
    source_step(1);
  end
