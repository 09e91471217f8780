# Greenbrier-FEC

Greenbrier-FEC is a braided RS(64,60) decoder over GF(2^8) for one 100G lane
of a 400G optical transport framer. It keeps a window of four blocks of 32 x 32
symbols in eight single-port SRAM banks, holds every codeword's syndromes in
two 1R1W syndrome macros, and sweeps the window with a pipelined decoder that
corrects up to two symbol errors a codeword and updates the partner codeword
of every corrected symbol. The block is one flat level, `fec_decoder`, on
ASAP7 at 1.125 GHz, built with OpenROAD-flow-scripts and the project's own
Tcl and Python hooks.

![placed layout](runs/placement.png)

The design is **not signed off**. The frozen RTL has been placed, given its
clock tree, routed globally with no overflow and routed in detail once
(runs/12). The detailed router left twelve violations, six of them between
abutting banks, which the next floorplan removes. The whole sign-off run has not
been made on a final database yet.

The block has one level and no hardened partition, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block flat.

## RTL freeze

The RTL is frozen. The die outline that 53% utilization gives at 1.3:1 is
158.76 x 122.04 um (19,375 um2), with a core of 156.60 x 119.88 um, and it can
join the limits as a goal on `die_area_um2`. A later RTL change needs a reason
from a report, a review or a failing test, and a run record (doc/specification.rst,
section RTL freeze).

## Targets and results

`DECODERS` = 1 is the design value: trial synthesis gave 45,563 cells with one
decoder and 63,780 with two, and the specification takes the value nearest
50,000 placed cells. Both values are implemented and tested.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| payload on `tx`, 7 of 8 input, 1% SER | at least 110 Gb/s | 110.24 Gb/s | `signoff --only bench`, run `test=workload` |
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two | `tests/bench/run.sh`, `tests/bench/run_d2.sh` |
| RTL coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | `signoff --only mutants`, doc/verification.rst |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0 | -8.0 ps after detailed route (flow report, extracted: reset into a clock-gate enable), -8.2 ps at global route (rx_valid into a clock-gate enable) (estimates) | runs/12 |
| hold at SS and FF, 8 ps uncertainty | WNS 0 | -1.6 ps at FF after detailed route (flow report), +8.8 ps at global route | runs/12 |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met at global route | runs/12 |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.30:1), 53.0% at floorplan, 60% after the tree | runs/11, runs/12 |
| placed cells | about 50,000 | 49,972 at global route (taps and fill aside) | runs/12 |
| SLVT share | at most 35% of cells | 6.4% at global route | runs/12 |
| routing layers | M1 to M7 signals, M8 and M9 power | flow settings hold them (`make check-floorplan`) | runs/08 |
| clock tree | insertion and skew at the port registers | rx 379 ps (skew 7.7 ps), tx 370 ps (6.1 ps), AHB 171 to 177 ps at global route | runs/12 |
| global route | no overflow | 0 overflow, 428,029 um | runs/12 |
| detailed route | no violation | 12 violations after six passes, six of them between abutting banks | runs/12 |
| static IR drop | 3% per rail | not run, no final database | |
| idle power | at most 15% of full load | script ready (`make check-power`), not run on a final database | |
| slice flops in their regions on the routed database | every flop | 108 regions, 1,437 flops, none outside at global route (`check_floorplan.py --final`) | |
| sign-off in both modes at SS and FF | SIGNOFF PASS | not run on a final database; crossings, structure, placement, macros and size pass on the global-route database | runs/12 |

Timing rests on the kit's typical-only SRAM views (derated by 10%), so every
timing and power figure is an estimate. What is open stands in
`signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fec_decoder` |
| `sim/` | own simulation models of `fakeram7_128x64`, `fakeregfile_128x64` and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`, written by `python3 -m model.generate`), unit tests, the scan shift simulation, the four-state reset check and the idle power check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, slice regions, clock tree, ECO |
| `scripts/` | the CI driver and the floorplan and layout check |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS, the whole sign-off run and the own checks (about three hours on 8 threads)
make place         # synthesis to detailed placement in build/flow
make cts grt route eco finish   # the later stages, each from the database of the one before
bash tests/bench/run.sh       # the testbench, DECODERS = 1
bash tests/bench/run_d2.sh    # the testbench with two decoders
python3 -m model.generate     # rebuild the vectors in tests/cases
```

The own checks for what sign-off does not measure run on the final database
(`make check-final check-final-scan check-xcheck check-power`): utilization of
the core and of each span of the floorplan, the SLVT share, every slice flop in
its region, the scan shift simulation through all 16 chains, the four-state
reset check (R5) and the standard cells' idle power against the workload's.

`build/` is a scratch folder and is never committed.
