Rate runs
=========

The rate scenarios of the top-level testbench were run on the RTL of main at
61149de with the testbench of commit 512197b, Verilator 5.046, seed 1 and
random initial values. Each run sends three back-to-back stripes with the
sender at full link rate and a credit window of 64, and is checked frame by
frame against the model before the rate is judged. The sustained rate is the
middle stripe's encoded bytes over the time from the first close to the
second (top-level test plan, section Rate runs).

Simulation speed
----------------

A first ``rate_mixed`` run with three stripes of 1 MiB simulated 8.36 ms of
design time in 182 s, 46 us a second. On that figure three 48 MiB stripes,
about 0.45 s of design time, would take about 3 hours, and the measured speed
of the full-length run was 29 to 41 us a second on the shared machine. The
short runs below were made first, so that the flow and the checker were
proven before the long run started.

Short runs
----------

===================  ==========  =====  =========  ======  =======  ==========  =====
Scenario             Stripes     Ratio  Sustained  Target  Egress   First word  Pass
                                        MB/s       MB/s    payload  to last
                                                           MB/s     close MB/s
===================  ==========  =====  =========  ======  =======  ==========  =====
``rate_mixed``       3 x 1 MiB   1.133  427.7      320.0   538.9    382.7       yes
``rate_dictionary``  3 x 1 MiB   3.355  259.5      268.3   884.9    218.8       no
``rate_dictionary``  3 x 8 MiB   3.394  261.2      265.2   885.4    218.7       no
``rate_dense``       3 x 774 KB  2.669  324.8      320.0   875.0    262.8       yes
===================  ==========  =====  =========  ======  =======  ==========  =====

The ``rate_dense`` run uses stripes of about the size of design review row
25 (``--stripe-mib 0.745``, 781,189 bytes of stream area at most). It passes
by 1.5%, where that row's estimate was about 450 MB/s.

.. code-block:: text

   rate: 0xe00 116.0 7019.9 1035304 3472816
   rate: 0xe01 2316.1 11008.5 1035088 3472531
   rate: 0xe02 7000.2 14309.4 1035128 3475039
   rate: sustained 259.5 MB/s over 3988.7 us from the first close to the one
         before last, against 268.3 MB/s at a decoded ratio of 3.355
   rate: egress payload 884.9 MB/s in the same interval, 218.8 MB/s from the
         first ingress word to the last close
   rate: sdram 3105600 bytes written, 3522624 read, data on 46.3% and busy on
         47.0% of 1790575 cycles
     rate: sustained 259.5 MB/s is under 268.3 MB/s
   FAIL rate_dictionary: 1 problems

The dense dictionary column is paced by egress, and between the first two
closes the links carried 884.9 MB/s of payload against the 900 MB/s that the
requirements ask for. We looked at the arrival times of the frames in that
window. The links were never blocked by credit, yet each was idle for a whole
frame time at a time, 222 us on link A and 202 us on link B out of 3,989 us,
spread evenly over the window. Every such hole followed either a short data
frame, which ends a buffer, or a batch close:

===================  ====  ============  ===========  ===================
Run                  Link  Batch closes  Holes after  Holes after a short
                                         a close      data frame
===================  ====  ============  ===========  ===================
``rate_dictionary``  A     51            47           72
``rate_dictionary``  B     51            49           68
``rate_dense``       A     37            36           55
``rate_dense``       B     37            37           52
===================  ====  ============  ===========  ===================

So each 10,000-row batch costs each link about two and a half frame times
more than the design specification allows for (section Rates, Egress), where
a batch of this kind gives 935.1 MB/s with its frames back to back. Without
the holes the links ran at about 935 MB/s. The cost comes with every batch,
not with every stripe, and stripes of 8 MiB give the same 885.4 MB/s, so a
full-length stripe is not expected to hide it. A column that decodes to more
than about 2.75 times its size then falls short of 320 MB/s, and the dense
dictionary column misses its egress-paced rate by 1.5 to 3.3%. Where the holes come from (the lane between buffers and batches, the
assembler's merge or the frame FIFO) was not looked into. It is listed in the
known misses.

``rate_mixed`` is not paced by egress. Its links were idle for about 40% of
the window, so egress does not set its rate.

The SDRAM shares above count from power-up, so they include the start of the
run and the time after the last close. They are not the efficiency under
load that the design specification asks the full-length run to show.

Full-length runs
----------------

``make rate`` was started on the RTL of 61149de and writes to
``build/rate/tb_top/`` (``rate_mixed``, then ``rate_dictionary``;
``rate_dense`` was added to the target after it started). The
``rate_mixed`` scenario holds three stripes of 50,020,736, 49,866,552 and
49,996,768 image bytes, 146,372 ingress frames in all, generated in about a
minute. It passed, every frame checked against the model:

.. code-block:: text

   egress: 180988 frames, 378 batches checked, 3 stripes closed (0 failed)
   rate: 0xe00 116.0 211129.9 50020736 57557672
   rate: 0xe01 106387.2 316712.2 49866552 57341788
   rate: 0xe02 212330.8 380789.8 49996768 57621337
   rate: sustained 472.3 MB/s over 105582.3 us from the first close to the one
         before last, against 320.0 MB/s at a decoded ratio of 1.150
   rate: egress payload 543.1 MB/s in the same interval, 393.7 MB/s from the
         first ingress word to the last close
   rate: sdram 149884096 bytes written, 150522368 read, data on 78.9% and busy
         on 80.0% of 47600681 cycles
   PASS rate_mixed in 8963s

Each stripe began as soon as the previous close freed a buffer, and the next
stripe was written at full link rate beside the middle one. The SDRAM shares
count from power-up, so they include the idle start and end and are not the
efficiency under load. ``rate_dictionary`` at full length started after this
run, and ``rate_dense`` at full length was not run.
