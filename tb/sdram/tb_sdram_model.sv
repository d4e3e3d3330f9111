`timescale 1ns / 1ps

// Drives the SDRAM model with one command sequence chosen by +case=NAME
module tb_sdram_model;

  localparam logic [12:0] MODE_BL8_CL3 = 13'h033;

  logic        clk = 1'b0;
  logic        cke;
  logic        cs_n;
  logic        ras_n;
  logic        cas_n;
  logic        we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [7:0]  dqm;
  logic [63:0] dq_out;
  logic        dq_enable;
  logic        lapse_allowed;
  logic        controller_reset;
  wire  [63:0] dq;

  always #4 clk = !clk;

  assign dq = dq_enable ? dq_out : 64'bz;

  sdram_model #(.VERBOSE(1'b1)) memory (
    .clk,
    .cke,
    .cs_n,
    .ras_n,
    .cas_n,
    .we_n,
    .ba,
    .a,
    .dqm,
    .dq,
    .refresh_lapse_allowed(lapse_allowed),
    .controller_reset
  );

  // Pins change on the falling edge. A process resumed on the rising edge
  // is ordered differently against the model in Verilator and Icarus, so
  // nothing here waits on the rising edge.
  int          edge_count = 0;
  logic [63:0] bus_value  [64];
  logic [7:0]  bus_driven [64];

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    bus_value[(edge_count + 1) % 64]  = dq;
    bus_driven[(edge_count + 1) % 64] = memory.drive_enable;
  end

  // Command helpers, each returning the edge that samples it
  int issued;

  task automatic command(logic [2:0] strobes, logic [1:0] bank, logic [12:0] address);
    @(negedge clk);
    cs_n                 <= 1'b0;
    {ras_n, cas_n, we_n} <= strobes;
    ba                   <= bank;
    a                    <= address;
    dq_enable            <= 1'b0;
    dqm                  <= '0;
    issued = edge_count + 1;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) command(3'b111, 2'b00, 13'h0000);
  endtask

  task automatic activate(logic [1:0] bank, logic [12:0] row);
    command(3'b011, bank, row);
  endtask

  task automatic read(logic [1:0] bank, logic [8:0] column);
    command(3'b101, bank, {4'b0000, column});
  endtask

  task automatic precharge(logic [1:0] bank);
    command(3'b010, bank, 13'h0000);
  endtask

  task automatic precharge_all();
    command(3'b010, 2'b00, 13'h0400);
  endtask

  task automatic refresh();
    command(3'b001, 2'b00, 13'h0000);
  endtask

  task automatic terminate();
    command(3'b110, 2'b00, 13'h0000);
  endtask

  task automatic load_mode(logic [12:0] value);
    command(3'b000, 2'b00, value);
  endtask

  // Write burst with a byte mask per beat
  task automatic write(logic [1:0] bank, logic [8:0] column, logic [7:0][63:0] data, logic [7:0][7:0] mask);
    command(3'b100, bank, {4'b0000, column});
    dq_out    <= data[0];
    dqm       <= mask[0];
    dq_enable <= 1'b1;
    for (int i = 1; i < 8; i++) begin
      idle(1);
      dq_out    <= data[i];
      dqm       <= mask[i];
      dq_enable <= 1'b1;
    end
  endtask

  task automatic initialise();
    idle(100_000 / 8 + 1);
    precharge_all();
    idle(2);
    refresh();
    idle(8);
    refresh();
    idle(8);
    load_mode(MODE_BL8_CL3);
    idle(1);
  endtask

  // Result checks
  int failures = 0;

  task automatic expect_word(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, actual, expected);
      failures++;
    end
  endtask

  // Beats of the READ just issued, valid at edges read + 3 onwards. DQM is
  // sampled two edges ahead of the beat it masks.
  task automatic collect(int masked_beat, logic [7:0] read_mask,
                         output logic [7:0][63:0] data, output logic [7:0][7:0] driven);
    int start;
    start = issued;
    for (int j = 1; j <= 10; j++) begin
      idle(1);
      if (j == masked_beat + 1) dqm <= read_mask;
    end
    idle(1);
    for (int i = 0; i < 8; i++) begin
      data[i]   = bus_value[(start + 3 + i) % 64];
      driven[i] = bus_driven[(start + 3 + i) % 64];
    end
  endtask

  function automatic logic [63:0] pattern(int bank, int row, int column);
    return {16'(bank), 16'(row), 16'(column), 16'hA5C3 ^ 16'(column * 7)};
  endfunction

  // The normal case exercises every command the model knows
  task automatic good_sequence();
    logic [7:0][63:0] data;
    logic [7:0][7:0]  mask;
    logic [7:0][63:0] seen;
    logic [7:0][7:0]  driven;
    int               first;
    int               second;

    initialise();

    // Two banks open, tRRD apart
    activate(2'd0, 13'd5);
    idle(1);
    activate(2'd1, 13'd8191);
    idle(2);

    for (int i = 0; i < 8; i++) begin
      data[i] = pattern(0, 5, i);
      mask[i] = 8'h00;
    end
    write(2'd0, 9'd0, data, mask);

    for (int i = 0; i < 8; i++) begin
      data[i] = pattern(1, 8191, 504 + i);
      mask[i] = (i == 2) ? 8'h01 : 8'h00;
    end
    write(2'd1, 9'd504, data, mask);

    // Read back at CAS latency 3
    read(2'd0, 9'd0);
    collect(-1, 8'h00, seen, driven);
    for (int i = 0; i < 8; i++) expect_word($sformatf("bank 0 beat %0d", i), seen[i], pattern(0, 5, i));

    // The write mask kept byte 0 of beat 2, the read mask hides half of beat 3
    read(2'd1, 9'd504);
    collect(3, 8'hF0, seen, driven);
    for (int i = 0; i < 8; i++) begin
      logic [63:0] expected;
      logic [63:0] actual;
      expected = pattern(1, 8191, 504 + i);
      actual   = seen[i];
      if (i == 2) begin
        expect_word("bank 1 beat 2 unmasked bytes", {actual[63:8], 8'h00}, {expected[63:8], 8'h00});
        if (actual[7:0] === expected[7:0]) begin
          $display("FAIL write mask: masked byte was written");
          failures++;
        end
      end else if (i == 3) begin
        if (driven[i] !== 8'h0F) begin
          $display("FAIL read mask: beat 3 drove bytes %b, expected 00001111", driven[i]);
          failures++;
        end
        expect_word("bank 1 beat 3 low bytes", {32'h0, actual[31:0]}, {32'h0, expected[31:0]});
      end else begin
        expect_word($sformatf("bank 1 beat %0d", i), actual, expected);
      end
    end

    // A burst that starts inside its block wraps
    read(2'd0, 9'd3);
    collect(-1, 8'h00, seen, driven);
    for (int i = 0; i < 8; i++)
      expect_word($sformatf("wrapped beat %0d", i), seen[i], pattern(0, 5, (3 + i) % 8));

    // A second READ cuts the first short, BURST TERMINATE ends the second
    read(2'd0, 9'd0);
    first = issued;
    idle(1);
    read(2'd1, 9'd504);
    second = issued;
    terminate();
    idle(10);
    expect_word("interrupted beat 0", bus_value[(first + 3) % 64], pattern(0, 5, 0));
    expect_word("interrupted beat 1", bus_value[(first + 4) % 64], pattern(0, 5, 1));
    expect_word("interrupting beat 0", bus_value[(second + 3) % 64], pattern(1, 8191, 504));
    if (bus_driven[(second + 4) % 64] !== 8'h00 || bus_driven[(second + 5) % 64] !== 8'h00) begin
      $display("FAIL burst terminate: data still driven after it");
      failures++;
    end

    // Read then write with one clear cycle, write then read at once
    read(2'd0, 9'd0);
    idle(11);
    for (int i = 0; i < 8; i++) begin
      data[i] = ~pattern(0, 5, 8 + i);
      mask[i] = 8'h00;
    end
    write(2'd0, 9'd8, data, mask);
    read(2'd0, 9'd8);
    collect(-1, 8'h00, seen, driven);
    for (int i = 0; i < 8; i++) expect_word($sformatf("turnaround beat %0d", i), seen[i], ~pattern(0, 5, 8 + i));

    // Close, refresh on time for three intervals
    precharge_all();
    idle(2);
    for (int n = 0; n < 3; n++) begin
      refresh();
      idle(975);
    end

    // Reopen a row and find the data kept across refreshes
    activate(2'd0, 13'd5);
    idle(2);
    read(2'd0, 9'd0);
    collect(-1, 8'h00, seen, driven);
    for (int i = 0; i < 8; i++) expect_word($sformatf("kept beat %0d", i), seen[i], pattern(0, 5, i));
    precharge(2'd0);
    idle(2);

    // A permitted lapse drops the contents and asks for a new start
    lapse_allowed <= 1'b1;
    idle(3 * 977);
    lapse_allowed <= 1'b0;
    if (memory.pages_used != 0) begin
      $display("FAIL refresh lapse: %0d pages kept", memory.pages_used);
      failures++;
    end
    precharge_all();
    idle(2);
    refresh();
    idle(8);
    refresh();
    idle(8);
    load_mode(MODE_BL8_CL3);
    idle(2);
    activate(2'd0, 13'd5);
    idle(2);
    read(2'd0, 9'd0);
    collect(-1, 8'h00, seen, driven);

    // A command sampled less than a clock after the controller's reset is
    // still the controller's own, and the idle pins after it are legal
    activate(2'd1, 13'd3);
    controller_reset <= 1'b1;
    idle(8);
    controller_reset <= 1'b0;
    idle(1);
    precharge_all();
    idle(4);
  endtask

  // Each bad sequence breaks exactly one rule
  task automatic bad_sequence(string name);
    logic [7:0][63:0] data;
    logic [7:0][7:0]  mask;
    for (int i = 0; i < 8; i++) begin
      data[i] = 64'(i);
      mask[i] = 8'h00;
    end

    if (name == "power_up") begin
      idle(50_000 / 8);
      precharge_all();
    end else if (name == "init_order") begin
      idle(100_000 / 8 + 1);
      precharge_all();
      idle(2);
      refresh();
      idle(8);
      load_mode(MODE_BL8_CL3);
    end else if (name == "init_active") begin
      idle(100_000 / 8 + 1);
      precharge_all();
      idle(2);
      refresh();
      idle(8);
      refresh();
      idle(8);
      activate(2'd0, 13'd1);
    end else if (name == "mode_value") begin
      idle(100_000 / 8 + 1);
      precharge_all();
      idle(2);
      refresh();
      idle(8);
      refresh();
      idle(8);
      load_mode(13'h013);
    end else if (name == "tmrd") begin
      idle(100_000 / 8 + 1);
      precharge_all();
      idle(2);
      refresh();
      idle(8);
      refresh();
      idle(8);
      load_mode(MODE_BL8_CL3);
      activate(2'd0, 13'd1);
    end else if (name == "trcd") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(1);
      read(2'd0, 9'd0);
    end else if (name == "trp") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(9);
      precharge(2'd0);
      activate(2'd0, 13'd2);
    end else if (name == "tras") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(2);
      precharge(2'd0);
    end else if (name == "tras_max") begin
      initialise();
      activate(2'd0, 13'd1);
      lapse_allowed <= 1'b1;
      idle(125_000 / 8);
    end else if (name == "trc") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(5);
      precharge(2'd0);
      activate(2'd0, 13'd2);
    end else if (name == "trrd") begin
      initialise();
      activate(2'd0, 13'd1);
      activate(2'd1, 13'd1);
    end else if (name == "twr") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(2);
      write(2'd0, 9'd0, data, mask);
      precharge(2'd0);
    end else if (name == "trfc") begin
      initialise();
      refresh();
      idle(1);
      activate(2'd0, 13'd1);
    end else if (name == "refresh") begin
      initialise();
      idle(2 * 7_813 / 8 + 2);
    end else if (name == "active_open") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(9);
      activate(2'd0, 13'd2);
    end else if (name == "refresh_open") begin
      initialise();
      activate(2'd3, 13'd1);
      idle(9);
      refresh();
    end else if (name == "read_closed") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(3);
      read(2'd2, 9'd0);
    end else if (name == "turnaround") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(2);
      read(2'd0, 9'd0);
      idle(10);
      write(2'd0, 9'd8, data, mask);
    end else if (name == "auto_precharge") begin
      initialise();
      activate(2'd0, 13'd1);
      idle(2);
      command(3'b101, 2'd0, 13'h0400);
    end else if (name == "unknown_pins") begin
      initialise();
      @(negedge clk);
      cs_n <= 1'bx;
      idle(1);
    end else if (name == "reset_command") begin
      initialise();
      controller_reset <= 1'b1;
      idle(1);
      activate(2'd0, 13'd1);
    end else if (name == "clock_enable") begin
      initialise();
      cke <= 1'b0;
      activate(2'd0, 13'd1);
    end else begin
      $display("FAIL unknown case %s", name);
      failures++;
    end
    idle(4);
  endtask

  string name;

  initial begin
    cke           = 1'b1;
    cs_n          = 1'b1;
    ras_n         = 1'b1;
    cas_n         = 1'b1;
    we_n          = 1'b1;
    ba            = '0;
    a             = '0;
    dqm           = '0;
    dq_out        = '0;
    dq_enable     = 1'b0;
    lapse_allowed = 1'b0;
    controller_reset = 1'b0;

    if (!$value$plusargs("case=%s", name)) name = "good";

    if (name == "good") begin
      good_sequence();
      if (failures == 0) $display("PASS good");
      else $fatal(1, "good sequence: %0d mismatches", failures);
    end else begin
      bad_sequence(name);
      $display("NOT CAUGHT %s", name);
    end
    $finish;
  end

endmodule
