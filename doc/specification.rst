Design specification
====================

penacova-orc turns the projected string columns of uncompressed ORC stripes
into Arrow-layout batches. A stripe arrives on the ingress link and is written
whole into one half of the SDRAM. Eight decode lanes then read it back while
the next stripe fills the other half. The stripe scheduler cuts every column
into spans of row groups and gives them to idle lanes. Each lane reads its
column's streams together, decodes the runs and writes validity bits, 32-bit
offsets and value bytes into its output buffer. The batch assembler cuts those
buffers into frames and spreads them over the two egress links, and the query
node returns credits and register commands on the return link.

This document explains how the design works and derives its rates and
sizes. What is seen at the pins is in the interface specification, and the
lane, the unit boundaries, the clocks and the protocols have documents of
their own, cited by title where they matter.

Units
-----

=========  ===================  ===============================================
Unit       Clocks               Job
=========  ===================  ===============================================
ingress    ingress, sdram       gearing, word and lane alignment, framing,
                                CRC-32, stripe FIFO, ingress-ready
sdram      sdram, core          initialisation, refresh, bank look-ahead,
                                arbitration, buffer manager, read scheduler
scheduler  core                 descriptor checks, spans, lane assignment,
                                stripe close and buffer release
cursor     core                 stream buffer, cursors, seeks, read requests
rle        core                 RLE v2 and byte-RLE decoders, discards
gather     core                 validity, offsets, resident dictionary,
                                dictionary gather and direct copy
assembler  core                 lane output buffers, frames, merge onto two
                                links, batch and stripe close records
egress     core, egress A,      frame FIFOs, sequence numbers, CRC-32,
           egress B             credits, serialisation
control    return, core         return receiver, registers, configuration
                                flash bridge
clocking   osc                  PLLs, edge-clock start-up, reset sequencing,
                                clock monitors
=========  ===================  ===============================================

A lane is one ``cursor``, one ``rle`` and one ``gather``, and there are eight
of them. We keep eight because each projected column holds its dictionary and
its cursors resident in a lane. A single shared lane would have to swap cursor
state in the middle of runs.

A stripe from link to query node
--------------------------------

Follow one stripe through the design. The flash controller sends its
image, the stripe descriptor followed by the ORC stream bytes, as ingress
frames. Ingress checks each frame's CRC and writes the payload into the stripe
FIFO behind a start word that names the buffer it holds a token for. The sdram
side of the FIFO writes the image into that buffer with 512-byte accesses.
When the end word arrives the stripe is committed, and a stripe-ready event
crosses to the core.

The scheduler reads the descriptor from the SDRAM, checks it, and cuts each
column into spans. Idle lanes take the spans. A lane seeks each of its
column's streams to the recorded positions of the span's first row group,
loads the dictionary if the column needs one, and decodes row by row. For
every selected row group it emits one batch into its lane output buffer. The
assembler frames those bytes, adds a batch close record on both links once a
batch's data frames are queued, and adds the stripe close record after the
last batch. The scheduler then releases the buffer, and the buffer manager
hands a fresh token to ingress.

Every column therefore emits one batch per selected row group, with the same
rows, and a skipped row group emits nothing. Frames name their stripe, row
group, column, buffer kind and byte offset, so the query node can place frames
from both links in any order.

Descriptor and spans
--------------------

The flash controller turns each stripe's ORC metadata into the stripe
descriptor of the interface specification (section Stripe image and
descriptor). It holds a column table, a row group table with a selected bit
for each row group, and for each row group and column the recorded positions
of every stream. A position is the byte offset of a run header plus a count of
values to discard from there.

The scheduler reads the descriptor through the request FIFO (as source 8 in
the unit interfaces, section SDRAM controller ports) in two passes. The
checking pass reads it whole, before any span is issued, and fails the stripe
with cause 7 on the first field out of range. A descriptor is usually near
100 KiB, though the largest legal one is over 4 MiB, and the pass of one
stripe overlaps the decoding of the other.

The cutting pass reads the row group table and the position table again in
order and cuts each column's selected row groups into spans. The encoded size
of a row group is the sum, over the column's row streams (PRESENT, DATA, and
LENGTH for DIRECT_V2), of the distance from its recorded offset to the next
row group's offset, or to the stream's end after the last row group. A span
grows row group by row group and is closed when its size reaches the column's
target, when the next row group is skipped, or at the last row group. The
target is an eighth of the bytes in the column's row streams, but at least 64
KiB.

For example, a column of 12 row groups of about 200 KiB each, with row group
5 skipped, has 2,400 KiB of streams and a target of 300 KiB. It is cut into
the spans 0 to 1, 2 to 3, 4, 6 to 7, 8 to 9 and 10 to 11.

The lower bound on the target keeps the fixed cost of a span small. A span
start costs one seek, a stream buffer refill, and for a dictionary column
possibly a dictionary load of up to 16 KiB. A column smaller than the bound is
one span, and a large one spreads over all eight lanes. A stripe may carry
more columns than there are lanes.

Closed spans enter a span queue of 16 entries (buffer, column index, first row
group, row group count) in stripe order. The cutting pass stalls while the
queue is full. The head span goes to the idle lane that holds its column's
dictionary, else to an idle lane holding none, else to the lowest idle lane. Spans of the older stripe are queued
first, so the newer stripe gets only the lanes that the older one no longer
needs. For a span the scheduler reads the column's table entry and the span's
first position entry again, builds the span command of the lane specification,
and streams the span's row counts from the row group table.

A 64-byte block of the row group table holds eight row counts, and every read
of it costs one 64-byte burst (section SDRAM controller), so the scheduler
reads the row counts a block at a time. When a lane has no counts left in its
store, one read fetches the 16-byte units from the lane's next entry to the
end of that entry's block, or to the span's last entry. Only a span's first
read can start inside a block. A span of N row groups whose first entry is
entry e of its block (0 to 7) therefore takes (e + N + 7) / 8 reads, rounded
down. For example, a span of 13 row groups from entry 5 takes three reads, of
entries 5 to 7, 0 to 7 and 0 to 1. Each lane keeps up to eight counts, and the
counts move one lane a cycle into the lanes' count registers. A lane's next
read starts as soon as the last count of its store has moved, so it has the
decode of at least one row group in which to arrive.

Seeking
-------

A lane seeks each stream to the recorded offset and then discards the
recorded count. ORC writers record a position as the bytes already flushed
plus the values still buffered. They may later flush those buffered values as
two runs, a literal run and the repeat found at its tail. The lane therefore
keeps discarding across run headers until the count is used up. The RLE v2
writer buffers at most 512 values and flushes when it has 512, so the count is
at most 511. The byte-RLE writer's longest run is a repeat of 130 bytes, so a
PRESENT discard is at most 129 bytes and then 7 bits of the next byte.

A worked example shows the split. A DIRECT_V2 column has LENGTH values 5, 7
for the last two rows of row group 3 and 7, 7, 3, 12, 40 for the first rows of
row group 4. At the boundary the writer has flushed everything up to offset O
and holds [5, 7], so row group 4 records (O, 2). The next two 7s make a run of
three, so the writer flushes [5] alone as a DIRECT run at O and later writes
the three 7s as a SHORT_REPEAT at O + 3. These are the bytes that the
reference model's writer produces:

===========  ==============  =================================================
Offset       Bytes           Run
===========  ==============  =================================================
O            46 00 50        DIRECT, width 4, one value (5)
O + 3        00 07           SHORT_REPEAT, three values of 7
O + 5        4E 02 03 0C 28  DIRECT, width 8, three values (3, 12, 40)
===========  ==============  =================================================

The seek decodes the header at O, discards the 5 and has one value left to
discard. It decodes the next header at O + 3, discards one 7, and row group 4
starts with the two 7s that remain. A lane that discarded only inside the run
at O would find one value where it needs two.

A stream is read only when a value is needed, so a position equal to the
stream's length is valid. An all-null column has empty LENGTH and DATA
streams and records (0, 0) in every row group, and trailing nulls after a full
flush record the stream's length. Every skip in a stripe goes through this one
seek path.

Dictionaries
------------

A DICTIONARY_V2 span needs the column's dictionary resident in its lane. The
lane loads it from LENGTH and DICTIONARY_DATA before the first row, unless the
span command says that it already holds this stripe's dictionary for the
column. The scheduler tracks which lane holds which dictionary, which is why
it prefers to give a lane more spans of the same column.

A dictionary over the lane's limits (interface specification, section Egress
frames) is never loaded and never truncated. The scheduler marks the column
oversize from its dictionary size and DICTIONARY_DATA length. Its spans come
back dictionary-encoded, each batch carrying validity and 32-bit indices, and
the scheduler queues one dictionary batch command for the column ahead of its
first span, or on its own when no row group is selected. The dictionary batch goes through the direct-copy path and
carries the whole dictionary as offsets and values under row group 4,095.
Together they form an Arrow dictionary-encoded column with its dictionary
batch, flagged in every batch close record.

Errors
------

A malformed run fails its own stripe only. A lane that finds a bad run,
overrun, length, code, position or dictionary stops at once, drops the batch
in progress and reports the cause and row group. The scheduler then cancels
the stripe's spans that are still queued, aborts its other lanes, and waits
until every lane of that stripe is idle. It asks the assembler for a failed
stripe close record, which follows the batch close records already sent, and
releases the buffer. The assembler drops the words of a stopped lane's
unfinished batch. Finished batches of a failed stripe are still sent with
their close records, and the stripe close record counts them. Lanes working on the other stripe carry
on, and their batches are unaffected.

Failures found before decoding follow the same path. A descriptor that fails
its check closes with cause 7 and no batches. A stripe dropped at ingress
never reaches a buffer, and the buffer manager passes its drop word to the
scheduler as a stripe-dropped event, which closes it with the ingress cause.
Resets of one domain, and what they close, are in the clock and reset plan.

Batch assembler
---------------

Each lane has a 4 KiB output buffer in the assembler, built from two block
RAMs side by side as 512 words of 72 bits. A word holds 8 data bytes, the
count of valid bytes and the last flag. The buffer holds four frame slots of
128 words (1 KiB of data each). Validity, offsets (or indices) and values
each fill an open slot, and the fourth slot is spare. A batch never has both
offsets and indices, so they share a kind. A slot becomes a frame when it
holds 1,024 bytes or when the last word of a buffer is written, and its kind
moves on to the spare slot. A buffer that ends with no bytes left over adds
no frame. A slot comes free once a merge path has read it, and while a kind
has no free slot the lane waits. A lane therefore holds at most two frames
ready to send, and its frame queue at most three entries. The slot RAM is
never written at an address that a path is reading, so it is built without
read-during-write logic.

Two merge paths, one for each link, move frames from the lane output buffers
into the egress frame FIFOs at 8 bytes a core cycle. A path takes the next
cut frame from the lanes in turn, and a lane's buffer is read by one path at a
time. A frame goes to whichever path takes it first, so a batch's frames
spread over both links, and the assembler counts them per link. Once every
data frame of a batch is in both frame FIFOs, the batch close record goes on
each link behind them. The stripe close record goes on each link behind all of
the stripe's batch close records on that link. Register responses go on link A,
or on link B while link A is not synced. Egress adds the start word, epoch,
sequence number and CRC, and sends a counted frame only while the link's
credit limit allows it.

Rates
-----

=================  ===================================  ===================  ======
Path               Capacity                             Need                 Margin
=================  ===================================  ===================  ======
ingress link       470.7 MB/s of payload                320 MB/s             47%
SDRAM              1,000 MB/s peak, at least 800 MB/s   about 650 MB/s       23%
                   at 80% efficiency
SDRAM to core      128 bits x 75 MHz = 1,200 MB/s       at most 1,000 MB/s   20%
eight lanes        8 x 29.2 M rows/s on 1- and          160 M rows/s,        1.46x
                   2-byte strings, 4.7 GB/s out         900 MB/s out
core to egress     2 x 64 bits x 75 MHz = 1,200 MB/s    900 MB/s             33%
egress links       935.1 MB/s of payload                900 MB/s             4%
return link        60 MB/s                              at most 18.6 MB/s    large
=================  ===================================  ===================  ======

Ingress
~~~~~~~

Eight pairs at 480 Mb/s carry 480 MB/s. A full frame is 1,044 bytes for
1,024 bytes of payload, and a sender adds one idle word every 16 frames, so
the payload rate is 480 x 16,384 / 16,708 = 470.7 MB/s (interface
specification, section Ingress frames). The descriptor rides on the same
frames and adds about 9% at most. Ingress is not the limit, and ingress-ready
paces the sender to what the SDRAM grants to writes.

SDRAM
~~~~~

The SDRAM moves 64 bits at 125 MHz, 1,000 MB/s at its peak. A 48 MiB stripe
is written once and read once, so sustaining 320 MB/s takes 640 MB/s. On top
come the descriptor (written, then read twice), dictionary loads by each lane
that takes a dictionary column, the bytes before a span's first value that a
seek reads, and the row counts, which the scheduler reads a 64-byte block
(eight counts) at a time. A stripe of 16 columns and 500 row groups, four of
them dictionary columns taken by all eight lanes, has a 130 KiB descriptor,
and these extras add about 1.3 MiB a stripe, or 9 MB/s. The need is then
about 650 MB/s and the memory must reach 65% efficiency. The worst legal
stripe, 64 dictionary columns of 4,095 row groups with the largest
descriptor, adds about 20 MiB a stripe, of which 2.0 MiB are row count reads,
and needs about 77%.

We design the controller for at least 80%. Accesses are 512 bytes, eight
bursts of eight beats inside one 4 KiB row, so each access has 64 data cycles.
The bank for the next access is activated during the current one, and the
read scheduler serves the emptiest stream buffer among the streams outside
the bank in use, so a row change hides behind the current access. The cost of
what cannot be hidden, with the timings assumed below:

========================================  =======  =========================
Event                                     Cycles   How often
========================================  =======  =========================
write then read (CAS latency)             3        each direction change
read then write (bus turnaround)          1        each direction change
row change in the bank in use             6        when no other bank waits
refresh with its precharge and activate   15       every 976 cycles
========================================  =======  =========================

With writes and reads alternating and one row change in four accesses left
unhidden, efficiency is 64 / (64 + 2 + 1.5) x (1 - 15 / 976) = 93%. The gap
to 80% covers short accesses at stream ends and seeks, and controller gaps.
The full-length rate run must show the figure from ``SDRAM_READ_BYTES`` and
``SDRAM_WRITE_BYTES`` against ``SDRAM_CYCLES``.

When writes and reads both wait, the arbiter alternates them, so each gets at
least half of the memory (400 MB/s at 80%). Without that, a sender at full link
rate would take two thirds of every stripe time for its burst and starve the
reads.

Lanes
~~~~~

The worst case is decoded output 2.8 times the encoded input, as for 1.5-byte
strings. Each row then costs 2 encoded bytes, so 320 MB/s is 160 M rows/s,
and it produces 4 offset bytes, 1.5 value bytes and one validity bit, 5.625
bytes in all, so 900 MB/s out.

A lane decodes at most one value at a time and copies up to 8 bytes a core
cycle (lane specification). We design for 0.39 rows a cycle on random 1- and
2-byte strings (29.2 M rows/s, so eight lanes give 1.46 times the rows
needed), and the lane testbench's rate case holds the lane to that figure on
a 10,000-row column with reads answered at once and no back-pressure. The
lane measures 0.66 rows a cycle there, and an earlier run gave 7.8 bytes a
cycle on 200-byte strings. Lengths that repeat 0, 1, 1, 1 are the slowest legal case
found: the writer emits a one-value DIRECT run before each short repeat, so
four rows take 8 cycles, 0.49 rows a cycle, and eight lanes reach 295 M
rows/s, 1.84 times the need (design review, departures).
A column reaches all eight lanes only if it is cut into at least eight spans,
which the 64 KiB floor of the span target allows for columns of 512 KiB and
more.

Scheduler
~~~~~~~~~

The scheduler's checking and cutting passes read every row group's position
entries, eight columns at a time, whether the row group is selected or not.
In the scheduler testbench, with reads answered within 4 cycles, a stripe of
1,000 row groups of two rows costs these core cycles a row group (run record
Scheduler cost per row group):

=======  ========  =======
Columns  Selected  Skipped
=======  ========  =======
1        35        30
8        42        30
9        67        59
16       74        59
32       138       117
=======  ========  =======

So each group of eight columns costs about 30 cycles a row group, and each
selected column about one more. At the top level every pass also waits for
its SDRAM reads, about 40 cycles a round trip by the estimate of the design
review (row 30), which brings a row group of up to eight columns to about 65
cycles. This estimate has not been measured in a top-level run. Since
320 MB/s is 4.27 encoded bytes a core cycle, the rate holds only while a row
group carries on average at least about 280 encoded bytes for each group of
eight columns. A stripe of 1,000 row groups of one to three rows runs near
34 MB/s.

Egress
~~~~~~

Sixteen pairs at 480 Mb/s carry 960 MB/s. Full 1,048-byte frames with one
idle word every 16 frames leave 937.8 MB/s of payload (interface
specification, section Egress frames). Partial frames and close records cost
a little more. A 10,000-row batch of the worst-case column has these
buffers:

========  ===========  ======
Buffer    Bytes        Frames
========  ===========  ======
validity  1,250        2
offsets   40,004       40
values    15,000       15
========  ===========  ======

Its 56,254 payload bytes take 57 data frames and a batch close frame on each
link. The 59 frames carry 24 bytes of framing each, and with 64 bytes of close
payload, 2 bytes of padding and the idle words the batch takes 57,751 bytes of
link time. That is 97.4% payload, or 935.1 MB/s over both links, 4% above
900 MB/s. Stripe close records add two frames per stripe, and status frames go
out only on an idle link. The margin shrinks with smaller batches, and a
1,000-row batch still gives 914 MB/s. Below about 650 rows, credits pace the
densest columns and the input rate falls under 320 MB/s while they decode.

Return link
~~~~~~~~~~~

One pair at 480 Mb/s carries 60 MB/s. A credit frame takes 20 bytes of link
time and a little more for the idle words. Even one credit frame for every
egress frame, about 916,000 a second, uses 18.6 MB/s.

Buffer sizes
------------

The stripe FIFO holds 1,024 words of 72 bits, 8 KiB of image, in four block
RAMs. Ingress-ready must fall while the FIFO still has room for everything the
sender can put in after the watermark is passed. In the worst case a frame has
just begun when the fill crosses it, and ready falls within 24 link cycles but
reaches the sender 300 ns later, 60 cycles in all. That is less than one frame
time, so at most one more frame begins. Two full payloads make 2,048 bytes,
and 256 bytes more cover the start, end and drop words that share the FIFO
and the words still in the receiver's pipeline. That is the watermark of the
interface specification (section Ingress-ready). The write side sees the read
pointer late, which only makes ready fall earlier.

The working fill below the watermark is then 5,888 bytes. When writes and
reads alternate, the longest wait between two write accesses is one read
access, the turnarounds and a refresh, about 83 cycles or 664 ns, during which
ingress adds at most 313 bytes. The fill therefore stays under 900 bytes while
writes get their share, and ready falls only when the sender outruns what the
SDRAM grants to writes. Four RAMs give about six times the room needed.

The read FIFO holds 512 words of 144 bits, 8 KiB, in four RAMs. The width
sets the RAM count, and the depth follows from it. Read data cannot be
stalled once the SDRAM has been told to read, so the controller issues a read
only when the FIFO has room for it and for every read in flight. The core
drains one word a cycle, 1,200 MB/s against at most 1,000 MB/s in, and every
source reserves room for its data before it asks, so the fill stays within two
or three accesses of the 16 that fit.

Each egress frame FIFO holds 4 KiB in two RAMs. A full frame takes 130 words
of 8 bytes with its header and offset words, so three fit. That lets the merge
path build the next frame while egress sends one, and holds a frame that waits
for credit.

The credit window is set by the round trip from a frame leaving egress to its
credit arriving. The frame itself takes 2.2 us on its link, the credit frame
0.33 us on the return link, and the return receiver and the crossing into the
egress domain about 0.1 us. With the query node's turnaround assumed at 10 us,
the round trip is 12.6 us. A link sending 469 MB/s sends a frame every 2.2 us,
so the query node must keep at least 6 frames of credit open on each link, and
we ask for 16, which covers a 30 us turnaround. The testbench's query node
opens 64.

Resources
---------

The unit figures are the estimates of the requirements. The assembler has two
RAMs per lane output buffer instead of one. The scheduler, the clocking unit
and the lanes' patch RAMs come on top.

===============================  =====  =========  ======  ====
Unit                             Count  LUTs each  LUTs    RAMs
===============================  =====  =========  ======  ====
ingress                          1      2,500      2,500   4
egress                           1      3,000      3,000   6
sdram                            1      3,500      3,500   6
cursor                           8      1,200      9,600   32
rle                              8      2,600      20,800  0
gather                           8      1,300      10,400  96
assembler                        1      2,200      2,200   16
control                          1      1,500      1,500   2
patch RAM, distributed           8      200        1,600   0
scheduler                        1      3,000      3,000   0
clocking                         1      500        500     0
Total                                              58,600  162
===============================  =====  =========  ======  ====

The LFE5U-85F has 83,640 LUTs and 208 block RAMs, so the design fills 70% of
the LUTs and 162 of 208 RAMs. It uses no multipliers. The scheduler keeps its
span queue and per-column state in registers and distributed RAM, and reads
everything else from the descriptor when it needs it.

SDRAM controller
----------------

The controller works in accesses of up to one 512-byte block, eight bursts of
eight beats inside one 4 KiB row. One access is in its column phase while the
bank of the next one is precharged and activated behind it, so a row change in
another bank costs no data cycle. Rows stay open after an access, and a
refresh closes them all. Writes come from a 4 KiB staging RAM that the buffer
manager fills from the stripe FIFO, one access per filled block and a shorter
one for the end of a stripe, with the byte masks set on the unused beats of
its last burst. Reads come from a pool of the eight oldest requests of the
request FIFO. When writes and reads both wait, the controller alternates them
access by access.

The pool lets only the oldest request of each source and stream go, so every
stream's words arrive in order. Among those it prefers a request that needs no
row change in the bank in use, then the stream with the most words requested
and not yet read, and then the oldest. A cursor asks for a request only when
its region has room for it, so the stream with the most words waiting has the
emptiest region. The controller does not know how far a lane has consumed, and
requests still in the request FIFO are not counted. A read is issued only when
the read FIFO has room for it and for every read word in flight. A request
joins the pool two cycles after it leaves the request FIFO at the earliest,
because its stream and row are compared with the pool from registers, so the
pool takes at most one request every two cycles. The core sends at most one
every two core cycles.

The buffer manager reads the stripe FIFO through two word registers and takes
one data word a cycle. A start, end or drop word stays at least three cycles
at the head of those registers, because its stripe number is compared and its
effect on the buffers is decided in registers before it is taken. A buffer
that becomes free is offered to ingress as a token two cycles later at the
earliest.

A command chosen in cycle t reaches the pins at the start of cycle t + 3, and
the first beat of a READ is in the input registers in cycle t + 7, four cycles
after its command left the pins. Read beats outside a request are dropped, so
a request that does not start or end on a 64-byte boundary costs whole bursts.
A WRITE follows a READ only after the read data has left the bus and one clear
cycle has passed.

Refresh is due every 976 cycles. A due refresh lets the access in its column
phase finish, closes every row and refreshes before the next access starts,
so it is never postponed by more than one access. When the sdram domain
first leaves reset after configuration, the controller waits 12,500 cycles
(100 us) and then issues PRECHARGE ALL, two AUTO REFRESH commands and LOAD
MODE REGISTER with burst length 8, sequential bursts and CAS latency 3.
Free-buffer tokens go to ingress only once this sequence is done.

A later reset of the sdram domain, from a register, a loss of lock or a board
reset, finds the memory powered and initialised, and rows may still be open.
The power-up wait applies only after power and a stable clock are first
applied, so the controller then waits just 16 cycles, which covers tRAS, tWR
and tRFC of any command issued before the reset, and runs the same sequence.
A row open when the reset came is closed by that PRECHARGE ALL. The memory
counts as powered only once a full power-up wait has run out, so a reset
during that wait starts it again, and only configuration clears this.

From the first clock edge of a reset the pins show COMMAND INHIBIT and the
data outputs are off, so a command or write beat that the reset cuts is not
repeated. The SDRAM clock keeps running through a board reset, because the
upper-left PLL is reset only at configuration. A board reset therefore holds
the sdram domain for 64 osc cycles, as a register reset does, and the
controller restarts and refreshes the idle memory while the other domains
stay in reset. No row stays open longer than tRAS maximum, whatever the
length of the board reset.

SDRAM_BUSY_CYCLES counts the sdram cycles with a command other than NOP or a
data beat on the bus. SDRAM_WRITE_BYTES and SDRAM_READ_BYTES count 64-byte
bursts, whole bursts even where beats are masked or dropped. SDRAM_CYCLES
counts every sdram cycle, and the four counters cross to the core as 4-bit
Gray counts that no reset moves. The efficiency of a run is
SDRAM_BUSY_CYCLES over SDRAM_CYCLES.

SDRAM device
------------

The memory is four x16 256 Mbit SDR parts side by side. The figures below are
those of the -6A and -7E speed grades of a common 256 Mbit x16 SDR part
(its table of recommended AC operating conditions). Every one is an assumed
figure, the larger of the two grades, to
be checked against the part chosen for the board. The controller's cycle
counts also cover the 133 MHz grade (tRCD and tRP 20 ns, tRAS 44 ns, tRC and
tRFC 66 ns, tRRD and tWR 15 ns).

==============================  ===========  ===========  ============  ===============
Parameter                       -6A          -7E          Assumed       Controller at
                                                                        125 MHz
==============================  ===========  ===========  ============  ===============
tRCD                            18 ns        15 ns        18 ns         3 cycles
tRP                             18 ns        15 ns        18 ns         3 cycles
tRAS, minimum                   42 ns        37 ns        42 ns         6 cycles
tRAS, maximum                   120 us       120 us       120 us        rows closed by
                                                                        every refresh
tRC                             60 ns        60 ns        60 ns         9 cycles
tRRD                            12 ns        14 ns        14 ns         2 cycles
tWR                             12 ns        14 ns        14 ns         2 cycles
tRFC                            60 ns        66 ns        66 ns         9 cycles
tMRD                            2 tCK        2 tCK        2 tCK         2 cycles
tREF                            64 ms for    64 ms for    7.8125 us     one every 976
                                8,192        8,192        each          cycles
Power-up wait                   100 us       100 us       100 us        12,500 cycles
CAS latency at 125 MHz          3            3            3             3
==============================  ===========  ===========  ============  ===============

Power-up ends with PRECHARGE ALL, two AUTO REFRESH commands and LOAD MODE
REGISTER, in that order. The testbench SDRAM model takes the
assumed figures as parameters and stops a simulation on the first violation.
