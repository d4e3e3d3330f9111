Egress and control test plan
============================

The egress testbench runs the ``egress`` and ``control`` units together, wired
as the top level wires them. Control's credit outputs drive egress's credit
inputs, and egress's link state and events drive control's registers. Around
the two units the testbench plays the batch assembler on both frame FIFO
ports, the query node on the return link pin, the clocking unit's start-up and
reset sequencing, and the configuration flash on the SPI pins. Both egress
links are captured bit by bit from their forwarded clocks. A Python checker
then parses the captures with the reference model's CRC and frame layouts and
checks them against the frames that went into the FIFOs and the commands that
went out on the return link. The testbench uses only the two units' ports,
the interface specification and the protocol specification, so it knows
nothing of their internals.

=======================================  ==============================================
File                                     Content
=======================================  ==============================================
``tb/egress/gen_frames.py``              cuts the reference model's egress output for a
                                         scenario into frame FIFO words
``tb/egress/tb_egress.sv``               clocks, the two units, planted faults, link
                                         receivers and the flash
``tb/egress/tb_egress_query.svh``        the query node and the return link sender
``tb/egress/tb_egress_source.svh``       the frame FIFO writers and register responses
``tb/egress/tb_egress_sequencer.svh``    link start-up, register resets, return clock
                                         loss and the port checks in reset
``tb/egress/tb_egress_scenarios.svh``    scenarios, register checks and the watchdog
``tb/egress/tb_egress_receiver.sv``      pin capture, eye check and frame headers
``tb/egress/tb_egress_clock.sv``         a clock with its own offset and wander
``tb/egress/tb_egress_flash.sv``         SPI flash responder and the USRMCLK probe
``tb/egress/check_links.py``             the checker, run on one run folder
``tb/egress/test_checker.py``            the checker's self-test on synthetic runs
``tb/egress/run.sh``                     generates, builds, runs and checks every
                                         scenario of a set
``tb/ecp5/USRMCLK.v``                    behavioural model of the configuration clock
                                         pin buffer
=======================================  ==============================================

Clocks and resets
-----------------

Every clock comes from its own generator with a fixed frequency offset and a
slow sinusoidal wander, so no two domains keep a fixed phase. Edge times are
kept as absolute reals, so rounding to the 1 ps time step never adds up.

=========  ========  ==========  ==========  ============================
Clock      Nominal   Offset ppm  Wander ppm  Used for
=========  ========  ==========  ==========  ============================
osc        25 MHz    -30         5           reset sequencing
core       75 MHz    +120        40          both units' core side
egress A   240 MHz   +180        60          data edge clock and its 90
                                             degree copy
egress B   240 MHz   -210        50          likewise
return     240 MHz   +260        80          query node's forwarded clock
sdram      125 MHz   0           0           Gray counter inputs only
=========  ========  ==========  ==========  ============================

The option ``+drift_swap`` changes the offsets to +40, -150, -90, +240 and
-260 ppm. The edge clocks pass through the ECLKSYNCB and CLKDIVF models of
``tb/ecp5`` and start as the clock and reset plan gives it (section Edge-clock
start-up), one step every 8 osc cycles. Each reset port comes from a
two-flop synchroniser on its own clock. A write of 1 to bit 2, 3 or 4 of
``DOMAIN_RESET`` holds the core, egress A or egress B logic reset for 64 osc
cycles, starting 3 osc cycles after control raises ``domain_reset_request``.
The gearing keeps running through a register reset.

A register reset reaches a link without a drain, except in the scenario
``drain``. There the testbench raises the link's ``drain`` 3 osc cycles after
the request and waits for ``quiet`` through two osc flops. Once a counted
frame waits in a staging slot with credit open, it lowers ``drain`` and raises
the hold one link cycle later. The link then sees the drain end in the same
cycle as its own registered copy of the reset rises.

A loss of the return clock stops the query node's clock between two bit
times. After 12 osc cycles the testbench raises ``return_freeze``, waits for
``return_drained`` (20 us at most), holds the return domain and its gearing in
reset, and restarts the link 64 osc cycles after the clock returns.
``return_freeze`` falls when the return domain is released.

Frame traffic
-------------

``gen_frames.py`` takes standard stripes from ``orcmodel.vectors``, runs
``reference_egress`` with a random split of data frames over the two links,
and writes each link's frames as frame FIFO words: a header word, an offset
word and the payload words, with the tags of the unit interfaces (section
Assembler and egress). The offset word of an empty frame carries tag 0x82. The
frames themselves go into ``frames.pickle`` for the checker. The stripe
numbers start at 0xFF0, so frames carry stripe numbers on both sides of the
12-bit wrap.

The writers hold a frame word until it is taken and leave a random share of
cycles idle between transfers (10 to 35 percent by scenario). A register
response taken from control goes on link A, or on link B while link A is not
synced, judged from ``synced`` through two core flops. It is written as a
type 4 frame of 8 bytes at the next frame boundary of its link. The writers
belong to the core domain, so a core reset abandons a frame in progress and
the queued responses. An egress reset does not reach them, so a writer carries
on with the rest of a frame it had begun. The valid of the frame port is
already high in the first core cycle after a core reset ends.

Query node
----------

The query node keeps a state for each link. A sync frame of a new epoch
(or its first) makes it take that epoch and expect sequence 0, and every sync
frame is answered with a credit frame. The limit it sends is the highest
sequence number seen, counted or found missing through a status frame, plus
1 plus the window. The window is 64 unless a scenario changes it.

A credit is sent when the limit has grown and the turnaround has passed, after
a sync frame, and at least every 19 us even when nothing changed. The
scenarios can freeze a link's limit (repeats go on with the old value), mute
a link (no credit frames at all), hold back the credit of a new epoch, lose
the next few credit frames (logged and never sent), and corrupt the next
return frame (one bit flipped after the CRC is taken). Register commands and
resynchronise commands wait behind due credits. A resynchronise command
carries the query node's current epoch in byte 2, and the query node then
ignores the link and repeats the command every 19 us until a sync frame of
another epoch arrives.

The return link sends one idle word after every frame and stays idle for
10.5 us after its clock starts. Data changes half a bit after each clock edge,
so every edge is in the middle of its eye.

Checks
------

The checker parses each egress capture on its own. It finds the word grid from
64 idle words and then requires every word between frames to be idle, so a
pair that slips or a gearing fault shows up as a stray word.

===================================  ===============================================
Rule                                 How it is checked
===================================  ===============================================
eye                                  no data change within 0.4 ns of a forwarded
                                     clock edge, in the testbench
frame format                         length at most 1,024, good CRC, zero padding,
                                     known type, words 3 and 4 of status and sync
                                     frames zero, word 2 of a sync frame zero
idle after every 16th frame          at most 16 frames back to back
epochs and sequence numbers          every frame of an epoch carries it, counted
                                     frames count from 0 without a gap, and a
                                     status frame names the next number
credit limit                         a counted frame starts only after a credit
                                     frame of its link and epoch, ended on the pin
                                     since the epoch's first sync, allows it
resumption                           no counted or status frame of an epoch before
                                     its first credit, and a frame held by credit
                                     starts within 3 us of the credit that frees it
                                     when the link was idle
sync frames                          the first sync within 12 us of a reset's end
                                     and within 5 us of a resynchronise command
                                     naming the current epoch, repeats every
                                     status interval, none later than 1 us after
                                     the epoch's credit
epochs over resets                   a new epoch after a reset of a credited link,
                                     the same epoch after a reset before the first
                                     credit, no new epoch for a resynchronise
                                     command naming another epoch, and a new epoch
                                     on both links after a core reset
status frames                        a status frame one status interval after the
                                     previous frame ends, and no longer silence
                                     while the link runs
quiet after a reset                  idle words only from 8 words into a reset
                                     until 10 us after it ends
exactly once                         the counted frames of a link equal, in order,
                                     the frames written into its FIFO. A frame may
                                     be missing only if it was written before the
                                     end of an egress reset of its link or a core
                                     reset between its neighbours on the link, or
                                     begun before the end of the FIFO reset of a
                                     resynchronise command that acts
register responses                   one response per read with the read's tag,
                                     address, status and data. A corrupted read
                                     gets none, a read near a core or return reset
                                     may get none
response link                        a response on link B only while link A is in
                                     reset or waiting for the credit of a new epoch
counters                             ``EGRESS_x_FRAMES``, ``EGRESS_x_RESYNCS`` and
                                     ``RETURN_CRC_ERRORS`` against the counts seen
                                     on the links and sent on the return link,
                                     from the last clear or core reset to the end
                                     of the read. ``EGRESS_x_RESYNCS`` counts the
                                     first sync frames of new epochs. A frame cut
                                     by a reset may be counted as sent
drained reset                        ``EGRESS_A_FRAMES`` rises between the two
                                     reads around a drained reset of link A by
                                     exactly the number of counted frames that
                                     start on link A between the ends of the two
                                     read commands. Link A has sent no counted
                                     frame for 5 us before either read, a reset of
                                     A lies between them, and no frame of A in
                                     that span is cut
clear against an event               each read after a clear with one event 0 to 47
                                     core cycles after the clearing frame is 0 or
                                     1, and both values occur
flash and reboot                     the bytes on MOSI equal the bytes written, the
                                     bytes read are the responder's, one 1 ms
                                     ``reboot_n`` pulse for each key write
return capture                       the model's ``parse_return_nibbles`` finds on
                                     the return pin exactly the frames the query
                                     node logged, good and corrupted, in order. A
                                     frame still on the pin when the run ends may
                                     be cut, whole or not yet begun in the
                                     capture, and a cut frame is neither good nor
                                     bad
content                              ``EgressChecker`` on both links together, in
                                     runs where no frame was lost
close-copy events                    one ``close_sent`` within 0.5 us of the start
                                     of each stripe close frame written since the
                                     last core reset began, and none for a frame
                                     written before it. One ``link_down`` within
                                     2 us of the start of each reset of the link
                                     and of the end of each resynchronise command
                                     that acts, and none at other times, so none
                                     for a command naming another epoch
ports in reset                       ``frame_ready`` low while the core is in reset
                                     and after the first 4 core cycles of an egress
                                     reset, ``credit_valid`` low while the return
                                     domain is in reset, ``credit_ready`` low after
                                     the first 6 return cycles of an egress reset,
                                     ``response_valid`` low in a core reset
===================================  ===============================================

The status interval is ``STATUS_INTERVAL`` core cycles at the nominal 75 MHz,
and a status or sync frame must come within 0.3 us of it. Gaps that span a
change of the interval or a reset are not judged. The time of a credit is the
end of its last nibble on the return pin, which is earlier than egress can
know of it, so the credit rule can only be too lenient, never too strict.

A resynchronise command acts when it names the epoch of the last sync frame
that started before the command ended on the return pin. A command that ends
during a reset of its link or within 10 us after it, or during a core reset
or within 5 us after it, is left open. It may then lose frames and bring one
``link_down``, but need not. The link takes a command about 0.1 us after its
end on the pin, and we allow 0.15 us. The write side of the frame FIFO goes
into reset within 4 core cycles of the take, and the handshake releases it 4
link and 5 core cycles after it entered. A frame lost to a command must
therefore have had its first word written no later than 0.30 us after the
command's end. The testbench logs ``link_down`` 2 core cycles after the reset
begins, so where it is seen the bound is 73 ns (4 link and 3 core cycles)
after it, if that is earlier. For example, a command ending at 151.432 us
with its ``link_down`` at 151.581 us allows the loss of frames begun up to
151.654 us, and the frame begun at 151.848 us must be sent.

Scenarios
---------

================  ====  ==================================================
Scenario          Set   Content
================  ====  ==================================================
traffic           CI    five stripes of small and 1 KiB frames at 20
                        percent writer gaps, every register kind, Gray
                        counters at osc and sdram rates, stripe events,
                        four flash bytes
credits           CI    window 16 and a 10 us turnaround, link A frozen
                        for 45 us with a credit of the next epoch in it,
                        the first credit after the stall lost, link B
                        muted for 30 us, corrupted frames, frames of an
                        unknown type and link, a lower limit, status
                        interval 300 while link B is idle, the reboot key
resets            CI    register resets of egress A and B in mid-traffic,
                        a resynchronise command naming another epoch, a
                        resynchronise command with the new credit held
                        for 50 us and reads meanwhile, the clear sweep,
                        reads of the resync counters, a core reset that
                        finds a stripe close frame in a staging slot of
                        link A, with a read right behind it, an 8 us
                        return clock loss with a write sent while the
                        receiver is in reset
empty_frames      CI    two stripes with six empty data frames added
drain             CI    two stripes at 15 percent writer gaps, a register
                        reset of A behind its drain with the drain's fall
                        a link cycle ahead of the hold, and reads of
                        ``EGRESS_A_FRAMES`` before and after it, each
                        while link A's writer is paused and idle
traffic_long      long  all 32 standard stripes, 35 percent gaps, two
                        seeds, the second with ``+drift_swap``
traffic_junk      long  as traffic, with nonzero bytes after the payload
                        in every last payload word
credits_long      long  credits, then 12 rounds of random stalls, lost
                        credits, turnarounds, windows and corruption
resets_long       long  resets with a 48-point sweep, then a reset of A
                        while it is blocked, both links at once, two
                        resets of B before its credit, a reset of A with
                        a resynchronise of B, a core reset during an
                        egress reset, a 30 us return clock loss, four
                        resets of A within one resynchronisation with a
                        credit of the old epoch among them, and a query
                        node that asks A to resynchronise while A waits
                        for its first credit
================  ====  ==================================================

Running
-------

``tb/egress/run.sh`` runs the checker self-test and the CI set, three
simulations at a time. It prints one verdict per scenario with its failures
and ends with ``N passed, M failed``. It exits non-zero when a scenario fails,
the build fails, a simulation runs into its watchdog or a verdict is missing.
The CI set takes about a minute including the Verilator build, and the long
set (``--long``) about two minutes. Each simulation has a limit in simulated
time, and ``timeout`` stops one that hangs in wall time. The run folders with their
captures and ``events.log`` stay under ``build/tb_egress/``.

=======================  ==================================================
Option                   Effect
=======================  ==================================================
``--long``               runs the long set
``--seed N``             seed of the link split and the writer gaps (1)
``--only NAME``          one scenario, without the self-test
``--jobs N``             simulations at a time (3)
``--plant NAME``         runs one scenario with a planted fault
=======================  ==================================================

The planted faults sit on the boundary of the units, so the units stay as
written, and each one must make its scenario fail.

==========  =========  ================================================
Fault       Scenario   What is planted
==========  =========  ================================================
credit      credits    link A's credit limit reaches egress 3 higher
status      credits    the status interval reaches egress halved
pin         credits    one bit of link B flipped after 150 us
ready       resets     link A's frame port seen ready during its reset
eye         traffic    link A's data seen 1 ns late
return      credits    the first return frame after 150 us corrupted
                       as the scenario's own faults are, but logged as
                       good
==========  =========  ================================================

``test_checker.py`` builds a clean synthetic run from the model, two clean
runs with a resynchronise command (one on link A naming its epoch, which loses
the three frames queued behind the frame on the wire, and one on link B naming
another epoch), five clean runs that end while a return frame is on the pin
(cut in its body, its start word or its first nibble, not yet begun, and
whole), and 40 runs with one fault each, from a flipped payload bit to a
response on the wrong link, a return frame cut inside the capture or a frame
counter that rises by one more than link A carried. The faults on
resynchronise commands are a frame lost 4 us after an acting command, a
frame begun 0.15 us after its ``link_down`` and lost, an acting command
without ``link_down``, and a ``link_down`` after a command naming another
epoch. It requires every clean run to pass and each fault to be reported.

Results
-------

These are the results of the RTL as it stands, from ``tb/egress/run.sh`` (the
CI set, seed 1) and ``tb/egress/run.sh --long`` with seeds 1, 3 and 4. The
checker self-test passed all 47 of its runs, every scenario of the CI set and
of the three long sets passed, and each of the six planted faults made its
scenario fail. The table gives the seed 1 runs.

==================  ========  =================================================
Run                 Failures  What else was checked and held
==================  ========  =================================================
traffic             0         959 and 949 counted frames, 41 responses, 350
                              batches, 16 frames back to back
credits             0         45 and 51 status frames, 1 and 2 frames held at
                              the credit limit and released, 5 return CRC
                              errors counted, one reboot pulse
resets              0         5 epochs on A and 3 on B, 30 frames lost to
                              resets and 10 to the resynchronise command on
                              A, whose ``link_down`` came 0.149 us after it,
                              2 responses on link B, ``EGRESS_x_RESYNCS`` 2
                              and 1, sweep 0 then 1
empty_frames        0         58 and 55 counted frames, every frame behind an
                              empty frame sent
drain               0         ``EGRESS_A_FRAMES`` up by 476 between the reads
                              and 476 counted frames on link A, 14 frames lost
                              to the drained reset and none cut
traffic_long (two)  0 each    1,810 batches of all 32 stripes
traffic_junk        0         zero padding despite junk in the FIFO word
credits_long (two)  0 each    535 batches, at least 39 frames on each link
                              released by a credit, the run with seed 3 ends
                              with a credit frame cut on the return pin
resets_long (two)   0 each    12 epochs on A and 7 on B over 10 register resets
                              of A and 4 of B, three resynchronise commands
                              that act, each with one ``link_down`` 0.136 to
                              0.156 us after it, ``EGRESS_A_RESYNCS`` 4 after
                              the reset burst, a 48-point sweep
==================  ========  =================================================

The findings below were made on an early RTL and on the testbench. Each is
now fixed, and the rule named with it holds in every run above.

#. After its domain left reset, egress sent its first sync frame after
   0.6 us, where the interface specification (section Link signalling) asks
   for at least 10 us of idle words. The rule "quiet after a reset" holds
   after power-up and after all 14 register resets of ``resets_long``, and
   the first frame after a reset now starts at least 10.72 us after its end
   on every seed.
#. An empty frame in the frame FIFO (offset word with tag 0x82) was sent, but
   the frame written after it was lost, and so was a second empty frame right
   behind the first. In ``empty_frames`` every frame written is now sent once
   and in order (rule "exactly once").
#. At power-up ``credit_ready`` of link B was high for the 83 return cycles
   between the return domain's release and egress B's release. The port
   check "ports in reset" now sees it low throughout that window.
#. In ``resets_long`` ``credit_ready`` stayed high through 8 of the 14
   register resets with seed 1 and 6 of 14 with seed 4, and a credit was
   taken 23 to 25 return cycles into three more. Ready is now high for at
   most 2 return cycles into each of the 14 resets, in all six
   ``resets_long`` runs, inside the check's margin of 6.
#. Neither link resynchronised after a core reset, where the protocol
   specification (section Egress credit protocol, Resets) has both links
   resynchronise as after their own resets. The rule "epochs over resets"
   now sees a new epoch on both links after each core reset in ``resets`` and
   ``resets_long``.
#. A resynchronise command that named an epoch other than the link's current
   one moved the link to a new epoch, where the protocol specification has
   egress ignore it. The same rule sees no new epoch for those commands.
#. A reset of a link still waiting for the first credit of its epoch moved
   it to a new epoch. The same rule now sees the epoch kept, for example
   epoch 5 of link B over a reset in ``resets_long``.
#. ``EGRESS_A_RESYNCS`` counted every register reset of link A, so the four
   resets of the reset burst in ``resets_long``, which start one epoch, made
   it read 6 where 4 epochs had started since the clear. The counters now
   count new epochs, as the interface specification (section Registers)
   states, and read 4 (rule "counters").
#. The model's return frame parser counted a frame cut by the end of the
   capture as bad, so ``credits_long`` with seed 3, which ends while a credit
   frame is on the return pin, failed with "the model parser finds 485 good
   and 5 bad frames, the query node logged 485 good and 4 corrupted". The
   capture also left out the samples after its last full line of 64. The
   parser now reports such a frame as cut, neither good nor bad, the capture
   ends with the last sample, and the testbench notes a frame still on the
   pin. The run now parses 485 good, 4 bad and 1 cut
   frame (rule "return capture"), and the planted fault ``return`` shows that
   a frame corrupted inside the capture still fails the rule.

The CI set ran in 47 s including the Verilator build, with two simulations
at a time.

Decisions where the specification is silent
-------------------------------------------

* ``frame_data`` holds the tag in bits 71 to 64 and the word in bits 63 to 0,
  and the offset word of an empty frame carries tag 0x82.
* ``synced``, ``new_epoch`` and ``frame_sent`` of egress go straight to
  ``egress_synced``, ``egress_new_epoch`` and ``egress_frame_sent`` of
  control. The ``resync`` event goes to the scheduler in the top level and
  is not checked here. ``link_down`` and ``close_sent`` go to the assembler,
  and the testbench logs them for the close-copy events rule.
* The scenario ``resets`` reads ``slot_full``, ``slot_type``, ``limit`` and
  ``sequence_number`` inside link A to hold a stripe close frame in a
  staging slot until the core reset.
* The scenario ``drain`` reads ``counted_ready`` inside link A, so that the
  drain falls only while a counted frame is ready to start.
* A register read response frame is type 4 with word 3 and the offset zero.
* ``domain_reset_request`` is taken on a rising bit in a core cycle.
* ``stripe_closed`` marks every stripe close and ``stripe_failed`` qualifies
  it, and ``buffer_state`` bits 1 to 0 are buffer 0.
* A resynchronise command carries the query node's epoch in byte 2, as the
  protocol specification settles it.
* A writer that had begun a frame when an egress reset hit goes on with the
  rest of that frame, and the frame may then be lost but must never appear in
  part.
* ``EGRESS_x_FRAMES`` may count a frame that a reset of its link cut short,
  because the specification does not say whether such a frame was sent.

Limits
------

* A same-cycle clear and event is judged only from outside. The sweep finds a
  clear lost to an event (any count above 1), but an event lost to its clear
  looks the same as a clear one cycle later.
* Only the frame port is driven in the first cycle after a reset. On the
  command FIFO and the credit port the first transfer after a reset depends on
  the return link, which needs 10 us of idle words first.
* Sequence numbers and epochs never wrap, and the 16-entry command FIFO never
  fills, because the return link cannot outrun the core.
* Whether egress keeps the larger of two limits is seen only from the absence
  of a stall after the lower one.
* The exactly-once rule accepts the loss of any frame written before the end
  of a reset that falls between its neighbours, so it cannot tell which of
  those frames were really in the FIFO.
* The end of a command's FIFO reset is a bound for the slowest synchroniser
  phases. In the runs the first frame after it was begun 53 to 54 ns after
  ``link_down``, about 20 ns inside the bound, so the loss of such a frame
  would not be seen.
* ``EgressChecker`` checks content only in runs without losses, so the reset
  scenarios rely on the frame-by-frame comparison with the model's frames.
* The ECP5 models have no delays, and the clocks have offset and wander but
  no jitter. The return clock is only stopped between frames.
* The return domain's ``STATUS`` bit is read only while the link is aligned.
* The port checks allow 4 core cycles and 6 return cycles for an egress reset
  to reach the core and return sides, and a read near a core or return reset
  may go unanswered. A fault inside those margins is not seen.
* The status and sync timing is judged to 0.3 us.
* The scenario ``drain`` lowers the drain exactly one link cycle before the
  hold, the latest point at which the link itself must hold back a start.
  A drain that ends two or more cycles earlier lets a counted frame start
  that the reset then stops before its first word, and ``EGRESS_A_FRAMES``
  counts it. The clocking unit keeps the drain up until it releases the
  reset, which rules this out, but the testbench does not contain the
  clocking unit, and its other register resets come without a drain.
* A return frame still on the pin when the run ends is checked only if the
  capture holds all of it. A cut frame could carry any content.
* The flash bridge is checked on one transfer of four bytes, and the reboot
  pulse with the unit's default ``REBOOT_CYCLES``.
