Release 1.1: saturating core counters as an ECO
================================================

Release 1.1 changes one behaviour: the seven core counters stop at
0xFFFF_FFFF instead of wrapping, including an increment of 2 or 3 that would
cross it, and a counter clear still wins. The frozen RTL, constraints and
flow stay as they are; the RTL and unit-test changes are patches in
``eco/``, applied by ``make eco-source`` to a copy in ``build/eco/source``,
and the logic is added to release 1.0.1's final database by a scripted
stage.

The change
----------

Each counter gets a force term, high when the count plus the increment
carries out of 32 bits and the counter is not being cleared, and each of its
32 flops an SLVT OR2 between the existing next-state gate and the D pin. The
carry is built from the flops' QN pins: two levels of OR gates over the
upper count bits, and with a two-bit increment (``CORRECTIONS`` and
``DROPPED``) a majority gate for the carry of the two low bits. The clear
enable is the net that the existing next-state gates share, the AND of
``counter_clear``'s QN and the core reset, found by query and checked back
through its buffers. The count before the run:

==========================  =====================================================
item                        count
==========================  =====================================================
cells added                 312: 7 x 32 OR2, and 12 gates per counter of force
                            logic (14 with a two-bit increment)
cells moved, resized or     0
removed
nets with changed pins      772: 312 new, 224 next-state nets split, 224 count
                            QN and 9 increment QN nets with a new load, 3 clear
                            enable nets
==========================  =====================================================

These stand as goals in ``signoff/fec_decoder_eco.toml`` (at most 312 cells
added, none moved, resized or removed, at most 772 nets rerouted), set
before the run.

Placement and route
-------------------

``flow/counter_eco.tcl`` takes out the fill, creates the cells at the mean
of the pins they join, locks every start cell and legalizes: the new cells
moved 3.7 um at most. The incremental global route gives the 772 nets
guides. A first trial on run 17's database kept every other net's guide as
well, and the detailed router then reassigned 223,334 vertical wires in
track assignment, as many as a full route, so it was stopped: the router
routes every net with a guide. The stage therefore clears the guides of the
48,133 other routed nets, and the router's track assignment then held 4,498
vertical wires. ``flow/counter_eco_route.tcl`` routes and fills.

Run 19
------

Run 19 is one ``make signoff NUM_CORES=12`` from an empty work area in a
fresh clone of commit 5c21088. Its base part repeated run 18 exactly, pass
for pass in detailed route and to the picosecond in the threshold ECO
(setup +3.82 ps at SS, hold +3.58 ps at FF), and its sign-off run ended
``SIGNOFF PASS fec_decoder: 28 passed`` with every own check passing
(floorplan 10 of 10, scan 48 of 48, four-state 10 of 10, reset bypass 2 of
2, idle power 5.45%, views 20 of 20).

The ECO part did not run as one command. Its first detailed route was
stopped after 25 minutes by a process kill meant for a trial on run 17's
database, whose pattern matched this run's script as well. The same
commands were then run by hand in the clone, from the ECO's saved
``6_eco_grt.odb``. Before the route ended, a check on the trial's database
(``signoff run ... --only frozen``) showed that Yosys cannot read the
netlist: the force and carry gates carried the names of their own output
nets. Commit 2cf8850 adds ``flow/counter_eco_names.tcl``, which renames the
14 such cells after the route, and the clone was brought to that commit for
the steps after the route; no other file of the base flow changed.

Placement and incremental route:

::

    counter ECO: 312 cells added, 772 nets with new or changed pins
    max displacement            3.7 u
    counter ECO: guides cleared on 48133 routed nets
    counter ECO: 772 nets with guides to route
    [INFO DRT-0184] Done with 4503 vertical wires in 6 frboxes and 3615 horizontal wires in 5 frboxes.

Detailed route took 45 minutes on 12 threads, and its violations stopped
falling after the second pass:

=====  ====  ===  ===  ===  ===  ===  ===  ===  ===
pass   0     1    2    3    4    5    6    7    8
=====  ====  ===  ===  ===  ===  ===  ===  ===  ===
left   1180  522  512  470  467  467  464  462  461
=====  ====  ===  ===  ===  ===  ===  ===  ===  ===

Of the 461 markers, 8 are M2 shorts between a new net and a routed one
beside the counters (``counter0_saturate_carry_out`` and ``net7516``, for
example), and 453 are M1 and M2 spacing markers. One of those involves a
changed net; the other 452 lie between nets whose wiring the route left as
it was and the supply rails or clock nets, across the whole die (for
example ``clknet_0_u_syndrome_store.macro[0].u_queue.entry[3].entry_clk``
against ``VDD`` at 9.8, 73.1 um). A comparison of every start net's wire with
the base database found 461 changed: the 460 start nets whose pins the ECO
changes, and one clock leaf net of counter 0. So the router did not move the
nets whose markers it reports; it judges their unchanged wiring otherwise
without their guides. Which of the markers the sign-off run's routing and
DRC checks also find is below.

Timing: the flow's final report on the ECO database read setup -51.81 ps
(TNS -287.0) at SS, against +3.82 ps before, with hold unchanged (7.10 ps at
SS, 3.58 ps at FF). The worst path runs from ``u_counters.increment[0]``
through the QN-based ripple of OR gates of counter 0's adder, its XOR and
AND2, and the new OR2 (34 ps) into ``count[31]``. In run 17 that path had
22 ps to spare; the OR2, the longer D net and the extra loads on the
increment's QN net took 74 ps. The threshold ECO then ran, since the report
missed setup:

::

    VT ECO before: setup SS -51.81 ps (TNS -287.0), hold SS 7.10 FF 3.58 ps, 0 slew violations
    VT ECO round 1, 23 swaps: setup SS -24.26 ps (TNS -66.3), hold SS 7.10 FF 3.58 ps, 0 slew violations
    VT ECO port clocks: 0 clock buffers swapped, 0 cells refused in all; setup SS -24.26 ps, hold SS 7.10 FF 3.58 ps
    VT ECO after: setup SS -24.26 ps (TNS -44.3), hold SS 7.10 FF 3.58 ps, 0 slew violations
    VT ECO: 27 cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)

The 27 swaps change start cells' masters, against the goal of no resized
cell.

Sign-off of the ECO
-------------------

``signoff run signoff/fec_decoder_eco.toml -j 12 --record`` on the ECO's
final database ended::

    SIGNOFF FAIL fec_decoder_eco (not signed off): 23 passed; failed: equiv, frozen, routing, lvs, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (20 of 20), size,
rtl (7 of 7, against the patched RTL), structure, crossings, placement,
macros, grid, power (58.03 mW), ir (2.00%), drc, corners, parasitics,
clocks (16 of 16), electrical, sdc, constrained, exceptions. Failed:

===========  ==============================================================
check        what it found
===========  ==============================================================
slack        setup -24.26 ps at SS, ``u_counters.increment[0]`` QN to
             ``u_counters.counter[0].count[31]`` D, 5 endpoints
routing      8 M2 shorts, each between a new net and a routed one beside
             the counters; the 452 spacing markers of the router were not
             found
lvs          6 shorts, the same places
frozen       clock_tree: the threshold ECO swapped one clock buffer
             (``clkbuf_5_11__f_decoder_slot[0].u_decoder_unit.pipeline_clk``,
             LVT to SLVT); ports, pins, pin order, outline and placement kept
equiv        10 of 9,168 registers' next states undecided
             (``u_rx_unit.group_sum_a[10]`` and nine more), far from the
             change: the patched RTL's fresh synthesis differs in structure
             from the frozen netlist there
goals        cells_resized 27 (at most 0, the threshold ECO's swaps),
             nets_rerouted 904 (at most 772)
===========  ==============================================================

The goals on cells added (312), removed (0) and moved (0) were met. Setup
and hold before and after the ECO, from the two sign-off runs:

=========================  ===================  ===================
figure                     release 1.0.1 (18)   ECO (19)
=========================  ===================  ===================
setup at SS, func          +3.82 ps             -24.26 ps
setup at FF, func          +240.66 ps           +240.63 ps
hold at SS, func           +8.94 ps             +8.95 ps
hold at FF, func           +3.58 ps             +3.58 ps
placed cells               48,498               48,810
wire length                328,003 um           333,081 um
=========================  ===================  ===================

The own checks on the ECO's database all passed: the patched unit
testbench (``make eco-unit``: 6,798, 6,812 and 6,800 checks on three seeds in
Verilator, 6,783 in Icarus, none failed), floorplan and slices 10 of 10 (58.8%
of the core), scan shift 48 of 48, the four-state check with the patched
counters 10 of 10, idle power 1.2190 mW against 22.2264 mW (5.48%), and the
read-back of the ECO database's views 20 of 20.

The ECO's ``--record`` figures were not committed to ``runs/signoff.csv``,
since the run is not a reference. ``signoff/pending`` lists each failed
item of ``fec_decoder_eco``.

What failed and what follows
----------------------------

* The change as built costs the counters' adder paths 74 ps, so it misses
  setup: an OR2 in front of D is too slow on the upper count bits. A cheaper
  form is needed there, such as the force term entering the existing
  next-state gate's own cone, or the OR2 only where the path has room.
* The incremental route leaves 461 markers. Clearing the other nets' guides
  kept the router off them, but it then cannot resolve the shorts beside the
  counters, and reports spacing on unchanged wiring. Placing the new cells
  only in sites free of routed metal on M1 and M2, and keeping the guides of
  the few nets over them, are the next steps to try.
* ``make signoff`` did not run the ECO part as one command (above), and no
  release 1.1 is tagged.
