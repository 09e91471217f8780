Global route of the first full pass
===================================

Global routing starts from run 09's tree database in the ``route`` variant, with
``make grt`` on 6 threads and the platform's layer adjustment (0.25 on M2 to M7).
The stock step runs pin access, the route, and then repair of slew, setup and hold
on global-route parasitics, with an incremental route after each.

The route itself is clean. Overflow during the congestion iterations sat in the
channel east of the west bank column (x = 93 um, y = 93 to 99 um) and along one
row at y = 53 um between the columns, on the banks' read and write data. There
were 44 overflowed edges at iteration 5 and one at iteration 10, and none at the
end::

    [INFO GRT-0096] Final congestion report:
    M2              387189        162685           42.02%             0 /  0 /  0
    M3              544921        222960           40.92%             0 /  0 /  0
    Total          2453544        649050           26.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 471459 um

The global-route parasitics took the tree's timing well back. Repair of slew
(59 buffers on 32 nets) and setup (241 cells resized, 190 of them to a faster
Vt, 37 buffers) brought the slow corner back to about where it was after the
tree::

    [INFO RSZ-0094] Found 231 endpoints with setup violations.
        0* | ... | -198.159 |   -48689.8 |    -8995.3 |    231 | u_bank_array.bank_slice\[41\].write_byte\[7\]$_DFF_P_
    final | ... |  -56.050 |   -41818.7 |     -194.9 |      5 | decoder_slot\[0\].u_decoder_unit.u_update_store.purge...
    [INFO RSZ-0046] Found 1187 endpoints with hold violations.
        0 | ... | -73.518 | -5999.149 | u_bank_array.bank[0].address[6]$_DFF_P_/SI

Hold repair then stalled. From iteration 570 on, it kept adding buffers on the
scan shift input ``u_bank_array.bank[0].first_value[7]$_DFF_P_/SI`` and gave up
at -40.5 ps. The legalization after it then failed on five cells of bank 5, four
of them flops, so the step ended with an error and wrote no database::

        final |       0 |      23 |            0 |    +0.8% | -40.471 | -257.836 | u_bank_array.bank[0].first_value[7]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO DPL-0035]  u_bank_array.bank\[5\].first_value\[4\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 121 DPL-0036

The five cells belong to no fence. They stood at x = 96.7 to 98.1 um and
y = 74 to 79 um after the tree, in the channel between the two columns of slice
fences, where bank 5's own registers and the repair buffers compete for the
few free sites. That channel's fill is the likely
cause, which was not measured.

=================  ===============  ===============================
SS unless noted    after the tree   global route (repair's figures)
=================  ===============  ===============================
setup WNS          -60.6 ps         -56.1 ps
setup TNS          -405.4 ps        -194.9 ps
hold WNS (worst)   +6.1 ps (FF)     -40.5 ps
hold TNS           0                -257.8 ps
overflow           (not routed)     0
=================  ===============  ===============================

Setup was still 56 ps short at the slow corner, on the path of runs 07 and 09,
and hold was not met, so detailed routing was not started: the rule for this
pass asks for no overflow and setup nearly met. Nor were fill, the final report
and the GDS. Not read: setup and hold by corner after global routing, the
worst paths in full, and the clock's latency and skew on routed parasitics,
since the step wrote no database.

No routed layout exists yet, so ``runs/clock_tree.png`` shows run 09's placement
after the tree and its repair (macros blue, flops green, slice fences red).

Stage times on 6 threads: pin access 7 min 04, the global route 2 min 07,
slew repair 48 s with the incremental route 56 s, and timing repair 10 min 08
(most of it the stalled hold repair). The step took 22 min 32 in all.

Before another pass, the plan is to:

* give the channel between the slice fence columns more room, or keep the hold
  buffers out of it;
* bring the decoder and queue flops of the worst setup path onto branches of
  matching depth, or register the signal in the RTL, as run 07 proposed;
* look at the scan shift paths across gated branches, which hold repair at both
  stages spends most of its buffers on.
