Release run: clock slew at the registers, reset hold in shift, one make signoff
==============================================================================

This run takes the frozen RTL from an empty work area in a fresh clone of
commit 6838464 through ``make signoff NUM_CORES=12``, as one command. It
carries the fixes that run 15's sign-off called for. The clone was brought to
commit 2e67f7f while detailed route ran; the commits between touch only the
stages after it (``flow/vt_eco.tcl``, ``flow/route_touch.tcl``, the pending
list and run records), so the database is the one a clean run of 2e67f7f
gives.

Clock tree
----------

``flow/clock_slew.tcl`` found the same six register clock pins as in run 15
over 60 ps at SS (70.5 to 124.8 ps) on two upper nets of the ungated register
tree, and gave them four clock buffers, one per group within 15 um. The report
after the tree read no clock pin over 60 ps. The rest of the tree step came out
as in run 15: port balance with 11 delay buffers, 92 useful-skew buffers,
1,237 hold buffers, 514 buffers on the rx inputs (384 of them hold buffers),
port registers at -22.7 to +24.1 ps (SS) from the mean, setup -0.5 ps at SS,
hold +12.8 ps at SS and -4.4 ps at FF (the global-route repair took the
last one: +7.3 ps there).

Global and detailed route
-------------------------

Global route: 0 overflow, 413,490 um, setup -2.2 ps at SS, hold +11.2 ps (SS)
and +7.3 ps (FF) with the global router's parasitics. Detailed route on 12
threads took 56 minutes and ended at zero in its fifth pass, with
327,996 um of wire and 563,444 vias:

=====  ==========
pass   violations
=====  ==========
0      15,474
1      3,275
2      2,738
3      117
4      0
=====  ==========

(An earlier version of this table gave run 15's passes; these are from this
run's ``5_2_route.log``.)

``flow/route_touch.tcl`` found no router patch on the supply grid.

Threshold ECO
-------------

::

    VT ECO before: setup SS -2.88 ps (TNS -3.5), hold SS 7.85 FF 4.18 ps, 0 slew violations
    VT ECO round 1, 61 swaps: setup SS 3.00 ps (TNS 0.0), hold SS 7.83 FF 3.80 ps, 0 slew violations
    VT ECO port clocks: 17 clock buffers swapped, 1 cells refused in all; setup SS 3.00 ps, hold SS 7.83 FF 3.54 ps
    VT ECO reset hold: before, u_bank_array.queue[0].u_queue.count[1]$_SDFF_PP0_/D at slow -3.39 ps
    VT ECO reset hold: before, decoder_slot[0].u_decoder_unit.u_update_store.entry_valid[4]$_SDFF_PP0_/D at fast 2.15 ps
    VT ECO reset hold: decoder_slot[0].u_decoder_unit.u_update_store.entry_valid[4]$_SDFF_PP0_/D at fast 4.08 ps, under its margin
    PORT CLOCKS clk slow: 291 registers, mean of all registers 360.4 ps, port registers -31.0 to +32.3 ps, [...] 0 over 44.5 ps
    PORT CLOCKS clk fast: 291 registers, mean of all registers 213.7 ps, port registers -30.1 to +31.5 ps, [...] 0 over 44.5 ps
    VT ECO after: setup SS 3.00 ps (TNS 0.0), hold SS 7.83 FF 3.54 ps, 0 slew violations
    VT ECO: 80 cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)

The last reset path stayed 0.02 ps under its margin at FF (hold margin 2 ps
plus the 1% allowance), above zero.

Sign-off
--------

``signoff run signoff/fec_decoder.toml -j 12 --record`` on the final
database ended::

    SIGNOFF OPEN fec_decoder (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, placement, size, structure, grid, design, equiv,
crossings, coverage, bench (110.24 Gb/s), macros, parasitics, electrical,
slack (42 of 42; setup +3.0 ps, hold +3.5 ps, worst over both modes and the
three corners), corners, lvs, power (58.02 mW at TT), exceptions,
constrained, clocks (16 of 16), sdc, gatesim (20 of 20), ir (1.14% on VDD,
2.00% on VSS), drc, routing (6 of 6), mutants and rtl (7 of 7). The one open
item is the goal ``die_area_um2``: 19,375.07 um2 against at most 19,375 um2,
which ``signoff/pending`` holds, since the goal lies 0.07 um2 under the
outline that it names and the outline is frozen. The verdict is not SIGNOFF
PASS, so ``signoff run ... --release`` was not run. ``runs/signoff.csv`` is
this run's record.

The macros drew, in the ir check's power per instance at 0.7 V, 3.17 to
3.18 mW (4.53 to 4.54 mA) for each data bank and 6.20 mW (8.86 mA) for each
syndrome macro: 37.80 mW of the 58.02 mW (estimates, from the typical-only
SRAM views).

Own checks on the same database
-------------------------------

All passed, as ``make signoff`` runs them after the sign-off run:

=====================================  =================================================
check                                  result
=====================================  =================================================
floorplan and slices (``--final``)     10 of 10: 58.6% of the core, SLVT 7.1% of 48,498
                                       cells, 1,437 slice flops in 108 regions, none
                                       outside
scan shift (``tests/scan/run.sh``)     48 of 48: 9,166 flops in 16 chains, longest 606
four-state reset (``check-xcheck``)    10 of 10
reset bypass proof                     2 of 2
idle power (``tests/power/run.sh``)    idle 1.2108 mW is 5.45% of workload 22.2156 mW
                                       (standard cells at TT, limit 15%)
views read-back (``tests/views``)      12 of 12
=====================================  =================================================

The layout picture ``runs/routed.png`` is drawn from this run's
``6_final.gds`` (``make routed-image``).

Later commits
-------------

Commit cb63bf1 puts the three walks up a clock branch of ``flow/vt_eco.tcl``
into one procedure and drops two unused procedures from
``flow/route_touch.tcl``. Both scripts, run again on run 15's database
before and after, printed the same lines, so a clean run of that commit
gives this run's database; it was not run again in full.
