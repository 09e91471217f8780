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
