Release 1.1: the counter ECO, second form
=========================================

Run 19's counter ECO failed its sign-off on setup, shorts, a swapped clock
buffer, undecided registers in the equivalence check and two goals. This
record gives the causes found on run 19's databases, the second form of the
change, two trials on release 1.0.1's final database (``eco_t1``,
``eco_t2``, in a work area outside the repository) and run 20, one ``make
signoff`` from a clean clone.

Causes found on run 19
----------------------

=================  =========================================================
failure            cause
=================  =========================================================
slack              Per-bit setup slack at SS on release 1.0.1's database
                   (own STA script, final SPEF): bit 31 of each counter
                   had 22.1 to 31.7 ps, every other count bit 44.0 ps or
                   more. Bit 31's next-state gate is an AND2 of the clear
                   enable and the sum; bits 0 to 30 have AND3 and NOR2
                   gates. Run 19 put each OR2 at the mean of all pins it
                   joined, the 32 loads of the force net included, so each
                   stood near the counter's middle, away from its flop: the
                   AND2 drove 5.8 fF and the OR2 took 37.7 ps.
nets_rerouted      The sign-off's comparison of run 19's start and final
                   DEF: 460 start nets with changed pins, 312 new nets, and
                   163 nets with unchanged pins whose wiring text differed.
                   162 of those are clock nets with the non-default rule,
                   whose shapes were the same but whose ``TAPER`` marks
                   were gone; the router writes such nets back even without
                   a guide. Run 19's record compared wire lengths only and
                   missed them.
equiv              The reference was the patched RTL's flat synthesis,
                   whose ABC mapping differs from the frozen netlist far
                   from the change (``u_rx_unit.group_sum_a``, GF(2^8)
                   sums, that is XOR logic), where the proof stopped
                   undecided.
frozen             The threshold ECO's reset-hold step found one path
                   from ``rst_n`` under its margin (4.01 ps at FF) with
                   no data cell to slow, and swapped the first buffer of
                   the register's clock branch.
routing, lvs       8 shorts between new nets and routed ones, left by a
                   route that stalled at 461 markers, 452 of them spacing
                   markers on held wiring against rails and clock nets.
                   With the clock nets' rule dropped for the route, the
                   trials' routes ended at 0 (below); which of the two
                   changes removed them was not tried apart.
=================  =========================================================

The second form
---------------

``flow/counter_eco.tcl``:

* The force term is as before: two levels of OR gates over the count's QN
  bits, a majority gate for the carry of the two low bits where the
  increment has two bits, a NOR3 for the carry out of 32 bits and an AND2
  with the clear enable.
* Bit 31: its AND2 is made again in its place, under its name, as the AO21
  of the same width (324 nm) and threshold, with the force term as the
  third input. The path keeps its number of gates.
* Bits 0 to 30: an OR2 between the next-state gate and the D pin, placed at
  the flop; SLVT where the bit had under 100 ps of setup slack at SS.
* With a one-bit increment the NOR3 takes the increment register's QN, the
  start of the adder's carry chain. In trial ``eco_t1`` it stood at the
  counter's middle, the longer wire slowed the chain, and bit 31 of counter
  0 fell from +22.1 to -11.2 ps; the NOR3 now stands at the increment
  register.

The count, set as goals in ``signoff/fec_decoder_eco.toml`` before run 20:

==========================  =====================================================
item                        count
==========================  =====================================================
cells added                 305: 7 x 31 OR2, 12 gates of force logic per counter
                            (14 with a two-bit increment)
cells resized               7: the AND2 of each bit 31, now an AO21
cells moved, removed        0
nets rerouted               772 whose pins change, and up to 8 routed neighbours
                            that the detailed router may move (it moved 1,
                            ``_29179_``, in both trials): at most 780
==========================  =====================================================

``flow/counter_eco_route.tcl``: the nets of the non-default rule lose it for
the detailed route and get it back after it, and each keeps a copy of its
wires made before the route; where the router wrote back the same shapes,
the copy takes the place of what it wrote. Both trials gave back 162 nets
their own wires and reported one neighbour with changed wires.

``scripts/eco_cones.py`` (``make eco-synth``) writes the equivalence
reference: release 1.0.1's synthesis, with the cells that fed only the 224
count registers taken out (660) and the registers' fan-in cones from the
patched RTL's synthesis put in (832). Its test (``tests/eco_cones/run.sh``,
in CI) runs it on two small netlists in ``tests/cases/eco_cones`` and sees
it stop on three bad inputs. Against this reference, ``signoff run ...
--only equiv`` on run 19's ECO database proved 9,168 of 9,168 registers in
28 s.

``flow/vt_eco.tcl`` swaps no clock cell when ``VT_ECO_DATA_ONLY`` is set,
as ``make counter-eco`` sets it; the base flow runs it as before.

Trials
------

Detailed route markers are the router's count at the end of each pass
(DRT-0199), here and below.

=========================  ===================  ===================
                           ``eco_t1``           ``eco_t2``
=========================  ===================  ===================
placement                  305 cells, 1.4 um    the same
                           at most
detailed route, markers    457, 28, 5, 2, 1,    522, 27, 5, 2, 1,
                           1, 0                 1, 0
held nets changed          163 (162 clock       1 (162 given back
                           nets' marks)         their wires)
setup at SS, final report  -11.25 ps            +3.81 ps
threshold ECO              (not run)            not needed
=========================  ===================  ===================

Per-bit setup slack at SS in ``eco_t2`` against release 1.0.1 (own STA
script): bit 31 lost 3.5 to 14.9 ps (+7.2 ps or more left), the 22 bits
with an SLVT OR2 lost 22.2 to 37.0 ps (+20.9 ps or more left), and the 195
with an RVT OR2 kept +56.7 ps or more, the force term being the longest
input of many of them now.

``signoff run`` of the ECO configuration on ``eco_t2`` (a copy of the
configuration with the trial's paths) passed every check; only the stale
pending rows and the record (no ``--record``) failed: cells added 305,
removed 0, moved 0, resized 7, nets rerouted 773; setup +3.812 ps at SS,
hold +3.575 ps at FF; 0 shorts; equiv 9,168 of 9,168.

Run 20
------

Run 20 is one ``make signoff NUM_CORES=12`` from an empty work area in a
fresh clone of commit 085278b, neither pulled nor changed while it ran
(2 h 19 min). For its first 26 minutes the CI run of the same commit shared
the machine (3 threads). The sign-off's lock check found no locked limits
beside the clone and was not applicable in the base's sign-off run; they
were put beside it before the ECO's sign-off run and both release runs,
which judged it.

Base
~~~~

The base is not the same database as run 18's, although synthesis was
(same netlist, byte for byte): the placement after the tree differs in the
last digit of its wire length (263,411.2 against 263,411.3 um), global
route gave 413,493 um against 413,490, and the detailed route took six
passes (22,263, 3,700, 2,984, 172, 4, 0) against eight. The cause was not
looked into; runs 18 and 19 had agreed exactly. The threshold ECO swapped
174 cells (112 in run 18): setup -9.31 -> +3.55 ps at SS, hold +4.03 ps at
FF. The base's sign-off run ended::

    SIGNOFF PASS fec_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/fec_decoder.toml --release`` on the same build::

    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base: floorplan and slices 10 of 10, scan shift 48 of 48,
four-state 10 of 10, reset bypass 2 of 2, idle power 1.2112 mW against
22.2180 mW (5.45%), views read-back 20 of 20.

ECO
~~~

::

    COUNTER ECO before: setup SS 3.55 ps, hold SS 9.01 ps, setup FF 249.93 ps, hold FF 4.03 ps
    counter ECO: counter 0, 1 increment bits, clear enable net6495 on 23 of 32 next-state gates, D slack from 21.6 ps
    counter ECO: 305 cells added, 7 cells changed in place, 772 nets with new or changed pins
    max displacement            1.4 u
    counter ECO: guides cleared on 48127 routed nets
    [INFO DRT-0184] Done with 3744 vertical wires in 6 frboxes and 2817 horizontal wires in 5 frboxes.
    counter ECO: 162 held nets with a rule given back their own wires (same shapes); 1 held nets with changed wires: _28737_

Detailed route: 476, 14, 17, 4, 4, 0 markers in 9 min 36 s on 12 threads.
The flow's final report read setup +3.54 ps at SS with no slew miss, so the
threshold ECO did not run. ``make eco-synth`` wrote the reference netlist
(660 start cells out, 832 in). The ECO's sign-off run ended::

    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``signoff run signoff/fec_decoder_eco.toml --release`` on the same
build::

    SIGNOFF PASS fec_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Goals: cells added 305 (at most 305), removed 0, moved 0, resized 7 (at
most 7), nets rerouted 773 (at most 780). Frozen: ports, pins, pin order,
outline, clock tree and placement each with 0 changes. equiv: 9,168 of
9,168 registers, 166 of 166 outputs, 884 of 884 macro inputs. rtl 7 of 7
against the patched RTL.

Setup and hold before and after the ECO, from the two sign-off runs of run
20 (func mode; the worst paths of both are away from the counters):

=========================  ===================  ===================
figure                     base (run 20)        ECO (run 20)
=========================  ===================  ===================
setup at SS                +3.547 ps            +3.539 ps
setup at TT                +166.79 ps           +166.81 ps
setup at FF                +239.55 ps           +239.54 ps
hold at SS                 +9.012 ps            +9.012 ps
hold at TT                 +5.028 ps            +5.028 ps
hold at FF                 +4.034 ps            +4.034 ps
placed cells               48,498               48,803
wire length                328,080 um           329,409 um
power at TT (estimate)     58.026 mW            58.028 mW
static IR drop, VDD/VSS    1.14%, 2.00%         1.14%, 2.00%
=========================  ===================  ===================

Per-bit setup slack at SS on the counters' D pins (a query of the same kind
as in the trials, on run 20's databases): the worst count bit went from
+21.6 ps (counter 0, bit 31) to +9.6 ps (the same bit, now behind the
AO21); bit 31 lost 3.4 to 12.1 ps, the 21 bits with an SLVT OR2 lost 22.4
to 34.2 ps (+19.8 ps or more left), and the 196 with an RVT OR2 keep +58.0
ps or more.

Own checks on the ECO's database: the patched unit testbench
(``make eco-unit``: 6,798, 6,812 and 6,800 checks on three seeds in
Verilator, 6,783 in Icarus, none failed), floorplan and slices 10 of 10
(58.8% of the core, SLVT 7.3%), scan shift 48 of 48, the four-state check
with the patched counters 10 of 10, idle power 1.2123 mW against 22.2197 mW
(5.46%), and the read-back of the views built from the ECO's database 20
of 20.

``runs/signoff.csv`` is this run's ``--record`` of both configurations.
``runs/routed.png`` is drawn from the ECO's final GDS.

Noticed and left alone
----------------------

* Run 20's base differs slightly from run 18's (above); the cause was not
  found. Runs repeated exactly at 12 threads when the machine ran nothing
  else (runs 18 and 19).
* The router moved one routed neighbour in every run of this change
  (``_29179_`` in both trials, ``_28737_`` in run 20); the goal allows 8.
* The mutants of the patched RTL: 26 of 30 and 16 of 20 (bars 85% and 70%),
  as in run 19.
