Release 1.3: slot overrun drop and core reset from rst_n
========================================================

Release 1.3 takes two RTL changes into the layout of release 1.2's flow,
with a new run from the RTL. Both are listed in the specification, section
RTL freeze.

* Above the error budget the sweeps fell behind the input, and the input
  unit wrote the next block over a slot whose block had not been sent. Sweep
  control then took the new block into the slot's state while the old one
  still waited to drain, and blocks left with another block's data and
  ``tx_err`` low. The input unit now drops a block whose slot is still held
  when its first beat reaches the port register, counts it in
  ``BLOCKS_DROPPED``, sets ``IRQ_STATUS[3]`` and starts a stream with the
  next block. Sweep control exports its slot state for that and lost its own
  overrun flag, and the sweep backlog no longer stops at 7, since it cannot
  pass 4 now.
* The third stage of the reset synchronizer was a plain flop. A clock that
  started while ``rst_n`` was low therefore ran one functional cycle from the
  power-up state, which could raise ``IRQ_STATUS`` events. ``rst_n`` now
  sets that stage asynchronously, so the core reset takes effect on the
  first clk edge after ``rst_n`` falls. The SDC exceptions, the reset
  crossing entry and ``check_floorplan.py`` name the third stage.

Tests
-----

Each new test fails on release 1.2's RTL and passes on release 1.3's:

* ``tests/overrun/run.sh`` (a burst at 7 of 8, then the model's replay of
  the drops). Release 1.2 gives 475 beats with ``tx_err`` low and wrong
  data in 17 blocks with one decoder and 520 in 26 blocks with two. Release
  1.3 passes 4 of 4, with 13 drops with one decoder and 5 with two, and the
  replay is bit-exact.
* ``tests/power_up/run.sh``. Release 1.2's reset synchronizer fails 5 of 16
  power-ups. Release 1.3 passes 16 of 16, on the RTL and on B1's final
  netlist.
* The testbench's ``core_reset`` run, with the ``reset`` case's ``tx_a`` cut
  to the beats that leave before the reset takes effect. With release 1.2's
  reset synchronizer a tx beat follows the second clk edge after ``rst_n``
  falls, and the run fails.
* The unit benches' held-slot cases of the rx unit (348 checks fail on
  release 1.2's rx unit), sweep control's window-full run and the register
  bench's two drop events in one cycle.

Build B1
--------

Build B1 was ``make signoff NUM_CORES=12`` from an empty work area in a
fresh clone of commit 4b04cd0, which holds the RTL, model and constraint
changes (12:46 to 14:33). The clone was not changed while the flow ran.
Its sign-off run ended::

    SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record

* ``rebuilt`` compared the views of release 1.2 with B1's, as expected after
  an RTL change. B1's views were then committed (``make views-commit``,
  commit 2abed10).
* ``mutants`` caught 25 of 30 (83.3%, bar 85%). The new survivor, 16, was
  ``u_reset_sync.reset_held`` without its set, the fault of release 1.2.
  The bench's ``core_reset`` run did not see a reset that takes effect one
  edge late, since its expected tx before the reset held every beat of the
  model's output. The reset case now holds only the beats that leave before
  the reset takes effect (491 with one decoder, 535 with two, read from the
  design's drain timing), and the run fails on release 1.2's reset
  synchronizer.
* The own check ``check-final`` failed once on its scan item (``3 plain``),
  since it allowed only the two stages of release 1.2. It now allows the
  three asynchronous stages.

All other own checks passed on B1: scan shift 48 of 48, four-state reset on
the RTL 10 of 10, reset bypass 2 of 2, idle power 5.50%, views read-back
20 of 20, clock cells unchanged (2,093 on ``4_cts``, none added, removed,
swapped or moved later). The new ``check-final-xcheck`` (16 of 16) and
``check-final-power-up`` (16 of 16) passed on B1's final netlist.

Sign-off on B1 from commit 47e5c6b
----------------------------------

The flow's inputs (``rtl/``, ``constraints/``, ``flow/``, ``sim/``, the
flow part of the Makefile and ``signoff/``) are the same in commit 4b04cd0
and in the commits after it, which change tests, documents, own checks and
``views/``. The sign-off run and the own checks of ``make signoff`` were
therefore run again on B1's databases after the clone was pulled to the
later commit. No second build from an empty work area was made.

A first such run (commit 2abed10) failed on ``lock`` and ``design``, since
the overrun run had been added to the locked testbench, which also wrote a
trace file. The testbench is back to its locked copy, and the overrun test
is an own testbench, ``tests/overrun/``.

The run from commit 47e5c6b (``make -k signoff-run check-final
check-final-scan check-xcheck check-final-xcheck check-final-power-up
check-reset-bypass check-power check-views check-clock-cells NUM_CORES=12``,
the part of ``make signoff`` after the flow) ended::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants: 26 of 30 over all modules and 16 of 20 in control logic, with the
survivors 21, 23, 27, 29, 92, 97, 101 and 104 of release 1.2. Coverage:
98.5% of lines (896 of 910) and 97.8% of branches (313 of 320). Its
``--record`` wrote ``runs/signoff.csv``. Every own check passed:

=====================================  ==============================================
check                                  result
=====================================  ==============================================
floorplan and slices                   10 of 10; 1,437 flops in 108 regions, none
(``check-final``)                      outside; 9,170 scan flops and the three
                                       reset synchronizer stages plain
scan shift (``check-final-scan``)      48 of 48
four-state reset, RTL                  11 of 11
(``check-xcheck``)
four-state reset, final netlist        16 of 16
(``check-final-xcheck``)
power-up, final netlist                16 of 16
(``check-final-power-up``)
reset bypass                           2 of 2
idle power (``check-power``)           1.2369 mW idle against 22.4834 mW, 5.50%
views read-back (``check-views``)      20 of 20
clock cells (``check-clock-cells``)    2,093 on ``4_cts``; none added, removed,
                                       swapped or moved on ``5_1_grt``,
                                       ``5_route`` and ``6_final``
=====================================  ==============================================

``signoff run signoff/fec_decoder.toml --release -j 12`` on the same build
then ended::

    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 47e5c6b is tagged ``v1.3``.

Timing by stage
---------------

=============================  ==========  ========  ========  ====================  ====================
stage (build B1)               setup SS    hold SS   hold FF   clk port regs SS      clk port regs FF
=============================  ==========  ========  ========  ====================  ====================
tree (placement parasitics)    +15.0 ps    +21.4     +6.5      -25.1 to +21.7 ps     -14.5 to +12.1 ps
global route                   +19.6 ps    +13.9     +10.0     -24.7 to +21.2 ps     -14.9 to +13.6 ps
detailed route, before the     -1.04 ps    -3.73     -2.58     -28.1 to +21.6 ps     -16.5 to +12.3 ps
threshold ECO (final SPEF)
after the threshold ECO        +18.33 ps   -3.73     -2.58     -28.1 to +21.6 ps     -16.5 to +12.3 ps
sign-off (func and shift)      +18.33 ps   +2.92     +1.77     within 44.45 ps       within 44.45 ps
=============================  ==========  ========  ========  ====================  ====================

The stage rows come from ``4_cts_timing.log``, ``5_1_grt_timing.log`` and
``6_0_vt_eco.log``. The flow's session after detailed route reads both
corners at once with one reference register, and it reads hold 4 to 7 ps
lower than sign-off, which times one corner a session. Sign-off's worst hold
is +1.76 ps at TT, from ``scan_in[10]`` to a bank register's scan input, the
same class of path as release 1.2's thin hold. Global route had 0 overflow,
and detailed route reached 0 violations in seven passes (21,153, 3,845,
3,029, 223, 41, 12 and 0). The threshold ECO swapped 55 data cells to SLVT
(44 in top-level logic, 6 in the bank array, 2 in the decoder, 2 in the
packer, 1 in sweep control) and left the 2,093 clock cells alone.

Sign-off figures
----------------

=============================  ==============================================
figure                         build B1 (sign-off, ``report.json``)
=============================  ==============================================
setup, SS                      +18.33 ps (goal at least 15 ps: met)
hold, worst of modes, corners  +1.76 ps (TT); +2.92 ps SS, +1.77 ps FF
power on the workload, TT      58.27 mW, 37.80 mW of it in the macros (goal
                               at most 59.2: met; estimates)
idle power                     5.50%: 1.2369 mW against 22.4834 mW
                               (``check-power``; estimates)
IR drop                        0.95% VDD, 1.69% VSS (estimates)
max slew                       0 pins over; worst 277.9 ps at SS
clock slew, TT                 43.0 ps (limit 60)
placed cells                   49,469; SLVT 6.8%, LVT 27.4%, RVT 65.8%
utilization                    59.7% of the core
wire                           335,139 um, 0 router violations
payload                        110.24 Gb/s
=============================  ==============================================

The final DEF (``make def-checksum``) has sha256
``cb031a32a81a709e6538ffa43be416f21ccc71ed42c2ef3f63437c2588df26b6``.
Timing and power rest on the typical-only SRAM views, so they are
estimates.

Not done
--------

* No second build from an empty work area was made on the landing commit,
  so B1's determinism against a later build is not shown for this release.
* Hold at the scan input ports stays thin (+1.76 ps), as in release 1.2.
