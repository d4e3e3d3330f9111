Clock and reset plan
====================

The 25 MHz board oscillator feeds three of the four PLLs. The upper-left PLL
makes the 75 MHz core clock and the 125 MHz SDRAM clocks. The two lower PLLs
each make a 240 MHz edge clock for one egress link. The ingress and return
links bring their own 240 MHz clocks from the far end. Every link runs its
pins on a 240 MHz edge clock and its logic on the 120 MHz clock that a
CLKDIVF divides from it. A small sequencer in the oscillator domain starts the
PLLs and edge clocks, holds and releases each domain's reset, and watches the
two forwarded clocks.

Clocks
------

================  ===============  =======  ======================================
Domain            Net              MHz      Source
================  ===============  =======  ======================================
osc               osc_clk          25       board oscillator on the upper-left PLL
                                            input (ULC_GPLL0T_IN)
core              clk_core         75       upper-left PLL, CLKOP
sdram             clk_sdram        125      upper-left PLL, CLKOS
sdram clock pins  clk_sdram_shift  125      upper-left PLL, CLKOS2, shifted copy
                                            for the ``sd_clk`` pins
ingress           clk_ingress      120      ``ing_clk`` on PCLKT2_1, ECLKSYNCB to
                                            ``eclk_ingress`` (bank 2 ECLK0),
                                            CLKDIV_R0
return            clk_return       120      ``ret_clk`` on PCLKT7_1, ECLKSYNCB to
                                            ``eclk_return`` (bank 7 ECLK0),
                                            CLKDIV_L0
egress A          clk_egress_a     120      lower-right PLL, CLKOP, ECLKSYNCB to
                                            ``eclk_egress_a`` (bank 3 ECLK1),
                                            CLKDIV_R1
egress B          clk_egress_b     120      lower-left PLL, CLKOP, ECLKSYNCB to
                                            ``eclk_egress_b`` (bank 6 ECLK1),
                                            CLKDIV_L1
================  ===============  =======  ======================================

The net names and edge clock assignments are those of the pin and bank plan
(sections Clock nets and Edge clocks and dividers). Each side of the die has
two CLKDIVF dividers, and all four are used, ingress and egress A on the right
and return and egress B on the left. Every CLKDIVF divides by 2.

PLL settings
------------

The ECP5 PLL runs its VCO between 400 and 800 MHz and its phase detector
between 3.125 and 400 MHz. Feedback is taken from CLKOP, so the VCO runs at
the input frequency divided by CLKI_DIV and multiplied by CLKFB_DIV and
CLKOP_DIV. A CPHASE of DIV - 1 is zero phase, as the vendor's tools write it.
Each further CPHASE step delays the output by one VCO cycle, and each FPHASE
step by an eighth of one.

===========  ========  =======  =========  =======
PLL          CLKI_DIV  PFD MHz  CLKFB_DIV  VCO MHz
===========  ========  =======  =========  =======
upper left   1         25       3          750
lower right  5         5        48         480
lower left   5         5        48         480
===========  ========  =======  =========  =======

==========  ======  ===  ======  ======  =======  ==========================
PLL         Output  DIV  CPHASE  FPHASE  MHz      Use
==========  ======  ===  ======  ======  =======  ==========================
upper left  CLKOP   10   9       0       75       ``clk_core``, feedback
upper left  CLKOS   6    5       0       125      ``clk_sdram``
upper left  CLKOS2  6    7       5       125      ``clk_sdram_shift``
lower       CLKOP   2    1       0       240      data edge clock, feedback
lower       CLKOS   2    1       4       240      forwarded clock edge clock
==========  ======  ===  ======  ======  =======  ==========================

The upper-left PLL gives 750 / 10 = 75 MHz and 750 / 6 = 125 MHz twice.
CLKOS2 sits 2 and 5/8 VCO cycles after CLKOS, which is 3.5 ns or 157.5
degrees of the SDRAM clock. The reason for that phase is in SDRAM clock phase
below.

No VCO in range serves 240, 125 and 75 MHz at once, so the egress links have
PLLs of their own. 240 MHz is 9.6 times 25 MHz, so CLKI_DIV must be a multiple
of 5. A CLKI_DIV of 10 would bring the phase detector to 2.5 MHz, under its
minimum, which leaves CLKI_DIV 5, a 5 MHz phase detector and a CLKFB_DIV of
48. With CLKOP_DIV 2 the VCO runs at 480 MHz. The egress PLLs take the
oscillator over the primary clock network, because their dedicated inputs are
in banks 3 and 6. The low phase detector frequency gives more output jitter
than the upper-left PLL has, and the egress link budget has to use the jitter
figure for it.

CLKOS of each egress PLL is a second 240 MHz output half a VCO cycle later,
1.04 ns or 90 degrees. It drives a second edge clock in the link's bank
(ECLK0 of banks 3 and 6), which clocks only the ODDRX2F of the forwarded
clock. That puts the forwarded clock edges in the middle of the data eyes, as
the interface specification asks (section Link signalling). The clock
ODDRX2F sends the constant pattern 1, 0, 1, 0, so the skew between its edge
clock and the divided clock does not matter.

Link gearing
------------

Each receiver (ingress and return) takes its forwarded clock from a PCLK pin
straight into an ECLKSYNCB. Every data pair goes through a DELAYG in
ECLK_CENTERED mode, which matches the data path to the edge clock's insertion
delay, and then into an IDDRX2F clocked by the edge clock and the divided
clock. Each IDDRX2F gives four bits a cycle of 120 MHz. ALIGNWD is tied low on
every IDDRX2F and CLKDIVF, and the receiver finds the nibble boundary in the
fabric from the idle pattern. Slipping the divider instead would move the
clock of the whole domain.

Each egress link drives its data pairs from ODDRX2F clocked by
``eclk_egress_a`` or ``eclk_egress_b`` and by the divided clock.

Edge-clock start-up
-------------------

The divided clock must start in a known phase against its edge clock, or the
gearing registers move bits across the wrong boundary. The sequencer therefore
starts every link the same way, once the PLL has held lock (egress) or the
clock monitor has found the forwarded clock present (ingress, return). The
steps are 320 ns apart, in the order of the ECP5 high-speed I/O guidance:

#. Raise STOP on the link's ECLKSYNCB, so that no edge clock reaches the
   divider or the gearing registers.
#. Assert the CLKDIVF reset and release it again while STOP is high. The
   divider then counts from the first edge-clock edge after STOP falls.
#. Lower STOP. The edge clock and the divided clock start together.
#. Release the IDDRX2F or ODDRX2F reset and the domain's logic reset. Both go
   through the domain's reset synchroniser, so they end on an edge of the
   divided clock.
#. A receiver aligns on the idle pattern as the interface specification gives
   it (section Link signalling). A transmitter sends idle words.

An egress link uses its data edge clock and its 90 degree edge clock, and both
ECLKSYNCBs share one STOP.

Clock monitors
--------------

The osc domain watches the ingress and return clocks. In each watched domain a
free-running four-bit counter, which no domain reset touches, toggles its top
bit every 8 cycles of the divided clock, a change every 67 ns. The osc domain
samples that bit through two flops. A clock is lost when the sampled bit has
not changed for 8 osc cycles (320 ns), so a stopped clock is seen within
0.5 us of its last edge. It is present again after 64 osc cycles (2.56 us)
without a loss. While a clock is lost its ECLKSYNCB stays running and its
CLKDIVF out of reset, so that the monitor sees the clock when it returns. The
start-up above then puts the divider back in phase.

A receiver's aligned flag takes its domain's reset asynchronously, so it is
clear while its domain is held in reset for a lost clock. Because that reset
comes only after the drain, ``led[1]`` and ``STATUS`` bit 2 show the ingress
flag only while the monitor also sees the ingress clock, so they fall within
0.5 us of its last edge. ``STATUS`` bit 3 follows the return flag alone and
falls when the return domain enters reset.

A lost ingress clock starts the ingress freeze of the protocol specification.
The sequencer counts the loss in ``INGRESS_CLOCK_LOSSES`` and raises the
freeze toward the sdram side by handshake. The ingress write side is already
frozen, because its clock has stopped. The sdram side drains the stripe FIFO
up to the write side's last commit (section Clock crossings), commits a stripe
whose end word it finds there, drops a partial stripe with cause 10, frees
that stripe's buffer and the tokens that ingress held, resets its read side,
and acknowledges. Only then does the sequencer assert the ingress reset, and
it holds it until the clock is present again and its edge clock has restarted.
The sender keeps its clock for 2 us after a stripe's last frame (interface
specification, section Ingress-ready), which is ample for the end word to
reach the FIFO before the clock can stop.

A lost return clock resets the return domain in the same order. The osc
domain raises ``return_freeze``, the core side of the command FIFO runs every
command already in the FIFO (each command is a single FIFO entry) and answers
with ``return_drained``, and only then is the return domain held in reset. A
command written in the return domain's last cycle before its clock stops may
never be published to the core. Egress keeps its last credit limits, and the
link retrains when the clock returns.

Reset sequencing
----------------

Every domain has a reset synchroniser clocked by its own clock. A reset is
asserted asynchronously and released on the second of two flops, so the
release is an ordinary path of the domain. The sdram, core and return resets
reach units spread over the die, so each unit gets its own copy, a chain of
two more flops that are set with the synchroniser and released one after the
other. Every copy leaves reset on the same edge, and no reset net has to cross
the die in one cycle. The sdram domain reports its reset state back to the
sequencer through a two-flop synchroniser.

The synchronisers start asserted, and so does the ingress logic reset that
follows the stripe FIFO's write-side reset. The first clock edge of a domain
therefore always finds the domain reset asserted, even when its hold is
already high at configuration and the asynchronous set sees no edge. This matters for the
state that is kept through resets (the stripe numbers at ingress and in the
scheduler), which only configuration may set.

The upper-left PLL and the sdram hold run from a start-up reset of their own
in the osc domain. It is a flag with an initial value that is high for the
first 16 osc cycles after configuration, and ``reset_n`` never touches it.
After configuration the sdram domain leaves reset once the upper-left PLL has
held lock for 64 osc cycles, whatever the state of ``reset_n``, and the SDRAM
controller starts the memory's power-up sequence.

From a board reset (``reset_n`` low) everything else is held in reset, the
egress PLLs included, every STOP is high and every divider and gearing
register is in reset. The core and SDRAM clocks keep running, because the
memory must be refreshed and its rows closed within tRAS maximum however
long the board reset lasts. The falling edge of ``reset_n`` asserts the sdram
reset at once and then starts an sdram hold of 64 osc cycles, as a register
reset does. The controller then restarts the memory and keeps it refreshed
while the other domains are held. When ``reset_n`` rises the sequencer works
through these steps:

#. The osc domain leaves reset, and the sequencer releases the egress PLL
   resets.
#. The core domain leaves reset 16 osc cycles later, or once the upper-left
   PLL has held lock for 64 osc cycles if it has not yet.
#. When an egress PLL has held lock for 64 osc cycles, its link starts up
   (section Edge-clock start-up), and the egress domain leaves reset and
   begins the resynchronisation of the protocol specification.
#. When the return clock is present, the return link starts up and the return
   domain leaves reset.
#. When the ingress clock is present and the sdram domain is out of reset,
   the ingress link starts up and the ingress domain leaves reset. Ingress
   raises ``ing_ready`` once it is aligned and holds a free-buffer token.

``led[0]`` shows that all three PLLs are locked, and ``led[1]`` that ingress
is aligned.

Loss of lock
------------

Each PLL's LOCK output is synchronised into the osc domain, and a PLL counts
as locked only after LOCK has been high for 64 osc cycles. If the upper-left
PLL loses lock, the sequencer puts the sdram and core domains back into reset
at once and restarts them as after configuration when lock returns. The
SDRAM clock stops meanwhile, which no design of ours can avoid.
The stripe buffers are void after that, as after any reset of the sdram
domain. An egress PLL that loses lock takes its link back through the
start-up of section Edge-clock start-up, with its logic held in reset until
lock has returned, so the link resynchronises its credits afterwards. The
other links and domains carry on. ``led[0]`` and ``STATUS`` show the raw lock
of all three PLLs.

Reset of one domain
-------------------

A write to ``DOMAIN_RESET`` (interface specification, section Registers)
reaches the sequencer by handshake. The sequencer holds the requested domain
in reset for 64 osc cycles and then releases it as in the start-up steps. A
register reset leaves the domain's edge clock and gearing running, so only
its logic is reset, and a receiver relearns its nibble boundary from the idle
pattern. A register reset of ingress first freezes the ingress writer, which
stops at a word boundary, drops ``ing_ready`` and acknowledges, and the stripe
FIFO then drains as for a lost clock. The return domain has no register bit,
because the write would arrive through it, and it is reset alone by the loss
of its clock.

=========  ======================  ===============================================
Domain     Reset by                Effect
=========  ======================  ===============================================
ingress    bit 0, clock loss       ``ing_ready`` falls. The stripe FIFO drains as
                                   for a lost clock, a complete stripe is
                                   committed and a partial one closes with cause
                                   10, and the rest of its frames are discarded.
                                   Decoding and egress carry on.
sdram      bit 1                   Both stripe buffers are lost. The stripe FIFO,
                                   read FIFO, request FIFO and stripe event
                                   handshakes reset on both sides, so ingress is
                                   held in reset too and the core drops the
                                   stripes it holds. Every stripe in a buffer or
                                   being received closes with cause 13. The
                                   controller reruns the initialisation
                                   sequence without the power-up wait.
core       bit 2                   Lanes, scheduler, assembler and registers
                                   reset, registers to their reset values. The
                                   buffer manager frees the buffers that the
                                   core held, and their stripes close with cause
                                   14. The command FIFO and both frame FIFOs
                                   reset on both sides, and a register command
                                   that arrives meanwhile gets no response.
egress A   bit 3                   Link A sends idle words, its frame FIFO resets
                                   on both sides, and the link resynchronises in
                                   a new epoch, or in the same one if it was
                                   still waiting for that epoch's first credit.
                                   Every stripe that the scheduler holds, from
                                   its ready event to its release, closes with
                                   cause 15. A stripe taken later closes
                                   normally. A stripe close copy that the
                                   FIFO loses is written again on link A,
                                   as failed.
                                   Link B carries on.
egress B   bit 4                   As for egress A, on link B.
return     clock loss              Commands stop and egress holds its credit
                                   limits. Nothing closes.
osc        ``reset_n`` only        Everything, as from power-up, except the
                                   upper-left PLL and the stripe numbers that
                                   ingress and the scheduler expect. The sdram
                                   domain is held for 64 osc cycles and
                                   restarts as after bit 1.
=========  ======================  ===============================================

How the stripe buffer and credit protocols pass through each of these
resets, and which stripe numbers the close records carry, is given in the
protocol specification.

Every dual-clock FIFO is reset on both sides together, by handshake. A
one-sided reset would leave the other pointer stale, and the synchroniser
could then capture a value that was never written. The side whose domain is
reset first stops writing or reading at a word boundary. The other side drains
what has been written if the protocol needs it (stripe FIFO, command FIFO),
resets its own pointer and acknowledges, and only then is the first side's
reset released. An egress side finishes the frame it is sending before it
acknowledges, so a frame never leaves half sent.

Before a register reset of an egress link the sequencer asks the link to
drain. The link starts no frame once it sees the request and reports quiet
when its last frame has left, and only then is its reset asserted. The
request stays up until the reset is released, and the link also starts no
frame in a cycle where its own reset is asserted, so a frame is never counted
for the core in the cycle that the reset takes. The ingress and return drains
are held the same way.

No port accepts a transfer while the logic behind it is in reset. A FIFO side
shows full or empty while either side is in reset or the handshake has not
finished. A handshake keeps its request low. ``ing_ready`` is low while the
ingress domain is in reset, the return receiver ignores its link, and a link
in reset sends only idle words. The first transfer can be accepted in the
first cycle after the reset ends.

Clock crossings
---------------

Every signal that crosses between domains goes through one of four
synchronisers:

* a dual-clock FIFO with Gray-coded pointers, each pointer passing through two
  flops in the other domain, and a reset handshake of two-flop bits each way
  (``cdc_fifo``, ``ingress_fifo`` for the stripe FIFO, and ``egress_fifo`` for
  the two frame FIFOs, which reads its block RAM through the RAM's output
  register)
* a two-flop synchroniser with a handshake, the request toggled and the
  bundled data held stable until the acknowledgement returns
  (``cdc_handshake``)
* a Gray-coded event counter, four bits wide (``cdc_event_count``), which the
  core samples through two flops and adds to a 32-bit register
  (``event_gray_sync``)
* a reset synchroniser (``cdc_reset_sync``, and ``reset_tree`` for a reset
  with copies), or a two-flop synchroniser for single levels and toggles
  (``cdc_bit_sync``)

For Gray pointers, handshakes and event counters, the routed delays of the
bits of one crossing must differ by less than the shorter of the two clock
periods, so that the destination never samples a mix of old and new bits and
the source never changes a bit twice within the spread. For a handshake the
data bits must also arrive no later than the request. A FIFO in distributed
RAM is read in the destination domain, so its words cross as well and must
arrive no later than the pointer bit that makes them visible. A single-bit
synchroniser needs no bound beyond its flop-to-flop path, which nextpnr times
as part of the destination domain. Destination periods are 40 ns (osc),
13.3 ns (core), 8 ns (sdram) and 8.3 ns (link domains).

The crossings are listed below by the instance path of their synchroniser in
the netlist. The table is kept in ``doc/crossings.csv``, which the routed
check reads as well. A FIFO row covers both pointers and the reset handshake,
and a handshake row covers the acknowledgement back. Where a row names several
domains, its instances go to the domain pairs in order.

.. csv-table::
   :file: crossings.csv
   :header-rows: 1
   :widths: 10 12 30 12 26 10


The stripe FIFO's drain is the one crossing of a multi-bit value that is not
Gray coded. Ingress commits a frame's words at once when its CRC has
checked, but the Gray pointer that the read side follows moves one step per
link cycle, so a 1 KiB frame takes about 1.1 us to become visible. A link
clock that stops inside that window would leave a checked frame out of the
drain, and the cause-10 drop would name one frame too few. The read side
therefore also takes the binary commit pointer through two flops, and from
16 sdram cycles after it sees the freeze until the FIFO is reset it uses that
pointer instead of the Gray one. This is safe only because the pointer is
static whenever it is used:

* The write side commits only while its enable is high, and the enable is
  the freeze through two flops and a register, so the last commit comes at
  most four link cycles (33 ns) after the freeze rises. The first binary
  sample that the read side uses is taken at least 128 ns after it.
* The switch holds until the FIFO is reset, which always follows a freeze,
  so the read side never steps back to the Gray pointer.
* A write-side reset moves the pointer as well, but its request reaches the
  read side no later than the new value, as for the Gray pointers.

The switch comes at most 170 ns after the freeze. The buffer manager ends the
drain only after 31 quiet sdram cycles of a drain request, which reaches it
at least one osc cycle after the freeze, so not before 290 ns, and the words
that the switch uncovers end the quiet run before then. The ingress
testbench checks at every sdram edge while the binary pointer is in use that
it has not moved for 24 ns and equals its synchronised copy.

``clk_sdram_shift`` clocks only the output registers of the ``sd_clk`` pins,
whose inputs are constants, so nothing crosses into it. Inside the gearing
primitives the divided clock and its edge clock are kept in phase by the
start-up sequence. Ingress drop and end words travel inside the stripe FIFO,
so they need no crossing of their own.

Routed check
~~~~~~~~~~~~

nextpnr-ecp5 cannot be told about these crossings. The FREQUENCY lines of the
constraints file define the clocks, and nextpnr derives the PLL outputs from
them, but it only reports the worst path between two domains ("Max delay
posedge ... -> posedge ...") and never fails a run on it. An SDC file given
with ``--sdc`` accepts ``set_false_path`` and prints that it "does not do
anything(yet)", and the LPF has no path constraints that nextpnr reads.
Cross-domain paths are therefore placed and routed with nothing but their
clocks' frequencies to guide them, and their bounds are checked on the routed
design by ``scripts/check_crossings.py``. ``flow/pnr.sh`` runs it after every
routed run, and the run fails if the check fails or cannot run.

The check reads the report that nextpnr writes with ``--report`` and
``--detailed-timing-report`` and the routed netlist that it writes with
``--write``. The report gives, for every register input that nextpnr times,
the clock that captures it and the earliest and latest arrival of each clock
that launches a path into it, counted from the launching edge and including
clock-to-out and logic. It names only one launching clock for each net, so
the check finds the launches itself. From every register input in the routed
netlist it walks back through logic to the flops, block RAMs and I/O registers
that drive it. A distributed RAM counts as launched by its write clock as well
as by its read address, because its stored word crosses even though nextpnr
times only the read address. The check then holds this model against the
report. Every input that the report times must have the same capture clock,
as many launching clocks and the same first one, or the check fails.

An input reached from a register of another domain is a crossing, and it
must belong to exactly one row, as one of the parts below. A crossing that
fits no row, fits a row with other domains, or fits two rows fails, and so
does a row with no crossing.

Forward parts cross from the row's From domain to its To domain, and
backward parts the other way.

==================  =====================================  ====================================
Synchroniser        Part                                   Recognised by
==================  =====================================  ====================================
FIFO                write pointer, forward                 flops of ``write_pointer_sync``
FIFO                read pointer, backward                 flops of ``read_pointer_sync``
FIFO                reset handshake, both ways             flops of ``read_handshake_sync`` and ``write_handshake_sync``
FIFO                words in distributed RAM, forward      read from a RAM cell of ``memory``
handshake           request, forward                       flops of ``request_sync``
handshake           data, forward                          launched by the flops of ``held_data``
handshake           acknowledgement, backward              flops of ``acknowledge_sync``
event counter       count, forward                         flops of ``gray_sync``
two-flop            every bit, forward                     flops of ``sync_stage``
reset synchroniser  set inputs, forward                    the first stage, and the ``cdc_reset_sync`` and ``reset_tree`` flops set by the same net
==================  =====================================  ====================================

The bits of a FIFO pointer, of an event counter, and of a handshake's
request and data together must span less than the shorter clock period, from
the earliest arrival of any bit to the latest of any. A bit with several
launching clocks (a flop whose reset was turned into logic, for example)
keeps its widest range. The data of a handshake must settle no later than
the request's earliest arrival, because both leave on the same source edge.
A word of a distributed RAM FIFO is written one write-clock cycle before the
pointer step that publishes it (``cdc_fifo``), so it must settle within one
write period after the earliest arrival of any write pointer bit. nextpnr
gives no delay from the RAM's write clock, so the check takes the arrival at
the read register, which already holds the read address and RAM read, and
adds 0.823 ns, the WCK to F delay of speed grade 7 in the Trellis timing
database. The Bound column must equal the shorter of the two periods that
nextpnr was given, to 0.05 ns.

A missing or unreadable report or netlist, a report without the detailed net
timings, and a cell type on a path that the check does not know all fail the
check. Paths that start at a pin are interface paths and are left to the link
and SDRAM budgets below. The LOCK outputs of the PLLs, which nextpnr does not
time, count as a domain of their own (PLL in the table). The arrival times include no difference between the
clock trees of the two domains, which nextpnr does not relate, so the
check bounds the spread of bits within one crossing and never a path against
a clock period.

SDRAM clock phase
-----------------

Commands, addresses, byte masks and write data leave on ``clk_sdram``, and
the memory clocks them in on ``sd_clk``, which comes from ``clk_sdram_shift``
through an output register in its own I/O cell. Read data is captured in the
input registers on ``clk_sdram``, two cycles after the ``sd_clk`` edge that
launched it, so four cycles after the READ leaves its pin register. nextpnr does not
time the I/O registers, so this budget is worked by hand.

The budget counts every SDRAM output as an I/O cell register, and the
packed design has one on every pin that switches: ``sd_cs_n``,
``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_ba``, ``sd_a``, each of the
eight ``sd_dqm`` pins and each ``sd_dq`` pin, whose output and tristate
registers sit in the same cell. The DQ enables are registered active low
(``sd_dq_oe_n``) so that nothing lies between a register and its tristate.
``sd_cke`` is held high and leaves from the fabric as a constant, so it has
no timing. The pre-pack step ``flow/pin_registers.py`` moves these registers
into the I/O cells and stops the pack if any other SDRAM pin would be driven
from the fabric. Every figure below
except the period and the phase is assumed, the memory's from the device table
of the design specification (section SDRAM device) and the FPGA's and board's
to be checked against the data sheet and the board layout.

==========================================  ====================================  ======
Check                                       Arithmetic, ns                        Margin
==========================================  ====================================  ======
command setup at the memory                 3.5 phase - 0.5 skew - 1.5 tIS        1.5
command hold at the memory                  8 - 3.5 - 0.5 skew - 0.8 tIH          3.2
read setup at the FPGA (latest data)        16 - (3.5 + 4.0 tCO + 0.5 + 5.4 tAC   1.6
                                            + 0.5) - 0.5 tSU
read hold at the FPGA (earliest change)     (3.5 + 2.5 tCO + 0.5 + 8 + 3.0 tOH    1.0
                                            + 0.5) - 16 - 1.0 tH
==========================================  ====================================  ======

The assumed figures are an output delay of 2.5 to 4.0 ns for the SDRAM output
registers, 0.5 ns of skew between any two of them, 0.5 ns of board flight each
way, and an input register setup of 0.5 ns and hold of 1.0 ns. The memory's
tIS 1.5 ns, tIH 0.8 ns, tAC 5.4 ns and tOH 3.0 ns are typical of the 133 MHz
grade at CAS latency 3. The phase can be moved in steps of 7.5 degrees with
CLKOS2_FPHASE once the real figures are known.

Link timing budgets
-------------------

All four links run at 480 Mb/s a pair, so the unit interval is 2.083 ns. The
sender puts its forwarded clock edge in the middle of each bit, and the
receiver captures on that edge after a DELAYG in ECLK_CENTERED mode, which
gives the data the same delay as the edge clock's insertion. nextpnr does not
time the I/O registers, so the budget is worked by hand, as for the SDRAM.

We have no grade 7 data sheet figures for the high-speed I/O or the PLL.
Figures marked (A) below are assumed. The FPGA's pin figures are taken from
the examples in the ECP5 and ECP5-5G High-Speed I/O Interface technical note
(sections Receive Centered Interface and Transmit Aligned Interfaces), which
are given for the fastest grade at a 400 MHz edge clock, and we assume that
grade 7 at 240 MHz is no worse. The Trellis timing database for speed grade 7
gives the IDDRX2F a setup of 0.365 ns and a hold of 0.055 ns at its DI input
against ECLK, a 0.42 ns window at the cell. The pin figure below is wider,
because it must also cover the DELAYG match and the edge-clock tree. The
database holds no figure for either, nor for PLL jitter. The egress output
skew is the technical note's figure for an aligned transmitter, because the
data and the forwarded clock both leave through ODDRX2F and only the edge
clock of the clock ODDRX2F is moved by 90 degrees.

===============================================  ======  ========================
Item                                             ns      Source
===============================================  ======  ========================
unit interval                                    2.083   480 Mb/s
FPGA output skew, data to data and clock to      0.32    +-0.16, technical note
data, one bank                                           example (A)
skew between ECLK0 and ECLK1 of one bank         0.20    +-0.10 (A)
CLKOS phase error against CLKOP                  0.10    +-0.05 (A)
egress PLL jitter with a 5 MHz phase detector    0.25    peak to peak (A)
duty-cycle error of a 240 MHz edge clock         0.10    (A)
board skew, clock pair to any data pair          0.20    +-0.10, layout rule (A)
intersymbol interference and crosstalk           0.10    (A)
FPGA receive setup plus hold at the pins         0.64    0.32 + 0.32, technical
                                                         note example (A)
===============================================  ======  ========================

The egress links lose the first five items at the FPGA pins, so each data bit
is valid for 2.083 - 0.97 = 1.11 ns around its clock edge, 0.56 ns on either
side. After the board the query node sees 1.11 - 0.30 = 0.81 ns. The ingress
and return links are budgeted the other way round. We ask the flash
controller and the query node for the same 1.11 ns window at their pins that
our egress gives, and after the board our receiver sees 0.81 ns.

==============  =========  ===========  ==============  ======
Link            At sender  At receiver  Receiver needs  Margin
==============  =========  ===========  ==============  ======
egress A and B  1.11       0.81         0.64 (A)        0.17
ingress         1.11 (A)   0.81         0.64 (A)        0.17
return          1.11 (A)   0.81         0.64 (A)        0.17
==============  =========  ===========  ==============  ======

The margin of 0.17 ns in all, 0.085 ns on each side of the eye, is 8% of the
unit interval. It rests wholly on assumed figures, so the budget is not closed
until the grade 7 data sheet figures replace them. Two of them carry most of
the risk. The egress PLL jitter is charged at 0.25 ns, and the budget fails if
the real figure at a 5 MHz phase detector is above 0.42 ns. The skew between
the two edge-clock trees of an egress bank has no published figure at all.
The return link has one data pair, so its data-to-data skew does not count,
but we keep it at the same figure because the sender's clock-to-data skew
does.

The board rules that follow are these:

* Every data pair is matched in length to its link's clock pair within
  +-0.10 ns of flight time, about +-14 mm on an inner layer at 7 ps/mm (A),
  connectors and package included.
* The P and N traces of a pair are matched within 1 mm.
* The flash controller and the query node must each hold every data bit
  valid for 0.56 ns on both sides of the forwarded clock edge at their pins,
  and must capture a window of 0.81 ns or less.

Not yet settled
---------------

* The 90 degree edge clocks of the egress links have their own nets
  (``eclk_egress_a_shift`` and ``eclk_egress_b_shift``, each from its own
  ECLKSYNCB started by the link's STOP), but no FREQUENCY lines and no rows
  in the pin and bank plan's clock nets. The skew between a link's two edge
  clock trees is not checked.
* The SDRAM clock phase rests on the assumed figures above.
* The routed crossing check fails on the one-lane build and on the whole
  design routed on seed 2 (``runs/crossings-1-lane``). On the whole design
  the data of all eight handshakes that carry data settle after their
  request starts, by up to 4.0 ns. nextpnr times the OCEA pin of each 36-bit frame FIFO RAM on
  CLKA, the core clock, while ``egress_ram`` drives it from the egress side,
  so the check finds an unlisted crossing. Which clock the silicon uses for
  OCEA in the 36-bit mode is not known to us.
