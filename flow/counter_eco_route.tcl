# Routes the nets that kept their guides in 6_eco_grt.odb, then fills.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_start.sdc
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} { incr routed }
}
puts "counter ECO: $routed nets with guides to route"
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
