// SDRAM command engine: power-up, refresh, bank look-ahead and the pins
//
// One access is in its column phase (current) while the bank of the next one
// is precharged and activated behind it, so a row change in another bank
// costs nothing. Writes and reads alternate when both wait. Every command
// passes two pipeline registers and the pin registers, and read beats come
// back in the input registers seven cycles after the READ is chosen.
module sdram_engine #(
  parameter int POWER_UP_CYCLES  = 12_500,
  parameter int REFRESH_INTERVAL = 976,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 9,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 9,
  parameter int T_MRD            = 2
) (
  input  logic         clk,
  input  logic         reset,

  // Write accesses, one 512-byte block each, from the staging RAM
  input  logic         write_access_valid,
  input  logic [26:9]  write_access_block,
  input  logic [6:0]   write_access_words,
  output logic         write_access_take,
  output logic         staging_read,
  output logic [8:0]   staging_address,
  input  logic [63:0]  staging_data,
  output logic         writes_idle,

  // Read accesses from the request pool
  input  logic         read_wanted,
  input  logic         read_access_valid,
  input  logic [26:4]  read_access_address,
  input  logic [11:4]  read_access_last,
  input  logic [6:0]   read_access_tag,
  output logic         read_access_take,
  output logic         bank_change,
  output logic         bank_in_use_valid,
  output logic [1:0]   bank_in_use,
  output logic [12:0]  row_in_use,
  output logic         reads_idle,
  input  logic         read_discard,

  // Read words toward the read FIFO
  output logic         push_valid,
  output logic [135:0] push_data,
  output logic         read_word_done,

  // Initialised, and activity for the counters
  output logic         memory_ready,
  output logic         busy_cycle,
  output logic         write_burst,
  output logic         read_burst,

  // SDRAM pins, all registered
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

  localparam logic [12:0] MODE_VALUE = 13'h033;
  localparam int          READ_DELAY = 7;
  localparam int          RESTART_CYCLES = 16;

  typedef enum logic [3:0] {
    COMMAND_NOP,
    COMMAND_ACTIVE,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_PRECHARGE,
    COMMAND_PRECHARGE_ALL,
    COMMAND_REFRESH,
    COMMAND_MODE
  } command_e;

  typedef enum logic [2:0] {
    PHASE_POWER,
    PHASE_PRECHARGE,
    PHASE_REFRESH,
    PHASE_MODE,
    PHASE_RUN
  } phase_e;

  // Access of the look-ahead and column stages. A read access spans the
  // bursts from first to last of one row, a write covers the 64-byte bursts
  // of one block with the final burst masked beyond its last word.
  typedef struct packed {
    logic        write;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [5:0]  burst;
    logic [5:0]  last_burst;
    logic [1:0]  first_word;
    logic [1:0]  last_word;
    logic [2:0]  last_beat;
    logic [6:0]  tag;
  } access_t;

  phase_e      phase;
  logic [13:0] power_count;
  logic        power_done;
  logic        second_refresh;

  access_t     next;
  logic        next_valid;
  access_t     current;
  logic        current_valid;
  logic        last_was_write;

  logic [3:0]  bank_open;
  logic [3:0][12:0] bank_row;

  logic [9:0]  refresh_timer;
  logic [1:0]  refresh_pending;

  // Timers count the cycles until a command is allowed again. Each has a
  // registered ready flag so that the decision below starts from flops.
  localparam int TIMERS = 15;
  localparam int COLUMN_WAIT = 0, PRECHARGE_WAIT = 4, ACTIVATE_WAIT = 8;
  localparam int ACTIVATE_SPACING = 12, COMMAND_HOLD = 13, COLUMN_SPACING = 14;

  logic [3:0]        timer       [TIMERS];
  logic [3:0]        timer_next  [TIMERS];
  logic [TIMERS-1:0] timer_ready;
  logic [TIMERS-1:0] timer_soon;
  logic [TIMERS-1:0] load_pending;
  logic [TIMERS-1:0] load_short;
  logic [3:0]        load_value [TIMERS];
  logic [3:0]        write_spacing;
  logic              write_ready;

  // What the bank of the next access needs, valid a cycle after the last
  // bank command or take
  logic        next_known;
  logic        next_open;
  logic        next_closed;

  // Decision of this cycle
  command_e    command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        promote;
  logic        take;

  logic [1:0]  next_bank;
  logic        column_go;
  logic        all_precharge_ready;
  logic        all_activate_ready;
  logic        run;
  logic        bank_command;

  assign next_bank    = next.bank;
  assign run          = phase == PHASE_RUN;
  assign bank_command = command == COMMAND_ACTIVE || command == COMMAND_PRECHARGE
                     || command == COMMAND_PRECHARGE_ALL;

  always_comb begin
    all_precharge_ready = 1'b1;
    all_activate_ready  = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !timer_ready[PRECHARGE_WAIT + b]) all_precharge_ready = 1'b0;
      if (!timer_ready[ACTIVATE_WAIT + b]) all_activate_ready = 1'b0;
    end
  end

  // The two timers that hold column commands are also kept in one flag
  logic column_clear;

  assign column_go = column_clear && current_valid && (!current.write || write_ready);

  // Bank, refresh and power-up commands are chosen a cycle ahead as a
  // candidate, which goes out only after a cycle in which nothing changed.
  // No candidate is chosen for a cycle in which a column command may go,
  // so the two never meet and each timer load below has one source.
  command_e    candidate;
  command_e    candidate_next;
  logic [1:0]  candidate_bank;
  logic [3:0]  candidate_hit;
  logic [12:0] candidate_address;
  logic        settled;
  logic        column_soon;

  assign column_soon = current_valid && timer_soon[COLUMN_SPACING] && timer_soon[COMMAND_HOLD]
                    && (!current.write || write_spacing <= 4'd1);

  always_comb begin
    candidate_next = COMMAND_NOP;
    case (phase)
      PHASE_PRECHARGE: candidate_next = COMMAND_PRECHARGE_ALL;
      PHASE_REFRESH:   if (all_activate_ready && timer_ready[COMMAND_HOLD]) candidate_next = COMMAND_REFRESH;
      PHASE_MODE:      if (timer_ready[COMMAND_HOLD]) candidate_next = COMMAND_MODE;

      PHASE_RUN: begin
        if (column_soon) begin
          candidate_next = COMMAND_NOP;
        end else if (refresh_pending != 0 && !current_valid && timer_ready[COMMAND_HOLD]) begin
          if (bank_open != 0) begin
            if (all_precharge_ready) candidate_next = COMMAND_PRECHARGE_ALL;
          end else if (all_activate_ready) begin
            candidate_next = COMMAND_REFRESH;
          end
        end else if (next_valid && next_known && refresh_pending == 0 && timer_ready[COMMAND_HOLD]) begin
          if (next_closed) begin
            if (timer_ready[ACTIVATE_WAIT + int'(next_bank)] && timer_ready[ACTIVATE_SPACING])
              candidate_next = COMMAND_ACTIVE;
          end else if (!next_open && timer_ready[PRECHARGE_WAIT + int'(next_bank)]
                       && !(current_valid && current.bank == next_bank)) begin
            candidate_next = COMMAND_PRECHARGE;
          end
        end
      end

      default: ;
    endcase
  end

  // One flag per candidate kind, so that a go below is one gate
  logic candidate_activate;
  logic candidate_precharge;
  logic candidate_precharge_all;
  logic candidate_refresh;
  logic candidate_mode;

  always_ff @(posedge clk)
    if (reset) begin
      candidate               <= COMMAND_NOP;
      candidate_activate      <= 1'b0;
      candidate_precharge     <= 1'b0;
      candidate_precharge_all <= 1'b0;
      candidate_refresh       <= 1'b0;
      candidate_mode          <= 1'b0;
      settled                 <= 1'b0;
    end else begin
      candidate               <= candidate_next;
      candidate_activate      <= candidate_next == COMMAND_ACTIVE;
      candidate_precharge     <= candidate_next == COMMAND_PRECHARGE;
      candidate_precharge_all <= candidate_next == COMMAND_PRECHARGE_ALL;
      candidate_refresh       <= candidate_next == COMMAND_REFRESH;
      candidate_mode          <= candidate_next == COMMAND_MODE;
      settled                 <= command == COMMAND_NOP && !take && !promote;
      candidate_address       <= next.row;
      candidate_bank          <= next_bank;
      candidate_hit           <= 4'b0001 << next_bank;
    end

  // What goes out this cycle
  logic go_activate;
  logic go_precharge;
  logic go_precharge_all;
  logic go_refresh;
  logic go_mode;

  assign go_activate      = settled && candidate_activate;
  assign go_precharge     = settled && candidate_precharge;
  assign go_precharge_all = settled && candidate_precharge_all;
  assign go_refresh       = settled && candidate_refresh;
  assign go_mode          = settled && candidate_mode;

  // A column command and a candidate never go together, so these equal the
  // command compares
  logic go_write;
  logic go_read;

  assign go_write = column_go && current.write;
  assign go_read  = column_go && !current.write;

  always_comb
    if (column_go) begin
      if (current.write) command = COMMAND_WRITE;
      else command = COMMAND_READ;
      command_bank    = current.bank;
      command_address = {4'b0000, current.burst, 3'b000};
    end else begin
      if (settled) command = candidate;
      else command = COMMAND_NOP;
      command_bank = candidate == COMMAND_ACTIVE || candidate == COMMAND_PRECHARGE ? candidate_bank : 2'b00;
      case (candidate)
        COMMAND_ACTIVE:        command_address = candidate_address;
        COMMAND_PRECHARGE_ALL: command_address = 13'h0400;
        COMMAND_MODE:          command_address = MODE_VALUE;
        default:               command_address = 13'h0000;
      endcase
    end

  // The column wait of the next bank is sampled with the bank state. A timer
  // load in that cycle comes from a bank command, which clears next_known.
  logic next_column_ready;
  logic refresh_idle;

  always_ff @(posedge clk)
    if (reset) next_known <= 1'b0;
    else next_known <= !take && !bank_command && next_valid && !promote;

  always_ff @(posedge clk) begin
    next_open         <= bank_open[next_bank] && bank_row[next_bank] == next.row;
    next_closed       <= !bank_open[next_bank];
    next_column_ready <= timer_soon[COLUMN_WAIT + int'(next_bank)];
  end

  // Look-ahead and column stages
  assign promote = run && !current_valid && next_known && next_open && next_column_ready && refresh_idle;

  // Writes and reads alternate when both wait. A read that the pool is
  // still choosing counts as waiting, so writes cannot slip past it. The
  // choice is made a cycle before the take. A read offered then is still
  // good a cycle later, because only a take or a promotion changes the
  // pool's answer, and neither can happen while the look-ahead stage is
  // empty.
  logic choose_write;
  logic choose_read;

  always_ff @(posedge clk)
    if (reset) begin
      choose_write <= 1'b0;
      choose_read  <= 1'b0;
    end else begin
      choose_write <= 1'b0;
      choose_read  <= 1'b0;
      if (run && !next_valid && !choose_write && !choose_read) begin
        if (write_access_valid && (!read_wanted || !last_was_write)) choose_write <= 1'b1;
        else if (read_access_valid) choose_read <= 1'b1;
      end
    end

  assign take              = choose_write || choose_read;
  assign write_access_take = choose_write;
  assign read_access_take  = choose_read;

  // The head of the write queue cannot change between the choice and the
  // take, so it is decoded a cycle early into a register
  access_t offered_write;
  access_t taken;

  always_ff @(posedge clk) begin
    offered_write            <= '0;
    offered_write.write      <= 1'b1;
    offered_write.bank       <= write_access_block[13:12];
    offered_write.row        <= write_access_block[26:14];
    offered_write.burst      <= {write_access_block[11:9], 3'b000};
    offered_write.last_burst <= {write_access_block[11:9], 3'(7'(write_access_words - 7'd1) >> 3)};
    offered_write.last_beat  <= 3'(write_access_words - 7'd1);
  end

  always_comb begin
    taken = '0;
    if (choose_write) begin
      taken = offered_write;
    end else begin
      taken.bank       = read_access_address[13:12];
      taken.row        = read_access_address[26:14];
      taken.burst      = read_access_address[11:6];
      taken.last_burst = read_access_last[11:6];
      taken.first_word = read_access_address[5:4];
      taken.last_word  = read_access_last[5:4];
      taken.tag        = read_access_tag;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      next_valid     <= 1'b0;
      current_valid  <= 1'b0;
      last_was_write <= 1'b0;
    end else begin
      if (take) begin
        next           <= taken;
        next_valid     <= 1'b1;
        last_was_write <= choose_write;
      end else if (promote) begin
        next_valid <= 1'b0;
      end

      if (promote) begin
        current       <= next;
        current_valid <= 1'b1;
      end else if (column_go) begin
        if (current.burst == current.last_burst) current_valid <= 1'b0;
        current.burst <= current.burst + 6'd1;
        current.first_word <= 2'd0;
      end
    end

  always_ff @(posedge clk)
    if (reset) bank_change <= 1'b0;
    else bank_change <= promote;

  assign bank_in_use_valid = current_valid;
  assign bank_in_use       = current.bank;
  assign row_in_use        = current.row;

  // Registered, and low in the cycle after a write is taken, because the
  // write queue is already empty by then
  always_ff @(posedge clk)
    if (reset) writes_idle <= 1'b0;
    else writes_idle <= !(next_valid && next.write) && !(current_valid && current.write) && !write_access_take;

  // Bank state and timers. A timer takes its minimum a cycle after its
  // command, already counted down by one, so the load starts from flops.
  // The ready flag is cleared at once, and a minimum of one cycle lets it
  // rise again straight after the late load.
  logic [TIMERS-1:0] timer_load;
  logic [3:0]        timer_minimum [TIMERS];
  logic [3:0]        current_hit;

  assign current_hit = 4'b0001 << current.bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      timer_load[COLUMN_WAIT + b]       = go_activate && candidate_hit[b];
      timer_minimum[COLUMN_WAIT + b]    = 4'(T_RCD - 1);
      timer_load[PRECHARGE_WAIT + b]    = (go_activate && candidate_hit[b]) || (column_go && current_hit[b]);
      timer_minimum[PRECHARGE_WAIT + b] = !column_go ? 4'(T_RAS - 1) : current.write ? 4'(7 + T_WR - 1) : 4'd7;
      timer_load[ACTIVATE_WAIT + b]     = ((go_activate || go_precharge) && candidate_hit[b]) || go_precharge_all;
      timer_minimum[ACTIVATE_WAIT + b]  = candidate_activate ? 4'(T_RC - 1) : 4'(T_RP - 1);
    end

    timer_load[ACTIVATE_SPACING]    = go_activate;
    timer_minimum[ACTIVATE_SPACING] = 4'(T_RRD - 1);
    timer_load[COMMAND_HOLD]        = go_refresh || go_mode;
    timer_minimum[COMMAND_HOLD]     = candidate_mode ? 4'(T_MRD - 1) : 4'(T_RFC - 1);
    timer_load[COLUMN_SPACING]      = column_go;
    timer_minimum[COLUMN_SPACING]   = 4'd7;

    for (int t = 0; t < TIMERS; t++) begin
      logic [3:0] left;
      left          = timer[t] == 0 ? 4'd0 : timer[t] - 4'd1;
      timer_next[t] = load_pending[t] && timer[t] <= load_value[t] ? load_value[t] : left;
      timer_soon[t] = timer[t] <= 4'd1 && (!load_pending[t] || load_short[t]);
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      bank_open     <= '0;
      timer_ready   <= '1;
      column_clear  <= 1'b0;
      load_pending  <= '0;
      write_spacing <= '0;
      write_ready   <= 1'b1;
      for (int t = 0; t < TIMERS; t++) timer[t] <= '0;
    end else begin
      load_pending <= timer_load;
      for (int t = 0; t < TIMERS; t++) begin
        timer[t]       <= timer_next[t];
        timer_ready[t] <= timer_soon[t] && !timer_load[t];
      end
      column_clear <= run && timer_soon[COLUMN_SPACING] && !timer_load[COLUMN_SPACING]
                   && timer_soon[COMMAND_HOLD] && !timer_load[COMMAND_HOLD];

      if (go_read) begin
        write_spacing <= 4'd11;
        write_ready   <= 1'b0;
      end else begin
        if (write_spacing != 0) write_spacing <= write_spacing - 4'd1;
        write_ready <= write_spacing <= 4'd1;
      end

      if (go_activate) begin
        bank_open[candidate_bank] <= 1'b1;
        bank_row[candidate_bank]  <= candidate_address;
      end
      if (go_precharge) bank_open[candidate_bank] <= 1'b0;
      if (go_precharge_all) bank_open <= '0;
    end

  always_ff @(posedge clk)
    for (int t = 0; t < TIMERS; t++) begin
      load_value[t] <= timer_minimum[t] - 4'd1;
      load_short[t] <= timer_minimum[t] == 4'd1;
    end

  // Power-up sequence and refresh timer. Only the first power-up after
  // configuration waits POWER_UP_CYCLES. A later reset finds the memory
  // powered, possibly with rows open, so PRECHARGE ALL follows after
  // RESTART_CYCLES, which covers tRAS, tWR and tRFC of anything issued before
  // the reset. Both flags are cleared by configuration and no reset clears
  // them. power_done counts only once a reset has been seen, because before
  // that it holds its start-up value, which is random in simulation.
  logic reset_seen;
  logic powered;

  initial begin
    reset_seen = 1'b0;
    powered    = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
    if (reset_seen && !reset && power_done) powered <= 1'b1;
  end

  always_ff @(posedge clk)
    if (reset) begin
      phase           <= PHASE_POWER;
      power_count     <= powered ? 14'(RESTART_CYCLES) : 14'(POWER_UP_CYCLES);
      power_done      <= 1'b0;
      second_refresh  <= 1'b0;
      refresh_timer   <= 10'(REFRESH_INTERVAL - 1);
      refresh_pending <= '0;
      refresh_idle    <= 1'b1;
    end else begin
      if (power_count != 0) power_count <= power_count - 14'd1;
      power_done <= power_count == 0;

      case (phase)
        PHASE_POWER:     if (power_done) phase <= PHASE_PRECHARGE;
        PHASE_PRECHARGE: if (go_precharge_all) phase <= PHASE_REFRESH;
        PHASE_REFRESH:   if (go_refresh) begin
          second_refresh <= 1'b1;
          if (second_refresh) phase <= PHASE_MODE;
        end
        PHASE_MODE:      if (go_mode) phase <= PHASE_RUN;
        default: ;
      endcase

      if (phase == PHASE_RUN) begin
        if (refresh_timer == 0) refresh_timer <= 10'(REFRESH_INTERVAL - 1);
        else refresh_timer <= refresh_timer - 10'd1;
      end

      if (phase == PHASE_RUN && refresh_timer == 0) begin
        if (!go_refresh && refresh_pending != 2'd3) refresh_pending <= refresh_pending + 2'd1;
        refresh_idle <= 1'b0;
      end else if (phase == PHASE_RUN && go_refresh) begin
        refresh_pending <= refresh_pending - 2'd1;
        refresh_idle    <= refresh_pending == 2'd1;
      end
    end

  // Write beats. The staging RAM reads its address every cycle and adds an
  // output register, so the pointer steps from the WRITE on, a cycle ahead
  // of the beat counter.
  logic [2:0] beat;
  logic       beat_active;
  logic [2:0] beat_last;
  logic [8:0] staging_pointer;
  logic [2:0] write_bus;
  logic [9:0] read_bus;

  // The buffer manager counts the words read a cycle late, which only
  // makes its room check more careful
  logic staging_step;

  assign staging_step    = go_write || (beat_active && beat < beat_last);
  assign staging_address = staging_pointer;

  always_ff @(posedge clk)
    if (reset) begin
      beat_active     <= 1'b0;
      beat            <= '0;
      beat_last       <= '0;
      staging_pointer <= '0;
      staging_read    <= 1'b0;
      write_bus       <= '0;
      read_bus        <= '0;
    end else begin
      if (go_write) begin
        beat_active <= 1'b1;
        beat        <= 3'd0;
        beat_last   <= current.burst == current.last_burst ? current.last_beat : 3'd7;
      end else if (beat_active) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) beat_active <= 1'b0;
      end

      if (staging_step) staging_pointer <= staging_pointer + 9'd1;
      staging_read <= staging_step;

      // Data on the bus in decision time. Write beats follow their WRITE at
      // once, read beats come three to ten cycles after their READ.
      if (go_write) write_bus <= 3'd7;
      else if (write_bus != 0) write_bus <= write_bus - 3'd1;
      read_bus <= (read_bus >> 1) | (go_read ? 10'b11_1111_1100 : 10'd0);
    end

  assign memory_ready = run;
  assign busy_cycle   = run && (command != COMMAND_NOP || write_bus != 0 || read_bus[0]);
  assign write_burst = go_write;
  assign read_burst  = go_read;

  // Commands pass two registers before the pins, the second one to meet
  // their write data.
  logic        issue_cs_n;
  logic [2:0]  issue_strobes;
  logic [1:0]  issue_bank;
  logic [12:0] issue_address;
  logic        launch_cs_n;
  logic [2:0]  launch_strobes;
  logic [1:0]  launch_bank;
  logic [12:0] launch_address;
  logic        launch_write_beat;
  logic        launch_mask;

  always_ff @(posedge clk)
    if (reset) begin
      issue_cs_n        <= 1'b1;
      issue_strobes     <= 3'b111;
      issue_bank        <= '0;
      issue_address     <= '0;
      launch_cs_n       <= 1'b1;
      launch_strobes    <= 3'b111;
      launch_bank       <= '0;
      launch_address    <= '0;
      launch_write_beat <= 1'b0;
      launch_mask       <= 1'b0;
    end else begin
      issue_cs_n        <= phase == PHASE_POWER;
      issue_bank        <= command_bank;
      issue_address     <= command_address;
      case (command)
        COMMAND_ACTIVE:        issue_strobes <= 3'b011;
        COMMAND_READ:          issue_strobes <= 3'b101;
        COMMAND_WRITE:         issue_strobes <= 3'b100;
        COMMAND_PRECHARGE,
        COMMAND_PRECHARGE_ALL: issue_strobes <= 3'b010;
        COMMAND_REFRESH:       issue_strobes <= 3'b001;
        COMMAND_MODE:          issue_strobes <= 3'b000;
        default:               issue_strobes <= 3'b111;
      endcase

      launch_cs_n       <= issue_cs_n;
      launch_strobes    <= issue_strobes;
      launch_bank       <= issue_bank;
      launch_address    <= issue_address;
      launch_write_beat <= beat_active;
      launch_mask       <= beat_active && beat > beat_last;
    end

  // Pin registers, placed in the I/O cells by the top level
  (* keep = "true" *) logic        pin_cke;
  (* keep = "true" *) logic        pin_cs_n;
  (* keep = "true" *) logic        pin_ras_n;
  (* keep = "true" *) logic        pin_cas_n;
  (* keep = "true" *) logic        pin_we_n;
  (* keep = "true" *) logic [1:0]  pin_ba;
  (* keep = "true" *) logic [12:0] pin_a;
  (* keep = "true" *) logic [63:0] pin_dq_out;
  (* keep = "true" *) logic [63:0] pin_dq_in;
  logic [7:0]  pin_dqm;
  logic [63:0] pin_dq_oe_n;

  // Pin resets, one for each group of pads: the strobes and sd_ba[0] on the
  // lower left, sd_ba[1] and the address on the lower right, and the data
  // enables and masks along the top. Each copy is set by the reset at once,
  // so the pins show COMMAND INHIBIT with the data enables off from the
  // first clock edge of a reset, and it leaves reset a cycle after the
  // engine, while the launch registers still hold COMMAND INHIBIT. The
  // copies let the placer put a reset beside each group instead of routing
  // the unit's reset across the die to the I/O registers.
  localparam int PIN_CONTROL = 0, PIN_ADDRESS = 1, PIN_DATA = 2;

  /* verilator lint_off SYNCASYNCNET */
  logic [2:0] pin_reset;
  /* verilator lint_on SYNCASYNCNET */

  // Start values equal to the reset values, because a reset that is high
  // from configuration gives the asynchronous set no edge, and the memory
  // sees the pins on the first sd_clk edge
  initial begin
    pin_reset = '1;
    pin_cke   = 1'b1;
    pin_cs_n  = 1'b1;
    pin_ras_n = 1'b1;
    pin_cas_n = 1'b1;
    pin_we_n  = 1'b1;
    pin_ba    = '0;
    pin_a     = '0;
  end

  for (genvar group = 0; group < 3; group++) begin : g_pin_reset
    (* keep = "true" *) always_ff @(posedge clk or posedge reset)
      if (reset) pin_reset[group] <= 1'b1;
      else       pin_reset[group] <= 1'b0;
  end

  always_ff @(posedge clk)
    if (pin_reset[PIN_CONTROL]) begin
      pin_cke   <= 1'b1;
      pin_cs_n  <= 1'b1;
      pin_ras_n <= 1'b1;
      pin_cas_n <= 1'b1;
      pin_we_n  <= 1'b1;
      pin_ba[0] <= 1'b0;
    end else begin
      pin_cke                           <= 1'b1;
      pin_cs_n                          <= launch_cs_n;
      {pin_ras_n, pin_cas_n, pin_we_n}  <= launch_strobes;
      pin_ba[0]                         <= launch_bank[0];
    end

  always_ff @(posedge clk)
    if (pin_reset[PIN_ADDRESS]) begin
      pin_ba[1] <= 1'b0;
      pin_a     <= '0;
    end else begin
      pin_ba[1] <= launch_bank[1];
      pin_a     <= launch_address;
    end

  // Every byte mask and output enable keeps a register of its own, because
  // each goes to its own I/O cell and synthesis would otherwise merge them.
  // The enables are kept active low, as the tristate input is, so that no
  // inverter sits between a register and its pad.
  for (genvar i = 0; i < 64; i++) begin : g_enable
    initial pin_dq_oe_n[i] = 1'b1;

    (* keep = "true" *) always_ff @(posedge clk)
      if (pin_reset[PIN_DATA]) pin_dq_oe_n[i] <= 1'b1;
      else pin_dq_oe_n[i] <= !launch_write_beat;
  end

  for (genvar i = 0; i < 8; i++) begin : g_mask
    initial pin_dqm[i] = 1'b0;

    (* keep = "true" *) always_ff @(posedge clk)
      if (pin_reset[PIN_DATA]) pin_dqm[i] <= 1'b0;
      else pin_dqm[i] <= launch_write_beat && launch_mask;
  end

  always_ff @(posedge clk) begin
    pin_dq_out <= staging_data;
    pin_dq_in  <= sd_dq_in;
  end

  assign sd_cke    = pin_cke;
  assign sd_cs_n   = pin_cs_n;
  assign sd_ras_n  = pin_ras_n;
  assign sd_cas_n  = pin_cas_n;
  assign sd_we_n   = pin_we_n;
  assign sd_ba     = pin_ba;
  assign sd_a      = pin_a;
  assign sd_dqm    = pin_dqm;
  assign sd_dq_out = pin_dq_out;
  assign sd_dq_oe_n = pin_dq_oe_n;

  // Read capture
  typedef struct packed {
    logic [3:0] wanted;
    logic [1:0] last_word;
    logic       last;
    logic [6:0] tag;
  } burst_t;

  logic [READ_DELAY-2:0] pipe_valid;
  burst_t                pipe_burst [READ_DELAY - 1];
  burst_t                chosen;
  burst_t                capture;
  logic [2:0]            capture_beat;
  logic                  capture_active;
  logic [63:0]           capture_low;

  always_comb begin
    logic [3:0] wanted;
    logic       last;
    last = current.burst == current.last_burst;
    for (int w = 0; w < 4; w++)
      wanted[w] = 2'(w) >= current.first_word && (!last || 2'(w) <= current.last_word);
    chosen.wanted    = wanted;
    chosen.last      = last;
    chosen.last_word = current.last_word;
    chosen.tag       = current.tag;
  end

  always_ff @(posedge clk) begin
    pipe_burst[0] <= chosen;
    for (int i = 1; i < READ_DELAY - 1; i++) pipe_burst[i] <= pipe_burst[i - 1];
    if (pipe_valid[READ_DELAY - 2]) capture <= pipe_burst[READ_DELAY - 2];
  end

  always_ff @(posedge clk)
    if (reset) begin
      pipe_valid     <= '0;
      capture_active <= 1'b0;
      capture_beat   <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_DELAY-3:0], go_read};

      if (pipe_valid[READ_DELAY - 2]) begin
        capture_active <= 1'b1;
        capture_beat   <= '0;
      end else if (capture_active) begin
        capture_beat <= capture_beat + 3'd1;
        if (capture_beat == 3'd7) capture_active <= 1'b0;
      end
    end

  logic [1:0] capture_word;
  logic [3:0] capture_words;
  logic       capture_wanted;

  assign capture_word   = capture_beat[2:1];
  assign capture_words  = capture.wanted;
  assign capture_wanted = capture_active && capture_beat[0] && capture_words[capture_word];

  always_ff @(posedge clk) begin
    if (capture_active && !capture_beat[0]) capture_low <= pin_dq_in;
    push_data <= {capture.last && capture_word == capture.last_word, capture.tag, pin_dq_in, capture_low};
  end

  always_ff @(posedge clk)
    if (reset) begin
      push_valid     <= 1'b0;
      read_word_done <= 1'b0;
    end else begin
      push_valid     <= capture_wanted && !read_discard;
      read_word_done <= capture_wanted;
    end

  logic pipe_busy;

  assign pipe_busy = capture_active || push_valid || pipe_valid != 0;

  assign reads_idle = !(next_valid && !next.write) && !(current_valid && !current.write) && !pipe_busy;

endmodule
