Protocol specification
======================

Two protocols in penacova-orc decide who may touch a resource when requests
meet. The stripe buffer protocol hands the two SDRAM stripe buffers from the
buffer manager to ingress, to the scheduler and back, through the stripe FIFO
and a few handshakes, and it has to survive a reset of any one domain. The
egress credit protocol paces the two egress links with cumulative credits,
numbers their frames in epochs and lets the query node close every stripe
exactly once whatever the links lose. Both protocols were checked with the
Murphi models ``murphi/stripe_buffers.m`` and ``murphi/egress_credits.m``,
which ``make model`` runs through ``scripts/run_models.sh``. This document
gives the protocols as the models have them, the decisions taken while
writing the models, what the models leave out, and a directed test for every
counterexample the models found.

Field layouts, cause codes and the fixed numbers of the links are in the
interface specification. Domain resets and the clock monitors are in the
clock and reset plan. Where this document and those disagree, the points are
listed under Open points at the end.

Stripe buffer protocol
----------------------

Normal operation
~~~~~~~~~~~~~~~~

The buffer manager owns both stripe buffers. It grants a free buffer to
ingress as a free-buffer token, by handshake, and ingress raises
``ing_ready`` while it holds a token and the stripe FIFO has room. The flash
controller begins a stripe by sending its first frame while it sees ready
high. Ingress takes a token for that stripe and writes a start word naming
the buffer and the stripe number into the stripe FIFO, followed by the
payload words of every frame. When the last frame's CRC has been checked,
ingress writes an end word.

The sdram side reads the FIFO in order. The start word moves the buffer to
filling, the payload is written into that buffer, and the end word commits the
stripe and queues a stripe-ready event for the scheduler. The scheduler takes
the event by handshake, cuts spans and gives them to idle lanes. When every
span is done, or a lane has failed and every lane of the stripe is idle, the
scheduler asks the assembler for the stripe close record and then releases
the buffer by handshake. The buffer manager frees it and grants it to ingress
again.

For example, with both tokens at ingress, stripe 7 takes buffer 0 and
stripe 8 takes buffer 1. Ready stays high while stripe 8 is received,
because a stripe in progress keeps its token, and falls within 24 link cycles
of stripe 8's last frame. The flash controller, waiting its turnaround after
that frame, then sees ready low and holds stripe 9 until the scheduler
releases buffer 0 and the new token reaches ingress.

Buffer states
~~~~~~~~~~~~~

Each buffer is in exactly one of these states in the buffer manager, and the
state names its one owner.

==========  ==================  ============================  ==========================
State       Owner               Entered on                    Left on
==========  ==================  ============================  ==========================
free        buffer manager      release, drain end, reset     grant
granted     ingress (token)     grant, drop word of the       start word read, drain end
                                filling stripe
filling     stripe FIFO writer  start word read               end word, drop word,
                                                              drain end
committed   buffer manager      end word read                 ready event taken
in core     scheduler, lanes    ready event taken             release, core reset
==========  ==================  ============================  ==========================

An sdram reset frees both buffers whatever their state. Only a buffer in
filling is written, and only a buffer in core is read by lanes.

Stripe FIFO words
~~~~~~~~~~~~~~~~~

The FIFO carries payload words and marker words, told apart by the tag bits
of its 72-bit words.

=======  ======================  ====================================  ====================================
Word     Fields                  Written by ingress                    Read side
=======  ======================  ====================================  ====================================
payload  8 image bytes           every payload word of an open stripe  written into the filling buffer
start    buffer, stripe          a first frame took a token            buffer granted to filling
end      stripe                  the open stripe's last frame had a    stripe committed, ready event
                                 good CRC
drop     first stripe, count,    see the ingress rules below           a drop of the filling stripe puts
         cause                                                         its buffer back to granted, and
                                                                       every stripe of the range gets a
                                                                       failed event
fence    next stripe, span       first word after ingress leaves a     fence event
                                 reset, once it has named a stripe
=======  ======================  ====================================  ====================================

Stripe events cross to the core in FIFO order: ready (buffer, stripe), failed
(stripe, cause) and fence (next stripe, span, cause). The scheduler keeps the
number of the next stripe it expects. A ready or failed event at or after
that number moves it to the number after the event's own, and an event for
an older stripe (the cause-14 reports of a core reset) leaves it alone. A
fence fails every number from the expected one up to the fence's own, but
at most its span, and then moves the expected number to the fence's. The
span is the count of numbers that ingress has named since configuration,
capped at 16, so a fence never closes a number that ingress never saw and
obeys the same cut as a skipped range. The range is empty unless the sdram
domain was reset or the ingress reset cut off a frame that had passed its
CRC before its words were committed. The buffer manager gives the fence cause
13 if its own domain has been reset since the last marker word it read, and
cause 10 otherwise. For example, with stripe 40 decoding, 41 committed and
its ready event still in the handshake, and 42 half received, an sdram reset
closes 40 in the core, and the fence that ingress writes on leaving reset
names 43 with the scheduler still expecting 41, so 41 and 42 close with cause
13. The scheduler closes exactly the stripes that an event names.

Ingress rules
~~~~~~~~~~~~~

Ingress keeps the number of the next stripe it expects, and either no stripe,
an open stripe with its buffer, or a stripe it is discarding. The CRC covers
the frame header, so a frame with a bad CRC names no stripe.

==================================  =========================================  ==================
Frame                               Words written                              Then
==================================  =========================================  ==================
first frame of stripe n, token b    the closing drops, start (b, n), payload   n open in b
first frame of stripe n, no token   the closing drops, drop (n, 1, cause 9)    discarding n
more frames of the open stripe      payload, and after the last one an end     idle after the end
frame with a bad CRC                payload, then drop (open stripe, 1,        discarding
                                    cause 8) if a stripe was open
any frame after a drop, up to the   none                                       discarding until
next first frame, whatever its                                                 the next first
stripe number                                                                  frame
frame of no known stripe            none, counted under cause 11               unchanged
==================================  =========================================  ==================

The closing drops come before the start word. A stripe still open when the
next first frame arrives is dropped with cause 11 and its token goes back to
ingress. Any numbers between the expected one and ``n`` are dropped together
with cause 12, so a stripe whose every frame was lost still gets its close
record. When a stripe is dropped while open, ingress keeps its token and may
reuse it at once. The start word for the next stripe follows the drop word in
the FIFO, so the sdram side always sees the buffer leave filling first.

``ing_ready`` is high while ingress is out of reset and not frozen, the FIFO
is below its watermark, and ingress either holds a free token or is inside a
stripe (the last frame it took was not a stripe's last frame). A stripe in
progress therefore keeps ready high, and the token question is asked only
between stripes. When the forwarded clock stops, the ready register holds
its last value, because its clock has stopped with the link. It clears when
the sequencer asserts the ingress reset after the drain, which is within
0.5 us of the last clock edge for the detection, plus the drain of the
stripe FIFO (at most 1,024 words) and the two handshakes of the freeze.

Resets
~~~~~~

A lost forwarded clock and a register reset of ingress go the same way. The
ingress writer freezes at a word boundary and ready falls. The sdram side
drains the FIFO up to the writer's last commit and handles every word as
usual, so an end word in the FIFO still commits its stripe, and a frame that
passed its CRC just before the clock stopped still counts toward the frame
index of the drop. With the FIFO empty it drops the stripe still filling
(failed event, cause 10), frees that buffer, frees the buffers that ingress
held as tokens or was being granted, resets its read side and acknowledges.
Only then is ingress held in reset, so both FIFO sides start empty together.
Ingress leaves reset when its clock is back, writes a fence word with its
expected stripe number, and the buffer manager grants tokens again. The
expected and the last closed stripe numbers are kept through the reset, and
a stripe open at ingress when the reset came counts as closed, because the
drain (cause 10) or the fence closes it. The flash controller may send the
rest of such a stripe once ready is high again, and those frames are
discarded as frames of a closed stripe up to the next first frame, with no
second close record.

An sdram reset loses both buffers. The stripe FIFO, the stripe event
handshake and the read FIFO reset on both sides, so ingress is held in reset
with it, and the scheduler drops an event held in its input register. The core is told that memory is lost. It closes every stripe it holds
as failed (cause 13) without releasing any buffer, and its lanes stop at once
because their reads are cut. The sdram domain leaves reset only after the
core has acknowledged. Stripes whose words were still in the FIFO, whose
events were still queued, or which waited committed in a buffer, are closed by
the fence that ingress writes when it leaves reset (cause 13), because the
fence names the number after the last stripe ingress started and the
scheduler's expected number has stayed behind.

A core reset clears the scheduler and the lanes. The release handshake resets
on both sides, the buffer manager frees every buffer in core, and events not
yet taken wait in the queue until the core is out of reset. The scheduler's
expected stripe number is kept through the reset. The stripes the core held
are closed at the query node by the resynchronisation of both egress links
(egress credit protocol, section Resets), because a core reset also resets
the core side of both frame FIFOs and no record of those stripes is left in
the device.

No port accepts a transfer while the logic behind it is in reset. Ingress
takes no frame and no token while it is frozen or in reset, the buffer
manager reads no FIFO word and takes no release while the sdram domain is in
reset, and the scheduler takes no event while the core is in reset.

Timing
~~~~~~

The protocol needs these relations. The values are the interface
specification's where it gives one.

===================  ==================================================  =================================
Name                 Meaning                                             Rule
===================  ==================================================  =================================
T_TAIL               last word of a frame to its end or drop word          shorter than T_FRAME_GAP
T_FRAME_GAP          shortest gap between two frames                       longer than T_TAIL
T_READY              last word of a stripe's last frame, or a watermark    24 link cycles, T_TAIL
                     crossing, to ``ing_ready``                            included
T_TURNAROUND         sender's wait after a stripe's last frame before      T_READY + sender
                     it samples ready for the next first frame             synchroniser and board, 0.5 us
T_CLOCK_HOLD         sender keeps its clock after a stripe's last frame    longer than T_TAIL, 2 us
T_CLOCK_DETECT       a stopped forwarded clock is seen                     0.5 us
T_CLOCK_STOP_MIN     shortest stop of the forwarded clock                  longer than T_CLOCK_DETECT
===================  ==================================================  =================================

The watermark must leave room for every word that can reach the FIFO after
ready was last sampled high: the frame that has begun, its start or drop
words, its end or drop word and the words still in the receiver's pipeline.
The design specification (section Buffer sizes) derives 2,304 bytes of free
space from this.

Decisions
~~~~~~~~~

* A stripe in progress keeps ready high. Ready gives frame pacing as well as
  buffer pacing, so a stripe that took the last token must still be allowed
  to send its remaining frames. Ready therefore falls after the stripe's last
  frame rather than at its first frame, and the turnaround covers that fall.
* The model's drop word carries a range and a cause. The RTL writes one
  drop word per number instead, up to 16 for a skipped range, and the frame
  reserve of the FIFO covers them. A range longer than 16 is cut to the 16
  numbers below the new stripe, as the interface specification says, and the
  scheduler then moves its expected number past the range. Those older
  numbers get no close record.
* Dropping an open stripe returns its token to ingress directly, without a
  round trip through the buffer manager.
* Ingress keeps its expected stripe number through its own resets, and
  writes a fence word when it leaves reset. Without this a stripe lost whole
  just before a clock loss is never closed (test ``ingress_reset_after_lost_stripe``).
  These numbers are set only when the device is configured, so a board reset
  keeps them too, and the flash controller must continue its numbering
  across every reset of either end.
* Ingress also keeps the number of the last stripe it closed, and takes a
  stripe open at the reset as closed. Forgetting it would make the rest of
  that stripe frames of an unknown stripe and close it a second time with
  cause 11.
* The scheduler keeps its expected stripe number through a core reset and
  checks that stripe events arrive in order.
* The flash controller must keep its clock stopped for longer than the
  monitor needs to see the stop, so that every stop resets ingress. A
  shorter stop leaves ready frozen high and the next first frame finds no
  token (test ``short_clock_stop``).
* The flash controller never holds back a first frame until earlier stripes
  have closed. A stripe lost whole is found only when a later first frame
  arrives, so such a sender would wait forever (test
  ``next_stripe_reveals_lost_stripe``).
* Stripe numbers must be wider than the number of stripes that can be open
  at once, or a drop or fence range wraps onto itself and closes nothing
  (test ``memory_loss_with_three_open``). The interface's 32 bits are ample.
* There is no frame timeout at ingress. A stripe whose last frame is lost
  stays open until the next first frame arrives (Open points).

Egress credit protocol
----------------------

Normal operation
~~~~~~~~~~~~~~~~

Each egress link numbers its counted frames from zero in each epoch and may
send frame ``s`` only while ``s`` is below its credit limit. The query node
expects the next sequence number on each link and holds arrived frames in its
receive buffer until it has stored them. It advertises a cumulative limit,
the expected number plus its free buffer space, in credit frames on the
return link, and it repeats that credit at least every T_CREDIT_REPEAT even
when it has not changed. Egress keeps the larger of its own limit and a
received one of its current epoch, and ignores credits of other epochs.

The assembler spreads a batch's data frames over both links. Once they are
all queued it puts the batch close record, with the per-link frame counts,
on both links behind them, and the stripe close record on both links behind
its batch close records. The assembler keeps the stripe close record until
its copy has started on the wire on each link, and the next stripe close
waits until then, so a link never has more than one stripe close copy
between the assembler and the wire. The query node completes a batch when a copy of its
close record has arrived on each link and the counts match, and reports a
stripe when both copies of its stripe close record have arrived, its batches
are complete and their frames have been stored. A failed close record is
reported as soon as its first copy arrives.

For example, with a window of 16 the query node advertises 16 on link A at
the start of an epoch. Egress A sends frames 0 to 15 and stops. When the
query node has received frames 0 to 3 and stored two of them, it advertises
4 + 16 - 2 = 18, and egress A may send two more.

Frames
~~~~~~

========================  =======  =============================================
Frame                     Counted  Carries
========================  =======  =============================================
batch data                yes      epoch, sequence number, stripe, batch
batch close               yes      epoch, sequence number, per-link frame counts
stripe close              yes      epoch, sequence number, status and cause
status                    no       epoch, next sequence number
sync                      no       new epoch (sequence numbers restart at 0)
credit (return link)      no       link, epoch, limit
resynchronise (return)    no       link, the query node's epoch for that link
========================  =======  =============================================

Egress sends a status frame whenever its link has been idle for T_STATUS, so
a lost last frame is still found. The query node treats a missing sequence
number, seen from a counted frame or a status frame, and a frame with a bad
CRC alike: every stripe whose stripe close record has not yet arrived on that
link fails, and the missing numbers are credited, so a discarded frame does
not leak a credit. A stripe that has failed keeps discarding its later frames
and close record copies, and they are credited as they arrive.

Resets
~~~~~~

An egress link reset resets the link's frame FIFO on both sides, zeroes its
sequence number and limit, moves to a new epoch and sends sync frames every
T_STATUS until a credit of that epoch arrives. Every stripe that the
scheduler holds when the link drops out of sync or its resynchronisation
starts, from taking its ready event to its release, fails at the device,
and a stripe taken later closes normally. The link loses the data frames of
such a stripe with its frame FIFO, and the assembler drops the ones that have
not yet entered a frame FIFO, on both links, so none goes out after the
resynchronisation. A close record copy not yet sent on that link goes out as
failed after the resynchronisation. A link reset while the link is still
waiting for the first credit of its current epoch keeps that epoch.

The reset also empties the link's staging slots, so a stripe close copy that
has entered the frame FIFO and not yet started on the wire is lost, whether
or not the scheduler still holds its stripe. The assembler writes that copy
again on the reset link alone, behind the resynchronisation. A complete
record goes out as failed with cause 15, column 0 and row group 0, and a
failed record goes out as it was, so the two copies of a stripe that failed
before the reset still agree. The batch count and rows are those of the
first copy. For example, a stripe failed with cause 15 by a reset of link B
has its close copy queued on both links. A second reset of B before the
first credit of its epoch empties B's FIFO, and the same record is written
into B's FIFO again and sent once B has credit. A copy that is still in the
assembler's merge path when the reset comes is not lost, because it enters
the emptied FIFO behind the reset. A complete copy is turned failed on its
way into the FIFO, with cause 15, column 0 and row group 0 like a copy
written again, and a failed copy goes in as it was.

When the query node sees a sync of an epoch other than its own for that link,
it fails every stripe whose stripe close record has not yet arrived there,
adopts the epoch, expects sequence number 0 and sends credits of that epoch.
Frames of any other epoch are discarded.

A query-node reset loses the receive buffers, so the query node fails every
open stripe at once. It keeps each link's epoch register, stops taking frames
and sends a resynchronise frame naming that epoch for each link, every
T_CREDIT_REPEAT until a sync of another epoch arrives. Egress resynchronises
on a request that names its current epoch, and ignores one that names
another, which can only come while it is already resynchronising.

The resynchronisation of a command starts when the link takes the command,
about 0.1 us after the command's frame has ended on the return link, and not
when its sync frame goes out. The link then resets its frame FIFO on both
sides and empties its staging slots as a link reset does, keeping only the
frame already on the wire, and the core learns of the start from the FIFO's
core side a few core cycles later, as it does of a link reset. The stripes
that the scheduler holds at that point fail, and so does a stripe whose close
record was taken in those cycles. Their close copies go out as failed after
the sync, which follows the end of the frame on the wire. For example, a
stripe whose close record the assembler takes while link A finishes the frame
in front of the command has already failed, and its copy on link A goes out
failed in the new epoch.

A core reset resets the core side of both frame FIFOs, so both links
resynchronise as after their own resets. Each link also empties its staging
slots and keeps only a frame that is already on the wire, and the start of a
stripe close frame staged before the reset is not reported to the core. The
query node then fails every stripe it still had open, which covers the
stripes the core held, because nothing in the device remembers them.

Timing and sizes
~~~~~~~~~~~~~~~~

=================  ========================================  ==========================
Name               Meaning                                   Value
=================  ========================================  ==========================
T_CREDIT_REPEAT    longest gap between credits of a link,    20 us
                   and between resynchronise requests
T_STATUS           idle time before a status frame, and      ``STATUS_INTERVAL``, 20 us
                   the sync repeat
window             query-node buffer per link, in frames     at least 16
sequence number    counted frames of one epoch               32 bits, modular compare
epoch              per link, kept through the link's reset   a byte in the frame, 2 bits
                                                             suffice
=================  ========================================  ==========================

Every sequence number the protocol compares lies within one window of the
expected one, so a modular compare is exact as long as the window is below
half the number space. Two epoch bits are enough because a link moves to a
new epoch only after the query node has confirmed its current one, by a
credit of that epoch or by a resynchronise frame that names it, and on the
in-order return link that confirmation comes after every older credit.

Decisions
~~~~~~~~~

* A link reset while the link is still waiting for its first credit keeps
  its epoch. Four quick resets otherwise wrap a two-bit epoch back onto a
  credit still in flight (test ``egress_reset_burst``).
* Only one stripe close copy is in flight on each link, so the assembler
  needs to keep one record to write again after a link reset. A reset of a
  link that is waiting for its first credit otherwise loses the failed copy
  that the previous reset queued (test ``egress_reset_burst``).
* The query node keeps its epoch registers through its own reset, and the
  resynchronise frame names the epoch. A sync still in flight from before the
  reset is then never taken for the answer, and a repeated request cannot
  step the epoch twice (tests ``query_node_reset_with_sync_in_flight`` and
  ``query_node_reset_during_resync``).
* A query-node reset fails every open stripe, and a stripe is reported
  complete only after its frames have left the receive buffer. A reset that
  loses buffered frames of a stripe whose close records have all arrived
  would otherwise leave it open for good (test
  ``query_node_reset_after_last_frame``).
* A stripe failed at the query node keeps discarding its frames, and only a
  frame of a stripe reported complete is an error. A failed close record on
  one link often overtakes the stripe's data on the other (test
  ``failed_close_overtakes_data``).
* A core reset empties the staging slots as a link reset does. A stripe
  close frame kept there would start after the reset and be taken by the
  core for the start of a newer copy, which a later link reset would then
  lose.
* After a resynchronisation the two copies of a stripe close record may
  disagree, the one sent before the reset saying complete and the one sent
  after it saying failed. The query node has failed the stripe at the sync,
  so it never compares the copies of a failed stripe.
* The query node opens no stripe before both links have finished their
  first resynchronisation after power-up. A first sync fails every stripe
  open on its link.
* Failing every open stripe on a gap or a sync may fail a stripe that had no
  frame in flight, even one not yet started. That costs a stripe on rare
  events and is what lets a core reset close the stripes it forgets.

The models
----------

Both models are message models. A message that a state does not expect stops
the check with an error, and the checks are assertions in the rules plus the
invariants, covers and one liveness property listed below. Faults and resets
may happen any number of times until a rule ends them for good, and the
liveness property asks that from every reachable state the system can still
reach its goal once they have stopped. This also rules out deadlock.

``scripts/run_models.sh`` translates each model with rumur, compiles it with
``cc -O2 -mcx16``, runs it with a five-minute limit on three threads and
fails unless the verifier reports no error. Generated files and logs go to
``build/murphi/``. Both models run at the smallest size where requests
collide, except where noted.

======================  =========  ==========  ===========  ==========================
Model                   States     Rules       Time         Result
======================  =========  ==========  ===========  ==========================
stripe_buffers.m        2,743,112  17,236,020  88 to 103 s  no error, 6 covers hit
egress_credits.m        2,089,115  14,620,274  53 to 64 s   no error, 6 covers hit
======================  =========  ==========  ===========  ==========================

The run records in ``runs/models/`` give the counterexamples found on the
way and a planted fault that each model catches.

Stripe buffer model
~~~~~~~~~~~~~~~~~~~

Agents: the flash controller, ingress with its ready register, the clock
monitor, the stripe FIFO, the buffer manager with two buffers, the stripe
event queue, the scheduler, two lanes and the query node's list of open
stripes. Size: two buffers, stripe numbers modulo 4, stripes of one or two
frames, two spans per stripe, a FIFO of five entries with a reserve of four,
an event queue of two.

=============  ==============================================================
Property       Check
=============  ==============================================================
ownership      Every transition asserts the buffer state it expects. A payload
               word goes only to a filling buffer, a lane reads only a buffer
               in core and a release names a buffer in core. Invariants tie
               tokens, grants, lanes and releases to the buffer states.
data           An end word commits only a buffer holding every frame of its
               stripe, in order and with good CRCs. A lane sees only the data
               of its own stripe.
order          Start words, drop words and stripe events name consecutive
               stripe numbers.
close records  A second close of a stripe is an error. The liveness property
               asks that every stripe closes and both buffers return to
               ingress.
pacing         The FIFO never overruns. A first frame finds no token only
               after the sender cut its turnaround short, or right after a
               discarded stripe whose last frame was lost.
=============  ==============================================================

Left out:

* A frame is one FIFO entry, and its header and payload arrive at once. A
  frame is lost whole or arrives with a bad CRC.
* Timing is reduced to orderings: the turnaround covers the end word and the
  ready update, the frame gap covers the end or drop word, and a clock stop
  lasts until the monitor sees it.
* The sender begins a stripe only while the number after it is closed, and
  loses a first frame only while no earlier loss is unseen, so a drop range
  never wraps. Ranges longer than 16 do not occur.
* The close record reaches the query node as soon as the scheduler closes
  the stripe, and the failed closes of a core reset are immediate. The
  egress path is the other model's.
* A lane finishes a span in one step. Descriptor checks, span sizes and
  dictionary placement are not modelled.
* Disturbances end only between stripes with the FIFO empty, which any state
  can reach without them.

Egress credit model
~~~~~~~~~~~~~~~~~~~

Agents: the assembler, two egress links with epochs, sequence numbers and
limits, two lossy links of two frames each, a lossy return link of one frame,
and the query node with its receivers, receive buffers and stripe table.
Size: window 2, sequence numbers modulo 4, two-bit epochs, one stripe with
one batch, one data frame on each link and a close record copy on each link.

=============  ==============================================================
Property       Check
=============  ==============================================================
credit         Egress never sends at its limit. Its limit and every credit
               it receives stay within one window of its sequence number.
window         No counted frame arrives beyond the receiver's free space, and
               the frames in flight plus the frames held never exceed the
               window.
close records  A second report, a second close record copy on one link, a
               frame of a stripe reported complete and disagreeing copies of a
               stripe still open are errors.
data           A stripe reported complete has every data frame stored.
liveness       From every state, once faults stop, the stripe closes, every
               frame is sent, both links are back in step with the query node
               and nothing is in flight.
=============  ==============================================================

Left out:

* One stripe instead of two. The two-stripe model explored more than 25
  million states in four minutes without finishing. What is lost is the
  interplay of two stripes on one link: a gap failing a stripe that had no
  frame in it, and a resynchronisation failing an older stripe while a newer
  one starts.
* The batch close record and the stripe close record are one frame on each
  link.
* Sequence numbers and epochs are stored relative to the egress side, which
  is exact because the protocol only compares their differences.
* A frame with a bad CRC is modelled as lost. The query node's earlier
  reaction to a bad CRC fails the same stripes as the gap that the next frame
  shows.
* At most one credit per link is in flight, which holds when T_CREDIT_REPEAT
  is longer than the return link's latency. A later credit only raises the
  limit.
* Status frames are sent whenever the link is empty and egress cannot send.
* A lane failure is not modelled, because it reaches the query node as the
  same failed close records that a resynchronisation produces. A core reset
  appears as resets of both links.
* Register responses, the return link's register commands and a loss of the
  return clock are not modelled.

Test plan
---------

Every counterexample that the models found is a directed test for the
top-level testbench. The counterexample's trace is the stimulus, moved to
real timing.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Test
     - Stimulus
     - Expected outcome
   * - ``memory_loss_with_three_open``
     - Hold the core in reset so that stripe N's ready event waits in the
       queue, lose every frame of N+1, send half of N+2, then reset the sdram
       domain and release both resets.
     - N, N+1 and N+2 each close exactly once with cause 13, all three
       through the fence. The next stripe is committed normally.
   * - ``next_stripe_reveals_lost_stripe``
     - Lose every frame of the last stripe N of a job, then send stripe N+1.
     - N closes with cause 12 when N+1's first frame arrives, and N+1 is
       committed. The sender does not wait for N's close record.
   * - ``short_clock_stop``
     - Stop the forwarded clock for T_CLOCK_STOP_MIN right after a one-frame
       stripe that took the last token, restart it and send the next first
       frame one turnaround after the restart.
     - ``INGRESS_CLOCK_LOSSES`` counts one, ready stays low until a token is
       granted, and the next stripe closes complete, not with cause 9.
   * - ``discarded_stripe_loses_last_frame``
     - Send a stripe with no token available (cause 9), lose its last frame,
       then send the next first frame after a full turnaround.
     - Ready stays high while the dropped stripe is discarded. The next stripe
       may be dropped with cause 9 if no token has come back, and each stripe
       closes exactly once.
   * - ``ingress_reset_after_lost_stripe``
     - Lose every frame of a one-frame stripe N, then stop the forwarded
       clock before N+1, restart it and send N+1.
     - N closes with cause 12 when N+1 starts. No stripe number is skipped
       without a close record.
   * - ``fifo_reset_one_side``
     - sdram reset while ingress holds a token and a stripe is open, then a
       first frame in the first cycle after both domains leave reset.
     - Both FIFO sides restart empty, the open stripe closes once with cause
       13, no buffer is written before a new grant, and the new stripe is
       committed.
   * - ``egress_reset_burst``
     - Reset egress A four times within one resynchronisation, with a credit
       frame of the old epoch delayed on the return link.
     - Egress A moves to exactly one new epoch, ignores the old credit,
       never sends a frame beyond its limit, and each open stripe closes once
       as failed.
   * - ``failed_close_overtakes_data``
     - Stall link B's credits, make a lane fail a stripe whose batch has a
       data frame queued on B, then release B's credits.
     - The failed close record on A is reported once, the later data frame
       and close copy on B are discarded and credited, and link B is not
       resynchronised.
   * - ``query_node_reset_with_sync_in_flight``
     - Reset egress A, and reset the query node's receiver while A's first
       sync frame is still on the link.
     - The query node ignores that sync, requests a resynchronisation, and
       adopts the next epoch. No frame of the old epoch is counted.
   * - ``query_node_reset_during_resync``
     - Reset egress A, let the query node adopt the new epoch, then reset
       the query node before A receives its first credit.
     - Egress A moves to one more epoch on the request, the link comes back,
       and nothing waits forever.
   * - ``query_node_reset_after_last_frame``
     - Reset the query node after both close record copies and every data
       frame of a stripe have arrived but before the frames are stored.
     - The stripe is reported failed once, never complete.

Open points
-----------

These are the places where this document and the rest of the specification
disagreed when the models were written, with what was settled and what is
still open in the RTL.

* Expected stripe number across an ingress reset. Settled: ingress keeps
  it, with the number of the last stripe it closed, and writes the fence
  word.
* Epoch of a resynchronise frame. Settled: the resynchronise frame carries
  the query node's epoch in byte 2, as a credit frame does (interface
  specification, section Return link frames). Without it the model deadlocks
  when the query node is reset while its link is resynchronising. Control
  passes the epoch and egress acts only on a command for its current epoch.
* Epoch stepping on an egress link reset. Settled: a link still waiting for
  first credit of its epoch keeps that epoch over a further reset, as egress
  does.
* Cause of a core reset. The sdram unit keeps the buffers it had handed to
  the core, so it reports each of their stripes as dropped with cause 14 once
  the core leaves reset, and the assembler sends those failed close records.
  The model abstracts this as an immediate failed close. A query node that
  resynchronised meanwhile may close the same stripe with cause 15 first, and
  takes the first close it sees.
* Frames of an unknown stripe. The interface specification gives them cause
  11, and the ingress model and RTL send one close record for the stripe. The
  model sends none and lets the skipped-number rule close the stripe. Both
  give exactly one close record, because the stripe's number is then taken as
  seen.
* A stripe whose last frame is lost closes only when the next first frame
  arrives, and a stripe lost whole at the end of a job is never named by the
  device. The query node has to time out a stripe it requested.
* The egress model runs with one stripe and the stripe buffer model with one
  lost stripe at a time and short stripes. The cuts are listed above.
