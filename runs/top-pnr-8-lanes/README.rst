Whole design, eight lanes, place and route
==========================================

This is the first place and route of ``penacova_top`` at full size: ingress,
sdram, scheduler, eight lanes, assembler, egress, control and clocking. The
RTL is that of commit 772d7a7 and the flow that of commit faedf61, which
differ only in ``flow/pnr.sh`` and ``flow/placed_cells.py``. We used Yosys
0.69 with ``read_slang``, nextpnr-ecp5 0.11.1 (``--placer static``) and the
committed constraints.

.. code-block:: sh

   make synth                                         # flow/synth.sh, about 14 minutes
   PNR_THREADS=3 bash flow/pnr.sh --seed 1 --no-synth  # router2, also seed 2
   PNR_ROUTER=router1 PNR_THREADS=1 bash flow/pnr.sh --seed 1 --no-synth
   python3 flow/unit_usage.py build/top/penacova_top.json

The whole design places on every seed we ran. Routing did not finish on any
of them, so every clock figure below is nextpnr's estimate after placement,
with no routed delay in it. Every clock but the oscillator and egress B misses
its frequency by that estimate, the core clock by about a third.

Utilisation
-----------

LUTs are LUT4 sites as nextpnr counts them before packing (a carry cell is two,
a 16x4 distributed RAM six), split by ``flow/unit_usage.py`` on the cell names.
The estimates are those of the requirements, with the design specification's
for the scheduler and the clocking unit.

==========  ======  ========  =========  ====  ==========
Unit        LUTs    Estimate  Registers  RAMs  Plan RAMs
==========  ======  ========  =========  ====  ==========
lanes (8)   50,411  40,800    33,098     128   128
scheduler   4,248   3,000     4,754      0     0
assembler   3,617   2,200     4,571      16    16
egress      2,789   3,000     2,125      6     6
sdram       2,762   3,500     2,845      6     6
ingress     2,213   2,500     2,013      4     4
control     1,363   1,500     1,151      0     2
clocking    380     500       236        0     0
top         375     none      180        0     0
total       68,158  53,500    50,973     160   162
==========  ======  ========  =========  ====  ==========

After packing the design takes 85% of the slice halves, 60% of the
flip-flops and 160 of the 208 block RAMs (seed 1 log):

.. code-block:: text

   Info:     Total LUT4s:     68158/83640    81%
   Info:      Total DFFs:     50973/83640    60%
   Info: 	              DP16KD:     160/    208    76%
   Info: 	          TRELLIS_FF:   50815/  83640    60%
   Info: 	        TRELLIS_COMB:   71576/  83640    85%

Cause and fix: a legaliser that never finished
----------------------------------------------

On the netlist of commit 1135152 the static placer reached its strict
legalisation after 13 minutes on seeds 1, 2 and 3, and then stayed there.
Seed 1 was still in ``Strict legalising 78331 cells...`` 65 minutes later. A
run with one thread instead of four reached the same point with the same
wirelength, and the heap placer had printed nothing 20 minutes into its first
iteration.

nextpnr places a flip-flop in a logic tile only if every flip-flop of the
tile has the same clock and the same LSR net. Yosys turns any register that
loads a constant under some condition into a flip-flop with a synchronous
reset, so the netlist had 1,026 clock and LSR pairs, 268 of them with one
flip-flop and 796 with at most 16. Each such pair takes a tile of eight
flip-flops to itself, and the legaliser could not find room for them among
logic at 82% of the slice halves.

``flow/lone_resets.py`` now runs between the two halves of ``synth_ecp5``. It
gives every flip-flop group of at most 16 with one clock and one reset net
its reset through the LUT in front of D, using Yosys's own ``dfflegalize``,
so the group joins the flip-flops without a reset. The three seeds then
legalised, on commit b7c8685 as on 772d7a7, and on 772d7a7 each finished
placement in 17 to 21 minutes from the start of nextpnr.

On the netlist of commit b7c8685, the first with this step, the heap placer
still fails with its default limit of 10,000 attempts a cell:

.. code-block:: text

   ERROR: Unable to find legal placement for cell 'assembler.gen_path[0].merge.insert_word_TRELLIS_FF_Q_62'
   of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

With no limit it placed seed 1, but began refinement at a wirelength of
958,000 where the static placer began at 748,000, so the flow keeps the
static placer.

=====================================  ================  ================
                                       Before (1135152)  After (772d7a7)
=====================================  ================  ================
clock and LSR pairs                    1,026             255
LUT4 and CCU2C after synthesis         49,315 and 6,057  52,180 and 6,033
slice halves after packing             68,653 (82%)      71,576 (85%)
strict legalisation, seeds 1 to 3      not finished      finished
=====================================  ================  ================

The two netlists also differ by the unit reworks between the two commits. On
one RTL (commit 30c5e20) the step costs 1,771 LUT4, which are counted in the
utilisation table above.

Timing after placement
----------------------

Figures are MHz, from the placer's timing estimate on seeds 1, 2 and 3.

==================  ======  ======  ======  ======
Clock               Target  Seed 1  Seed 2  Seed 3
==================  ======  ======  ======  ======
``osc_clk``         25      67.0    72.2    66.0
``clk_core``        75      46.8    54.7    52.2
``clk_sdram``       125     70.1    64.1    75.0
``clk_ingress``     120     63.0    62.4    61.6
``clk_return``      120     105.1   85.7    99.1
``clk_egress_a``    120     114.3   102.5   98.4
``clk_egress_b``    120     170.0   133.9   151.0
==================  ======  ======  ======  ======

The edge clocks, the forwarded clock pins and ``clk_sdram_shift`` clock
nothing but I/O primitives, which nextpnr does not time. Out of context every
unit meets a third above its clock (``runs/*-ooc/``), so the losses here come
from placement at full size.

nextpnr writes its critical paths only after routing, and a run with
``--no-route --report`` gives an empty list, so this record has no worst
paths. The four-lane builds of ``runs/top-pnr-2026-12-21/`` list routed
worst paths for every clock.

Routing
-------

router2 cut the overused wires from about 108,000 to between 27,000 and
33,000 in seven or eight iterations, after which the count rose again on
every seed. Seed 3 ran with ``--router2-heatmap`` added, outside
``flow/pnr.sh``, and is otherwise the same. Overused wires by iteration:

=========  ==========  ==========  ==========
Iteration  Seed 1      Seed 2      Seed 3
=========  ==========  ==========  ==========
1          107,912     109,103     108,904
3          51,086      50,340      51,964
5          33,715      32,079      35,104
7          30,162      27,545      32,729
8          30,664      27,098      33,164
10         32,916      28,380      36,506
12         stopped     31,403      stopped
13                     33,470
=========  ==========  ==========  ==========

We stopped seeds 1 and 3 after iteration 10 and seed 2 after iteration 13.

Each iteration took two to five minutes. The netlist of commit b7c8685 (RTL
of 30c5e20 with the same synthesis) behaved the same way on its three seeds:
the least overuse was 26,546, 29,701 and 21,400 wires at iterations 7, 7
and 9, and the count had risen to 34,580, 34,490 and 37,089 by iterations 13,
11 and 17, after 53 minutes of routing on seed 3.

router1 on seed 1, from the same placement as router2's seed 1, works
through the unrouted arcs one at a time and rips up what it crosses. Arcs
left of 312,367, from the log:

==========  ===========  ===========
Minutes     Arcs left    Arcs a second since the row before
==========  ===========  ===========
5           278,983      120
17          209,570      92
27          179,291      54
37          152,597      43
49          129,496      32
60          104,579      36
75          79,832       28
90          57,395       25
105         40,132       19
115         32,871       13
==========  ===========  ===========

The rate keeps falling as the arcs left crowd into the congested middle, and
the run was still going, with 32,871 arcs left after 115 minutes, when this
record was committed. It gives no routed figures here.

router2's congestion map (``--router2-heatmap``, seed 3, iteration 5) puts
the overuse in the middle of the die, where the assembler sits among the
lanes. Lane nets carry 62% of the overuse and assembler nets 16%, against the
assembler's 5% of the LUTs: eight lanes bring their 72-bit output words and
handshakes to one place.

.. image:: placement.png

The picture shows seed 1 as routing began, each used tile coloured by the
unit with most cells in it. The sdram unit is split between rows 20 to 40
and the bottom rows at the right edge, while its DQ pins line the top edge,
and ingress sits at the top right.

What failed or went unchecked
-----------------------------

* Routing did not finish, so there is no routed timing, no bitstream and no
  routed check of the clock crossings. The design is too full for nextpnr to
  route: 85% of the slice halves against the 70% of the design
  specification's section Resources, with the lanes 24% over their estimate.
* Every clock figure above is a placement estimate, which is no bound on the
  routed result.
* Only three seeds were run, and only seed 1 with router1.
* The check in ``flow/lone_resets.py`` that stops synthesis when it finds no
  synchronous reset was seen to fail on a one-register design.
* ``flow/lone_resets.py`` was checked by synthesis and packing of the whole
  design and by placement. The unit testbenches run on RTL, so no simulation
  covers the netlist it changes, and no equivalence check was run on it.
* I/O timing, hold times, the 90 degree phase of the forwarded egress clocks
  and the skew between the two edge clocks of an egress bank were not
  analysed.
