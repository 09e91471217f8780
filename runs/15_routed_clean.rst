Closure run: routed without violations, threshold ECO for setup, port clocks and input hold
===========================================================================================

This run takes the frozen RTL from an empty work area in a fresh clone of
commit aedd2f2 through ``make signoff NUM_CORES=12``. It has the changes of
run 14, which a machine stop ended in detailed route, and the threshold ECO's
port-clock step. Up to global route its figures equal run 14's to the last
digit (0 overflow, 413,159 um, the same nine port registers over the limit),
as a run at a fixed thread count should.

The clock at global route
-------------------------

The tree's arrivals at the port registers differ with the parasitics they
are read with. The same database, read three ways at SS:

================================  ==============  ==========================
parasitics                        mean of all     port registers
                                  registers
================================  ==============  ==========================
placement (after the tree)        368.9 ps        -23.1 to +23.2 ps, none over
global routes in the database     393.8 ps        -33.8 to +55.6 ps, 9 over
(the flow's report at global
route)
global route guides read back     307.9 ps        -31.2 to +27.5 ps, none over
(``read_guides``)
================================  ==============  ==========================

None of them is the routed one, so the tree is not rebalanced at global
route, and the port registers are judged on the extracted database, where
the threshold ECO takes the last offsets out.

Detailed route
--------------

On 12 threads, 62 minutes, eight passes, 327,784 um of wire:

=====  ==========
pass   violations
=====  ==========
0      22,329
1      3,562
2      3,114
3      140
4      3
5, 6   2
7      0
=====  ==========

Both shorts of run 13 are gone: the M3 short by the grid's M5 offset, and the
M2 pin-access short beside the rx ports with the hold buffers that port
registers on time no longer need.

Final report and threshold ECO
------------------------------

The flow's final report on the extracted database read setup -18.05 ps at
SS (TNS -143.3 ps) and hold -1.37 ps at SS and -1.06 ps at FF, both on
``scan_in[13]`` into the first flop of chain 13
(``u_bank_array.bank[0].port_address[4]``), whose clock came 63 ps after the
register that the port delays count from.

The ECO as committed at aedd2f2 failed twice on this database. Its first
round swapped 137 cells, took hold at FF to -7.88 ps and was undone whole,
so setup stayed at -18.05 ps; its useful-skew step then crashed (signal 11
in ``sta::PathExpanded::expand``), because it read the timer's paths after
swapping cells, which frees them. From commit f4fdab4 a set of swaps that
takes setup or hold below the margin is undone and tried one swap at a
time, every path is named before any swap, and a register that misses hold
from an input port gets the first clock buffer of its branch swapped to
SLVT. Run on the same database::

    VT ECO before: setup SS -18.05 ps (TNS -143.3), hold SS -1.37 FF -1.06 ps, 0 slew violations
    VT ECO round 1: 136 of 137 swaps kept one by one
    VT ECO round 1, 136 swaps: setup SS 8.53 ps (TNS 0.0), hold SS -1.37 FF -1.06 ps, 0 slew violations
    VT ECO port clocks round 1: 10 swaps kept together
    VT ECO port clocks round 2: 3 swaps kept together
    VT ECO port clocks: 13 clock buffers swapped, 1 cells refused in all; setup SS 8.46 ps, hold SS -1.37 FF -1.06 ps
    VT ECO input hold round 1: 1 swaps kept together
    VT ECO input hold round 2: 1 swaps kept together
    VT ECO input hold: setup SS 8.46 ps (TNS 0.0), hold SS -0.60 FF 2.66 ps, 0 slew violations
    PORT CLOCKS clk slow: 291 registers, mean of all registers 363.0 ps, port registers -29.5 to +34.8 ps, [...] 0 over 44.5 ps
    PORT CLOCKS clk fast: 291 registers, mean of all registers 213.9 ps, port registers -28.8 to +29.9 ps, [...] 0 over 44.5 ps
    VT ECO: 151 cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)

The hold of -0.60 ps left at SS is ``test_mode`` into
``u_bank_array.queue[0].u_queue.count[1]``. The flow's SDC leaves
``test_mode`` free so that shift paths get hold repair; both sign-off modes
hold it at a constant, so sign-off has no such path. The worst path at SS is
``u_bank_array.queue[0].u_queue.ready`` into syndrome macro 1 (+8.46 ps).
The run was taken on from the threshold ECO with the script of f4fdab4
(``make vt-eco``, ``make views`` and the sign-off targets of ``make
signoff``, on 3 threads).

Sign-off
--------

``signoff run signoff/fec_decoder.toml -j 3 --record`` on the database after
the threshold ECO ended ``SIGNOFF FAIL fec_decoder (not signed off): 23
passed; failed: routing, lvs, slack, clocks, goals``. Passed among them: ir
(1.14% on VDD and 2.00% on VSS against 3%), rtl (7 of 7), drc, sdc, bench
(110.24 Gb/s), gatesim (20 of 20), equiv, crossings, electrical, power
(57.99 mW). The project's own checks on the same database passed: the
floorplan and slice check, the scan shift simulation, the four-state check,
the reset bypass proof, the idle power check (1.18 mW idle, 5.30% of the
22.19 mW workload, standard cells at TT) and the views read-back (12 of 12).

The macros drew, in the ir check's power per instance at 0.7 V: 3.17 to
3.18 mW (4.54 mA) for each data bank and 6.20 mW (8.86 mA) for each syndrome
macro, 37.8 mW of the 57.99 mW (estimates, from the typical-only SRAM views).

What failed, and what was done about it:

* routing and lvs: one short, VSS to ``_28320_`` on M4 at (80.376, 116.088)
  um. The router had ended a line end's patch (``RECT ( -93 -12 -53 12 )``)
  exactly on the M4 pad of a VSS via stack, touching it at one corner, and
  counted no violation; the rule checker run alone on that spot reports the
  short, an end-of-line keep-out and, once the patch is gone, a corner
  spacing to the pad or to ``_28431_``. Dropping the patch, dropping every
  patch of that line end, or clipping the rest back by 40 nm each left one or
  two markers (each tried in a session of its own, since the rule checker
  keeps the first state that it reads).
* slack: hold in shift mode from ``rst_n``, -15.08 ps at SS, -3.95 ps at TT
  and -0.57 ps at FF, into registers with synchronous resets. The flow's SDC
  drops all hold from ``rst_n``, which func mode allows, so these paths got no
  hold repair; the threshold ECO now times and repairs them (commit
  fa45d28 onwards), which on this database left no path under its margin.
* clocks: five register clock pins at 62 to 95 ps of slew at TT against
  60 ps (``read_select``, ``lane_enable`` and the reset synchronizer's three
  flops), all on one upper net of the ungated register tree, which the tree
  builder gave them directly. The clock-tree step now gives such registers a
  buffer of their own (``flow/clock_slew.tcl``), and the report after the tree
  stops on any clock pin over 60 ps at SS; on this run's tree six pins were
  over (70 to 125 ps), none after the buffers.
* goals: ``die_area_um2`` is 19,375.07 um2 (158.76 x 122.04 um), and the goal
  is at most 19,375. The goal is 0.07 um2 under the outline that it names,
  which is fixed at RTL freeze; the item stands in ``signoff/pending``.

These changes go into run 17, a new ``make signoff`` from a clean clone.
