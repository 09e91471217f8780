source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

proc eco_report {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s %s setup %.1f tns %.1f hold %.1f hold tns %.1f" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}

# PARASITICS
# Extraction alone leaves the timer without parasitics: they are written and read back,
# once for each corner, as sign-off reads them.
proc eco_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
eco_parasitics 5_route_eco_before
eco_report before

# The router's leftover violations are mended by the detailed route below as well, so the
# round runs even when timing and slew are met.
set slew_violations [sta::max_slew_violation_count]
puts "ECO: $slew_violations max slew violations before repair"
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

# REPAIR
# Cells keep their place where they can. Every net with a new, resized or moved cell on it
# loses its wires, so that the router connects it again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# repair_design mends the max slew of long output nets (the scan-out buffers missed 320 ps
# in runs/12). The hold margin covers the 6 ps by which one extraction for every corner
# can differ from per-corner parasitics at the fast corner.
repair_design -verbose
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_parasitics 5_route_eco_after
eco_report after
puts "ECO: [sta::max_slew_violation_count] max slew violations after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
