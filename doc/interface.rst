Greenbrier-FEC interface
========================

Ports
-----

=====================  =====  ======  =====================================
port                   dir    clock   function
=====================  =====  ======  =====================================
``clk``                in             core clock, 1.125 GHz
``hclk``               in             fabric clock, 400 MHz, asynchronous
``rst_n``              in     async   core reset, active low
``hresetn``            in     hclk    fabric reset, active low, synchronous
``rx_data[127:0]``     in     clk     coded beat, first symbol in [127:120]
``rx_valid``           in     clk     beat valid, at most 7 of any 8 cycles
``rx_sob``             in     clk     first beat of a block
``tx_data[127:0]``     out    clk     payload beat, first symbol in
                                      [127:120]
``tx_valid``           out    clk     payload beat valid
``tx_sob``             out    clk     first payload beat of a block
``tx_err``             out    clk     beat carries a symbol of an
                                      uncorrected row
``ahb_hsel``           in     hclk    AHB-Lite slave select
``ahb_haddr[11:0]``    in     hclk    byte address
``ahb_htrans[1:0]``    in     hclk    transfer type
``ahb_hwrite``         in     hclk    write
``ahb_hsize[2:0]``     in     hclk    transfer size, word only
``ahb_hwdata[31:0]``   in     hclk    write data
``ahb_hready``         in     hclk    bus ready
``ahb_hrdata[31:0]``   out    hclk    read data
``ahb_hreadyout``      out    hclk    slave ready
``ahb_hresp``          out    hclk    0 OKAY, 1 ERROR
``irq``                out    hclk    interrupt, active high, level
``scan_en``            in             scan shift enable
``test_mode``          in             test mode, bypasses the reset
                                      synchronizer
``scan_in[15:0]``      in             scan chain inputs
``scan_out[15:0]``     out            scan chain outputs
=====================  =====  ======  =====================================

Nothing pushes back on ``rx`` or ``tx``. ``tx_data``, ``tx_sob`` and
``tx_err`` are zero while ``tx_valid`` is low.

Registers
---------

All registers are 32 bits wide at word addresses. Only word transfers
(``ahb_hsize`` = 2) are supported. Other sizes and unmapped addresses get a
two-cycle ERROR response and change nothing. Writes to read-only registers
are ignored with an OKAY response.

=======  ====================  ======  ======  ================================
address  name                  access  domain  function
=======  ====================  ======  ======  ================================
0x000    ``INFO``              RO      fabric  [3:0] DECODERS, [15:8] update
                                               store depth, [31:16] 0x5253
0x004    ``CONTROL``           RW      fabric  [0] enable (reset 1),
                                               [1] counter clear (write 1,
                                               reads 0), clears the counters
                                               and ``PEAKS``
0x008    ``IRQ_STATUS``        W1C     fabric  [0] uncorrected row, [1]
                                               correction dropped for lack of
                                               store space, [2] framing
                                               error, or a partial block
                                               dropped because ``enable`` was
                                               cleared, [3] slot overrun
0x00C    ``IRQ_MASK``          RW      fabric  same bits, reset 0
0x010    ``BLOCKS_IN``         RO      core    blocks accepted
0x014    ``BLOCKS_DROPPED``    RO      core    partial blocks and blocks
                                               dropped for a slot overrun
0x018    ``BLOCKS_OUT``        RO      core    blocks sent on ``tx``
0x01C    ``CORRECTIONS``       RO      core    symbol corrections applied
0x020    ``DROPPED``           RO      core    corrections dropped for lack
                                               of store space
0x024    ``UNCORRECTED``       RO      core    rows marked uncorrected
0x028    ``STALLS``            RO      core    cycles in which a step was
                                               due and stalled
0x02C    ``PEAKS``             RO      core    [7:0] peak update-store
                                               occupancy (valid entries and
                                               reservations, fuller store),
                                               [15:8] peak load-queue
                                               occupancy
=======  ====================  ======  ======  ================================

``irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_MASK`` is set.

A slot overrun (``IRQ_STATUS[3]``) drops a block whose first beat arrives
while its slot still holds a block that has not been sent, counts it in
``BLOCKS_DROPPED``, and makes the next block the first of a new stream. It
can happen only above the error budget, when the sweeps fall behind the
input.

Counters are 32 bits. In releases 1.0 and 1.0.1 they wrap. From release 1.1
on they saturate at 0xFFFF_FFFF, by an ECO on the routed layout in 1.1 and
in the RTL from 1.2. An increment of 2 or 3 that would cross 0xFFFF_FFFF
also ends there, and a counter clear still clears them and wins over an
increment in the same cycle. ``PEAKS`` is the same in all releases.

Core registers are read through a request and acknowledge handshake between
the domains, so a read of a core register inserts wait states. The value
returned is a snapshot taken in the core domain during the access. A read
that meets a core reset ends with ERROR or returns the value from before the
reset.

Requests that meet
------------------

====================================================  ===========================
case                                                  outcome
====================================================  ===========================
input write, output read and correction on one bank   input write first, then
                                                      output read, then
                                                      correction
input write, output read and correction on one word   cannot happen: the filling
                                                      block is never read or
                                                      corrected
load and own write-back on one syndrome macro         write-back first, load
                                                      queued
two corrections of one step to one bank word          merged into one
                                                      read-modify-write
corrections of different steps to one bank word       applied in step order, each
                                                      read after the previous
                                                      write
AHB write to ``IRQ_STATUS`` and a new event in one    the event wins, the bit
cycle                                                 stays set
counter clear and counter increment in one cycle      the clear wins, the
                                                      increment is lost
two AHB accesses                                      served in order, one at a
                                                      time
====================================================  ===========================

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``. The core reset takes effect on the first rising edge
of ``clk`` after ``rst_n`` falls, or on the second when ``rst_n`` falls within
the reset tree's delay of the first. The core leaves reset on the third rising
edge of ``clk`` after ``rst_n`` rises, and ``rx`` beats in the first three
cycles after the release are ignored. A core reset alone:

* empties the window, the queues, the update stores and the pending updates,
* clears the core counters,
* drops ``rx`` beats until the first ``rx_sob`` after the release, which
  starts block 0 of a new stream,
* completes AHB accesses to core registers with an ERROR response while the
  core is in reset and for up to ten ``hclk`` cycles after it leaves reset,
  and leaves the fabric registers as they are.

Core registers answer only while ``clk`` runs. With ``clk`` stopped, an
access to one holds the bus until ``clk`` runs.

``hresetn`` is released synchronously to ``hclk`` and is used directly as a
synchronous reset. A fabric reset alone returns the fabric registers to their
reset values and leaves traffic running. Because ``enable`` resets to 1, a
fabric reset never stops the lane. A transfer in the first cycle after
``hresetn`` rises is accepted.

Clearing ``enable`` makes the input ignore beats. A partial block is then
dropped and counted, and the first block accepted after ``enable`` is set
again starts a new stream.

Modes
-----

=======  ===========  =============  =========================================
mode     ``scan_en``  ``test_mode``  clocks
=======  ===========  =============  =========================================
func     0            0              ``clk`` 889 ps, ``hclk`` 2.5 ns
shift    1            1              both 10 ns, from the tester
=======  ===========  =============  =========================================
