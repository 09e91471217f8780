# Greenbrier-FEC

Greenbrier-FEC is a braided RS(64,60) decoder over GF(2^8) for one 100G lane
of a 400G optical transport framer. It keeps a window of four blocks of 32 x 32
symbols in eight single-port SRAM banks, holds every codeword's syndromes in
two 1R1W syndrome macros, and sweeps the window with a pipelined decoder that
corrects up to two symbol errors a codeword and updates the partner codeword
of every corrected symbol. The block is one flat level, `fec_decoder`, on
ASAP7 at 1.125 GHz, built with OpenROAD-flow-scripts and the project's own
Tcl and Python hooks.

![routed layout](runs/routed.png)

(Release 1.1's final database, run 20.)

**Release 1.1** is **signed off**: run 20, one `make signoff NUM_CORES=12`
from an empty work area in a fresh clone of commit 085278b, rebuilt release
1.0.1's database, whose sign-off ended `SIGNOFF PASS fec_decoder: 27
passed`, and made on it the counter ECO of release 1.1 (the seven core
counters saturate at 0xFFFF_FFFF), whose own sign-off ended `SIGNOFF PASS
fec_decoder_eco: 29 passed`. `signoff run ... --release` on the same build
ended `SIGNOFF PASS fec_decoder: 29 passed` and `SIGNOFF PASS
fec_decoder_eco: 30 passed` (in the base's first run the `lock` check had
nothing to compare with and was not applicable; the later runs judged it,
runs/20). The ECO added 305 cells, made 7 again in their
places (the AND2 in front of each counter's bit 31, now an AO21), moved and
removed none, and rerouted 773 nets, with ports, pins, pin order, outline,
clock tree and placement unchanged against its start. On both databases
the project's own checks passed: the floorplan and slice check, the scan
shift simulation through all 16 chains, the four-state reset check, the
idle power check and the read-back of the hand-off views, output hold
included; on the base also the reset bypass proof, and on the ECO the
patched unit testbench (runs/20). The figures below come from run 20.

**Release 1.0.1** (run 18, commit 11f87ce, tag `v1.0.1`) is signed off too,
with wrapping counters. Run 20's rebuild of its database is not byte for
byte run 18's (global route 413,493 against 413,490 um, and six detailed
route passes against eight); both pass sign-off.

The block has one level and no hardened partition, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block flat.

## RTL freeze

The RTL is frozen. The die outline that 53% utilization gives at 1.3:1 is
158.76 x 122.04 um (19,375.07 um2), with a core of 156.60 x 119.88 um, and
the limits hold it as a goal on `die_area_um2` of at most 19,376 um2. A later
RTL change needs a reason from a report, a review or a failing test, and a
run record (doc/specification.rst, section RTL freeze).

## Targets and results

`DECODERS` = 1 is the design value: trial synthesis gave 45,563 cells with one
decoder and 63,780 with two, and the specification takes the value nearest
50,000 placed cells. Both values are implemented and tested.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| payload on `tx`, 7 of 8 input, 1% SER | at least 110 Gb/s | 110.24 Gb/s (`bench_payload_gbps`) | sign-off `bench`, run 20 |
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two (`tests/bench/run.sh`, `tests/bench/run_d2.sh`); 20 of 20 on each final netlist (sign-off `gatesim`) | CI; run 20 |
| RTL coverage | 90% of lines and branches | 98.7% lines, 98.1% branches; 98.4% and 97.8% on the patched RTL of release 1.1 | `signoff --only coverage`, in CI; run 20 |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85%; 86.7%, 80% on the patched RTL | `signoff --only mutants`, doc/verification.rst; run 20 |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0 | +3.54 ps on the ECO's database; +3.55 ps on the base after the threshold ECO, -9.31 ps before it | run 20 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | WNS 0 | +4.03 ps on both databases (sign-off, worst over modes and corners) | run 20 |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met | run 20 |
| max slew | 320 ps | met | run 20 |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.301:1), 58.8% of the core when routed (58.6% before the ECO) | run 20 |
| die area goal | at most 19,376 um2 | 19,375.07 um2 | run 20 |
| placed cells | about 50,000 | 48,803 standard cells in the threshold count of the ECO's database (48,498 before it) | run 20 |
| SLVT share | at most 35% of cells | 7.3% | run 20 |
| routing layers | M1 to M7 signals, M8 and M9 power | held (`check_floorplan.py --final`) | run 20 |
| port skew | port registers within 5% of the period of the mean | `clk` port registers at most 32.4 ps at SS and 32.3 ps at FF from means of 361.8 and 214.0 ps (limit 44.45 ps; sign-off `clocks` on the ECO's database) | run 20 |
| clock slew | 60 ps at TT | met (sign-off `clocks`, 16 of 16), 38.2 ps | run 20 |
| global route | no overflow | 0 overflow, 413,493 um | run 20 |
| detailed route | no violation | 0 after six passes, 328,080 um; after the ECO's route 0, 329,409 um | run 20 |
| static IR drop | 3% per rail | 1.14% VDD, 2.00% VSS (estimates) | run 20 |
| power on the workload | | 58.03 mW at TT, 37.81 mW of it in the macros (estimates) | run 20 |
| idle power | at most 15% of full load | 5.46%: standard cells idle 1.21 mW against 22.22 mW on the workload, at TT (`make check-power`; 5.45% before the ECO) | run 20 |
| slice flops in their regions on the routed database | every flop | 1,437 flops in 108 regions, none outside (`check_floorplan.py --final`) | run 20 |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | `SIGNOFF PASS fec_decoder: 27 passed`, `SIGNOFF PASS fec_decoder_eco: 29 passed`; with `--release` 29 and 30 passed | run 20 |
| release 1.1 ECO: cells added, removed, moved, resized; nets rerouted | at most 305, 0, 0, 7; 780 (`signoff/fec_decoder_eco.toml`, set before the run) | 305, 0, 0, 7; 773 | run 20 |

Timing rests on the kit's typical-only SRAM views (derated by 10%), so every
timing and power figure is an estimate. `signoff/pending` is empty.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fec_decoder` |
| `sim/` | own simulation models of `fakeram7_128x64`, `fakeregfile_128x64` and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`, written by `python3 -m model.generate`), unit tests, the scan shift simulation, the four-state reset check, the reset bypass proof and the idle power check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, slice regions, clock tree, ECOs, layout pictures |
| `scripts/` | the CI driver and the floorplan and layout check |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts; `runs/signoff.csv` is written by `signoff run ... --record` (run 20, both configurations) |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS with the threshold ECO, the views, the whole sign-off run and the own checks, then the counter ECO with its own sign-off run and checks (2 h 19 min on 12 threads in run 20)
make counter-eco   # the saturating counters of release 1.1 on the base's final database, with the report, GDS and views of the variant eco
make eco-unit      # the patched unit testbench of the counters on the patched RTL (eco/)
make eco-synth     # the ECO's reference netlist: the base's synthesis with the count registers' cones from the patched RTL's synthesis
make place         # synthesis to detailed placement in build/flow
make cts grt route finish vt-eco views   # the later stages, each from the database of the one before
make routed-image  # runs/routed.png from the final GDS
make eco           # repair and reroute on the routed database; not in make signoff (runs/13)
bash tests/bench/run.sh       # the testbench, DECODERS = 1
bash tests/bench/run_d2.sh    # the testbench with two decoders
python3 -m model.generate     # rebuild the vectors in tests/cases
```

The own checks for what sign-off does not measure run on the final database
(`make check-final check-final-scan check-xcheck check-power`): utilization of
the core and of each span of the floorplan, the SLVT share, every slice flop in
its region, the scan shift simulation through all 16 chains, the four-state
reset check (R5) and the standard cells' idle power against the workload's.
`tests/reset_bypass/run.sh` proves the reset bypass behind the one shift-mode
timing exception.

`build/` is a scratch folder and is never committed.
