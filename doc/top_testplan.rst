Top-level test plan
===================

The top-level testbench drives ``penacova_top`` at its pins and nothing else.
It plays the flash controller on the ingress link, the query node on both
egress links and the return link, the board oscillator and reset, and the
SDRAM. Every link runs at bit level on its own forwarded clock, with its own
frequency offset and slow wander, and the ECP5 gearing and clock primitives
are the behavioural models in ``tb/ecp5``. What leaves the egress links is
checked after the run against the reference model, batch by batch and record
by record.

A scenario is written by a Python generator before the simulation starts, so
the simulation itself needs no Python. The generator cuts the stripe images
into ingress frames with the model's own frame writer and writes two programs:
the link words and pacing steps of the flash controller, and the steps of the
query node (credit stalls, dropped credits, register reads and writes, resets).
It also feeds the same frames through the model's ingress receiver, so it
knows which stripes must commit and which must close failed, with which cause.

===============================  ==============================================
File                             Content
===============================  ==============================================
``tb/top/gen_scenario.py``       scenarios, their programs and expected results
``tb/top/tb_top.sv``             board clock and reset, the design, the SDRAM
                                 model, output checks, watchdogs and the end of
                                 the run
``tb/top/tb_ingress_sender.sv``  flash controller: serialises the ingress
                                 program and follows the ingress-ready rules
``tb/top/tb_link_receiver.sv``   query-node receiver of one egress link:
                                 deserialises, aligns, finds frames, checks
                                 CRC, logs every frame and keeps the credit
                                 count
``tb/top/tb_query_node.sv``      query-node program, credit policy and the
                                 return link transmitter
``tb/top/tb_return_monitor.sv``  decodes the return pin back into frames, for
                                 the log and for the loopback stand-in
``tb/top/tb_bit_recorder.sv``    writes a link's raw pin bits for the self-test
``tb/top/tb_close_probe.sv``     logs the stripe close headers at the frame FIFO
                                 inputs of ``penacova_top`` across link resets,
                                 the close records that the assembler takes,
                                 the resynchronise commands that the links take,
                                 and the stripes held and the frames queued on
                                 the other link at each link register reset
``tb/top/tb_loopback_dut.sv``    stand-in with the ports of ``penacova_top``,
                                 used to test the testbench against itself
``tb/top/tb_top_pkg.sv``         record tags, CRC-32 and the clock wander
                                 function
``tb/top/check_run.py``          post-run checker
``tb/top/run.sh``                generates, builds, runs and checks scenarios
===============================  ==============================================

Running
-------

``tb/top/run.sh`` runs the CI scenarios. It builds the testbench and the whole
of ``rtl/`` with Verilator, runs each scenario and its checker, prints one
``PASS`` or ``FAIL`` line per scenario and ends with ``N passed, M failed``.
It exits non-zero when a scenario fails, when the build fails and when
``rtl/top/penacova_top.sv`` is missing.

============================  =================================================
Option                        Effect
============================  =================================================
``--ci``                      the CI scenarios, those marked CI below (the
                              default)
``--release``                 every release scenario in the table below
``--scenario NAME[:SEED]``    one scenario, on its own seed if one is
                              given, and the option may be repeated
``--loopback``                the self-test against the stand-in, with planted
                              faults
``--seed N``                  stripe contents, the self-test's link split and
                              the random initial values (1)
``--icarus``                  builds and runs with Icarus instead of Verilator
``--netlist FILE``            builds the Verilog netlist FILE in place of
                              ``rtl/`` (see Netlist runs)
``--wall SECONDS``            wall-clock limit of one scenario run (1200)
``--plusarg +NAME=VALUE``     overrides a plusarg of every scenario run
``--init zero|ones|random``   starting value of the design's uninitialised
                              flops (random)
``--stripe-mib N``            stream area of each stripe of a rate scenario
                              (48)
============================  =================================================

Verilator builds with ``--x-assign unique --x-initial unique`` and every run
starts the flops that have neither a reset nor an initial value at random
values (``+verilator+rand+reset+2``, seeded by ``--seed``). In a two-state
simulator this is the nearest thing to an unknown value, and state that a
reset does not reach then shows up as wrong output. Whether it does depends
on the values drawn, so a release runs the CI scenario with a few seeds and
with ``--init ones``. ``--init zero`` gives the most forgiving start, which
helps to find the next fault while such state is being fixed. Verilator draws
each variable's start value from the seed and the variable's own name, so a
seed keeps its values for the rest of the design when other RTL changes.

``start_random`` runs in CI on eight seeds, each drawn for a fault that its
start values provoked. Seeds 2, 22 and 38 start ``ing_ready`` high, so the
sender begins the first stripe at 1.6 us, before ingress can take it, and
the stripe is refused with cause 11. Seeds 28 and 39 clock the ingress
stripe logic before its reset and name 16 stripes that the first fence
closes with cause 13. Seed 5 starts the SDRAM pin registers with CKE high and
a command on the pins, seed 7 makes both egress links resynchronise a second
time about 25 us after ``reset_n`` rises, and with seed 15 ``EGRESS_A_FRAMES``
counts one frame more than link A sent.

Everything generated goes to ``build/tb_top/NAME/``: the two programs, the
plusargs, the pickled expected results, the frames of each egress link, the
return frames, the event logs of the sender and the query node, a dump of the
start of both SDRAM stripe buffers, and the simulator and checker logs. The
variable ``EXTRA_SOURCES`` adds files to the design build, for example a
primitive model that ``tb/ecp5`` does not have yet.

Stimulus
--------

The flash controller starts its 240 MHz clock 1 us after time zero, sends 64
idle words and then works through its program. Data changes half a bit before
each clock edge, so the edges sit in the middle of the eyes. It samples
``ing_ready`` through two flops of its own 120 MHz word clock. It begins a
frame only while the synchronised ready is high, waits 0.5 us after a stripe's
last frame before it looks at ready for the next first frame, sends an idle
word after every 16th frame, and keeps its clock running for 2 us after a
stripe's last frame before it stops it. Program steps can break these rules on
purpose: a first frame sent inside the turnaround without looking at ready,
and a clock stop in the middle of a stripe or a given number of words into a
frame, which is then left unfinished. A stop in the middle of a stripe also
comes 2 us after the last frame sent, because a frame followed by only a few
idle words may not have been taken yet, and the expected frame index would
then be one too high. A stop a few words into a frame is meant to catch the
frame before it between its CRC and its commit, so such a stripe must close
failed with cause 10 but may give either frame index. After a clock stop the
sender drops the rest of the stripe and goes on with the next stripe number.
Options give the clock a start offset of one to three bits and delay chosen
pairs by whole bits.

The query node starts its return clock at 1.5 us and sends 512 idle nibbles
before its first frame. For each egress link it credits every sequence number
up to the highest it has seen plus a window (16 frames unless the scenario
sets it), sends a credit frame whenever the limit changes and repeats it every
19 us. It sends no credit on a link until that link's first sync frame.
Program steps stall a link's credits, drop its next credit frames, change the
window, send register reads and writes and resynchronisation requests, and stop
the return clock. A resynchronisation request names the query node's epoch
for the link and is repeated every 19 us until a sync frame of another epoch
arrives, and the link gets no credit meanwhile. Each waiting step gives up
after 300 us with an error, so a failing design still reaches the final
register reads. A wait for stripe closes has 0.7 of the scenario's time limit
instead, or 300 us in a scenario whose stripes are small, so that a close
that never comes still leaves time for the final reads.

A program step of the query node holds ``reset_n`` low for a board reset. The
query node itself carries on, and the flash controller leaves out the rest of
a stripe that the reset cut, because the device has forgotten it. The checker
then expects no close record for that stripe, checks that the sender did cut
it, and compares counters and the counted frames, closes and epochs of the
register table with what arrived after the reset only. A link's silence up to
its first frame after a board reset is not a status-frame error. Another step
waits for the next ACTIVE that follows an AUTO REFRESH on the SDRAM pins, so a
reset can be placed against the memory's open rows. A third waits for the next
WRITE and returns in the time step in which the memory takes it, so a board
reset that follows finds the WRITE still on the pins. While the flash
controller has its clock stopped, a scenario can ask for ``led[1]`` to be
checked low from 1 us into the stop.

Clock offsets are given in ppm against nominal, with a sinusoidal wander of a
given size and period. The SDRAM model gets the design specification's
assumed timings (section SDRAM device), tRCD, tRP 20 ns, tRAS 44 ns, tRC and
tRFC 66 ns, tRRD and tWR 15 ns, and stops the run on the first violation.

The board delays the SDRAM clock and every signal the FPGA drives by the same
amount, so the testbench leaves those paths at zero and delays only the read
data on its way back, by the clock path to the memory, the memory's output
delay and the flight back. With the assumed figures of the clock and reset
plan (section SDRAM clock phase) that is 10.4 ns at the late corner
(4.0 + 0.5 + 5.4 + 0.5), the default, and 6.5 ns at the early corner
(2.5 + 0.5 + 3.0 + 0.5), which ``early_sdram`` uses. The model puts each beat
on the bus for one whole cycle, so the corners bound where the beat starts
but not the narrower eye of a real part.

Checks
------

====================  ============================================  ========================
Check                 Fails when                                    Where
====================  ============================================  ========================
frames and batches    any mismatch of the model's                   ``check_run.py``
                      ``EgressChecker`` (content, coverage,
                      counts, close records, sequence, epoch,
                      padding, CRC)
stripe outcomes       a stripe closes other than the model expects  ``check_run.py``
                      (cause, frame index, failing column and row
                      group), or never closes
register reads        a response is missing or differs (table       ``check_run.py``
                      below)
run end               the run log has no ``run complete`` line, or  ``check_run.py``
                      any ``ERROR``, ``%Error`` or ``%Fatal`` line
SDRAM timing          any violation the SDRAM model reports         ``sdram_model``
watchdogs             no ingress frame and no counted egress frame  ``tb_top.sv``
                      for 400 us, or the scenario's time limit
query-node waits      a waiting step runs past 300 us               ``tb_query_node.sv``
ready falls           ``ing_ready`` is still high 24 link cycles    ``tb_ingress_sender.sv``
                      after the last frame of a stripe that took
                      the last buffer (marked by the scenario)
egress eye            a data pin changes within 0.5 ns of a         ``tb_link_receiver.sv``
                      forwarded clock edge
status frames         a synced link is silent for more than 21 us,  ``tb_link_receiver.sv``
                      or sends a status frame after less than 19.5
                      us of silence
unknown outputs       a control output is unknown from 2 us after   ``tb_top.sv``
                      ``led[0]`` first rises, or from 22 us if it
                      has not risen by 20 us (four-state
                      simulators only)
SDRAM clock pins      ``sd_clk[0]`` and ``sd_clk[1]`` differ        ``tb_top.sv``
close copies          a close copy unsent on a link at its reset    ``check_run.py``
                      or resynchronise command is not on that
                      link as failed after the next sync frame, a
                      stripe held at a command does not fail, or
                      a scenario's probe and rule counts fall
                      short
link resets           a stripe held at a link register reset does   ``check_run.py``
                      not close failed, sends a data frame on that
                      link after the next sync or one on the other
                      link that was not queued there, or a
                      scenario's counts fall short
SDRAM in reset        the memory takes a command after power-up,    ``tb_top.sv``
                      or more than one SDRAM cycle (8 ns) after
                      ``reset_n`` falls, and before the PRECHARGE
                      ALL that begins the start or restart
tRAS maximum          a row is open for more than 120 us, checked   ``tb_top.sv``
                      on the oscillator clock as well as by the
                      model, because a board reset may stop the
                      SDRAM clock
close order           a stripe close arrives before the first       ``check_run.py``
                      stripe began at the sender, or before its
                      own stripe began
====================  ============================================  ========================

A few outcomes depend on the design's timing, and the checker accepts exactly
these. A stripe whose first frame was sent before a sync frame arrived, and
which had not closed by then, may close failed with cause 15. Such a stripe
may also leave batches with frames lost on the resynchronised link, and the
checker then ignores their missing copies, counts and uncovered bytes, and
wrong content only in a batch that lost bytes. A
stripe in flight at an SDRAM or core reset may close with cause 13 or 14. A
core reset empties both frame FIFOs and the assembler's batch counts, so a
stripe that closes with cause 14 gets the same allowance for lost frames, and
its stripe close may count fewer batches than came before it. A second sync
frame on a link is an error in a scenario without a reset, and a core reset
counts as one because it resynchronises both links. A register read sent
right after the write that resets the core may go unanswered, as the clock
and reset plan allows, but a response that does come must be right.

A stripe close copy that had not been sent on a link when the link was reset
by ``DOMAIN_RESET`` must come on that link as failed after the next sync
frame. The checker knows a copy was unsent in two ways. The copy on the
other link arrived before the reset was asked for, while the copy on this
link had not (a core or board reset in between excuses the stripe). Or the
probe saw the header wait at the link's frame FIFO input from the start of
the FIFO's write-side reset to its end, which is how a copy in the merge path
shows. The probe is the one place where the testbench looks inside the
design. It is bound to ``penacova_top`` and watches ``frame_valid``,
``frame_ready``, ``frame_data``, ``egress_link_down``, the scheduler's
close record port and ``stripe_held``, and in each ``egress_link`` the
``resync_request`` and ``apply_resync`` pulses, the reset of the frame
FIFO's write side and the headers written into that FIFO. A failed copy with
cause 15, column and row group 0 and the other copy's batch count and rows
may then stand against a complete copy on the other link. The checker takes
the failed copy, as the query node does, and counts the stripe as complete in
``STRIPES_COMPLETE``, because a copy written again is not counted.

A resynchronise command is a reset of its link too, asked for when the query
node sends its first resynchronise frame for it, and its resynchronisation
starts in the cycle that the link takes it. Every stripe that the scheduler
holds in that cycle must be reported failed, send no data frame on that link
after the sync, and have its copy there say failed with cause 15, column 0 and
row group 0 (or repeat a record that had already failed). A copy that the
probe saw enter the link's frame FIFO, and that had not arrived when the link
took the command, must come on the link as failed after the sync.

A link register reset is held to the same rule from the cycle in which the
link reports it to the core (``egress_link_down``). Every stripe that the
scheduler holds in that cycle must close failed with cause 15 (or with its
own cause, if the scheduler's record of it had already failed), and no data
frame of it may come on the reset link after the next sync frame there.

On the other link the frames that were already in its frame FIFO at the
report still go out, so the checker bounds them by sequence number rather
than by time, which a credit stall would stretch without limit. The probe
counts the headers written into each frame FIFO since the FIFO's last reset,
and the link numbers those frames from 0 after the first sync that follows
that reset. A data frame of a held stripe may come on the other link before
that sync, or after it with a sequence number below the count logged at the
report, and never after the sync that follows the next reset of that FIFO.
For example, in ``reset_held_frames`` the reset of link B is reported while
26 headers have been written into the FIFO of link A since power-up, so
link A may still send frames 0 to 25 of epoch 1 with data of the held
stripe, and a data frame of it numbered 26 or more is an error. The frames
below the count that are still to come at the report are those in the FIFO,
one that has begun to enter it included, and those in the two staging slots,
so at most 512 FIFO words and two frames.

Where a scenario holds the sender still across an sdram reset, the model
knows which stripes were in a buffer or being received, and each of them must
close failed with cause 13, whatever frame index the record carries. A
stripe whose close record comes twice on one link between two sync frames is
an error, and ``STRIPES_COMPLETE`` and ``STRIPES_FAILED`` are compared with
the number of distinct stripes closed.

The final register reads run once every expected stripe has closed and both
links have been quiet for 5 us:

=========================  =================================================
Register                   Expected
=========================  =================================================
ID                         0x43524F50, also after a write to it
VERSION                    status 0
SCRATCH                    the value written
0x038 (unmapped)           status 1 and zero
STATUS                     bits 5-0 set, both buffers free (a buffer whose
                           token ingress holds has no stripe yet and reads
                           as free)
INGRESS_* counters         the model's counts of CRC errors, drops, lost
                           stripe numbers and clock losses
STRIPES_COMPLETE, _FAILED  the stripe close records seen
LAST_FAILURE               the cause of the last failed close seen
RETURN_CRC_ERRORS          zero
EGRESS_A_FRAMES, _B        between the counted frames seen on the link
                           before the read was sent and those seen before
                           its response, frames with a bad CRC included
EGRESS_A_RESYNCS, _B       between the new epochs seen on the link before
                           the read was sent and those seen up to 1 us
                           after its response
STATUS_INTERVAL            1,500, its reset value
SDRAM_CYCLES, _BUSY        above zero
SDRAM_WRITE_BYTES          between the committed images and every image
                           sent, in units of 64 bytes
SDRAM_READ_BYTES           at least the committed descriptors
LANE_STATUS 0 to 7         not busy
=========================  =================================================

After a core reset the counters restart from zero, so the counter rows are
not checked in that scenario. A new epoch is a sync frame whose epoch differs
from the previous sync frame of its link, and the first epoch after power-up
counts. A link counts the epoch shortly before its first sync frame leaves,
which is why a sync that arrives just after the response may already be
counted.

Scenarios
---------

Stripe numbers cross the 12-bit boundary in the CI scenario, so the checker's
split between a data frame's low 12 bits and a close record's full number is
exercised. Mixed stripes hold a DIRECT_V2 column with nulls, a DICTIONARY_V2
column, a column of empty and one-byte strings and an all-null column, with
every third row group skipped. Some add a dictionary of 17 entries of about
1 KiB, just over the 16 KiB limit, whose entries are long runs of one byte.
Those runs look like the idle pattern at another nibble phase, so they also
test that a receiver does not realign inside a frame.

===========================  ====================================================  =======
Scenario                     Content                                               Run
===========================  ====================================================  =======
``ci``                       six small stripes from 0xFFE with the 5, 7, 7, 7      CI
                             tail split, a flipped payload bit (cause 8), an
                             egress A reset by ``DOMAIN_RESET`` with an ID read
                             right after it, a clock stop after the second frame
                             of a stripe (cause 10), an oversize dictionary, a
                             dropped credit frame, a 30 us credit stall on link
                             B, window 16, drifting ingress and return clocks,
                             final reads
``smoke``                    two small stripes and the final reads                 release
``startup``                  no stripe: ID and SCRATCH reads once link A syncs,    netlist
                             a 2 us board reset, then ID and ``STATUS_INTERVAL``
                             once link A syncs again
``early_sdram``              an oversize dictionary stripe and a mixed stripe,     release
                             with SDRAM read data at the early corner (6.5 ns)
``standard``                 every stripe of                                       release
                             ``orcmodel.vectors.standard_stripes``, window 64
``turnaround``               twice: both buffers free, credits stalled, a heavy    release
                             stripe, a one-frame stripe that takes the last
                             buffer (ready must fall), then a one-frame stripe at
                             the minimum turnaround (must wait and commit) or
                             inside it without looking at ready (cause 9)
``clock_stops``              clock stop 2 us after a last frame (must commit), a   release
                             mid-stripe stop after seven frames at full rate
                             (cause 10), a 20 us stop, and a stripe right after
``credits``                  both links stalled until blocked, the first credit    release
                             after the stall dropped, so only the 20 us repeat
                             unblocks them, a window change, a 30 us return clock
                             stop
``resets``                   egress B reset by register and a query-node           release
                             resynchronisation of link A, both in mid-traffic,
                             then a stripe 60 us later that must decode in full
``ingress_reset``            ``DOMAIN_RESET`` bit 0 while the sender waits in the  release
                             middle of a stripe (cause 10), then a stripe as soon
                             as ready returns
``sdram_reset``              bit 1 in mid-traffic, stripes in flight may close     release
                             with cause 13, then a stripe that must decode
``core_reset``               bit 2 likewise, cause 14                              release
``ingress_faults``           lost first frame and swapped frames (cause 11), a     release
                             skipped number (cause 12), a corrupt length field
                             (cause 8) and a gap of 17 numbers (16 cause-12
                             records)
``lane_faults``              malformed columns for causes 1 to 4 and 6 and a       release
                             position past its stream (cause 7), each between
                             good stripes, and the 129-byte PRESENT discard
``drift``                    ingress at -300 ppm with 150 ppm wander, oscillator   release
                             at +250 ppm, return at +300 ppm, whole-nibble skew
                             on two ingress pairs, split-run and present-only
                             stripes
``board_reset_credits``      credits repeated every 2 us, ``reset_n`` low for      CI
                             2 us in the middle of a stripe, an ID read as soon
                             as link A syncs again, a SCRATCH write and read, two
                             stripes after the reset
``board_reset_sdram``        ``reset_n`` low for 3 us, 6.5 us after the ACTIVE     CI
                             that follows the second refresh of a stripe's
                             writing (a row must be open for 6 us by then), two
                             stripes after the reset
``egress_reset_burst``       link B stalled until blocked with a stripe open on    CI
                             it, three egress B resets before the first credit
                             of the new epoch, then credit, a stripe 60 us later
``reset_held_frames``        both links stalled until blocked in the middle of a   CI
                             stripe of 2,500 rows, so that its data frames wait
                             behind the full frame FIFO of link A and in the lane
                             output buffers, an egress B reset, credit on link B
                             once it syncs and on link A 20 us later, then a
                             stripe that must decode in full. The held stripe
                             must fail and keep to the link reset rule, and at
                             least one data frame of it must come on link A
                             from what link A had queued
``ingress_stop_status``      a 10 us ingress clock stop with ``led[1]`` checked    CI
                             and ``STATUS`` read during it
``sdram_begun``              an sdram reset while the sender holds between frames  CI
                             of a begun stripe, right after start-up with one
                             frame sent and later with all but the last, then the
                             next stripe once ready is back. The begun stripe
                             closes once with cause 13
``sdram_waiting``            twice: both links stalled while a stripe of 2,500     CI
                             rows decodes and the next stripe arrives whole, then
                             an sdram reset at once or 20 us later. Both stripes
                             close once with cause 13, and the stripe after them
                             decodes
``ingress_resume``           ``DOMAIN_RESET`` bit 0 between frames of a stripe of  CI
                             nine or more frames, after one frame and after all
                             but three, then the rest of that stripe and the next
                             stripe. One close with cause 10 and the frame index,
                             the rest of the frames discarded,
                             ``INGRESS_DROPPED`` counting each stripe once
``board_reset_long_row``     ``reset_n`` low for 150 us, 6.5 us after the ACTIVE   CI
                             that follows the second refresh of a stripe's
                             writing, then two stripes. No row may stay open past
                             tRAS maximum
``board_reset_after_write``  ``reset_n`` low for 3 us from the SDRAM clock edge    CI
                             that takes a WRITE of a stripe being written, then
                             two stripes. The memory must take no command until
                             the restart
``ingress_drop_fence``       ingress counters cleared by a write after start-up,   CI
                             a stripe cut 8 words into its frame 1 by a 0.92 us
                             clock stop, a clean stripe, ``INGRESS_DROPPED``
                             read (must be 1), three stripes cut at 4, 6 and 10
                             words and a clean stripe. Each cut stripe closes
                             once with cause 10 and counts once
``start_random``             power-up with ``reset_n`` low for 2 us and the        CI
                             ingress clock from 1 us, then three stripes numbered
                             from the seed. Nothing may close before the first of
                             them
``abort_in_load``            three stripes of five row groups (0, 2 and 4          CI
                             selected) with two DICTIONARY_V2 columns, each
                             followed by a clean stripe. Column 0 has a code past
                             its dictionary in its first row (cause 4), and
                             column 1 has a dictionary of about 16,000 bytes with
                             a PATCHED_BASE run in its LENGTH stream, so lanes
                             are aborted while they fetch its patch list
===========================  ====================================================  =======

The two close copy scenarios fill the frame FIFO of link A with register
responses while its credit is spent. The FIFO takes a frame header only with
131 words free and a response is 3 words, so the number of responses queued
decides where a close copy waits when link A is reset.

=========================  ====================================================  =======
Scenario                   Content                                               Run
=========================  ====================================================  =======
``close_copy_in_merge``    three turns of: link A stalled with its credit spent  CI
                           on register reads, 129, 130 or 131 further reads
                           queued behind it, a stripe with no row group
                           selected, then an egress A reset. The second
                           turn's close copy waits in the merge path at the
                           reset (the probe must see it) and must come on
                           link A as failed. A stripe after the turns decodes
``close_copy_core_reset``  link A stalled with a stripe close frame in a         CI
                           staging slot, a core reset, a two-batch stripe that
                           closes while link A still has no credit, one credit
                           on link A and an egress A reset. That stripe must
                           come on link A as failed
=========================  ====================================================  =======

``resync_close_copy`` times a resynchronise command against a close record.
Link B is reset while its credits are stalled, so the close copy of a stripe
with no selected row group waits there, and the assembler holds the next
stripe's close record until that copy starts on the wire. Link A is given two
frames of credit, which leaves a full data frame at its head. The query node
then sends credit for link A, the command for link A and credit for link B, in
return frames 0.4 us apart. Link A takes the command while it sends the full
frame, which lasts 2.2 us, and the assembler takes the close record about
0.5 us later and queues its copies before the sync.

=========================  ====================================================  =======
Scenario                   Content                                               Run
=========================  ====================================================  =======
``resync_close_copy``      a stripe of 48 strings of 80 bytes decoded while      CI
                           both links hold their frames, then the command for
                           link A as above. That stripe must fail, with no data
                           frame on link A after the sync and the copy there
                           failed with cause 15, and the probe must see its
                           close record taken and queued on link A after the
                           take, while link A still sends the frame in front
                           of the command. A second command comes while
                           link A is stalled and idle with a released stripe's
                           complete copy in its FIFO, which must come on link A
                           as failed. A stripe after each command decodes
=========================  ====================================================  =======

Self-test
---------

``tb/top/run.sh --loopback`` builds the testbench around
``tb_loopback_dut``, a stand-in with the ports of ``penacova_top``. The
stand-in logs the ingress frames that the testbench's own receiver finds,
drops ``ing_ready`` for a while after every first-frame header and once every
25 us, decodes the return link into credit limits, and sends the model's
``reference_egress`` output for the scenario's stripes on both egress links,
each counted frame only while its credit allows, with status frames after
20 us of silence. The checker then also decodes the raw ingress, return and
link A pin bits with the model's ``pair_bits_to_words`` and
``parse_return_nibbles`` and compares them with the frames sent and logged.

Each planted fault must make the run fail with the message given:

================  ==========================================  ==========================
Plant             Fault                                       Message
================  ==========================================  ==========================
``payload``       one offsets byte changed, CRC made good     ``batch_content``
``sequence``      a counted frame on link B left out          ``sequence_gap``
``sdram``         PRECHARGE 2 us after the clock starts       ``sdram_model``
``silent``        link A stops after 40 frames                ``watchdog``
``status``        no status frames                            ``no frame for``
``early_status``  status frames after 12.5 us of silence      ``status frame after only``
``eye``           link B clock edges 0.1 ns after data        ``data changed``
``ready``         ``ing_ready`` never falls                   ``ing_ready still high``
``unknown``       ``flash_cs_n`` unknown after 6 us (Icarus)  ``is unknown``
================  ==========================================  ==========================

Netlist runs
------------

``tb/netlist/run.sh`` runs the testbench against the synthesized design. It
synthesizes with ``flow/synth.sh`` unless ``build/top`` holds a netlist built
from the same sources by the same Yosys. For that it keeps a SHA-256 of the
Yosys version, the synthesis scripts, ``flow/files.f`` and every file that
lists, written once synthesis has succeeded, so a netlist from another
commit or from ``make synth`` is built again. Yosys then writes the netlist
as Verilog, and ``tb/top/run.sh --netlist`` builds it with the testbench.

======================  =========  ============================================
Target                  Simulator  Passes when
======================  =========  ============================================
``make netlist-smoke``  Verilator  ``smoke`` passes every check of the RTL runs
``make four-state``     Icarus     ``startup`` passes with no unknown control
                                   output, and the same run on a netlist whose
                                   ``flash_cs_n`` is left undriven fails with
                                   ``flash_cs_n is unknown``
======================  =========  ============================================

The testbench drives and watches the pins of ``penacova_top`` and nothing
else, so the netlist runs keep every check of the table under Checks. The
netlist holds these cells:

==================================  ======  ==================================
Cell                                Count   Model
==================================  ======  ==================================
LUT4                                52,615  Yosys (four-state run), or
                                            ``tb/netlist/ecp5_logic.v``
                                            (smoke test)
TRELLIS_FF                          51,328  as LUT4
CCU2C                               6,120   Yosys
TRELLIS_DPR16X4                     652     as LUT4
DP16KD                              160     ``tb/netlist/DP16KD.v``
BB (the ``sd_dq`` pads)             64      ``tb/ecp5``
EHXPLLL, ECLKSYNCB, CLKDIVF,        52      ``tb/ecp5``
IDDRX2F, ODDRX1F, ODDRX2F, DELAYG,
USRMCLK
==================================  ======  ==================================

Yosys's models are read from its own data directory (``ecp5/common_sim.vh``
and ``ecp5/ccu2c_sim.vh``) with ``NO_INCLUDES`` defined, which leaves out its
I/O buffers. Its DP16KD is an empty blackbox, so the project has a model of
its own. Synthesis turns the ``sd_dq`` pads into TRELLIS_IO cells, and the
netlist writer turns them back into BB, because Verilator cannot build
Yosys's TRELLIS_IO at the top level.

The smoke test builds in Verilator with lean two-state models of the logic
cells. Yosys's LUT4 is a tree of three muxes, and with it the whole design
gives 269 MB of C++, which compiles far too slowly in Verilator's default
two ``-Os`` units. With the lean models, separate units and ``-O1`` (``-O0``
for the start-up code) the build takes about 10 minutes.

Icarus is slow to elaborate a module of many cell instances, and also one of
very many nets, so for the four-state run Yosys flattens its own models of
LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 into the netlist and then splits
it into one module per unit (``gen_lane[0]``, ``scheduler``, ``sdram`` and so
on, from the first part of each cell name), with short net names. Icarus
builds that in about a minute.

Initial values follow the device. Every flip-flop starts at its set or reset
value, which is what configuration loads into it, so no flip-flop starts
unknown. Block RAMs start with their ``INITVAL`` contents and with their
output latches and registers at zero. Yosys leaves the contents of the
distributed RAMs undefined, and the netlist writer sets them to zero, a
value a configured device may hold. An unknown value in the four-state run
can therefore only come from an undriven net, from an input pin (``sd_dq``
between read bursts) or from a RAM read at an unknown address.

The DP16KD model covers the five modes that the netlist uses (36-bit write
with a 36-bit or 18-bit read, registered or not, and 9-bit and 18-bit
read-before-write) and stops at time zero on modes whose layout it does not
know. It does not model a read and a write of one address on the two ports
at one time, and it ignores a write whose enable or address is unknown.

Rate runs
---------

``make rate`` runs three scenarios outside CI, each of three back-to-back
stripes of 48 MiB of stream area, with the sender at full link rate and a
credit window of 64 on both links. ``STRIPE_MIB`` (or ``--stripe-mib`` of
``run.sh``) makes the stripes smaller. The runs go to
``build/rate/tb_top/NAME/`` and are checked like any other scenario, frame by
frame against the model, before the rate is judged.

=====================  =======================================================
Scenario               Stripe
=====================  =======================================================
``rate_mixed``         six DIRECT_V2 columns (random 0 to 40, 1 to 12, 60 to
                       200, 1 to 2 and 0 to 600 bytes, and empty strings) and
                       three DICTIONARY_V2 columns (400 keys of 4 to 20 bytes,
                       drawn at random or in runs of 700 rows, and 3,000 keys
                       of 2 to 8 bytes), some with nulls. It decodes to about
                       1.1 times its encoded size.
``rate_dictionary``    one DICTIONARY_V2 column of 4,096 keys of 1 to 3
                       bytes, codes drawn at random, which decodes to about
                       3.5 times its encoded size (design review, row 27)
``rate_dense``         one DIRECT_V2 column of random 1- and 2-byte strings,
                       the rate table's worst case at about 2.8 times
                       (design review, rows 25 and 26)
=====================  =======================================================

Row groups hold 10,000 rows and are all selected. The stripe size is reached
by scaling the row count from a 20,000-row sample and correcting it until the
stream area lands within 3% under the size.

The first stripe is written whole before a lane starts on it, and the last
one decodes with no stripe being written beside it. Neither is the steady
state, so the sustained rate is the encoded bytes of the middle stripe (image
bytes, descriptor included) over the time from the first stripe close to the
second. A close counts when its record has arrived on both links. The rate
must reach 320 MB/s, or, for a stripe that decodes to more than 2.8 times its
size, the rate at which 900 MB/s of egress payload carries its output. The
checker also prints the rate from the first ingress word to the last close,
the egress payload rate between the two closes, and the SDRAM figures from
``SDRAM_WRITE_BYTES``, ``SDRAM_READ_BYTES``, ``SDRAM_BUSY_CYCLES`` and
``SDRAM_CYCLES`` read at the end. These counters run from power-up, so the
SDRAM shares include the idle start and end of the run.

The testbench simulates 20 to 45 us of the design a second on the project's
machines, depending on their load. From the stripe periods of the 1 MiB runs,
three stripes of 48 MiB should take about 0.45 s of design time in
``rate_mixed``, 0.7 s in ``rate_dictionary`` and 0.6 s in ``rate_dense``, so
``make rate`` runs for between half a day and a day. Each full-length
scenario also takes a few minutes to generate and to check in Python.

Limits
------

* Verilator has two states, so the unknown-output check fires only in an
  Icarus run. The CI scenario runs in Verilator with random initial values
  instead. The RTL does not compile in Icarus 13 (it uses ``inside`` and
  other constructs that Icarus lacks), so the four-state run uses the
  netlist.
* The netlist runs simulate Yosys's netlist with zero delays. What nextpnr
  does after it (the I/O registers that ``flow/pin_registers.py`` moves into
  the I/O cells, the DP16KD pin order it lowers, routing delays) is not
  simulated.
* Outputs are sampled at oscillator and SDRAM clock edges, so a short unknown
  pulse between them is missed.
* The sender begins a frame a few word clocks after ready rises, so "an
  access in the first cycle after a reset ends" is as close as the pins allow.
* Ingress pairs are skewed by whole bits only. Skew of part of a bit and
  jitter are not modelled.
* The stripe FIFO cannot be filled from the pins, so the clock stop with a
  full FIFO is a stop at full link rate.
* The configuration flash and ``reboot_n`` are not exercised beyond their
  idle levels.
* The check of SDRAM commands in a board reset ends at the first PRECHARGE
  ALL, so a PRECHARGE ALL left on the pins and taken again when the clock
  returns is not caught. The check reads only the pins, so it also holds for
  a design whose SDRAM clock keeps running through the reset.
* After a board reset the earliest command the query node can send with
  any hope of an answer is one sent when the first sync frame of the new
  epoch arrives, because the return receiver must first align.
* The full-length rate runs, the SDRAM efficiency figure and coverage are not
  part of these scenarios.
* In ``close_copy_in_merge``, ``close_copy_core_reset`` and
  ``resync_close_copy`` a link is reset after up to 20 us without a frame, and a reset link sends idle words for
  about 10.7 us before its first sync frame. The status check there allows
  36 us of silence instead of 21 us.
* The close copy scenarios rely on the response size and the FIFO's header
  rule given with them. If either changes, ``close_copy_in_merge`` reports
  that no copy waited in the merge path instead of testing the case.
* ``reset_held_frames`` relies on its stripe outlasting what the two blocked
  links can queue, so that frames of it are still in the lane output buffers
  or a merge path at the reset. The stripe content follows the seed, and with
  seed 4 every frame of it is queued on a link first, so a design that never
  drops such frames would pass. Link B is blocked before its reset, so the
  status check allows 36 us of silence here as well.
* ``resync_close_copy`` relies on the order of the data frames on link A and
  on the return link's latency. If link A's head frame after two credits is a
  short one, or the close record comes after the sync, the scenario reports
  that no close record was taken between a command and its sync.

* The rate runs measure whole stripes only. The egress payload rate between
  two closes mixes the decoding stripe with the close records and status
  frames, and the SDRAM counters cover the whole run.

Status
------

The self-test passes: ``run.sh --loopback`` gives ``10 passed, 0 failed``,
the good run and each planted fault caught with its message (the ``unknown``
plant in Icarus). The stand-in used to lower ``ing_ready`` only after a first
frame's header, so a stripe of several frames that took the last buffer
tripped the ready check in the good run. It now also lowers ready after the
header of every last frame, and its low time outlasts a whole frame.

Against the design, with Verilator, random initial values and seed 1, the
last runs gave:

==================  ======  ==========================================
Scenario            Result  Run time after the build
==================  ======  ==========================================
``ci``              pass    19 s
``smoke``           pass    9 s
``early_sdram``     pass    13 s
``standard``        pass    416 s
``turnaround``      pass    111 s
``clock_stops``     pass    16 s
``credits``         pass    32 s
``resets``          pass    8 s
``ingress_reset``   pass    12 s
``sdram_reset``     pass    28 s
``core_reset``      pass    18 s
``ingress_faults``  pass    17 s
``lane_faults``     pass    25 s
``drift``           pass    36 s
==================  ======  ==========================================

Each scenario also needs the build of about 80 s. The CI set of 24 runs
takes about 3 minutes after the build. ``ci`` passes with seeds
2, 3 and 4 as well, and with ``--init ones`` and ``--init zero``.

These faults were found on the way and fixed:

* A register reset of an egress link was reported to the core only when the
  link had woken again and sent its sync frame. A stripe that closed in
  between was closed complete over the frames its frame FIFO lost. The link
  now reports the reset as it begins, from the core side of its frame FIFO,
  and does not report the resynchronisation that follows it.
* The same reset cut the frame on the wire, which arrived with a bad CRC.
  The clocking unit now asks the link to drain first, as it does for
  ingress, and the link acknowledges once the frame has left its word
  pipeline.
* A register response routed to a link in the cycles before its register
  reset was lost with that link's frame FIFO. The top level shows the link
  to the assembler as unsynced from the write to ``DOMAIN_RESET`` on.
* A stripe dropped by the sdram side for a lost clock or an ingress reset
  (cause 10) was never counted in ``INGRESS_DROPPED``. It is now counted in
  the core domain as the scheduler's drop record for it is taken, and so is
  each stripe that a fence closes with cause 10.
* ``STATUS`` showed a buffer whose token ingress held as 1, being written.
  Such a buffer has no stripe in it, and the interface specification calls
  the token a free-buffer token, so it now reads 0, free, until its start
  word arrives. The checker's expectation was right.
* The return receiver flipped a link's resynchronise bit on the first edge
  of its power-up reset when its waiting flag started at 1, so the first
  credit on that link looked like a resynchronise command and the link
  resynchronised a second time. The flag now has an initial value. The
  Gray copies of the SDRAM event counters got initial values for the same
  reason.
* The testbench's query node sent its resynchronise frame with epoch 0 and
  only once. It now names its epoch for the link, as the interface
  specification asks, and repeats the frame every credit repeat interval
  until a sync of another epoch arrives. Egress had rightly ignored the old
  frame, and the ``resets`` scenario stalled.
* ``resets`` had no stripe sent after both resynchronisations, so every
  stripe in it could close with cause 15 and no batch after a
  resynchronisation was checked. A fourth stripe now follows 60 us after
  the second one.
* In ``turnaround`` the query node waited at most 300 us for the sender,
  while the sender waited for a heavy stripe to close. The query node now
  waits for the same closes first, under the longer limit of a close wait.
* ``core_reset`` rejected the resynchronisation of both links that a core
  reset causes, required an answer to the read sent right after the reset,
  and did not accept the lost frames and batch counts of the stripes that the
  reset closed with cause 14. Those are now accepted as described under
  Checks.

One fault of the earlier runs lay in the assembler. Its byte-offset and
frame-count tables were never cleared, so the first batch of each lane after
power-up with random initial values, and the first stripe after a core reset,
carried stale byte offsets and frame counts. The assembler now clears the
tables after every reset.
The heavy stripe of ``turnaround``, one column of 30,000 rows of one or two
bytes in a single span, leaves the links over 810 us, about 37 M rows a
second against the lane's design rate of 75 M. That is why the scenario
needs the longer wait. Whether the lane or the egress path sets that rate
has not been looked into.

The design reads the SDRAM correctly with a read delay from 5 to 12 ns and
fails every stripe with cause 7 outside that range, zero included. Both
corners of the assumed figures lie inside it. A ``ci`` run with
``--plusarg +sdram_read_delay_ns=2`` fails with all six stripes closed
failed, which shows that the checker catches it.

Not yet checked:

* ``INGRESS_DROPPED`` counts causes 8 to 11 here and in the reference model,
  where the interface specification names causes 8 to 13. A skipped number
  (cause 12) is counted in ``INGRESS_LOST_STRIPES`` only, and an SDRAM reset
  (cause 13) in neither.
* The checker accepts cause 15 for every stripe whose first frame was sent
  before a sync frame, so a design that fails more stripes than it must on a
  resynchronisation still passes. In ``resets`` the three stripes sent
  before the second resynchronisation all close with cause 15, and only the
  fourth, sent after it, has its batches checked.
* Where the two copies of a stripe close differ after a link reset, the
  complete copy is not compared with the model.

On the netlist of commit 61149de, ``make netlist-smoke`` passes with the same
checker summary as the RTL run (166 frames, 26 batches, 23 register reads),
after a build of about 10 minutes and 13 s of simulation. With
``+sdram_read_delay_ns=2`` the same build closes both stripes with cause 7
and the checker fails the run.

``make four-state`` builds and runs in about 9 minutes, but both of its
cases fail and are listed as known misses. Nets between the units of the
split netlist are unknown from 0.62 us, the status frames of both links
carry unknown words from 45.6 us, no register read is answered, and the
SDRAM model stops on an unknown command at 113.9 us. The split loses
drivers (Yosys's ``check`` finds 167 wires used with no driver in the split
netlist and none before the split), and the split planted netlist drives
``flash_cs_n`` again, so these results say nothing about the design. The full-length rate runs and coverage have not been run.

Line coverage and the rate scenarios with short stripes have been run (run
records Line coverage and Rate runs). The full-length rate runs, the
four-state run on a netlist and the smoke test on a netlist have not been
run to their end.
