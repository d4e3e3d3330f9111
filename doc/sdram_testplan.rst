SDRAM unit test plan
====================

The sdram unit testbench stands in for everything around the ``sdram``
module. It plays ingress at the stripe FIFO, the core at the request, read
data and stripe event ports, and the oscillator domain that holds resets and
runs the ingress freeze. The memory is the timing-checking SDRAM model, which
stops the simulation on the first violated timing, so a run that ends with its
result line has kept every timing, refresh included. The crossings around the
unit are the design's own modules, wired as the ingress unit and the clocking
unit wire them: ``cdc_fifo`` for the stripe FIFO, ``cdc_handshake`` for the
tokens and the drain, ``cdc_reset_sync`` for the domain resets and
``event_gray_sync`` for the register counters. The testbench is written from
the interface specification, the unit interfaces and the clock and reset plan,
and it looks at the unit only through the ports of ``sdram``.

==========================================  ===================================
File                                        Content
==========================================  ===================================
``tb/sdram_unit/tb_sdram_unit.sv``          clocks, resets, the unit, the
                                            crossings, the SDRAM model on its
                                            board delay, pin and port
                                            monitors, the watchdog
``tb/sdram_unit/tb_ingress_side.sv``        stripe FIFO writer and token
                                            receiver
``tb/sdram_unit/tb_core_side.sv``           read requests and read data
                                            checks, stripe events, releases,
                                            counter crossings
``tb/sdram_unit/tb_sdram_unit_pkg.sv``      stripe records, buffer owners,
                                            image contents, random streams
``tb/sdram_unit/tb_sdram_unit_tests.svh``   the tests and their helpers
``tb/sdram_unit/sdram_faults.sv``           ``sdram`` with one fault planted at
                                            its ports, used to show that the
                                            checks fire
``tb/sdram_unit/run.sh``                    builds with Verilator, runs a set
                                            and prints the count
==========================================  ===================================

Running
-------

``tb/sdram_unit/run.sh`` builds and runs the CI set on three cores in about
45 seconds. It prints one line per run and ends with ``N passed, M failed``.
It exits non-zero when a run fails, the build fails or no run passed. A run
passes only with a zero exit, its ``RESULT ... pass`` line and no SDRAM model
message, so a crash, a model stop, a watchdog or a time-out is a failure. The
time-out is ten minutes of wall-clock time a run, thirty in the long set.
Logs go to ``build/tb_sdram_unit/logs/``.

===============  ==============================================================
Option           Effect
===============  ==============================================================
``--long``       the release set instead of the CI set
``--faults``     builds with ``sdram_faults`` and runs each planted fault
``--only TEXT``  only the runs whose names contain TEXT
``--jobs N``     runs in parallel and build jobs (3)
===============  ==============================================================

A single run takes plusargs: ``+test=NAME``, ``+seed=N``, ``+scale=N``
(sizes and counts of ``basic`` and ``random``), ``+read_delay_ns=X`` (10.4
late corner, 6.5 early corner), ``+window_us=X`` (measurement window of
``mixed``), ``+watchdog_us=X`` (20 ms of simulated time by default),
``+efficiency_floor=N``, ``+share_floor=N`` and ``+trace``, which prints every
request, read word, event, token and SDRAM command.

The bench
---------

=============  =========  ==========================================
Clock          Period     Use
=============  =========  ==========================================
sdram          8 ns       the unit, the stripe FIFO read side
sdram shifted  8 ns       the SDRAM model, 3.5 ns after the sdram clock
core           13.334 ns  the core ports
ingress        8.334 ns   the stripe FIFO write side, stops low on a
                          clock loss
osc            40 ns      reset holds and the drain handshake
=============  =========  ==========================================

The clocks start at different phases, so no two domains share an edge. Only
read data is delayed on the board, as in the top-level testbench. The model
runs with the 133 MHz grade figures (tRCD and tRP 20 ns, tRAS 44 ns, tRC and
tRFC 66 ns, tRRD and tWR 15 ns), which the specification says the
controller's cycle counts also cover. ``refresh_lapse_allowed`` is raised
with every sdram reset and lowered when the pins show LOAD MODE REGISTER.
Resets rise just after time zero so that the reset synchronisers see them
before the first clock edge. After a board reset the sdram domain leaves
reset at 1 us, the core at 2 us and ingress at 3 us.

Ingress side
~~~~~~~~~~~~

The writer sends each stripe as a start word with the token's buffer, the
image in frames of 128 words and an end word. It commits after every frame
and after the end word, as ingress commits a frame only after its CRC. Image
word ``k`` of stripe ``s`` is a hash of ``s`` and ``k``, so every word of
every stripe is different. A bad CRC at frame ``f`` writes part of that
frame, rewinds it and writes a drop word with cause 8 and frame ``f``. An
order error writes a drop word with cause 11 after the good frames. Causes 9
and 12 are drop words that stand alone, and a cause 9 is sent only when
ingress holds no token. The writer offers a word in a cycle with a set
probability, up to one word per ingress cycle (960 MB/s).

The writer keeps the buffer of a stripe that it drops after the start word
as a token, as the ingress unit does, so the unit must not hand that buffer
out again. Tokens are lost with the ingress side in every reset of it.

Core side
~~~~~~~~~

The core makes requests as lanes and the scheduler would. Each source and
stream is a channel with its own room, 128 words for a lane stream (its 2 KiB
region) and 64 words for the scheduler (source 8, stream 0), and a channel
never has more words requested and not yet used than its room. A request is
16-byte aligned, 1 to 32 words long and never crosses a 4 KiB boundary. When
a stripe is ready, its image is cut at random 16-byte boundaries into up to
ten spans, and each span is read in order by a random channel with random
request sizes. Lanes also send short patch fetches anywhere in a held image.
The used words leave a channel at a random rate. A buffer is released a
random delay after every read of its stripe has come back.

Every read word must belong to the oldest open request of its source and
stream, and carry that request's patch bit and ``last`` on its final word.
Every byte inside the image is compared with what was written at that
address of that buffer. Bytes past the image end in the last word are not
compared.

Resets and freezes
~~~~~~~~~~~~~~~~~~

A domain reset holds ``sdram_hold`` or ``core_hold`` for 64 osc cycles
through a ``cdc_reset_sync``. A freeze follows the clocking unit: the writer
is frozen and stops at a word boundary (or the ingress clock stops), the
drain is offered through the osc to sdram handshake, and after its
acknowledgement ingress is reset for 64 osc cycles and then released. The
core takes nothing while it or the sdram domain is in reset.

After each reset a transfer waits for the first cycle:

========  ========================================================
Reset     First-cycle access
========  ========================================================
ingress   a cause 9 drop word offered in the first ingress cycle
          out of reset, which must come back as a drop event
core      a read of a held stripe's buffer, offered in the first
          core cycle, with its data checked against the stripe
sdram     a read offered in the first core cycle (data not
          checked, the memory was lost), and a cause 9 drop word in
          the first ingress cycle
========  ========================================================

Expected outcomes
-----------------

Each stripe has a record with the reports it may get, and one report at most
is allowed.

===================================  ==========================================
What happened                        Expected report
===================================  ==========================================
end word committed                   ready, with the start word's buffer and
                                     the image length of the end word
drop word committed                  dropped with its cause and frame index
stripe open when the drain is        dropped with cause 10 and the number of
offered                              whole frames the sdram side can see
held by the core at a core reset     dropped with cause 14, after the reset
committed, ready not yet taken, at   ready, or dropped with cause 14. Once the
a core reset                         unit hands that buffer out, only cause 14
release taken at a core reset, no    dropped with cause 14 allowed, not
token for that buffer since          required
held by the core at an sdram reset   no report at all
any other stripe at an sdram reset   nothing, or dropped with cause 13
===================================  ==========================================

The stripe FIFO publishes committed words to the reader one per write clock.
After a clock loss, a frame that was committed just before the clock stopped
can therefore be partly visible, and the frame count is then expected to be
the visible bytes divided by 1,024, rounded either way. The testbench reads
the FIFO's published pointer to know what the sdram side can see, and a
stripe whose end or drop word was not published is expected as cause 10.

Checks
------

=======================  ======================================================
Check                    Rule
=======================  ======================================================
data                     every byte of every image read back equals what was
                         written, from buffer base plus image offset
order                    read words per source and stream in request order,
                         patch bit and ``last`` right
buffers                  a token is handed out only for a free buffer, ingress
                         never gets a token it holds, ready only for a
                         committed buffer, and at the end both buffers are
                         back with ingress as tokens
stripe reports           each stripe reported exactly as the table above, and
                         every required report arrives
timing and refresh       the SDRAM model, at most one refresh postponed, no
                         row open past tRAS maximum
reset pins               the SDRAM model stops on any command but NOP or
                         COMMAND INHIBIT once the sdram reset has been high
                         for 8 ns (one clock for the pin registers). In
                         ``cut_write`` and ``cut_read`` the pins show no
                         command and every DQ enable is off just after the
                         first sdram edge of the reset
initialisation           no token before the pins show LOAD MODE REGISTER
                         after a board or sdram reset
memory_lost              high within 3 core cycles of an sdram reset and for
                         as long as it lasts, never high without one, low at
                         the end
reset ports              at every core edge in a core or sdram reset,
                         ``request_ready``, ``read_valid``, ``event_valid`` and
                         ``release_ready`` low, with no cycle of grace. At every
                         sdram edge in an sdram reset no stripe word, token or
                         drain acknowledgement is taken
buffer_state             3 for a buffer held by the core for 64 core cycles,
                         0 or 1 for a buffer whose token is with ingress
shares                   under a saturated mixed load, write bursts and read
                         bursts each at least 40% of all bursts
efficiency               SDRAM_BUSY_CYCLES over SDRAM_CYCLES at least 80% on
                         512-byte reads and writes
counters                 over the window, SDRAM_CYCLES within 1% of the
                         cycles at the pins, SDRAM_BUSY_CYCLES within 3% of
                         the busy cycles at the pins, the burst counters
                         within 8 of the READ and WRITE commands
watchdog                 every test finishes within its simulated time limit
=======================  ======================================================

The shares and the efficiency are measured over a window of 100 us (2 ms in
the long set) once 64 KiB of the second stripe are in. The load counts as
saturated only if the stripe FIFO offered a word in at least 95% of the sdram
cycles and at least 24 reads were outstanding in at least 90% of the core
cycles, and the test fails otherwise.

Tests
-----

=======================  ======================================================
Test                     Content
=======================  ======================================================
``basic``                ten stripes at frame, burst and row boundaries (8 bytes to 64
                         KiB) and four random ones, through both buffers
``drops``                bad CRC with a rewind, order error, skipped stripe numbers,
                         a first frame with no token while the core holds both buffers
``freeze``               under a full read load: a register freeze in the middle of a
                         stripe, a freeze just after the end word, a clock loss in the
                         middle of a stripe, a clock loss after the last frame but
                         before the end word, and a freeze between stripes
``core_reset``           a core reset with reads outstanding and a stripe being
                         written, one with a held stripe read again in the first
                         cycle, and one with a ready event waiting
``sdram_reset``          an sdram reset with reads outstanding and a stripe being
                         written, then one while idle
``open_row_reset``       during traffic, a row that the pins opened after an AUTO
                         REFRESH and the model still shows open 6.5 us later,
                         then an sdram reset held for 16 us
``open_row_two_resets``  the same 5 us after the ACTIVE, then two sdram resets
                         of the usual length 20 us apart
``cut_write``            during traffic, an sdram reset asserted just after the
                         model has taken a WRITE, so its data beats are cut
``cut_read``             the same two cycles after a READ, with its data still
                         on the way
``mixed``                writes at full rate into one buffer and 512-byte reads of the
                         other from every source, for the shares and the efficiency
``random``               episodes of one to four random stripes with random failures,
                         rates and one random disturbance each (freeze, clock loss,
                         core reset or sdram reset)
``large``                a 64 MiB image in buffer 0 and a 16 MiB one in buffer 1,
                         written and read back whole
=======================  ======================================================

The CI set runs ``basic`` (two seeds), ``drops``, ``freeze`` (two seeds),
``core_reset``, ``sdram_reset``, ``open_row_reset``, ``open_row_two_resets``,
``cut_write``, ``cut_read``, ``mixed`` (two seeds) and ``random`` (four
seeds), alternating the late and early read delays. The long set runs
``basic`` at scale 8 and ``drops``, ``core_reset`` and ``sdram_reset`` with
three seeds, ``freeze`` with five, ``large``, ``mixed`` with a 2 ms window
and ``random`` at scale 4 with twenty seeds. It takes about six minutes on
three cores.

Planted faults
--------------

``run.sh --faults`` passes a run when the named check stops it and fails it
otherwise.

====================  ===============  ========================================
Fault                 Test             Caught by
====================  ===============  ========================================
``read_word``         ``basic``        data, one bit of the 1000th read word
``read_last``         ``basic``        order, ``last`` of the 500th word
``event_lost``        ``basic``        stripe reports, third event swallowed
``token_twice``       ``basic``        buffers, first token handed out again
``early_token``       ``basic``        initialisation, a token at 50 us
``buffer_state``      ``basic``        buffer_state, shown free throughout
``refresh``           ``basic``        the SDRAM model, two refreshes dropped
``drop_cause``        ``freeze``       stripe reports, cause 10 sent as 11
``accept_in_reset``   ``core_reset``   reset ports, ``request_ready`` in reset
``memory_lost``       ``sdram_reset``  memory_lost, the level never rises
``busy_count``        ``mixed``        counters, busy count stuck
``efficiency_floor``  ``mixed``        efficiency, the floor raised to 99%
``share_floor``       ``mixed``        shares, the floor raised to 51%
``watchdog``          ``basic``        the watchdog, cut to 50 us
``command_in_reset``  ``cut_write``    the SDRAM model, the last command
                                       before an sdram reset held on the
                                       pins through it
====================  ===============  ========================================

The last three change an expectation rather than the unit.

Status
------

Against the RTL as first run, the CI set gives 8 passed and 5 failed, and the
long set 14 passed and 26 failed. Every failure is one of the three reset
findings below, and every other check passes in every run, ``large`` (84 MB
compared) included. The mixed load measures 96.6 to 96.8% efficiency from
the unit's counters, within 0.1% of the pins, with shares of 49.8 to 50.1%
each way. These failures are in the unit:

* ``event_valid`` stays high through a core reset. A cause 14 drop, or a
  ready event that was waiting, is offered for about 195 of the 200 core
  cycles of the reset, so a core that takes events while it is in reset loses
  the stripe's close.
* ``request_ready`` stays high for the first three core cycles of an sdram
  reset, and a request taken then is silently dropped.
* ``read_valid`` stays high for one or two core cycles at the start of some
  sdram resets.

The unit sends no cause 13 report for a stripe that was being received or
was committed but not yet reported at an sdram reset (35 such stripes in the
long set). No document says which unit closes such a stripe, so the
testbench accepts silence and reports the count. ``memory_lost`` falls when
the sdram reset ends, before the controller has loaded the mode register,
which the unit interfaces allow. A short read can wait behind longer streams
for up to 17,240 core cycles (230 us, in ``large``), and the longest wait is
printed in every log. Nothing bounds it.

Not covered
-----------

* Bytes past the image end in the last 16-byte word, and the byte masks of a
  stripe's last burst, are not checked.
* The order of stripe events, the image length of a drop event and the frame
  index of causes 13 and 14 are not checked.
* The first read after an sdram reset has no data check.
* Resets never overlap (an sdram reset during a freeze, or core and sdram
  resets together).
* Ingress is played at the stripe FIFO, not through the ingress unit, so
  ``ing_ready`` pacing is not modelled and the writer may run faster than the
  link.
* The freeze is played by the testbench as the clocking unit does it, not by
  the clocking unit.
* Verilator has two states, so unknown values at the pins are not seen.
* Only buffer 0 is filled to 64 MiB, and no functional or line coverage is
  collected.
