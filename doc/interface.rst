Interface specification
=======================

The board sees penacova-orc through three links and a handful of board
signals. The flash controller sends stripes on the ingress link and is paced by
ingress-ready. Decoded batches leave on egress links A and B. The query node
sends credits and command frames on the return link, and register read
responses come back on egress link A. This document gives everything that can
be observed at those ports. Sites and I/O standards are in the pin and bank
plan, and clocks and resets in the clock and reset plan.

All multi-byte fields are little-endian. CRC-32 is the IEEE 802.3 polynomial,
reflected, with initial value and final XOR of ``0xFFFFFFFF`` (the value that
``zlib.crc32`` returns).

Top-level ports
---------------

Differential pairs are one port each (the true side); the complement pin is
implied by the LVDS I/O standard.

============  =====  =====  ================================================
Port          Dir    Width  Function
============  =====  =====  ================================================
osc_clk       in     1      25 MHz board oscillator
reset_n       in     1      board reset, active low, asynchronous
reboot_n      out    1      to PROGRAMN, low for 1 ms after a reboot command
led           out    2      led[0] all PLLs locked, led[1] ingress aligned
ing_clk       in     1      ingress forwarded clock, 240 MHz, LVDS
ing_data      in     8      ingress data, 480 Mb/s a pair, LVDS
ing_ready     out    1      ingress-ready, LVCMOS25, driven from the ingress
                            link clock
ret_clk       in     1      return forwarded clock, 240 MHz, LVDS
ret_data      in     1      return data, 480 Mb/s, LVDS
ega_clk       out    1      egress A forwarded clock, 240 MHz, LVDS
ega_data      out    8      egress A data, LVDS
egb_clk       out    1      egress B forwarded clock, 240 MHz, LVDS
egb_data      out    8      egress B data, LVDS
sd_clk        out    2      SDRAM clocks, 125 MHz, shifted copy
sd_cke        out    1      SDRAM clock enable, held high
sd_cs_n       out    1      SDRAM chip select
sd_ras_n      out    1      SDRAM row strobe
sd_cas_n      out    1      SDRAM column strobe
sd_we_n       out    1      SDRAM write enable
sd_ba         out    2      SDRAM bank address
sd_a          out    13     SDRAM address
sd_dqm        out    8      SDRAM byte masks
sd_dq         inout  64     SDRAM data
flash_cs_n    out    1      configuration flash chip select
flash_mosi    out    1      configuration flash data out
flash_miso    in     1      configuration flash data in
flash_wp_n    out    1      configuration flash write protect, held high
flash_hold_n  out    1      configuration flash hold, held high
============  =====  =====  ================================================

The configuration flash clock leaves through the device's dedicated
configuration clock pin (USRMCLK) and has no port of its own.

Link signalling
---------------

Every link is source synchronous. The sender forwards a 240 MHz clock and
sends data on both edges, so each pair carries 480 Mb/s, and the clock edges
sit in the middle of the data eyes. The receiver deserialises each pair by
four, so a link with eight pairs delivers one 32-bit link word per 120 MHz
cycle.

Pair ``p`` of an eight-pair link carries bits ``4p+3`` down to ``4p`` of each
link word, most significant bit first. Bytes of a frame are packed into words
in order, so frame byte ``4k`` is bits 7 to 0 of word ``k``. The return link
has one pair and carries one nibble a cycle, high nibble of each byte first,
so it moves one byte every two cycles.

Two patterns make a link trainable:

==============  ============  =============================================
Pattern         Word          Use
==============  ============  =============================================
idle            0xCCCCCCCC    between frames, nibble ``1100`` on every pair
start of frame  0x55555555    first word of every frame, ``0101`` per pair
==============  ============  =============================================

A receiver aligns each pair to the nibble boundary on the idle pattern, then
removes whole-cycle skew between pairs on the start-of-frame word. A link is
aligned after 64 idle words in which every pair has held its own nibble
phase. Whole frames between them do not break the count, so the return link
aligns on back to back frames with one idle word after every 16th, which takes
at most 64 of those 648-nibble groups (346 us). Ingress needs the 64 idle words
in a row, which it always gets because the flash controller begins no frame
while ``ing_ready`` is low. A sender sends idle words for at
least 10 us after its clock starts or its own domain leaves reset, so that a
receiver leaving reset later still sees 64 of them (512 nibbles on the return
link). A receiver that sees 1,024 consecutive words
between frames that are neither idle nor start of frame drops alignment and
trains again. Frames
may follow each other back to back, but a sender sends at least one idle word
after every 16th frame. On the return link the same patterns are sent a
nibble at a time (idle is eight ``0xC`` nibbles, start of frame is eight
``0x5`` nibbles).

A receiver takes a frame's extent from its length field, because payload
bytes may look like either pattern. A frame whose CRC fails or whose length
or type is out of range is discarded whole, and the receiver looks for a start
of frame in the next word. A false start inside a payload fails its own CRC, so
the receiver regains frame sync within a frame or two.

Ingress frames
--------------

The flash controller sends a stripe as a stripe image, the stripe descriptor
followed by the stream bytes, cut into frames of 1,024 payload bytes. The last
frame of a stripe may be shorter.

=====  ======  =====================================================
Word   Bytes   Content
=====  ======  =====================================================
0      4       start of frame, 0x55555555
1      4       byte 0 type (0x01), byte 1 flags, bytes 2-3 payload
               length in bytes
2      4       stripe number
3      4       frame index within the stripe, from 0
4..    L       payload, L bytes
last   4       CRC-32 over words 1 to 3 and the payload
=====  ======  =====================================================

Flag bit 0 marks the stripe's first frame and bit 1 its last frame; a
one-frame stripe sets both. The payload length is a multiple of 8 from 8 to
1,024, and every frame but the last of a stripe carries 1,024 bytes, so frame
``i`` lands at byte ``1024 i`` of the stripe image. A full frame is 1,044 bytes
(261 words), so eight pairs at 480 Mb/s carry 470.7 MB/s of payload with one
idle word every 16 frames.

Stripe numbers increase by one from stripe to stripe, modulo 2\ :sup:`32`, and
every frame carries its stripe's number, so a stripe whose first frame was lost
can still be named.

Ingress accepts a stripe and commits it to a buffer only if every frame
arrived with a good CRC, in index order, with one first and one last frame and
an image of at most 64 MiB. Otherwise the stripe is dropped, its buffer freed,
and a failed stripe close record with the cause below is sent on both egress
links. Frames that follow a dropped stripe's failure are discarded up to the
next first frame.

==================================================  ============
Event at ingress                                    Close cause
==================================================  ============
bad CRC or truncated frame inside a stripe          8
first frame with no free buffer                     9
forwarded clock lost or ingress reset mid-stripe    10
frame index out of order, image over 64 MiB,
frame of an unknown stripe                          11
stripe number skipped (every frame of it lost)      12
==================================================  ============

A gap of more than 16 stripe numbers is reported as 16 cause-12 close records
for the 16 numbers just below the new stripe, and the whole gap is counted in
``INGRESS_LOST_STRIPES``. These cases follow from the rules above:

* A first frame lost to a bad CRC leaves no stripe open, so the stripe's later
  frames are frames of an unknown stripe (cause 11). A lost one-frame stripe
  is found as a skipped number (cause 12) when the next stripe starts.
* A short frame that is not the stripe's last, or a stripe number that goes
  backwards, gives cause 11.
* A first frame arriving while a stripe is open fails the open stripe with
  cause 11 and starts the new one.
* Frames with a bad length or type count as CRC errors.
* A clock loss or ingress reset keeps the expected stripe number. A stripe
  cut off by it closes once (cause 10, or 13 if the sdram domain was reset),
  and the rest of its frames are discarded up to the next first frame. The
  number is set only by configuration, so the flash controller continues its
  numbering across every reset, its own included.
* The frame index in an ingress close record is the number of frames of the
  stripe accepted before the failure. A frame whose CRC has checked but whose
  words are not yet committed when the clock stops or ingress is reset is not
  counted, so a stripe with no frame committed names frame index 0.

Ingress-ready
-------------

``ing_ready`` is driven from a register in the ingress link clock domain. It
is high exactly when all of these hold: the ingress domain is out of reset and
not frozen for a drain, the link is aligned, the stripe FIFO has at least
2,304 bytes free (two full frames and margin), and ingress either holds a
free-buffer token or is receiving a stripe (the last frame it took was not a
stripe's last frame). A stripe in progress therefore keeps ready high while
the FIFO has room, and the token question is asked only between stripes.

The flash controller follows these rules:

#. It begins a frame only while it samples ``ing_ready`` high. A frame once
   begun is sent whole.
#. After the last word of a stripe's last frame it waits the turnaround time
   of 0.5 us before it samples ``ing_ready`` for the next stripe's first frame.
#. After the last word of a stripe's last frame it keeps its clock running,
   sending idle words, for at least 2 us before it may stop the clock.

Ingress guarantees that ``ing_ready`` falls within 24 link clock cycles
(200 ns) of the last word of a stripe's last frame when no token is left, and
within 24 cycles of the FIFO passing its watermark. When the forwarded clock
stops, ``ing_ready`` falls once ingress has drained its stripe FIFO and gone
into reset, which is within 0.5 us of the last clock edge plus the drain of up
to 1,024 FIFO words. The turnaround covers this bound plus 300 ns for the sender's synchroniser and the
board. Rule 3 lets the last frame's CRC check and commit marker reach the
stripe FIFO, so a stripe that was completely sent is committed even if the
clock stops right afterwards.

A first frame sent while ingress holds no token is dropped with cause 9 and
never written into a buffer.

Stripe image and descriptor
---------------------------

The stripe image is the descriptor followed by the stream area. Stream offsets
in the descriptor are relative to the start of the stream area, which begins
at byte ``DESCRIPTOR_SIZE`` of the image. The stream area holds the ORC
stream bytes unchanged and is at most 48 MiB. The descriptor is at most
4,456,448 bytes (4.25 MiB), enough for 64 columns and 4,095 row groups.

Header, at image byte 0:

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       4      magic 0x5344524F (``ORDS`` in memory order)
4       2      version, 1
6       2      column count, 1 to 64
8       4      row group count, 1 to 4,095
12      4      stripe rows, the sum of the row group rows
16      4      ``DESCRIPTOR_SIZE``, a multiple of 64, at most 4.25 MiB
20      4      stream area size in bytes, at most 48 MiB
24      4      row group table offset, from image byte 0
28      4      position table offset, from image byte 0
32      4      stripe number, equal to the frames' stripe number
36      28     reserved, zero
======  =====  =============================================================

Column table, 64 bytes a column, at image byte 64:

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       2      ORC column id, echoed in egress frames
2       1      encoding, 0 DIRECT_V2, 1 DICTIONARY_V2
3       1      flags, bit 0 the column has a PRESENT stream
4       4      dictionary size in entries, 0 for DIRECT_V2
8       8      PRESENT offset and length
16      8      LENGTH offset and length
24      8      DATA offset and length
32      8      DICTIONARY_DATA offset and length, zero for DIRECT_V2
40      24     reserved, zero
======  =====  =============================================================

Each offset and length pair is two 4-byte fields. For DIRECT_V2, LENGTH holds
the row lengths and DATA the value bytes. For DICTIONARY_V2, LENGTH holds the
dictionary entry lengths, DATA the codes and DICTIONARY_DATA the entry bytes.

The row group table and the position table start on 8-byte boundaries after
the column table, lie inside ``DESCRIPTOR_SIZE`` and do not overlap.
``DESCRIPTOR_SIZE`` plus the stream area size must not exceed the image
received. Reserved fields are not checked.

Row group table, 8 bytes a row group: rows (4 bytes, 1 to 2\ :sup:`20`) and
flags (4 bytes, bit 0 selected).

Position table, 16 bytes for each row group and column, row group major
(entry ``r * column_count + c``):

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       4      PRESENT byte offset
4       4      LENGTH byte offset (DIRECT_V2), zero for DICTIONARY_V2
8       4      DATA byte offset
12      1      PRESENT bytes to discard, 0 to 129
13      1      PRESENT bits to discard, 0 to 7
14      2      RLE values to discard, 0 to 511, in LENGTH for DIRECT_V2 and
               in DATA for DICTIONARY_V2
======  =====  =============================================================

A recorded position is used only where a span starts, so a bad position
inside a span may go unnoticed. A position is where the ORC writer recorded it: the offset of a run header
and the number of values to discard from there. Discarding continues across
run headers until the count is used up. An offset equal to its stream's length
is valid and means that the row group needs no value from that stream. A
column without a PRESENT stream has zero PRESENT fields.

The scheduler checks the header, the column table and the positions before it
starts a stripe, and closes the stripe as failed with cause 7 if a field is
out of range, a stream reaches past the stream area, a position is past its
stream's end, a discard count is over its bound, or the row counts do not add
up.

Egress frames
-------------

Each egress link carries its own sequence of frames. A frame is at most 1,048
bytes (262 words), so two links carry 937.8 MB/s of payload with one idle
word every 16 frames.

=====  ======  ===============================================================
Word   Bytes   Content
=====  ======  ===============================================================
0      4       start of frame, 0x55555555
1      4       byte 0 type, byte 1 epoch, bytes 2-3 payload length in bytes
2      4       sequence number
3      4       bits 11-0 stripe number (low 12 bits), 23-12 row group,
               29-24 column index, 31-30 buffer kind
4      4       byte offset within the target buffer
5..    L       payload, L bytes, 0 to 1,024, padded with zeros to a
               multiple of 4
last   4       CRC-32 over words 1 to 4 and the padded payload
=====  ======  ===============================================================

=====  ===================  =========  ============================================
Type   Frame                Counted    Payload
=====  ===================  =========  ============================================
1      batch data           yes        bytes of one buffer of one batch
2      batch close          yes        32-byte batch close record
3      stripe close         yes        32-byte stripe close record
4      register response    yes        8 bytes: address (2), tag (1), status (1),
                                       data (4)
6      status               no         none; word 2 holds the next sequence number
7      sync                 no         none; word 2 is zero, byte 1 the new epoch
=====  ===================  =========  ============================================

Counted frames take one credit and one sequence number each. Close frames
carry the batch's or stripe's row group and column in word 3 as data frames
do, and zero in word 4. Sequence numbers
count from zero in each epoch. Buffer kinds are 0 validity, 1 offsets,
2 values and 3 indices. The column index is the column's place in the stripe
descriptor. Row group 4,095 names the dictionary batch of an oversize
dictionary column.

A batch is one selected row group of one column, in Arrow layout:

* validity, a bitmap with bit ``i % 8`` of byte ``i / 8`` set for a non-null
  row ``i``, padding bits zero;
* offsets, ``rows + 1`` 4-byte offsets starting at zero, a null row repeating
  the previous offset;
* values, the concatenated bytes of the non-null rows.

A dictionary column over 4,096 entries or 16 KiB comes back dictionary-encoded
instead: every batch carries validity and 4-byte indices (zero for null rows),
and one extra dictionary batch per stripe (row group 4,095, flags 3, no
validity buffer) carries the whole dictionary as offsets and values. The
dictionary batch is sent even when no row group is selected. A buffer
of zero bytes is sent as no data frame at all.

Data frames of one batch may go on either link and in any order between the
links. A batch's data frames cover every byte of its buffers exactly once.

Batch close record:

======  =====  =========================================================
Offset  Size   Field
======  =====  =========================================================
0       4      rows (dictionary entries for the dictionary batch)
4       4      null count (0 for the dictionary batch)
8       4      value bytes, 0 for a dictionary-encoded batch and the
               dictionary bytes for the dictionary batch
12      4      data frames of this batch on link A
16      4      data frames of this batch on link B
20      2      ORC column id
22      1      flags, bit 0 dictionary-encoded, bit 1 dictionary batch
23      1      reserved
24      4      full stripe number
28      4      reserved
======  =====  =========================================================

Stripe close record:

======  =====  =========================================================
Offset  Size   Field
======  =====  =========================================================
0       4      full stripe number
4       1      status, 0 complete, 1 failed
5       1      cause (below)
6       1      failing column index
7       1      reserved
8       4      failing row group, or the frame index at ingress
12      4      batches closed for this stripe
16      4      stripe rows decoded, the rows of the selected row groups once
               every span has completed (also when the close fails later
               with cause 15), otherwise 0
20      12     reserved
======  =====  =========================================================

Batch close and stripe close records are sent on both links, each copy a
counted frame of its own link. The query node takes the first copy and checks
the other against it. A link carries a batch's close record only after all of
that batch's data frames on that link, and a stripe's close record only after
all of its batch close records, so once both copies have arrived every frame
they count has arrived or been found lost.

Close causes:

=====  ================================================================
Cause  Meaning
=====  ================================================================
0      complete
1      run header field out of range
2      a run, discard or copy reaches past its stream's end
3      a length that is negative, over 2\ :sup:`31` - 1 or overflows an
       offset
4      a dictionary code at or above the dictionary size
5      a recorded position past its stream's end, or a discard over its
       bound
6      dictionary lengths do not add up to DICTIONARY_DATA's length
7      descriptor field out of range
8      ingress CRC error
9      ingress first frame without a free buffer
10     ingress clock loss or ingress reset mid-stripe
11     ingress frame out of order, unknown stripe or image too large
12     stripe number skipped at ingress
13     SDRAM domain reset
14     core domain reset
15     egress link resynchronised while the stripe was open
=====  ================================================================

Causes 1 to 6 come from a lane and name the failing column and row group.

Return link frames
------------------

Every return frame is 20 bytes: the start-of-frame word, a 12-byte body and
the CRC-32 of the body.

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       1      type: 1 credit, 2 register write, 3 register read,
               4 resynchronise
1       1      link (0 A, 1 B) for types 1 and 4, tag for types 2 and 3
2       1      epoch, for types 1 and 4
3       1      reserved
4       2      register address, for types 2 and 3
6       2      reserved
8       4      credit limit (type 1) or write data (type 2)
======  =====  =============================================================

A credit frame sets the link's cumulative frame limit for its epoch. Egress
sends counted frame ``s`` only while ``s`` is below the limit (compared modulo
2\ :sup:`32`), keeps the larger of its current and received limits, and
ignores a credit frame of another epoch. The query node sends its current
limit for each link at least every 20 us even when it has not changed, so a
lost credit frame only delays traffic.

The query node must keep at least 16 frames of credit open on each link, so
that a 10 us turnaround at the query node does not throttle the link (480 MB/s
for 10 us is under five frames, and the repeat interval adds one more). It
credits every sequence number up to the highest one it has seen, received or found missing, so a corrupted egress frame does not leak a
credit. A missing sequence number or a bad CRC on a link makes the query node
fail every stripe open on that link. While it resynchronises, egress sends a
sync frame as soon as the link is free and then one every status interval
until a credit frame of the new epoch arrives. Words 3 and 4 of status and
sync frames are zero. Egress sends a status frame whenever its
link has sent nothing for 20 us, so a lost final frame is still found.

The credit and resynchronisation protocol, with its states and the cases it
was checked on, is given in the protocol specification.

A frame with a good CRC but an unknown type or link counts in
``RETURN_CRC_ERRORS`` and is ignored. A command that arrives while the
16-entry command FIFO is full is dropped without a response.

A register write is applied in arrival order and gets no response. A register read is answered by
a register response frame on link A, or on link B while link A is
resynchronising. The tag is echoed. Status 0 is success and status 1 an
unmapped address, which reads as zero and ignores writes.

Registers
---------

Registers are 32 bits at byte addresses. Counters saturate and are cleared by
writing any value. A counter event in the same core cycle as the clearing
write is counted after the clear, so the counter reads 1.

=======  =====================  ====  =====================================
Address  Name                   Type  Content
=======  =====================  ====  =====================================
0x000    ID                     RO    0x43524F50
0x004    VERSION                RO    design version, major in 31-16
0x008    DOMAIN_RESET           WO    write 1 to bit n to reset domain n:
                                      0 ingress, 1 sdram, 2 core, 3 egress A,
                                      4 egress B. Self-clearing. The return
                                      domain is reset only by the loss of
                                      its clock.
0x00C    STATUS                 RO    bit 0 PLLs locked, 1 ingress clock
                                      present, 2 ingress aligned, 3 return
                                      aligned, 4 egress A synced, 5 egress B
                                      synced, 9-8 buffer 0 state, 11-10
                                      buffer 1 state (0 free, 1 being
                                      written, 2 committed, 3 held by the
                                      core). A buffer granted to ingress
                                      as a free-buffer token reads 0
                                      until its start word is read.
0x010    INGRESS_CRC_ERRORS     RC    frames with a bad CRC or a length
                                      or type out of range
0x014    INGRESS_DROPPED        RC    stripes dropped at ingress, causes
                                      8 to 11 (cause 12 counts in
                                      INGRESS_LOST_STRIPES, cause 13 only
                                      in STRIPES_FAILED)
0x018    INGRESS_LOST_STRIPES   RC    stripe numbers skipped
0x01C    INGRESS_CLOCK_LOSSES   RC    forwarded clock stops seen
0x020    STRIPES_COMPLETE       RC    stripes closed complete, counted
                                      when the close record is first
                                      queued on both links
0x024    STRIPES_FAILED         RC    stripes closed failed, counted in
                                      the same way. A copy written again
                                      after a link reset is not counted,
                                      even when it turns a complete
                                      record into a failed one.
0x028    LAST_FAILURE           RO    7-0 cause, 15-8 column, 31-16 row
                                      group of the last failed stripe
0x02C    RETURN_CRC_ERRORS      RC    return frames with a bad CRC
0x030    EGRESS_A_RESYNCS       RC    new credit epochs of link A
0x034    EGRESS_B_RESYNCS       RC    new credit epochs of link B
0x040    FLASH_CONTROL          RW    bit 0 chip select asserted, bit 8
                                      start a byte transfer (reads as 0),
                                      bit 9 busy (RO). SPI mode 0, MSB
                                      first, flash clock at core / 4.
                                      Accesses to FLASH_CONTROL and
                                      FLASH_DATA wait until a byte in
                                      progress ends.
0x044    FLASH_DATA             RW    7-0 byte to send, read returns the
                                      last byte received
0x048    REBOOT                 WO    writing 0x5EB0075E pulses reboot_n
0x050    STATUS_INTERVAL        RW    egress status interval in core
                                      cycles, reset 1,500 (20 us),
                                      converted to link cycles at the
                                      nominal 75 to 120 MHz ratio
0x060    SDRAM_BUSY_CYCLES      RC    sdram cycles with a command or data
0x064    SDRAM_CYCLES           RC    sdram cycles counted
0x068    SDRAM_WRITE_BYTES      RC    64-byte bursts written, masked
                                      beats included
0x06C    SDRAM_READ_BYTES       RC    64-byte bursts read, dropped beats
                                      included
0x070    EGRESS_A_FRAMES        RC    counted frames sent on link A
0x074    EGRESS_B_FRAMES        RC    counted frames sent on link B
0x080    LANE_STATUS[0..7]      RO    per lane at 0x080 + 4n: bit 0 busy,
                                      7-1 column index, 31-8 row group
0x0FC    SCRATCH                RW    no function
=======  =====================  ====  =====================================

RO is read-only, WO write-only (reads as zero), RW read and write, RC a
counter cleared by a write.

``EGRESS_A_RESYNCS`` and ``EGRESS_B_RESYNCS`` count resynchronisations, and a
resynchronisation is counted once, when the link moves to a new epoch. The
query node can therefore compare a count with the epochs it has adopted
since its last clear and see how many it missed. For example, four register
resets of link A in quick succession, before the query node has credited the
new epoch, step the epoch once and add 1 to ``EGRESS_A_RESYNCS``, because the
later resets keep the epoch (protocol specification, section Egress credit
protocol). A resynchronise command naming another epoch is ignored and not
counted. The first epoch after power-up counts, since the core leaves reset
before the egress links. The count is taken in the core domain shortly before
the epoch's first sync frame goes out, and an epoch whose report reaches the
core while the core is in reset is lost with the other counts.

SDRAM map
---------

The SDRAM is 128 MiB, 64 bits wide, with four banks of 8,192 rows of 512
columns. A byte address maps to the memory as follows, so consecutive 4 KiB
rows rotate over the four banks:

========  ================
Bits      Field
========  ================
2-0       byte in word
11-3      column
13-12     bank
26-14     row
========  ================

=========================  ================================================
Range                      Use
=========================  ================================================
0x0000000 to 0x3FFFFFF     stripe buffer 0, image byte ``n`` at ``n``
0x4000000 to 0x7FFFFFF     stripe buffer 1, image byte ``n`` at
                           0x4000000 + ``n``
=========================  ================================================

A buffer holds one stripe image, the descriptor first and the stream area
after it. Nothing else is stored in the SDRAM.

Ordering
--------

Requests can meet on one resource in these places, with these outcomes:

* A register write and a hardware update of the same register in one cycle:
  for counters the clear comes first, as above. For STATUS and LANE_STATUS,
  which are read-only, the write is ignored.
* A domain reset request for a domain already in reset is ignored.
* A register read of a counter in the cycle of an event returns the value
  before the event.
* SDRAM writes of a stripe and reads of the other stripe are arbitrated by
  the controller. When both wait it alternates, so neither starves. A lane
  never reads a buffer that ingress is writing, because a buffer is handed to
  the scheduler only after its stripe is committed.
* Two lanes never write one lane output buffer. Frames from different lanes
  interleave on a link in an order the query node must not rely on.
* Credit frames for link A and link B are independent; frames for one link
  are applied in arrival order.
