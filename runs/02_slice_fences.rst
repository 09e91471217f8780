Slice regions: flops placed by script, fences after global placement
====================================================================

The first regions were exclusive fences whose groups held the slice flops from the
floorplan on, and the placer moved the flops. Detailed placement failed::

    [WARNING DPL-0008] Region placement check failed (74).
    [ERROR DPL-0033] detailed placement checks failed.

The global placer spreads a region's members over the bounding box of its boxes.
A bank-port slice has two bands of rows, one beside its ``rd_out`` byte and one
beside its ``wd_in`` byte, 9.7 um apart, so 74 flops landed between the bands. The
placer also left 3,542 other cells inside the fences, and legalization took 4 min
50 s to push them out.

The flow now places the slice flops itself, in ``POST_TAPCELL_TCL``, on free sites of
their bands nearest the pins, and mark them FIRM. The global placer then puts the
logic around them. With groups whose members are all fixed it diverged::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

so the regions are created with the flops but the groups are filled only after
global placement (``POST_GLOBAL_PLACE_TCL``). From there on, detailed placement
keeps other cells out of the fences.

==================  =====================  ===========  =============
run                 detailed placement     flops out    legalization
==================  =====================  ===========  =============
movable members     DPL-0033               74           4 min 50 s
fixed, groups       GPL-0304 (no result)
fixed, late groups  clean                  0            1 min 5 s
==================  =====================  ===========  =============

The netlist was a placeholder with the real ports, macros and slice names.
