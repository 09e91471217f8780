Release 1.2: the run of record
==============================

This record follows runs/22. Build R1 is the run of record of release 1.2:
``make signoff NUM_CORES=12`` from an empty work area in a fresh clone of
commit 0d09454, with the specification's locked limits beside the clone
where ``signoff lock`` reads them. The clone was not pulled or changed
while it ran. ``signoff run signoff/fec_decoder.toml --release`` then ran
on the same build. Both ended in ``SIGNOFF PASS``, and commit 0d09454 is
tagged ``v1.2``.

The flow and RTL of commit 0d09454 are those of build Y (commit 980b3a1,
runs/22). The only change is in ``views/``, which now holds build Y's
views, plus the docs.

Verdicts
--------

``make signoff`` (2 h 01 min, 00:20 to 02:21; the sign-off run inside it is
``signoff run signoff/fec_decoder.toml -j 12 --record``)::

    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/fec_decoder.toml --release -j 12`` on the same build
(7 min)::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The four checks that are not applicable give these reasons: ``frozen``, the
configuration freezes nothing; ``antenna``, the kit has no antenna rules;
``levels``, the block has one level; ``faults``, no ``[[fault]]`` is listed.
The record run's ``--record`` wrote ``runs/signoff.csv``. It came out
byte for byte the same as the file committed from build Y, since every
recorded figure was equal.

Own checks on R1's final database, all inside ``make signoff``:

=====================================  ==============================================
check                                  result
=====================================  ==============================================
floorplan and slices                   10 of 10; 1,437 flops in 108 regions, none
(``check-final``)                      outside; utilization 59.2% of the core;
                                       SLVT 6.9% (LVT 27.1%, RVT 66.0%) of 49,483
                                       cells
scan shift (``check-final-scan``)      48 of 48; 16 chains, 9,166 flops, longest
                                       chain 606
four-state reset (``check-xcheck``)    10 of 10
reset bypass                           2 of 2
idle power (``check-power``)           passed: 1.2350 mW idle against 22.5202 mW on
                                       the workload, 5.48% (limit 15%)
views read-back (``check-views``)      20 of 20
clock cells (``check-clock-cells``)    2,050 cells on ``4_cts``; on ``5_1_grt``,
                                       ``5_route`` and ``6_final`` none added,
                                       removed, swapped or moved
=====================================  ==============================================

Timing by stage
---------------

=============================  ==========  ========  ========  ====================  ====================
stage (build R1)               setup SS    hold SS   hold FF   clk port regs SS      clk port regs FF
=============================  ==========  ========  ========  ====================  ====================
tree (placement parasitics)    +4.8 ps     +21.3     +5.8      -19.4 to +9.6 ps      -12.4 to +5.1 ps
                                                               (mean 348.1 ps)       (mean 201.9 ps)
global route                   +7.7 ps     +13.5     +9.0      -18.6 to +6.6 ps      -14.3 to +5.3 ps
                                                               (mean 360.7 ps)       (mean 209.8 ps)
detailed route, before the     -5.89 ps    +1.24     +2.80     -21.6 to +10.2 ps     -13.9 to +6.9 ps
threshold ECO (final SPEF)     TNS -11.1                       (mean 331.3 ps)       (mean 194.3 ps)
after the threshold ECO        +18.52 ps   +1.24     +2.80     -21.6 to +10.2 ps     -13.9 to +6.9 ps
sign-off (func and shift)      +18.52 ps   +1.00     +2.72     21.6 ps at most       13.9 ps at most
                                                               (mean 331.3 ps)       (mean 194.3 ps)
=============================  ==========  ========  ========  ====================  ====================

The stage rows come from the flow's own reports. ``4_cts_timing.log`` and
``5_1_grt_timing.log`` give the tree and global route rows. The two
``PORT CLOCKS`` and ``VT ECO`` reports in ``6_0_vt_eco.log`` give the
detailed-route rows. The limit for a port register is 44.45 ps from the
mean at every stage. ``hclk`` port registers were within -2.4 to +3.0 ps
after the tree, -3.5 to +4.3 ps after global route and -2.7 to +3.5 ps
routed (SS), against 125 ps. Sign-off's setup at FF was +256.7 ps. Its
clock slew was 42.9 ps at TT (limit 60 ps).

Global route had 0 overflow (436,245 um). Its repair found 8 slew misses
and inserted 8 buffers on 5 nets, then worked on 267 setup endpoints and
97 hold endpoints. Detailed route reached 0 violations in ten passes:
23,407, 4,741, 4,363, 602, 161, 72, 19, 14, 14 and 0, with 347,875 um of
wire.

Threshold ECO
-------------

``flow/vt_eco.tcl`` swapped 135 data cells in one round, all to SLVT, and
left the 2,050 clock-tree cells alone. Setup at SS went from -5.89 ps (TNS
-11.1 ps) to +18.52 ps, and hold did not move (SS +1.24 ps, FF +2.80 ps). It
made 0 slew misses. Its reset-hold check of shift mode found 0 paths from
``rst_n`` under its margins. ``make swap-list`` (``6_1_fill_pre_vt.odb``
against ``6_final.odb``) gave the swaps:

* by cell: BUFx2 27 from RVT and 8 from LVT; SDFHx1 19 from LVT; AOI21x1 13,
  AND3x1 10, OAI22x1 6, NOR2x1 5, XNOR2x2 5 and AND2x2 5, all from RVT;
  BUFx10 4 from LVT; 33 others, SDFHx2 and SDFHx3 among them
* by unit: top-level logic 113, ``u_bank_array`` 11, ``decoder_slot`` 9,
  ``u_packer`` 1, ``u_sweep_control`` 1

The list is the same as build Y's.

Sign-off figures
----------------

=============================  ==============================================
figure                         build R1 (sign-off, ``report.json``)
=============================  ==============================================
setup, SS                      +18.52 ps (goal ``setup_slack_ns`` at least
                               0.015: met)
hold, worst of modes and       +1.00 ps (SS, ``scan_in[11]`` to
corners                        ``u_packer.row_buffer[0].symbols[3]``'s scan
                               input); +2.72 ps at FF
power on the workload, TT      58.30 mW, of it 37.80 mW in the macros and
                               6.82 mW in the clock (goal ``power_mw`` at most
                               59.2: met)
payload                        110.24 Gb/s (goal at least 110)
die area                       19,375 um2 (goal at most 19,376)
max slew                       0 pins over 320 ps; worst 277.6 ps at SS
``clk`` port registers         at most 21.6 ps (SS), 16.6 ps (TT), 13.9 ps
                               (FF) from the mean; limit 44.45 ps
routing, LVS                   0 violations, 347,875 um; LVS 7 of 7
static IR drop                 0.98% VDD, 1.71% VSS (limit 3%)
placed cells, utilization      49,483 cells, 59.7% of the core (sign-off's
                               figure; the own check counts 59.2%)
coverage, mutants              98.4% lines, 97.8% branches; 86.7% of the
                               mutants, 80.0% of the control mutants
=============================  ==============================================

Timing and power rest on the kit's typical-only SRAM views, derated by
10%, so these figures are estimates.

Determinism
-----------

==================================  ===========================================================
comparison                          result
==================================  ===========================================================
synthesis netlist, R1 and Y         ``1_2_yosys.v`` equal by sha256 (a3c620e6...2eb7)
DEF after the tree, R1 and Y        ``write_def`` of each ``4_cts.odb``, equal by ``cmp``;
                                    sha256 42ca4a2c...5202, as for builds X, d1 and the
                                    first start of Y (runs/22)
final DEF, R1 and Y                 ``make def-checksum`` (``write_def`` of ``6_final.odb``)
                                    gave the same sha256 in both:
                                    ``0a5be1cf53920860dbfe67d56798604b3c679722f6198ab04f8b0e84f164f901``
detailed route                      the same ten violation counts in both
hand-off views                      ``rebuilt``: the LEF equal, 0 entries apart in each of the
                                    four Liberty models
layout picture                      ``runs/routed.png`` from R1's GDS equal by ``cmp`` to the
                                    one from build Y
==================================  ===========================================================

The DEF was compared because the GDS carries its write date. Both builds
ran at 12 threads. Besides R1, the machine ran only two one-thread timing
sessions on build Y's databases during R1's synthesis (the hold study
below) and one ``write_def`` during its global route. The loaded case was shown in runs/21 and runs/22: build
d1 ran under build X's detailed route, build X beside CI, and both gave
the same DEF after the tree as R1.

Why hold is thin
----------------

The worst hold path at sign-off, +1.00 ps at SS, comes from ``scan_in[11]``
through ``scan_in_buffer_11`` to the scan input of
``u_packer.row_buffer[0].symbols[3]``. The port's input delay is taken from
the clock pin of a register of ``u_packer.row_buffer[1]``, the register
nearest the mean arrival. The capture register is on the branch of
``row_buffer[0]``'s clock gate, which arrives about 59 ps later at SS with
OCV in. The same path was timed with the flow's SDC on build Y's databases
(which equal R1's), at the slow corner:

===========================  ===========  ============  ==============
part                         global       routed        change
                             route (ps)   (final SPEF)  (ps)
===========================  ===========  ============  ==============
launch reference clock       332.1        307.7         -24.4
capture clock                393.4        366.4         -27.0
port to buffer output        57.7         45.9          -11.8
buffer output to ``SI``      45.6         26.2          -19.4
(wire, slew at the pin)      (189 ps)     (118 ps)
slack                        +30.5        +1.24         -29.3
===========================  ===========  ============  ==============

The two clock arrivals moved together, within 2.6 ps. Global route's
estimate gave the buffer's net 20.8 fF where the extraction gave 13.7 fF,
and its data delay fell by 31 ps once routed. Hold repair after global
route saw 30.5 ps of slack on this path and added nothing. The path ends
on the routed database at +1.24 ps (the flow's SDC) and +1.00 ps at
sign-off. The second worst hold path is the same kind: from ``scan_in[12]``,
+10.6 ps. The flow's worst hold at SS fell from +13.5 ps after global route
to +1.24 ps routed because of this net.

Nothing in this release changes that. A later release can repair the scan
input ports' hold with a margin at global route, or a hold ECO on the
routed database can do it. In a chip, hold at these ports also depends on
the chip's scan wiring to them, which the block's constraints model only
as a BUFx2 driver.

Flow SDC against sign-off's modes
---------------------------------

The flow reads one merged SDC, ``constraints/fec_decoder.sdc``, which is no
kinder than ``func.sdc`` or ``shift.sdc``. These are its differences from
them, with their reasons (doc/integration.rst, section Implementation
constraints):

* clock periods are func's (889 ps and 2.5 ns). Shift's 10 ns is looser
  for setup, and hold does not depend on the period.
* ``scan_en`` and ``test_mode`` are left free, with input delay 0 at the
  core clock's mean arrival, so that repair sees the shift paths, the reset
  bypass and the func paths together.
* ``rst_n``: setup is bounded to 889 ps without clock latency, as in func,
  which is stricter than shift's 2.5 ns at 10 ns. Hold is timed from the
  mean arrival as in shift, except at the reset synchronizer's clear pins.
  Func drops all hold from ``rst_n``, since there it reaches the clear pins
  only.
* ``tx_*`` load: 8 fF for setup and slew (shift's tester load), 4 fF for
  hold (func's system load).
* ``scan_en`` to ``hclk`` flops: at most 7.425 ns without clock latency,
  shift's budget, since func holds ``scan_en`` at 0.
* port delays: func's, which are stricter for setup than shift's 2.5 ns and
  equal for hold (0).

Drivers, uncertainties, derates and crossing bounds are the same in all
three. On R1, no hold path was first found after routing by the threshold
ECO: the ECO's reset-hold check found 0 paths from ``rst_n`` under its
margins, and its swaps were setup swaps only.

Open
----

* Hold at SS is +1.00 ps (above). It passes, but it leaves no room for a
  chip-level difference at the scan input ports.
* The cause of the run 18/20 difference (release 1.0.1's rebuild) was not
  reproduced. Seven builds of the release 1.2 flow gave equal DEFs through
  the tree, and two gave equal final DEFs.
