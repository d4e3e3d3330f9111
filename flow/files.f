rtl/common/penacova_pkg.sv
rtl/common/ecp5_cells.sv
rtl/ingress/ingress_pkg.sv
rtl/common/ram_block.sv
rtl/common/ram_distributed.sv
rtl/common/fifo_distributed.sv
rtl/cdc/cdc_bit_sync.sv
rtl/cdc/cdc_reset_sync.sv
rtl/cdc/cdc_handshake.sv
rtl/cdc/cdc_event_count.sv
rtl/cdc/cdc_fifo.sv
rtl/clocking/clock_monitor.sv
rtl/clocking/link_sequencer.sv
rtl/clocking/reset_tree.sv
rtl/clocking/clocking_unit.sv
rtl/ingress/ingress_gearing.sv
rtl/ingress/ingress_align.sv
rtl/ingress/ingress_frame.sv
rtl/ingress/ingress_stripe.sv
rtl/ingress/ingress_writer.sv
rtl/ingress/ingress_fifo.sv
rtl/ingress/ingress.sv
rtl/sdram/sdram_engine.sv
rtl/sdram/sdram_reads.sv
rtl/sdram/sdram_buffers.sv
rtl/sdram/sdram_staging.sv
rtl/sdram/sdram.sv
rtl/scheduler/scheduler_reader.sv
rtl/scheduler/scheduler_check.sv
rtl/scheduler/scheduler_cut.sv
rtl/scheduler/scheduler_rows.sv
rtl/scheduler/scheduler.sv
rtl/lane/chunk_window.sv
rtl/lane/cursor_buffer.sv
rtl/lane/cursor.sv
rtl/lane/rle_byte.sv
rtl/lane/rle_v2.sv
rtl/lane/rle.sv
rtl/lane/gather_ram.sv
rtl/lane/gather_queue.sv
rtl/lane/gather_values.sv
rtl/lane/gather.sv
rtl/lane/lane.sv
rtl/assembler/assembler_lane.sv
rtl/assembler/assembler_path.sv
rtl/assembler/assembler.sv
rtl/egress/egress_serialiser.sv
rtl/egress/egress_ram.sv
rtl/egress/egress_fifo.sv
rtl/egress/egress_link.sv
rtl/egress/egress.sv
rtl/control/event_gray_sync.sv
rtl/control/counter_bank.sv
rtl/control/flash_spi.sv
rtl/control/register_block.sv
rtl/control/return_receiver.sv
rtl/control/control.sv
rtl/top/penacova_top.sv
