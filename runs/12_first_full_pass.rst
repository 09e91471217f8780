First full pass to GDS
======================

This run takes the frozen RTL (commit 6871829, the purge mask without the step
issue) from an empty work area to GDS in the ``base`` variant: ``make place``,
``cts`` and ``grt`` on 8 threads, then ``route`` and ``finish`` on 14.

Placement and clock tree
------------------------

Synthesis gave 46,362 cells. Placement and its setup repair met the slow
corner at ideal clocks (+0.17 ps; 53 endpoints before repair). The worst path
no longer reaches the update store: it is the packer's ``request_ready``.

The tree used the gate rule for the SRAM clocks, then ``flow/useful_skew.tcl``
put 234 delay buffers in front of the flops that missed setup with room on
their own paths. Repair after it started from -197.5 ps, mostly at clock-gate
enables, and ended at -1.3 ps. Hold took 2,490 buffers::

    0* | ... | -197.547 | ... | 59 | u_bank_array.bank\[7\].u_write_data_gate.u_cell/ENA
    final | ... | -1.305 | ... | 1 | u_rx_unit.u_control_gate.u_cell/ENA
    [INFO RSZ-0032] Inserted 2490 hold buffers.

The useful skew was not judged against a tree without it on this RTL, so its
share of the 2,490 hold buffers is unknown.

Global route
------------

No overflow, 428,029 um of wire, M2 at 41.7% and M3 at 37.5% of their
resources. Repair started at -26.0 ps on 75 endpoints and ended at -8.1 ps on
one, and hold took 206 buffers. ``make report-timing`` on the database:

===================  ==========  ==========
global route         SS          FF
===================  ==========  ==========
setup WNS            -8.2 ps     +193.2 ps
setup TNS            -10.3 ps    0
hold WNS             +21.2 ps    +8.8 ps
===================  ==========  ==========

The one miss is ``rx_valid`` into the input unit's clock gate. The port budget
of 355 ps refers to the port registers' mean arrival (about 379 ps), while the
gate is clocked at 194 ps, so the path has 185 ps less than a register would,
and the gate's setup time is 54 ps. The insertion delay and skew at the port
registers (``flow/port_clocks.tcl``)::

    PORT CLOCKS rx_in: 130 registers, insertion 375.8 to 383.5 ps, mean 379.0, skew 7.7
    PORT CLOCKS tx_out: 131 registers, insertion 366.5 to 372.6 ps, mean 370.1, skew 6.1
    PORT CLOCKS ahb_in: 17 registers, insertion 170.5 to 171.0 ps, mean 170.7, skew 0.5
    PORT CLOCKS ahb_out: 49 registers, insertion 170.5 to 181.6 ps, mean 177.3, skew 11.1

Detailed route
--------------

The first attempt ran on 14 threads with the router's default of 64 passes. Pin
access took 4 min 23, and the passes went as follows:

=====  ==========  ===========
pass   violations  time
=====  ==========  ===========
0      20,896      22 min
1      3,420       about 29 min
2      3,358       21 min
3      240         11 min
4      20          a few min
5, 6   12          1 min each
=====  ==========  ===========

Twelve violations stayed. Six are the same fault in both bank columns: the M4 wire
on ``rd_out[0]``, the lowest pin of a bank, is 0.048 um from the obstruction of
the bank below it, because the banks of a column abut. The obstruction is wide, so
its spacing rule asks for more. The others are one M3 spacing to a VDD strap and
five recheck markers on one net::

    violation type: Metal Spacing
        srcs: inst:u_bank_array.bank\[6\].u_ram.u_macro net:u_bank_array.bank\[5\].u_ram.read_data\[0\]
        bbox = (113.5800, 66.6240) - (113.6040, 66.6720) on Layer M4

The router cannot clear the bank faults, so it would have run to its 64th pass,
and its seventh (a stubborn-tiles pass over the whole block) took over 8 minutes.
It was stopped there, which loses the database, and
``DETAILED_ROUTE_END_ITERATION = 6`` in ``flow/config.mk``. The cure is a gap
between the banks of a column (``flow/macros.tcl``), which needs a new
floorplan and so a new run from placement.

The rerun with six passes started again from the global-route database on 15
threads. It took 1 h 39 min and ended as the first attempt had, with 339,794 um of
wire, 571,138 vias and twelve violations (the same six bank faults, one M3
spacing and five recheck markers)::

    [INFO DRT-0199]   Number of violations = 12.
    Viol/Layer          M2     M3     M4
    Metal Spacing        0      1      6
    Recheck              2      2      1

Fill and the final report followed (``6_final.odb`` and ``6_final.spef``,
extracted with the kit's RCX rules). The flow's final report, with both corners
in one session, read::

    tns max -8.68
    wns max -8.01   (u_reset_sync.reset_held into u_bank_array.u_read_gate's enable)
    -1.57   slack (VIOLATED)   (hold, FF: bank_slice[41].write_byte[0] into bank[5])
    scan_out_buffer_5/Y   320.00  336.15  -16.15 (VIOLATED)   (max slew)
    scan_out_buffer_6/Y   320.00  326.33   -6.33 (VIOLATED)

These figures are the flow's, not sign-off's, and rest on the typical-only
SRAM views.

The placed layout of this run is ``runs/placement.png`` (macros blue, flops
green, slice fences red). The floorplan check on the global-route database
passed 10 of 10 with ``--final``: 59.1% of the core, west half 61.3%, east
half 56.9%, 49,972 cells, SLVT 6.4%, all 1,437 slice flops in their regions.
Moving one rx slice flop 57 um east in a copy of the DEF made it fail
(``1 outside``).

Sign-off of this database
-------------------------

The GDS merge was interrupted at first and made later from the same
``6_final.def`` (``make finish``'s GDS step, 19 s). The whole sign-off run
(``signoff run signoff/fec_decoder.toml -j 6 --record``, signoff 1.6d, from a
checkout of commit c224870) then judged it: lock, design, bench, coverage,
mutants, size and goals passed; DRC and LVS passed but for their stale pending
rows. It found four faults that the flow's reports had not shown:

* 8 of the 12 SRAM clock pins sat on leaves of other units' gated clocks
  (``equiv``: 8 of 884 macro inputs differ from the synthesised netlist). The
  pattern ``clkbuf_leaf_*_clk`` in ``flow/post_cts.tcl`` also matched leaves of
  gated nets whose names end in ``_clk``, such as the rx rotate gate's. The
  final netlist therefore failed every gate-level bench run (``gatesim``:
  the upper 64 bits of the first tx beat wrong), and power and IR drop, which
  need the workload to pass, could not run.
* Four scan inputs met a flop with no buffer (``electrical``, port_buffers):
  the RTL leaves ``scan_in`` unread, so ``buffer_ports`` had nothing to buffer,
  and the stitching connected the first flop straight to the port.
* Two scan-out buffers, placed at their chain's last flop, drove the port over
  a long wire: 336.2 and 326.3 ps against the 320 ps limit at SS.
* In shift mode the removal check from ``rst_n`` to the reset synchronizer's
  two stages missed by 98.3 ps at SS (70.7 ps at FF).

The other misses: setup -8.0 ps at SS (``u_reset_sync.reset_held`` into the
bank array's read clock gate, 2 of 19,079 endpoints), port skew 46.1 ps against
44.45 ps at 2 of 291 clk port registers, the six M4 and one M3 spacing
violations above, the scan ports' missing func budget (``sdc``), and ``rtl``:
2,730 of 9,195 registers not proved equal to the RTL. With the SRAM clocks put
on root leaves by a script on a copy of the database, ``equiv`` passed and
``rtl`` still failed (2,728 registers), so that fault is not the clocks'.

Run 13 carries the fixes for the first four and the bank gap.


