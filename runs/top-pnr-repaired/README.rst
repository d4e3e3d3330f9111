Whole design, eight lanes, routed after the reset and close-copy repairs
========================================================================

This run places and routes the RTL of commit c71226c, the first commit to
hold the start values for state kept through resets, the SDRAM clock running
through a board reset, the fence drops counted in ``INGRESS_DROPPED``, close
copies rewritten across link and core resets, and the cross-die paths of the
first routed run shortened. Its netlist came from ``flow/synth.sh`` (Yosys
0.69 with ``read_slang``, 8 minutes), and the four seeds were placed and
routed side by side from that netlist with nextpnr-ecp5 0.11.1, the static
placer and router1 on one thread each, with a time limit of 235 minutes:

.. code-block:: sh

   bash flow/synth.sh build/top
   PNR_TIME_LIMIT=235m bash flow/pnr.sh --seed N --no-synth    # N = 1, 2, 3, 4

The netlist holds 52,548 LUT4, 6,120 CCU2C, 652 TRELLIS_DPR16X4, 51,369
flip-flops and 160 DP16KD, and packs into 86% of the slice halves. Placement
took about 18 minutes on each seed.

Timing
------

Figures are MHz from each seed's nextpnr log after routing. Seed 2 is the
committed seed.

==================  ======  ======  ======  ======  ======
Clock               Target  Seed 1  Seed 2  Seed 4  Result
==================  ======  ======  ======  ======  ======
``osc_clk``         25      105.7   98.5    115.5   met
``clk_core``        75      68.9    71.5    75.3    seed 4
``clk_sdram``       125     88.6    100.6   93.6    missed
``clk_ingress``     120     94.2    89.3    120.2   seed 4
``clk_return``      120     105.5   115.2   98.3    missed
``clk_egress_a``    120     165.0   162.1   132.4   met
``clk_egress_b``    120     157.4   140.5   139.7   met
Routing time (s)            5,970   5,412   9,321
==================  ======  ======  ======  ======  ======

Seed 3 had not finished routing when this record was written: it still had
48,570 arcs to route after 9,612 s, against 3,055 for seed 4 after 9,000 s.
Its figures are therefore missing, and all four seeds are reported only in
the sense that seed 3 is reported unfinished.

The oscillator and both egress links meet their clocks on every routed seed.
Seed 4 is the first routed run to meet the core clock (75.3 MHz) and the
ingress clock (120.2 MHz), but the sdram and return clocks miss on every
routed seed, so no seed meets every clock and the release rule (every clock
on the committed seed and on one of three others) is not met. nextpnr printed no hold (min-delay) violation on any routed seed.
Its timing report lists hold violations only when there are some, and we did
not plant a hold violation to show that the ECP5 hold times are analysed, so
hold is reported here as "none printed", not as met.

Three of the four worst paths of the first routed run no longer appear: the
register-block path to the reboot counter, the sdram reset to the command I/O
registers and the return reset to the egress A credit crossing. The return
clock went from 104.0 to 115.2 MHz on seed 2, and the core from 70.0 to 71.5.
The worst paths now:

================  =======  =======  ==================================================
Clock             Path     Routing  From and to (seed 2, seed 1 where it differs)
================  =======  =======  ==================================================
``clk_core``      14.0 ns  11.7 ns  ``scheduler.lane_reset`` is ORed with a core reset
                                    copy at (25,42) and the lane clear crosses the die
                                    to lane 6 at (94,61), then seven levels in its
                                    RLE v2 decoder
``clk_sdram``     9.9 ns   3.7 ns   stripe FIFO block RAM read (5.05 ns clock to
                                    output, no output register) through six levels to
                                    ``sdram.buffers.stage_kind``. On seed 1 (11.3 ns)
                                    the write-beat and mask decode placed at (90,23)
                                    drives the ``sd_dqm`` I/O registers at the top edge
``clk_ingress``   11.2 ns  9.6 ns   ``ingress.lost_stripe_count``: its step logic is
                                    placed at (57,41), 47 columns from its flops at
                                    (104,3), as in the first routed run
``clk_return``    8.7 ns   6.6 ns   the return receiver's idle-phase search
                                    (``candidate`` to ``relock``), spread down the
                                    left edge from row 42 to row 79. On seed 4
                                    (10.2 ns) ``relock`` alone crosses 70 rows
================  =======  =======  ==================================================

From the log of seed 2:

.. code-block:: text

   Info: Routing complete.
   Info: Router1 time 5411.82s
   ERROR: Max frequency for clock            '$glbnet$clk_return': 115.23 MHz (FAIL at 120.00 MHz)
   ERROR: Max frequency for clock           '$glbnet$clk_ingress': 89.31 MHz (FAIL at 120.00 MHz)
   Info: Max frequency for clock          '$glbnet$clk_egress_b': 140.45 MHz (PASS at 120.00 MHz)
   Info: Max frequency for clock          '$glbnet$clk_egress_a': 162.13 MHz (PASS at 120.00 MHz)
   ERROR: Max frequency for clock             '$glbnet$clk_sdram': 100.60 MHz (FAIL at 125.00 MHz)
   Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 98.52 MHz (PASS at 25.00 MHz)
   ERROR: Max frequency for clock              '$glbnet$clk_core': 71.54 MHz (FAIL at 75.00 MHz)

Each worst path is again mostly routing between logic that the placer put far
apart, except the sdram path, which is the unregistered block RAM output of
the stripe FIFO feeding the buffer logic. The next mends are a registered
lane clear inside each lane, the stripe FIFO read through the RAM's output
register, the mask and write-beat decode registered beside the ``sd_dqm``
pins, and the ingress event counter's step kept beside its flops. None of
them has been tried.

Routing
-------

Arcs left of about 314,000, from the logs:

=========  ==========  ==========  ==========
Seconds    Seed 1      Seed 2      Seed 4
=========  ==========  ==========  ==========
900        144,898     130,507     161,631
1,800      91,888      75,157      109,028
2,700      62,845      47,499      78,902
3,600      40,788      30,520      61,559
4,500      23,827      18,079      42,083
5,400      15,478      0 (5,412)   34,105
7,200      0 (5,970)               21,084
9,000                              3,055
9,321                              0
=========  ==========  ==========  ==========

Seed 2 routed in 1 h 30 min, against 2 h 26 min for the same seed in the
first routed run, and every seed that finished did so in under 2 h 40 min.
The four seeds ran side by side with other simulations on the same machine,
so the times are only a guide.

.. image:: placement.png

The picture shows seed 2 as routing began, each used tile coloured by the unit
with most cells in it. Ingress and the scheduler sit in the upper right, the
assembler in the lower middle, the sdram unit both beside ingress and in the
lower right corner, and the egress links along the bottom.

What failed or went unchecked
-----------------------------

* ``flow/pnr.sh`` exited with failure on seeds 1, 2 and 4, because of the
  missed clocks and the crossing check. The sdram and return clocks miss on
  every routed seed, and the core and ingress clocks on seeds 1 and 2.
* Seed 3 did not finish routing, so the release rule's three other seeds are
  seeds 1 and 4 only.
* Hold: nextpnr printed no violation, which was not shown to mean that hold
  was analysed.
* I/O timing, the phase of the forwarded egress clocks and the skew between
  the two edge clocks of an egress bank were not analysed by nextpnr. The
  crossing check ran on the detailed reports of seeds 1, 2 and 4. Every
  pointer, counter and handshake spread passes (the largest is 4.1 ns
  against 8.3, the command FIFO read pointer on seed 1), and the check
  fails on the three listed counts: handshake data that settle after the
  request (eight handshakes on seed 1, seven on seeds 2 and 4, by up to
  1.3 ns), the OCEA pins of the frame FIFO RAMs timed on the core clock, and
  two launches found for the PLL lock synchroniser bits whose reset became
  logic.
* The bitstreams packed but were not loaded into a device, and they are not
  committed.
