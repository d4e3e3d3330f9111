Egress out-of-context run
=========================

The egress unit, both links with their frame FIFOs, was synthesised with
Yosys and placed and routed out of context with nextpnr-ecp5. The targets are
a third above the real clocks: 160 MHz for the two link clocks and the return
clock, 100 MHz for the core clock. The first closure ran seeds 1, 2 and 3,
the second seeds 1 and 2.

``scripts/ooc.sh`` could not be used as it stands, for three reasons.
``read_slang`` needs a declaration of every ECP5 primitive it meets, nextpnr
refuses gearing primitives out of context (a trial gave "DELAYG 'dl' must be
connected directly to top level input or output"), and the script gives one
``--freq`` to every clock. A trial of ``scripts/ooc.sh egress`` with the unit's
sources stops at "unknown module 'ODDRX2F'". We ran the commands below by
hand instead. They read the Yosys cell library as ``flow/synth.sh`` does, so
ODDRX2F and the block RAM come from there. The ODDRX2F cells are cut out of
the netlist and their pins become ports, so the path from the link word
register into the output gearing is not timed here. Yosys then renames each
link clock after a gearing pin, so ``gen_link[0]...SCLK`` is ``clk_egress_a``
and ``gen_link[1]...SCLK`` is ``clk_egress_b``.

.. code-block:: sh

   cells=$(yosys-config --datdir)/ecp5
   yosys -p "read_verilog -lib $cells/cells_sim.v; \
       read_slang --empty-blackboxes $cells/cells_bb.v $CDC/cdc_bit_sync.sv \
       $CDC/cdc_fifo.sv $CDC/cdc_handshake.sv rtl/common/ram_block.sv rtl/common/ecp5_cells.sv \
       rtl/egress/egress_serialiser.sv rtl/egress/egress_ram.sv rtl/egress/egress_fifo.sv \
       rtl/egress/egress_link.sv rtl/egress/egress.sv --top egress; \
       hierarchy -top egress; flatten; expose -evert t:ODDRX2F; \
       synth_ecp5 -nowidelut -top egress -json egress.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json egress.json \
       --pre-pack clocks.py --placer static --seed 1

After the runs below, the synthesis declaration of DP16KD moved from
``egress_ram.sv`` to ``rtl/common/ecp5_cells.sv`` so that the sdram staging
RAM can share it, and the command now names that file. The RAM itself did
not change, and the runs were not repeated.

Here ``clocks.py`` holds ``ctx.addClock("clk_core", 100)`` and a 160 MHz
``addClock`` line for ``clk_return``, ``clk_egress_a`` and ``clk_egress_b``.
The first closure read ``tb/ecp5/ODDRX2F.v`` with ``--blackboxed-module
ODDRX2F`` instead of the cell library.

First closure
-------------

The first run reached only 98 to 109 MHz on the link clocks. Four paths were
too long. The staging logic decoded the tag straight from the block RAM
output of the frame FIFO. A frame start went through a length multiplexer,
the payload word count adder and two end-index adders. The 32-bit CRC step,
written as a bit loop, came out of ABC seven LUTs deep. A credit frame was
compared with the limit and applied in the same cycle.

We put a register behind the FIFO output, worked out each slot's word count
when the frame is staged, and sequenced the frame with a header step and a
payload down-counter. The CRC step is now the parity of a constant mask of
state bits plus a data term computed a stage ahead, at most 17 inputs a bit.
Credits are compared in one cycle and applied in the next, the counted-frame
gate is worked out a cycle ahead, and the fields of the next frame are loaded
in every cycle between frames, so that a start drives few registers. That
left the link clocks at 152.7 to 156.7 MHz on seeds 1 to 3, limited by the
block RAMs, which Yosys maps without their output register.

Block RAM output registers and registered decisions
---------------------------------------------------

By the start of the second closure the unit had grown to 2,659 LUTs, and
seeds 1 and 2 gave 151.6 to 158.3 MHz on the link clocks. The worst path
of each link was a block RAM read. A DP16KD without its output register
gives its data 5.05 ns after the clock, and with 1.2 ns of routing that is
already 6.3 ns against the 6.25 ns period. The staging RAM had one LUT level
more, because Yosys emulates a read-before-write for a RAM whose ports share
a clock. Behind the RAMs came a credit compare (6.32 ns, a 32-bit subtract
whose result was reduced to a not-zero test) and ``interval_expired ->
idle_time`` (6.53 ns, the start decision driving the clear of 35 flops, with
4.9 ns of routing).

.. code-block:: text

   Info:   clk-to-q  5.05  5.05 Source gen_link[1].link_logic.staging.memory.0.0.DOB7
   Info:    routing  1.22  6.27 Net gen_link[1].link_logic.staging.memory.0.0_DOB17[25] (60,46) -> (58,47)
   Info:      logic  0.21  6.47 Source gen_link[1].link_logic.staging.read_data_LUT4_Z_27.F
   ERROR: Max frequency for clock 'gen_link[1].pins.gen_pair[7].data_gearing.SCLK': 151.61 MHz (FAIL at 160.00 MHz)

Yosys has no way to map the DP16KD output register, so ``egress_ram``
places the DP16KD by hand in its 36-bit pseudo dual-port mode with
``REGMODE_A`` and ``REGMODE_B`` at ``OUTREG``, which brings the clock-to-out
time to 0.8 ns. The staging RAM reads a word two cycles after its fetch as
before, its output register taking the place of the ``payload_word`` flops.
The frame FIFO needs the same register inside it, and ``cdc_fifo`` has no
option for one, so ``egress_fifo`` carries the pointers, commits and reset
handshake of ``cdc_fifo`` over to a read side of two stages (the RAM's read
latch and its output register, each with a valid bit). Its output register
now holds the word in front of the fill, which removes the 72 flops of
``word_data``.

The paths that came next were cut at registers:

* the FIFO works out whether a word is left to fetch a cycle ahead, and its
  read side sees the write side's reset terms through one register, as the
  write side already did;
* a credit is held, compared and applied in three cycles, and the modular
  compares test the sign of the difference and the equality of the operands
  apart;
* the idle count is cleared by a register of its own, the start word is put
  in at the link word, and a counted frame takes its sequence number in its
  first header step, so the start decision reaches 12 flops instead of 61;
* the payload fetch, the last payload word and the next header word are
  registers, and whether the link is free for a frame is worked out a cycle
  ahead;
* a resynchronise command is taken a cycle after it arrives, and the fill's
  address and high half follow the fill state alone;
* the link logic runs from a registered copy of the link reset, so the long
  net from the reset tree has one load per link. The FIFO read side still
  takes the port, because it must see a reset while the link clock is
  stopped.

The last change first failed ``tb/egress/run.sh`` (``resets``: "register
resyncs-a read 3, expected 2"). In the cycle between the port and its copy
the FIFO was already in reset, which looked like a core reset, and the
resynchronisation it asked for was applied and reported ahead of the local
reset. That cycle is now excluded from the core reset test.

Two handshakes in ``egress_link`` were reset by one side alone, against the
clock and reset plan. The status interval crossing now holds its core side in
reset during a link reset and its link side during a core reset, and the
credit crossing holds its link side during a return reset, as its return side
already followed a link reset. Each side sees the other's reset through two
flops, and every domain reset lasts far longer, so the two sides overlap.

.. code-block:: text

   Info: Max frequency for clock 'gen_link[1].pins.gen_pair[7].data_gearing.SCLK': 191.94 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'gen_link[0].pins.gen_pair[7].data_gearing.SCLK': 197.98 MHz (PASS at 160.00 MHz)
   Info:   clk-to-q  0.46  0.46 Source gen_link[1].link_logic.sequence_number_TRELLIS_FF_Q.Q
   Info:    routing  0.99  1.45 Net gen_link[1].link_logic.sequence_number[0] (61,54) -> (63,55)

The worst link paths left are local compares and parities of 5.0 to 5.3 ns:
``credit_open`` from ``limit`` and ``sequence_number``, the next header word,
and the CRC data term. None starts at a RAM or at the start decision.

=============  ==================  ==================  ===============
Clock          Before, seeds 1, 2  After, seeds 1, 2   Target
=============  ==================  ==================  ===============
egress A link  158.3, 152.9 MHz    198.0, 188.5 MHz    160 MHz, met
egress B link  151.6, 153.2 MHz    191.9, 192.0 MHz    160 MHz, met
core           192.7, 190.8 MHz    182.0, 192.7 MHz    100 MHz, met
return         251.6, 248.4 MHz    247.5, 262.2 MHz    160 MHz, met
LUT4           2,659               2,706               3,000
flip-flops     2,406               2,114
=============  ==================  ==================  ===============

Resources
---------

=================  ======  ======  ====================================
Resource           Used    Budget  Notes
=================  ======  ======  ====================================
LUT4               2,706   3,000   1,858 logic, 608 carry, 160 RAM,
                                   80 RAM write
flip-flops         2,114
DP16KD             6       6       two per frame FIFO, one staging RAM
                                   per link, all with output registers
ODDRX2F            18              from the Yosys count of the whole
                                   unit, not placed here
=================  ======  ======  ====================================

Regression
----------

After the last change, ``tb/egress/run.sh --jobs 2`` gave 5 passed,
``tb/top/run.sh --ci`` 1 passed, ``tb/top/run.sh --scenario resets
--scenario credits`` 2 passed, and ``scripts/lint.sh`` was clean. A FIFO
output register that reloads while its word waits, planted in a copy of the
tree, failed ``traffic`` with 1,773 failures.

The long set (``tb/egress/run.sh --long``) gave 5 passed and 3 failed.
``resets_long`` fails on both seeds with "register resyncs-a read 6, expected
4", and fails the same way on the RTL from before these changes. Each of the
four link resets of its reset burst is reported to the core, while only the
first starts a new epoch, and the testbench counts new epochs. The
specification says only "resynchronisations of link A", so one of the two
must be settled. ``credits_long`` with seed 3 fails with "the model parser
finds 485 good and 5 bad frames, the query node logged 485 good and 4
corrupted". The extra bad frame is a return frame cut by the end of the
capture, which the parser counts as bad. It passed on the earlier RTL, whose
different timing ended the capture between frames.

Both failures were settled afterwards. The interface specification now has
``EGRESS_x_RESYNCS`` count new epochs, and egress reports a new epoch apart
from the resynchronisation event that fails open stripes. The return frame
parser reports a frame cut by the end of the capture as neither good nor
bad. The long set then passed 8 of 8 with seeds 1, 3 and 4 (egress and
control test plan, section Results).

New-epoch report
----------------

Counting new epochs in ``EGRESS_x_RESYNCS`` added a new-epoch toggle to each
link, carried to the core beside the resynchronisation toggle. We ran the
same commands on the RTL before and after the change, seeds 1 and 2. The
parent reproduced the figures above exactly. The change costs 13 LUTs and 10
flip-flops, and every clock still meets its target by 17% or more.

.. code-block:: text

   Info: Max frequency for clock 'gen_link[1].pins.gen_pair[7].data_gearing.SCLK': 188.08 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'gen_link[0].pins.gen_pair[7].data_gearing.SCLK': 190.26 MHz (PASS at 160.00 MHz)

=============  ==================  ==================  ===============
Clock          Before, seeds 1, 2  After, seeds 1, 2   Target
=============  ==================  ==================  ===============
egress A link  198.0, 188.5 MHz    190.3, 199.0 MHz    160 MHz, met
egress B link  191.9, 192.0 MHz    188.1, 197.0 MHz    160 MHz, met
core           182.0, 192.7 MHz    186.8, 194.7 MHz    100 MHz, met
return         247.5, 262.2 MHz    276.9, 244.1 MHz    160 MHz, met
LUT4           2,706               2,719               3,000
flip-flops     2,114               2,124
=============  ==================  ==================  ===============

Not checked
-----------

* The whole design was not placed and routed again, so the 62 and 74 MHz
  placement estimates of the first full-size run have not been revisited.
  Hold time, the gearing paths and the placement beside the real pins are
  left to the full build.
* The DP16KD pins follow the order that Yosys uses for its inferred
  36-bit RAMs (low half on DIA and DOA). nextpnr lowers a PDPW16KD with the
  low half read on DOB instead. Nothing here simulates the primitive or runs
  on a board, so which order the silicon uses is unchecked, for these RAMs
  and for every RAM that Yosys infers in this mode. The testbenches simulate
  the behavioural branch of ``egress_ram`` only.
* ``egress_fifo`` repeats the pointer and reset logic of ``cdc_fifo``. An
  output register option in ``cdc_fifo`` would let egress use it again.
* nextpnr only reports the worst path between two clocks, so the bounds of
  the clock crossing table were not checked. Only seeds 1 and 2 were run.
* No test resets one side of the interval or credit handshake alone and
  looks for a repeated transfer, so the two-sided reset is covered only by
  the reset scenarios passing.
