Registered ready flags and scan by clock gate
=============================================

Run 10 ended with three causes for a second pass: the step issue path (-56.1 ps at
global route), hold repair stalled on scan shift paths across gated branches, and a
legalization failure in the bank channel. This pass changed all three and rebuilt the
block from synthesis on 8 threads (``make place``, then ``make cts`` and ``make grt``).

Changes
-------

* RTL (commit 40d0513): the correction queue's ``ready`` and each load queue's
  ready leave flops, computed from the next count, and the synchronized lane enable
  passes one more flop. Unit tests, the four-state check and both benches pass with
  the same figures.
* Scan (``flow/scan_stitch.tcl``): flops are grouped by the clock gate nearest to
  them (67 groups on ``clk``, 2 on ``hclk``), and the groups follow each other along
  the curve. A chain now changes branch only between groups. The chains' wire grew
  from 16,458 to 24,393 um.
* Floorplan (``flow/macros.tcl``): the bank channel grows from 20.16 to 25.92 um,
  and the east column moves 5.76 um into the east strip.

Placement
---------

Synthesis gave 46,559 cells and 9,810 um2 (9,946 um2 with the macros at floorplan).
After placement and its setup repair the slow corner met at ideal clocks::

    worst slack max 2.60
    worst slack min -12.28

The worst path moved from the load queue's count to its new ready flop, and still
ended in the update store's ``purged`` count. The floorplan check passed 10 of 10:
56.6% of the core, west half 59.2%, east half 54.0%, SLVT 5.6%.

Clock tree: SRAM clock leaves
-----------------------------

From this placement the tree was built twice, with the SRAM clock pins on the
nearest clock leaf (``FEC_SRAM_CLOCK=gate``, variant ``gate``) and on the leaf of
their address registers (``address``). The trees are the same. Only the SRAM leaves
differ.

=========================  ============  ============
after tree and repair, SS  gate          address
=========================  ============  ============
hold endpoints before      1,151         1,520
hold buffers               1,972         5,743
setup WNS                  -91.6 ps      -94.0 ps
=========================  ============  ============

With the address rule the banks are clocked with their control flops, about 250 ps
later than with the gate rule, and the write data from the bank-port slices then
needs hold buffers at every ``wd_in`` bit. The gate rule stays the default. Against
run 09 (3,557 hold buffers) the scan groups saved about 1,600.

The setup miss is the step issue once more. The correction queue's ``ready`` is
launched at 446.7 ps and the decoder captures at 313.3 ps::

    446.73 source latency u_bank_array.queue[0].u_queue.ready$_SDFF_PP1_/CLK ^
    -131.86 target latency decoder_slot[0].u_decoder_unit.u_pipeline_gate.u_cell/CLK ^

The free-running flops sit at about 413 ps as well (``u_counters.lane_enable``), so
moving the ready flags off their gates would not help. ``clock_tree_synthesis
-balance_levels`` is obsolete in this build (CTS-0132) and built the same tree.

Global route
------------

The ``gate`` variant routed with no overflow and 423,327 um of wire (471,459 um in
run 10). Repair met hold after 84 buffers, and legalization passed, so the wider
channel has room::

    [INFO RSZ-0046] Found 84 endpoints with hold violations.
        final | ... | 10.023 | 0.000 | u_rx_unit.rx_slice[4].symbol[7]$_DFF_P_/D
    CORNER slow setup -119.9 tns -510.7 hold 18.7 hold tns 0.0
    CORNER fast setup 211.1 tns 0.0 hold 9.8 hold tns 0.0

Setup stayed 120 ps short on the same path, now with global-route parasitics. The
path's logic after the step issue is the update store's 32-entry popcount of
purged entries, about 490 ps. The purge mask was gated with the step issue,
although every user of the mask is clocked by the pipeline clock, which only ticks
on an issued step. Commit 6871829 drops the issue term, so the popcount starts from
flops. The next run starts from that RTL.

``flow/useful_skew.tcl`` was also tried on the old RTL, which puts delay buffers in
front of the clock pins of flops that miss setup while their own paths have room. It
added 144 buffers. Repair then found 560 endpoints with setup violations, against 65
without the skew, met setup (+0.46 ps), and hold took 497 buffers. That run was not
routed.

Not checked: the address rule's global route, and the useful-skew trial beyond the
tree.
