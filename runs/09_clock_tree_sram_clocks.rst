Clock tree and the SRAM clock pins
==================================

The clock tree starts from the placed database of run 07, in its own variant
(``FLOW_VARIANT=route``), on 6 threads. The tree builder works on a BUFx12 list
with the M5 clock wire setting. Timing repair runs in ``flow/post_cts.tcl``
rather than in the stock step, after the SDC is read again so that the port
delays refer to the built tree. The flow disconnects the ten SRAMs' twelve clock pins in
``flow/cts.tcl`` before the tree is built and connects them again after it.

The clock is gated on most branches. The tree builder makes a top tree over
the 66 ICGs and 52 ungated flops of ``clk``, and then a tree below each gate
(``u_rx_unit.rotate_clk`` alone has 2,048 sinks)::

    [INFO CTS-0011]  Clock net "clk" for macros has 66 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 52 sinks.
    [INFO CTS-0008] TritonCTS found 71 clock nets.

The gates are therefore clocked about 130 ps after the root, and the flops below
them 300 to 440 ps after it. The leaves that feed the gates do not reach the flops,
so the choice of leaf for the SRAMs decides which side of them needs hold repair.
Three were tried:

* Run 09: the nearest leaf buffer named after ``clk``. Six banks landed on leaves
  that feed the gates and two on ``rotate_clk`` leaves. The syndrome store's
  four pins went to the decoder's pipeline leaves.
* Run 10: the nearest leaf that clocks flops. Six banks are then 20 to 30 um from
  their leaf, on branches of other blocks.
* Run 11: the leaf that clocks most of the flops that drive the SRAM's address.

==========================  ============  ============  ==============
after tree and repair (SS)  run 09        run 10        run 11
==========================  ============  ============  ==============
hold endpoints before       2,471         3,030         3,025
hold buffers added          3,557         4,871         5,190
setup WNS at repair         -42.2 ps      -29.4 ps      -29.4 ps
legalization                passed        stopped       DPL-0036
stage time                  7 min 17      (stopped)     9 min 46
==========================  ============  ============  ==============

Run 11 left 45 cells unplaced::

    [INFO DPL-0035]  u_bank_array.queue\[0\].u_queue.read_pointer\[1\]$_SDFF_PP0_
    [ERROR DPL-0036] Detailed placement failed.

Run 10 was stopped during legalization, its hold repair having been read as stuck at
-28 ps. It had in fact closed at +10 ps. Its database was not kept.

Run 09 goes on. Most of its hold buffers are on the scan shift paths (``/SI``),
whose chains cross the gated branches, and on the SRAMs' read data, since a bank
is clocked 230 ps before its capture registers. The timing below is from
``make report-timing`` on the tree database, with placement parasitics:

===================  ==========  ==========
run 09, after tree   SS          FF
===================  ==========  ==========
setup WNS            -60.6 ps    +212.3 ps
setup TNS            -405.4 ps   0
hold WNS             +7.9 ps     +6.1 ps
===================  ==========  ==========

The worst setup path is the one of run 07, now with the tree against it. It is
launched at 415.6 ps and captured at 310.9 ps, as the decoder's flops sit on a
shallower branch than the queue's::

    Startpoint: u_bank_array.queue[0].u_queue.count[2]$_SDFF_PP0_
    Endpoint: decoder_slot[0].u_decoder_unit.u_update_store.purged[4]$_SDFF_PP0_
                             -60.6   slack (VIOLATED)

The worst hold path at SS is a bank's read data (``bank[6]`` at 193.6 ps into
``bank_slice[49].capture_byte[7]`` at 427.3 ps, +7.9 ps), and at FF a decoder
register into the queue (+6.1 ps). Clock latency at SS runs from 112 ps (an SRAM)
to 440 ps (a capture flop) for ``clk``, and 83 to 174 ps for ``hclk``.
``report_clock_skew`` reads 304 ps of setup skew on ``clk``, between a flop and a
gate's clock pin. The cell area grew from 11,027 um2 after the tree to 11,290 um2
after repair (60% of the core).

Not checked: skew among the flops alone, and whether a gate-level balance (the
gates' leaves given some delay ahead of the SRAMs) would let the SRAMs join the
flops' latency with fewer buffers. Run 09's SDC was lost when the later runs
replaced the stage's files, so it was written again from the kept database by
reading the SDC once more with the tree in place.
