Closure run: supply grid, port registers, register names
========================================================

This run takes the frozen RTL from an empty work area in a fresh clone of
commit 2e98aff to GDS and the whole sign-off run, as one ``make signoff
NUM_CORES=12``. It carries a fix for each class that the sign-off run of
run 13 left open, each found from that run's database first.

Static IR drop
--------------

The drop was 10.9% on VDD and 11.4% on VSS against 3%. The grid of run 13 was
stripped from its final database, rebuilt from the old ``flow/pdn.tcl`` and
solved with ``analyze_power_grid``, with sign-off's nine feed points a rail,
its layer resistances and its power per instance (read from the ir check's
own script). The worst drop came out equal to sign-off's, 76.4 mV and
79.5 mV. The grid was then written as a SPICE deck and solved again to get
the drop on each layer:

=======  ===================  ===================
layer    VDD max / median     VSS max / median
=======  ===================  ===================
M9       61.4 / 49.0 mV       62.9 / 39.3 mV
M8       61.9 / 50.9 mV       63.8 / 41.8 mV
M7       66.0 / 52.4 mV       69.9 / 46.4 mV
M6       74.4 / 57.4 mV       77.6 / 51.9 mV
M5       76.2 / 58.0 mV       79.3 / 52.7 mV
M4       76.4 / 58.2 mV       79.5 / 53.0 mV
M2, M1   67.3 / 55.5 mV       76.4 / 48.6 mV
=======  ===================  ===================

Most of the drop accrued in the M9 and M8 mesh itself, whose 1.6 um straps at
21.6 um covered about 7% of each layer: cells right under a feed point still
saw 25 to 38 mV. The macros drew three quarters of the current, 11.71 mA
(8.20 mW) for each syndrome macro and 8.82 mA (6.18 mW) for each bank, and
at the syndrome macros the sparse M7 and M6 added another 12 to 15 mV.

``flow/pdn.tcl`` now has M8 and M9 straps at the deck's largest width of
2.0 um (M8 at 6.0 um, M9 at 7.2 um, which keeps a strap of each rail on every
feed point), M7 at 5.4 um, M5 at 2.16 um, and a macro grid that takes the
macros' current up to M8 through their own M5, M6 and M7 straps. The same
loop on run 13's database with the new grid:

=======  ===================  ===================
layer    VDD max / median     VSS max / median
=======  ===================  ===================
M9       9.0 / 6.3 mV         14.4 / 8.4 mV
M8       9.0 / 6.4 mV         14.5 / 8.4 mV
M7       9.2 / 6.5 mV         14.8 / 8.5 mV
M6       9.5 / 7.0 mV         15.1 / 9.3 mV
M5       9.8 / 6.6 mV         15.4 / 8.7 mV
M4       10.7 / 6.7 mV        16.3 / 8.8 mV
M2, M1   9.8 / 6.6 mV         17.6 / 8.1 mV
worst    1.53%                2.51%
=======  ===================  ===================

The worst VSS pin is a clock buffer at the west end of a row beside syndrome
macro 0, where M9 is already at 13 to 14 mV because the nearest VSS feed
point is at x = 48.28 um. With M7 at 10.8 um instead the drop was 1.60% and
2.70%, and at 2.7 um 2.36% on VSS for about 40% of the M7 tracks. Global
route on run 13's tree with the new grid gave 0 overflow and 0.7% more wire,
with 5.7% fewer routing resources. This loop counted the macros at their
Liberty power alone, as the new limits do, since the ``power.macro_mw``
figure that sign-off added on top of it is gone.

Port skew
---------

Sign-off read 83.5 ps of port skew at SS against 44.45 ps (5% of the period),
with 132 of 291 ``clk`` port registers over. The port registers are the
registers that the data inputs reach and those that reach an output, scan
ports included; the mean is that of every register of the clock. On run 13's
tree the 128 rx symbol registers were clocked 47 ps after the mean, behind the
rx port gate, and ``port_valid`` and ``port_sob`` 92 ps after it:

* The tree builder had put a delay buffer (``delaybuf_17_clk``, 49 ps) in
  front of the rx port gate to balance it against the deeper gated branches.
* ``port_valid`` and ``port_sob`` sit on the third level of the rx control
  gate's branch, 243 registers wide, whose gate hangs on a leaf 64 ps of wire
  away.
* ``flow/port_clocks.tcl`` looked for port registers through at most four
  cells from the port, so the six hold buffers on each rx input hid them, and
  its report showed one rx register.

``flow/port_balance.tcl`` now runs after the tree and before repair. It finds
the port registers with the timer, takes a late clock gate off the delay
buffers in front of it, hangs a late register on an earlier net of its own
gated branch (four extra loads a net at most), and puts delay buffers in
front of an early one. ``flow/useful_skew.tcl`` leaves port registers alone,
and its steps are 22 ps (the measured delay of a BUFx2 stage at SS; it had
assumed 15 ps and delayed ``purge_mask[5]`` by 128 ps where it planned 90).
``flow/port_clocks.tcl`` finds the port registers the same way, and after the
tree it stops the run when one lies more than 5% of the period from the mean
at SS or FF. On run 13's placement, with the tree built again:

==========================  =================  =================
run 13's placement, tree    before             after
==========================  =================  =================
port registers at SS        -31.7 to +92.5 ps  -25.9 to +28.5 ps
port registers at FF        -19.7 to +64.7 ps  -17.1 to +27.7 ps
registers over 44.5 ps      130 (SS), 2 (FF)   0
setup after repair (SS)     -14.6 ps           -4.4 ps
hold buffers                1,909              879
buffers on the rx inputs    891                642
useful-skew buffers         192                128
==========================  =================  =================

The buffers on the rx inputs count the input buffer of each of the 130 ports
with the hold buffers behind it.

Worst setup class
-----------------

The path from ``u_rx_unit.port_valid`` through the beat index into the 64
bank slices was met in run 13 only by the threshold ECO. Its launching
register was clocked 92 ps after the mean. With the register on time, the
worst path from ``port_valid`` (into ``u_bank_array.write_pending[4]``) has
+80.1 ps at global route in this run, and ``port_sob`` +103.4 ps. The class
is gone without a change of the RTL.

RTL comparison
--------------

The ``rtl`` check found no partner for 295 RTL registers and could not prove
2,729 registers and 24 inputs of the syndrome macros. In run 13's
``1_2_yosys.v`` the packer's ``read_slot`` had no flop. Yosys had merged it
into a transparent read port of ``u_packer.queue_slot`` (``mem.json``: size 4,
width 3, 2 read ports with clock enables) in ``memory_dff``, and
``memory_map`` then rebuilt it as two unnamed flops on the read address
(``_78970_`` and ``_78971_``). That is a legal retiming at the ports, so
``equiv`` and ``gatesim`` passed, but the check could pair neither
``read_slot`` nor the registers that it feeds, which include
``u_packer.read_row``. A 4 x 3 queue with the same read gives the same two
flops alone. ``SYNTH_ARGS`` now has ``-nordff``, which keeps registers out of
memory read ports. Synthesis then gave 46,250 cells (46,362 before) with
``read_slot[0..2]`` as flops, and ``signoff run ... --only rtl`` on a
database of that synthesis after the floorplan proved 9,417 of 9,462
registers and 884 of 884 macro inputs, the other 45 (the key equation's
multiplier registers) on 64 random runs of 20,000 cycles.

Router shorts
-------------

* M2 at (8.01, 39.34) um: pin access on an AO221x1 beside the rx ports,
  where the area went from 64% to 75% utilization between placement and the
  tree (36 hold buffers in a 5.4 um window, 864 of 2,753 hold buffers within
  10 um of the west edge). The port registers clocked on time take most of
  those buffers away.
* M3 at (97.58, 103.68) um, ``net6173`` to VSS: the M2 to M5 via stacks of the
  grid sat off the M3 track grid, since the M5 straps began at 1.5 um, and
  each stack's M3 pad blocked a fourth track by 3 to 9 nm. The M5 straps now
  begin at 1.485 um with 0.096 um between the rails, so that every stack is
  centred on an M3 track and covers exactly three.

The router now stops after eight passes instead of six.

Results
-------

The run reached detailed route and was stopped there, in the third of its
eight passes, when the machine was shut down (pass 0 ended with 22,170
violations, pass 1 with 3,619). Nothing after global route was kept, so the
figures below are those of its logs up to global route, read before the stop.

==========================  ================================  ===========================
step                        figure                            run 13
==========================  ================================  ===========================
placement                   setup +0.96 ps, hold -11.0 ps     (ideal clocks)
port balance                rx port gate 26.1 ps of delay
                            buffers bypassed, bank 4 record
                            gate 40.5 ps, 11 delay buffers
                            in front of early registers
port registers, tree        SS -23.1 to +23.2 ps,             -31.7 to +92.5 ps
                            FF -12.3 to +15.3 ps, none over
useful-skew buffers         100                               192
hold buffers, tree          1,211                             1,909
buffers on the rx inputs    514 (384 hold, 130 input)         891 (761 hold)
tree report                 setup -0.5 ps SS, hold +12.8 ps
                            SS, +6.6 ps FF
global route                0 overflow, 413,159 um,
                            M2 41.4%, M3 38.3%
global route timing         setup -0.0 ps SS, hold +11.2 ps
                            SS, +9.5 ps FF                    -24.4 ps, 9.0 ps
port registers, global      SS -33.8 to +55.6 ps, 9 over;
route                       FF none over
==========================  ================================  ===========================

The port registers moved between the tree and global route. The nine over
the limit at global route are the last flops of update-store scan chains
(``entry_value`` and ``entry_key``), behind the decoder's pipeline gate on
``clkbuf_leaf_0_clk``, whose branch the tree had balanced with placement
parasitics; with the global router's wires it came 20 to 30 ps later, and the
mean of all registers moved from 369 to 394 ps. The balancing after the tree
cannot see that, since the wires do not exist then. The threshold ECO
(``flow/vt_eco.tcl``) therefore got a last step on the routed database: a port
register still more than 80% of the allowed offset from the mean at SS or FF
gets the clock buffers of its own branch swapped, one level a round from the
leaf up, to SLVT where it is late and to RVT where it is early, and a round
that takes setup or hold below its margin is undone. That step is first run
in run 15.
