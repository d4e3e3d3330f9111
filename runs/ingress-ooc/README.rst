Ingress out of context
======================

The ingress unit was synthesised, placed and routed alone, stripe FIFO
included, with Yosys 0.69 (``read_slang``, ``synth_ecp5 -nowidelut``) and
nextpnr-ecp5 0.11.1 (``--85k --package CABGA554 --speed 7 --out-of-context
--placer static``) on three seeds::

    FREQ=160 SEEDS="1 2 3" scripts/ooc.sh ingress \
        rtl/cdc/cdc_bit_sync.sv rtl/cdc/cdc_handshake.sv \
        rtl/cdc/cdc_event_count.sv rtl/common/ram_distributed.sv \
        rtl/common/fifo_distributed.sv rtl/ingress/ingress_pkg.sv \
        rtl/ingress/ingress_align.sv rtl/ingress/ingress_frame.sv \
        rtl/ingress/ingress_stripe.sv rtl/ingress/ingress_writer.sv \
        rtl/ingress/ingress_fifo.sv rtl/ingress/ingress.sv

The stripe FIFO is now ``ingress_fifo`` (it was ``cdc_fifo`` in the first two
builds below), so ``cdc_fifo`` is no longer in the list.

The target of 160 MHz is a third above the 120 MHz link clock, and it was
applied to the sdram clock as well. The budget is the specification's 2,500
LUTs and 4 block RAMs for ingress.

Result
------

The figures are from the build of the commit that registered the stripe
decision and the writer's output, run as above with ``OOC_DIR`` under
``build/``.

====  ===================  =================  =====================
Seed  ``clk_ingress`` MHz  ``clk_sdram`` MHz  At 160 MHz
====  ===================  =================  =====================
1     161.76               190.19             both pass
2     162.05               188.93             both pass
3     165.73               181.75             both pass
====  ===================  =================  =====================

Every seed gives the same use: 2,183 LUT4 (1,693 logic, 388 carry, 68 RAM and
34 RAM write), 2,013 flops and 4 DP16KD. From the seed 1 log::

    Info:     Total LUT4s:      2183/83640     2%
    Info:               DP16KD:       4/    208     1%
    Info: Max frequency for clock   'clk_sdram': 190.19 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'clk_ingress': 161.76 MHz (PASS at 160.00 MHz)
    Info: Max delay posedge clk_ingress -> posedge clk_sdram  : 1.17 ns
    Info: Max delay posedge clk_sdram   -> posedge clk_ingress: 1.45 ns

Both clocks meet the 160 MHz target on all three seeds, and the LUTs and RAMs
are inside the specification's 2,500 LUTs and 4 block RAMs. The margin is
small, 1.1% on seed 1 and 1.3% on seed 2.

Cause and fix
-------------

The first build reached 81.9 MHz on seed 1 with 2,829 LUTs. Its worst path
ran from the synchronised read pointer of the stripe FIFO through the Gray
decode and the full test into the writer's payload pop. The LUTs went mostly
to the writer's five-way mux of 72-bit FIFO words, a 32-word payload queue
and the aligner's search of all four nibble phases at once.

We then removed one worst path after another. The FIFO's ready and free count
now come from registers, which leaves its last word unused, and its RAM write
trails the accept by a cycle. The CRC-32 is computed per bit as the parity of
a fixed mask, which synthesises to three LUT levels instead of nine. The
writer tells where a plan's payload ends by a one-bit mark on each queued word
instead of counting words. Plans, the aligner's start search, the stripe
number arithmetic and the application of a CRC result each got a register
stage where a frame leaves room for one. The aligner steps through nibble
phases one at a time.

=============================  =====  ==================================
Build                          LUTs   ``clk_ingress`` MHz (seeds 1/2/3)
=============================  =====  ==================================
first                          2,829  81.9
after the register stages      2,244  135.6 / 156.5 / 149.0
the same, built again          2,232  156.6 / 149.3 / 143.7
decisions from registers       2,183  161.8 / 162.1 / 165.7
=============================  =====  ==================================

The third row is the parent of the commit that added ``ingress_fifo``, built
again from its own checkout with the command of the second row. Its RTL is
that of the second row, yet it gives 12 fewer LUTs and other seed figures.
We did not find the cause, and we compare the new build with the third row.

In the second build about 5 ns of the 6.4 to 7.4 ns paths was wire, and the
logic was five to six LUT levels. The worst endpoints were the stripe
decision (seed 1, ``reception.plan``), the framer's restart counter
(seed 2) and the writer's plan queue (seed 3). In the rebuilt parent they
were the aligner's lost-start test (seed 1, ``align.start_lost``) and the
framer's restart, reached from ``link_reset`` (seeds 2 and 3), with 4.7 to
5.1 ns of wire. We took a level or two off each of them rather than try
placement settings:

* The stripe state registers its header checks a cycle before the decision,
  which is safe because the previous frame's CRC result has been applied by
  then. The failure plan is picked by the length error alone, which never
  comes in the same cycle as a header.
* The writer's words leave through an output register, so the FIFO's accept
  no longer waits on the payload queue, and a plan ends once that register
  is empty. The skipped stripe numbers count outside the plan's reset.
* The aligner tests each nibble for idle and start once, as it enters the
  taps, and hands the framer the word's tests a stage after the word. The
  framer's CRC parities are taken over ``crc ^ word``, because a word bit's
  mask always equals the mask of the CRC bit in its place, which halves the
  inputs of every parity.
* The reset and freeze of the link side are registered once for the whole
  unit, and a skipped range of stripe numbers is handed to the Gray counter
  one event at a time instead of through a 32-bit waiting count.

The flops went up by 320, mostly for the registered header checks, the
output register and the extra aligner stage. The worst paths are now all in
the writer, with four to seven LUT and carry levels and 4.3 to 4.7 ns of
wire::

    seed 1  writer.out_valid -> payload queue count      1.93 ns logic, 4.25 ns routing
    seed 2  running -> writer.entry_done -> writer.head  1.50 ns logic, 4.67 ns routing
    seed 3  running -> writer.entry_done -> second.LSR   1.65 ns logic, 4.39 ns routing

All three run through the writer's plan and payload queues, whose shift is
still decided in the cycle it happens. A registered ``entry_done`` is the
next step if the margin is needed.

Not checked
-----------

* The pad gearing (``ingress_gearing``, DELAYG and IDDRX2F on each pair) is
  not in this netlist, because nextpnr's out-of-context mode has no pads. It
  was placed separately with the constraints file in a throwaway top, where
  nextpnr put all eight pairs in their bank 2 PIOs and the edge clock on bank
  2 ECLK0.
* The routed delays of the crossings were not checked against their bounds,
  because the crossing check is not written yet. nextpnr reports only the
  worst cross-domain paths above.
* One build of each seed was run, with no other unit around it. The earlier
  builds' figures are from their own runs and were not repeated.
* The stripe FIFO's commit pointer crosses in binary during a drain (clocking
  specification, section Clock crossings). Its bound, like that of the Gray
  pointers, is not checked on the routed netlist.

Fence word and a registered ``entry_done``
------------------------------------------

The fence word added 145 LUTs (2,328 in all) and two plan fields to every
entry of the writer's plan queue, and ``clk_ingress`` fell below the target on
all three seeds. The worst path of seed 1 started at ``running``, went
through the writer's ``entry_done`` decode and the plan count, and ended on
the clock enable of the queue's second entry::

    Source running_TRELLIS_FF_Q.Q
    Net running (56,42) -> (53,52)         1.26 ns
    Net fifo_commit (53,52) -> (53,56)     0.75 ns
    Sink writer.second_TRELLIS_FF_Q_1.CE   6.69 ns
    1.50 ns logic, 5.19 ns routing

Seed 3 ended on the same clock enable, from ``writer.out_valid``, and seed 2
on the payload queue count, from ``writer.out_valid`` through ``take``. The
fence logic itself was not on any of them. The extra fields and LUTs moved the
placement enough to push paths over the edge that had less than 2% margin
before.

``entry_done`` is now a register, loaded from the next values of
``finishing`` and ``out_valid`` and from the enable a cycle ahead
(``!freeze_seen``, which ``running`` registers). It is asserted in exactly the
cycles the decode was, so the FIFO words, their cycles and ``ing_ready`` are
unchanged. ``runs/ingress-ooc/entry_done_proof.sh`` proves the equality by
induction over every state of the writer, and it fails when the register is
loaded from the current enable instead.

The command was the one above, with ``SEEDS="1 2"`` and then ``SEEDS="3"``
so that no more than two processes ran at once.

====  =================  =================  =====================
Seed  Before (MHz)       After (MHz)        ``clk_sdram`` after
====  =================  =================  =====================
1     149.39             168.15             190.91
2     154.37             168.98             185.39
3     159.29             165.02             182.95
====  =================  =================  =====================

The build uses 2,340 LUT4 and 2,046 flops (12 LUTs and one flop more than
before) and 4 DP16KD. The worst paths after the change are still in the
writer, with 1.9 to 2.4 ns of logic::

    seed 1  payload read pointer -> data_mark -> payload queue count   5.95 ns
    seed 2  writer.gaps_written -> writer.step                          5.92 ns
    seed 3  reception.pending_named -> reception.named (LSR)            6.06 ns

The payload queue pop, decided from the queue's own head mark and ``take``,
is the nearest path to the target on seeds 1 and 2 of both builds. The
ingress testbench gave the same 11 passes and 6 failures before and after,
and the six top-level scenarios (``ci``, ``ingress_reset``, ``clock_stops``,
``sdram_reset``, ``ingress_resume`` and ``sdram_begun``) passed both times.
Lint is clean. One build of each seed was run, and the crossings were not
checked on the routed netlist.

Logic reset start value and the named count
-------------------------------------------

The ingress logic reset (``link_reset``) now starts asserted and is set by
``reset_ingress`` at once, and the stripe state's ``apply``, ``fail_open``
and ``state`` have start values. This cost 4 to 7 MHz on every seed, and seed
3 fell below the target. The logic reset itself was on none of the worst
paths. Seeds 1 and 2 now ended on the ``named`` count, whose saturating add of
``pending_named`` had become the flop's synchronous reset::

    seed 1  reception.pending_named -> reception.named (LSR)   2.52 ns logic, 3.56 ns routing
    seed 3  running -> writer.entry_done                       1.50 ns logic, 4.77 ns routing

The earlier build had the same ``named`` path as its worst on seed 3. We now
take the saturated sum when the frame is decided and keep it in
``pending_named``, so the apply only loads it. This is equal to the old sum,
because ``named`` changes only when a frame's result is applied, and the
previous frame's result is always applied before the next decision. A build
with the reset start values but no asynchronous set gave 161.84 MHz on seed 3,
so the set was not the cause of the loss.

The command was the one above, with ``SEEDS="1 2"`` and ``SEEDS="3"``, and
the baseline seed 3 was rebuilt from its own checkout and gave 165.02 MHz
again.

====  ============  ==================  ================  ===================
Seed  Before (MHz)  Reset values (MHz)  Sum moved (MHz)   ``clk_sdram`` last
====  ============  ==================  ================  ===================
1     168.15        164.47              171.47            174.06
2     168.98        162.50              168.44            179.40
3     165.02        159.44              164.93            171.06
====  ============  ==================  ================  ===================

The last build uses 2,340 LUT4 (as before), 2,045 flops and 4 DP16KD. Its worst path on seed 3 is the new sum itself, from
``gap_reported`` to ``pending_named``, with 2.66 ns of logic. One build of
each seed was run, and the crossings were not checked on the routed netlist.
