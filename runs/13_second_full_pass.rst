Second full pass: fixes from the first sign-off
===============================================

This run takes the frozen RTL from an empty work area in a fresh clone of
commit 06326c6 to GDS and the whole sign-off run. It carries the fixes that the
sign-off run on run 12's database called for (run record "First full pass to
GDS", section Sign-off of this database):

* ``flow/macros.tcl``: the banks of a column stand 1.08 um (four rows) apart.
* ``flow/scan_stitch.tcl``: each scan input gets a BUFx2 beside its port, and
  each scan-out buffer stands beside its port instead of at the chain's last
  flop.
* ``flow/post_cts.tcl``: an SRAM clock pin joins only a leaf of its own root's
  tree, and each chosen leaf is traced back to the root through buffers alone.
  Tried on run 12's tree, the check failed on the leaf behind the rx rotate
  gate and passed on a root leaf.
* ``constraints/shift.sdc``: the removal check from ``rst_n`` to the reset
  synchronizer's two stages is dropped in shift mode, where the core reset
  bypasses them; ``tests/reset_bypass/run.sh`` proves the bypass with Yosys's
  SAT solver and fails when given ``test_mode`` at 0.

``make place``, ``cts`` and ``grt`` ran on 8 threads, ``route`` on 11 and
``finish`` on 8, one after the other (the steps of ``make signoff``), while the
CI run and other jobs shared the machine.

Placement and clock tree
------------------------

Synthesis gave 46,372 cells. Placement met setup at ideal clocks (+1.6 ps at
SS; hold -11.4 ps before the tree, as designed). The placement checks passed 8
of 8. The stitching placed the new scan port buffers, and its chains came out
as before (15 clk chains of 605 to 606 flops, one hclk chain of 76).

All 12 SRAM clock pins now sit on leaves of the ``clk`` root's own tree
(``clknet_leaf_2_clk`` to ``clknet_leaf_12_clk``). ``flow/useful_skew.tcl``
put 192 delay buffers in front of flops that missed setup, repair after the
tree ended at -3.9 ps, and hold took 1,909 buffers. ``make report-timing`` on
the tree's database read -14.6 ps at SS (TNS -122.2 ps), hold +10.9 ps at SS
and +3.9 ps at FF.

Global route
------------

No overflow, 427,665 um of wire, M2 at 42.3% and M3 at 37.6% of their
resources. Repair ended at -23.5 ps on 4 endpoints, and hold took 207 buffers.
``make report-timing``:

===================  ==========  ==========
global route         SS          FF
===================  ==========  ==========
setup WNS            -24.4 ps    +249.9 ps
setup TNS            -67.4 ps    0
hold WNS             +10.7 ps    +9.0 ps
===================  ==========  ==========

The worst path runs from ``u_sweep_control.purge_mask[5]`` into the update
store's ``purged[4]`` through the purge popcount. Its launching flop is clocked
at 458 ps, behind six of the useful-skew buffers, and its capture flop at
321 ps. The useful-skew step judged the room on purge_mask's own paths with
placement parasitics and a margin of 40 ps; at global route that room was gone.
This is the step's weakness, not the RTL's.

``flow/port_clocks.tcl`` found no rx register within four cells of the rx
ports: each rx input now passes six hold buffers (three each side of its port
buffer), so its search stops short. The tx registers were at 357.7 to
364.8 ps (spread 7.1 ps) and the AHB registers at 171.2 to 179.6 ps. Sign-off
found the rx registers about 80 ps later than the tx ones (section Sign-off).

Detailed route
--------------

On 11 threads, 2 h 11 min, six passes:

=====  ==========
pass   violations
=====  ==========
0      21,190
1      4,018
2      3,784
3      187
4      7
5, 6   3
=====  ==========

The bank gap removed the six M4 faults. Three violations stayed: two shorts
and one recheck marker, 340,180 um of wire and 573,475 vias::

    violation type: Short
        srcs: net:_16367_ net:net6622
        bbox = (7.9870, 39.3300) - (8.0330, 39.3480) on Layer M2
    violation type: Short
        srcs: net:net6173 net:VSS
        bbox = (97.5750, 103.6630) - (97.5780, 103.6970) on Layer M3

Fill, final report and threshold ECO
------------------------------------

The flow's final report on the extracted database read setup -37.3 ps at SS
(TNS -252.3 ps, the same figure as sign-off's) and 78 pins over the 320 ps
slew limit, hold met. The worst path is ``u_rx_unit.port_valid`` through the
beat index into ``bank_slice[59].write_byte[0]``: two BUFx5 stages drive 62
and 68 loads across the block, with 81 and 68 ps of wire delay. The slew misses
(up to 337.5 ps) are on the update store's scan-enable branches and a few data
pins.

``make vt-eco`` (``flow/vt_eco.tcl``, new in this run) then swapped cells on the
filled database for their SLVT twins of the same footprint: every data cell on
a path that missed setup at SS by the 3 ps margin, and the driver of each net
over the slew limit, keeping hold at FF above 2 ps. No pin moves, so no net was
routed again; the final report and the GDS were made again::

    VT ECO before: setup SS -37.30 ps (TNS -252.3), hold SS 4.96 FF 3.40 ps, 78 slew violations
    VT ECO round 1, 80 swaps: setup SS -0.35 ps (TNS -0.5), hold SS 4.96 FF 5.68 ps, 0 slew violations
    VT ECO round 2, 1 swaps: setup SS 5.74 ps (TNS 0.0), hold SS 4.96 FF 5.68 ps, 0 slew violations
    VT ECO: 81 cells swapped to SLVT

Its first version looked cells up by their timer names, which miss the
escaped brackets of the database's names, so it swapped only 61 cells and
reached -7.2 ps; looking them up through the timer's own handle fixed that.
The new final report read setup +5.74 ps and TNS 0 at SS, with no slew miss.
The ECO ran in a copy of the variant (``vt13``), because the sign-off run of
the database before it was still reading ``base``; ``make signoff`` runs it in
place.

The routed layout after the ECO is ``runs/routed.png`` (drawn by
``flow/gds_image.py`` from ``6_final.gds``).

The earlier ECO (``flow/eco.tcl``)
----------------------------------

Tried on a copy of run 12's routed database, ``make eco`` found 5 setup and 18
hold endpoints and 2 slew violations once it read its extraction back (a first
version without ``read_spef`` timed with no wire parasitics at all). Its
detailed route then rerouted every net: 227,514 vertical wires in track
assignment and 730,991 violations at 30% of the first pass after 17 minutes,
and it was stopped. The same router on the same database with no change and no
incremental global route ended its first pass at 533 violations, so the
incremental global route in a fresh session is the likely cause. ``make eco``
stays in the Makefile but out of ``make signoff``.

Sign-off
--------

The whole sign-off run (signoff 1.6d, ``signoff run signoff/fec_decoder.toml
-D variant=vt13 -j 10 --record``, in the run's clone with this commit's pending
list) judged the database after the threshold ECO in both modes at SS, TT and
FF. Passed: lock, design, bench, coverage, mutants, gatesim (20 of 20: every
bench run on the final netlist from three random starts and from all ones),
size, equiv, structure, crossings, placement, macros, grid, drc, corners,
parasitics, slack (42 of 42), electrical (13 of 13), constrained, exceptions,
power and goals. Open, each with its row in ``signoff/pending``:

* routing and lvs: the router's two shorts, ``_16367_`` to ``net6622`` on M2 at
  (8.01, 39.34) um and ``net6173`` to VSS on M3 at (97.58, 103.68) um.
* clocks: port skew at SS of 83.5 ps against 44.45 ps, ``u_rx_unit.port_valid``
  at 413 ps against the clk port registers' mean of 330 ps, 132 of 291 port
  registers over (2 at TT and FF). The rx registers sit about 80 ps behind the
  tx registers in this tree; run 12's tree had them 9 ps apart.
* ir: static drop 10.92% on VDD and 11.35% on VSS against 3%, worst at the two
  syndrome macros. Sign-off's power check put 86.2 mW on the workload at TT,
  65.8 mW of it in the ten macros from their typical views; which macro power
  the drop analysis took was not read from its report.
* sdc: the scan ports' func budget, which the specification's limits do not
  give.
* rtl: 2,729 of 9,192 registers and 24 syndrome-macro inputs (read address,
  read enable and the low write-data bits) not proved equal to the RTL; 295 RTL
  registers found no partner, among them ``u_packer.read_row[0]``, which the
  final netlist holds under that name. The same check gave 2,730 on run 12's
  netlist and 2,728 with its SRAM clocks mended, while ``equiv`` (final against
  synthesised) and ``gatesim`` pass; the cause was not found.

The run ended ``SIGNOFF OPEN fec_decoder (not signed off): 22 passed; open:
rtl, routing, ir, lvs, clocks, sdc``, and wrote ``runs/signoff.csv``: setup
+5.7 ps, hold +3.0 ps (FF, shift), 86.2 mW on the workload at TT, 340,180 um of
wire.

The same run on the database before the ECO (``base``, ``-j 8``) had setup
-37.3 ps at SS on 17 endpoints and 78 slew misses, and the same open items
otherwise; its electrical and slack failures are what the ECO removed.

Own checks on the final database
--------------------------------

=====================================  =====================================================
check                                  result on ``vt13/6_final.odb``
=====================================  =====================================================
``check_floorplan.py --final``         10 of 10: 59.2% of the core, halves 61.6% and 56.8%,
                                       50,070 cells, SLVT 7.0%, 1,437 slice flops in 108
                                       regions, none outside
``tests/scan/run.sh``                  48 passed: shift through all 16 chains on the final
                                       netlist
``tests/power/run.sh``                 idle 1.14 mW, 5.09% of the workload's 22.43 mW
                                       (standard cells, TT, limit 15%)
``tests/xcheck/run.sh``                10 passed (RTL, four-state)
``tests/reset_bypass/run.sh``          2 passed
=====================================  =====================================================

On the database before the ECO, the idle power check stopped at 841 of 50,914
drivers without parasitics: 748 clock-tree dummy loads, 64 unused
syndrome-macro outputs and 29 unread bus inputs, none with a load. The check now
leaves such drivers out; it still fails on a SPEF cut to its first 20,000 nets.

Next
----

* Clear the two shorts: a reroute of the two nets, or a new detailed route.
* Balance the rx registers against the tx registers, and keep
  ``flow/useful_skew.tcl`` off the port registers and off launching flops whose
  own paths have less room after global route (purge_mask).
* Strengthen the grid over the syndrome macros, and feed it from more points.
* Find the cause of the ``rtl`` failure.
