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

(Build Y's final GDS, release 1.2 before its run of record; runs/22.)

**Release 1.2 is not signed off yet.** Its RTL has the saturating core
counters, and its flow holds its own timing margin. Build Y, one `make
signoff NUM_CORES=12` from an empty work area in a fresh clone of commit
980b3a1, ended `SIGNOFF FAIL fec_decoder (not signed off): 28 passed;
failed: rebuilt`: every other check passed (five had nothing to judge),
both goals of the release included, but the hand-off views committed in that commit were an earlier build's
(build X), and four Liberty models differed from build Y's. Build Y's views
are now committed in `views/`. The run of record (the same command on a
fresh clone of the commit that holds them), `--release` on it and the tag
`v1.2` are still to do (runs/22). The figures below are build Y's and
are not a release's.

Release 1.1 (tag `v1.1`) stays the latest signed-off release.

The block has one level and no hardened partition, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block flat.

## Releases

| release | what it is | commit built | tag | how to build it again |
|---|---|---|---|---|
| 1.2 (not signed off) | saturating core counters in the RTL, built from the RTL with the flow of this release | not yet: build Y was 980b3a1 | not yet | `make signoff NUM_CORES=12` on a clean clone of main |
| 1.1 | release 1.0.1's database with the counter ECO (saturating counters made in the layout) | 085278b (run 20) | `v1.1` (d4c5d47) | `git checkout v1.1`, then `make signoff NUM_CORES=12`: it builds the base and then the ECO variant `eco` (`make counter-eco`), about 2 h 20 min |
| 1.0.1 | wrapping counters | 11f87ce (run 18) | `v1.0.1` (4c372b7) | `git checkout 11f87ce`, then `make signoff NUM_CORES=12`, about 1 h 40 min. The tag is the release commit, made after the first counter-ECO commits had landed: from the tag, `make signoff` builds the same base and then also the counter ECO |

Each build needs an empty `build/`, and the `lock` check needs the
specification's locked limits where `signoff lock` reads them, beside the
clone (`signoff help project`, section lock).

## Open items of release 1.2

* The run of record: `make signoff NUM_CORES=12` on a fresh clone of the
  commit that holds build Y's views, `signoff run signoff/fec_decoder.toml
  --release` on it, and the tag `v1.2`. Until then `rebuilt` is judged
  against build Y's views.
* The final DEF of build Y has sha256
  `0a5be1cf53920860dbfe67d56798604b3c679722f6198ab04f8b0e84f164f901`
  (`make def-checksum`). A rebuild is expected to give it again, but none
  has been run yet.
* Hold at SS is +1.00 ps, from `scan_in[11]` to a packer register's scan
  input. The flow's worst hold at SS was +13.5 ps after global route and
  +1.24 ps on the routed database; which paths fell, and why, was not
  looked into.
* Run 20's rebuild of release 1.0.1 differed from run 18 from the tree on.
  Builds of one commit at 12 threads, one of them on a loaded machine, gave
  equal DEFs through the tree (runs/21, runs/22: builds X, d1 and both
  starts of build Y); the cause of the run 18/20 difference was not
  reproduced or found.

## RTL freeze

The RTL is frozen. The die outline that 53% utilization gives at 1.3:1 is
158.76 x 122.04 um (19,375.07 um2), with a core of 156.60 x 119.88 um, and
the limits hold it as a goal on `die_area_um2` of at most 19,376 um2. A later
RTL change needs a reason from a report, a review or a failing test, and a
run record (doc/specification.rst, section RTL freeze). Release 1.2's change,
the saturating core counters, is recorded there.

## Targets and results

`DECODERS` = 1 is the design value: trial synthesis gave 45,563 cells with one
decoder and 63,780 with two, and the specification takes the value nearest
50,000 placed cells. Both values are implemented and tested. The figures
are build Y's (runs/22).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| payload on `tx`, 7 of 8 input, 1% SER | at least 110 Gb/s | 110.24 Gb/s (`bench_payload_gbps`) | sign-off `bench`, build Y |
| `tx` bit-exact against the model | every run | 10 of 10 runs with one decoder and with two (`tests/bench/run.sh`, `tests/bench/run_d2.sh`); 20 of 20 (10 tests on the synthesis and on the final netlist) on the final netlist (sign-off `gatesim`) | CI; build Y |
| RTL coverage | 90% of lines and branches | 98.4% lines, 97.8% branches | `signoff --only coverage`, in CI; build Y |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 80.0% | `signoff --only mutants`, doc/verification.rst; build Y |
| core clock setup at SS (889 ps, OCV 5%, macros 10%) | WNS 0; goal `setup_slack_ns` at least 0.015 | +18.52 ps (sign-off, func); -5.89 ps before the threshold ECO (flow's report) | build Y |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | WNS 0 | +1.00 ps at SS, +2.72 ps at FF (sign-off, worst over modes and corners) | build Y |
| fabric clock setup at SS (2.5 ns) | WNS 0 | met | build Y |
| max slew | 320 ps | 0 pins over; worst 277.6 ps at SS | build Y |
| outline | 1.3:1, 53% at start | 158.76 x 122.04 um (1.301:1), 59.7% of the core when routed | build Y |
| die area goal | at most 19,376 um2 | 19,375.07 um2 | build Y |
| placed cells | about 50,000 | 49,483 standard cells in the threshold count | build Y |
| SLVT share | at most 35% of cells | 6.9% | build Y |
| routing layers | M1 to M7 signals, M8 and M9 power | held (`check_floorplan.py --final`) | build Y |
| port skew | port registers within 5% of the period of the mean | `clk` port registers at most 21.6 ps at SS and 13.9 ps at FF from means of 331.3 and 194.3 ps (limit 44.45 ps); after the tree -19.4 to +9.6 ps and after global route -18.6 to +6.6 ps at SS (flow reports) | build Y |
| clock slew | 60 ps at TT | 42.9 ps (sign-off `clocks`, 16 of 16) | build Y |
| no clock cell changed after the tree | none added, removed, swapped or moved | none: 2,050 clock cells after global route, after detailed route and on the final database, each against the tree's (`make check-clock-cells`) | build Y |
| global route | no overflow | 0 overflow, 436,245 um | build Y |
| detailed route | no violation | 0 after ten passes, 347,875 um | build Y |
| static IR drop | 3% per rail | 0.98% VDD, 1.71% VSS (estimates) | build Y |
| power on the workload | goal `power_mw` at most 59.2 | 58.30 mW at TT, 37.80 mW of it in the macros (estimates) | build Y |
| idle power | at most 15% of full load | 5.48%: standard cells idle 1.24 mW against 22.52 mW on the workload, at TT (`make check-power`) | build Y |
| slice flops in their regions on the routed database | every flop | 1,437 flops in 108 regions, none outside (`check_floorplan.py --final`) | build Y |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | `SIGNOFF FAIL fec_decoder (not signed off): 28 passed; failed: rebuilt` (build Y); release 1.1: `SIGNOFF PASS` (run 20) | build Y |

Timing rests on the kit's typical-only SRAM views (derated by 10%), so every
timing and power figure is an estimate. `signoff/pending` is empty; release 1.2's open items are listed below.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fec_decoder` |
| `sim/` | own simulation models of `fakeram7_128x64`, `fakeregfile_128x64` and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`, written by `python3 -m model.generate`), unit tests, the scan shift simulation, the four-state reset check, the reset bypass proof and the idle power check |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, scan, slice regions, clock tree, global route, threshold ECO, views, layout pictures |
| `scripts/` | the CI driver, the floorplan and layout check, the clock-cell comparison and the swap list |
| `views/` | the hand-off views of release 1.2 (LEF and the Liberty models at SS and FF), generated, compared by sign-off's `rebuilt` |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and report excerpts; `runs/signoff.csv` is written by `signoff run ... --record` (build Y; its `fec_decoder_eco` rows are release 1.1's, run 20) |

## Tools

The project needs the machine's installed EDA tools: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/fec_decoder.toml` counts as signed off.

## Use

```
make ci            # the test command: model, unit tests, testbench, sign-off function groups, flow through global placement, early sign-off
make signoff       # outside CI: clean flow to GDS with the threshold ECO, the views, the whole sign-off run and the own checks (2 h 15 min on 12 threads in build Y)
make place         # synthesis to detailed placement in build/flow
make cts grt route finish vt-eco views   # the later stages, each from the database of the one before
make views-commit  # copies the built LEF and Liberty views into views/
make def-checksum  # writes the final DEF again from 6_final.odb and prints its sha256
make swap-list     # the threshold ECO's swaps
make routed-image  # runs/routed.png from the final GDS
make eco           # repair and reroute on the routed database; not in make signoff (runs/13)
bash tests/bench/run.sh       # the testbench, DECODERS = 1
bash tests/bench/run_d2.sh    # the testbench with two decoders
python3 -m model.generate     # rebuild the vectors in tests/cases
```

The own checks for what sign-off does not measure run on the final database
(`make check-final check-final-scan check-xcheck check-power check-views
check-clock-cells`): utilization of the core and of each span of the
floorplan, the SLVT share, every slice flop in its region, the scan shift
simulation through all 16 chains, the four-state reset check (R5), the
standard cells' idle power against the workload's, the read-back of the
hand-off views and the clock cells of each stage against the tree's.
`tests/reset_bypass/run.sh` proves the reset bypass behind the one shift-mode
timing exception.

`build/` is a scratch folder and is never committed.
