Design review
=============

The plan was reviewed before design work by readers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. Each fault below has its failing case, the fix now in the
specifications, and the test or run that must cover it. Later findings on the
plan, and the places where the specifications depart from it, follow in the
same form.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - LENGTH values 5, 7, 7, 7 with a row-group boundary after the first 7.
       The writer records (O, 2), then flushes [5] as a one-value DIRECT run
       at O and the 7s as a repeat run behind it. A lane that discards only
       inside the run at O fails a good stripe or starts one value early.
       Byte-RLE flushes the same way, so a PRESENT discard reaches 129 bytes
       and 7 bits.
     - serious
     - Discarding continues across run headers until the count is used up,
       within the bounds derived in the design specification (section
       Seeking).
     - model seek tests, model decoder against pyarrow from every row group,
       lane split-run seek cases and a top-level split-run seek case
   * - 2
     - An all-null column has empty LENGTH and DATA streams and records
       (0, 0) in every row group. Reading a run header there fails the
       stripe. Trailing nulls after a full 512-value flush do the same.
     - serious
     - A stream is read only when a value is needed, and a position equal to
       the stream's length is valid.
     - model seek tests, model decoder against pyarrow from every row group
       and lane stream-end cases
   * - 3
     - Buffer B is free and ready is high. A one-frame stripe N+1 ends before
       ready falls, so N+2 is sent with no buffer and is lost or overwrites
       N+1.
     - serious
     - The buffer is taken at the stripe start, and the sender waits a
       turnaround after a stripe's last frame (interface specification,
       section Ingress-ready). A first frame with no token is dropped with
       cause 9.
     - stripe buffer model, ingress model turnaround test and top-level
       back-to-back one-frame stripes
   * - 4
     - With no pacing a stripe arrives at 470 MB/s, reads get 230 MB/s for
       107 ms, the stripe period grows to 187 ms and throughput falls to
       269 MB/s. The real need was 79% SDRAM efficiency, not 65%.
     - serious
     - Ingress-ready paces frames, and the arbiter alternates writes and
       reads when both wait, so each gets at least half.
     - full-length rate run with the sender at full link rate
   * - 5
     - The flash clock stops with 3 KiB in the stripe FIFO. The write
       pointer goes to zero while the read pointer stays, the reader sees a
       false fill, drains stale words and corrupts the next descriptor.
     - serious
     - Every dual-clock FIFO is reset on both sides together by handshake,
       and ingress leaves reset only after the sdram side has acknowledged
       (clock and reset plan, section Reset of one domain).
     - stripe buffer model, top-level clock stop with a full FIFO and
       domain reset tests
   * - 6
     - Egress A alone is reset at 10,000 frames sent against a limit of
       10,064. It then sends 10,064 frames into 64 free slots, and batch
       closes count frames that were lost.
     - serious
     - Each link has a credit epoch and a resynchronisation exchange, and
       stripes open on the link close as failed with cause 15.
     - egress credit model and top-level egress and query-node resets
   * - 7
     - A 512-byte access is 32 words of 128 bits, but one block RAM writes 36
       bits a cycle, so a single-RAM stream buffer takes 128 cycles an access
       and reads reach 300 MB/s against a 330 MB/s need.
     - serious
     - The four RAMs of a lane form one 144-bit stream buffer with a 2 KiB
       region per stream (lane specification).
     - stream buffer unit test and full-length rate run
   * - 8
     - A single-RAM lane output buffer gives 4 bytes a cycle, so two merge
       paths give 600 MB/s against 900 MB/s, and input falls to 213 MB/s at
       ratio 2.8.
     - serious
     - Two RAMs side by side per lane output buffer (72-bit port), 162 RAMs
       in all.
     - full-length rate run of a dense column
   * - 9
     - Streams 16 KiB apart share a bank, so emptiest-first reads issue
       back-to-back row changes in one bank that look-ahead cannot hide,
       leaving about 86% efficiency.
     - moderate
     - The read scheduler picks the emptiest stream buffer among streams
       outside the bank in use.
     - SDRAM efficiency from the full-length rate run
   * - 10
     - Egress waits at its limit and the last credit frame is lost. No
       further frame arrives to prompt a new credit, so the link stops for
       good.
     - serious
     - The query node repeats each link's limit at least every 20 us, and
       egress keeps the larger of its current and received limits.
     - egress credit model and a directed test that drops the last credit
       frame while egress is blocked
   * - 11
     - A PATCHED_BASE run of 512 values at width 32 fills a 2 KiB stream
       region before its patch list arrives, so the lane hangs. A corrupt
       width of 64 does the same.
     - serious
     - The lane fetches the patch list first, by a separate bounded read into
       its patch RAM (lane specification, section Decoding).
     - model run tests and lane PATCHED_BASE cases at widths 32 and 64
   * - 12
     - A corrupted egress frame had no defined outcome, and its credit could
       leak.
     - serious
     - Frames carry per-link sequence numbers, credits count discarded
       frames, a gap fails the stripes open on that link, idle status frames
       expose a lost final frame, and close records travel on both links.
     - egress credit model and egress checker fault tests
   * - 13
     - The clock stops just after a stripe's last frame, before the end word
       has reached the sdram side. The freeze discards a complete stripe.
     - serious
     - The write side freezes, the sdram side drains to the frozen pointer
       and commits a complete stripe before both FIFO sides reset together,
       and the sender keeps its clock 2 us after a stripe's last frame.
     - stripe buffer model and a directed clock-stop test
   * - 14
     - A stripe dropped for an ingress CRC error was reported to neither end.
     - serious
     - Every ingress drop sends a failed stripe close record with its cause,
       and every ingress frame carries its stripe number, so a stripe whose
       first frame, or every frame, was lost can still be named.
     - ingress model fault tests and stripe buffer model

Departures from the plan
------------------------

Rows 24 to 30 review the rebuilds of the lane, the batch assembler and the
stripe scheduler for area. In them the first column gives the change and the
case worked through it, and the second the severity, the fix and the test or
run that must cover it. Lane figures come from the lane testbench on the
committed lane, with its profile fixed at one-cycle reads and no
back-pressure unless a row says otherwise, so a lane in the device can only be
slower.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - No.
     - Departure
     - Reason
   * - 15
     - Ingress frames carry 20 bytes of framing, with the stripe number and
       frame index in every frame.
     - A drop can then be reported for a stripe whose first frame, or every
       frame, was lost (finding 14). Eight pairs still carry 470.7 MB/s of
       payload, 47% over 320 MB/s.
   * - 16
     - Egress data frames carry the low 12 bits of the stripe number. Close
       records carry all 32 bits.
     - Stripe, row group, column and buffer kind then fit one header word,
       which keeps egress framing at 24 bytes. Data frames come only from
       stripes in the two buffers, so 12 bits cannot alias.
   * - 17
     - Batch and stripe close records are sent on both links, each a counted
       frame of its own link.
     - Each link's copy follows that link's own data frames, so each link
       shows its own completeness, and a lost copy is covered by the other
       (finding 12).
   * - 18
     - A credit limit crosses from the return domain to an egress domain by
       handshake, not as a Gray-coded counter.
     - A credit frame can raise the limit by many frames at once, and a Gray
       code is safe only for steps of one.
   * - 19
     - The return domain has no bit in DOMAIN_RESET. It is reset alone by the
       loss of its forwarded clock.
     - The register write that would reset it arrives through it.
   * - 20
     - A stripe has at most 64 columns and 4,095 row groups, and a larger one
       fails with cause 7.
     - The egress header has 6 bits of column index and 12 bits of row group,
       and row group 4,095 names the dictionary batch.
   * - 21
     - Each lane has a patch RAM of 32 entries of 64 bits, built from
       distributed RAM.
     - It holds a PATCHED_BASE patch list (finding 11) without adding block
       RAMs.
   * - 22
     - The SDRAM clocks, command, clock enable and ``sd_ba[0]`` sit in bank 8
       and the byte masks in banks 0 and 1, the other way round from the
       plan. ``sd_ba[1]`` sits with the address in bank 4.
     - Each byte lane then has its DQ and DQM on neighbouring balls, and the
       whole command group sits on the bottom edge with the address. The
       constant ``sd_cke`` takes AD3, the one ball without I/O registers, so
       every pin that switches has its register in its I/O cell (pin and bank
       plan, section Changes from the plan).
   * - 23
     - Each egress PLL has a second 240 MHz output, 90 degrees later, on an
       edge clock of its own that drives only the forwarded clock pin.
     - The forwarded clock edges must sit in the middle of the data eyes,
       and the clock pin's gearing register cannot shift by half a bit on the
       data edge clock (clock and reset plan, section PLL settings).
   * - 24
     - The lane decodes one value at a time, and every DIRECT header waits for
       the sequential multiplier. A DIRECT_V2 column whose lengths repeat 0,
       1, 1, 1 is written, by pyarrow as by the reference model, as a
       one-value DIRECT run and a SHORT_REPEAT for every four rows. 10,000
       rows then have 12,500 LENGTH and 7,500 DATA bytes (2.0 a row) and
       decode to 48,754 bytes, ratio 2.44, so 320 MB/s needs 160 M rows/s,
       0.267 rows a cycle in each of eight lanes. The lane after the RLE
       rebuild took 50,365 cycles for them (0.199 rows a cycle) with one-cycle
       reads and no back-pressure, so eight lanes gave 119 M rows/s and
       238 MB/s, 26% short. The lane before the RLE rebuild took 37,865 cycles
       (0.264), also just short.
     - Serious, fixed. Four rows took 20 cycles: 10 in the length check
       waiting for the count times width product, 3 skipping the DIRECT run's
       padding, a cycle for its second header byte, 2 run headers and 4
       values. Both bytes of a DIRECT header are now taken in one cycle, the
       sequential multiplier is ready once its width bits run out (one cycle
       at width 1), and the run's last value moves the read pointer past the
       padding. Four rows now take 8 cycles, and the lane testbench's rate
       case on this column takes 20,360 cycles (0.491 rows a cycle) against
       its bound of 30,000 (0.333), where the lane before the fix took 50,360.
       Eight lanes then give 295 M rows/s, 1.84 times the need, without a
       MULT18X18D. Covered by that rate case and the full-length rate run.
   * - 25
     - The same lane rate meets the 256 KiB floor of the span target in a
       stripe that projects one column of the rate table's worst kind. With 1-
       and 2-byte strings at 21,116 encoded bytes per 10,000-row group, 37 row
       groups make 781,292 bytes, which are cut into spans of 13, 13 and 11
       row groups for three lanes. At the 25,660 cycles a row group of row 26
       the longest span takes 4.45 ms. The next stripe is written in 1.66 ms
       at 470.7 MB/s and decodes on three other lanes, so the two buffers pass
       2 x 781,292 bytes every 6.11 ms, 256 MB/s, 20% short. At the plan's one
       row a cycle the span took 1.73 ms and the pair 461 MB/s.
     - Serious, fixed. The floor is now 64 KiB (``MIN_TARGET`` of the
       scheduler and the design specification, section Descriptor and spans),
       and the scheduler testbench's target case checks that bound.
       This stripe then has a target of 97,662 bytes and eight spans of at
       most 5 row groups, 1.71 ms, while the next stripe is written in
       1.66 ms, so it passes at about 450 MB/s. A 4,096-entry
       dictionary load (0.16 ms, row 27) adds 27% to a 64 KiB dictionary span,
       which still decodes at 2.8 times the egress-paced need. Covered by a
       top-level rate run of back-to-back stripes of this one column.
   * - 26
     - The lane specification's 0.48 rows a cycle, and its margin of 1.8
       times, were measured before the RLE rebuild added the sequential
       multiplier. On the committed lane 10,000 random 1- and 2-byte strings
       (21,116 encoded bytes, 963 DIRECT runs) take 25,660 cycles, 0.39 rows a
       cycle, against 20,845 cycles before, about 5 cycles more per DIRECT
       run. For this column 320 MB/s needs 151.5 M rows/s. One lane gives 29.2
       M rows/s, so the column needs six lanes, and a 48 MiB stripe of it is
       cut into eight spans of 6 MiB, which give 234 M rows/s, 1.54 times the
       need. The design specification's rate table and section Lanes still
       give one row a cycle a lane, 600 M rows/s and 3.75 times.
     - Minor, open. Both documents must carry the committed lane's figures,
       and the lane's rate cases must be rerun after every decoder change.
       Covered by lane testbench rate cases, with cycle bounds, on the columns
       of rows 24, 26 and 27. The case of this row decodes another draw of
       10,000 random 1- and 2-byte strings (20,929 encoded bytes, 928 DIRECT
       runs) against the rate table's 29.2 M rows/s a lane (25,685 cycles).
       It took 25,089 cycles before the fix of row 24 and takes 15,092 (0.66
       rows a cycle) after it.
   * - 27
     - Checked, and holds. A PATCHED_BASE run wider than 24 bits takes two
       extractor operations a value (512 codes take 1,463 cycles at width 32
       and 956 at width 24), but no valid stripe holds one. A packed width
       over 24 needs values of 2\ :sup:`24` or more, so either a length over 16
       MiB, which takes 2.1 M cycles to copy, or more than 2\ :sup:`24`
       dictionary entries, whose distinct strings alone need 50,265,600 of the
       stream area's 50,331,648 bytes, too few left for their lengths and
       codes. A dictionary of 4,096 entries of 1 to 3 bytes (11,798 bytes)
       loads in 11,722 cycles and then decodes 0.75 rows a cycle. Its rows
       take 2.0 encoded bytes and decode to 7.0, ratio 3.5, so egress paces
       the column at 128 M rows/s, 0.214 rows a cycle a lane, and a 256 KiB
       span with its own load still runs at 0.70, 3.3 times that. Just before
       a region asks again, 63 words are reserved and at most 32 are in
       flight, so the 31 buffered words last 62 cycles at 8 bytes a cycle. The
       request in flight left 64 cycles earlier, so reads that return within
       126 cycles keep a copy at full speed. With read latencies spread over 1
       to 300 cycles, 200-byte strings still ran at 4.9 bytes a cycle, 9 times
       the 0.53 that a lane needs at 320 MB/s.
     - None needed. Covered by the lane PATCHED_BASE cases at widths 32, 56
       and 64, the lane dictionary cases and the full-length rate run.
   * - 28
     - Checked, and holds. A lane output buffer is four 1 KiB frame slots with
       at most two frames ready. In the worst case on eight lanes a lane
       writes 1.56 offset bytes a cycle (4 a row at 0.39 rows a cycle), so an
       offsets slot fills in 656 cycles. A path needs about 127 cycles a
       frame, so a lane waits at most for four frames of other lanes on each
       path and one batch close that empties both paths, about 650 cycles, in
       which the spare slot takes its offsets. The committed assembler was run
       alone with eight lanes writing 10,000-row batches of 1.5-byte strings
       and the frame FIFOs always ready. Saturated, the two paths carried 15.0
       bytes a cycle (1,127 MB/s), and 952 MB/s with 1,000-row batches, above
       the 914 MB/s that the links carry then. With each lane offering a word
       on 19% of cycles (912 MB/s offered) they carried 889 MB/s, and the
       lanes were held back in 2.3% of the cycles in which they offered a
       word. With both links stalled for 10,000 of every 40,000 cycles, each
       stall stopped the lanes once their slots were full, and traffic resumed
       after every one (845 MB/s saturated, 75% of 1,127).
     - None needed. Covered by the full-length rate run of a dense column and
       a top-level case that holds both links without credit.
   * - 29
     - A lane's row counts are fetched two at a time (one 16-byte unit), and
       only when the lane holds none. Every fetch costs at least one 64-byte
       burst, because read beats outside a request are dropped. The worst
       legal stripe, 64 columns of 4,095 row groups, then takes 131,040
       fetches and at least 8.0 MiB of bursts, where the design
       specification's section SDRAM reads eight counts in each 64-byte read,
       2.0 MiB. The extra 6.0 MiB a stripe is 40 MB/s at 320 MB/s, so that
       stripe needs 81% SDRAM efficiency instead of 77%, over the 80% design
       figure.
     - Moderate, fixed. A read now takes the units from the lane's next entry
       to the end of its 64-byte block, or to the span's last entry, and the
       lane keeps up to eight counts in distributed RAM (design
       specification, section Descriptor and spans). A span of N row groups
       from entry e of a block takes (e + N + 7) / 8 reads, rounded down. In
       the worst legal stripe with every row group selected a column has at
       most nine spans, and its 4,095 entries lie in at most 513 blocks, so
       a column takes at most 513 + 8 reads. The stripe takes at most 33,344
       reads and 2.04 MiB of bursts, and needs 77% SDRAM efficiency again.
       Skipped row groups cut more spans, and every span reads at least once,
       so a stripe that skips every other row group still takes 131,072
       one-unit reads (8.0 MiB), as before. Such a stripe leaves half of its
       stream bytes unread, and its SDRAM need, with the column and position
       entries that each span command reads, has not been worked through.
       Covered by the scheduler testbench's row count read check in every
       case that runs to its end, its cases ``row_counts_4095`` and
       ``row_counts_mid_block``, and ``SDRAM_READ_BYTES`` from a full-length
       rate run of the worst legal stripe.
   * - 30
     - Checked, and holds. One reader serves the checker, cutter, issuer and
       row counts, row counts first. A row-count fetch that arrives during the
       other stripe's checking pass is taken once the job being issued has
       gone out, and a request is offered only while at most 32 words are
       outstanding, so at most 96 descriptor words (1,536 bytes) return ahead
       of it. At 470 MB/s (800 MB/s less the lanes' 330) that is 245 core
       cycles, and with about 40 cycles of request, crossing and return and
       about 11 for each of seven other lanes' fetches of up to four units,
       about 360 by this estimate, which no run has measured. A lane's next
       fetch starts when the last count of its store moves into its count
       register, so it has at least one row group's decode in which to
       arrive. A 650-row group, below which the specification already lets
       credits pace dense columns, takes at least 1,668 cycles, 4.6 times the
       wait. A span command waits the same way, against the decode of a
       span of at least 64 KiB (row 25). Its bytes reach the lane through
       the 128-bit read path at most 16 bytes a cycle, so it takes at least
       4,096 cycles, 11 times the wait.
     - None needed. Covered by the full-length rate run of the worst legal
       stripe, which overlaps a checking pass with decoding.
   * - 31
     - The clock stops 120 words into the third frame of a stripe, while the
       second frame's words, committed after its CRC, are still being
       published one Gray step per link cycle. The drain stops at the
       published pointer, and the cause-10 drop names frame 1 where two
       frames had checked.
     - Minor, fixed. After a freeze the stripe FIFO's read side takes the
       binary commit pointer, which is static by then (clock and reset plan,
       section Clock crossings). Covered by the ingress testbench case
       ``clock_stop_mid`` and its check that the binary pointer never moves
       while it is used.

Status of covering tests
------------------------

The status is that of the suites in CI and of ``make model`` on the commit
named in the README's status section. A listed miss is a case that runs and
fails, recorded in the known-misses list.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Test or run
     - Status
   * - model seek tests (the 5, 7, 7, 7 tail flush, a 129-byte PRESENT discard, all-null columns, trailing nulls after a full flush)
     - passes
   * - model run tests (512-value PATCHED_BASE and DIRECT runs at widths 32 and 64)
     - passes
   * - model decoder against pyarrow from every row group
     - passes
   * - ingress model fault tests (CRC, lost, reordered and skipped frames, turnaround, clock loss)
     - passes
   * - egress checker fault tests (flipped bit, dropped and duplicated frames, lost final frame, old epoch, resynchronisation)
     - passes
   * - descriptor model checks
     - passes
   * - stripe buffer model (``make model``)
     - passes, 2.7 M states
   * - egress credit model (``make model``)
     - passes, 2.1 M states, with one stripe only
   * - lane testbench cases (split-run seeks for every sub-encoding, stream-end positions, PATCHED_BASE at widths 32, 56 and a corrupt 64, lengths and codes of 2\ :sup:`32` or more in every sub-encoding and discarded by seeks)
     - passes, 112 of 112 CI cases and 312 of 312 in the long set. Before
       the cases with values of 2\ :sup:`32` or more, 495 of 495 passed with
       400 random seeds and 1,095 of 1,095 with the release's 1,000 seeds and
       layout seed 2.
   * - ingress testbench: back-to-back one-frame stripes at the turnaround and a first frame inside it (cause 9)
     - passes
   * - ingress testbench: clock stop 2 us after a stripe's last frame (stripe committed) and mid-stripe (cause 10)
     - passes
   * - ingress testbench: ingress reset through the freeze handshake, and a stripe start in the first cycle after each reset
     - passes
   * - sdram testbench: sdram and core domain resets alone in mid-traffic, and an access in the first cycle after each
     - passes
   * - sdram testbench: alternation and efficiency on a saturated mixed 512-byte load
     - passes, 49.8 to 50.1% each way, 96.6 to 96.8% busy
   * - egress testbench: a lost credit frame while egress is blocked, recovered by the 20 us repeat
     - passes
   * - egress testbench: egress link resets, a core reset and resynchronise commands mid-traffic
     - passes, 5 of 5 in CI and 8 of 8 in the long set with seeds 1, 3 and 4
   * - top-level CI scenario (small stripes, stalls, a CRC fault, a clock stop, a register access, an egress reset)
     - passes
   * - scheduler testbench: spans, row counts, lane choice, failures and a case for each descriptor rule
     - passes, 61 of 61
   * - scheduler testbench: row count reads per 64-byte block, a 4,095-row-group span and spans from every entry of a block (row 29)
     - passes
   * - stream buffer unit test at 16 bytes a cycle
     - passes, 45 of 45 (``tb/cursor/run.sh``). One 512-byte access is asked
       for as one request and taken in 32 consecutive cycles, and the copy
       port gives 7.99 bytes a cycle.
   * - top-level split-run seek, back-to-back stripes, clock stop with a full stripe FIFO, query-node reset
     - the 13 release scenarios pass (``tb/top/run.sh --release``), outside CI
   * - full-length rate run with the sender at full link rate
     - built as ``make rate``. Three 48 MiB stripes of mixed DIRECT_V2 and
       DICTIONARY_V2 columns, sent at full link rate, sustain 472.3 MB/s
       (427.7 MB/s with 1 MiB stripes), and every frame checks. The SDRAM
       efficiency under load is not recorded yet (run record Rate runs).
   * - full-length rate run of a dense column at ratio 2.8
     - three 774 KB stripes of 1- and 2-byte strings (ratio 2.67) sustain
       324.8 MB/s with 875 MB/s of egress payload. Each link idles for a
       frame time after the last frame of a buffer and after a batch close,
       so a column above a ratio of about 2.75 misses 320 MB/s (known
       misses).
   * - lane testbench rate cases with cycle bounds (rows 24, 26 and 27)
     - the cases of rows 24 and 26 pass, at 20,360 of 30,000 and 15,092 of
       25,685 cycles. The dictionary column of row 27 has no lane rate
       case. At the top level ``rate_dictionary`` runs it and sustains
       259.5 MB/s against its egress-paced 268.3 MB/s with 1 MiB stripes and
       261.2 against 265.2 with 8 MiB stripes, a listed miss.
   * - top-level rate run of back-to-back one-column stripes (row 25)
     - ``rate_dense`` with stripes of that size (``--stripe-mib 0.745``)
       sustains 324.8 MB/s against 320 MB/s, where the row estimated about
       450 MB/s.
   * - place and route of the whole design
     - placed on three seeds, routing not finished on any (``runs/top-pnr-8-lanes/``)
