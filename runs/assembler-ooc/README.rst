Batch assembler out-of-context run
==================================

The batch assembler, with its eight lane output buffers, the two merge paths
and the record writer, was synthesised with Yosys and placed and routed out
of context with nextpnr-ecp5 at 100 MHz, a third above the core clock, on
seeds 1, 2 and 3.

.. code-block:: sh

   SEEDS="1 2 3" scripts/ooc.sh assembler rtl/common/penacova_pkg.sv \
       rtl/common/ram_block.sv rtl/common/ram_distributed.sv \
       rtl/assembler/assembler_lane.sv rtl/assembler/assembler_path.sv \
       rtl/assembler/assembler.sv

Cause and fix
-------------

The first run reached 61.8 MHz on seed 1. The record writer picked the next
lane with a close entry at the head of its queue, read that lane's link
counts from the count table, added and wrote them back, all in the cycle
after the queue heads were read out of distributed RAM. The dispatcher did
the same for data frames.

We split the dispatcher into four stages (pick a lane and a path, latch the
lane's queue head, read the tables and start the path, write the tables
back) and gave the record writer a load cycle of its own. The next close lane
is picked a cycle ahead, the round-robin pick is a masked priority encoder
instead of a rotating loop, and each lane registers the valid and close bits
of its queue head. A closed record leaves its lane a cycle after its last
word, so the paths' shared enable no longer reaches the queue pointers.

The lane buffer's room test was the last long path: the unframed word count
decided a frame cut, the cut pushed a queue entry, and the queue count and
the region pointers decided room for the next cycle. Each region now keeps
registered flags for a full frame and for words waiting, and the queue test
uses the present count. A first, cheaper room test that left one word spare
in every region deadlocked in simulation, because a region of exactly one
frame is cut only at its 128th word. The region test is therefore exact.

.. code-block:: text

   Info: Max frequency for clock 'clk': 109.37 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 107.72 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 100.49 MHz (PASS at 100.00 MHz)
   Info: 2.12 ns logic, 7.83 ns routing

==================  ===========  ===========================  ===========
Seed                First run    Final run                    Target
==================  ===========  ===========================  ===========
1                   61.8 MHz     109.4 MHz                    100 MHz, met
2                   not run      107.7 MHz                    100 MHz, met
3                   not run      100.5 MHz                    100 MHz, met
==================  ===========  ===========================  ===========

The margin is 0.5% on seed 3. The path left there runs from a lane's queue
read pointer through the head entry's span context and the tags each lane
still holds into the registered stripe close wait, with 7.8 ns of its 10 ns
in routing.

Resources
---------

========================  ============  ================  ==========
Resource                  Final run     Unit budget       Over
========================  ============  ================  ==========
LUT4 (logic, carry, RAM)  7,371         2,200             3.4 times
flip-flops                5,487
DP16KD                    16            8, or 16          see below
========================  ============  ================  ==========

Each lane output buffer is 4 KiB of 72-bit words, 512 x 72 = 36,864 bits. A
DP16KD gives at most 36 bits a port, so a 72-bit port takes two side by side,
and eight lanes take 16. The unit table of the requirements allows 8, which is
one RAM a lane and a 36-bit port. At 4 bytes a cycle two paths would then
carry 600 MB/s against the 900 MB/s needed, so the plan's memory table gives
16, and that is the figure we build to.

Synthesis of the parts alone gives 506 LUT4 for one lane buffer (346 logic
and 80 carry cells, with 7 distributed RAMs for the frame queue) and 554 for
one merge path. The eight buffers come to about 4,050 and the two paths to
about 1,100, which leaves about 1,700 for the dispatcher, its tables, the
record writer and the stripe close logic. The budget was an estimate of the
plan, and it did not allow for per-lane pointer logic eight times over.

Area rebuild
------------

The whole design did not fit the device, and the assembler was three times
its estimate, so we rebuilt the parts that grow with the lane count. Each
lane buffer is now four frame slots of 128 words (three open, one spare) in
place of three circular regions with pointer arithmetic, and the lane RAM is
built without read-during-write logic, because a slot is never written while
a path reads it. Row-group counters, batch counters and stripe numbers moved
into shared tables, and the merge paths OR their header, offset and record
words into the last stage. The record writer builds each word from field
registers that are zero unless their word is due. The same run, on the
rebuilt RTL:

.. code-block:: sh

   OOC_DIR=build/assembler_work/ooc_final SEEDS="1 2 3" scripts/ooc.sh assembler \
       rtl/common/penacova_pkg.sv rtl/common/ram_block.sv rtl/common/ram_distributed.sv \
       rtl/assembler/assembler_lane.sv rtl/assembler/assembler_path.sv \
       rtl/assembler/assembler.sv

.. code-block:: text

   Info: Max frequency for clock 'clk': 111.32 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 108.62 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 109.73 MHz (PASS at 100.00 MHz)
   Info:          TRELLIS_COMB:    3239/  83640     3%

========================  ==============  ==============  ========
Figure                    Before          After           Budget
========================  ==============  ==============  ========
LUT4 sites                7,371           3,137           2,200
flip-flops                5,487           4,611
DP16KD                    16              16              16
Fmax, seeds 1 / 2 / 3     109.4 / 107.7   111.3 / 108.6   100 MHz
                          / 100.5 MHz     / 109.7 MHz
========================  ==============  ==============  ========

The LUT4 sites count logic, carry (two a cell) and distributed RAM (six a
16 x 4 cell). One lane buffer went from 548 to 147 of them and one merge path
from 554 to 355, as synthesised alone. The worst paths now end at a lane's
fetch choice (seed 1, 6.65 ns of it routing), the discard state (seed 2) and
a record word's reset (seed 3). The unit is still about 940 LUT4 sites over
its estimate. Most of that is the record-field OR over eight lanes (about
190), the count and index tables with their incrementers (about 150) and each
path's OR tree and skid buffer (about 300 a path).

Not checked
-----------

Out of context the lane output ports, the frame FIFO ports and the register
response port are not timed, and nextpnr places the eight buffers side by
side. On the device the buffers sit near their lanes, across the die, and
only the top-level run times the per-lane read registers and the two OR
stages of the merge against that distance. Hold was not reported. The LUT
budget is not met. The rebuilt buffers hold at most two frames ready a lane,
and their effect on the egress rate has not been measured, because the
full-length rate runs are not built. No top-level scenario discards a batch
with frames already queued.
