Top level, first place and route
================================

This was the first build of ``penacova_top`` with every unit in it: ingress,
sdram, scheduler, eight lanes, assembler, egress, control and clocking. The
RTL was the working tree of 21 December 2026 at about 09:00 UTC, while the
units were still changing. We used Yosys 0.69 with ``read_slang``,
nextpnr-ecp5 0.11.1 with the static placer and ecppack, through the scripts
in ``flow/``.

.. code-block:: sh

   bash flow/pnr.sh --pack-only                      # whole design, CI mode
   bash flow/pnr.sh --seed 1                         # whole design
   bash flow/pnr.sh --lanes 4 --seed 1               # four-lane build
   bash flow/pnr.sh --lanes 4 --seed 1 --no-synth    # again, after the fix below
   bash flow/pnr.sh --lanes 4 --seed 2 --no-synth
   python3 flow/unit_usage.py build/top/penacova_top.json

The whole design does not fit
-----------------------------

Synthesis gives 100,611 LUTs against the device's 83,640, and the packed
design needs 107,869 slice halves:

.. code-block:: text

   Info:     Total LUT4s:     100611/83640   120%
   Info:         logic LUTs:  70529/83640    84%
   Info:         carry LUTs:  23512/83640    28%
   Info:      Total DFFs:     58597/83640    70%
   Info: 	        TRELLIS_COMB:  107869/  83640   128%

The lanes are the cause. Each takes about 9,800 LUTs against the 5,100 of the
requirements (cursor 1,200, decoders 2,600, gather 1,300), and the RLE v2
integer decoder alone is about 3,800. The assembler and the scheduler are
also about twice their estimates. LUTs below are LUT4 sites as nextpnr counts
them before packing (a carry cell is two, a 16x4 distributed RAM six), split
by ``flow/unit_usage.py`` on the cell names of the netlist.

==========  ==========  =============  =========  ==========  ==========
Unit        LUTs        Estimate       Registers  RAMs        Plan RAMs
==========  ==========  =============  =========  ==========  ==========
lanes (8)   78,152      40,800         40,241     128         128
assembler   6,534       2,200          5,318      16          16
scheduler   5,856       3,000          4,800      0           0
sdram       2,933       3,500          2,784      6           6
egress      2,605       3,000          2,368      6           6
ingress     2,236       2,500          1,692      4           4
control     1,553       1,500          1,145      0           2
clocking    324         500            227        0           0
top         418         none           22         0           0
total       100,611     53,500         58,597     160         162
==========  ==========  =============  =========  ==========  ==========

The estimates are the requirements' figures, with the specification's for the
scheduler and clocking, which the requirements do not list. The RAM target
is 154 in the requirements and 162 in the plan. The top-level LUTs are the
read request arbiter and the 64 inverters that drive the DQ tristates.

The first attempt at placement ran for 30 minutes and 1,790 static-placer
iterations, still at 26% overlap of logic cells, before we stopped it. The
static placer never gives up on an overfull design, so ``flow/capacity.py``
now stops nextpnr before placement when any kind of cell outnumbers its bels,
and ``flow/check_pnr.py`` fails a packed design over 100% of any resource.

Four-lane build
---------------

To time everything else, we built the design with ``LANES = 4``. The four
missing lanes are never ready for a command, so the scheduler gives them no
span. It needs 63,199 slice halves (75%), 36,257 registers and 88 block RAMs.

================  ======  ================  ================  ================
Clock             Target  Seed 1, first     Seed 1            Seed 2
================  ======  ================  ================  ================
``osc_clk``       25      114.3             109.5             125.7
``clk_core``      75      48.9              48.3              49.5
``clk_sdram``     125     92.4              89.1              94.3
``clk_ingress``   120     115.1             109.2             118.0
``clk_return``    120     157.5             145.8             119.0
``clk_egress_a``  120     93.7              71.8              78.3
``clk_egress_b``  120     109.4             101.6             95.5
================  ======  ================  ================  ================

Figures are MHz. Only ``osc_clk`` meets its target on every run. The edge
clocks, the forwarded clock pins and ``clk_sdram_shift`` clock nothing but
I/O primitives, which nextpnr does not time.

The worst paths of seed 1 are below, with the routing share of each. Most of
the delay is routing between units that the placer spread over the die.

.. code-block:: text

   clk_core     20.70 ns  gen_lane[1].present.lane.entries_batch -> gen_lane[1].present.lane.rle.integer_decoder.accumulator
   clk_egress_a 13.94 ns  egress.gen_link[0].link_logic.interval_expired -> egress.gen_link[0].link_logic.idle_time (12.29 ns routing)
   clk_sdram    11.23 ns  sdram.buffers.rewind -> sdram.buffers.owner[1]
   clk_egress_b  9.84 ns  egress.gen_link[1].link_logic.credit_crossing.captured_data -> egress.gen_link[1].link_logic.credit_larger
   clk_ingress   9.16 ns  ingress.writer.step -> ingress.writer.step

   Info:    routing  5.51  5.97 Net egress.gen_link[0].link_logic.interval_expired (13,48) -> (81,88)
   Info:    routing  5.06  13.58 Net egress.gen_link[0].link_logic.frame_active_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z (81,79) -> (8,48)

On the first run the sdram clock was limited by the staging RAM driving the
DQ output registers, which now sit in the I/O cells along the top edge
(``sdram.staging.memory.0.0 -> gen_dq[0].pad$IOL``, 10.82 ns), and the core
clock by the read FIFO driving the scheduler's row counts (20.45 ns).

Later four-lane builds
----------------------

Three more four-lane builds on seed 1 followed, each from the working tree
of its time, so the units changed between them as well as the top level.
Before the 10:30 build we registered the read data on its way to the lanes
and put the chosen read request in a register. Its core path then ran from
``memory_lost`` through the arbiter's priority carry chain into a lane's
cursor (15.51 ns), so the 11:10 build registered the arbiter's choice as
well, and every source's ready now comes straight from a register. For the
12:00 build the clocking unit gave each unit its own copy of the core, sdram
and return resets, all released on one edge, because the return clock's
worst path had started at the single ``reset_return`` register (8.78 ns,
most of it routing across the die).

================  ======  ==========  ==========  ==========  ==========
Clock             Target  09:00       10:30       11:10       12:00
================  ======  ==========  ==========  ==========  ==========
``osc_clk``       25      109.5       118.6       124.5       103.6
``clk_core``      75      48.3        64.5        65.9        78.5
``clk_sdram``     125     89.1        90.3        93.1        98.6
``clk_ingress``   120     109.2       132.7       125.8       122.7
``clk_return``    120     145.8       152.3       113.8       105.8
``clk_egress_a``  120     71.8        70.0        66.9        100.7
``clk_egress_b``  120     101.6       105.8       109.9       129.8
================  ======  ==========  ==========  ==========  ==========

In the 12:00 build the core clock, ingress and egress B meet their targets
with four lanes. The worst paths left are inside units:

.. code-block:: text

   clk_core     12.74 ns  gen_lane[1].present.lane.cursor.port_has_word -> gen_lane[1].present.lane.cursor.word_address
   clk_sdram    10.14 ns  sdram.buffers.access_room -> sdram.buffers.owner[0]
   clk_egress_a  9.94 ns  egress.gen_link[0].link_logic.interval_expired -> egress.gen_link[0].link_logic.idle_time
   clk_return    9.45 ns  egress.gen_link[0].link_logic.link_reset_sync.reset -> egress.gen_link[0].link_logic.credit_resync

The return path starts at the egress unit's copy of the return reset, which
egress feeds through 15 logic steps into both links, one on each side of the
die. The 12:00 build needs 62,553 slice halves (74%) and packed into a
bitstream.

.. image:: placement.png

The picture shows the 12:00 build, each used tile coloured by the unit with
most cells in it.

Cause and fix: ecppack and ball AD3
-----------------------------------

The first four-lane run routed, but ecppack stopped:

.. code-block:: text

   terminate called after throwing an instance of 'std::runtime_error'
     what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'

``flow/pin_registers.py`` had moved the register of ``sd_ba[1]`` into the I/O
cell of ball AD3. Its PIC tile is an SPICB0, and that tile type has no I/O
register bits at all in the Trellis database, so ecppack cannot write one. A
one-register test design on AD3 reproduced the stop. The script now leaves
registers of pads on AD3 in the fabric, and the next runs packed.

=====================================  =============  =============
                                       First run      After the fix
=====================================  =============  =============
``sd_ba[1]`` register                  I/O cell       fabric
registers in I/O cells, in and out     65 and 87      65 and 86
ecppack, seed 1                        stopped        1.4 MB bitstream
=====================================  =============  =============

Edge clocks
-----------

The edge clocks and dividers came out as planned, with no second ECLKSYNCB
and no bridge. The shifted egress edge clock takes ECLK0 of its bank, so the
egress dividers land on index 1 beside ingress and return on index 0.

.. code-block:: text

   Info: Promoted 'eclk_egress_a_shift' to bank 3 ECLK0.
   Info: Promoted 'eclk_egress_a' to bank 3 ECLK1.
   Info: Promoted 'eclk_egress_b_shift' to bank 6 ECLK0.
   Info: Promoted 'eclk_egress_b' to bank 6 ECLK1.
   Info: Promoted 'eclk_return' to bank 7 ECLK0.
   Info: Promoted 'eclk_ingress' to bank 2 ECLK0.

   clocks.ingress_divider   X126/Y46/CLKDIV0    clocks.return_divider    X0/Y46/CLKDIV0
   clocks.egress_a_divider  X126/Y46/CLKDIV1    clocks.egress_b_divider  X0/Y46/CLKDIV1
   clocks.core_pll          X1/Y4/EHXPLL_UL
   clocks.egress_a_pll      X124/Y94/EHXPLL_LR  clocks.egress_b_pll      X2/Y94/EHXPLL_LL

Every FREQUENCY net of the constraints file was found ("constraining clock
net" for all 14), with no "does not exist" warning.

CI mode
-------

``flow/pnr.sh --pack-only`` synthesised and packed the whole design in
20 min 33 s of wall time, almost all of it synthesis, and failed on the
resource check as it should. Packing alone takes about 20 s.

What failed or went unchecked
-----------------------------

* The eight-lane design does not fit, so it was neither placed nor routed.
* In the four-lane build every clock but ``osc_clk`` misses its target on at
  least one seed, and the core clock runs at two thirds of 75 MHz.
* Only seeds 1 and 2 were run, and only on the four-lane build. The later
  builds ran on seed 1 alone, and seed-to-seed spread (up to 27 MHz on the
  return clock between seeds 1 and 2) is as large as some of the changes.
* nextpnr prints hold violations only when it finds some and printed none.
  I/O timing is not analysed, so neither the SDRAM budget of the clock and
  reset plan nor the LVDS gearing paths were checked. The register of
  ``sd_ba[1]`` now sits in the fabric. In this netlist one DQM register fed
  all eight DQM pads, and the DQ output enable reaches each tristate through
  an inverter, so both stayed in the fabric as well. Those pins have a later
  and less even clock-to-out than the budget assumes.
* The 90 degree phase of the forwarded egress clocks and the skew between the
  two edge clocks of an egress bank were not checked.
* No clock crossing was checked against its bound, because
  ``scripts/check_crossings.py`` does not exist.
* The bitstream was packed but not loaded on a board.
