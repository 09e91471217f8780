Greenbrier-FEC integration notes
================================

``fec_decoder`` is one flat hard block on ASAP7 that decodes one 100G lane.
The framer carries four instances in a row. Each instance has ten SRAM macros,
a core clock, a fabric clock and its own resets, and takes no signal from the
other instances. This note gives what the chip needs to place, connect, time
and power the block. The behaviour at the ports and registers is in the
Greenbrier-FEC interface document, and the derivations are in the
Greenbrier-FEC specification.

The outline is fixed at RTL freeze. Release 1.3 drops a block whose slot
is still in use and asserts the core reset as soon as ``rst_n`` falls. It is
built from the RTL with release 1.2's flow and keeps the outline, pins and
their edges, macros and their places and the slice regions of the earlier
releases. Its build is B1 (run record "Release 1.3: slot overrun drop and
core reset from rst_n"), from commit 4b04cd0, and its figures come from B1
unless another run is named. They rest on the kit's typical-only SRAM views,
so they are estimates.

Outline and pins
----------------

The outline is a rectangle 1.3 times as wide as it is high, derived in the
Greenbrier-FEC specification, section Floorplan. For the design value
``DECODERS`` = 1 the die is 158.76 x 122.04 um (19,375 um2), fixed at RTL
freeze, so a row of four instances is 635 um long.

=====  =====  ==========  =============================================  ================================
edge   layer  pitch (um)  pins, from west or from south                  place
=====  =====  ==========  =============================================  ================================
west   M4     0.768       ``rx_valid``, ``rx_sob``, ``rx_data[0]`` to    centred on the edge
                          ``rx_data[127]``
east   M4     0.768       ``tx_valid``, ``tx_sob``, ``tx_err``,          centred on the edge
                          ``tx_data[0]`` to ``tx_data[127]``
south  M5     0.576       ``scan_in[0]`` to ``scan_in[15]``,             ending 4 um west of the centre
                          ``scan_en``, ``test_mode``, ``rst_n``
south  M5     4.0         ``clk``, ``hclk``                              from the centre
south  M5     0.576       ``hresetn``, AHB inputs, ``ahb_hrdata``,       from 12 um east of the centre
                          ``ahb_hreadyout``, ``ahb_hresp``, ``irq``,
                          ``scan_out[0]`` to ``scan_out[15]``
=====  =====  ==========  =============================================  ================================

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid,
2.0 um wide, a strap of each rail every 7.2 um. Signals use M1 to M7 and the grid uses M8
and M9, so the chip should route no signal across the block.

Port timing
-----------

The specification's port budgets, as the constraints state them for func mode:

===============================  =====  ==============  ==============  ==========  ======
ports                            clock  input (ps)      output (ps)     driver      load
===============================  =====  ==============  ==============  ==========  ======
``rx_*``                         clk    355 max, 0 min                  BUFx2
``tx_*``                         clk                    400 max, 0 min              4 fF
``ahb_*``, ``hresetn``           hclk   1250 max,       1250 max,       BUFx2       8 fF
                                        0 min           0 min
``irq``                          hclk                   1250 max,                   8 fF
                                                        0 min
``scan_in[0:14]``,               clk    300 max, 0 min  300 max, 0 min  BUFx2       8 fF
``scan_out[0:14]``
``scan_in[15]``,                 hclk   300 max, 0 min  300 max, 0 min  BUFx2       8 fF
``scan_out[15]``
``clk``, ``hclk``                                                       BUFx4
===============================  =====  ==============  ==============  ==========  ======

* The 355 ps input delay assumes that the lane aligner abuts the west edge.
  The rx registers stand in slices along that edge.
* The tx registers stand in slices along the east edge. The 400 ps output
  delay is the deframer's part of the period outside the block.
* Port delays are taken from the mean clock arrival at the block's own
  registers, not from the clock pin. The chip's clock tree must therefore
  balance the aligner and deframer registers to the block's insertion delay,
  which the Liberty views give. On build B1 (runs/24), with its extracted
  parasitics, that mean was:

  =====  ===================  ===================  ===============================
  clock  SS, all registers    FF, all registers    port registers from the mean
  =====  ===================  ===================  ===============================
  clk    330.2 ps             192.8 ps             -28.1 to +21.6 ps (SS),
                                                   -16.5 to +12.3 ps (FF)
  hclk   145.8 ps             83.5 ps              -2.4 to +2.6 ps (SS),
                                                   -0.8 to +0.7 ps (FF)
  =====  ===================  ===================  ===============================

  Sign-off read the same ``clk`` means (330.2 and 192.8 ps). After the tree
  the ``clk`` port registers lay -25.1 to +21.7 ps from the mean at SS,
  after global route -24.7 to +21.2 ps (the flow's own reports, runs/24),
  and no clock cell changes after the tree (``make check-clock-cells``).

  The specification allows a port register 5% of the period from the mean
  (44.45 ps on ``clk``, 125 ps on ``hclk``). These figures come from the
  flow's own timing, with the typical-only SRAM views (estimates).
* ``rst_n`` has no input delay in func mode. Its path to the reset
  synchronizer is bounded to 889 ps without clock latency. In shift mode it
  passes the reset bypass to the registers' synchronous resets and is timed
  like the other core inputs, with its hold counted from the mean arrival.
* In shift mode every port has 2.5 ns in and out. The AHB ports, ``hresetn``,
  ``irq`` and chain 15 are timed against ``hclk`` and the others against
  ``clk``.

Clocks
------

* ``clk`` is the core clock, 1.125 GHz (889 ps), and ``hclk`` the fabric clock,
  400 MHz (2.5 ns). They are asynchronous, and the block assumes no phase
  between them. Every crossing is synchronized inside the block.
* The chip's jitter and skew at the clock pins must stay inside the clock
  uncertainty that the specification states (section Clocks, resets and
  modes).
* In shift mode the tester drives both clock pins at 10 ns.
* The block generates and divides no clock. Its clock gates lie inside the
  block's own tree.

Resets
------

The reset behaviour is specified in the Greenbrier-FEC interface document,
section Resets. For the chip it means:

* ``rst_n`` may be asserted at any time without a clock. The core reset takes
  effect on the first rising edge of ``clk``, so a clock that starts while
  ``rst_n`` is low starts in reset. The core leaves reset
  on the third rising edge of ``clk`` after ``rst_n`` rises, and ``rx`` beats
  in the first three cycles after that are ignored. The aligner must start the
  first block with ``rx_sob`` after them.
* Core flops reset on a clock edge, so ``clk`` must run while ``rst_n`` is
  low. The testbench holds ``rst_n`` low for 16 cycles or more, and shorter
  pulses have not been simulated.
* ``hresetn`` is synchronous to ``hclk`` and must be released synchronously.
  ``hclk`` must run while it is low. A transfer in the first cycle after its
  release is accepted.
* The two resets have no required order, and either may be asserted alone.
  During a core reset, AHB accesses to core registers end with an ERROR
  response. A fabric reset leaves traffic running.
* Core registers answer only while ``clk`` runs. With ``clk`` stopped, an
  access to one holds the bus until ``clk`` runs.
* ``test_mode`` must be 0 in function. In shift mode it routes ``rst_n``
  straight to the core reset.

Implementation constraints
--------------------------

The flow does not implement the two sign-off modes one after the other. It
reads one merged SDC, ``constraints/fec_decoder.sdc``, which is no kinder
than either mode, so that repair after the clock tree and after global route
sees the setup paths of func mode and the hold paths of both. It differs from
``func.sdc`` and ``shift.sdc`` as follows:

================================  ==========================================  ==================================
item                              flow SDC                                    reason
================================  ==========================================  ==================================
clock periods                     func: ``clk`` 889 ps, ``hclk`` 2.5 ns       shift's 10 ns is looser for setup,
                                                                              and hold does not depend on it
``scan_en``, ``test_mode``        free, input delay 0 at the core clock's     repair sees the scan shift paths,
                                  mean arrival                                the reset bypass and func paths
``rst_n`` setup                   at most 889 ps without clock latency, as    stricter than shift's 2.5 ns of
                                  in func                                     input delay at 10 ns
``rst_n`` hold                    timed from the mean arrival with input      shift mode takes ``rst_n`` through
                                  delay 0, but for the synchronizer's clear   the bypass to every register; func
                                  pins                                        drops all hold from it, since there
                                                                              it reaches the clear pins only
``tx_*`` load                     8 fF for setup and slew, 4 fF for hold      shift's tester load and func's
                                                                              system load
``scan_en`` to ``hclk`` flops     at most 7.425 ns without clock latency      shift's budget; func holds
                                                                              ``scan_en`` at 0
port input and output delays      func's                                      stricter for setup than shift's
                                                                              2.5 ns, equal for hold (0)
================================  ==========================================  ==================================

Drivers, uncertainties, derates and the crossing bounds are the same in all
three. The threshold ECO after routing only checks the reset hold of shift
mode against this database's own reference register (``flow/vt_eco.tcl``).

Test
----

The block has 16 scan chains, described in the Greenbrier-FEC specification,
section Test and power. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``,
chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. With the flop count of the
design value the ``clk`` chains hold about 600 flops each. Every chain stage
inverts, and the chain definition file gives the parity at each flop. Shift
mode holds ``scan_en`` and ``test_mode`` at 1.

Power
-----

* The specification's IR-drop limit is 3% static drop per rail. The block's
  own sign-off takes the whole 3%, fed at nine points a rail on the M9 straps,
  about 43 um apart, in place of the chip's bumps. In a hierarchy the drops of
  the levels add, so the 3% must be shared between the chip's grid and the
  block, and the block will be checked again against the share that it gets.
* The IR-drop analysis counts each macro at its Liberty power on the
  workload, at 0.7 V: in run 18 3.17 to 3.18 mW (4.53 to 4.54 mA) for each
  data bank and 6.20 mW (8.86 mA) for each syndrome macro, 37.81 mW for the
  ten (37.81 mW in run 20 too), at or above the specification's 3 mW
  per data bank and 2 mW per syndrome macro (a clock pin clocked every cycle
  costs about 3.0 mW at 1.125 GHz, and a syndrome macro has two). These rest
  on the kit's typical-only SRAM views and are estimates.
* On the workload at TT, sign-off measured 58.27 mW on build B1's final
  netlist (release 1.2: 58.30 mW, runs/23), 37.80 mW of it in the ten
  macros. The static drop from it was 0.95% on VDD and 1.69% on VSS against
  the 3% limit, with the nine feed points a rail above.
* The framer's 200G configurations leave two instances idle: ``clk`` and
  ``hclk`` keep running and ``rx_valid`` stays low. ``tests/power/run.sh`` simulates
  the final netlist through the bench's ``idle`` test and measures the
  standard cells' power from the cycle when ``rx_valid`` and ``tx_valid`` have
  both been low for a block period, against their power while input and
  output both stream (the ``workload`` test), both at TT with the final
  parasitics: 1.24 mW idle against 22.48 mW, 5.50% on build B1's database
  (release 1.2: 5.48%, runs/23), against the specification's limit of 15%
  (section Idle power). The macros are left out
  of both figures.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/flow/results/asap7/fec_decoder/base/views``. The LEF and the four
Liberty models of release 1.3 are committed in ``views/`` (``make
views-commit``), and sign-off's ``rebuilt`` check compares each build's with
them; the GDS, netlist, chain file, SPEF and SDC views are built, not
committed.

==============================  ==============================================================
file                            content
==============================  ==============================================================
``fec_decoder.gds``             the layout, a copy of ``6_final.gds``
``fec_decoder.lef``             the abstract: signal pins on M4 and M5 at the edges, ``VDD``
                                and ``VSS`` as the M9 straps, M1 to M7 blocked whole, the M8
                                straps blocked as drawn
``fec_decoder_SS.lib``,         the func-mode timing model at each corner, with the late
``fec_decoder_FF.lib``          clock-to-output, read as the max library
``fec_decoder_SS_min.lib``,     the same model with the early clock-to-output, read as the
``fec_decoder_FF_min.lib``      min library (``read_liberty -min``)
``fec_decoder.v``               the scan-inserted netlist, without physical cells
``fec_decoder.scan``            the chain definition file
``fec_decoder_SS.spef``,        the extracted parasitics at each corner
``fec_decoder_FF.spef``
``fec_decoder_func.sdc``,       the block's own constraints of each mode, with the port
``fec_decoder_shift.sdc``       budgets resolved to the register nearest the mean arrival
==============================  ==============================================================

* Each timing model is written in a session with its corner alone, from the
  routed database with the final SPEF and the func constraints. The driving
  cells of the constraints are left out, because ``write_timing_model`` would
  count the clock port's driver into every arc. OCV derates are left out by
  the tool, so the chip applies its own.
* The models carry the clock tree delay of the block as
  ``min_clock_tree_path`` and ``max_clock_tree_path``. The chip must time
  them with propagated clocks: with ideal clocks OpenSTA takes that delay
  back out of every arc, and setup and hold at the inputs then move by the
  whole insertion delay.
* ``write_timing_model`` writes the late clock-to-output only, and OpenSTA
  keeps one arc of a role between two pins, so the early clock-to-output is
  a second library of the same cell. Its tables hold the early arrival at
  the port, timed flat at each load of the late table less the model pin's
  own capacitance (the chip adds it back), without derates like the late
  arcs, so that the chip's OCV derate applies to both. Between two table
  loads the arrival has a knee where the driver's own table ends, so each
  point is lowered by the most that a straight line overshoots the arrivals
  timed at eighths of the interval, and by 0.5 ps more. Hold at the outputs
  must be timed with the ``_min`` library: the late model alone was up to
  239 ps optimistic at ``ahb_hrdata`` (run 17, SS).
* The kit's extraction rules have one process corner, so both SPEF views are
  the same extraction.
* The chain file has the format of ``scan_chains.txt`` from the flow, with a
  ``hold`` line for each port that shift mode holds (``scan_en`` and
  ``test_mode`` at 1). Every chain is traced again through the final netlist
  before it is written, and must match the order that the flow stitched.

``tests/views/run.sh FOLDER`` reads the views back. At each corner it times
the flat block from the netlist and SPEF views, and a wrapper with one
instance of the block from the LEF and Liberty views, both against the func
constraints with the port budgets taken from the ideal clock at the port and
without drivers or derates. It compares the port lists and directions of the
LEF and Liberty with the netlist, checks that the supply pins are on M9, and
compares the worst setup and hold slack of the ``rx_*``, ``tx_*``, ``ahb_*``
and ``irq`` ports in each direction, with the ``_min`` library read for min
paths. Inputs must agree within 5 ps. For setup at the outputs the model may
be up to 25 ps late, since its clock-to-output tables come out 10 to 22 ps
later than flat timing, and no more than 5 ps early. Output hold through the
model may be up to 10 ps pessimistic and never optimistic: no port's model
hold slack may exceed its flat hold slack by more than 0.05 ps, the rounding
of the reports. The scan, clock, reset and test ports, the shift mode, the
GDS and the obstructions are not compared.

The SRAMs are the kit's abstract macros (``fakeram7_128x64`` and
``fakeregfile_128x64``). They have no layout, so the GDS holds them as empty
cells, and their timing is a typical view only. The chip must replace them
with real memories of the same footprint and pins, and the block's timing
against them is an estimate until then.

Open items
----------

* Hold at the scan input ports is thin: +1.76 ps at TT, +2.92 ps at SS and
  +1.77 ps at FF inside the block, the worst from ``scan_in[10]`` to a bank
  register's scan input (build B1, run record "Release 1.3: slot overrun
  drop and core reset from rst_n", runs/24, section Timing by stage). The
  chip's scan wiring to ``scan_in`` should not be faster than the BUFx2
  driver that the constraints assume, or the chip should time these ports
  flat.
* Release 1.1 is signed off (run 20). Its views were built and read back
  (20 of 20) from run 20's ECO database. Release 1.0.1's were built and read
  back from run 18's final database. Neither is committed; both rebuild from
  their tags (README, section Releases).
* The timing and power figures rest on typical-only SRAM models and are
  estimates.
