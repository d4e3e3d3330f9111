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
| `make pnr SEEDS="1 2 3 4"` | place and route of the whole design on each seed, side by side, with router1 on one thread each (placement takes about 20 minutes and 2.5 GB; routing took 2 h 26 min on seed 2 and stops at the 330-minute limit) |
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

The test figures below come from commit 0bc0098, whose CI run (`.ci/run` on
a clean clone with an empty HOME) passed all 12 suites in 942 s on
2026-12-22. Later commits change documents and the place-and-route
defaults, and add the stream buffer testbench, the rate scenarios and the
coverage flow without touching `rtl/`, and their rows name their own runs.
The place-and-route and out-of-context figures come from the runs
named in the table, which say which commit they built. Every failing case is
in `tests/known_misses.rst` with its reason. That list holds no CI case, and one rate run outside CI.

### Met

| Item | Figure | Where it comes from |
|---|---|---|
| Interfaces, data formats, pin, bank and clock plan | frozen in the documents above | `doc/` |
| Pin check against the Trellis database | 134 port bits on 163 balls pass; seven mutated constraint files each fail | `scripts/check_pins.py`, `tests/model/test_pins.py` |
| Reference model | 554 pytest tests pass, including the pyarrow cross-check and the boot image layout checks | `make test-model` |
| Stripe buffer protocol model | passes, 2,743,112 states in 93 s, with the fence word built (rumur 2025.02.02) | `make model`, `runs/models/` |
| Egress credit protocol model | passes, 2,089,115 states in 58 s, one stripe | `make model`, `runs/models/` |
| SDRAM model checks | 43 of 43 | `tb/sdram/run.sh` |
| sdram unit testbench | 15 of 15, with sdram resets while a row is open | `tb/sdram_unit/run.sh` |
| ingress unit testbench | 18 of 18, with fence words checked after every reset and `aligned` checked during clock stops | `tb/ingress/run.sh` |
| stream buffer unit testbench | 45 of 45, with a 512-byte access taken at 16 bytes a cycle and 7.99 bytes a cycle out of the copy port; its three planted faults are caught | `tb/cursor/run.sh` |
| lane unit testbench | 117 of 117, with aborts of a dictionary load while patch-list, LENGTH and DICTIONARY_DATA reads are in flight (long set 312 of 312 on the RTL before the fence merge) | `tb/lane/run.sh` |
| Lane rate on the worst DIRECT_V2 length pattern (0, 1, 1, 1) | 20,360 span cycles for 10,000 rows against a bound of 30,000 | `tb/lane/run.sh`, case `rate_lengths_0111` |
| scheduler unit testbench | 61 of 61 | `tb/scheduler/run.sh` |
| egress and control unit testbench | 5 of 5 | `tb/egress/run.sh` |
| Top-level testbench | the 9 CI scenarios pass: board resets under a 2 us credit pace and with a row open, sdram resets with a stripe begun or waiting, the rest of a stripe after an ingress reset, lanes aborted during a dictionary load, a burst of egress resets, and `led[1]` and `STATUS` during a clock stop. The self-test with its 9 plants passes (commit f86d14c). The release set passed 19 of 21 at commit 67cfbd8; both misses were mended later and pass in the CI list, and the release set was not rerun | `tb/top/run.sh --ci`, `--loopback`, `--release` |
| Verilator lint of the whole design | clean, 58 files | `scripts/lint.sh` |
| Planted bugs | 3 of 3 caught (a fourth row is equivalent and listed as such) | `tests/planted/bugs.tsv` |
| SDRAM pin registers | every SDRAM pin that switches has its register in its I/O cell; only the constant `sd_cke` leaves from the fabric, and the pack fails on any other SDRAM pin in the fabric | `flow/pin_registers.py`, `runs/sdram-pins/` |
| Synthesis and packing of the whole design | 52,615 LUT4, 6,120 CCU2C, 51,328 flip-flops and 160 DP16KD; packs into 86% of the slice halves | `make pack` |
| Timing out of context, a third above each clock | lane 99.1 to 106.7 MHz against 100 (seed 4 misses by 0.10 ns); ingress link clock 165.0 to 169.0 against 160; sdram 169.4 and 178.8 against 167 (seed 2 misses); scheduler 111.3 and 114.1, assembler 110.0 to 115.0 and control 104.8 to 116.1 against 100; egress links 186.5 to 204.3 against 160 | `runs/*-ooc/`, `runs/close-copy-resets/`, `runs/sdram-pins/` |
| Whole design routed | seeds 2 and 3 route with router1 in 2 h 26 min and 3 h 36 min and their bitstreams pack (RTL of 2829864); the oscillator, egress A (152.8 MHz) and egress B (167.6 MHz) meet their clocks | `runs/top-pnr-routed/` |
| CI | `.ci/run` on a clean clone with an empty HOME: 12 suites pass in about 16 minutes | `.ci/run` |
| Smoke test on the synthesized netlist | the `smoke` scenario passes in Verilator on the netlist of 61149de (about 10 minutes of build, 13 s of simulation), and fails with the SDRAM read delay at 2 ns | `make netlist-smoke`, `runs/netlist-sim/` |
| Line coverage | 97.7% of the lines of `rtl/` (5,134 of 5,255) over the CI top-level scenarios and every unit testbench, against 90% | `make coverage`, `runs/coverage/` |
| Rate with short stripes | three stripes of mixed DIRECT_V2 and DICTIONARY_V2 columns sustain 427.7 MB/s (1 MiB each), and three of 1- and 2-byte strings 324.8 MB/s (774 KB each, design review row 25), against 320 | `make rate STRIPE_MIB=1`, `runs/rate/` |

### Open

| Item | State |
|---|---|
| Routed timing of the whole design | on seeds 2 and 3 (RTL of 2829864) the core reaches 70.0 and 69.8 MHz against 75, sdram 100.2 and 113.0 against 125, ingress 89.8 and 90.3 against 120, and return 104.0 on seed 2 against 120 (125.2 on seed 3). Each worst path is a net that crosses the die: a register-block path to a counter at the left edge, the sdram reset to the command pins' I/O registers, an ingress counter placed apart from its flops, and a return reset to the egress A credit crossing. Seed 1 had not finished routing, hold was not analysed, and the later RTL has not been placed and routed. `runs/top-pnr-routed/` |
| Area | 68,000 LUT sites against the requirements' 53,500. Each lane is about 6,300 against 5,100, the scheduler 4,300 against 3,000 and the assembler 3,600 against 2,200. `runs/top-pnr-8-lanes/` |
| Timing margins | out of context the lane misses 100 MHz on seed 4 by 1.0%, the sdram unit reaches 159.8 MHz against 167 on seed 2, and ingress (165.0 MHz) keeps about 3% on its worst seed |
| SDRAM | a row open when a board reset starts stays open while the SDRAM clock is stopped, so `reset_n` held low for more than about 95 us can exceed tRAS maximum. A stripe that skips every other row group still needs 8.0 MiB of row-count reads. The reset value of the DQ output-enable I/O registers at wake-up has not been read from the packed netlist. `runs/sdram-ooc/`, design review row 29 |
| Ingress and stripe numbers | ingress and the scheduler keep their stripe numbers through every reset but configuration, so a flash controller that restarts its numbering lower has its stripes dropped with cause 11 until the numbers catch up. Two resets before the fence of the first is written give one fence, which no case holds. The frozen drain's switch to the binary commit pointer rests on a timing argument checked only in the unit testbench |
| Egress close copies | the next stripe close waits until the previous one has started on both links, at a throughput cost not measured. A link reset that cuts a close frame already on the wire (a lost link clock) counts that copy as sent. No committed case holds a copy in the merge path at a link reset. `runs/close-copy-resets/` |
| Return link alignment | with frames back to back and one idle word after every 16th, the return receiver takes up to 346 us to align |
| Testbench gaps | the lane specification also flags some values below 2^32 (a DELTA value after a wide one, a value that a delta of 2^32 or more is added to), which the model does not flag, so no case holds one. The egress testbench counts an epoch only if its first sync starts after a core reset ends, which could fail a correct design when a link decides its epoch in the reset's last cycles. The scheduler's read check probes internal signals and runs only on stripes that neither fail nor see a reset. Of the lane abort cases, only the two with a patch-list fetch in flight failed before the region fix; the LENGTH, DICTIONARY_DATA and end-of-load cases also passed on the earlier lane, and no case holds words in flight at the normal end of a load. |
| SDRAM pin timing | the SDRAM clock phase budget leaves 1.5 ns of command setup margin, but the I/O register output delay and skew, the board flight and the input register setup and hold in it are assumed. `sd_cke` sits on AD3, the WRITEN pin, so the device must boot in master SPI mode with the slave parallel port not kept. Clock and reset plan, section SDRAM clock phase, and pin and bank plan, section SDRAM |
| LVDS link timing | the budget of the ingress, return and egress links leaves 0.17 ns of a 2.083 ns bit, but every FPGA and board figure in it is assumed, because we have no grade 7 data sheet figures. It is not closed until they are replaced, and it fails if the egress PLL jitter at its 5 MHz phase detector exceeds 0.42 ns peak to peak. The skew between the two edge-clock trees of an egress bank has no figure. Clock and reset plan, section Link timing budgets |
| Boot images | the flow packs the golden and update images and the flash map (`make boot`), and its check shows with `ecpunpack` that an erased, cut-off or corrupt update fails its CRC and that the jump record leads to the golden image. That the device takes the jump after a load started by PROGRAMN, and honours the boot address, cannot be shown with these tools and needs a board. The images have been built only from the empty LFE5U-85F configuration, not from the routed design. The query node must write `REBOOT` after every power-up to run the update. Pin and bank plan, section Flash map and boot images |
| Rate | the full-length `rate_mixed` run passes, sustaining 472.3 MB/s from the close of its first 48 MiB stripe to the second; the SDRAM efficiency under load and the full-length dictionary and dense runs are not recorded yet. The dense dictionary column (ratio 3.36) sustains 259.5 MB/s against its egress-paced 268.3 with 1 MiB stripes and 261.2 against 265.2 with 8 MiB stripes, because each link idles a frame time after the last frame of every buffer and after every batch close, so the links carry 884.9 MB/s of payload instead of 900; any column above a ratio of about 2.75 misses 320 MB/s the same way. `runs/rate/` |
| Clock crossings | `scripts/check_crossings.py` checks every crossing of a routed run against the crossing table (clock and reset plan, section Clock crossings), and `flow/pnr.sh` runs it. On the one-lane build and on the whole design routed on seed 2 (RTL of 61149de) it fails: handshake data settle after the request (all eight handshakes that carry data on the whole design, by up to 4.0 ns), and nextpnr times the frame FIFO RAMs' OCEA pin on the core clock while the egress clock drives it. Every pointer, counter and handshake spread passes. `runs/crossings-1-lane/` |
| Code | `rtl/common/ram_block.sv` is instantiated nowhere. The reset handshake of the dual-clock FIFOs is written out three times (`cdc_fifo`, `egress_fifo` and the new `ingress_fifo`) |
| Unverified | the DP16KD pin order of the 36-bit staging RAM against the silicon; nextpnr lowers it with the halves swapped from Yosys's order |
| Four-state run | `make four-state` runs Icarus on the netlist flattened and split into one module per unit, in about 9 minutes, but both cases fail (known misses): unknown nets between units from 0.62 us, unknown status frames and SDRAM commands later, and a planted undriven `flash_cs_n` that the split drives again. The split loses drivers (167 wires used with no driver after it, none before), so this says nothing about the design yet. `runs/netlist-sim/` |
