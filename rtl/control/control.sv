// Control unit: return link receiver, command FIFO and register block
module control #(
  parameter logic [31:0] VERSION       = 32'h0001_0000,
  parameter int          REBOOT_CYCLES = 75_000,
  parameter int          SPI_HALF      = 2
) (
  input  logic             eclk_return,
  input  logic             clk_return,
  // The command FIFO sets its reset request asynchronously, so that a side
  // whose clock has stopped still holds the other. Everything else here
  // takes the reset synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             return_reset,
  input  logic             return_gearing_reset,
  input  logic             ret_data,

  input  logic             clk_core,
  input  logic             core_reset,
  /* verilator lint_on SYNCASYNCNET */

  output logic [1:0]       credit_valid,
  input  logic [1:0]       credit_ready,
  output logic [1:0]       credit_resync,
  output logic [1:0]       credit_present,
  output logic [1:0][7:0]  credit_epoch,
  output logic [1:0][31:0] credit_limit,

  output logic             response_valid,
  input  logic             response_ready,
  output logic [15:0]      response_address,
  output logic [7:0]       response_tag,
  output logic [7:0]       response_status,
  output logic [31:0]      response_data,

  output logic [31:0]      status_interval,
  output logic [4:0]       domain_reset_request,
  input  logic             return_freeze,
  output logic             return_drained,
  output logic             reboot_n,
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso,

  input  logic             pll_locked,
  input  logic             ingress_clock_present,
  input  logic             ingress_aligned,
  input  logic [1:0]       egress_synced,
  input  logic [3:0]       buffer_state,

  input  logic [3:0]       ingress_crc_errors_gray,
  input  logic [3:0]       ingress_dropped_gray,
  input  logic             drain_dropped = 1'b0,
  input  logic [3:0]       ingress_lost_stripes_gray,
  input  logic [3:0]       ingress_clock_losses_gray,
  input  logic [3:0]       sdram_busy_cycles_gray,
  input  logic [3:0]       sdram_cycles_gray,
  input  logic [3:0]       sdram_write_bytes_gray,
  input  logic [3:0]       sdram_read_bytes_gray,
  input  logic [1:0]       egress_new_epoch,
  input  logic [1:0]       egress_frame_sent,
  input  logic             stripe_closed,
  input  logic             stripe_failed,
  input  logic [7:0]       failure_cause,
  input  logic [5:0]       failure_column,
  input  logic [31:0]      failure_row_group,
  input  logic [7:0][31:0] lane_status
);

  // Return link
  logic        return_aligned;
  logic        command_push;
  logic [63:0] command_word;
  logic [3:0]  return_errors_gray;

  return_receiver receiver (
    .eclk_return         (eclk_return),
    .clk_return          (clk_return),
    .return_reset        (return_reset),
    .return_gearing_reset(return_gearing_reset),
    .ret_data            (ret_data),
    .aligned             (return_aligned),
    .credit_valid        (credit_valid),
    .credit_ready        (credit_ready),
    .credit_resync       (credit_resync),
    .credit_present      (credit_present),
    .credit_epoch        (credit_epoch),
    .credit_limit        (credit_limit),
    .command_valid       (command_push),
    .command_data        (command_word),
    .crc_errors_gray     (return_errors_gray)
  );

  // Command FIFO. A command that finds it full is dropped, because the
  // receiver cannot hold the link.
  logic        command_valid;
  logic        command_ready;
  logic [63:0] command_data;
  logic        command_empty;
  logic        unused_write_ready;
  logic [4:0]  unused_write_free;
  logic        unused_published;
  logic        unused_write_in_reset;
  logic        unused_read_in_reset;

  cdc_fifo #(
    .WIDTH (64),
    .DEPTH (16),
    .COMMIT(1'b0)
  ) command_fifo (
    .write_clk      (clk_return),
    .write_reset    (return_reset),
    .write_valid    (command_push),
    .write_ready    (unused_write_ready),
    .write_data     (command_word),
    .write_commit   (1'b0),
    .write_rewind   (1'b0),
    .write_free     (unused_write_free),
    .write_published(unused_published),
    .write_in_reset (unused_write_in_reset),
    .read_clk       (clk_core),
    .read_reset     (core_reset),
    .read_valid     (command_valid),
    .read_ready     (command_ready),
    .read_data      (command_data),
    .read_empty     (command_empty),
    .read_in_reset  (unused_read_in_reset)
  );

  // The clock sequencer holds a lost return clock's reset until the core
  // side has run every command that reached it.
  logic freeze_seen;

  cdc_bit_sync freeze_sync (
    .clk     (clk_core),
    .reset   (core_reset),
    .data_in (return_freeze),
    .data_out(freeze_seen)
  );

  always_ff @(posedge clk_core)
    if (core_reset) return_drained <= 1'b0;
    else            return_drained <= freeze_seen && command_empty;

  // Status bits from other domains
  logic [3:0] status_seen;

  cdc_bit_sync #(.WIDTH(4)) status_sync (
    .clk     (clk_core),
    .reset   (core_reset),
    .data_in ({return_aligned, ingress_aligned, ingress_clock_present, pll_locked}),
    .data_out(status_seen)
  );

  // Counter events
  logic [15:0][3:0] count_increment;
  logic [8:0][3:0]  foreign_gray;
  logic [8:0][3:0]  crossed;

  assign foreign_gray = {sdram_read_bytes_gray, sdram_write_bytes_gray, sdram_cycles_gray,
                         sdram_busy_cycles_gray, return_errors_gray, ingress_clock_losses_gray,
                         ingress_lost_stripes_gray, ingress_dropped_gray, ingress_crc_errors_gray};

  for (genvar source = 0; source < 9; source++) begin : gen_event
    event_gray_sync crossing (
      .clk  (clk_core),
      .reset(core_reset),
      .gray (foreign_gray[source]),
      .count(crossed[source])
    );
  end

  assign count_increment[0]  = crossed[0];
  assign count_increment[1]  = crossed[1] + {3'd0, drain_dropped};
  assign count_increment[2]  = crossed[2];
  assign count_increment[3]  = crossed[3];
  assign count_increment[4]  = {3'd0, stripe_closed && !stripe_failed};
  assign count_increment[5]  = {3'd0, stripe_closed && stripe_failed};
  assign count_increment[6]  = crossed[4];
  assign count_increment[7]  = {3'd0, egress_new_epoch[0]};
  assign count_increment[8]  = {3'd0, egress_new_epoch[1]};
  assign count_increment[9]  = crossed[5];
  assign count_increment[10] = crossed[6];
  assign count_increment[11] = crossed[7];
  assign count_increment[12] = crossed[8];
  assign count_increment[13] = {3'd0, egress_frame_sent[0]};
  assign count_increment[14] = {3'd0, egress_frame_sent[1]};
  assign count_increment[15] = '0;

  // Registers
  logic [15:0] unused_row_group_high;

  assign unused_row_group_high = failure_row_group[31:16];

  register_block #(
    .VERSION      (VERSION),
    .REBOOT_CYCLES(REBOOT_CYCLES),
    .SPI_HALF     (SPI_HALF)
  ) registers (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_data        (command_data),
    .response_valid      (response_valid),
    .response_ready      (response_ready),
    .response_address    (response_address),
    .response_tag        (response_tag),
    .response_status     (response_status),
    .response_data       (response_data),
    .status_flags        ({egress_synced, status_seen}),
    .buffer_state        (buffer_state),
    .count_increment     (count_increment),
    .failure_valid       (stripe_closed && stripe_failed),
    .failure_cause       (failure_cause),
    .failure_column      (failure_column),
    .failure_row_group   (failure_row_group[15:0]),
    .lane_status         (lane_status),
    .status_interval     (status_interval),
    .domain_reset_request(domain_reset_request),
    .reboot_n            (reboot_n),
    .flash_cs_n          (flash_cs_n),
    .flash_mosi          (flash_mosi),
    .flash_miso          (flash_miso)
  );

endmodule
