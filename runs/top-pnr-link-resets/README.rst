Whole design, eight lanes, routed after the link reset repairs
==============================================================

This run places and routes the RTL of commit 7ec852e. It holds every repair
of the routed run before it (``runs/top-pnr-repaired/``, commit c71226c) and
the link reset repairs: the egress sender starts no frame while its own
reset is asserted, the sequencer keeps a link's drain request up until it
releases the link's reset, a resynchronise command resets the link's frame
FIFO when the link takes it, and the assembler drops the data frames of a
stripe that a link resynchronisation failed. The netlist came from
``flow/synth.sh`` (Yosys 0.69 with ``read_slang``, 7 minutes) on a
``git archive`` snapshot of the commit, and the four seeds were placed and
routed side by side from it with nextpnr-ecp5 0.11.1, the static placer and
router1 on one thread each, with a time limit of 300 minutes:

.. code-block:: sh

   bash flow/synth.sh build/top
   PNR_TIME_LIMIT=300m bash flow/pnr.sh --seed N --no-synth    # N = 1, 2, 3, 4

The netlist holds 52,664 LUT4, 6,126 CCU2C, 652 TRELLIS_DPR16X4, 51,379
flip-flops and 160 DP16KD (116 LUT4 and 10 flip-flops more than c71226c),
and packs into 86% of the slice halves (72,314 of 83,640 TRELLIS_COMB).

Timing
------

Seed 3 routed in 4,052 s and its bitstream packed. Seeds 1, 2 and 4 were
still routing when this record was written, after about 13,000 s each, with
62,374, 10,225 and 30,116 arcs left, so their figures are missing and all
four seeds are reported only in the sense that three are reported
unfinished. The figures are MHz from the log of seed 3 after routing, beside
those of c71226c. Seed 2 is the committed seed.

==================  ======  ===========  ======================  ======
Clock               Target  7ec852e, 3   c71226c, seeds 1, 2, 4  Result
==================  ======  ===========  ======================  ======
``osc_clk``         25      102.7        105.7, 98.5, 115.5      met
``clk_core``        75      67.8         68.9, 71.5, 75.3        missed
``clk_sdram``       125     89.0         88.6, 100.6, 93.6       missed
``clk_ingress``     120     98.5         94.2, 89.3, 120.2       missed
``clk_return``      120     111.5        105.5, 115.2, 98.3      missed
``clk_egress_a``    120     152.0        165.0, 162.1, 132.4     met
``clk_egress_b``    120     150.3        157.4, 140.5, 139.7     met
==================  ======  ===========  ======================  ======

So no routed seed meets every clock and the release rule is not met. The
worst paths of seed 3 are the ones the previous record names, none of them
in the logic that the repairs changed: the scheduler's ``lane_reset`` into
the RLE v2 decoder of lane 6 (14.75 ns), the stripe FIFO block RAM read to
``sdram.buffers.stage_kind`` (11.24 ns), the ingress dropped-stripe counter
(10.15 ns) and the return receiver's idle search (8.97 ns). nextpnr printed
no hold violation, which, as before, is reported as "none printed" and not
as met.

.. code-block:: text

   Info: Routing complete.
   Info: Router1 time 4052.46s
   ERROR: Max frequency for clock            '$glbnet$clk_return': 111.46 MHz (FAIL at 120.00 MHz)
   ERROR: Max frequency for clock           '$glbnet$clk_ingress': 98.48 MHz (FAIL at 120.00 MHz)
   Info: Max frequency for clock          '$glbnet$clk_egress_b': 150.26 MHz (PASS at 120.00 MHz)
   Info: Max frequency for clock          '$glbnet$clk_egress_a': 151.98 MHz (PASS at 120.00 MHz)
   ERROR: Max frequency for clock             '$glbnet$clk_sdram': 88.96 MHz (FAIL at 125.00 MHz)
   Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 102.70 MHz (PASS at 25.00 MHz)
   ERROR: Max frequency for clock              '$glbnet$clk_core': 67.78 MHz (FAIL at 75.00 MHz)

Routing ran slower than on c71226c on seeds 1, 2 and 4, which had routed in
5,970, 5,412 and 9,321 s there. At 1,800 s they had 158,710, 109,379 and
138,864 arcs left (91,888, 75,157 and 109,028 on c71226c), and seed 3 had
54,707. We have not looked into why.

Clock crossings
---------------

``scripts/check_crossings.py`` ran on seed 3 after routing: 629 crossing
endpoints in 65 table entries. Every pointer, counter and handshake spread is
within its bound, and the check fails on its three listed counts and nothing
else: handshake data that settle after the request on seven handshakes (by
up to 0.80 ns, the credit and interval crossings of both links and three in
sdram and ingress), nextpnr timing the frame FIFO RAMs' OCEA pin on the core
clock, and two launches found for three bits of the PLL lock synchroniser.
The new read-side reset of the frame FIFO comes from a register of the
link's own clock, so it adds no crossing.

Out of context
--------------

The two units that changed were timed alone, a third above their clocks.
The assembler ran with ``scripts/ooc.sh`` and the file list of its record,
the egress unit with the commands and ``clocks.py`` of its record, on the
RTL of 94331f3, which is that of 7ec852e for egress.

=============================  ===========================  ===========================  =======
Figure, seeds 1, 2, 3          Before (close copy record)   After                        Target
=============================  ===========================  ===========================  =======
assembler                      115.0, 110.0, 114.0 MHz      108.3, 111.4, 116.0 MHz      100
egress A link                  189.5, 204.3, 195.4 MHz      185.8, 189.1, 177.8 MHz      160
egress B link                  194.9, 186.5, 187.6 MHz      183.3, 189.3, 195.5 MHz      160
egress core                    179.3, 184.6, 194.0 MHz      190.8, 180.1, 182.6 MHz      100
egress return                  263.0, 249.2, 248.9 MHz      273.8, 248.2, 267.5 MHz      160
=============================  ===========================  ===========================  =======

An intermediate assembler (f4bb443, without the marking of a stripe released
just before the resync event) gave 105.7, 109.0 and 101.3 MHz; its seed 3
path ran from ``close_pop`` to ``discard_state`` and did not pass the new
logic.

Not done
--------

* Seeds 1, 2 and 4 had not finished routing, so their timing, bitstreams
  and crossing checks are missing.
* The placement picture is that of seed 3.
* No hold violation was planted to show that ECP5 hold times are analysed.
* The worst paths above were not worked on, because this layout was to
  follow the link reset repairs alone.
