CI targets and the early sign-off check
=======================================

CI builds the block only as far as global placement, with the scan hook, and judges
that database. The targets ran from an empty work area (``FLOW_VARIANT=ci``) on 8
threads, while other jobs shared the machine:

=======================  ==========  ========================================
target                   time        result
=======================  ==========  ========================================
``make global-place``    14 min 52   synthesis to global placement, 7 of 7 checks,
and ``check-floorplan``              then the floorplan check, 10 of 10
``make early``           1 min 15    SIGNOFF FAIL, on sdc only (below)
``make check-scan``      3 min 55    48 passed (on the detailed placement)
``make check-xcheck``    2 s         10 passed
=======================  ==========  ========================================

The global placement in CI has no setup repair, so its slack is the unrepaired one
(-57.4 ps worst, -1,008.8 ps total, flow SDC at SS).

Scan ports in functional mode
-----------------------------

Once the chains are stitched, ``scan_in`` drives flops and ``scan_out`` comes from one,
so the early check judges their budgets in functional mode too. The limits give the
scan ports a driver and a load there, but no delay. With a delay of 0 the sdc check
failed, and without one the constrained check did::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
    fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more

A zero budget is refused as well ("max above 0"). The SDC now gives the chains 300 ps
outside the block at each end, in both modes, and the limits need a matching entry for
the scan ports in functional mode. With that entry in a scratch copy of the limits, the
placed database passed sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3).
Until the limits change, ``make early`` fails on the sdc check for these 32 ports, so
the CI job fails there too.

==================================  ===========  ===========  ===========
SDC for the scan ports (func)       sdc          constrained  exceptions
==================================  ===========  ===========  ===========
delay 0 (as before)                 21 of 23     19 of 19     3 of 3
no delay                            23 of 23     17 of 19     3 of 3
300 ps, limits entry added          23 of 23     19 of 19     3 of 3
==================================  ===========  ===========  ===========

Not checked: the shift mode's budgets after the clock tree, which only the whole run judges.
