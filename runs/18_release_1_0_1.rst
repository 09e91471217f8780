Release 1.0.1: the corrected die-area goal and early timing models
==================================================================

This run takes commit 11f87ce from an empty work area in a fresh clone
through ``make signoff NUM_CORES=12``, as one command; the clone was neither
pulled nor changed while it ran (1 h 38 min). The commit carries two changes
against run 17: the locked limits now hold the goal ``die_area_um2`` at
most 19,376 um2, so the pending list is empty, and ``make views`` writes an
early timing model beside each late one, whose read-back compares output
hold against flat timing.

Flow
----

The stages up to global route gave run 17's figures: the same six register
clock pins over 60 ps after the tree and the same four clock buffers from
``flow/clock_slew.tcl``, port registers at -23.2 to +23.1 ps (SS) from the
mean after the tree, and global route with 0 overflow and 413,490 um.
Detailed route on 12 threads ended at zero in its eighth pass. Run 17 went
15,474, 3,275, 2,738, 117 and 0 from the same global route (the same wire
length), so its passes differ from the first on; the cause was not looked
into, and the final figures below differ from run 17's by under 1 ps:

=====  ==========
pass   violations
=====  ==========
0      15,516
1      3,226
2      2,828
3      89
4      17
5      7
6      7
7      0
=====  ==========

``flow/route_touch.tcl`` found no router patch on the supply grid. The
threshold ECO::

    VT ECO before: setup SS -4.95 ps (TNS -21.5), hold SS 7.11 FF 3.92 ps, 0 slew violations
    VT ECO round 1, 93 swaps: setup SS 6.06 ps (TNS 0.0), hold SS 7.09 FF 3.63 ps, 0 slew violations
    VT ECO port clocks: 17 clock buffers swapped, 1 cells refused in all; setup SS 3.79 ps, hold SS 7.09 FF 3.58 ps
    VT ECO reset hold: before, u_bank_array.queue[0].u_queue.count[1]$_SDFF_PP0_/D at slow -1.82 ps
    VT ECO after: setup SS 3.82 ps (TNS 0.0), hold SS 7.09 FF 3.58 ps, 0 slew violations
    VT ECO: 112 cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)

Sign-off
--------

``signoff run signoff/fec_decoder.toml -j 12 --record`` ended::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures: setup +3.82 ps at SS and hold +3.58 ps at FF (worst over both
modes and the three corners), power 58.03 mW at TT with 37.81 mW in the
macros, static drop 1.14% on VDD and 2.00% on VSS, port registers within
32.5 ps of the mean 360.4 ps at SS (limit 44.45 ps), 0 router violations,
328,003 um of wire, die area 19,375.07 um2 against at most 19,376 um2, and
110.24 Gb/s on the bench. ``runs/signoff.csv`` is this run's record.

``signoff run signoff/fec_decoder.toml --release -j 8 --out
build/signoff/release`` on the same build, which also compares the figures
with ``runs/signoff.csv`` (``record``, 17 of 17), ended::

    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the same database
-------------------------------

=====================================  =================================================
check                                  result
=====================================  =================================================
floorplan and slices (``--final``)     10 of 10: 58.6% of the core, SLVT 7.1% of 48,498
                                       cells, 1,437 slice flops in 108 regions, none
                                       outside
scan shift (``tests/scan/run.sh``)     48 of 48: 9,166 flops in 16 chains
four-state reset (``check-xcheck``)    10 of 10
reset bypass proof                     2 of 2
idle power (``tests/power/run.sh``)    idle 1.2114 mW is 5.45% of workload 22.2172 mW
                                       (standard cells at TT, limit 15%)
views read-back (``tests/views``)      20 of 20, output hold compared
=====================================  =================================================

Output hold in the timing models
--------------------------------

``write_timing_model`` gives each output one clock-to-output arc, the late
one, and OpenSTA keeps only one arc of a role between two pins, so a second
arc in the same model was ignored (tried: hold through the model did not
move). ``flow/views.tcl`` therefore writes ``fec_decoder_SS_min.lib`` and
``fec_decoder_FF_min.lib``, the same model with early clock-to-output
tables, which the read-back reads with ``read_liberty -min``. Their points
are timed flat at each load of the late table less the model pin's own
capacitance, since the parent adds it back. The early arrival has a knee
where a driver's table ends (flat from 0 to 8 fF at ``ahb_hrdata[30]``, then
rising), so a straight line between table points overshot it by up to
3.3 ps; each point is lowered by the largest overshoot against arrivals
timed at eighths of the interval, and by 0.5 ps more.

The read-back now fails where any port's hold slack through the model
exceeds flat timing's by more than 0.05 ps, and allows 10 ps of pessimism.
On this run's views the most optimistic port lies 0.4 to 0.7 ps below flat
timing in each group, and the worst pessimism is 6.4 ps. With run 17's
late model put in as the min library, the same comparison failed six
groups: ``tx_*`` by +14.9 ps (FF) and +29.5 ps (SS), ``irq`` by +13.3 and
+26.1 ps, and ``ahb_*`` by +121.2 and +239.1 ps at ``ahb_hrdata[2]``.

The layout picture ``runs/routed.png`` is drawn from this run's
``6_final.gds`` (``make routed-image``).
