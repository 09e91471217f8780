Release 1.2: the causes, the flow changes and the first build
==============================================================

Release 1.2 takes the saturating counters into the RTL and builds the block
again from it with a flow that holds its own timing margin. This record
gives what was found on run 20's databases, three trials in work areas
outside the repository, and the first build of the committed flow (build
b1) with a second build of the same commit beside it (build d1). Build b1
reached global route when this record was written; detailed route, the
views, the run of record and the release run are not done, and release 1.2
is not signed off.

Port-register drift on run 20
-----------------------------

Run 20's base (``6_1_fill_pre_vt.odb``, before the threshold ECO) was timed
twice with the same database, once with placement parasitics and once with
the final SPEF. At SS the ``clk`` port registers lay -23.2 to +23.1 ps from
the mean with placement parasitics, and -38.1 to +51.5 ps with the SPEF. The
branch that drifted is the decoder pipeline's: the leaf net
``clknet_leaf_0_clk`` carried the four clock pins of the two syndrome
macros (25 fF each, 100 fF) and the pipeline clock gate, 33 um away. Once
routed, the edge at the gate was 218 ps and gate plus wire took 113.7 ps,
against 53.3 ps estimated; the whole pipeline branch came 30 to 35 ps later
against the mean, and the ``rx`` port registers 27 ps earlier. Calibrating
the clock-wire resistance of the estimate (19 to 40 ohm/um) lowered the rms
error of the arrivals only from 20.3 to 19.3 ps, so the estimate was not
the cause; the load on that leaf was.

Flow changes
------------

=================================  ============================================
change                             reason
=================================  ============================================
one BUFx12 per SRAM at its clock   the 100 fF of the syndrome macros on one
pins after the tree                leaf (above)
(``flow/post_cts.tcl``)
input-port buffers put back at     ``rx_valid``'s buffer stood 108 um from its
their pins after global placement  pin, so the port drove 21.2 fF of wire and
(``flow/global_place.tcl``)        the path to the rx control gate lost 75 ps
                                   (trial A, -8.6 ps at SS after global route)
SDFH sizes free in                 every flop came out as SDFHx1; one with
``DONT_USE``                       eight loads had a 182 ps edge on run 20's
                                   worst path
``SETUP_SLACK_MARGIN = 20``        setup fell 7 to 14 ps from global route to
                                   the routed database in runs 18 and 20
threshold ECO swaps data cells     no clock cell may change after the tree;
only (``flow/vt_eco.tcl``)         clock cells are found by a search from
                                   ``clk`` and ``hclk`` through buffers and
                                   clock gates (2,045 on run 20's database)
flow SDC merges the modes for      see doc/integration.rst, section
hold                               Implementation constraints
useful-skew stage in front of      build b1's tree stage stopped on 58 clock
more than four flops is a BUFx4    pins over 60 ps (below)
static timing on one thread        a precaution; not shown to matter (below)
=================================  ============================================

Trials
------

Trials A to C ran in work areas outside the repository from flow states that
were not committed; their figures are the flow's own reports (placement or
global-route parasitics), not sign-off's.

=====  =============================================  ========  ========  ============  ==============
trial  flow                                           setup SS  hold      port regs SS  global route
=====  =============================================  ========  ========  ============  ==============
A      new RTL and SDC, run 20's flow; after the      -1.8 ps   938 hold  -22.5..+22.5
       tree                                                     buffers
A      after global route                             -8.6 ps   +10.2 ps  -21.4..+28.2  0 overflow,
                                                                                        421,541 um
B      A's placement, SRAM clock buffers, SDFH free,  +12.3 ps            -25.1..+17.7
       margin 20; after the tree
B      after global route                             +18.2 ps  +10.0 ps  -23.7..+16.8  0 overflow,
                                                                                        425,351 um
C      all changes of 6c3f5bc but the timing thread,  +16.1 ps  +10.4 SS  -24.3..+7.8
       from A's I/O placement; after the tree                   +7.4 FF
=====  =============================================  ========  ========  ============  ==============

Build b1
--------

Build b1 is ``make signoff NUM_CORES=12`` from an empty work area in a fresh
clone of commit 6c3f5bc. Synthesis, floorplan and placement passed (10 input
buffers moved to their pins). The tree stage's report stopped the run:
58 clock pins over 60 ps at SS, all of them flops behind a useful-skew chain.
``useful_skew_3`` put a BUFx2 in front of 13 address and write flops of banks
4 and 5, spread over 24 um, and their clock edge was 79.8 ps. Commit 501f255
makes the stage that drives a group of more than four flops a BUFx4. The
tree stage was then run again on b1's placement (``make cts grt route
finish vt-eco views``, 12 threads):

============  ========  =======  =======  ===================  ==================  ===========
stage         setup SS  hold SS  hold FF  clk port regs SS     clk port regs FF    clock slew
============  ========  =======  =======  ===================  ==================  ===========
tree          +14.1 ps  +23.7    +3.7     -23.4 to +23.8 ps    -15.2 to +14.0 ps   0 over
                                          (mean 336.2 ps)      (mean 194.5 ps)     60 ps
global route  +18.5 ps  +28.0    +9.7     -26.1 to +22.3 ps    -16.8 to +12.6 ps
                                          (mean 347.5 ps)      (mean 201.7 ps)
============  ========  =======  =======  ===================  ==================  ===========

Figures from ``make report-timing`` (``flow/report_timing.tcl``, which
calls ``port_clock_report`` of ``flow/port_clocks.tcl``): placement
parasitics after the tree, global-route parasitics after global route. The
limit for the port registers is 44.45 ps. Global route: 0 overflow,
433,148 um, 85 hold buffers, cell area 11,203 um2 (60%). After detailed
route the same report comes from the threshold ECO's first
``port_clock_report`` on the SPEF; b1 had not reached it.

Hold from ``rst_n`` is timed in the flow: on b1's tree database (placement
parasitics, FF) 1,079 endpoints have a hold path from ``rst_n``, the worst
at +15.5 ps (``u_update_store.purged[1]``), after the tree stage's repair.

Determinism
-----------

=====================================  ==========================================================
comparison                             result
=====================================  ==========================================================
b1 and d1, commit 6c3f5bc, 12          d1 started 45 s after b1, both ran together through the
threads, through the tree              tree. ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb``
                                       equal by sha256; ``write_def`` of ``4_cts.odb`` equal by
                                       ``cmp`` (sha256 b95416e2...8e13)
commit 501f255, tree stage from b1's   b1 (one timing thread, while d1 and CI ran) and d1 twice
placement                              with twelve timing threads (load average 3.7 and 13.6 at
                                       the end of each): the three DEFs equal by ``cmp``
                                       (sha256 6203bb6c...6ef7)
=====================================  ==========================================================

Builds of one commit at 12 threads, one of them on a loaded machine, gave
the same DEF through the tree here. The difference between runs 18 and 20
was not reproduced, so its cause is still not known; pinning the timer to
one thread changed nothing that was measured and stays in as a precaution.
Whether the later stages repeat under load is not yet measured.

Not done
--------

* Detailed route, the threshold ECO, the final report and the views of
  b1; the views are not committed, so the ``[[rebuilt]]`` entries of
  ``signoff/fec_decoder.toml`` fail until they are.
* The run of record, ``--release``, the setup and power goals' verdicts,
  the README's release table, the DEF checksum and the tag ``v1.2``.
* CI (``.ci/run`` on a clean clone of 501f255, empty HOME, 4 threads)
  failed in ``check_floorplan`` after global placement: ``slices: 92
  regions (want 108 for 1 decoders), 1309 flops, 0 outside``; the other
  steps passed. The cause was not looked into; the candidates are this
  release's changes to global placement (input buffers put back at their
  pins) and to the flops' sizes (SDFH sizes free).
