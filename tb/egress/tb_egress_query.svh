// Query node: credits from what arrives on each link, and commands on the return link

  // Link state
  logic        node_synced     [2] = '{1'b0, 1'b0};
  logic        node_has_epoch  [2] = '{1'b0, 1'b0};
  logic [7:0]  node_epoch      [2] = '{8'h0, 8'h0};
  longint      node_highest    [2] = '{-1, -1};
  int          node_window     [2] = '{64, 64};
  logic        node_freeze     [2] = '{1'b0, 1'b0};
  logic [31:0] node_frozen     [2];
  logic        node_mute       [2] = '{1'b0, 1'b0};
  logic        node_hold_epoch [2] = '{1'b0, 1'b0};
  int          node_lose       [2] = '{0, 0};
  logic        node_resend     [2] = '{1'b0, 1'b0};
  longint      node_last_credit[2] = '{0, 0};
  logic [31:0] node_last_limit [2] = '{32'h0, 32'h0};
  longint      node_due_since  [2] = '{-1, -1};
  int          node_counted    [2] = '{0, 0};
  longint      node_last_counted [2] = '{0, 0};
  int          node_syncs      [2] = '{0, 0};
  int          node_bad        [2] = '{0, 0};
  int          node_epochs     [2] = '{0, 0};
  logic        node_waiting    [2] = '{1'b0, 1'b0};
  longint      node_last_resync[2] = '{0, 0};
  longint      turnaround_ps = 0;
  int          corrupt_next  = 0;
  longint      quiet_until   = QUIET_PS;
  logic        send_in_quiet = 1'b0;

  function automatic logic [31:0] node_limit(int link);
    if (node_freeze[link]) return node_frozen[link];
    return 32'(node_highest[link] + 1 + longint'(node_window[link]));
  endfunction

  task automatic node_receive(int link, logic [7:0] kind, logic [7:0] epoch, logic [31:0] number,
                              logic good);
    if (!good) begin
      node_bad[link]++;
      return;
    end

    // A sync frame of the epoch already held is a repeat, and it is answered again.
    if (kind == 8'd7) begin
      node_syncs[link]++;
      if (!node_synced[link] && node_has_epoch[link] && epoch == node_epoch[link]) return;
      if (!node_synced[link] || epoch != node_epoch[link]) begin
        node_waiting[link]   = 1'b0;
        node_synced[link]    = 1'b1;
        node_has_epoch[link] = 1'b1;
        node_epoch[link]     = epoch;
        node_highest[link]   = -1;
        node_epochs[link]++;
        note($sformatf("N %0d %0d epoch %0d", now_ps(), link, epoch));
      end
      node_resend[link] = 1'b1;
      return;
    end
    if (!node_synced[link] || epoch != node_epoch[link]) return;

    if (kind == 8'd6) begin
      if (longint'(number) - 1 > node_highest[link]) node_highest[link] = longint'(number) - 1;
    end else begin
      node_counted[link]++;
      node_last_counted[link] = now_ps();
      if (longint'(number) > node_highest[link]) node_highest[link] = longint'(number);
    end
    if (node_limit(link) != node_last_limit[link] && node_due_since[link] < 0)
      node_due_since[link] = now_ps();
  endtask

  always @(rx_frames_a) node_receive(0, rx_type_a, rx_epoch_a, rx_sequence_a, rx_good_a);
  always @(rx_frames_b) node_receive(1, rx_type_b, rx_epoch_b, rx_sequence_b, rx_good_b);

  // Commands
  typedef struct {
    logic [7:0]  kind;
    logic [7:0]  link_or_tag;
    logic [7:0]  epoch;
    logic [15:0] address;
    logic [31:0] value;
    string       label;
  } command_t;

  command_t commands [$];
  int       next_tag = 0;
  int       reads_sent = 0;

  task automatic register_write(logic [15:0] address, logic [31:0] value, string label = "write");
    command_t command = '{8'd2, 8'(next_tag), 8'd0, address, value, label};
    note($sformatf("C %0d %0d write %0d %0d 0 0 %s", now_ps(), next_tag, address, value, label));
    commands.push_back(command);
    next_tag = (next_tag + 1) % 256;
  endtask

  task automatic register_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                               int status = 0, string label = "read");
    command_t command = '{8'd3, 8'(next_tag), 8'd0, address, 32'd0, label};
    note($sformatf("C %0d %0d read %0d %0d %0d %0d %s", now_ps(), next_tag, address, expected, mask, status,
                   label));
    commands.push_back(command);
    next_tag = (next_tag + 1) % 256;
    reads_sent++;
  endtask

  // The query node forgets the link, as after its own reset, and asks for a new epoch until one comes
  task automatic node_resync(int link);
    command_t command = '{8'd4, 8'(link), node_epoch[link], 16'd0, 32'd0, "resync"};
    node_synced[link]      = 1'b0;
    node_waiting[link]     = 1'b1;
    node_last_resync[link] = now_ps();
    note($sformatf("Y %0d %0d epoch %0d", now_ps(), link, node_epoch[link]));
    commands.push_back(command);
  endtask

  task automatic raw_command(logic [7:0] kind, logic [7:0] link_or_tag, logic [7:0] epoch, logic [15:0] address,
                             logic [31:0] value, string label);
    command_t command = '{kind, link_or_tag, epoch, address, value, label};
    commands.push_back(command);
  endtask

  // Return link frames
  logic [3:0] tx_queue [$];
  logic [3:0] tx_nibble = 4'hC;
  int         tx_bit = 0;
  int         tx_remaining = 0;
  logic       tx_end_due = 1'b0;
  longint     tx_start;
  string      tx_text;
  string      tx_label;
  string      last_label = "";
  int         return_frames_sent = 0;
  logic       return_fault_done = 1'b0;

  function automatic logic [31:0] crc_bytes(logic [7:0] data [12]);
    logic [31:0] value = 32'hFFFF_FFFF;
    for (int index = 0; index < 12; index++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = (value >> 1) ^ ((value[0] ^ data[index][bit_index]) ? 32'hEDB8_8320 : 32'h0);
    return value ^ 32'hFFFF_FFFF;
  endfunction

  task automatic queue_frame(command_t command);
    logic [7:0]  body [12];
    logic [31:0] crc;
    logic [7:0]  frame [20];
    logic        corrupt = corrupt_next > 0;

    body = '{command.kind, command.link_or_tag, command.epoch, 8'h00, command.address[7:0], command.address[15:8],
             8'h00, 8'h00, command.value[7:0], command.value[15:8], command.value[23:16], command.value[31:24]};
    crc = crc_bytes(body);

    // The bit is flipped after the CRC is taken, so the frame fails its own check
    if (corrupt) begin
      corrupt_next--;
      body[8] ^= 8'h04;
    end

    // Planted fault: one frame is corrupted the same way but logged as good
    if (plant == "return" && now_ps() > plant_after_ps && !return_fault_done) begin
      return_fault_done = 1'b1;
      body[8] ^= 8'h04;
    end

    for (int index = 0; index < 4; index++) frame[index] = 8'h55;
    for (int index = 0; index < 12; index++) frame[4 + index] = body[index];
    for (int index = 0; index < 4; index++) frame[16 + index] = crc[8 * index +: 8];
    for (int index = 0; index < 20; index++) begin
      tx_queue.push_back(frame[index][7:4]);
      tx_queue.push_back(frame[index][3:0]);
    end
    repeat (8) tx_queue.push_back(4'hC);
    tx_remaining = 40;
    tx_label     = command.label;
    tx_text = $sformatf("%0d %0d %0d %0d %0d %0d %s", command.kind, command.link_or_tag, command.epoch,
                        command.address, command.value, corrupt, command.label);
  endtask

  function automatic logic credit_due(int link);
    if (!node_synced[link] || node_mute[link] || node_hold_epoch[link]) return 1'b0;
    if (node_resend[link]) return 1'b1;
    if (now_ps() - node_last_credit[link] >= REPEAT_PS) return 1'b1;
    return node_limit(link) != node_last_limit[link] && node_due_since[link] >= 0
           && now_ps() - node_due_since[link] >= turnaround_ps;
  endfunction

  int credit_turn = 0;

  task automatic node_pick();
    // One command may be sent inside the quiet time on purpose, to probe a receiver held in reset
    if (now_ps() < quiet_until) begin
      if (send_in_quiet && commands.size() > 0) begin
        queue_frame(commands.pop_front());
        send_in_quiet = 1'b0;
      end
      return;
    end

    // Credits go ahead of commands, and a lost one is never put on the pins
    for (int step = 0; step < 2; step++) begin
      int link = (credit_turn + step) % 2;
      if (credit_due(link)) begin
        command_t credit = '{8'd1, 8'(link), node_epoch[link], 16'd0, node_limit(link), "credit"};
        credit_turn = 1 - link;
        node_last_credit[link] = now_ps();
        node_last_limit[link]  = credit.value;
        node_resend[link]      = 1'b0;
        node_due_since[link]   = -1;
        if (node_lose[link] > 0) begin
          node_lose[link]--;
          note($sformatf("L %0d 1 %0d %0d 0 %0d", now_ps(), link, credit.epoch, credit.value));
          continue;
        end
        queue_frame(credit);
        return;
      end
    end

    for (int link = 0; link < 2; link++)
      if (node_waiting[link] && now_ps() - node_last_resync[link] >= REPEAT_PS) begin
        command_t request = '{8'd4, 8'(link), node_epoch[link], 16'd0, 32'd0, "resync"};
        node_last_resync[link] = now_ps();
        queue_frame(request);
        return;
      end

    if (commands.size() > 0) queue_frame(commands.pop_front());
  endtask

  // Data changes half a bit after each forwarded clock edge, so every edge is in the middle of its eye
  always @(ret_clk_quarter) begin
    if (tx_bit == 0) begin
      if (tx_end_due) begin
        note($sformatf("R %0d %0d %s", tx_start, now_ps(), tx_text));
        return_frames_sent++;
        last_label = tx_label;
        tx_end_due = 1'b0;
      end
      if (tx_queue.size() == 0) node_pick();
      if (tx_queue.size() > 0) begin
        tx_nibble = tx_queue.pop_front();
        if (tx_remaining > 0) begin
          if (tx_remaining == 40) tx_start = now_ps();
          tx_remaining--;
          if (tx_remaining == 0) tx_end_due = 1'b1;
        end
      end else begin
        tx_nibble = 4'hC;
      end
    end
    ret_data = tx_nibble[3 - tx_bit];
    tx_bit   = (tx_bit + 1) % 4;
  end

  // Return pin capture, for the model's own return frame parser
  logic [511:0] return_line;
  int           return_fill = 0;
  longint       return_line_time;

  always @(ret_clk) begin
    if (return_fill == 0) return_line_time = now_ps();
    return_line = {return_line[503:0], 7'd0, ret_data};
    return_fill++;
    if (return_fill == 64) begin
      $fwrite(return_capture, "%0d %0128h\n", return_line_time, return_line);
      return_fill = 0;
    end
  end

  // The capture ends with a short line, so that every bit on the pin before
  // the end is in it. A frame still on the pin is noted, and the checker
  // expects it cut, complete, or not begun at the capture's end.
  task automatic close_return_capture();
    if (return_fill > 0) begin
      $fwrite(return_capture, "%0d ", return_line_time);
      for (int sample = return_fill - 1; sample >= 0; sample--)
        $fwrite(return_capture, "%02h", return_line[8 * sample +: 8]);
      $fwrite(return_capture, "\n");
    end
    $fflush(return_capture);
    if (tx_remaining < 40 && (tx_remaining > 0 || tx_end_due))
      note($sformatf("E %0d %s", tx_start, tx_text));
  endtask
