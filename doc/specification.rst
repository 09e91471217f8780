Greenbrier-FEC specification
============================

Greenbrier-FEC decodes one 100G lane of braided RS(64,60) blocks over GF(2^8).
Every block is kept in a window of four and every codeword's four syndromes are
held in SRAM. With the design value ``DECODERS`` = 1 one decode pipeline sweeps
the window once every two block periods, and with ``DECODERS`` = 2 two
pipelines sweep it once per block period. A pipeline reads a syndrome, finds
at most two errors, corrects the data in the banks and sends a syndrome update
to the other codeword that holds each corrected symbol. The design is one flat
level, ``fec_decoder``, on ASAP7.

The reference model in ``model/`` implements every rule below, step by step,
and the RTL output on ``tx`` is bit-exact against it.

Code
----

* RS(64,60) over GF(2^8) with field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and
  primitive element alpha = 0x02. Generator roots are alpha^0 to alpha^3.
  The code is systematic and symbols are sent MSB first.
* Syndromes are S_j = c(alpha^j) for j = 0 to 3. Symbol position p (0 to 63)
  carries the coefficient of x^(63-p), so its locator is X_p = alpha^(63-p).
* A syndrome word is 32 bits with S_j in bits [8j+7:8j].

Blocks and codewords
--------------------

* A block is 32 rows of 32 symbols. It arrives as 64 beats of 128 bits, two
  beats a row. Beat 2r carries symbols 0 to 15 of row r, beat 2r+1 symbols 16
  to 31, with the first symbol in bits [127:120].
* Group g (0 to 3) of a row is symbols 8g to 8g+7.
* Codeword i of block b has 8 groups. Positions q = 0 to 3 (symbols p = 8q to
  8q+7) are group q of row (i + 8q) mod 32 of block b-1, the diagonal part.
  Positions q = 4 to 7 are groups 0 to 3 of row i of block b, the row part.
  The last four symbols of each row are the parity of that row's codeword.
* Every symbol lies in two codewords. Group g of row r of block b is position
  4+g of codeword (b, r) and position g of codeword (b+1, (r - 8g) mod 32).
  Both have rows of the same parity, so even and odd rows never share a
  symbol.
* A block leaves as 56 payload beats. The 28 data symbols of each row are
  packed in row order, 16 symbols a beat, so beat m carries data symbols 16m
  to 16m+15 of the block, where data symbol 28r+c is symbol c of row r.

Streams and block numbering
---------------------------

* A block is exactly 64 accepted beats (``rx_valid`` high) starting with a beat
  that has ``rx_sob`` high. A beat with ``rx_sob`` high inside a block, or a
  first beat without it, is a framing error.
* On a framing error the partial block is dropped and counted. A beat that
  carries ``rx_sob`` starts the next block, which is the first block of a new
  stream. Beats without ``rx_sob`` are then ignored until one arrives.
* After a core reset, and after ``enable`` is set, beats before the first
  ``rx_sob`` are ignored and are no framing error.
* A block whose first beat arrives while its slot still holds a block that
  has not been sent is dropped and counted, as a slot overrun. Its beats are
  ignored, and the next block is the first block of a new stream.
* Accepted blocks are numbered 0, 1, 2 and so on from reset. A dropped partial
  block gets no number, so the next block takes its number and its slot.
* Block b lives in slot b mod 8.
* The first block after reset, after a framing error, after a slot overrun or
  after the lane was disabled is the first block of a stream. It has no known predecessor, so its
  row codewords are never decoded and count as uncorrected. Its symbols can
  still be corrected through the next block's codewords.

Memories
--------

* Eight single-port 128x64 data banks (``fakeram7_128x64``). Group g of row r
  of block b is stored in bank 4((b + r) mod 2) + g at address
  16(b mod 8) + floor(r/2). A codeword's eight groups then lie in eight
  different banks: position q of codeword (b, i) is in bank
  q XOR 4(1 - (b + i) mod 2). This is the XOR-indexed shuffle of the
  bit-shuffle coding paper (IEEE Access, 2019, Section III-B) with a one-bit
  hash.
* Two 1R1W 128x64 syndrome macros (``fakeregfile_128x64``). Macro m holds the
  codewords of row parity m. Entry 16(b mod 8) + floor(i/2) holds the syndrome
  word of codeword (b, i) in bits [31:0]. Bits [63:32] are written as zero.
* Bank port priority is input write, then output read, then correction.

Sweeps and steps
----------------

``DECODERS`` (1 or 2, default 1) is the top's parameter.

With ``DECODERS`` = 2:

* Sweep n starts when block n has arrived and sweep n-1 has issued its last
  step. It covers blocks n-3 (the oldest) to n in 64 steps.
* At step s (0 to 63) decoder d visits codeword (n - 3 + floor(s/16),
  2(s mod 16) + d). Codewords of blocks that do not exist (before block 0) are
  skipped, and so are the codewords of a first block of a stream.
* During sweep n, block n+1 is filling and block n-4 is draining.
* A codeword (b, i) gets its last visit in sweep b+3.

With ``DECODERS`` = 1:

* Sweeps follow even-numbered blocks only. Sweep n (n even) starts when block
  n has arrived and sweep n-2 has issued its last step. It covers blocks n-3
  to n in 128 steps.
* At step s (0 to 127) the decoder visits codeword (n - 3 + floor(s/32),
  s mod 32).
* During sweep n, blocks n-5 and n-4 drain in that order, and blocks n+1 and
  n+2 fill.
* A codeword (b, i) gets its last visit in the last even sweep n with
  n - 3 <= b <= n.

The two decoders step together. A global step counter k counts every issued
step from reset. Because every block number gets its sweep (or, with
``DECODERS`` = 1, every even one a sweep of 128 steps), step s of sweep n has
the index k = 64n + s, and the steps at which a codeword is visited are known
in advance. The decode pipeline advances only when a step issues. A stall
or the wait between sweeps freezes every stage, the update age line and the
store, while the correction queues and the banks keep running. Results thus
depend only on the sequence of steps and never on stall cycles.

A step stalls while a correction queue cannot accept two entries or while a
syndrome load queue holds three or more loads.

Decode loop
-----------

Every rule below is stated for the step with global index k, of the decoder
that issued it. Each decoder has its own age line and update store. With
``DECODERS`` = 1 the single store holds both row parities.

The pipeline stages are:

=====  ================================================================
stage  work
=====  ================================================================
0      issue syndrome read, look up the update store
1      macro data XOR the store entry, consume the entry
2-4    key equation: determinant, inverse, sigma1 and sigma2
5      Chien search, 64 evaluators
6      root count and the two positions
7      Forney values, draining-block and partner checks
8      conflict check, store space reserved, decisions final
9      partner addresses and deltas, own write-back word, data
       corrections queued
10     updates enter the age line
=====  ================================================================

The state updates of pipeline cycle t, the cycle in which step t issues, take
effect in this order:

1. Purge. If step t is the first step of sweep n, every store entry and
   every update in the age line that is addressed to the slot of a first block
   of a stream among block n (and, with ``DECODERS`` = 1, block n-1) is
   removed, and its reservation is released.
2. Merge. The updates of step t-12 merge into the store: XOR into the entry of
   their codeword, or into a new entry. Their reservations are released. An
   update of step k is therefore seen by reads of step k+11 and later, and by
   none before.
3. Consume. The read of step t-1 takes the macro word XOR the store entry of
   its codeword, and removes the entry.
4. Decide. Step t-8 takes its decisions, against the store occupancy as it
   stood at the end of pipeline cycle t-1 and the block classes of the sweep
   that step t belongs to.

Outputs of step k (write-back, data corrections, row marks and counter
events) leave the pipeline in pipeline cycle k+9. The last nine steps of a
sweep therefore wait in the pipeline until the next sweep issues steps.

Decoding (stages 1 to 7). Let S be the syndrome word as read.

* S = 0: no error.
* det = S_1^2 + S_0 S_2. If det is not zero: sigma1 = (S_1 S_2 + S_0 S_3)/det,
  sigma2 = (S_1 S_3 + S_2^2)/det, and the locator X^2 + sigma1 X + sigma2 must
  have exactly two roots among X_0 to X_63. The values are
  e_1 = (S_1 + X_2 S_0)/(X_1 + X_2) and e_2 = S_0 + e_1, where X_1 belongs to
  the lower position.
* If det is zero, S_0 is not zero, S_2 = X S_1 and S_3 = X S_2 with
  X = S_1/S_0, and X is one of X_0 to X_63: one error of value S_0 at that
  position.
* Anything else fails.

Decisions (stage 8), for each correction of the step in order of position:

1. Draining block. A correction whose symbol lies in a draining block is
   dropped.
2. Conflict. A correction is dropped when a correction of the same symbol
   (block slot, row, symbol) was applied by one of the steps k-10 to k-1 of
   the same decoder.
3. Partner. The update goes to the other codeword that holds the symbol. It is
   stored only if that codeword will be read at step k+11 or later: its block
   is neither the first of a stream nor without data, and it has a visit at or
   after step k+11 in this sweep or a later one. The filling block counts as
   readable, even when it is known to start a stream. Otherwise the
   correction is applied with no update.
4. Reservation. Every update that is to be stored reserves one store entry,
   even if its codeword already has one. Free entries are the store depth less
   the valid entries and the reservations at the end of cycle t-1, less the
   reservations made before it in this step. A correction whose update finds
   no free entry is dropped and counted.

A dropped correction changes no data, sends no update and leaves the
codeword's own syndrome as read.

Write-back. A codeword writes its syndrome word back to its macro when it
consumed a non-zero store entry or applied a correction. The word is the
syndrome as read XOR the own term e alpha^(j(63-p)) of each applied
correction. The macro is written only by loads and own write-backs.

Partner update. A correction of value e at position p of codeword (b, i) sends
the partner codeword the delta e alpha^(j(63-p')) for j = 0 to 3, where p' is
the symbol's position in the partner: for a row symbol (p = 8(4+g)+s) the
partner is (b+1, (i - 8g) mod 32) at p' = 8g+s; for a diagonal symbol
(p = 8q+s) it is (b-1, (i + 8q) mod 32) at p' = 8(4+q)+s.

Uncorrected rows. At the last visit of codeword (b, i), row i of block b is
marked uncorrected if its decode failed, if a correction of one of the row's
own 32 symbols was dropped for lack of store space at that visit, or if block
b is the first of a stream. Drops in the diagonal part alone do not mark the row. The mark
sets ``tx_err`` on every output beat that carries a data symbol of that row,
and it counts once in the uncorrected-codeword counter.

Syndrome loads
--------------

The input syndrome unit builds the row part of each codeword as the row
arrives, and the diagonal part from the previous block in two sets of 32
accumulators. When row i of block b completes, the syndrome word of codeword
(b, i) is queued for its macro. Own write-backs take the macro's write port
first and loads wait in a four-entry queue per macro. A load is first read at
least 48 steps after it is queued.

Output
------

* Block b drains during sweep b+4 (``DECODERS`` = 2), or during the sweep
  after its last visit (``DECODERS`` = 1). Blocks stay in the window while the
  input is idle, so the last four blocks of a stream leave only when more
  blocks arrive.
* The packer reads a draining block a row at a time and sends its 56 payload
  beats, ``tx_sob`` on the first. It does not read the draining block while a
  queued correction targets it.
* A first block of a stream is sent like any other, with ``tx_err`` high on
  every beat.

Throughput and bandwidth
------------------------

The input carries at most 7 beats in any 8 cycles, so a block of 64 beats
takes at least 73 cycles (9 windows of 8 cycles hold 63 beats). Over a long
run the block period is 64 x 8/7 = 73.1 cycles, 65.0 ns at 1.125 GHz. The
payload of a block is 56 x 128 = 7168 bits, which gives 110.3 Gb/s on ``tx``
in steady state, or 110.24 Gb/s at a period of 889 ps. A sweep of 64 steps
therefore has 9 spare cycles a block period at the fastest input, and a sweep
of 128 steps (``DECODERS`` = 1) has 18 in two block periods. Those cycles
absorb stalls. Above the budget the stalls can take more than the spare
cycles, so the sweeps fall behind the input, and a block that finds its slot
still held is dropped as a slot overrun.

=====================  =========================================  ============
resource               accesses per block period                  budget
=====================  =========================================  ============
each data bank         16 input writes, 16 output reads, about 3  73 cycles
                       correction accesses at 1% symbol error
                       rate (10 errors a block, 2 accesses each,
                       over 8 banks)
syndrome read port     64 reads a macro with ``DECODERS`` = 2     73 cycles
                       (one decoder), 32 with ``DECODERS`` = 1
syndrome write port    16 loads a macro, and own write-backs for  73 cycles
                       about half the reads (32 or 16)
=====================  =========================================  ============

Store and queue sizes
---------------------

The model gives the peak update-store occupancy at 1% symbol error rate with
a framing error every 40th block (``python3 -m model sizing``). Each
store is sized at 1.5 times the peak, rounded up to a multiple of 8.

==========  =====================  =====================  =====
DECODERS    peak, 8 x 400 blocks   peak, 4 x 2000 blocks  depth
==========  =====================  =====================  =====
2           10 to 14               14                     24
1           17 to 19               21                     32
==========  =====================  =====================  =====

A cycle-level model of one macro's write port (``model/loadqueue.py``), with
write-backs first and a load every 4 or 5 cycles, gives a peak load-queue
occupancy of 3 with ``DECODERS`` = 2 and 1 with ``DECODERS`` = 1. The queue
holds four loads and stalls the steps at three, so a stall is rare (two of
eight seeds of 400 blocks stalled once).

Each decoder's correction queue holds eight entries and accepts a step while
it has two free entries.

Decoder count
-------------

The specification's size is about 50,000 placed cells, and ``DECODERS`` moves
the size more than any other choice. The design value is the one whose trial synthesis
lies nearest 50,000 cells. Both values were synthesized with the flow's own
settings (``make synth``, slow corner, LVT, RVT and SLVT cells):

========  ======  ======  ===========  ==================  ===========
DECODERS  cells   flops   clock gates  cell and macro      store depth
                                       area (um2)
========  ======  ======  ===========  ==================  ===========
2         63,780  11,275  78           12,059              24
1         45,563  9,143   67           9,709               32
========  ======  ======  ===========  ==================  ===========

The flops are those that become scan flops, so the asynchronous flops of
the reset synchronizer are not counted. The area takes the ten macros at their
Liberty area (3,302 um2).

``DECODERS`` = 1 lies 4,437 cells from the target and ``DECODERS`` = 2 lies
13,780 cells from it, so ``DECODERS`` = 1 is the design value and the top's
default. The floorplan, the constraints and sign-off are for this value.
``DECODERS`` = 2 stays implemented in the model and the RTL. The testbench
passes bit-exact with both values, 10 runs each (``tests/bench/run.sh`` and
``tests/bench/run_d2.sh``), and its workload run measures 110.24 Gb/s of
payload with either.

Unit sizes
----------

The plan estimated each unit before any RTL. The table sets those estimates
against the flops of the placed one-decoder design (run record "Floorplan for
one decoder", counted by instance name) and the cells of each unit synthesized
alone with Yosys for the slow LVT library before placement. Synthesis of the
whole block is flat, so these unit cell counts are estimates and do not add up
to the block's.

=====================  ====================  ==============  ====================
unit                   plan cells / flops    flops placed    cells, unit alone
=====================  ====================  ==============  ====================
input syndrome unit    9,000 / 2,500         2,515           5,487
bank array             4,000 / 1,100         1,855           8,688 (two queues)
syndrome store         800 / 350             327             989
decoder                16,500 / 2,700        2,243           14,597
sweep control          1,500 / 200           90              435
output packer          2,500 / 700           1,331           3,939
register block         2,000 / 600           390             1,719
=====================  ====================  ==============  ====================

The bank array and the packer are larger than planned. The bank array holds
eight-entry correction queues with their records, and the packer holds four
row buffers (896 flops), which a drain needs to finish within a block period
while the input writes. The decoder is smaller, mostly because the update
store is a register array of 32 entries.

Clocks, resets and modes
------------------------

The ports, the reset behaviour and the two modes are specified in the
Greenbrier-FEC interface document, sections Ports, Resets and Modes. The
constraints are arranged by mode:

===================  ==========================================================
file                 content
===================  ==========================================================
``clocks.sdc``       both clocks, their uncertainty, the crossings and the
                     derates, for the period that the mode file sets
``interface.sdc``    drivers, loads and port delays of the func mode
``func.sdc``         func: ``clk`` 889 ps, ``hclk`` 2.5 ns, ``scan_en`` and
                     ``test_mode`` held at 0
``shift.sdc``        shift: both clocks 10 ns, ``scan_en`` and ``test_mode``
                     held at 1, every port at 2.5 ns
``fec_decoder.sdc``  the flow's: func clocks and ports with ``scan_en`` and
                     ``test_mode`` left free, so that repair also sees the
                     shift paths
===================  ==========================================================

The setup uncertainty is 27 ps on ``clk`` and 75 ps on ``hclk``, and the hold
uncertainty is 8 ps on both. Cells and wires get a derate of 5% early and late.
The SRAM macros get 10%, because they have a typical view only.

Every timing exception has a reason:

* Crossings between ``clk`` and ``hclk`` have a maximum delay of 889 ps without
  clock latency in both directions and no hold check. Every crossing goes
  through a two-flop synchronizer (``fec_sync_bit``) or is a held value that a
  synchronized handshake qualifies, so only the wire to the first stage
  matters, and the two clocks have no fixed phase.
* ``rst_n`` reaches only the clear and set pins of the reset synchronizer in
  func mode.
  It has no input delay, a maximum delay of 889 ps without clock latency and
  no hold check, because its assertion is asynchronous. In shift mode
  ``test_mode`` routes it straight to the core reset, so it is timed there as
  a clocked input.

Core flops reset synchronously, and only the three synchronizer flops are
cleared or set asynchronously. Clock gates in front of flops that reset therefore open
while the synchronized core reset is asserted (see Test and power).

Timing budget
-------------

The decode loop is fixed at 11 steps by the rule that an update of step k
reaches reads of step k+11 and no earlier ones. A stage cannot be added, so
every stage of the loop must fit one period of ``clk``. At the slow corner a
stage between two flops gets:

* 889 ps less 27 ps setup uncertainty and about 30 ps setup of the SDFHx1 scan
  flop, so 832 ps at the capturing D pin,
* 792 ps of arrival as the libraries give it, once the 5% late derate is taken
  out (832 / 1.05), clock to Q included,
* about 720 ps of logic and wire, after about 70 ps of clock to QN.

The SDFHx1 figures are those of the LVT slow library at 20 ps clock slew and a
load of 3 fF. Both macros give 218 ps from clock to output and 50 ps of setup
in a typical view only. With the 10% derate a macro read takes 240 ps of the
period, so a stage that starts at a macro output (the syndrome read of stage 1,
the bank read capture) has (832 - 240) / 1.05 = 564 ps of logic and wire. A
stage that ends at a macro input (the read address of stage 0, the write-back
of stage 9) has (862 - 50) / 1.05 - 70 = 703 ps. These macro figures are
estimates, since they rest on the typical-only SRAM models.

Unit synthesis gives the arrivals below. The runs are before placement, with
LVT cells at the slow corner, 889 ps, ideal clocks, wire-load estimates and no
derate. Their arrivals include 94 to 112 ps of clock to Q of the DFFHQx4 flops
that unit synthesis chose, and are to be compared with 792 ps. They are not
sign-off figures.

=====  ===========================================  ============  ===============
stage  work                                         arrival (ps)  run
=====  ===========================================  ============  ===============
0      read address, update-store lookup            763           decoder control
1      macro read (taken at 250 ps), XOR of the     332           decoder control
       store entry
2      determinant and divisor                      535 to 607    decode arithmetic
3      inverse                                      454 to 515    decode arithmetic
4      sigma1 and sigma2                            338 to 363    decode arithmetic
5      Chien search, 64 evaluators                  608 to 692    decode arithmetic
6      root count and the two positions             394 to 417    decode arithmetic
7      Forney values                                579 to 587    decode arithmetic
8      conflict check                               about 530     decoder control
any    store upkeep (purge, merge, consume)         796           decoder control
=====  ===========================================  ============  ===============

The decode arithmetic runs are ``tests/decode_math/synth.sh`` with the clock
gated and with ``advance`` from a port, which give the two ends of each range.
The decoder control run is a synthesis of ``fec_decoder_unit`` alone with
Yosys and OpenROAD repair, with inputs at 150 ps and the macro read data at
250 ps. The repository keeps no script for it yet. Stages 9 and 10 were not
reported apart from the rest of the unit.

* The decode arithmetic leaves 100 ps or more of the 792 ps for wires. Its
  worst stage is the Chien search, where the locator fans out to 64
  evaluators.
* The decoder control is the tightest unit. Without derate its worst paths meet
  by 35 ps (purge count from the purge input), 51 ps (store upkeep, register to
  register) and 84 ps (stage-0 lookup). With the 5% derate the store upkeep is
  4 ps over the budget before any wire, so it depends on placement repair. The
  first placement (DECODERS = 2, run record "First placement of the RTL") had
  its worst ``clk`` path in the bank array's correction queue at -7.2 ps with
  derate and ideal clocks, and none in the decoder.
* The input syndrome unit and the bank array met by 160 ps or more in their
  unit synthesis (``tests/datapath/synth_unit.sh``).

Floorplan
---------

The block is a rectangle 1.3 times as wide as it is high, so that four
instances fit the framer's row. The core holds the cell and macro area of the
first synthesis at 53% utilization:

* core area = cell and macro area / 0.53,
* width = sqrt(1.3 x core area), height = width / 1.3.

The synthesis that sized the die (run record "Floorplan for one decoder") gave
9,945 um2 of cells and macros, so the core holds 18,764 um2 and the die is
158.76 x 122.04 um with a margin of 1.08 um on every side for the pins. The
outline is fixed at RTL freeze (below).

=======================  =====  ================  ==========================
macro                    count  size (um)         pins
=======================  =====  ================  ==========================
``fakeram7_128x64``      8      16.72 x 21.6      left edge, M4
``fakeregfile_128x64``   2      8.36 x 33.6       left edge, M4
=======================  =====  ================  ==========================

The plan follows the data flow from west to east:

* The data banks form two columns of four, banks 0 to 3 in the west column and
  4 to 7 in the east, with banks 0 and 4 at the top, 1.08 um apart in each
  column (abutting banks left M4 spacing violations at the lowest read-data
  pin, run record "First full pass"). The west column is
  mirrored, so both columns face a channel of 25.92 um that holds the 64
  bank-port slices, the banks' own registers and the hold buffers on their
  read data.
* With one decoder nearly all logic but the packer lies west of the banks, so
  the bank block stands 21.24 um east of the die centre. This gives 59.2% in
  the west half and 54.0% in the east half after placement (run record
  "Registered ready flags and scan by clock gate"). The strip south of
  the columns holds the register block between the clock pins and the AHB pins.
* The two syndrome macros stand side by side west of the banks, macro 0
  mirrored, so that their pins face each other across a channel of 10.8 um. The
  decoder reads both, and its syndrome-byte slices fill that channel.
* West of the macros are the rx slices along the west edge and the input
  syndrome unit. The decoder lies between the macros and the banks. East of the
  banks are the output packer and the tx slices along the east edge.
* Macros keep a halo of 2.16 um east and west and 1.08 um north and south.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of the run record "Registered ready flags and scan by
clock gate" and the purge change that it led to. Its synthesis gives 9,946 um2
of cells and macros at the floorplan, which at 53% utilization and 1.3:1 keeps
the outline:

==============  ==================
die             158.76 x 122.04 um
die area        19,375 um2
core            156.60 x 119.88 um
core area       18,773 um2
==============  ==================

The die area (19,375 um2) is the goal for ``die_area_um2``. A later RTL change
needs a reason from a timing or power report, a review finding or a failing
test, and a run record.

Three changes have been made after freeze, one for release 1.2 and two for
release 1.3:

* Saturating core counters (``rtl/fec_counters.sv``). Since release 1.1 the
  interface requires the counters to stop at 0xFFFF_FFFF. The saturation cases
  of ``tests/registers/`` fail on the wrapping RTL in 42 checks, each a counter
  that reads a wrapped value where 0xFFFF_FFFF is expected. Each counter now
  adds its increment with a carry bit and loads all ones when the carry is
  set. A counter clear still clears it and wins over an increment in the same
  cycle. Release 1.1 shipped the same change as a functional ECO on the routed
  layout, and release 1.2 takes it in the RTL.
* Slot overrun drop (``rtl/fec_rx_unit.sv``, ``rtl/fec_sweep_control.sv``,
  ``rtl/fec_counters.sv``). Above the error budget the input wrote a block
  over a slot whose block had not been sent, and blocks left with wrong data
  and ``tx_err`` low. The overrun testbench (``tests/overrun/run.sh``) fails
  on release 1.2's RTL with 475 such beats in 17 blocks with one decoder and
  520 in 26 blocks with two. The input unit now drops a block that finds its
  slot held (Streams and block numbering), and the test passes (run record
  "Release 1.3: slot overrun drop and core reset from rst_n").
* Core reset at once from ``rst_n`` (``rtl/fec_reset_sync.sv``). The
  synchronizer's third stage was a plain flop, so with a clock that started
  while ``rst_n`` was low the first edge was a functional cycle from the
  power-up state and could set ``IRQ_STATUS`` bits. ``tests/power_up/run.sh``
  fails 5 of 16 power-ups on release 1.2's RTL. ``rst_n`` now sets the third
  stage asynchronously, and all 16 pass (same run record).

Slice regions
~~~~~~~~~~~~~

A slice is the 8-bit register set of one symbol lane. Every slice has an
exclusive region beside the pins that it serves:

===================  ===============  ==========================================
slice                count            region
===================  ===============  ==========================================
``rx_slice``         16               west edge of the core, beside the byte's
                                      eight ``rx_data`` pins
``bank_slice``       64               two bands in the channel, beside the
                                      bank's ``rd_out`` byte and ``wd_in`` byte
``syndrome_slice``   4 per decoder    bands in the channel between the two
                                      syndrome macros, at the rows of the
                                      byte's ``rdata_out`` and ``wdata_in`` pins
Chien group          8 per decoder    a column 4.32 um wide against the outer
                                      face of bank row q mod 4, groups 0 to 3
                                      in its upper half and 4 to 7 in the lower
``tx_slice``         16               east edge of the core, beside the byte's
                                      eight ``tx_data`` pins
===================  ===============  ==========================================

A region is sized for its flops at half density and is at least 2.7 um wide.
The flops are placed by script on the free sites nearest the pins after the tap
cells and fixed, so that global placement puts the logic around them. The
regions take their flops as members only after global placement, because the
placer diverges on a group whose members are all fixed (run record "Slice
regions: flops placed by script, fences after global placement"). Every slice
flop must lie in its region on the routed database.

Pins and layers
~~~~~~~~~~~~~~~

The coded input is on the west edge and the decoded output on the east edge,
both on M4. The AHB bus, ``irq``, the clocks, the resets and the test ports are
on the south edge, on M5. The Greenbrier-FEC integration notes give the order
and the pitches.

Signals route on M2 to M7, inside the specification's M1 to M7, and M8 and M9
carry power only. The power grid is:

=======  =================================  ==========  ==========
layer    use                                width (um)  pitch (um)
=======  =================================  ==========  ==========
M1, M2   rails under the rows               0.018       0.54
M5       straps, centred on M3 tracks       0.12        2.16
M6       straps                             0.288       8.64
M7       straps joining M6 to M8            0.544       5.4
M8       mesh                               2.0         6.0
M9       mesh, supply pins                  2.0         7.2
=======  =================================  ==========  ==========

M6 and M8 both run east-west on ASAP7, so the M7 straps are the only path
between them (run record "Power grid: M6 and M8 need M7 between them"); they
take about a fifth of the M7 tracks, where signals use about 3%. M8 and M9
carry power alone, so their straps are at the deck's largest width of 2.0 um
with the 1.0 um spacing that such wide edges need. The M9 pitch of 7.2 um puts
a strap of each rail on every feed point of the block's supply model. Each M5
strap is centred on an M3 track, so that the via stacks from M2 cover exactly
three M3 tracks. An off-track stack blocked a fourth track in part and left a
router short in run record 13.

The macros bring their supply on M4 rails and draw about three quarters of the
block's current. A macro grid carries it straight up to M8: M5 straps at
2.16 um across the rails, M6 at 2.16 um and M7 at 4.32 um.

Test and power
--------------

Scan
~~~~

Every plain flop becomes an SDFHx1 of the same drive after the floorplan. The
three flops of the reset synchronizer, which ``rst_n`` clears or sets
asynchronously, have no scan twin and stay plain.
DFFHQx4 is kept out of synthesis, because it has no scan twin either.

* There are 16 chains. Chains 0 to 14 run on ``clk`` (``scan_in[14:0]``,
  ``scan_out[14:0]``) and chain 15 on ``hclk``.
* The chains are stitched after global placement by location (a Hilbert curve
  over the die), and each clock's flops are cut into chains of equal length.
  The first stage of a synchronizer is kept just ahead of its second stage, and
  no chain ends on a first stage.
* SDFHx1 has only QN, so every stage inverts. The chain definition file gives
  each chain's clock, ports and length, then every flop with its position and
  the parity of the inversions from ``scan_in``.
* Shift mode holds ``scan_en`` and ``test_mode`` at 1, with both clocks at
  10 ns from the tester.

The scan shift simulation (``tests/scan/run.sh``) runs in CI on the global
placement and in ``make signoff`` on the final database of the
``DECODERS`` = 1 design, over all 16 chains. It passed 48 checks of 48 on the
final database of build B1 (run record "Release 1.3: slot overrun drop and
core reset from rst_n").

Clock gating
~~~~~~~~~~~~

Clock gates are ICGx1 behind ``fec_clock_gate``, with SE on ``scan_en`` so
that every gated flop shifts. ``DECODERS`` = 1 has 67 of them. Each gate of a
unit with state is enabled by that unit's own work, ORed with the synchronized
core reset so that gated flops see the reset:

* the input syndrome unit on ``rx_valid`` and while a beat, a load or a
  dropped block is still on its way through the unit,
* the decoder pipeline on a step issue, and its read capture in the cycle
  after a read,
* sweep control on block events, due steps and drains,
* the bank array per bank on input writes, reads and corrections, and the
  correction and load queues on pushes, pops and while not empty,
* the packer while a block drains, ``tx_valid`` is high or a row mark
  arrives,
* each core counter on its own events and on a counter clear.

The gates in front of pure data registers (the core-register snapshot and the
fabric read capture) open only on a capture, since those registers need no
reset.

Idle power
~~~~~~~~~~

The framer's 200G configurations leave two instances idle, which sets the
specification's limit: standard-cell idle power at most 15% of the power under
the sustained workload (7 beats in 8 cycles at 1% symbol error rate). The
block is idle when ``rx_valid`` has been low for more than a block period, no
step issues and the packer has sent its last beat. Blocks stay in the window
while the input is idle, so the gated units hold their state.

``make check-power`` measures it on the final database with the extracted
parasitics. In build B1 (run record "Release 1.3: slot overrun drop and core
reset from rst_n") the standard cells drew 1.24 mW idle against 22.48 mW
under the workload, 5.50%, at the typical corner. The figures are estimates, since the macros have
typical views only.
