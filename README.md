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

(The final GDS of release 1.3, build B1; runs/24.)

**Release 1.3 is signed off.** It takes two RTL changes into the layout: a
block whose slot is still in use is dropped as a slot overrun instead of
being written over the held block, and `rst_n` sets the reset
synchronizer's third stage, so the core reset takes effect on the first
`clk` edge after `rst_n` falls. Build B1 was one `make signoff NUM_CORES=12`
from an empty work area in a fresh clone of commit 4b04cd0. The sign-off run
and the own checks of `make signoff` were then run again on B1's databases
from commit 47e5c6b, whose flow inputs are those of 4b04cd0. It ended
`SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna,
levels, faults, record`, with every own check passing, and `signoff run
signoff/fec_decoder.toml --release` on the same build ended `SIGNOFF PASS
fec_decoder: 30 passed; not applicable: frozen, antenna, levels, faults`
(runs/24). No second build from an empty work area was made for this
release.

The final DEF of release 1.3 (`make def-checksum`, which writes the DEF
again from `6_final.odb`; the GDS carries its write date) has sha256

    cb031a32a81a709e6538ffa43be416f21ccc71ed42c2ef3f63437c2588df26b6

The block has one level and no hardened partition, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block flat.

## Releases

| release | what it is | commit built | tag | how to build it again |
|---|---|---|---|---|
| 1.3 | slot overrun drop and core reset from `rst_n` in the RTL | 4b04cd0 (build B1, runs/24) | `v1.3` (47e5c6b) | `git checkout v1.3`, then `make signoff NUM_CORES=12`, about 1 h 50 min; then `make def-checksum` prints the sha256 above |
| 1.2 | saturating core counters in the RTL, built from the RTL with the flow of this release | 0d09454 (build R1, runs/23) | `v1.2` (0d09454) | `git checkout v1.2`, then `make signoff NUM_CORES=12`, about 2 h; `make def-checksum` gives 0a5be1cf53920860dbfe67d56798604b3c679722f6198ab04f8b0e84f164f901 |
| 1.1 | release 1.0.1's database with the counter ECO (saturating counters made in the layout) | 085278b (run 20) | `v1.1` (d4c5d47) | `git checkout v1.1`, then `make signoff NUM_CORES=12`: it builds the base and then the ECO variant `eco` (`make counter-eco`), about 2 h 20 min |
| 1.0.1 | wrapping counters | 11f87ce (run 18) | `v1.0.1` (4c372b7) | `git checkout 11f87ce`, then `make signoff NUM_CORES=12`, about 1 h 40 min. The tag is the release commit, made after the first counter-ECO commits had landed: from the tag, `make signoff` builds the same base and then also the counter ECO |

Each build needs an empty `build/`, and the `lock` check needs the
specification's locked limits and testbench where `signoff lock` reads them,
beside the clone (`signoff help project`, section lock). Release 1.1's counter ECO (`eco/`,
`flow/counter_eco.tcl`, `flow/counter_eco_route.tcl`,
`scripts/eco_cones.py`, `signoff/fec_decoder_eco.toml`, `tests/eco_cones/`)
stays in the tree outside `make signoff` and CI, since releases 1.2 and 1.3
build the saturating counters from the RTL. It runs at commit d4c5d47 (tag
`v1.1`), where `make counter-eco` drives it. `make eco` (`flow/eco.tcl`,
repair and reroute on the routed database) is outside `make signoff` and CI
as well (runs/13).

## Open items of release 1.3

* Hold is +1.76 ps at TT and +2.92 ps at SS, on paths from the `scan_in`
  ports to scan inputs of registers. It passes, but it leaves no room. In
  release 1.2 the cause was global route's parasitic estimate on the scan
  input nets (runs/23, section Why hold is thin). A margin for the scan
  input ports at global route, or a hold ECO on the routed database, is left
  to a later release.
* The overrun test's drops and the reset case's beat count depend on the
  design's cycle timing, which the model does not simulate, so they are
  given to the model (the overrun test reads them from the run, the reset
  case holds them). A change of the drain or sweep timing changes them.
* The locked testbench cannot run a case with a slot overrun, since every
  run requires `IRQ_STATUS[3]` clear, so the overrun test is an own
  testbench (`tests/overrun/`), outside sign-off's bench, mutants and
  coverage.
* Run 20's rebuild of release 1.0.1 differed from run 18 from the tree on.
  The cause was not reproduced or found.
* Timing and power rest on the kit's typical-only SRAM views, so they are
  estimates.

## RTL freeze

The RTL is frozen. The die outline that 53% utilization gives at 1.3:1 is
158.76 x 122.04 um (19,375.07 um2), with a core of 156.60 x 119.88 um, and
the limits hold it as a goal on `die_area_um2` of at most 19,376 um2. A later
RTL change needs a reason from a report, a review or a failing test, and a
run record (doc/specification.rst, section RTL freeze). Release 1.2's change,
the saturating core counters, and release 1.3's two changes are recorded
there.

## Targets and results

`DECODERS` = 1 is the design value: trial synthesis gave 45,563 cells with one
decoder and 63,780 with two, and the specification takes the value nearest
50,000 placed cells. Both values are implemented and tested. The figures
are build B1's, release 1.3 (runs/24).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| payload on `tx`, 7 of 8 input, 1% SER | at least 110 Gb/s | 110.24 Gb/s (`bench_payload_gbps`) | sign-off `bench`, build B1 |
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two (`tests/bench/run.sh`, `tests/bench/run_d2.sh`), and the overrun test with its drops replayed in the model (`tests/overrun/run.sh`, 4 of 4); 20 of 20 (10 tests on the synthesis and on the final netlist) in sign-off `gatesim` | CI; build B1 |
| RTL coverage | 90% of lines and branches | 98.5% lines (896 of 910), 97.8% branches (313 of 320) | `signoff --only coverage`, in CI; build B1 |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 80.0% (16 of 20) | `signoff --only mutants`, doc/verification.rst; build B1 |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0; goal `setup_slack_ns` at least 0.015 | +18.33 ps (sign-off, func); -1.04 ps before the threshold ECO (flow's report) | build B1 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | WNS 0 | +1.76 ps at TT, +2.92 ps at SS, +1.77 ps at FF (sign-off, worst over modes) | build B1 |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met | build B1 |
| max slew | 320 ps | 0 pins over; worst 277.9 ps at SS | build B1 |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.301:1), 59.7% of the core when routed | build B1 |
| die area goal | at most 19,376 um2 | 19,375.07 um2 | build B1 |
| placed cells | about 50,000 | 49,469 standard cells in the threshold count | build B1 |
| SLVT share | at most 35% of cells | 6.8% | build B1 |
| routing layers | M1 to M7 signals, M8 and M9 power | held (`check_floorplan.py --final`) | build B1 |
| port skew | port registers within 5% of the period of the mean | `clk` port registers -28.1 to +21.6 ps at SS and -16.5 to +12.3 ps at FF from the means (limit 44.45 ps); after the tree -25.1 to +21.7 ps and after global route -24.7 to +21.2 ps at SS (flow reports) | build B1 |
| clock slew | 60 ps at TT | 43.0 ps (sign-off `clocks`, 16 of 16) | build B1 |
| no clock cell changed after the tree | none added, removed, swapped or moved | none: 2,093 clock cells after global route, after detailed route and on the final database, each against the tree's (`make check-clock-cells`) | build B1 |
| global route | no overflow | 0 overflow | build B1 |
| detailed route | no violation | 0 after seven passes, 335,139 um | build B1 |
| static IR drop | 3% per rail | 0.95% VDD, 1.69% VSS (estimates) | build B1 |
| power on the workload | goal `power_mw` at most 59.2 | 58.27 mW at TT, 37.80 mW of it in the macros (estimates) | build B1 |
| idle power | at most 15% of full load | 5.50%: standard cells idle 1.24 mW against 22.48 mW on the workload, at TT (`make check-power`) | build B1 |
| slice flops in their regions on the routed database | every flop | 1,437 flops in 108 regions, none outside (`check_floorplan.py --final`) | build B1 |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | `SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record`; with `--release`: `SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, antenna, levels, faults` | build B1, from commit 47e5c6b |

Timing rests on the kit's typical-only SRAM views (derated by 10%), so every
timing and power figure is an estimate. `signoff/pending` is empty; release
1.3's open items are listed above, under Open items of release 1.3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fec_decoder` |
| `sim/` | own simulation models of `fakeram7_128x64`, `fakeregfile_128x64` and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`, written by `python3 -m model.generate`), unit tests, the overrun testbench, the power-up check, the scan shift simulation, the four-state reset check, the reset bypass proof and the idle power check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, slice regions, clock tree, global route, threshold ECO, views, layout pictures |
| `scripts/` | the CI driver, the floorplan and layout check, the clock-cell comparison and the swap list |
| `views/` | the hand-off views of release 1.3 (LEF and the Liberty models at SS and FF), generated, compared by sign-off's `rebuilt` |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts; `runs/signoff.csv` is written by `signoff run ... --record` (build B1; its `fec_decoder_eco` rows are release 1.1's, run 20) |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS with the threshold ECO, the views, the whole sign-off run and the own checks (1 h 47 min on 12 threads in build B1)
make place         # synthesis to detailed placement in build/flow
make cts grt route finish vt-eco views   # the later stages, each from the database of the one before
make views-commit  # copies the built LEF and Liberty views into views/
make def-checksum  # writes the final DEF again from 6_final.odb and prints its sha256
make swap-list     # the threshold ECO's swaps
make routed-image  # runs/routed.png from the final GDS
make eco           # repair and reroute on the routed database; not in make signoff (runs/13)
bash tests/bench/run.sh       # the testbench, DECODERS = 1
bash tests/bench/run_d2.sh    # the testbench with two decoders
bash tests/overrun/run.sh     # the slot overrun burst with both decoder counts, replayed in the model
bash tests/power_up/run.sh    # 16 power-ups from random states with a late clk
python3 -m model.generate     # rebuild the vectors in tests/cases
```

The own checks for what sign-off does not measure run in `make signoff` after
the flow. On the final database or its netlist (`make check-final
check-final-scan check-final-xcheck check-final-power-up check-power
check-views check-clock-cells`) they check utilization of the core and of
each span of the floorplan, the SLVT share, every slice flop in its region,
the scan shift simulation through all 16 chains, the four-state reset check
with the cell and macro models, the late-clock power-up, the standard cells'
idle power against the workload's, the read-back of the hand-off views and
the clock cells of each stage against the tree's. `make check-xcheck` runs
the four-state check on the RTL as well, and CI runs it on the RTL and on
the global placement's netlist.
`tests/reset_bypass/run.sh` proves the reset bypass behind the one shift-mode
timing exception.

`build/` is a scratch folder and is never committed.
