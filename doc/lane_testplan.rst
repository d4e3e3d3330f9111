Lane unit test plan
===================

The lane testbench stands in for everything around one lane. It plays the
stripe scheduler (span commands, row counts and abort), the SDRAM controller
(read requests and read data) and the batch assembler (output words and batch
records), and it compares every batch the lane emits with the reference
model's decode of the same span, byte for byte. The cases are written by a
Python generator from the model before the simulation starts, so the
simulation itself needs no Python.

============================  ==================================================
File                          Content
============================  ==================================================
``tb/lane/gen_cases.py``      builds the columns, lays out the stream area and
                              writes one case file per case with the model's
                              expected output
``tb/lane/tb_lane.sv``        the testbench, with the SDRAM read model, the
                              span driver, the output checker and the watchdog
``tb/lane/lane_faults.sv``    a wrapper around ``lane`` that plants one fault,
                              used to show that the checks fire
``tb/lane/flag_mutants.sh``   runs the wide cases on lane copies that drop the
                              2\ :sup:`32` flag
``tb/lane/run.sh``            generates the cases, builds with Verilator and runs
============================  ==================================================

Running
-------

``tb/lane/run.sh`` runs the CI set. It prints one line per case and ends with
a line ``N passed, M failed``, and it exits non-zero when a case fails, the
build fails or the count line is missing. The CI set builds and runs in well
under two minutes on three cores.

================================  =============================================
Option                            Effect
================================  =============================================
``--long``                        adds the release set of random columns
``--seeds N``                     random columns in the release set (200)
``--seed N``                      stream area layout and back-pressure seed (1)
``--only TEXT``                   only the cases whose names contain TEXT
``--verbose``                     prints every error with its cycle
``--waves``                       writes ``build/tb_lane/waves.fst``
``--plant byte|discard|rows``     plants a fault in the first case that takes it
``--plant cause``                 expects the wrong cause (3 for 4, else 4) of
                                  the first failing span
``--fault NAME``                  builds with ``lane_faults`` and that fault
================================  =============================================

The release runs the long set with several seeds, for example
``tb/lane/run.sh --long --seeds 1000 --seed 2``. Everything generated goes to
``build/tb_lane/``.

Expected output
---------------

A case holds one stream area and a list of spans over the columns in it. The
generator places each column's streams at unaligned offsets with filler bytes
between them, in buffer 0 or 1 behind a descriptor of random size, so a lane
that reads one byte outside a stream sees wrong data. For each span the
expected batches come from ``orcmodel.vectors.expected_lane_output``, which
decodes the whole span with ``decode_span`` in one pass and cuts it into row
groups (``decode_dictionary`` for a dictionary batch). A failing span expects
the batches before the row group of the shortest failing prefix, then the
cause and that row group.

The case file is plain text read with ``$fscanf``. Each record starts with a
keyword:

============  =================================================================
Record        Fields
============  =================================================================
``case``      name
``rate``      rows and cycle bound of a rate case
``latency``   least and greatest read latency in cycles, in place of the
              profile's
``memory``    first byte address (hex) and word count, then one line of 32 hex
              digits per 16-byte word, byte ``k`` in bits ``8k+7`` to ``8k``
``span``      starts a span
``command``   the 23 command fields in the order of the lane specification's
              table, stream offsets and lengths as four values each
``rows``      count, then the row counts to offer
``trigger``   0 none, 1 abort after N output words, 2 abort after N read
              requests, 3 reset after N output words, 4 abort after N patch
              fetches, 5 abort after N LENGTH requests, 6 abort after N
              DICTIONARY_DATA requests, then N
``outcome``   cause (0 for success) and failing row group
``batches``   number of expected batch records, each a ``batch`` line (row
              group, rows, nulls, value bytes, flags, buffers) followed by
              ``buffer`` lines (kind, bytes) with 16 hex digits per 8 bytes
``end``       ends a span
``effort``    cycle estimate for the watchdog
``finish``    ends the file
============  =================================================================

Stimulus
--------

Every case draws a back-pressure profile from the seed and the case number.

=======================  ===================================================
Setting                  Values drawn from
=======================  ===================================================
``out_ready`` high       100, 95, 60 or 25% of cycles
``batch_ready`` high     100, 60 or 15%
``read_request_ready``   100, 70 or 30%, and low while 32 requests wait
read data stall          none, 5% or 40% of cycles
read latency             1 to 1, 8, 40 or 200 cycles per request
interleaving             whole requests, or words of different streams mixed
gap before a command     0 to 0, 3 or 20 cycles, also between row counts
=======================  ===================================================

A rate case draws nothing. Every ready is high, reads return after one cycle
with no stall and whole requests, and there are no gaps, so the lane runs as
fast as it can.

The SDRAM read model keeps one queue for each stream and destination (region
or patch RAM). Words of one queue come back in request order, while the queues
are served in random order, so requests of different streams are answered out
of order. We treat a patch fetch as its own queue because ``read_data_patch``
tells the lane where its words go. The model only ever returns words that
were requested.

Each case starts with a reset of 2 to 5 cycles, and in half of the cases the
first command is already offered during the reset. A command is offered once
the lane has become idle after the previous span, and its row counts follow
after acceptance. A dictionary batch command gets no row count, because the
lane takes its row count from ``dictionary_size``.

Checks
------

=============================  ==============================================
Rule                           Check
=============================  ==============================================
read requests                  16-byte aligned, 1 to 32 words, inside one
                               4 KiB page, patch fetches only on LENGTH and
                               DATA
stream bounds                  a request lies between the 16-byte word that
                               holds the span's position and the end of the
                               word that holds the stream's last byte
streams never read             PRESENT without ``has_present``, a stream whose
                               position equals its length, LENGTH and
                               DICTIONARY_DATA of a resident or oversize
                               dictionary, PRESENT and DATA in a dictionary
                               batch
buffer contents                every byte against the model, reported with
                               row group, kind, byte, row, expected and seen
buffer framing                 only the last word short, ``out_bytes`` 0 only
                               as the single word of an empty buffer, one
                               ``out_last`` per buffer, only the kinds of the
                               span (validity, offsets, values, or validity
                               and indices, or offsets and values)
batch records                  row group, rows, nulls, value bytes and flags,
                               and the record after the last word of each of
                               the batch's buffers
span end                       ``done_valid`` once, after every batch record,
                               with every row count taken, or ``done_failed``
                               with the model's cause and row group and no
                               record for the failing batch
abort                          no output word, batch record, read request or
                               ``done_valid`` from the cycle after the lane
                               sees ``abort``, then idle
return to idle                 ``command_ready`` within 64 cycles of the last
                               read word of an aborted or ended span, else
                               the case stops
after a span                   nothing from the cycle after ``done_valid``
                               until the next command
idle                           ``command_ready`` low while a span runs, and
                               never high while read words are still to come
                               (they would land in the next span)
reset                          from the second cycle of ``rst`` no ready,
                               valid or done output is high
valid/ready hold               an offered word, record or request stays
                               unchanged until it is taken (unit interfaces
                               document), except after an abort or span end
watchdog                       a case fails when it runs past 50,000 cycles
                               plus 40 times its effort estimate
rate                           a rate case fails when its span takes more
                               cycles than its bound, counted from the
                               command's acceptance to ``done_valid``
=============================  ==============================================

Cases
-----

The CI set is every case below. The release set adds the random columns.

=================================  ========================================  ===================================
Cases                              Stimulus                                  Checked
=================================  ========================================  ===================================
the model's standard cases         each standard column, one span over all   batches against the model, every
(``direct_random``,                its row groups and one from its middle    sub-encoding in writer-chosen mode
``dictionary_words``, ...)         row group                                 on LENGTH and DATA
``lengths_<kind>``,                the four RLE v2 sub-encodings forced on   each sub-encoding decoded in a
``codes_<kind>``                   LENGTH (DIRECT_V2) and on DATA codes      stream of its own, with nulls
                                   (DICTIONARY_V2)
``tail_split_*``,                  writer tail flushes, one row group a      seeks whose discard crosses a
``*_every_group``                  row, a span of up to three row groups     SHORT_REPEAT, DIRECT, PATCHED_BASE
                                   from every row group                      or DELTA header after a flush
``split_<stream>_<kind>``          positions restated from one or two run    discard across one and several
                                   headers earlier, checked against the      headers for SHORT_REPEAT,
                                   model first (a forced DIRECT run holds    PATCHED_BASE and DELTA
                                   512 values, too many to cross)
``split_present``                  PRESENT positions restated from earlier   byte-RLE discard across run headers
                                   byte-RLE runs
``present_discard_129_7``          a PRESENT position of 129 bytes and       the longest PRESENT discard
                                   7 bits
``all_null_*``,                    positions equal to a stream's end,        a stream at its end is never read
``trailing_nulls_after_flush``     including LENGTH after a 512-value flush
``*_layout_N``                     five small columns (all-null, one row,    the same column at other offsets
                                   tail flush, 129-byte discard) under four  and alignments
                                   more stream area layouts
``null_runs``, ``empty_strings``,  null runs, empty strings and an empty     empty values buffers, repeated
``all_empty``                      values buffer                             offsets
``long_strings``                   strings of 64 KiB and 256 B x 256         region wrap of DATA, long copies
``dictionary_4096_entries``,       dictionaries at the limits, loaded        loaded dictionary gather
``dictionary_16384_bytes``
``dictionary_4097_entries``,       one over a limit, plus a dictionary       dictionary-encoded batches, no
``dictionary_16385_bytes``         batch command                             LENGTH or DICTIONARY_DATA reads,
                                                                             the dictionary batch
``resident_*``                     two spans of one column, the second       no dictionary reads, same output;
                                   resident, once with a DIRECT_V2 span      also at 4,096 entries
                                   between
``patched_base_512_width32``,      512-value PATCHED_BASE runs of codes at   packed values of 2 KiB and 3.5 KiB
``..._width56``,                   32 and 56 bits with zero patches, and     through one region, patch fetch
``..._width24_patch8``             at 24 bits with 8-bit patches
``patched_base_512_width64``       width 64, which the model rejects         cause 1, then a good span
                                   because value and patch widths pass 64
``malformed_*``                    the model's malformed cases, causes 1     cause and row group, no record for
                                   to 6 and streams ending mid-run, each     the failing batch, idle, and a good
                                   followed by a good span                   span afterwards
``malformed_late_truncated_run``   LENGTH cut inside a run that starts in    four good batches, then cause 2 in
                                   row group 5 of a span from row group 1    row group 5
``wide_<stream>_<kind>``,          a length or code of 2\ :sup:`32` or more  two batches, then cause 3 or 4 in
``wide_base_<stream>_<kind>``      in each sub-encoding (table below)        row group 2, then good spans, and
                                                                             seeks that discard the wide value
``wide_dictionary_lengths``        a dictionary entry length of              cause 3 in row groups 0 and 4,095,
                                   2\ :sup:`32` + 1 at a load and in a       then a good span
                                   dictionary batch command
``abort_mid_span``                 abort halfway through the output words    quiet after abort, idle with no
                                                                             reads in flight, next span correct
``abort_dictionary_load``          abort after two read requests of a        the dictionary reloads correctly
                                   4,096-entry load                          in a later span
``abort_load_patch_fetch_*``,      abort of a load of 460 entries and        idle once the held-back words are
``abort_load_length_reads``,       16,270 bytes, whose LENGTH is a DIRECT    in, the dictionary reloads
``abort_load_dictionary_reads``    run and four PATCHED_BASE runs, when      correctly in a later span
                                   the first or fourth patch fetch, the
                                   first LENGTH request or the second
                                   DICTIONARY_DATA request is taken, reads
                                   held back 40 to 200 cycles
``load_end_slow_reads``            two loads of that dictionary with reads   the load's end and the next phase
                                   held back 40 to 200 cycles                under slow reads
``reset_mid_span``                 ``rst`` halfway through a span, next      ports quiet in reset, a command in
                                   command offered in the first cycle        the first cycle after it, next
                                   after it                                  span correct
``rate_lengths_0111``,             10,000-row DIRECT_V2 columns of lengths   cycles against the bounds given in
``rate_strings_1_2``               0, 1, 1, 1 repeating and of random 1-     the lane specification, and the
                                   and 2-byte strings, one span each         batches as in every case
``random_NNNN`` (release only)     random columns (shapes, nulls, encoding,  batches against the model over many
                                   sub-encoding mode, stride, alignment),    layouts and profiles
                                   one to five random spans, restated
                                   positions, occasional aborts and
                                   dictionary batches
=================================  ========================================  ===================================

The generator counts the shapes it has produced and stops with an error if
the CI set misses one: each sub-encoding on LENGTH and DATA, a seek across
each sub-encoding's header, a seek across several headers, a seek to a
stream's end, the 129-byte, 7-bit PRESENT discard, a PRESENT seek across
runs, a resident span, a dictionary batch, spans of several row groups, a
value of 2\ :sup:`32` or more in each sub-encoding on LENGTH and DATA, and a
seek that discards such a value.

Values of 2\ :sup:`32` and above
--------------------------------

The lane specification (section Decoding) fails a span with cause 3 on a
length of 2\ :sup:`32` or more and with cause 4 on such a code, and does not
check a value that a seek discards. The wide cases test both rules with
hand-made runs, since no column the writer produces holds such a value. Each
column has five row groups of eight rows and no nulls. Its LENGTH stream
(``lengths``) or DATA stream (``codes`` with a loaded 64-entry dictionary,
``oversize`` with 2\ :sup:`32` - 1 entries and dictionary-encoded output) is
a DIRECT run of 16 small values, the wide run from row 16, and a DIRECT run
of the remaining values. The low 32 bits of every wide value are a legal
length or code, so a lane that ignored the flag would decode row group 2
instead of failing it.

==============  ==========================  ==========================  ==========================
Wide run        ``lengths``                 ``codes``                   ``oversize``
==============  ==========================  ==========================  ==========================
SHORT_REPEAT    8 x 2\ :sup:`32`            8 x (2\ :sup:`32` + 2)      8 x (2\ :sup:`40` + 7)
DIRECT          width 40, value 5 is        width 48, value 5 is        width 64, value 5 is
                2\ :sup:`32` + 3            2\ :sup:`40` + 9            2\ :sup:`63` + 5
PATCHED_BASE    base 2, width 8, patches    base 1, width 4, patches    base 2\ :sup:`31`, width
                1 and 2\ :sup:`24` (28      2 and 2\ :sup:`28` (30      8, patches 2\ :sup:`20`
                bits) on values 1 and 5     bits) on values 1 and 5     and 2\ :sup:`23` (24
                                                                        bits), so value 5 passes
                                                                        2\ :sup:`32` by the carry
DELTA           3, 5, 6, 7, 8, then a       40, 42, 43, 44, 45, then    fixed, from
                delta of 2\ :sup:`32` - 1   a delta of 2\ :sup:`32`     2\ :sup:`32` - 6 in steps
                and then 0 (width 32)       - 1 and then 0              of 3
==============  ==========================  ==========================  ==========================

SHORT_REPEAT runs hold 8 values and the others 12. The
``wide_base`` cases add, for ``lengths`` and ``oversize``, a PATCHED_BASE run
with a base of 2\ :sup:`32` + 2 and a fixed DELTA run from a base of
2\ :sup:`32` + 4, where every value is wide. Each case runs four spans:

===================  ===========================================================
Span                 Expected
===================  ===========================================================
row groups 0 to 4    batches 0 and 1, then cause 3 (``lengths``) or 4 (codes)
                     in row group 2
row groups 0 and 1   both batches
row groups 3 and 4   position restated to the wide run's header with a discard
                     of 8, past the wide value. Both batches, except that a
                     DELTA or wide-base run fails in row group 3 with no batch,
                     because the value it starts on is wide too
row group 4          position restated to the wide run's header with a discard
                     of 16, across the whole wide run; one batch
===================  ===========================================================

The DELTA failure in row group 3 checks that a value after a discarded wide
one stays wide, because the lane forms DELTA values in 32 bits and these
values carry nothing out of their own step.

Two of the model's malformed cases cannot be given to the lane. A discard of
512 values does not fit the 9-bit ``rle_discard`` field and 8 bits do not fit
``present_discard_bits``, so those cases stay with the scheduler's cause 7
tests. No legal PATCHED_BASE run has 64-bit packed values, since the patch
width is at least 1 and the model rejects a value width plus patch width over
64 (cause 1), so the widest legal run here uses 56 bits. The 512-value runs
wider than 32 bits carry zero patches, because their codes must stay below
the dictionary size for the run to decode, and real patches are covered at
24 bits, in the standard cases and in the wide cases.

The lane specification also raises the flag on some values below
2\ :sup:`32`: a DELTA value after a wide one that falls back below
2\ :sup:`32`, every value of a DELTA run whose delta is 2\ :sup:`32` or more,
and a PATCHED_BASE value whose base or patched packed value is that large
while the sum is not (a negative base). The reference model does not flag
these, so no case holds one. The specification's wording leaves open whether
the first value of a DELTA run with such a delta is flagged.

Showing that the checks fire
----------------------------

Each check was run once against a bad input. The faults of ``lane_faults``
were each run on one case, ``--only lengths_direct`` (and ``--only
malformed_length_run_truncated`` for ``failing_record``).

=====================  ========================================  ============================================
Run                    Case                                      Result
=====================  ========================================  ============================================
``--plant byte``       ``lengths_delta``, first expected         ``row group 0 validity byte 0 (rows 0 to
                       validity byte flipped                     7): expected fe, seen ff``
``--plant discard``    ``split_lengths_delta``, ``rle_discard``  ``row group 2 offsets byte 4 (offset 1):
                       of the first span set to 0                expected 1d, seen 13``
``--plant rows``       ``lengths_direct``, one row count too     ``span succeeded after taking 12 of 13 row
                       many                                      counts``
``--fault``            ``misaligned``                            ``... is not 16-byte aligned``
``--fault``            ``crossing``                              ``... crosses a 4 KiB boundary`` and
                                                                 ``... outside ...``
``--fault``            ``before_position``                       ``PRESENT request ... outside ...``
``--fault``            ``short_word``                            ``short offsets word (7 bytes) without
                                                                 out_last``
``--fault``            ``skip_last``                             ``batch record ... before the last word of
                                                                 its validity buffer``
``--fault``            ``withdraw``                              ``out_valid word withdrawn or changed
                                                                 before out_ready``
``--fault``            ``early_ready``                           ``command_ready while a span is running``
``--fault``            ``stray_read``                            ``DATA request ... 1 cycles after the lane
                                                                 saw done_valid`` and ``command_ready with
                                                                 1 read words still to arrive``
``--fault``            ``failing_record``                        ``batch record (...) for the failing row
                                                                 group 0``
``--fault``            ``stuck_output``                          ``watchdog: case still running after
                                                                 150161 cycles (span running, ...)``
=====================  ========================================  ============================================

Every wide case was run with ``--plant cause`` and ``--plant discard``
(``--only`` and the case's name). The cause plant failed each of the 17 cases
on its first span, for example ``span failed with cause 3 in row group 2,
expected cause 4 in row group 2``. The discard plant clears the discard of
row group 3 and failed the nine cases whose span from row group 3 decodes
normally, either with the wide value's cause in row group 3 (SHORT_REPEAT) or
with the wrong rows (``row group 3 offsets byte 4 (offset 1): expected 17,
seen 07``). In the DELTA and wide-base cases that span fails at the wide
value with or without its discard, so the plant changes nothing there, and
``wide_dictionary_lengths`` has no discard. The span from row group 4 was
checked by setting its ``rle_discard`` to 0 in the 16 generated case files
that have one, and every case failed on it.

``tb/lane/flag_mutants.sh`` runs the wide cases against copies of the lane
with the flag dropped in one place each, and fails if a copy passes every
case. It was run on the committed lane:

=======================  ==========================================  ======
Copy                     Flag dropped                                Caught
=======================  ==========================================  ======
``no_flag``              every value                                 17
``no_field_big``         a packed field or patch of 2\ :sup:`32` or  9
                         more
``no_carry``             the carry out of the 32-bit sum             4
``no_result_big``        a PATCHED_BASE or DELTA base, or a delta,   4
                         of 2\ :sup:`32` or more
``no_previous``          a DELTA value after a wide one              5
``length_ignores_wide``  the length check of a row                   6
``code_ignores_wide``    the code check                              10
``load_ignores_wide``    the entry length check of a dictionary      1
=======================  ==========================================  ======

Before the ``wide_base`` cases and the span from row group 4 were added,
``no_result_big`` passed all 13 wide cases. A copy with a harmless edit
(``harmless``, a space added) passes all 17 cases and the script exits with
status 1.

The span outcome, buffer content, batch field, reset, abort and
span-without-buffer checks were seen to fail on the lane RTL itself. The rate
check failed on the lane before its DIRECT headers were read in one cycle,
where ``rate_lengths_0111`` took 50,360 cycles against its bound of 30,000
(``rate bound missed``).

Stream buffer testbench
-----------------------

``tb/cursor/tb_cursor.sv`` tests the lane's stream buffer alone: ``cursor``
with its ``cursor_buffer``, between an SDRAM read model and four chunk
consumers. A region is opened at a byte position in its stream, the cursor
asks for words, and each consumer pops chunks of its port and compares them
with the memory. Every memory byte is a hash of its address, so a word
written to the wrong place, a stale word and two halves swapped all show as
wrong data. The read model keeps a queue for each region, answers words of
one request in order and, in half of the drawn cases, mixes the queues word
by word. The patch fetch and rewind are left to the lane testbench.

``tb/cursor/run.sh`` builds the testbench, runs the cases, then builds three
copies of the RTL with a planted fault each and expects every copy to fail at
least one case. It prints a line per case and per plant and ends with
``N passed, M failed``. ``--random N`` sets the number of drawn cases (40) and
``--seed N`` their seed (1).

===========================  ===============================================
Case                         Content
===========================  ===============================================
``one_access_16_bytes``      a 512-byte DATA stream on a 512-byte boundary,
                             which must be asked for as one request of 32
                             words and arrives in 32 consecutive cycles
``copy_64_kib``              64 KiB through the copy port, reads answered
                             at once and the consumer always ready
``copy_64_kib_rate``         the same run must deliver at least 7.5 bytes a
                             cycle, the lane copying up to 8
``held_consumers``           three streams of 18 to 30 KiB whose consumers
                             stop for 3,000 of every 5,000 cycles while reads
                             keep arriving
``stream_ends``              an empty stream, a position at the end of its
                             stream, and a one-byte remainder
``random_N_direct``,         drawn streams of up to 3,000 bytes (40,000 in
``_load``, ``_codes``        every fourth case) with the routing of a
                             DIRECT_V2 span, a dictionary load or dictionary
                             codes, and drawn request ready (100, 70 or 30%),
                             latency (up to 0, 7, 39 or 199 cycles), read
                             stalls (0, 5 or 40%) and consumer pops (100, 90,
                             50 or 10%), with long holds in a quarter of them
===========================  ===============================================

================================  ==========================================
Check                             Fails when
================================  ==========================================
chunk data and order              a popped chunk differs from the memory at
                                  the port's next address, or a port gives
                                  more chunks than its stream covers
requests                          not 16-byte aligned, not 1 to 32 words,
                                  across a 4 KiB boundary, not the region's
                                  next word, or past the word that holds
                                  the stream's last byte
words asked for                   a region's requests do not add up to the
                                  words from its position to its end
reservation                       a region has more words requested and not
                                  yet consumed than its 128 words and its
                                  port's queue can hold
end of a case                     a chunk is still offered, a read is still
                                  owed, or the cursor is not idle within
                                  400,000 cycles
================================  ==========================================

============  ==================================================  ==============================
Plant         Fault                                               First failing case
============  ==================================================  ==============================
``room``      a region asks again below 100 reserved words        ``copy_64_kib`` (161 words
              instead of 64                                       requested and not consumed)
``busy``      a one-chunk port wins a chunk before its last one   ``held_consumers``
              is taken
``order``     the halves of an arriving word are written the      ``one_access_16_bytes`` (chunk
              wrong way round                                     0 is chunk 1's data)
============  ==================================================  ==============================

The run takes about a minute, most of it in the four builds. The copy port
gives 7.99 bytes a cycle in ``copy_64_kib``.
