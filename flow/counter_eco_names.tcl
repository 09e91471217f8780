# A cell and a net of one name cannot both stand in a Verilog netlist, and the counter
# ECO's force and carry gates were named after their output nets. Each new cell whose name
# is also a net's takes the suffix _gate; nothing else changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match counter*_saturate_* $name] || [$block findNet $name] eq "NULL"} continue
    if {![$inst rename ${name}_gate]} { error "counter ECO: cannot rename $name" }
    incr renamed
}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        error "counter ECO: cell [$inst getName] still shares its name with a net"
    }
}
puts "counter ECO: $renamed cells renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
