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
the whole design, the lane, ingress, SDRAM model, sdram unit, egress and
top-level testbenches, the planted bugs, and synthesis and packing of the
whole design, which starts first and runs beside the rest. A suite passes
when its failures are exactly the cases listed in `tests/known_misses.rst`.
`.ci/run` installs what the tests use and calls `make setup` and `make test`.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models (rumur, C compiled with `-O2 -mcx16`), five-minute limit each |
| `make synth`, `make pack` | synthesis of the whole design, then packing for the device |
| `make pnr SEEDS="1 2 3 4"` | place and route on each seed, side by side |
| `make release` | synthesis, place and route, models and the long testbench sets |

Each testbench also runs alone, for example `bash tb/lane/run.sh --long`.

## Status

The figures below come from commit 55a1612 and the runs recorded under
`runs/`, on 2026-12-21. Every failing case is in `tests/known_misses.rst`
with its reason.

### Met

| Item | Figure | Where it comes from |
|---|---|---|
| Interfaces, data formats, pin, bank and clock plan | frozen in the documents above | `doc/` |
| Pin check against the Trellis database | 134 port bits on 163 balls pass; seven mutated constraint files each fail | `scripts/check_pins.py`, `tests/model/test_pins.py` |
| Reference model | 540 pytest tests pass, including the pyarrow cross-check that decodes every row group from its recorded position (over 4,000 row groups, most with a nonzero discard) | `make test-model` |
| Stripe buffer protocol model | passes, 2,743,112 states in 81 s | `make model`, `runs/models/` |
| Egress credit protocol model | passes, 2,089,115 states in 52 s, one stripe | `make model`, `runs/models/` |
| SDRAM model checks | 43 of 43 | `tb/sdram/run.sh` |
| sdram unit testbench | 13 of 13 (long set 40 of 40); 96.6 to 96.8% bus efficiency and 49.8 to 50.1% write and read shares on a saturated 512-byte load | `tb/sdram_unit/run.sh` |
| egress and control unit testbench | 5 of 5 | `tb/egress/run.sh` |
| ingress unit testbench | 16 of 16 (long set 170 of 170) | `tb/ingress/run.sh` |
| lane unit testbench | 88 of 93 | `tb/lane/run.sh` |
| Verilator lint of the whole design | clean | `scripts/lint.sh` |
| Planted bugs | 3 of 3 caught (a fourth row is equivalent and listed as such) | `tests/planted/bugs.tsv` |
| CI | `.ci/run` on a clean clone with an empty HOME: 11 suites pass in about 21 minutes, most of it whole-design synthesis | `.ci/run` |

### Open

| Item | State |
|---|---|
| Device fit | the whole design synthesises to about 100,600 LUTs (108,700 slice halves) against 83,640, so it does not pack. Each lane is about 9,800 LUTs against 5,100 estimated; the assembler (7,371) and scheduler (6,526) are two to three times theirs. `runs/top-pnr-2026-12-21/` |
| Timing out of context | lane 85.6 to 94.5 MHz against a 100 MHz target (75 MHz needed); egress links 152.7 to 156.7 against 160. The sdram unit meets 167 MHz on its SDRAM clock (178.2 to 184.7 on seeds 1 to 3), the scheduler (104 to 106), assembler (100.5 to 109.4) and control (104.8 to 116.1) meet 100 MHz, and ingress meets 160 MHz on its link clock (161.8 to 165.7) with 1 to 3.5% to spare. `runs/*-ooc/` |
| Timing of the four-lane place and route | core clock 48 to 50 MHz against 75; only `osc_clk` meets its target. `runs/top-pnr-2026-12-21/` |
| Top-level testbench | the CI scenario fails (garbage frame counts and offsets in one stripe's batches, a clock-loss drop missing from `INGRESS_DROPPED`); release scenarios with large row groups hang in decode |
| Lane | an all-null dictionary span hangs; one read request follows an abort |
| SDRAM | the controller waits 100 us after every sdram reset before PRECHARGE ALL, so two resets less than about 120 us apart can hold a row open past tRAS maximum; a widened sweep of the unit's random case hits it on seed 44. `runs/sdram-ooc/` |
| Ingress | the fence word of the protocol specification is not built, so a stripe lost whole across an ingress reset is never named |
| Not built yet | full-length rate runs, line coverage, the netlist smoke test, the four-state Icarus run, the routed check of clock-crossing delays, the stream buffer unit test, and place and route on four seeds |
