Stripe scheduler out-of-context run
===================================

The stripe scheduler, with its descriptor checker, span cutter, issuer, row
count fetcher and four descriptor readers, was synthesised with Yosys and
placed and routed out of context with nextpnr-ecp5 at 100 MHz, a third above
the core clock, on seeds 1, 2 and 3.

.. code-block:: sh

   SEEDS="1 2 3" scripts/ooc.sh scheduler rtl/common/penacova_pkg.sv \
       rtl/common/ram_block.sv rtl/common/ram_distributed.sv \
       rtl/common/fifo_distributed.sv rtl/scheduler/scheduler_reader.sv \
       rtl/scheduler/scheduler_check.sv rtl/scheduler/scheduler_cut.sv \
       rtl/scheduler/scheduler_rows.sv rtl/scheduler/scheduler.sv

Cause and fix
-------------

The first run reached 48.2 MHz on seed 1. Each descriptor reader kept a word
count for every job waiting for data and decremented the right one as each
word arrived, and the checker judged a column entry's extents, failed the
stripe and stopped its reader in the cycle the word arrived.

We rewrote the reader to count only the job at the head, to form each request
a cycle before it is offered, and to wait for room for its largest request
instead of adding the request's size to the words outstanding. The reader
keeps the present job's half-word shift in a register of its own, since it
steers all 128 bits of a unit. The checker and the cutter register each unit
as it arrives, with its extents or its offset sum already added, a column
entry's checks are registered once more, and a failure is registered twice
before it stops the reader. The cutter keeps each open span's end (start plus
target), so a close is one compare, and its spans leave through a register.

The remaining paths were fanouts. The issuer now picks the lane a cycle
before it sends the span, and works out oversize as the column entry
arrives. The row count fetcher decides how many entries a fetch takes when
the fetch leaves, picks the lane a cycle ahead, works out the address in the
next cycle, and registers each answer before it is stored. Lane failures are
registered per slot before they reach the slot, the checker and cutter are
started from slots picked a cycle ahead, and a stripe event is held in a
register until its slot is free.

.. code-block:: text

   Info: Max frequency for clock 'clk': 105.73 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 105.90 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock 'clk': 104.00 MHz (PASS at 100.00 MHz)
   Info: 3.65 ns logic, 5.97 ns routing

==================  ===========  ===========================  ===========
Seed                First run    Final run                    Target
==================  ===========  ===========================  ===========
1                   48.2 MHz     105.7 MHz                    100 MHz, met
2                   not run      105.9 MHz                    100 MHz, met
3                   not run      104.0 MHz                    100 MHz, met
==================  ===========  ===========================  ===========

The margin is 4% on seed 3. The path left runs in the checker, from the
header and placement compares through the failure selection into the
registered failure, with 6.0 ns of its 9.6 ns in routing.

Resources
---------

========================  ============  ================
Resource                  Final run     Estimate
========================  ============  ================
LUT4 (logic, carry, RAM)  6,526         3,000
flip-flops                5,243
DP16KD                    0             0
========================  ============  ================

The scheduler has no line in the requirements' unit table, and the 3,000 is
the design specification's estimate. Synthesis of the parts alone gives about
2,000 LUT4 for the checker, 860 for the cutter, 1,170 for the row count
fetcher, 370 for each of the two large readers and 290 for each of the two
small ones, and about 1,000 for the slots, the issuer and the lane states.
Carry chains, for the checker's 33-bit extent sums and 32-bit compares, are
half of the checker.

Area rebuild
------------

The whole design did not fit the device, so we cut the scheduler down. The
four descriptor readers became one shared reader that serves the engines in
priority order, row counts first, and always asks for 1 to 32 units. The row
count state lives in small distributed RAMs, compares are no wider than the
values that can pass them, constant limits are plain logic in place of carry
chains, and lane failures are passed on one a cycle. A checker that walks
the fields one at a time was estimated and not built: on this device a 2:1
operand multiplexer costs about as much as the carry chain it would share, and
the position and column checks would need a buffer of eight units or
one-unit reads. The same command on seeds 1 to 3:

.. code-block:: text

   scheduler seed 1: Max frequency for clock 'clk': 110.23 MHz (PASS at 100.00 MHz)
   scheduler seed 2: Max frequency for clock 'clk': 103.50 MHz (PASS at 100.00 MHz)
   scheduler seed 3: Max frequency for clock 'clk': 110.77 MHz (PASS at 100.00 MHz)
   Info:          TRELLIS_COMB:    4588/  83640     5%

=====================  ===================  ===================  ========
Figure                 Before               After                Estimate
=====================  ===================  ===================  ========
LUT4 sites             6,526                4,326                3,000
flip-flops             5,243                4,790
Fmax, seeds 1 / 2 / 3  105.7 / 105.9 /      110.2 / 103.5 /      100 MHz
                       104.0 MHz            110.8 MHz
=====================  ===================  ===================  ========

By part, synthesised without flattening, the checker went from 2,017 to
1,413, the cutter from 865 to 721, the row counts from 1,174 to 400, the
readers from 1,299 to 468, and the scheduler's own logic from 1,573 to 1,298.
The worst path of seed 2 is the row-count refill priority encoder, with 3.5%
margin. The unit is still 1,326 over its estimate. Merging the checker and
the cutter into one engine (about 400 less, but a stripe's check would wait
for the other stripe's cut) and per-column state in block RAM (300 to 400
less, four to six DP16KD) are the next steps we estimated.

Row count reads by block
------------------------

The row count fetcher now reads a lane's counts a 64-byte block at a time,
up to eight counts into a store of even and odd distributed RAMs, to cut the
row count bursts of the worst legal stripe from 8.0 MiB to about 2.0 MiB
(design review, row 29). We ran the same command on the commit before the
change, on the change as first written, and on the final RTL, on seeds 1 to
3. The scheduler RTL changed after the area rebuild figures above were
recorded (the changes made with its unit testbench and the 64 KiB span target floor came
later), and the commit before this change now gives 110.1, 114.8 and 108.9
MHz, so the table compares these three runs only.

The change as first written missed on seed 2:

.. code-block:: text

   scheduler seed 2: ERROR: Max frequency for clock 'clk': 99.56 MHz (FAIL at 100.00 MHz)
   Info: 2.48 ns logic, 7.56 ns routing

Its worst path was not in the row count fetcher. It ran from a slot state
through the held stripe event's take and back into the slot states, seven
LUTs with two routes of 1.7 ns across the die, and the new fetcher had only
moved the placement. We now register each slot's idle state and use that
for the take. A slot leaves ``S_IDLE`` only by taking the held event, and
the holding register is empty in the cycle after, so the stale flag can
never admit a second event. The final run:

.. code-block:: text

   scheduler seed 1: Max frequency for clock 'clk': 103.78 MHz (PASS at 100.00 MHz)
   scheduler seed 2: Max frequency for clock 'clk': 113.55 MHz (PASS at 100.00 MHz)
   scheduler seed 3: Max frequency for clock 'clk': 112.25 MHz (PASS at 100.00 MHz)
   Info:          TRELLIS_COMB:    4839/  83640     5%

=======================  ==================  ==================  ==================
Figure                   Before the change   As first written    Final
=======================  ==================  ==================  ==================
TRELLIS_COMB (nextpnr)   4,595               4,787               4,839
LUT4 / CCU2C (Yosys)     3,099 / 530         3,165 / 530         3,217 / 530
distributed RAM          29 DPR16X4          50 DPR16X4          50 DPR16X4
flip-flops               4,790               4,809               4,810
Fmax, seeds 1 / 2 / 3    110.1 / 114.8 /     113.6 / 99.6 /      103.8 / 113.6 /
                         108.9 MHz           110.1 MHz           112.3 MHz
=======================  ==================  ==================  ==================

The worst path of seed 1 now runs from the cutter's registered unit valid
through the reader's engine grant to the cutter's entry address enable,
eight LUTs with 7.5 ns of routing in 9.6 ns, 3.6% margin. Seed 2's is the
stripe event take into the slot states again, now at 113.6 MHz, and seed 3's
runs from the cutter's offset sum through its carry chain compare into its
span ring. None of the worst paths is in the row count fetcher.
Synthesised alone, the fetcher went from 286 to 383 LUT4 and from 13 to 34
DPR16X4, the new RAMs being the count store, and the unit as a whole is 244
TRELLIS_COMB larger and further over its 3,000 estimate.

Not checked
-----------

Out of context the ports to the lanes, the assembler, the read FIFO and the
stripe event handshake are not timed, and nextpnr places input ports freely.
Hold was not reported.
