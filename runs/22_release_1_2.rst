Release 1.2: build X, the last flow changes and the run of record
==================================================================

This record follows runs/21. It gives the cause of CI's slice failure,
build X of the fixed flow with a second build beside it for determinism,
what build X's sign-off failed on and the flow changes that followed, and
build Y of the changed flow. Build Y passed every sign-off check but
``rebuilt``, which compared its views with build X's. Its views are now
committed; the run of record, ``--release`` on it and the tag ``v1.2`` are
not done, and release 1.2 is not signed off.

Slice fences after global placement
-----------------------------------

CI on commit 501f255 failed in ``check_floorplan`` after global placement
(``slices: 92 regions (want 108 for 1 decoders), 1309 flops``). Timing-driven
global placement keeps the resizer's changes ("keep resizer changes at: 1"),
and with the SDFH sizes free it sized all 128 rx slice flops from SDFHx1 to
SDFHx2 where they stood. A cell grows to the east of its origin; the rx
flops stood at the east end of their 2.7 um regions after the tap cell, so
each ended 54 nm past its region, and ``flow/fences.tcl``, which takes as
members only the flops inside a region, gave 16 regions no member. Commit
02f999d keeps room for the widest scan flop (SDFHx4, 1.674 um) in every slot
of ``flow/regions.tcl``, makes a region at least two such widths wide, and
moves a slot that a tap cell blocks on by one site. On build X's global
placement 128 rx flops are again SDFHx2, and all 1,437 flops lie in their 108
regions (``check_floorplan``: 10 of 10). CI on 6dc316d passed (14 steps).

Build X and build d1
--------------------

Build X is ``make signoff NUM_CORES=12`` from an empty work area in a fresh
clone of commit 02f999d, with the locked limits beside it. Build d1 is ``make
place`` and ``make cts`` at 12 threads in a fresh clone of the same commit,
started when build X was in detailed route (load average 12.6 to 15 while it
ran; CI at 4 threads also ran during build X's placement and tree).

=============================  ==========  ========  ========  ====================  ====================
stage (build X)                setup SS    hold SS   hold FF   clk port regs SS      clk port regs FF
=============================  ==========  ========  ========  ====================  ====================
tree (placement parasitics)    +4.8 ps     +21.3     +5.8      -19.4 to +9.6 ps      -12.4 to +5.1 ps
                                                               (mean 348.1 ps)       (mean 201.9 ps)
global route                   +14.9 ps    +13.5     +9.0      -18.6 to +6.6 ps      -14.3 to +5.3 ps
                                                               (mean 360.7 ps)       (mean 209.8 ps)
detailed route, before the     -24.02 ps   +0.64     +2.50     -21.3 to +10.6 ps     -13.7 to +7.3 ps
threshold ECO (final SPEF)                                     (mean 331.2 ps)       (mean 194.0 ps)
after the threshold ECO        +20.52 ps   +0.64     +2.50     -21.4 to +10.6 ps     -13.7 to +7.3 ps
sign-off (func, SS and FF)     +20.5 ps    +0.37     +2.64     21.4 ps at most       13.7 ps at most
                                                               (mean 331.2 ps)       (mean 194.0 ps)
=============================  ==========  ========  ========  ====================  ====================

The stage rows are the flow's own reports: ``report_timing.tcl`` after the
tree and after global route, and the two ``port_clock_report`` calls of the
threshold ECO on the routed database. The limit for the port registers is
44.45 ps at every stage. ``hclk`` port registers stayed within 4.3 ps (SS).
Global route: 0 overflow, 436,245 um, 98 hold buffers. The threshold ECO
swapped 178 data cells, all to SLVT (124 from RVT, 54 from LVT): 40 BUFx2,
31 SDFH flops, 23 AOI21x1, 17 AND3x1 and 67 others (``make swap-list``).

Build X's sign-off failed on four checks, and passed the rest (25):

* ``routing`` and ``lvs``: the router stopped after its eighth pass with 69
  violations (65 in the sign-off's reading, 7 shorts), after 23,410, 4,779,
  4,249, 568, 291, 237, 152 and 69. All but two lay within 3 um of
  (97.3, 80.3) um, where the tree had put the top buffers of the eight
  queue-entry clock gates of queue 0 and four of bank 1's write-data gate,
  twelve BUFx12 within about 5 x 7 um.
* ``electrical``: 75 pins over the 320 ps slew limit at SS (90 at FF), all on
  two nets of one write-enable tree (``place5883``, BUFx10, 119 loads, and
  ``place6440``, 86 loads): 363 ps at the loads once routed, while global
  route's estimate had them within the limit. Their driver was already SLVT.
  The same tree carried the worst setup path before the threshold ECO, with
  119 ps of wire on ``place5883``'s net.
* ``rebuilt``: no view was committed yet.

Goals: ``setup_slack_ns`` 0.0205 (at least 0.015) and ``power_mw`` 58.30 (at
most 59.2) passed. Hold is thin: +0.37 ps at SS from ``scan_in[11]`` to a
packer register's scan input.

Clock cells after the tree
--------------------------

``make check-clock-cells`` (commit 6dc316d) lists the tree's cells on each
database. On build X nothing was added, removed or swapped after the tree,
but the legalization after global route's repair moved 45 of 2,050: 25
dummy loads and 20 useful-skew buffers, by up to 5.4 um (median 0.65 um).

Flow changes after build X
--------------------------

=====================================  ================================================
change (commit 488a0a7)                reason
=====================================  ================================================
the tree's cells FIRM before global    the 45 moved clock cells above
route (``flow/global_route.tcl``)
the repair after global route aims     the two write-enable nets above; placement and
20% under the slew limit               the tree keep the plain limit, so build X's tree
(``SLEW_MARGIN`` set in the same       stays as it is
hook)
up to twenty detailed-route passes     the count still halved at each of the last
                                       passes; the router stops sooner with none left
=====================================  ================================================

Since the tree stage is unchanged, build X's views were committed (commit
980b3a1) before build Y, in the hope that the models would agree within
sign-off's tolerance; they did not (below). Trial T2 ran ``make grt`` on build X's tree with
the new hook: 2,050 clock cells fixed, repair added 8 buffers on 5 nets and
resized 3 cells, and the port registers and hold stayed as build X's
(-18.6 to +6.6 ps SS); setup at SS came out +7.7 ps against +14.9 ps, with
the write-enable tree now split by a BUFx16f.

Determinism
-----------

======================================  =========================================================
comparison                              result
======================================  =========================================================
build X and build d1, commit 02f999d,   ``1_2_yosys.v`` equal by sha256; ``write_def`` of
12 threads, d1 under build X's          ``4_cts.odb`` equal by ``cmp`` (sha256
detailed route                          42ca4a2c...5202); the tree reports equal
first start of build Y, commit          ``write_def`` of ``4_cts.odb`` equal to build X's by
980b3a1, while trial T2's detailed      ``cmp``; the start was then stopped at global route
route ran at low priority               (below)
build Y (second start), commit          ``write_def`` of ``4_cts.odb`` equal to build X's by
980b3a1                                 ``cmp``; ``1_2_yosys.v`` equal by sha256
======================================  =========================================================

Four builds of the same flow through the tree at 12 threads, each beside
another run (CI at 4 threads, another build's detailed route or a trial),
gave the same DEF. The DEFs after the tree were written
with ``write_def`` from each ``4_cts.odb`` and compared with ``cmp`` and
``sha256sum``. Build Y's final DEF has not yet been compared with a second
build's.

Build Y
-------

Build Y is ``make signoff NUM_CORES=12`` from an empty work area in a fresh
clone of commit 980b3a1, with the locked limits beside it. Its first start
was stopped at global route by a stop of trial T2's process group, which it
shared; it was started again from an empty work area in a fresh clone of
the same commit (2 h 15 min to the end of the own checks).

=============================  ==========  ========  ========  ====================  ====================
stage (build Y)                setup SS    hold SS   hold FF   clk port regs SS      clk port regs FF
=============================  ==========  ========  ========  ====================  ====================
tree (placement parasitics)    +4.8 ps     +21.3     +5.8      -19.4 to +9.6 ps      -12.4 to +5.1 ps
                                                               (mean 348.1 ps)       (mean 201.9 ps)
global route                   +7.7 ps     +13.5     +9.0      -18.6 to +6.6 ps      -14.3 to +5.3 ps
                                                               (mean 360.7 ps)       (mean 209.8 ps)
detailed route, before the     -5.89 ps    +1.24     +2.80     -21.6 to +10.2 ps     -13.9 to +6.9 ps
threshold ECO (final SPEF)                                     (mean 331.3 ps)       (mean 194.3 ps)
after the threshold ECO        +18.52 ps   +1.24     +2.80     -21.6 to +10.2 ps     -13.9 to +6.9 ps
sign-off (func, SS and FF)     +18.5 ps    +1.00     +2.72     21.6 ps at most       13.9 ps at most
                                                               (mean 331.3 ps)       (mean 194.3 ps)
=============================  ==========  ========  ========  ====================  ====================

The tree is build X's (same DEF). Global route: 0 overflow, 436,245 um, the
repair inserted 8 buffers on 5 nets and 98 hold buffers, and the 2,050 clock
cells were fixed. Detailed route: 23,407, 4,741, 4,363, 602, 161, 72, 19, 14,
14 and 0 violations in ten passes. The final report before the threshold ECO
read 0 slew misses. ``hclk`` port registers stayed within 3.5 ps (SS).

Threshold ECO: 135 data cells swapped, all to SLVT (``make swap-list`` on
``6_1_fill_pre_vt.odb`` and ``6_final.odb``): 35 BUFx2, 22 SDFH flops, 13
AOI21x1, 10 AND3x1, 6 OAI22x1 and 49 others; 113 of them in top-level logic,
11 in the bank array, 9 in the decoder. No clock cell was swapped.

Sign-off (``signoff run signoff/fec_decoder.toml -j 12 --record`` inside
``make signoff``)::

    SIGNOFF FAIL fec_decoder (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record

=============================  ==============================================
figure                         build Y
=============================  ==============================================
setup, func, SS                +18.52 ps (goal ``setup_slack_ns`` at least
                               0.015: met)
hold, worst of modes and       +1.00 ps (SS, ``scan_in[11]`` to a packer
corners                        register's scan input); +2.72 ps at FF
power on the workload, TT      58.30 mW, 37.80 mW of it in the macros (goal
                               ``power_mw`` at most 59.2: met)
max slew                       0 pins over 320 ps; worst 277.6 ps at SS
clock slew (TT)                42.9 ps, limit 60 ps
``clk`` port registers         at most 21.6 ps (SS), 16.6 ps (TT), 13.9 ps
                               (FF) from the mean; limit 44.45 ps
routing, LVS shorts            0 violations, 0 shorts, 347,875 um
static IR drop                 0.98% VDD, 1.71% VSS
placed cells, utilization      49,483 cells, 59.7% of the core
=============================  ==============================================

``rebuilt``: the LEF equalled the committed one; 324, 279, 322 and 262
entries of the SS, FF, SS min and FF min models differed from build X's, for
example the clock pin's insertion delay (451.1 ps in build X's SS model
against 458.6 ps in build Y's). The flow changed between the two builds from
global route on, and the routed clock and port paths moved with it. Build
Y's five views are now in ``views/``; a build of that commit is expected to
give them again, since build Y's flow is the same, but none has been run.

Own checks on build Y's final database (all inside ``make signoff``):
floorplan and slices 10 of 10 (1,437 flops in 108 regions, SLVT 6.9%), scan
shift 48 of 48 (16 chains, longest 606 flops), four-state 10 of 10, reset
bypass 2 of 2, idle power 5.48% (1.2350 against 22.5202 mW, limit 15%),
views read-back 20 of 20, and the clock cells of ``5_1_grt``, ``5_route``
and ``6_final`` against ``4_cts``: 2,050 each, 0 added, removed, swapped or
moved.

The final DEF (``make def-checksum``, written again from ``6_final.odb``)
has sha256 ``0a5be1cf53920860dbfe67d56798604b3c679722f6198ab04f8b0e84f164f901``.
No second build has reproduced it yet.

A ``--release`` run on build Y with its own output folder:
``signoff run signoff/fec_decoder.toml --release -j 8 --out
build/signoff/release_preview`` ended ``SIGNOFF FAIL fec_decoder (not signed
off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels,
faults``, with ``lock`` and ``record`` (17 of 17, against the figures that
build Y's own run had just recorded) passing. It is not a release run.

Not done
--------

* The run of record: ``make signoff NUM_CORES=12`` in a fresh clone of the
  commit that holds build Y's views, then ``--release`` on it, the README's
  release table from it, its DEF checksum compared with build Y's, and the
  tag ``v1.2``.
* Hold stays thin: +1.00 ps at SS on ``scan_in[11]``, +0.37 ps in build X.
  The flow's worst hold at SS was +13.5 ps after global route and +1.24 ps
  on the routed database; which paths fell, and why, was not looked into.

runs/23 records the run of record (build R1, commit 0d09454) and the study
of the thin hold.
