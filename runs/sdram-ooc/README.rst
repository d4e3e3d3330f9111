SDRAM unit out of context
=========================

The ``sdram`` unit was synthesized alone and placed and routed out of context
on the LFE5U-85F, CABGA554, speed grade 7, with both of its clocks constrained
to 167 MHz, a third above the 125 MHz that the SDRAM clock needs. The core
clock only needs 75 MHz, so its figure is shown for completeness. The run used
Yosys 0.69 with ``read_slang`` and nextpnr-ecp5 0.11.1 through the project's
out-of-context script:

.. code-block:: sh

   FREQ=167 SEEDS="1 2 3" scripts/ooc.sh sdram rtl/common/penacova_pkg.sv \
     rtl/common/fifo_distributed.sv rtl/common/ram_block.sv \
     rtl/common/ram_distributed.sv rtl/cdc/cdc_bit_sync.sv rtl/cdc/cdc_fifo.sv \
     rtl/cdc/cdc_handshake.sv rtl/cdc/cdc_reset_sync.sv \
     rtl/sdram/sdram_buffers.sv rtl/sdram/sdram_reads.sv \
     rtl/sdram/sdram_engine.sv rtl/sdram/sdram.sv

Seed 4 was run the same way on its own, to keep to three cores.

Results
-------

=============================  ======================  =============
Figure                         Result                  Budget
=============================  ======================  =============
LUT4                           2,383                   
CCU2C (two LUTs each)          198                     
TRELLIS_COMB, all LUT cells    3,101                   3,500 LUTs
TRELLIS_FF                     2,787                   
DP16KD                         6                       6 RAMs
TRELLIS_DPR16X4                24 (request FIFO,       
                               write queue, stripe
                               numbers)
Fmax ``clk_sdram``, seeds 1-4  143.9, 136.2, 143.1,    167 MHz
                               135.5 MHz
Fmax ``clk_core``, seeds 1-4   207.3, 163.2, 193.8,    75 MHz
                               194.1 MHz
=============================  ======================  =============

The four block RAMs of the read FIFO hold 512 words of 136 bits, and two more
hold the 4 KiB write staging buffer. The 64 output enables and 8 byte masks
each keep a register of their own for the I/O cells.

From the seed 1 log::

   Info:              DP16KD:       6/    208     2%
   Info:          TRELLIS_FF:    2787/  83640     3%
   Info:        TRELLIS_COMB:    3101/  83640     3%
   ERROR: Max frequency for clock 'clk_sdram': 143.88 MHz (FAIL at 167.00 MHz)
   Info: Max frequency for clock  'clk_core': 207.25 MHz (PASS at 167.00 MHz)

Cause and fix
-------------

The first placement reached 72 MHz on the SDRAM clock. The command decision,
the choice of the next access and the pool update formed one combinational
path: the row comparison of the next access fed the promotion, the promotion
fed the take, and the take fed both the removal from the request pool and the
read FIFO reservation. The buffer manager had a similar chain from the stripe
FIFO head through the take decision into the ownership and event registers.

We cut these paths without changing what the memory sees. The pool removal,
the reservation and the room flag now follow a take by a cycle. The choice of
the next read is a four-stage pairwise comparison. Bank and refresh commands
are chosen a cycle ahead and go out only after a quiet cycle, and never in a
cycle in which a column command may go, so every timer load has one source.
Timers carry registered ready flags. The engine chooses an access a cycle
before it takes it. The buffer manager stages stripe FIFO words in two
registers, decides start, end and drop words a cycle after they reach the
head, and passes events through a register stage. Write staging reads now use
a registered beat counter, which added one pipeline register to every command
and moved read capture to seven cycles after the decision. During the same
period the dual-clock FIFO in ``rtl/cdc`` gained a registered pointer
conversion, which removed a 103 MHz path inside it.

=========================  =================  ==============  ======
Run                        ``clk_sdram``      ``clk_core``    LUT4
=========================  =================  ==============  ======
first placement, seed 1    72.3 MHz           129.9 MHz       2,316
final, seeds 1 to 4        135.5-143.9 MHz    163-207 MHz     2,383
=========================  =================  ==============  ======

What failed or was not checked
------------------------------

The 167 MHz target is missed on every seed, by 14% to 19%. The worst paths are
now spread over the request pool (the oldest-of-stream comparison and the
pool update) and the engine's timer update from the chosen command, each
about 7 to 7.4 ns with about 5 ns of routing, so a further gain needs a
smaller pool or one more pipeline stage in each. All four seeds pass the 125 MHz that the SDRAM clock runs at.

The script prints only the last Fmax line of each seed, which is the core
clock's, so its summary reads as a pass while the run exits with a failure.
The figures above are taken from the logs. The I/O registers are not placed
in I/O cells out of context, so the pin timing of the clock and reset plan
(section SDRAM clock phase) is not covered by this run.

Second pass on the SDRAM clock
------------------------------

The unit was run again on seeds 1 and 2 at 167 MHz after the changes below.
The staging RAM was a PDPW16KD placed by hand during this pass, so the ECP5
cell declarations were read first:

.. code-block:: sh

   OOC_DIR=build/sdram_timing/ooc FREQ=167 SEEDS="1 2" scripts/ooc.sh sdram \
     $(yosys-config --datdir)/ecp5/cells_bb.v rtl/common/penacova_pkg.sv \
     rtl/common/fifo_distributed.sv rtl/common/ram_block.sv \
     rtl/common/ram_distributed.sv rtl/cdc/cdc_bit_sync.sv rtl/cdc/cdc_fifo.sv \
     rtl/cdc/cdc_handshake.sv rtl/cdc/cdc_reset_sync.sv \
     rtl/sdram/sdram_buffers.sv rtl/sdram/sdram_reads.sv \
     rtl/sdram/sdram_engine.sv rtl/sdram/sdram_staging.sv rtl/sdram/sdram.sv

On the current tools and sources the unchanged unit gave 138.5 and 136.5 MHz
on seeds 1 and 2, a little below the first record for seed 1. Its worst
paths were the engine's timer update from the registered candidate (7.2 ns,
seven LUTs) and the request pool update from the removal flag (7.3 ns). Once
those were cut, the next limit was the staging RAM itself. Without its output
register the block RAM needs about 5 ns from clock to data, and the route to
the next register added another 1.1 ns.

We made these changes, none of which alters what the memory sees:

* Each timer takes its minimum a cycle after its command, already counted
  down by one, so the load starts from flops. The ready flag still clears at
  once. The candidate command is kept as one flag per kind, so each go
  signal is a single gate.
* The request pool keeps its filled entries as a thermometer code, decodes the
  entries that move down at the take, and adds a new request's words to its
  stream a cycle after it joins. A matrix of older entries of the same stream
  moves with the pool, so the oldest request of each stream is known without
  comparing tags in the choice, which stays four cycles long.
* The staging RAM (``sdram_staging``) uses the output register of the block
  RAM. The engine steps the staging pointer from the WRITE decision on, a
  cycle ahead of the beat counter, so the write data still reaches the pins
  with its command. The buffer manager counts the words read a cycle late.
* The buffer manager takes data words on a short path of their own, with the
  staging room, the queue room and the end of a rewind kept in one flag and
  a data bit stored with each staged word.

From the seed 1 log::

   Info:         TRELLIS_COMB:    2976/  83640     3%
   ERROR: Max frequency for clock 'clk_sdram': 156.62 MHz (FAIL at 167.00 MHz)
   Info: Max frequency for clock  'clk_core': 210.00 MHz (PASS at 167.00 MHz)

==============================  ======================  ======================
Figure                          Before, seeds 1 and 2   After, seeds 1 and 2
==============================  ======================  ======================
Fmax ``clk_sdram``              138.5, 136.5 MHz        156.6, 155.1 MHz
Fmax ``clk_core``               185.4, 198.7 MHz        210.0, 208.8 MHz
LUT4                            2,389                   2,258
CCU2C                           198                     198
TRELLIS_COMB                    3,107                   2,976
TRELLIS_FF                      2,786                   2,728
Block RAMs                      6 DP16KD                6 DP16KD
``mixed`` efficiency, CI set    96.8%, 96.7%            96.8%, 96.7%
``mixed`` efficiency, long set  not run                 96.7%, 96.7%
==============================  ======================  ======================

The steps on the way, on seeds 1 and 2:

===================================================  ==================
Run                                                  ``clk_sdram``
===================================================  ==================
unchanged                                            138.5, 136.5 MHz
timers, candidate flags, five-stage pool, rewind     144.1, 154.2 MHz
data take path, staging word in a fabric register    158.1, 154.5 MHz
staging RAM with its output register                 150.6, 151.4 MHz
final                                                156.6, 155.1 MHz
===================================================  ==================

The spread from one placement to the next is several MHz, so two seeds do
not separate changes of a few hundred picoseconds. The fabric register after
the block RAM was replaced although its run was faster, because its path
(6.3 to 6.5 ns, 5 ns of it inside the RAM) cannot be shortened in the fabric.

Several trials were dropped. A fifth stage in the pool's choice cost
efficiency in the ``mixed`` test (96.0% instead of 96.8%), and so did
comparing the pool with the access taken last, so that a promotion would not
restart the choice (96.2%). A further pass on the buffer manager gave 134.7 to
157.3 MHz over five versions, no better than the kept version, and only its
last version was run through the CI set (13 passed). It decided start, end and
drop words a cycle ahead and kept the decision by kind, encoded the buffer
owners one-hot, prepared grants a cycle ahead, registered the core reset
locally and formed the rewound staging pointer early. Its worst paths moved
into the ownership update (6.8 to 6.9 ns) and the pool update from the arrival
register (7.1 ns). The rewound pointer alone, on the kept version, gave 144.9
and 144.6 MHz, with the worst paths again in the ownership update and the word
stage.

The remaining worst paths of the kept version run through the buffer
manager's marker decisions. From the event flags (``raised``, ``event_valid``)
or the head word's kind they pass the free-event and take decisions into the
rewind and ``data_room`` registers, about 6.4 ns with 1.3 to 1.5 ns of
routing in single nets.

After this pass the staging RAM became a DP16KD in its 36-bit mode, with the
data pins in the order that Yosys uses for the RAMs it infers, as in the
egress frame RAM. nextpnr lowers a PDPW16KD with its output halves the other
way round, so the design held both orders, and at most one of them can match
the silicon. Nothing here can tell which, so we keep the order of the 150
inferred RAMs. The same mode and output register are used, and the run was
repeated with the project's declaration of the cell in place of the
library's:

.. code-block:: sh

   OOC_DIR=build/sdram_timing/ooc FREQ=167 SEEDS="1 2" scripts/ooc.sh sdram \
     rtl/common/penacova_pkg.sv rtl/common/ecp5_cells.sv \
     rtl/common/fifo_distributed.sv rtl/common/ram_block.sv \
     rtl/common/ram_distributed.sv rtl/cdc/cdc_bit_sync.sv rtl/cdc/cdc_fifo.sv \
     rtl/cdc/cdc_handshake.sv rtl/cdc/cdc_reset_sync.sv \
     rtl/sdram/sdram_buffers.sv rtl/sdram/sdram_reads.sv \
     rtl/sdram/sdram_engine.sv rtl/sdram/sdram_staging.sv rtl/sdram/sdram.sv

::

   ERROR: Max frequency for clock 'clk_sdram': 151.45 MHz (FAIL at 167.00 MHz)
   ERROR: Max frequency for clock 'clk_sdram': 158.93 MHz (FAIL at 167.00 MHz)
   ERROR: Max frequency for clock  'clk_core': 160.64 MHz (FAIL at 167.00 MHz)

That is 151.5 and 158.9 MHz on seeds 1 and 2 with 2,973 TRELLIS_COMB, within
the placement spread of the PDPW16KD runs. The core clock of seed 2 fell to
160.6 MHz against its 167 MHz setting, which is still twice the 75 MHz it
runs at.

Not met or not checked in this pass
-----------------------------------

The 167 MHz target is still missed, by 6% and 7% on seeds 1 and 2. Seeds 3
and 4 were not run. The unit now clears its 125 MHz clock by a quarter out of
context, but no full-size place and route has been run with it, and the
design was only elaborated with the top level, not synthesized whole. The
unit testbench (CI set, long set and planted faults), the SDRAM model's
testbench, the top-level CI run and lint were run on the final sources. The
four-state Icarus run was not. The script's summary still prints only the
core clock's Fmax line.

Third pass: 167 MHz met on seeds 1 to 3
---------------------------------------

The unit was run on seeds 1, 2 and 3 with the last command above and
``OOC_DIR=$PWD/build/ooc/sdram``. The synthesis log of that command showed
only the four block RAMs of the read FIFO. ``read_slang`` had taken the empty
declaration of DP16KD in the ECP5 cell file as a module with no contents, so
the staging RAM and the whole write data path to the pins were undriven and
removed. The 151.5 and 158.9 MHz above therefore come from a netlist without
the staging RAM. The out-of-context script now reads empty modules as
blackboxes, as the whole-design synthesis already did, and the unit keeps its
six block RAMs. The staging RAM is still the 36-bit DP16KD of the second
pass, with the same pin order.

With the staging RAM in place the unchanged unit gave 158.2, 156.8 and 140.3
MHz. The worst paths were the word stage of the buffer manager (the head
word's kind through the take decision into the enables of 127 stage flops,
6.3 ns), the promotion in the engine (the look-ahead flags and the column wait
of the next bank into the enable of the column stage, 6.4 ns) and the pool
update (the arrival register through the place decision and the stream-sum
adder, 7.1 ns). Each had five to seven LUT levels and 4.8 to 5.6 ns of
routing.

We made these changes:

* The engine promotes from registered flags. The look-ahead flag also holds
  the valid bit and the promotion of the previous cycle, the column wait of
  the next bank is sampled with the bank state, and the refresh count keeps an
  idle flag. The two timers that hold column commands are kept in one flag,
  and the head of the write queue is decoded into an access a cycle before it
  is taken. None of this changes a command.
* The pool places a new request from a one-hot register of the first free
  entry and offers the winner's address, length and tag from registers, which
  the take and the removal both use. A request joins the pool a cycle after it
  arrives, so the stream comparison with the pool and the test for a row change
  in the bank in use are registered and follow the entries that move down.
* The buffer manager decides a start, end or drop word a cycle before it takes
  it, with one take register per kind, and keeps the kind of the head word as
  flags. The word registers load with the take as the last select, the stripe
  numbers are compared in two halves, and the staging fill is a register. The
  buffer owners are one-hot, and since every move of a buffer starts from a
  different state, each flag is set and cleared without priority. The token
  grant is decided a cycle ahead.

Three of these change cycle behaviour, and the specification (section SDRAM
controller) states them: a marker word stays three cycles at the head instead
of two, a token goes out a cycle later, and a request joins the pool a cycle
later, at most one every two cycles. The room check for data words also sees
the engine's staging reads a cycle later, with its limit lowered by one word,
so the most that the staging RAM holds is unchanged. The SDRAM model's
timing checks pass on every set below.

From the seed 1 log::

   Info:              DP16KD:       6/    208     2%
   Info:          TRELLIS_FF:    2847/  83640     3%
   Info:        TRELLIS_COMB:    2900/  83640     3%
   Info: Max frequency for clock 'clk_sdram': 178.16 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock  'clk_core': 184.26 MHz (PASS at 167.00 MHz)

===============================  =====================  =====================  =====================
Figure                           Second pass, as run    Staging RAM kept,      After
                                 (no staging RAM)       unchanged RTL
===============================  =====================  =====================  =====================
Fmax ``clk_sdram``, seeds 1-3    151.5, 158.9,          158.2, 156.8,          178.2, 179.4,
                                 134.6 MHz              140.3 MHz              184.7 MHz
Fmax ``clk_core``, seeds 1-3     204.2, 160.6,          202.6, 173.8,          184.3, 196.0,
                                 184.8 MHz              178.7 MHz              175.8 MHz
LUT4                             2,269                  2,241                  2,200
CCU2C                            193                    198                    191
TRELLIS_COMB (budget 3,500)      2,973                  2,959                  2,900
TRELLIS_FF                       2,654                  2,728                  2,847
DP16KD (budget 6)                4                      6                      6
TRELLIS_DPR16X4                  24                     24                     24
``mixed`` efficiency, CI set     96.8%, 96.7%           96.8%, 96.7%           96.8%, 96.8%
``mixed`` efficiency, long set   96.7%, 96.7% (second   not run again          96.7%, 96.8%
                                 pass)
===============================  =====================  =====================  =====================

The first column repeats the second pass's command on the same tools, and its
seed 3 was not run before. Both "before" columns have the same RTL, so their
efficiency comes from one run of the CI set. Every step on the way was run on seeds 1 to 3
with the staging RAM:

=====================================================  =========================
Run                                                    ``clk_sdram``, seeds 1-3
=====================================================  =========================
unchanged                                              158.2, 156.8, 140.3 MHz
promotion flags, tail register, marker decision        153.7, 158.0, 169.9 MHz
head word flags, staging fill register                 173.0, 159.3, 166.2 MHz
split stream-sum hit, stripe compare in halves         161.2, 159.9, 160.4 MHz
column flag, write and read fields from registers      166.9, 167.5, 172.7 MHz
marker takes by kind                                   168.1, 176.0, 162.2 MHz
word registers with the take as last select            165.2, 158.0, 155.7 MHz
flat update of the binary owner state                  154.1, 161.3, 174.2 MHz
takes without the drain gate                           165.5, 147.1, 162.0 MHz
one-hot owners, grant a cycle ahead                    167.8, 164.5, 156.4 MHz
open buffer decoded                                    159.0, 159.7, 142.0 MHz
owner flags set and cleared without priority           173.4, 173.7, 180.2 MHz
same logic, take registers renamed                     164.0, 167.4, 175.3 MHz
request joins a cycle later, stream test registered    183.1, 169.2, 179.0 MHz
row test registered (final)                            178.2, 179.4, 184.7 MHz
=====================================================  =========================

From the word register change to the open buffer decode, the worst path of
all but one seed sat in the ownership update, six to seven LUT levels from the
owners, the grant or the event handshake into the set and reset of the
owner flops. Writing each owner flag as its own set and clear removed it.
The renaming run shows the placement spread. The same logic written another
way lost 9 MHz on seed 1, so a figure within about 10 MHz of the target is
not a margin. The core clock fell as low as 155.0 MHz in the intermediate
runs, against a 167 MHz setting that it does not need, and passes on all
three seeds of the final one.

The worst paths of the final runs are 5.4 to 5.6 ns, with 3.9 to 4.1 ns of
routing:

* seed 1, 5.61 ns: the buffer manager's ``data_room`` through the staging
  write and the access push into ``commit_ready``;
* seed 2, 5.57 ns: the Gray-to-binary conversion of the read pointer on the
  write side of the read FIFO (``read_pointer_seen``), six LUTs in a chain;
* seed 3, 5.42 ns: an engine timer through its next value into the
  PRECHARGE ALL candidate.

What failed or was not checked
------------------------------

On the final sources the SDRAM model's testbench passed 43 of 43, the unit
testbench 13 of 13 in its CI set, 40 of 40 in its long set and 14 of 14
planted faults, lint was clean, and the top-level CI scenario and the
``early_sdram``, ``sdram_reset`` and ``standard`` release scenarios passed.
The planted bug in the word stage followed its rewritten line to the load of
the second word register, and the unit's CI set fails 13 of 13 with it. The
rest of the planted-bug run, whole-design synthesis, the four-state Icarus
run and seed 4 were not run.

Only seeds 1 to 3 were run, and only out of context, so the I/O registers
are still not in I/O cells and no full-size place and route has been run with
these sources. The script's summary still prints only the core clock's Fmax
line. The DP16KD pin order of the staging RAM remains unverified against
silicon, as before.

Every ownership move relies on the buffer states being exclusive, which the
unit testbench exercises but no check in the design asserts.

An intermediate version (word registers with the take as last select)
failed ``random_long_15`` of the unit's long set on the SDRAM model's tRAS
maximum: bank 3 row 0 was opened 3.6 us before an sdram reset and stayed open
through a second reset 61 us later, because the controller waits 100 us after
every reset before PRECHARGE ALL. The unchanged sources do the same on another schedule. With the random
case's seed range widened by hand to seeds 21 to 50, they failed seed 44 in
the same way (bank 2 row 0 open for 120,008 ns). The final version passes the
long set, but the failure depends only on where resets fall, so any change
of cycle timing can bring it back on a listed seed. It is not fixed here, and
the specification's claim that every refresh closes the rows does not hold
across two sdram resets less than about 120 us apart.
