Supply pins of repair buffers
=============================

The place target ends with the project's own check of the placed database. On its first
clean placement it failed::

    FAIL supply: every supply pin on its net
         place1428/VDD
         place1428/VSS
    7 passed, 1 failed

Buffers that ``repair_design`` adds after global placement have no supply
connection, because ORFS runs ``global_connect`` only in the grid step. The grid
check (``check_power_grid``) passed, since it looks at the straps and rails only.

Fix: ``global_connect`` runs after detailed placement (``POST_DETAIL_PLACE_TCL``).
The next run passed all eight checks. Later stages that add cells (clock tree,
hold repair, fill) need the same call.
