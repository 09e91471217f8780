# CLOCK CELLS
# Writes every cell of the clock tree (flow/clock_tree.tcl), one line each: name,
# master, x, y (dbu), orientation and placement status.
# scripts/compare_clock_cells.py compares the list of the tree's database with a later
# one, so that a clock cell that a later stage swapped, sized or moved is seen.
# Run: ODB=... OUT=... openroad -no_init -no_splash -exit flow/clock_cells.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_tree.tcl]
set cells [dict create]
dict for {name inst} [clock_tree_cells $block] {
    lassign [$inst getLocation] x y
    dict set cells $name "[[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
set out [open $::env(OUT) w]
puts $out "# clock cells of $::env(ODB): [dict size $cells]"
foreach name [lsort [dict keys $cells]] {
    puts $out "[string map {{ } _} $name] [dict get $cells $name]"
}
close $out
puts "clock_cells: [dict size $cells] clock cells written to $::env(OUT)"
