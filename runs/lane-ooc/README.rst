Lane out-of-context runs
========================

These runs place and route one lane (``lane`` with its ``cursor``, ``rle`` and
``gather``) alone on the LFE5U-85F, speed grade 7, CABGA554, against a 100 MHz
clock. The lane runs at 75 MHz in the full design, and 100 MHz out of context
is the margin we want before eight lanes spread across the die.

What was run
------------

Every figure below comes from ``scripts/ooc.sh`` with Yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--out-of-context --freq
100 --placer static``)::

    SEEDS="1 2 3" scripts/ooc.sh lane rtl/common/*.sv rtl/lane/*.sv
    scripts/ooc.sh cursor rtl/common/*.sv rtl/lane/chunk_window.sv rtl/lane/cursor.sv
    scripts/ooc.sh rle rtl/common/*.sv rtl/lane/chunk_window.sv rtl/lane/rle_v2.sv \
        rtl/lane/rle_byte.sv rtl/lane/rle.sv
    scripts/ooc.sh gather rtl/common/*.sv rtl/lane/chunk_window.sv \
        rtl/lane/gather_values.sv rtl/lane/gather.sv

The units ran on seed 1 only. LUTs are nextpnr's ``TRELLIS_COMB`` cells, which
count every LUT4 and both halves of every carry cell. Distributed RAM takes
``TRELLIS_RAMW`` slices on top of its LUTs.

Results
-------

The lane meets neither target. It closes at 93.8 to 95.9 MHz against 100 MHz,
which is 25 % to 28 % above the 75 MHz core clock, and it takes about twice the
LUT budget. The block RAM count matches the budget.

======  =========  ======  =====  ======  ======  =====  ================================
Unit    LUTs       Budget  FFs    DP16KD  Budget  RAMW   Fmax (MHz)
======  =========  ======  =====  ======  ======  =====  ================================
cursor  2,669      1,200   1,125  4       4       64     99.67
rle     4,327      2,600   2,168  0       0       9      97.12
gather  3,033      1,300   1,896  12      12      36     104.58
lane    10,654     5,100   5,646  16      16      109    94.68, 95.85, 93.83 (seeds 1-3)
======  =========  ======  =====  ======  ======  =====  ================================

The ``lane`` row includes about 620 LUTs of span control on top of the three
units. Four chunk queues of 16 x 64 bits cost the cursor about 510 LUTs. The
rle's field extractor (a 128-bit window shifted by up to 127 bits into a 64-bit
field) costs about 920 when synthesized alone.

Three worst paths
-----------------

nextpnr reports one critical path for each clock, so these are the critical
paths of the three seeds of the final lane run. All three are mostly routing
(7.8 to 8.3 ns of the total).

=====  ========  ========================================================================
Seed   Delay     Path
=====  ========  ========================================================================
1      10.56 ns  the lane's halt, then a copy step of ``gather_values``, into the
                 registered flag that its byte grant is not empty
2      10.43 ns  the state of ``rle_v2``, then the decision to issue a value and the
                 cursor's queue pop, into the value window's chunk flags
3      10.66 ns  the span's mode, then the gather's commit stall and row accept, into
                 the PRESENT queue's read pointer in ``rle_byte``
=====  ========  ========================================================================

::

    Info:   clk-to-q  0.46  0.46 Source rle.integer_decoder.state
    Info:                          Sink rle.integer_decoder.values_window.second_valid.DI
    Info:      setup  0.00  10.43 Source rle.integer_decoder.values_window.second_valid_TRELLIS_FF_Q.DI
    ERROR: Max frequency for clock 'clk': 95.85 MHz (FAIL at 100.00 MHz)

History
-------

The first full run failed at 44.7 MHz. The lane's phase logic, the cursor's read
arbitration and the rle's run control each sent a long chain of comparisons and
adders into wide register enables in one cycle. We cut them one at a time over
some forty runs of the units and the lane. Checks now fail a cycle after they
are made, run-constant limits and flags are kept in registers, arbitration
starts from registered inputs, and each unit's restart, halt and clear comes
from a register.

=============  ==========  ======  =====  ==========================
Run            LUTs        FFs     RAMs   Fmax, seed 1 (MHz)
=============  ==========  ======  =====  ==========================
First          12,001      4,641   16     44.74
Final          10,654      5,646   16     94.68 (95.85, 93.83)
=============  ==========  ======  =====  ==========================

What failed or went unchecked
-----------------------------

* 100 MHz out of context is missed on all three seeds, and by the cursor and
  the rle alone. What is left is the lane's own feedback loops: the value
  window of ``rle_v2``, whose chunk registers shift when a value is taken, the
  copy step of ``gather_values`` and the row accept of the gather. A ring of
  chunks with a moving head, in place of the shifting window, is the next step.
* The LUT budget is missed by a factor of about two in every unit.
* Only seeds 1 to 3 of the lane were run, and the units on seed 1 alone. On
  earlier versions the spread between seeds reached 9 MHz.
* Hold time and I/O timing are not reported out of context.
* These runs say nothing about the lane inside the full design at 75 MHz.
