# penacova-orc

penacova-orc is the SystemVerilog image of an eight-lane ORC string-column
decoder on a Lattice LFE5U-85F (speed grade 7, CABGA554). It takes
uncompressed ORC stripes of up to 48 MiB on an eight-pair LVDS link, buffers
them in 128 MiB of 64-bit SDR SDRAM, decodes DIRECT_V2 and DICTIONARY_V2
string columns with all four RLE v2 sub-encodings, and sends Arrow-layout
batches out on two eight-pair LVDS links, at a sustained 320 MB/s of encoded
data. The query node returns credits and register commands on a one-pair
return link.

## Documents

| Document | File |
|---|---|
| Design specification: units, data flow, spans, seeks, rates and sizes | `doc/specification.rst` |
| Interface specification: ports, frames, descriptor, registers, SDRAM map | `doc/interface.rst` |
| Unit interfaces: stripe FIFO, request, read, frame FIFO and command words | `doc/units.rst` |
| Lane specification | `doc/lane.rst` |
| Protocol specification: stripe buffers and egress credits, as model-checked | `doc/protocols.rst` |
| Clock and reset plan, with every clock crossing | `doc/clocking.rst` |
| Pin and bank plan | `doc/pins.rst` |
| Design review | `doc/design_review.rst` |
| Test plans | `doc/*_testplan.rst`, `doc/vectors.rst` |
| Known misses | `tests/known_misses.rst` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one folder per unit, top level in `rtl/top/penacova_top.sv` |
| `constraints/` | the constraints file (`penacova.lpf`) |
| `flow/` | synthesis, place and route and their checks |
| `model/orcmodel/` | the Python reference model |
| `tb/` | testbenches, the SDRAM model and behavioural models of the ECP5 primitives |
| `murphi/` | the two protocol models |
| `tests/` | model tests, planted bugs, known misses |
| `scripts/` | checks and runners |
| `runs/` | records of the runs that decided something |

## Build and test

The tools are the ones installed on the project's machines: Yosys 0.69 with
`read_slang` built in, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13 and Python 3.11. `make model` needs rumur from Debian
(`apt-get install rumur`). `build/` may be a link to a cache folder.

```sh
make setup   # Python virtual environment with pyarrow, pytest and docutils
make test    # the CI test command
```

`make test` runs `scripts/test_all.sh`: the model's pytest suite (with the
pin check and the pyarrow cross-check), the document check, Verilator lint of
the whole design, the lane, stream buffer, ingress, SDRAM model, sdram unit, scheduler,
egress and top-level testbenches, the planted bugs, and synthesis and packing
of the whole design, which starts first and runs beside the rest. A suite passes
when its failures are exactly the cases listed in `tests/known_misses.rst`.
`.ci/run` installs what the tests use and calls `make setup` and `make test`.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models (rumur, C compiled with `-O2 -mcx16`), five-minute limit each |
| `make synth`, `make pack` | synthesis of the whole design, then packing for the device |
| `make boot` | golden and update images from a routed configuration, laid out in the 16 MiB flash image and checked (`GOLDEN_CONFIG`, `UPDATE_CONFIG` select the configurations) |
| `make pnr SEEDS="1 2 3 4"` | place and route of the whole design on each seed, side by side, with router1 on one thread each (placement takes about 18 minutes; at c71226c routing took 1 h 30 min on seed 2 and 1 h 40 min on seed 1, and at 7ec852e 1 h 8 min on seed 3 and more than 3 h 36 min on the others, and `PNR_TIME_LIMIT` stops a seed at 330 minutes by default). After routing it runs the pin, timing and crossing checks and draws the placement |
| `make netlist-smoke` | the top-level `smoke` scenario in Verilator on the synthesized netlist, which is synthesized first when `build/top` holds none from the same sources (about 10 minutes with the build, 8 more when it synthesizes) |
| `make four-state` | the top-level `startup` scenario in Icarus on the flattened netlist, with the unknown-output check, and the same run with `flash_cs_n` left undriven, which must be caught (about 9 minutes, both cases listed as known misses) |
| `make rate` | three back-to-back 48 MiB stripes of each rate scenario in the top-level testbench, judged against 320 MB/s or the egress-paced rate (`STRIPE_MIB` for smaller stripes; half a day to a day) |
| `make coverage` | Verilator line coverage of `rtl/` over the CI top-level scenarios and every unit testbench, per file and in total against 90% (`JOBS` sets the parallel jobs) |
| `make release` | synthesis, place and route, models, the netlist runs, the long testbench sets, the rate runs and coverage |

Each testbench also runs alone, for example `bash tb/lane/run.sh --long`.

Synthesis runs `synth_ecp5` in two halves around `flow/lone_resets.py`, which
gives flip-flop groups of 16 or fewer with one clock and one synchronous reset
their reset through logic, because nextpnr places only one LSR net in a logic
tile. `flow/pnr.sh` writes each cell's bel before routing
(`flow/placed_cells.py`), so a run whose routing never ends still leaves its
placement picture.

## Status

The test figures below come from commit 7ec852e, the last commit to change
`rtl/`, whose CI run (`.ci/run` on a clean clone with an empty HOME) passed
all 13 suites in 10 min 17 s on 2026-12-23. The release set of the top-level
testbench, line coverage, the models and the netlist runs were run on
snapshots of the same commit. The routed figures come from the layout of
7ec852e (`runs/top-pnr-link-resets/`), where seed 3 routed and seeds 1, 2
and 4 had not finished, and from that of c71226c (`runs/top-pnr-repaired/`),
before the link reset repairs. The other
place-and-route and out-of-context figures from the runs named in the table,
which say which commit they built. Every failing case is in
`tests/known_misses.rst` with its reason. That list holds no CI case. It
holds the two cases of the four-state run, one rate run and three failures
of the routed crossing check, all outside CI.

### Met

| Item | Figure | Where it comes from |
|---|---|---|
| Interfaces, data formats, pin, bank and clock plan | frozen in the documents above | `doc/` |
| Pin check against the Trellis database | 134 port bits on 163 balls pass; seven mutated constraint files each fail | `scripts/check_pins.py`, `tests/model/test_pins.py` |
| Reference model | 576 pytest tests pass, including the pyarrow cross-check and the boot image layout checks | `make test-model` |
| Stripe buffer protocol model | passes, 2,743,112 states, with the fence word built (rumur 2025.02.02; 66 s when rerun at 7ec852e) | `make model`, `runs/models/` |
| Egress credit protocol model | passes, 2,089,115 states, one stripe, with a resynchronise command resetting the link's frame FIFO (43 s when rerun at 7ec852e) | `make model`, `runs/models/` |
| SDRAM model checks | 45 of 45, with a command taken while the controller is in reset stopping the run | `tb/sdram/run.sh` |
| sdram unit testbench | 17 of 17, with sdram resets while a row is open and resets that cut a WRITE or a READ | `tb/sdram_unit/run.sh` |
| ingress unit testbench | 18 of 18, with fence words checked after every reset and `aligned` checked during clock stops | `tb/ingress/run.sh` |
| stream buffer unit testbench | 48 of 48, with a 512-byte access taken at 16 bytes a cycle and 7.99 bytes a cycle out of the copy port; its three planted faults are caught | `tb/cursor/run.sh` |
| lane unit testbench | 117 of 117, with aborts of a dictionary load while patch-list, LENGTH and DICTIONARY_DATA reads are in flight (long set 312 of 312 on the RTL before the fence merge) | `tb/lane/run.sh` |
| Lane rate on the worst DIRECT_V2 length pattern (0, 1, 1, 1) | 20,360 span cycles for 10,000 rows against a bound of 30,000 | `tb/lane/run.sh`, case `rate_lengths_0111` |
| scheduler unit testbench | 61 of 61 | `tb/scheduler/run.sh` |
| egress and control unit testbench | 6 of 6, with a drained register reset of link A whose drain falls a link cycle before the reset while a counted frame waits behind credit, `EGRESS_A_FRAMES` checked against the counted frames on the wire (seen failing on the RTL before the mend), and frames lost to a resynchronise command checked against the command | `tb/egress/run.sh` |
| Top-level testbench | the 24 CI scenarios pass: start-up from random flip-flop values on eight seeds with nothing closed before the first stripe, board resets of 2 us under a 2 us credit pace, of 3 us with a row open, of 150 us with a row open (no row open past tRAS maximum) and of 3 us right after a WRITE (no command taken while the controller is in reset), sdram resets with a stripe begun or waiting, the rest of a stripe after an ingress reset, clock stops that cut a stripe in frame 1 with `INGRESS_DROPPED` read, close copies in the merge path at a link reset and in a staging slot across a core reset, lanes aborted during a dictionary load, a burst of egress resets, `led[1]` and `STATUS` during a clock stop, a resynchronise command while a stripe's close copy is queued behind the frame on the wire, and an egress reset while a held stripe's frames wait behind blocked links (the last two seen failing on the RTL before the mends). The self-test with its 9 plants passes (commit f86d14c). The release set (13 longer scenarios and every CI scenario but `ci`, 36 runs) passed 36 of 36 on a snapshot of 7ec852e | `tb/top/run.sh --ci`, `--loopback`, `--release` |
| Verilator lint of the whole design | clean, 58 files | `scripts/lint.sh` |
| Planted bugs | 3 of 3 caught (a fourth row is equivalent and listed as such) | `tests/planted/bugs.tsv` |
| SDRAM pin registers | every SDRAM pin that switches has its register in its I/O cell; only the constant `sd_cke` leaves from the fabric, and the pack fails on any other SDRAM pin in the fabric | `flow/pin_registers.py`, `runs/sdram-pins/` |
| Synthesis and packing of the whole design | 52,664 LUT4, 6,126 CCU2C, 51,379 flip-flops and 160 DP16KD at 7ec852e; packs into 86% of the slice halves | `make pack` |
| Timing out of context, a third above each clock | lane 99.1 to 106.7 MHz against 100 (seed 4 misses by 0.10 ns); ingress link clock 164.9 to 171.5 against 160; sdram 168.2 to 173.2 against 167; scheduler 111.3 and 114.1, assembler 108.3 to 116.0 (7ec852e) and control 104.8 to 116.1 against 100; egress links 177.8 to 195.5 against 160 (94331f3, the last change to egress) | `runs/*-ooc/`, `runs/top-pnr-link-resets/`, `runs/sdram-pins/`; the sdram figures are from the commit that added its pin reset copies, whose record is its commit message |
| Whole design routed | the RTL of 7ec852e routes on seed 3 in 1 h 8 min and its bitstream packs; the oscillator and both egress links meet their clocks there, and nextpnr printed no hold violation. Seeds 1, 2 and 4 were still routing after about 3 h 36 min. The RTL of c71226c routed on seeds 1, 2 and 4 and met the core and ingress clocks on seed 4 | `runs/top-pnr-link-resets/`, `runs/top-pnr-repaired/` |
| CI | `.ci/run` on a clean clone with an empty HOME: 13 suites pass in about 10 minutes (10 min 17 s at 7ec852e) | `.ci/run` |
| Smoke test on the synthesized netlist | the `smoke` scenario passes in Verilator on the netlist of 7ec852e (426 s of synthesis, then 473 s of build and simulation); on the netlist of 61149de it was seen failing with the SDRAM read delay at 2 ns | `make netlist-smoke`, `runs/netlist-sim/` |
| Line coverage | 98.0% of the lines of `rtl/` (5,250 of 5,358) over the CI top-level scenarios and every unit testbench, against 90%, on a snapshot of 7ec852e | `make coverage`, `runs/coverage/` |
| Rate with short stripes | three stripes of mixed DIRECT_V2 and DICTIONARY_V2 columns sustain 427.7 MB/s (1 MiB each), and three of 1- and 2-byte strings 324.8 MB/s (774 KB each, design review row 25), against 320 | `make rate STRIPE_MIB=1`, `runs/rate/` |

### Open

| Item | State |
|---|---|
| Routed timing of the whole design | no seed meets every clock, so the release rule is not met. On seed 3 of 7ec852e the core reaches 67.8 MHz against 75, sdram 89.0 against 125, ingress 98.5 against 120 and return 111.5 against 120; seeds 1, 2 and 4 of 7ec852e had not finished routing, so the committed seed 2 has no figures for this RTL. On seeds 1, 2 and 4 of c71226c the sdram clock reached 88.6 to 100.6 MHz and the return clock 98.3 to 115.2, and seed 4 met the core and ingress clocks. The worst paths are the scheduler's lane reset ORed into each lane's clear across the die, the stripe FIFO's unregistered block RAM output, the ingress dropped-stripe counter, and the return receiver's idle search. Hold: nextpnr printed no violation, but we have not shown with a planted violation that it analyses ECP5 hold times. `runs/top-pnr-link-resets/`, `runs/top-pnr-repaired/` |
| Area | 68,000 LUT sites against the requirements' 53,500. Each lane is about 6,300 against 5,100, the scheduler 4,300 against 3,000 and the assembler 3,600 against 2,200. `runs/top-pnr-8-lanes/` |
| Timing margins | out of context the lane misses 100 MHz on seed 4 by 1.0%, and ingress (164.9 MHz) and the sdram unit (168.2 MHz) keep about 3% and 1% on their worst seeds |
| SDRAM | a board reset resets the sdram domain for one hold of 64 osc cycles and the controller then restarts and refreshes, so a `reset_n` that falls again in each short window after a hold ends could in principle keep rows open; this was found by reasoning and no case holds it. Loss of lock of the upper-left PLL still stops the SDRAM clock with rows open. A stripe that skips every other row group still needs 8.0 MiB of row-count reads. The reset value of the DQ output-enable I/O registers at wake-up has not been read from the packed netlist. `runs/sdram-ooc/`, design review row 29 |
| Ingress and stripe numbers | ingress and the scheduler keep their stripe numbers through every reset but configuration, so a flash controller that restarts its numbering lower has its stripes dropped with cause 11 until the numbers catch up. Two resets before the fence of the first is written give one fence, which no case holds. The frozen drain's switch to the binary commit pointer rests on a timing argument checked only in the unit testbench. A clock stop one to three words into frame 1 catches frame 0 still in the receive pipeline, so that stripe closes with cause 12 and counts in `INGRESS_LOST_STRIPES`, not `INGRESS_DROPPED`. If the first stripe after power-up is cut five or six words into frame 1 it closes with cause 13, because the specification counts the power-up reset as an sdram reset before the fence, which is left to settle. Stripes closed by a fence carry frame index 0. A cause-10 drop record that a core reset removes before it is taken is not counted |
| Egress close copies | the next stripe close waits until the previous one has started on both links, at a throughput cost not measured. A link reset that cuts a close frame already on the wire (a lost link clock) counts that copy as sent. A close frame that starts just before a link reset may report its start a cycle before or after the link-down event, and in the worse order one extra failed copy is written; this was found by reasoning. `runs/close-copy-resets/` |
| Link resets | the egress sender's starts are gated by its own registered reset, which covers a drain that ends up to a link cycle before the reset reaches the link. A drain ending two link cycles earlier would let a counted frame start just before the reset and be counted without going out; only the sequencer, which holds the drain until it releases the reset, rules that out, and the egress testbench has no clocking unit to show it. Frames already in the other link's frame FIFO at a link's reset still go out there, and the query node discards them. `runs/top-pnr-link-resets/` |
| Return link alignment | with frames back to back and one idle word after every 16th, the return receiver takes up to 346 us to align |
| Testbench gaps | the lane specification also flags some values below 2^32 (a DELTA value after a wide one, a value that a delta of 2^32 or more is added to), which the model does not flag, so no case holds one. The egress testbench counts an epoch only if its first sync starts after a core reset ends, which could fail a correct design when a link decides its epoch in the reset's last cycles. The scheduler's read check probes internal signals and runs only on stripes that neither fail nor see a reset. Of the lane abort cases, only the two with a patch-list fetch in flight failed before the region fix; the LENGTH, DICTIONARY_DATA and end-of-load cases also passed on the earlier lane, and no case holds words in flight at the normal end of a load. The egress checker allows frames lost to a resynchronise command up to a bound that is about 20 ns later than the first frame after the FIFO reset, so losing that one frame would pass, and it decides twice, in two places that must agree, whether a command acts. The top-level rule for link resets starts at the link's `link_down` report, so a stripe held when the reset is written but released before that report is held only to the close-copy rule. `reset_held_frames` reaches the assembler's drop only when its stripe outlasts what the blocked links can queue (on seed 4 the RTL before the drop passes), and `resync_close_copy` relies on link A's head frame being a full one and on the return link's latency. Both read internal signals through the close probe. |
| SDRAM pin timing | the SDRAM clock phase budget leaves 1.5 ns of command setup margin, but the I/O register output delay and skew, the board flight and the input register setup and hold in it are assumed. `sd_cke` sits on AD3, the WRITEN pin, so the device must boot in master SPI mode with the slave parallel port not kept. Clock and reset plan, section SDRAM clock phase, and pin and bank plan, section SDRAM |
| LVDS link timing | the budget of the ingress, return and egress links leaves 0.17 ns of a 2.083 ns bit, but every FPGA and board figure in it is assumed, because we have no grade 7 data sheet figures. It is not closed until they are replaced, and it fails if the egress PLL jitter at its 5 MHz phase detector exceeds 0.42 ns peak to peak. The skew between the two edge-clock trees of an egress bank has no figure. Clock and reset plan, section Link timing budgets |
| Boot images | the flow packs the golden and update images and the flash map (`make boot`), and its check shows with `ecpunpack` that an erased, cut-off or corrupt update fails its CRC and that the jump record leads to the golden image. That the device takes the jump after a load started by PROGRAMN, and honours the boot address, cannot be shown with these tools and needs a board. The images have been built only from the empty LFE5U-85F configuration, not from the routed design. The query node must write `REBOOT` after every power-up to run the update. Pin and bank plan, section Flash map and boot images |
| Rate | the full-length `rate_mixed` run passes, sustaining 472.3 MB/s from the close of its first 48 MiB stripe to the second; the SDRAM efficiency under load and the full-length dictionary and dense runs are not recorded yet. The dense dictionary column (ratio 3.36) sustains 259.5 MB/s against its egress-paced 268.3 with 1 MiB stripes and 261.2 against 265.2 with 8 MiB stripes, because each link idles a frame time after the last frame of every buffer and after every batch close, so the links carry 884.9 MB/s of payload instead of 900; any column above a ratio of about 2.75 misses 320 MB/s the same way. `runs/rate/` |
| Clock crossings | `scripts/check_crossings.py` checks every crossing of a routed run against the crossing table (clock and reset plan, section Clock crossings), and `flow/pnr.sh` runs it. On seed 3 of 7ec852e it finds 629 crossing endpoints, every spread within its bound, and fails on the same three listed counts (seven handshakes, by up to 0.80 ns). On seeds 1, 2 and 4 of c71226c every pointer, counter and handshake spread passes (the largest, 4.1 ns against 8.3, is the command FIFO read pointer on seed 1), and it fails on three counts, all listed: handshake data settle after the request on eight (seed 1) and seven (seeds 2 and 4) handshakes, by up to 1.3 ns; nextpnr times the frame FIFO RAMs' OCEA pin on the core clock while the egress clock drives it; and the check finds two launches for the PLL lock synchroniser bits whose reset became logic. `runs/top-pnr-repaired/`, `runs/crossings-1-lane/` |
| Code | `rtl/common/ram_block.sv` is instantiated nowhere. The reset handshake of the dual-clock FIFOs is written out three times (`cdc_fifo`, `egress_fifo` and the new `ingress_fifo`) |
| Unverified | the DP16KD pin order of the 36-bit staging RAM against the silicon; nextpnr lowers it with the halves swapped from Yosys's order |
| Four-state run | `make four-state` runs Icarus on the netlist flattened and split into one module per unit, in about 9 minutes, but both cases fail (known misses): unknown nets between units from 0.62 us, unknown status frames and SDRAM commands later, and a planted undriven `flash_cs_n` that the split drives again. The split loses drivers (167 wires used with no driver after it, none before), so this says nothing about the design yet. It was rerun at 7ec852e with the same result. `runs/netlist-sim/` |
| Not run | the full-length rate runs of the dictionary and dense columns, the SDRAM efficiency under load, the rate runs and the lane's long set on the RTL since the link reset repairs (the lanes did not change, and the assembler's change acts only after a link resynchronisation) |
