source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# EACH CORNER
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_total [sta::total_negative_slack -corner $corner -min]
    puts [format "CORNER %s setup %.1f tns %.1f hold %.1f hold tns %.1f" $corner $setup $total $hold $hold_total]
    report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1
}

# CLOCK TREE
report_clock_skew
report_clock_latency
report_design_area

# PORT REGISTERS
# After the tree, a port register off the mean by more than the check allows stops the run.
source $::env(FEC_FLOW)/port_clocks.tcl
port_input_buffers rx_*
port_clock_report [expr {$::env(REPORT_STAGE) eq "4_cts"}]

# CLOCK SLEW AT THE REGISTERS
# After the tree, a clock pin over the limit stops the run.
source $::env(FEC_FLOW)/clock_slew.tcl
clock_slew_report [expr {$::env(REPORT_STAGE) eq "4_cts"}]
