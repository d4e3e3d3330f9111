Stripe close copies across link and core resets
===============================================

Cause
-----

Two ways were left for a stripe close copy to escape the rule that a copy
not yet sent on a reset link goes out as failed. A copy still in the
assembler's merge path when a link reset came was not counted as lost, since
its header had not reached the frame FIFO, and it entered the emptied FIFO
unchanged. A core reset kept the full staging slots of both links, so a close
frame staged before it started after the reset, and its ``close_sent`` event
cleared the flag of the newer copy in the FIFO. A link reset after that owed
no copy, and the newer copy was lost.

Fix
---

At ``link_down`` the assembler now marks a copy that has been pushed into the
path and not taken by the FIFO. It follows the first stripe close frame that
leaves that path, and if its status word says complete it sets the failed
bit, cause 15 and column 0 there and row group 0 in the next word. A failed
copy goes through as it was. In ``egress_link`` a FIFO reset now empties the
staging slots, keeping only a frame on the wire, and a close frame whose
first header step comes a cycle or more into the FIFO reset is not reported.

The first build of the change missed 100 MHz on assembler seed 3 (97.0 MHz),
on the path from a merge path's ``advance`` through the batch close end and
the priority chain of the table ports to the index table's write data. The
batch close now drives only the count table's write enable.

.. code-block:: text

   assembler seed 3: ERROR: Max frequency for clock 'clk': 97.04 MHz (FAIL at 100.00 MHz)
   assembler seed 3: Max frequency for clock 'clk': 113.95 MHz (PASS at 100.00 MHz)

Results
-------

``bash scripts/lint.sh`` was clean, ``make test-egress`` passed 5 of 5 and
``make test-top`` 9 of 9. The egress checker now requires one ``close_sent``
for each stripe close frame written since the last core reset and none for
an older one, and the ``resets`` case holds a close frame in a staging slot
of link A across the core reset. With the egress link of the parent commit
that case fails:

.. code-block:: text

   FAIL link A: close_sent at 392.729 us for the stripe close frame written at 358.113 us, before the core reset at 372.468 us

The assembler was run with ``scripts/ooc.sh`` and the file list of its
out-of-context record, and egress with the commands and ``clocks.py`` of its
record. The before column is the last close copy record.

==========================  ===========================  ===========================  =============
Figure                      Before                       After                        Target
==========================  ===========================  ===========================  =============
assembler, seeds 1, 2, 3    107.9, 111.7, 103.3 MHz      115.0, 110.0, 114.0 MHz      100 MHz, met
assembler LUTs, flip-flops  3,343, 4,639                 3,376, 4,649
egress A link, seeds 1-3    202.6, 211.5, not run MHz    189.5, 204.3, 195.4 MHz      160 MHz, met
egress B link, seeds 1-3    199.3, 192.1, not run MHz    194.9, 186.5, 187.6 MHz      160 MHz, met
egress core, seeds 1-3      186.5, 189.9, not run MHz    179.3, 184.6, 194.0 MHz      100 MHz, met
egress return, seeds 1-3    240.9, 263.1, not run MHz    263.0, 249.2, 248.9 MHz      160 MHz, met
egress LUTs, flip-flops     2,886, 2,136                 2,908, 2,136
==========================  ===========================  ===========================  =============

Not checked
-----------

* No committed test holds a copy in the merge path at a link reset. A
  throwaway simulation of the assembler alone, with link B's ``frame_ready``
  held low across a ``link_down`` pulse, gave the failed copy on B and the
  complete one on A, and the parent commit gave the complete copy on both.
* The rewrite sits between the path's output register and the frame FIFO's
  input register, a net that crosses the die in the whole design, and the
  whole design was not placed and routed again.
* A link reset that cuts a close frame already on the wire (a lost link
  clock) still counts that copy as sent.
