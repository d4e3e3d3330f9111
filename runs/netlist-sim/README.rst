Top-level testbench on the synthesized netlist
==============================================

The requirements ask at a release for the smoke test to pass on the
synthesized netlist and for a short four-state run in Icarus to show no
unknown control output after reset. Both now run from ``tb/netlist/run.sh``
(``make netlist-smoke`` and ``make four-state``), on the netlist that
``flow/synth.sh`` writes for commit 61149de. The netlist runs section of the
top-level test plan describes the flow and its cell models.

Synthesis
---------

``TMPDIR=/tmp bash flow/synth.sh $PWD/build/top`` took 467 s (1.7 GB peak)
and gave 52,615 LUT4, 51,328 TRELLIS_FF, 6,120 CCU2C, 652 TRELLIS_DPR16X4,
160 DP16KD, 64 TRELLIS_IO and the 52 clock and I/O primitives that the RTL
places itself. No IOLOGIC cell is in the netlist, because nextpnr makes
those. The 160 DP16KD come in five modes:

=====  ======================  =======  =================  ==========
Count  Widths (write, read)    Output   Write mode         Placed by
=====  ======================  =======  =================  ==========
8      36, 36                  OUTREG   normal             RTL
20     36, 36                  NOREG    (write-only port)  Yosys
32     36, 18                  NOREG    (write-only port)  Yosys
96     9, 9                    NOREG    read-before-write  Yosys
4      18, 18                  NOREG    read-before-write  Yosys
=====  ======================  =======  =================  ==========

Every block RAM has its resets tied low and port B never writes. Every
flip-flop has ``GSR`` disabled, and every distributed RAM has an undefined
``INITVAL``.

Build problems and their fixes
------------------------------

Yosys's DP16KD is an empty blackbox, so we wrote a behavioural model. Its
TRELLIS_IO model drives its pad through a check of ``T`` against ``z``,
which Verilator refuses at the top level::

  %Error-UNSUPPORTED: build/netlist/penacova_top.v:234379:6: Unsupported: tristate in top-level IO: 'T'

The netlist writer now turns the 64 pads back into BB, whose model in
``tb/ecp5`` is the one the RTL runs use.

With Yosys's models the Verilator build of the whole design took 7 minutes
and 4.8 GB to write 269 MB of C++, and its two ``-Os`` units had compiled for
5 minutes without finishing when we stopped it. Most of it is the three mux stages of each LUT4, which Verilator
keeps as variables (over 560,000 references to them). With lean two-state
models of the logic cells the C++ shrinks to 183 MB. One 2.7 MB unit then
compiles in 7.4 s at ``-O0`` and 14.9 s at ``-O1``, so the build now
compiles separate units at ``-O1``, and at ``-O0`` for the start-up code.

Icarus 13 was stopped after 25 minutes elaborating the unflattened netlist.
A test module with 50,000 instances of a one-flip-flop module did not
compile in 5 minutes, while 50,000 ``always`` blocks in one module compiled
in 66 s. With Yosys's models flattened into one module (474,236 cells, 37 MB
of Verilog) Icarus was still building after 18 minutes, 89% of the
``perf`` samples in ``dll_target::find_signal``, which searches a scope's
signals one by one. Split into one module per unit by ``submod``, the
netlist builds in about a minute, and that is what ``make four-state`` uses.

Results
-------

====================================  =======================  ======  ==========
Run                                   Result                   Build   Simulation
====================================  =======================  ======  ==========
``smoke``, RTL, Verilator             pass                     70 s    5 s
``smoke``, netlist, Verilator         pass                     570 s   13 s
``smoke``, netlist, read delay 2 ns   fails, as it must        (same)  9 s
``startup``, split netlist, Icarus    fails (known miss)       54 s    268 s
``startup``, ``flash_cs_n`` undriven  not caught (known miss)  54 s    271 s
====================================  =======================  ======  ==========

On the netlist the smoke scenario gives the same checker summary as on the
RTL, and the simulated run ends at 214.6 us in both::

  egress: 166 frames, 26 batches checked, 2 stripes closed (0 failed), 0 resync leftovers accepted, sync frames A 1 B 1
  registers: 23 reads as expected, 0 not checked after a core reset, 0 wrong or missing
  PASS smoke: 0 problems

The bad input was the SDRAM read data delayed by 2 ns instead of 10.4 ns
(``+sdram_read_delay_ns=2``), which the RTL is known to fail. The netlist
build closed both stripes with cause 7, and the checker failed the run::

  egress: stripe_close (stripe 256): expected a complete stripe: StripeClose(stripe=256, status=1, cause=7, column=0, row_group=0, batches=0, rows=0)

Four-state run
--------------

The ``startup`` scenario sends no stripe. It reads ID and SCRATCH once link A
syncs, holds ``reset_n`` low for 2 us, and reads ID and ``STATUS_INTERVAL``
once link A syncs again. On the RTL in Verilator it passes and ends at
62.4 us. On the split netlist in Icarus the first sync frames arrive at
25.6 us (25.4 us on the RTL), then::

  ERROR 45587.292 ns link A: unknown data 0000010x
  ERROR 45620.625 ns link A: frame discarded (crc) after sequence 4294967295
  FATAL: tb/sdram_model/sdram_model.sv:175: sdram_model: 113882.2 ns: unknown command: CKE 1, CS# 0, RAS# x, CAS# x, WE# 1

The ID read sent at 25.9 us is never answered. A dump of the nets between
units shows the first unknown values at 0.62 us, in the scheduler and lane 3
among others. Some bits between units are undriven from time zero. One of
them, bit 1 of ``scheduler.lane_tag[3]_LUT4_D_Z_LUT4_Z_D``, is driven by a
TRELLIS_FF in the netlist before the split, and after the split it sits on a
port that ``submod`` made inout in both units that use it (259 such ports in
all). Running ``opt_clean`` before ``submod`` left them inout. In the
planted netlist ``flash_cs_n`` has no driver, but after the split the
control unit drives it through a new output port, so that case cannot show
the check working either. Yosys's ``check`` on the split netlist, flattened
again, then confirmed that the split loses drivers, while the netlist before
the split has none missing::

  Warning: Wire penacova_top.\_07823_ is used but has no driver.
  Found and reported 167 problems.

The unknown values of this run therefore come from the split, and say
nothing about the design.

Giving the IDDRX2F model's output registers their configuration value of
zero did not change the result, and we kept the change because it matches
the device. The unknown-output check now also starts at 20 us when
``led[0]`` has not risen, so that an unknown ``led[0]`` cannot keep it off.
With both changes the top-level CI scenarios pass 9 of 9 and the self-test
(``tb/top/run.sh --loopback``) 10 of 10, its ``unknown`` plant caught in
Icarus.
Both cases are listed as known misses. The next step is a split that keeps
every driver, checked with ``check`` as above before any run, or an Icarus
that looks signals up faster on the netlist flattened into one module.

Not checked
-----------

* The smoke test uses the project's lean models of LUT4, LUT2, TRELLIS_FF
  and TRELLIS_DPR16X4, not Yosys's. They were read against Yosys's models
  but not compared with them in a simulation.
* The DP16KD model was checked only through these runs. No unit test
  compares it with the device, and the modes that the netlist does not use
  have never run.
* The unknown-output check starts 2 us after ``led[0]`` first rises, so the
  first 12 us after power-up are not checked.
* The netlist is the one before nextpnr. Packing, the I/O registers that
  ``flow/pin_registers.py`` moves into the I/O cells, and routing delays are
  not simulated.

Rerun on the repaired RTL
-------------------------

``make netlist-smoke`` was run again from a clean clone of commit e65d1a2,
whose RTL is that of c71226c. It synthesized in 452 s, and the build and the
``smoke`` run then took 504 s and passed:

.. code-block:: text

   PASS smoke in 504s with the build
   1 passed, 0 failed

The four-state run was not repeated on this netlist.

Rerun after the link reset repairs
----------------------------------

Both runs were repeated on snapshots of commits f4bb443 and 7ec852e
(``git archive``, with ``build/`` empty). Synthesis took 363 s and 426 s.
The smoke test passed on both netlists, and the four-state run failed both
of its cases in the listed way: unknown words in the status frames of both
links from 45.6 us, no register read answered, and ``flash_cs_n`` never
reported unknown in the planted run. From the run at 7ec852e:

.. code-block:: text

   PASS smoke in 473s with the build
   netlist_smoke: 1 cases pass, none fails
   FAIL four_state in 268s with the build: FAIL startup in 215s (simulator exit 1, checker exit 1)
   four_state: 0 cases pass, 2 fail as listed misses (four_state, four_state_undriven)
