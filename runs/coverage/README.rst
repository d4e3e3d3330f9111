Line coverage
=============

``make coverage`` was run on commit bd8d96c (the RTL of main at 61149de)
with ``JOBS=1``. Every testbench was built with Verilator 5.046
``--coverage-line``, and the data of each run were merged with
``verilator_coverage``. The runs were the nine top-level CI scenarios and the
CI sets of the lane, stream buffer, ingress, sdram unit, scheduler and egress
testbenches, 50 data files in all. Every suite passed:

.. code-block:: text

   == top         9 passed, 0 failed
   == lane        117 passed, 0 failed
   == ingress     18 passed, 0 failed
   == sdram_unit  15 passed, 0 failed
   == scheduler   61 passed, 0 failed
   == egress      5 passed, 0 failed
   == cursor      45 passed, 0 failed
   PASS line coverage 97.7% against 90%

A line here is a source line that holds a Verilator coverage point, that is a
statement in a procedural block or a branch of one. Continuous assignments
and instances carry no point, so modules made only of them do not count.

Results
-------

=====================================  =====  =======  =======
File                                   Lines  Covered  Percent
=====================================  =====  =======  =======
``rtl/assembler/assembler.sv``           336      328     97.6
``rtl/assembler/assembler_lane.sv``      131      128     97.7
``rtl/assembler/assembler_path.sv``       79       79    100.0
``rtl/cdc/cdc_bit_sync.sv``                3        3    100.0
``rtl/cdc/cdc_event_count.sv``            18       18    100.0
``rtl/cdc/cdc_fifo.sv``                   61       61    100.0
``rtl/cdc/cdc_handshake.sv``              16       16    100.0
``rtl/cdc/cdc_reset_sync.sv``              3        3    100.0
``rtl/clocking/clock_monitor.sv``         19       19    100.0
``rtl/clocking/clocking_unit.sv``         53       49     92.5
``rtl/clocking/link_sequencer.sv``        44       40     90.9
``rtl/clocking/reset_tree.sv``             4        4    100.0
``rtl/common/fifo_distributed.sv``         9        9    100.0
``rtl/common/ram_distributed.sv``          2        2    100.0
``rtl/control/control.sv``                 4        4    100.0
``rtl/control/counter_bank.sv``           25       25    100.0
``rtl/control/event_gray_sync.sv``         3        3    100.0
``rtl/control/flash_spi.sv``              31       31    100.0
``rtl/control/register_block.sv``         90       90    100.0
``rtl/control/return_receiver.sv``       121      121    100.0
``rtl/egress/egress.sv``                   1        1    100.0
``rtl/egress/egress_fifo.sv``             67       67    100.0
``rtl/egress/egress_link.sv``            279      266     95.3
``rtl/egress/egress_ram.sv``               5        5    100.0
``rtl/ingress/ingress.sv``                20       20    100.0
``rtl/ingress/ingress_align.sv``          72       71     98.6
``rtl/ingress/ingress_fifo.sv``           70       70    100.0
``rtl/ingress/ingress_frame.sv``          65       52     80.0
``rtl/ingress/ingress_stripe.sv``        187      187    100.0
``rtl/ingress/ingress_writer.sv``        138      135     97.8
``rtl/lane/chunk_window.sv``              21       21    100.0
``rtl/lane/cursor.sv``                   179      179    100.0
``rtl/lane/cursor_buffer.sv``              6        6    100.0
``rtl/lane/gather.sv``                   301      295     98.0
``rtl/lane/gather_queue.sv``              16       16    100.0
``rtl/lane/gather_ram.sv``                 4        4    100.0
``rtl/lane/gather_values.sv``            101       98     97.0
``rtl/lane/lane.sv``                     202      191     94.6
``rtl/lane/rle.sv``                       28       28    100.0
``rtl/lane/rle_byte.sv``                 133      133    100.0
``rtl/lane/rle_v2.sv``                   653      617     94.5
``rtl/scheduler/scheduler.sv``           371      367     98.9
``rtl/scheduler/scheduler_check.sv``     222      219     98.6
``rtl/scheduler/scheduler_cut.sv``       147      145     98.6
``rtl/scheduler/scheduler_reader.sv``     72       72    100.0
``rtl/scheduler/scheduler_rows.sv``       86       86    100.0
``rtl/sdram/sdram.sv``                    25       25    100.0
``rtl/sdram/sdram_buffers.sv``           225      218     96.9
``rtl/sdram/sdram_engine.sv``            325      325    100.0
``rtl/sdram/sdram_reads.sv``             128      128    100.0
``rtl/sdram/sdram_staging.sv``             5        5    100.0
``rtl/top/penacova_top.sv``               49       49    100.0
total                                  5,255    5,134     97.7
=====================================  =====  =======  =======

Six files have no coverage point. ``penacova_pkg.sv`` and ``ingress_pkg.sv``
are packages, and ``ecp5_cells.sv``, ``ingress_gearing.sv`` and
``egress_serialiser.sv`` hold only instances and assignments.
``rtl/common/ram_block.sv`` is instantiated nowhere in the design, so nothing
of it is elaborated or tested.

The top-level scenarios alone give 95.7% (5,028 lines), and the lowest files
are then ``flash_spi.sv`` (41.9%), whose transfers only the egress testbench
drives, and ``ingress_frame.sv`` (72.3%).

What is not covered
-------------------

Of the 121 lines missed, 68 lie in functions. The CRC functions of
``ingress_frame`` (11 lines) and ``egress_link`` (13) only compute
localparams while the design is elaborated, so they never run. The case
tables ``decode_width`` of ``rle_v2`` (32), ``region_of`` of ``assembler`` and
``assembler_lane`` (3 each) and ``kind_of`` of ``sdram_buffers`` (6) are used
in every run, but Verilator records no hit on their lines. The other 53 lines
are branches that no case reaches:

* ``lane`` (11): a dictionary batch command whose dictionary is too large
  (cause 6), and a PRESENT stream that runs out during the seek (cause 2).
* ``gather`` (6) and ``gather_values`` (3): a value error while a dictionary
  loads, a length failure on a row, an empty batch opening, and one queue
  shift.
* ``assembler`` (5): a resynchronisation failure still pending when the next
  close is taken.
* ``scheduler``, ``scheduler_check`` and ``scheduler_cut`` (9): a failure,
  abort, stop or memory loss arriving in a few of the states.
* ``rle_v2`` (4): a run header with no byte left behind it.
* ``clocking_unit`` and ``link_sequencer`` (8): a clock that is not ready
  while a domain is held or a link is being started, and default branches.
* ``ingress_writer`` (3), ``ingress_frame`` (2), ``ingress_align`` (1) and
  ``sdram_buffers`` (1): one plan case of the writer, the restart after
  garbage between frames, and default branches.

Checks of the flow
------------------

The report was seen to fail on a bad input: with the data of the
``ingress_stop_status`` scenario alone it gives 89.8% and ``FAIL line
coverage 89.8% against 90%``, exit status 1. A suite that fails or writes no
data fails the target. Toggle and expression coverage were not collected.

Rerun after the link reset repairs
----------------------------------

``make coverage`` was run again on snapshots of commits f4bb443 and 7ec852e,
the second of which adds four flip-flop updates to the assembler, with every
suite passing (top-level CI 23 and 24, lane 117, ingress 18, sdram unit 17,
scheduler 61, egress 6, stream buffer 45 without its plants). They give
98.0% of the lines of ``rtl/``, 5,248 of 5,356 and 5,250 of 5,358, against
90%. The files with the most lines missed at 7ec852e are ``rle_v2`` (36),
``egress_link`` (13), ``ingress_frame`` (13), ``lane`` (9), ``sdram_buffers``
(7), ``link_sequencer`` (4), ``scheduler`` (4) and ``assembler`` (3). The
lists above were not redrawn for these runs.
