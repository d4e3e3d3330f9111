Crossing check on the one-lane build and the whole design
=========================================================

We ran the routed crossing check first on a diagnostic build with one lane,
because it places and routes in minutes and holds every crossing of the
whole design. The lanes add core logic only. The RTL and constraints are
those of commit 61149de, with ``--detailed-timing-report`` added to
``flow/pnr.sh``, and the tools were Yosys 0.69 and nextpnr-ecp5 0.11.1:

.. code-block:: sh

   bash flow/pnr.sh --lanes 1 --seed 1
   python3 scripts/check_crossings.py --report build/top/lanes-1/seed-1/report.json \
       --netlist build/top/lanes-1/seed-1/penacova_top_routed.json

Routing took 68 s. The run itself failed on ``clk_sdram`` (96.0 MHz against
125), which does not affect the crossing figures.

Result
------

The check found 600 crossing endpoints and placed every one in the 65
entries of the table, apart from the four below. The report and the
netlist model agreed on the capture clock and launching clocks of every
timed register input. Every Gray pointer and event counter passes with a
wide margin, and so does the spread of every handshake.

=====================================  =======  ===========  ========
Bound                                  Entries  Worst ns     Limit ns
=====================================  =======  ===========  ========
FIFO pointer bits, spread              12       0.820        8.0
event counter bits, spread             9        0.679        8.3
handshake request and data, spread     9        2.549        8.3
distributed RAM words, latest          2        3.708        9.3
handshake data no later than request   8        7 fail       -
=====================================  =======  ===========  ========

Two things fail. Eight handshakes carry data (the drain handshake carries
none), and in seven of them the data settle after their request
starts, by 0.01 ns (egress A credits) to 1.0 ns (egress A
``STATUS_INTERVAL``). nextpnr takes no path constraint, so the placer has
no reason to keep the data beside the request::

   FAIL egress.gen_link[0].link_logic.interval_crossing request and data: data egress.gen_link[0].link_logic.interval_crossing.captured_data_TRELLIS_FF_Q_31 settles at 2.121 ns, after the request starts at 1.126 ns
   FAIL sdram.release_handshake request and data: data sdram.release_handshake.captured_data_TRELLIS_FF_Q settles at 2.222 ns, after the request starts at 1.593 ns

The destination takes the data two of its cycles after the request's first
flop can catch it, and the spread of request and data stays under 2.6 ns, so
these handshakes hold their data long enough. The rule of the clock plan is
stricter than that, and the check applies it as written.

nextpnr also times the OCEA pin of each 36-bit frame FIFO RAM against CLKA,
which is the core clock, while ``egress_ram`` drives it with the read-side
output enable from the egress clock::

   FAIL unlisted crossing egress.gen_link[0].link_logic.frame_fifo.memory.gen_block[0].memory.OCEA from egress A to core on net egress.gen_link[0].link_logic.frame_fifo.read_advance

If the RAM samples OCEA on CLKB in this mode, the path is false. If it
samples it on CLKA, the lower half of every frame word passes through an
output register enabled from another domain. We have not found which.

Checks of the check
-------------------

Broken copies of the inputs fail as they should.

==========================================  ===========================================
Input                                       Result
==========================================  ===========================================
report and table as they are                11 failures, the ones above
one write pointer bit of the stripe FIFO    the stripe FIFO write pointer fails, its
made to arrive at 9.5 ns                    bits differing by 8.696 ns against 8.000
the free-buffer token row taken out         three ``unlisted crossing`` failures, one
                                            for each part of ``ingress.token_handshake``
report without ``detailed_net_timings``     stops with exit 1 before any check
no report                                   stops with exit 1, ``no report``
==========================================  ===========================================

Whole design, seed 2
--------------------

The eight-lane design of the same commit was then routed on seed 2 with
``bash flow/pnr.sh --seed 2``, which ran the check itself. Routing took
8,675 s, and the run failed its clocks (core 66.5, sdram 98.9, ingress 118.5
and return 97.5 MHz against their targets). The check found 607 crossing
endpoints, all in the table apart from the same four OCEA pins, and the
same two kinds of failure. All eight handshakes that carry data now fail the
order, the worst by 4.0 ns (egress B ``STATUS_INTERVAL``, data at 5.707 ns
and request from 1.732 ns). Every spread still passes.

=====================================  ========  ========  ========
Bound                                  One lane  Eight     Limit ns
=====================================  ========  ========  ========
FIFO pointer bits, spread              0.820     0.787     8.0
event counter bits, spread             0.679     0.790     8.0
handshake request and data, spread     2.549     4.903     8.3
distributed RAM words, latest          3.708     4.026     9.6
handshake data no later than request   7 fail    8 fail    -
=====================================  ========  ========  ========

The limit column gives the limit of the worst entry on the eight-lane run.

Not checked
-----------

Hold and the skew between
the clock trees of two domains are not in the figures, and the 0.823 ns that
the check adds for a distributed RAM's write is the Trellis database figure,
not a routed one.
