# THRESHOLD ECO ON THE ROUTED DATABASE
# Swaps data cells for the cell of another threshold with the same function, size and
# footprint, which moves no pin and so needs no routing, only a new final report and GDS:
# - every data cell on a path that misses setup at SS by the margin, to SLVT,
# - the driver of every net whose pins are over the slew limit, to SLVT,
# - on a path from rst_n that misses hold in shift mode, the cell that drives the register
#   alone, to a slower threshold.
# No clock-tree cell is swapped, so the tree stays as the clock tree stage built it. The
# final SPEF is read once for each corner; the swaps change pin capacitances a little,
# which the next extraction in the final report takes in. A set of swaps that takes setup
# at SS, or hold at SS or FF, below its margin (and below where it stood) is undone and
# tried again one swap at a time. The routed database before the swaps is kept as
# 6_1_fill_pre_vt.odb, and a rerun starts from it.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if {![file exists $results/6_1_fill_pre_vt.odb]} {
    file copy $results/6_1_fill.odb $results/6_1_fill_pre_vt.odb
}
load_design 6_1_fill_pre_vt.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

# Setup is taken 18 ps past zero at SS, so that 15 ps of margin holds at sign-off.
set setup_margin 18.0
set hold_margin 2.0
set rounds 4
set db [ord::get_db]
set block [ord::get_db_block]

proc vt_report {label} {
    puts [format "VT ECO %s: setup SS %.2f ps (TNS %.1f), hold SS %.2f FF %.2f ps, %d slew violations" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
        [sta::max_slew_violation_count]]
}

# CLOCK CELLS
# The tree's cells (flow/clock_tree.tcl) are never swapped.
source $::env(FEC_FLOW)/clock_tree.tcl
set clock_cells [clock_tree_cells $block]
puts "VT ECO: [dict size $clock_cells] clock-tree cells left alone"

# The SLVT twin of a data cell, or NULL for clock-tree cells, macros and cells that are
# SLVT already or have no twin of the same width.
proc vt_twin {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return NULL }
    if {[dict exists $::clock_cells [$inst getName]]} { return NULL }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { return NULL }
    if {[string match ICG* $base]} { return NULL }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { return NULL }
    return $twin
}

set swapped [dict create]
proc vt_restore {name} {
    global swapped block
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
    dict unset swapped $name
}

# {setup at SS, hold at FF, hold at SS} in ps.
proc vt_slacks {} {
    list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
        [sta::worst_slack -corner slow -min]
}

# True where the swaps since `before` took setup at SS, or hold at SS or FF, below its
# margin and below where it stood.
proc vt_worse {before} {
    global setup_margin hold_margin
    lassign $before setup fast slow
    lassign [vt_slacks] setup_now fast_now slow_now
    expr {($setup_now < $setup_margin && $setup_now < $setup) ||
          ($fast_now < $hold_margin && $fast_now < $fast) ||
          ($slow_now < $hold_margin && $slow_now < $slow)}
}

proc vt_apply {name master} {
    global swapped block
    set inst [$block findInst $name]
    if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
    }
    $inst swapMaster $master
}

# Swaps a set {instance master} together; where that makes setup or hold worse than the
# margin, undoes them and tries them one at a time, keeping each that passes. A refused
# instance is not tried again. Returns the number kept.
set refused [dict create]
proc vt_try {label swaps} {
    global refused
    if {[dict size $swaps] == 0} { return 0 }
    set before [vt_slacks]
    dict for {name master} $swaps { vt_apply $name $master }
    if {![vt_worse $before]} {
        puts "VT ECO $label: [dict size $swaps] swaps kept together"
        return [dict size $swaps]
    }
    dict for {name master} $swaps { vt_restore $name }
    set kept 0
    dict for {name master} $swaps {
        set before [vt_slacks]
        vt_apply $name $master
        if {[vt_worse $before]} {
            vt_restore $name
            dict set refused $name 1
        } else {
            incr kept
        }
    }
    puts "VT ECO $label: $kept of [dict size $swaps] swaps kept one by one"
    return $kept
}


# PORT REGISTERS AFTER ROUTING
source $::env(FEC_FLOW)/port_clocks.tcl
port_clock_report

vt_report before
for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [dict create]
    # SETUP: every cell on each path that misses at SS by the margin. Names are taken
    # before any swap, since a swap frees the timer's paths.
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_margin}] \
                      -group_path_count 400 -endpoint_path_count 3] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
            set twin [vt_twin $inst]
            if {$twin ne "NULL"} { dict set swaps $name $twin }
        }
    }
    # SLEW: the driver of each net with a pin over the limit
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
            set twin [vt_twin $inst]
            if {$twin ne "NULL"} { dict set swaps $name $twin }
        }
    }
    if {[dict size $swaps] == 0} break
    set kept [vt_try "round $round" $swaps]
    vt_report "round $round, $kept swaps"
    if {$kept == 0} break
}

# RESET HOLD IN SHIFT MODE
# In shift mode test_mode routes rst_n through the reset bypass to the registers'
# synchronous resets, and the sign-off times that hold from the mean clock arrival at each
# corner. The flow's SDC times it too, but from the reference register that was nearest the
# mean after the tree, so rst_n is given this database's reference here. The sign-off reads
# one corner a session and so takes as its reference the register nearest that corner's
# mean; this session reads both and takes one register for both. A path therefore counts
# as missing below the hold margin plus, at each corner, how much later this session's
# reference is clocked (early) than the sign-off's would be, plus 1% of the mean arrival
# for the difference in extraction. On run 15's database this session read -14.78 ps at
# SS and -0.62 ps at FF on the two paths that the sign-off read at -15.08 and -0.57 ps.
# The cell that drives the register's D pin alone is swapped to a slower threshold (SLVT
# to LVT, LVT to RVT); a miss without such a cell is reported and left.
unset_path_exceptions -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/RESETN u_reset_sync.second_stage*/RESETN u_reset_sync.reset_held*/SETN}]
set reset_reference [at_mean_arrival clk]
set_input_delay {*}$reset_reference -min 0 [get_ports rst_n]

proc vt_early {pin corner} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    return [dict get $found [list clk $corner rise]]
}
set reset_margins [dict create]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set own_reference [lindex $reset_reference end]
dict for {corner mean} $clock_means {
    set nearest ""
    set nearest_off 1.0
    dict for {pin corners} $clock_pins {
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$off < $nearest_off} {
            set nearest $pin
            set nearest_off $off
        }
    }
    set later [expr {([vt_early $own_reference $corner] - [vt_early $nearest $corner]) * 1e12}]
    set margin [expr {$hold_margin + max(0.0, $later) + 0.01 * $mean * 1e12}]
    dict set reset_margins $corner $margin
    puts [format "VT ECO reset hold: at %s the reference %s is clocked %.1f ps after %s, margin %.1f ps" \
        $corner [sta::get_full_name $own_reference] $later [sta::get_full_name $nearest] $margin]
}

proc vt_slower {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return NULL }
    if {[dict exists $::clock_cells [$inst getName]]} { return NULL }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} { return NULL }
    if {[string match ICG* $base] || [string match SDF* $base]} { return NULL }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { return NULL }
    return $twin
}

proc vt_reset_misses {} {
    global reset_margins
    set misses {}
    dict for {corner margin} $reset_margins {
        foreach path [find_timing_paths -from [get_ports rst_n] -path_delay min -corner $corner \
                          -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            lappend misses [list $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    return $misses
}

set reset_before [vt_reset_misses]
puts "VT ECO reset hold: [llength $reset_before] paths from rst_n under the margins"
foreach miss $reset_before {
    puts [format "VT ECO reset hold: before, %s at %s %.2f ps" [lindex $miss 1] [lindex $miss 0] [lindex $miss 2]]
}
for {set round 1} {$round <= 6} {incr round} {
    set misses [vt_reset_misses]
    if {[llength $misses] == 0} break
    set swaps [dict create]
    foreach miss $misses {
        lassign $miss corner pin slack
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        set count 0
        foreach load [$net getITerms] { if {[$load isInputSignal]} { incr count } }
        set chosen ""
        if {$driver ne "NULL" && $count == 1} {
            set cell [$driver getInst]
            if {![dict exists $refused [$cell getName]]} {
                set twin [vt_slower $cell]
                if {$twin ne "NULL"} { set chosen [list [$cell getName] $twin] }
            }
        }
        if {$chosen ne ""} { dict set swaps {*}$chosen }
    }
    if {[dict size $swaps] == 0} break
    if {[vt_try "reset hold round $round" $swaps] == 0} break
}
foreach miss [vt_reset_misses] {
    puts [format "VT ECO reset hold: %s at %s %.2f ps, under its margin" [lindex $miss 1] [lindex $miss 0] [lindex $miss 2]]
}
vt_report "reset hold"

port_clock_report

vt_report after
puts "VT ECO: [dict size $swapped] cells swapped"
orfs_write_db $results/6_1_fill.odb
