Unit interfaces
===============

This document fixes the boundaries between units, so that each unit can be
built and tested alone. The lane's own ports are in the lane specification,
formats seen outside the device in the interface specification, and the
handshakes between clock domains in the protocol specification. Every
valid/ready port transfers on a cycle with both high, and a unit never
lowers valid or changes the payload while valid is high and ready is low.

Module map
----------

==============  ===========================  ==================================
Module          Clocks                       Contents
==============  ===========================  ==================================
penacova_top    all                          pads, clocking, unit instances
clocking_unit   osc                          PLLs, edge clocks, resets, monitors
ingress         ingress, sdram               link receiver, stripe FIFO,
                                             ingress-ready
sdram           sdram, core                  controller, buffer manager, read
                                             and request FIFOs
scheduler       core                         descriptor checks, spans, lanes
lane            core                         cursor, rle, gather
assembler       core                         lane output buffers, frames,
                                             close records
egress          core, egress A, egress B     frame FIFOs, credits, serialiser
control         return, core                 return receiver, registers, flash
==============  ===========================  ==================================

Stripe FIFO words
-----------------

The stripe FIFO carries 72-bit words from the ingress domain to the sdram
domain: 64 data bits and an 8-bit tag in bits 71 to 64.

=====  ========  ==================================================
Tag    Word      Data bits
=====  ========  ==================================================
0x00   data      eight stripe image bytes, first byte in bits 7-0
0x81   start     31-0 stripe number, 32 buffer
0x82   end       31-0 stripe number, 63-32 image length in bytes
0x83   drop      31-0 stripe number, 39-32 close cause, 63-40 frame
                 index of the failing frame
0x84   fence     31-0 next expected stripe number, 36-32 span (numbers
                 named since configuration, at most 16)
=====  ========  ==================================================

A stripe is a start word, its image in order, and one end or drop word.
Ingress writes the end word only after the last frame's CRC has checked, so
the sdram side commits a stripe exactly when it reads its end word. A drop
word can also stand alone, for a stripe that never got a buffer or whose
every frame was lost. Ingress writes a fence word as its first word after
a reset, once it has named any stripe.

The sdram side sees a frame's words only after ingress has committed them,
once the frame's CRC has checked. When ingress is frozen for a drain, the read
side follows the last commit itself instead of the Gray pointer (clock and
reset plan, section Clock crossings), so the frame index of a cause-10 drop
counts every frame committed before the clock stopped.

Free-buffer tokens go the other way as a handshake carrying one buffer bit.
Ingress holds at most two tokens and puts the token's buffer into the start
word.

SDRAM controller ports
----------------------

Read requests come from the core through the request FIFO (core to sdram,
40 bits):

=========  =====  ====================================================
Field      Width  Meaning
=========  =====  ====================================================
source     4      lane 0 to 7, or 8 for the scheduler
stream     2      stream region of a lane request
patch      1      patch fetch of a lane
address    27     byte address, 16-byte aligned
words      6      16-byte words, 1 to 32, never across a 4 KiB boundary
=========  =====  ====================================================

Read data returns through the read FIFO (sdram to core, 512 words of 144
bits): 128 data bits, then source in bits 131 to 128, stream in 133 to 132,
patch in 134 and last (the request's final word) in 135. The core side routes each word
to its lane or to the scheduler. A source never has more words outstanding
than it has room for, so the read FIFO never blocks on one lane.

The core side of the request FIFO has nine sources, lanes 0 to 7 and the
scheduler as source 8, and the top level arbitrates between them round robin,
starting after the source taken last. The choice is registered and offered
to one source as its ready, and a taken request waits in a register for the
request FIFO, so a source sees ready only from a register and a request can
be taken at most every other cycle. That is far more than accesses of up to
32 cycles can use. While ``domain lost`` is high the arbiter holds every offer
low and empties its register. A request taken in the first cycle of
``domain lost`` is dropped with it, and its lane is reset in the next cycle,
as every lane is.

Stripe events cross by handshake:

===============  ==============  ========================================
Event            Direction       Fields
===============  ==============  ========================================
stripe ready     sdram to core   buffer, stripe number, image length
stripe dropped   sdram to core   stripe number, cause, frame index
stripe fence     sdram to core   a dropped event with bit 7 of the cause
                                 set: next stripe number, cause 10 or 13
                                 in bits 3-0, span in the frame index
release          core to sdram   buffer
domain lost      sdram to core   a level, high while the sdram domain is
                                 in reset: every buffer handed to the core
                                 is void
===============  ==============  ========================================

Scheduler and lanes
-------------------

The scheduler reads the descriptor of a ready stripe through the request
FIFO as source 8, checks it, and issues span commands and row counts to
idle lanes as the lane specification gives them. It counts each lane's
``done_valid``, and when every span of a stripe has ended, or after a failure
when every lane of that stripe has stopped, it asks the assembler for the
stripe close record and then releases the buffer.

======================  =====  ============================================
Scheduler to assembler  Width  Meaning
======================  =====  ============================================
close_valid             1      a stripe close record is due
close_ready             1      taken; the record is queued behind the
                               stripe's batch close records. The next
                               record is taken once this one has started
                               on the wire on both links.
close_stripe            32     full stripe number
close_status            1      0 complete, 1 failed
close_cause             8      close cause
close_column            6      failing column index
close_row_group         32     failing row group or ingress frame index
close_batches           32     batches closed for the stripe
close_rows              32     rows decoded
======================  =====  ============================================

The scheduler also passes each lane's span context to the assembler (stripe
number, column index, ORC column id) with the command, so the assembler can
name the lane's frames.

Assembler and egress
--------------------

Each link has a frame FIFO from the core domain to its egress domain, 64-bit
words with an 8-bit tag, 4 KiB deep. A frame enters as one header word and
its payload words:

=====  =======  ===========================================================
Tag    Word     Data bits
=====  =======  ===========================================================
0x01   header   7-0 type, 23-8 payload length, 31-24 reserved, 63-32 word 3
                of the egress frame (stripe, row group, column, kind)
0x02   offset   31-0 byte offset within the target buffer, 63-32 reserved
0x00   payload  eight payload bytes, first byte in bits 7-0
0x80   last     the final payload word (also set on the offset word of an
                empty frame)
=====  =======  ===========================================================

Egress adds the start-of-frame word, epoch, sequence number and CRC, and
holds a counted frame in its FIFO until the link's limit allows it. Status and
sync frames are made by egress itself. A frame enters the FIFO only whole,
so egress never starts a frame that it cannot finish.

Each link reports these events to the assembler, one core cycle each:

===========  ================================================================
Event        Meaning
===========  ================================================================
resync       the link has lost its frames or resynchronises, so the stripes
             the scheduler holds fail
link_down    the write side of the frame FIFO has gone into reset, so every
             stripe close copy in the FIFO or the staging slots is lost
close_sent   a stripe close frame staged since the last core reset has
             started on the wire
===========  ================================================================

A resync event fails the stripes that the scheduler holds, and the assembler
then drops every data frame of those stripes at the input of either frame
FIFO, until the stripe's close record has gone out on both links. The
scheduler gives the generation bit of each held slot (``held_generation``)
so that the assembler can tell a held stripe's frames from those of the
stripe that held the slot before it.

Credits and commands
--------------------

The return receiver decodes return frames in the return domain. A credit
frame's (link, epoch, limit) crosses to that link's egress domain by
handshake, and a newer frame for the same link replaces one that has not
crossed yet. Register writes and reads cross to the core domain through the
command FIFO, 64 bits wide, 16 entries: type (8), tag (8), address (16) and
data (32). Register read responses go to the assembler, which sends them as
register response frames on link A, or on link B while link A is not synced.
