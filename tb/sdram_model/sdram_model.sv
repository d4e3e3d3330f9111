`timescale 1ns / 1ps

// Four x16 256 Mbit SDR SDRAMs side by side, seen as one 64-bit memory.
// Every command is checked against the data sheet timing as it is sampled,
// and the first violation stops the simulation with the rule that was
// broken. Times are measured from the model's own clock edges, so it must
// be clocked as the parts are. Storage is a page table over 4 KiB rows, so
// only rows that were written take memory.
module sdram_model #(
  parameter real T_RCD           = 18.0,
  parameter real T_RP            = 18.0,
  parameter real T_RAS           = 42.0,
  parameter real T_RAS_MAX       = 120_000.0,
  parameter real T_RC            = 60.0,
  parameter real T_RRD           = 14.0,
  parameter real T_WR            = 14.0,
  parameter real T_RFC           = 66.0,
  parameter int  T_MRD_CYCLES    = 2,
  parameter real T_REF           = 64_000_000.0,
  parameter int  REFRESH_ROWS    = 8192,
  parameter int  REFRESH_POSTPONE = 1,
  parameter real T_POWER_UP      = 100_000.0,
  parameter real T_RESET_STOP    = 8.0,
  parameter bit  VERBOSE         = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  inout  wire  [63:0] dq,

  // When high at the moment a refresh falls overdue, the contents are
  // dropped and a new initialisation is demanded instead of stopping.
  input  logic        refresh_lapse_allowed,

  // The controller's reset. Once it has been high for T_RESET_STOP, which
  // leaves one controller clock for the pin registers, any command but
  // NOP or COMMAND INHIBIT stops the run.
  input  logic        controller_reset = 1'b0
);

  localparam int  ROWS    = 8192;
  localparam int  COLUMNS = 512;
  localparam int  SLOTS   = 16;
  localparam real EPSILON = 0.001;
  localparam real T_REFI  = T_REF / REFRESH_ROWS;

  typedef enum int { CMD_INHIBIT, CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE,
                     CMD_TERMINATE, CMD_PRECHARGE, CMD_REFRESH, CMD_MODE } command_e;

  typedef enum int { POWER_UP, NEED_PRECHARGE, NEED_REFRESH, READY } phase_e;

  // Page store
  logic [63:0] store [];
  int unsigned page_slot [4 * ROWS];
  int unsigned pages_used;

  function automatic int page_key(int bank, int row);
    return bank * ROWS + row;
  endfunction

  function automatic logic [63:0] read_word(int bank, int row, int column);
    int unsigned slot;
    slot = page_slot[page_key(bank, row)];
    if (slot == 0) return 64'bx;
    return store[(slot - 1) * COLUMNS + column];
  endfunction

  task automatic write_word(int bank, int row, int column, logic [63:0] data, logic [7:0] mask);
    int unsigned slot;
    int unsigned index;
    logic [63:0] word;
    slot = page_slot[page_key(bank, row)];
    if (slot == 0) begin
      if ((pages_used + 1) * COLUMNS > store.size()) store = new[store.size() * 2](store);
      pages_used++;
      slot = pages_used;
      page_slot[page_key(bank, row)] = slot;
      for (int i = 0; i < COLUMNS; i++) store[(slot - 1) * COLUMNS + i] = 64'bx;
    end
    index = (slot - 1) * COLUMNS + column;
    word  = store[index];
    for (int b = 0; b < 8; b++)
      if (!mask[b]) word[8 * b +: 8] = data[8 * b +: 8];
    store[index] = word;
  endtask

  task automatic drop_contents();
    for (int i = 0; i < 4 * ROWS; i++) page_slot[i] = 0;
    pages_used = 0;
  endtask

  // Controller reset
  realtime     reset_rise_time;

  always @(posedge controller_reset) reset_rise_time = $realtime;

  task automatic check_controller_reset(command_e command);
    if (controller_reset === 1'b1 && $realtime - reset_rise_time >= T_RESET_STOP - EPSILON
        && command != CMD_NOP && command != CMD_INHIBIT)
      violation("controller reset", $sformatf("%s %0.1f ns after the controller's reset was asserted, maximum %0.1f ns",
                                              command_name(command), $realtime - reset_rise_time, T_RESET_STOP));
  endtask

  // Device state
  phase_e      phase;
  bit          powered;
  realtime     power_time;
  int          init_refreshes;
  int          burst_length;
  int          cas_latency;
  longint      edge_count;
  longint      mode_edge;
  realtime     ready_time;
  longint      refreshes;

  bit          bank_open      [4];
  int          bank_row       [4];
  realtime     activate_time  [4];
  realtime     precharge_time [4];
  realtime     last_write_time[4];
  realtime     any_activate_time;
  realtime     refresh_time;

  // Beats by edge number modulo SLOTS, bank, row and column packed
  bit          out_valid [SLOTS];
  logic [23:0] out_beat  [SLOTS];
  bit          in_valid  [SLOTS];
  logic [23:0] in_beat   [SLOTS];
  logic [7:0]  dqm_previous;
  bit          drove_previous;
  bit          drove_current;

  logic [63:0] drive_value;
  logic [7:0]  drive_enable;

  for (genvar b = 0; b < 8; b++) begin : g_drive
    assign dq[8 * b +: 8] = drive_enable[b] ? drive_value[8 * b +: 8] : 8'bz;
  end

  initial begin
    store          = new[COLUMNS * 64];
    pages_used     = 0;
    phase          = POWER_UP;
    powered        = 1'b0;
    init_refreshes = 0;
    burst_length   = 0;
    cas_latency    = 0;
    edge_count     = 0;
    mode_edge      = -1000;
    refreshes      = 0;
    refresh_time   = -1.0e9;
    any_activate_time = -1.0e9;
    reset_rise_time   = 0.0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b]       = 1'b0;
      bank_row[b]        = 0;
      activate_time[b]   = -1.0e9;
      precharge_time[b]  = -1.0e9;
      last_write_time[b] = -1.0e9;
    end
    for (int i = 0; i < SLOTS; i++) begin
      out_valid[i] = 1'b0;
      in_valid[i]  = 1'b0;
    end
    dqm_previous   = '0;
    drove_previous = 1'b0;
    drove_current  = 1'b0;
    drive_enable   = '0;
    drive_value    = '0;
  end

  // Reporting
  function automatic string command_name(command_e command);
    case (command)
      CMD_INHIBIT:   return "COMMAND INHIBIT";
      CMD_NOP:       return "NOP";
      CMD_ACTIVE:    return "ACTIVE";
      CMD_READ:      return "READ";
      CMD_WRITE:     return "WRITE";
      CMD_TERMINATE: return "BURST TERMINATE";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_REFRESH:   return "AUTO REFRESH";
      default:       return "LOAD MODE REGISTER";
    endcase
  endfunction

  task automatic violation(string rule, string detail);
    $fatal(1, "sdram_model: %0.1f ns: %s: %s", $realtime, rule, detail);
  endtask

  task automatic check_gap(string rule, realtime since, real minimum, string what, string reference);
    if ($realtime - since < minimum - EPSILON)
      violation(rule, $sformatf("%s %0.1f ns after %s, minimum %0.1f ns",
                                what, $realtime - since, reference, minimum));
  endtask

  function automatic command_e decode();
    if (cs_n) return CMD_INHIBIT;
    case ({ras_n, cas_n, we_n})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACTIVE;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b110:  return CMD_TERMINATE;
      3'b010:  return CMD_PRECHARGE;
      3'b001:  return CMD_REFRESH;
      default: return CMD_MODE;
    endcase
  endfunction

  // Burst bookkeeping
  function automatic int slot_of(longint edge_number);
    return int'(edge_number % SLOTS);
  endfunction

  function automatic int beat_bank(logic [23:0] beat);
    return int'(beat[23:22]);
  endfunction

  task automatic cancel_reads_after(longint edge_number, int bank);
    for (longint e = edge_number + 1; e <= edge_count + SLOTS - 1; e++)
      if (out_valid[slot_of(e)] && (bank < 0 || beat_bank(out_beat[slot_of(e)]) == bank))
        out_valid[slot_of(e)] = 1'b0;
  endtask

  task automatic cancel_writes_from(longint edge_number, int bank);
    for (longint e = edge_number; e <= edge_count + SLOTS - 1; e++)
      if (in_valid[slot_of(e)] && (bank < 0 || beat_bank(in_beat[slot_of(e)]) == bank))
        in_valid[slot_of(e)] = 1'b0;
  endtask

  task automatic schedule_burst(bit write, int bank, int row, int column);
    int     base;
    int     slot;
    longint first;
    base  = column & ~(burst_length - 1);
    first = write ? edge_count : edge_count + cas_latency;
    for (int i = 0; i < burst_length; i++) begin
      slot = slot_of(first + i);
      if (write) begin
        in_valid[slot] = 1'b1;
        in_beat[slot]  = {2'(bank), 13'(row), 9'(base | ((column + i) & (burst_length - 1)))};
      end else begin
        out_valid[slot] = 1'b1;
        out_beat[slot]  = {2'(bank), 13'(row), 9'(base | ((column + i) & (burst_length - 1)))};
      end
    end
  endtask

  // Initialisation
  task automatic expect_initialisation(command_e command);
    case (phase)
      POWER_UP: begin
        if ($realtime - power_time < T_POWER_UP - EPSILON)
          violation("power-up", $sformatf("%s %0.1f ns after the clock started, the first command must wait %0.1f ns",
                                          command_name(command), $realtime - power_time, T_POWER_UP));
        if (command != CMD_PRECHARGE || !a[10])
          violation("initialisation", $sformatf("%s where PRECHARGE ALL must come first", command_name(command)));
      end
      NEED_PRECHARGE:
        if (command != CMD_PRECHARGE || !a[10])
          violation("initialisation", $sformatf("%s where PRECHARGE ALL must come first", command_name(command)));
      default:
        if (command == CMD_MODE && init_refreshes < 2)
          violation("initialisation", $sformatf("LOAD MODE REGISTER after %0d AUTO REFRESH commands, two are needed",
                                                init_refreshes));
        else if (command != CMD_PRECHARGE && command != CMD_REFRESH && command != CMD_MODE)
          violation("initialisation", $sformatf("%s before the mode register is loaded", command_name(command)));
    endcase
  endtask

  task automatic load_mode();
    logic [12:0] mode;
    mode = a;
    if (ba != 2'b00)
      violation("mode register", $sformatf("LOAD MODE REGISTER with BA %0d, must be 0", ba));
    if (mode[12:10] != 3'b000 || mode[9] || mode[8:7] != 2'b00 || mode[3]
        || (mode[6:4] != 3'd2 && mode[6:4] != 3'd3) || mode[2])
      violation("mode register", $sformatf("value 0x%03h, the model runs sequential bursts of 1 to 8 at CAS latency 2 or 3",
                                           mode));
    burst_length = 1 << mode[2:0];
    cas_latency  = int'(mode[6:4]);
    mode_edge    = edge_count;
    if (phase != READY) begin
      phase      = READY;
      ready_time = $realtime;
      refreshes  = 0;
      if (VERBOSE) $display("sdram_model: at %0.1f ns, initialised, burst length %0d, CAS latency %0d",
                            $realtime, burst_length, cas_latency);
    end
  endtask

  // Command execution
  task automatic execute(command_e command);
    int bank;
    int row;
    int column;
    bank   = int'(ba);
    row    = int'(a);
    column = int'(a[8:0]);

    if (command != CMD_NOP && command != CMD_INHIBIT) begin
      if (edge_count - mode_edge < T_MRD_CYCLES)
        violation("tMRD", $sformatf("%s on cycle %0d after LOAD MODE REGISTER, minimum %0d",
                                    command_name(command), edge_count - mode_edge, T_MRD_CYCLES));
      if ($realtime - refresh_time < T_RFC - EPSILON)
        violation("tRFC", $sformatf("%s %0.1f ns after AUTO REFRESH, minimum %0.1f ns",
                                    command_name(command), $realtime - refresh_time, T_RFC));
      if (phase != READY) expect_initialisation(command);
    end

    case (command)
      CMD_ACTIVE: begin
        if (bank_open[bank])
          violation("bank state", $sformatf("ACTIVE to bank %0d row %0d while row %0d is open",
                                            bank, row, bank_row[bank]));
        check_gap("tRC", activate_time[bank], T_RC, $sformatf("ACTIVE to bank %0d", bank),
                  "its last ACTIVE");
        check_gap("tRP", precharge_time[bank], T_RP, $sformatf("ACTIVE to bank %0d", bank),
                  "its PRECHARGE");
        check_gap("tRRD", any_activate_time, T_RRD, $sformatf("ACTIVE to bank %0d", bank),
                  "the last ACTIVE");
        bank_open[bank]     = 1'b1;
        bank_row[bank]      = row;
        activate_time[bank] = $realtime;
        any_activate_time   = $realtime;
      end

      CMD_READ, CMD_WRITE: begin
        if (!bank_open[bank])
          violation("row not open", $sformatf("%s to bank %0d column %0d with no open row",
                                              command_name(command), bank, column));
        check_gap("tRCD", activate_time[bank], T_RCD, $sformatf("%s to bank %0d", command_name(command), bank),
                  "its ACTIVE");
        if (a[10])
          violation("auto precharge", $sformatf("%s with A10 high, the model has no auto precharge",
                                                command_name(command)));
        if (command == CMD_READ) begin
          cancel_writes_from(edge_count, -1);
          schedule_burst(1'b0, bank, bank_row[bank], column);
        end else begin
          if (drove_previous || drove_current)
            violation("bus turnaround", $sformatf("WRITE with read data on DQ %s, one clear cycle is needed",
                                                  drove_current ? "in the same cycle" : "in the cycle before"));
          cancel_reads_after(edge_count - 1, -1);
          schedule_burst(1'b1, bank, bank_row[bank], column);
        end
      end

      CMD_TERMINATE: begin
        cancel_reads_after(edge_count + cas_latency - 1, -1);
        cancel_writes_from(edge_count, -1);
      end

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++)
          if ((a[10] || b == bank) && bank_open[b]) begin
            check_gap("tRAS", activate_time[b], T_RAS, $sformatf("PRECHARGE of bank %0d", b),
                      "its ACTIVE");
            check_gap("tWR", last_write_time[b], T_WR, $sformatf("PRECHARGE of bank %0d", b),
                      "its last write data");
            cancel_reads_after(edge_count + cas_latency - 1, b);
            cancel_writes_from(edge_count, b);
            bank_open[b]      = 1'b0;
            precharge_time[b] = $realtime;
          end
        if (phase == POWER_UP || phase == NEED_PRECHARGE) begin
          phase          = NEED_REFRESH;
          init_refreshes = 0;
        end
      end

      CMD_REFRESH: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b])
            violation("bank state", $sformatf("AUTO REFRESH while bank %0d has row %0d open", b, bank_row[b]));
          check_gap("tRP", precharge_time[b], T_RP, "AUTO REFRESH", $sformatf("the PRECHARGE of bank %0d", b));
        end
        refresh_time = $realtime;
        if (phase == READY) refreshes++;
        else init_refreshes++;
      end

      CMD_MODE: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b])
            violation("bank state", $sformatf("LOAD MODE REGISTER while bank %0d has row %0d open", b, bank_row[b]));
          check_gap("tRP", precharge_time[b], T_RP, "LOAD MODE REGISTER",
                    $sformatf("the PRECHARGE of bank %0d", b));
        end
        load_mode();
      end

      default: ;
    endcase
  endtask

  // Data phase of the current edge
  task automatic take_write_data();
    int slot;
    slot = slot_of(edge_count);
    if (!in_valid[slot]) return;
    in_valid[slot] = 1'b0;
    write_word(int'(in_beat[slot][23:22]), int'(in_beat[slot][21:9]), int'(in_beat[slot][8:0]), dq, dqm);
    last_write_time[int'(in_beat[slot][23:22])] = $realtime;
  endtask

  task automatic prepare_read_data();
    int slot;
    slot = slot_of(edge_count + 1);
    out_valid[slot_of(edge_count)] = 1'b0;
    drove_previous = drove_current;
    drove_current  = 1'b0;
    if (out_valid[slot]) begin
      out_valid[slot] = 1'b0;
      drive_value  <= read_word(int'(out_beat[slot][23:22]), int'(out_beat[slot][21:9]), int'(out_beat[slot][8:0]));
      drive_enable <= ~dqm_previous;
      drove_current = dqm_previous != 8'hFF;
    end else begin
      drive_enable <= '0;
    end
  endtask

  // Refresh accounting
  task automatic check_refresh();
    longint owed;
    if (phase != READY) return;
    owed = longint'(($realtime - ready_time) / T_REFI - 0.5) - refreshes;
    if (owed <= REFRESH_POSTPONE) return;
    if (!refresh_lapse_allowed)
      violation("refresh", $sformatf("%0d refreshes owed, one is due every %0.1f ns and at most %0d may be postponed",
                                     owed, T_REFI, REFRESH_POSTPONE));
    if (VERBOSE) $display("sdram_model: at %0.1f ns, a refresh lapsed, contents dropped until the next initialisation",
                          $realtime);
    drop_contents();
    phase = NEED_PRECHARGE;
  endtask

  task automatic check_open_rows();
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && $realtime - activate_time[b] > T_RAS_MAX + EPSILON)
        violation("tRAS max", $sformatf("bank %0d row %0d open for %0.1f ns, maximum %0.1f ns",
                                        b, bank_row[b], $realtime - activate_time[b], T_RAS_MAX));
  endtask

  always @(posedge clk) begin
    command_e command;
    logic [7:0] dqm_now;

    if (!powered) begin
      powered    = 1'b1;
      power_time = $realtime;
    end
    edge_count++;
    dqm_now = dqm;

    // Before the first command the pins may still be undriven or held by
    // a controller in reset, and the part ignores them while CKE is low.
    if (phase == POWER_UP && (cke !== 1'b1 || (^{cs_n, ras_n, cas_n, we_n}) === 1'bx)) begin
      command = CMD_INHIBIT;
    end else begin
      if ((^{cke, cs_n}) === 1'bx || (cs_n === 1'b0 && (^{ras_n, cas_n, we_n}) === 1'bx))
        violation("unknown command", $sformatf("CKE %b, CS# %b, RAS# %b, CAS# %b, WE# %b",
                                               cke, cs_n, ras_n, cas_n, we_n));
      command = decode();
      if (!cke && command != CMD_INHIBIT && command != CMD_NOP)
        violation("clock enable", $sformatf("%s with CKE low, power-down and self refresh are not modelled",
                                            command_name(command)));
    end
    check_controller_reset(command);
    execute(command);
    take_write_data();
    prepare_read_data();
    dqm_previous = dqm_now;

    check_refresh();
    check_open_rows();
  end

endmodule
