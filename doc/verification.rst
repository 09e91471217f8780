Verification
============

The testbench ``tb/fec_decoder_tb.sv`` was written from the specification and
the interface document. It drives the ports only, reads the vectors that the
reference model writes into ``tests/cases/`` (``python3 -m model.generate``),
and compares every ``tx`` beat, ``tx_sob`` and ``tx_err`` bit-exactly, then the
counters over AHB. The design value ``DECODERS`` = 1 is the default of the
top. ``tests/bench/run_d2.sh`` builds a copy of the top with two decoders and
runs the same ten runs against the two-decoder vectors.

Every run of the testbench requires ``IRQ_STATUS[3]`` clear, so a slot
overrun has its own testbench, ``tests/overrun/``. Which blocks it drops
depends on cycle timing, which the model does not simulate, so it has no
expected ``tx``. It matches every output block to the input block it came
from (more than half of its 896 data symbols equal), and requires blocks in
order and none twice, every beat with ``tx_err`` low equal to its block's
clean payload, the block after each drop sent with ``tx_err`` high,
``BLOCKS_IN`` plus ``BLOCKS_DROPPED`` equal to the blocks sent, and
``IRQ_STATUS[3]`` set. ``tests/overrun/run.sh`` then replays the run's
trace in the model with the same drops (``python3 -m model.replay``), which
must give every ``tx`` beat and counter bit-exactly.

The ``reset`` case's ``tx_a`` holds only the beats that leave before the
core reset takes effect in the ``core_reset`` run (491 with one decoder,
535 with two). That count also rests on the drain's cycle timing, and one
beat more means the reset took effect on a later edge.

Runs
----

==============  ==========================================================
run             content
==============  ==========================================================
workload        7 of 8 input cycles, 1% symbol error rate, prints
                ``FIGURE payload_gbps`` (110.24 at 889 ps)
clean           no errors
burst           heavy errors, store-full drops and stalls
framing         early and missing ``rx_sob``, new streams
stalls          idle gaps of 1 to 12 cycles at block boundaries and inside
                blocks, so the pipeline freezes with steps in flight
core_reset      core reset alone in mid-traffic, ERROR on core registers
                during it, ``rx_sob`` in the first cycles after release
fabric_reset    fabric reset alone in mid-traffic, AHB access in the first
                cycle after release
idle            the lane idles for several block periods and returns
registers       every register, ERROR responses, W1C, mask and ``irq``,
                counter clear, lane disable
directed        partner_stale, consumed_update, dropped_block,
                tx_err_cases, row_marks, stream_start
==============  ==========================================================

Own tests
---------

==============================  ==================================================
test                            what it checks
==============================  ==================================================
``tests/test_model.py``         the model's field, code and rules, the consistency
                                check failing on a corrupted state, and that the
                                committed vectors are current
``tests/decode_math/run.sh``    decode arithmetic against the model on random and
                                directed syndromes
``tests/decoder_unit/run.sh``   store, age line and decisions on directed cases
``tests/datapath/``             input unit, bank array and syndrome store
``tests/control/run.sh``        sweep control and packer for both ``DECODERS``
``tests/registers/``            register block and counters with asynchronous
                                clocks, and counter saturation: each counter
                                deposited below all ones, increments of 1 to 3
                                to and across it, traffic into all ones, a
                                clear at all ones and a clear meeting an
                                increment
``tests/xcheck/run.sh``         four-state Icarus run, no control output unknown
                                after reset with the lane idle, on the RTL in CI
                                and on the final netlist with the cell and macro
                                models in ``make signoff``
``tests/overrun/run.sh``        7 of 8 input cycles with blocks back to back and
                                a burst of blocks with two errors in every
                                codeword (3.1% of symbols), which makes the
                                sweeps fall behind and the slots overrun, then
                                clean blocks, an idle gap and 12 more, with both
                                ``DECODERS`` values and the model's replay
``tests/power_up/run.sh``       16 power-ups from random flop states with
                                ``clk`` started after the fabric reset and the
                                ``IRQ_MASK`` write, ``rst_n`` low: ``IRQ_STATUS``
                                must read 0 and ``irq`` stay low
``tests/reset_bypass/run.sh``   SAT proof in Yosys that with ``test_mode`` at 1
                                the core reset is the inverse of ``rst_n`` for
                                every state of the reset synchronizer, the
                                reason for the shift-mode exception in
                                ``constraints/shift.sdc``
``tests/scan/run.sh``           scan shift through every chain of the placed
                                or final netlist
``tests/power/run.sh``          standard-cell idle power at most 15% of the
                                workload's, from the bench's ``idle`` and
                                ``workload`` runs on the final netlist with its
                                SPEF (TT corner, zero-delay activity)
``scripts/check_floorplan.py``  outline, utilization of the core and of each
                                span, keep-outs, pins, layers, scan flops, SLVT
                                share and slice flops in their regions, on a
                                placed database or (``--final``) a routed one
==============================  ==================================================

Each of these was run once on a bad input and failed: a corrupted expected
value, a removed reset, a swapped chain entry, and for the power check a
missing SPEF, a SPEF cut to 20,000 nets, the workload's activity given as the
idle one, and a limit of 1%. After drivers without a load were taken out of its
parasitics count (run record 13), it failed again on the final SPEF of run 13
cut to its first 20,000 nets (20,000 of 50,073 drivers annotated). The reset bypass proof fails when given
``test_mode`` at 0 (``tests/reset_bypass/run.sh 0``), where the reset follows the
synchronizer. The idle power check's figure on the final database is in run record 13.

The saturation cases of ``tests/registers/`` fail on the wrapping RTL in 42
checks on every Verilator seed and in Icarus, each a counter that reads a
wrapped value where 0xFFFF_FFFF is expected. On the RTL with saturating
counters ``make lint sim icarus`` in ``tests/registers/`` is clean and passes
6,798, 6,812 and 6,800 checks on seeds 1 to 3 and 6,783 in Icarus.

The overrun testbench fails on release 1.2's RTL with 475 beats with
``tx_err`` low and wrong data in 17 blocks (one decoder) and 520 in 26
blocks (two). The power-up check fails 5 of 16 power-ups with release 1.2's
reset synchronizer, and the ``core_reset`` run fails with it on a tx beat
after the reset. ``tests/xcheck/run.sh --netlist`` fails on a placed netlist
in which one packer register's reset input was tied high with sed (2 of 16
checks, ``tx_sob`` unknown from the first block out). On the RTL of release
1.3 the four-state check passes 11 of 11, and on a netlist 16 of 16.

Mutants
-------

The sign-off run on build B1 of release 1.3 (run record "Release 1.3: slot
overrun drop and core reset from rst_n") caught 26 of 30 mutants over all
modules and 16 of 20 in control logic (bars 85% and 70%), as in release 1.2.
Its first run caught 25 of 30: mutant 16, ``reset_held`` without its
asynchronous set, survived until the ``reset`` case's ``tx_a`` was cut at
the core reset. Mutant 94, an increment bit of the
``UNCORRECTED`` counter stuck at 1, was set aside by the check as a change
seen only in scan mode and redrawn. The same run covered 98.5% of lines (896
of 910) and 97.8% of branches (313 of 320). The bench never saturates a
counter, so the saturation branch of ``rtl/fec_counters.sv`` is among the
uncovered points, and ``tests/registers/`` covers it.

The survivors that a test could reach in earlier checks got the directed cases
``row_marks`` and ``stream_start``. Eight survivors remain, numbered as in the
draw of this run. For the first seven no input sequence was found within the
specification that makes them change an output:

* 21, the syndrome macro's read enable stuck at 1. The extra reads land on the
  macro that is not selected, or on the edge at which the decoder's held word
  takes the old value, so no output uses them.
* 23 and 27, conflict entries of steps k-4 and k-9. With one decoder step k
  visits row k mod 32, and two codewords share a symbol only when their rows
  are equal mod 8, so only the step 8 back can conflict. Both are reachable
  with two decoders.
* 29, the fourth row buffer's hold term in the packer. Rows fill the buffers
  strictly in order and the beat that frees buffer 3 always follows the one
  that frees buffer 2, so the request condition is the same. A random
  co-simulation of six seeds of 200,000 cycles against a mutated copy found
  no difference.
* 97 and 104, the clearing of a row flag at block end. Every block that drains
  had all 32 row flags written at its last visits, so a stale flag is never
  read. A slot overrun drops the new block and leaves the held one to drain.
* 101, the ready flag of syndrome load queue 0 stuck at 1. With one decoder
  neither load queue ever holds more than one load. A load is queued two
  cycles after a beat with an odd index, and the beat after an odd one is
  never odd, so loads never come in consecutive cycles. A write-back goes to
  the macro of its step's row parity, and the step row advances by one on
  every issue, so one macro gets at most one write-back in any two cycles. The
  count rises only in a cycle with a push and no pop, and only a write-back
  holds a pop back, so it never reaches two. A monitor bound into the syndrome
  store saw a peak of one load in both queues over the ten bench runs and over
  300-block random runs at 1% and 2% SER with framing errors on 5% of blocks.
  With two decoders both queues reach three loads (case ``burst``), but the
  sign-off bench builds only the default of one.
* 92, bit 20 of the ``STALLS`` counter's sum stuck at 0. The bit is set only
  after 2^20 stalled cycles since the last clear, and the longest bench run
  is 11,727 cycles. The bench drives the ports only, so it cannot preset a
  counter. ``tests/registers/`` deposits counts just below all ones and
  catches it. On a copy of the RTL with this bit held at 0, seed 1 failed 7
  checks (``counter 6 reads 0xffeffffe, expected 0xfffffffe``).
