# BEFORE GLOBAL ROUTE
# Runs before global route and its repair (PRE_GLOBAL_ROUTE_TCL).

# CLOCK CELLS STAY WHERE THE TREE PUT THEM
# The legalization after the repair of global route moved 45 clock cells of release
# 1.2's first build (25 dummy loads and 20 useful-skew buffers, up to 5.4 um; runs/22).
# The tree's cells are fixed here, so that no clock cell changes after the tree stage;
# make check-clock-cells compares them with 4_cts.odb.
source $::env(FEC_FLOW)/clock_tree.tcl
set fixed_clock_cells 0
dict for {name inst} [clock_tree_cells [ord::get_db_block]] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr fixed_clock_cells
    }
}
puts "global route: $fixed_clock_cells clock cells fixed in place"

# SLEW MARGIN OF THE REPAIR
# The design repair after global route aims 20% under the slew limit. On the first build
# two placement buffers of a write-enable net (BUFx10, 119 and 86 loads) were within the
# 320 ps limit by global-route parasitics, and 363 ps on the routed database, which no
# threshold swap mends (runs/22). Placement and the tree keep the plain limit.
set ::env(SLEW_MARGIN) 20
