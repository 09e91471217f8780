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

**Release 1.0.1** is **signed off**: run 18, one `make signoff NUM_CORES=12`
from an empty work area in a fresh clone of commit 11f87ce, ended `SIGNOFF
PASS fec_decoder: 28 passed`, and `signoff run signoff/fec_decoder.toml
--release` on the same build ended `SIGNOFF PASS fec_decoder: 29 passed`. The figures below
come from that run. On the same database the project's own checks passed:
the floorplan and slice check, the scan shift simulation through all 16
chains, the four-state reset check, the reset bypass proof, the idle power
check and the read-back of the hand-off views, output hold included
(runs/18). Release 1.0.1 differs from release 1.0 (run 17, `SIGNOFF OPEN`
on the die-area goal) in the locked limits, whose goal on `die_area_um2` is
now at most 19,376 um2, and in the hand-off views, which gain an early
timing model per corner.

**Release 1.1** (saturating core counters, made as an ECO on release
1.0.1's final database) is **not released**. In run 19 the ECO stage placed
its 312 cells without moving a start cell, but its sign-off run ended
`SIGNOFF FAIL fec_decoder_eco: 23 passed; failed: equiv, frozen, routing,
lvs, slack, goals`: the incremental route left 8 shorts beside the counters,
the counters' adder paths missed setup by 24.26 ps at SS after the threshold
ECO, whose swaps touched one clock buffer, and 10 registers far from the
change stayed undecided in the equivalence check (runs/19, `signoff/pending`).
The frozen design, its sign-off configuration and release 1.0.1 are
unchanged by it; the patches and scripts stand in `eco/` and
`flow/counter_eco*.tcl`.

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
| payload on `tx`, 7 of 8 input, 1% SER | at least 110 Gb/s | 110.24 Gb/s (`bench_payload_gbps`) | sign-off `bench`, run 18 |
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two (`tests/bench/run.sh`, `tests/bench/run_d2.sh`); 20 of 20 on the final netlist (sign-off `gatesim`) | CI; run 18 |
| RTL coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | `signoff --only mutants`, doc/verification.rst |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0 | +3.82 ps after the threshold ECO (sign-off), -4.95 ps before it | run 18 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | WNS 0 | +3.58 ps (sign-off, worst over modes and corners) | run 18 |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met | run 18 |
| max slew | 320 ps | met | run 18 |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.301:1), 58.6% of the core when routed | run 18 |
| die area goal | at most 19,376 um2 | 19,375.07 um2 | run 18 |
| placed cells | about 50,000 | 48,498 standard cells in the threshold count of the final database | run 18 |
| SLVT share | at most 35% of cells | 7.1% on the final database | run 18 |
| routing layers | M1 to M7 signals, M8 and M9 power | held (`check_floorplan.py --final`) | run 18 |
| port skew | port registers within 5% of the period of the mean | `clk` port registers -30.9 to +32.5 ps at SS and -30.1 to +31.5 ps at FF from a mean of 360.4 and 213.7 ps (limit 44.45 ps) | run 18 |
| clock slew | 60 ps at TT | met (sign-off `clocks`, 16 of 16) | run 18 |
| global route | no overflow | 0 overflow, 413,490 um | run 18 |
| detailed route | no violation | 0 after eight passes, 328,003 um | run 18 |
| static IR drop | 3% per rail | 1.14% VDD, 2.00% VSS (estimates) | run 18 |
| power on the workload | | 58.03 mW at TT, 37.81 mW of it in the macros (estimates) | run 18 |
| idle power | at most 15% of full load | 5.45%: standard cells idle 1.21 mW against 22.22 mW on the workload, at TT (`make check-power`) | run 18 |
| slice flops in their regions on the routed database | every flop | 1,437 flops in 108 regions, none outside (`check_floorplan.py --final`) | run 18 |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 28 passed | run 18 |
| release 1.1 ECO: cells added, removed, moved, resized; nets rerouted | at most 312, 0, 0, 0; 772 (`signoff/fec_decoder_eco.toml`) | 312, 0, 0, 27 (threshold ECO swaps); 904: two goals missed, and setup -24.26 ps at SS (`SIGNOFF FAIL`) | run 19 |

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
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts; `runs/signoff.csv` is written by `signoff run ... --record` (run 18) |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS with the threshold ECO, the views, the whole sign-off run and the own checks (1 h 38 min on 12 threads in run 18), then the counter ECO with its own sign-off run and checks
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
