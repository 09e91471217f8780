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

The design is **not signed off**. The frozen RTL has been taken from an empty
work area to GDS and through the whole sign-off run in both modes at the slow,
typical and fast corners (runs/13). Setup, hold and slew are met after a
threshold ECO; what stays open is listed below and in `signoff/pending`:
two router shorts, the port skew of the rx registers, static IR drop at the
syndrome macros, the `rtl` comparison, and the scan ports' func budget, which
the specification's limits do not give.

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
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two; 10 of 10 on the final netlist from three random starts and from all ones (`gatesim`) | `tests/bench/run.sh`, `tests/bench/run_d2.sh`, runs/13 |
| RTL coverage | 90% of lines and branches | 98.7% lines, 98.1% branches | `signoff --only coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% | `signoff --only mutants`, doc/verification.rst |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0 | +5.7 ps after the threshold ECO (sign-off), -37.3 ps before it (estimates) | runs/13 |
| hold at SS and FF, 8 ps uncertainty | WNS 0 | met: +3.0 ps (sign-off, worst over modes and corners) | runs/13 |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met | runs/13 |
| max slew | 320 ps | met after the ECO; 78 pins up to 337.5 ps before it | runs/13 |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.30:1), 59.2% of the core when routed | runs/13 |
| placed cells | about 50,000 | 50,070 on the final database (taps and fill aside) | runs/13 |
| SLVT share | at most 35% of cells | 7.0% on the final database | runs/13 |
| routing layers | M1 to M7 signals, M8 and M9 power | held (`check_floorplan.py --final`) | runs/13 |
| clock tree | insertion and skew at the port registers | tx 357.7 to 364.8 ps (spread 7.1 ps), AHB 171 to 180 ps at global route; rx registers about 80 ps after the mean of the port registers (sign-off port skew 83.5 ps against 44.45 ps) | runs/13 |
| global route | no overflow | 0 overflow, 427,665 um | runs/13 |
| detailed route | no violation | 3 after six passes: two shorts and one recheck marker | runs/13 |
| static IR drop | 3% per rail | 10.92% VDD, 11.35% VSS, worst at the syndrome macros (estimates) | runs/13 |
| power on the workload | | 86.2 mW at TT, 65.8 mW of it in the macros (estimates) | runs/13 |
| idle power | at most 15% of full load | 5.09% (standard cells: idle 1.14 mW, workload 22.43 mW, TT; `make check-power`) | runs/13 |
| slice flops in their regions on the routed database | every flop | 1,437 flops in 108 regions, none outside (`check_floorplan.py --final`) | runs/13 |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF OPEN: 22 checks passed; rtl, routing, lvs, ir, clocks and sdc open (`signoff/pending`) | runs/13 |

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
| `tests/` | vectors (`tests/cases/`, written by `python3 -m model.generate`), unit tests, the scan shift simulation, the four-state reset check, the reset bypass proof and the idle power check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, slice regions, clock tree, ECOs, layout pictures |
| `scripts/` | the CI driver and the floorplan and layout check |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts; `runs/signoff.csv` is written by `signoff run ... --record` (run 13) |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS with the threshold ECO, the whole sign-off run and the own checks (about four hours on 8 to 11 threads)
make place         # synthesis to detailed placement in build/flow
make cts grt route finish vt-eco   # the later stages, each from the database of the one before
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
