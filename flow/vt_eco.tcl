# THRESHOLD ECO ON THE ROUTED DATABASE
# Swaps cells for the cell of another threshold with the same function, size and
# footprint, which moves no pin and so needs no routing, only a new final report and GDS:
# - every data cell on a path that misses setup at SS by the margin, to SLVT,
# - the driver of every net whose pins are over the slew limit, to SLVT,
# - the useful-skew buffers in front of a flop that still launches a missing path, to SLVT,
# - the clock buffers of a port register that routing moved off the mean, to SLVT or RVT,
# - the clock buffers of a register that misses hold from an input port, to SLVT,
# - on a path from rst_n that misses hold in shift mode, the cell that drives the register
#   alone, to a slower threshold, or else the register's clock buffers, to SLVT.
# Other clock-tree cells are left alone. With VT_ECO_DATA_ONLY set (a functional ECO whose
# clock tree is frozen), no clock cell is swapped: the useful-skew buffers and clock
# branches are left out. The final SPEF is read once for each corner; the
# swaps change pin capacitances a little, which the next extraction in the final report
# takes in. A set of swaps that takes setup at SS, or hold at SS or FF, below its margin
# (and below where it stood) is undone and tried again one swap at a time.
# The routed database before the swaps is kept as 6_1_fill_pre_vt.odb, and a rerun
# starts from it.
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

set setup_margin 3.0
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

# The SLVT twin of a cell, or NULL for clock-tree cells, clock gates, macros and cells
# that are SLVT already or have no twin of the same width.
proc vt_twin {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return NULL }
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clkload|delaybuf_|useful_skew_|cts_)} $name]} { return NULL }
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

# The first buffer up a clock branch from net, towards its clock gate, that is not yet of
# the wanted flavor and that the command prefix accept takes (given the buffer's name), as
# {name master}; {} once a cell that is no buffer is reached.
proc vt_branch_buffer {net flavor accept} {
    global db
    if {[info exists ::env(VT_ECO_DATA_ONLY)]} { return {} }
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set name [$buffer getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> base current]} break
        set twin [$db findMaster ${base}_ASAP7_75t_$flavor]
        if {$current ne $flavor && $twin ne "NULL" && [{*}$accept $name]} {
            return [list $name $twin]
        }
        set net [[$buffer findITerm A] getNet]
    }
    return {}
}
proc vt_not_refused {name} {
    expr {![dict exists $::refused $name]}
}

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

# USEFUL SKEW
# Where a path still misses, the delay buffers that flow/useful_skew.tcl put in front of its
# launching flop are swapped to SLVT, which takes some of their delay off. That moves the
# flop's capture edge too, so the swap stays only if the worst setup slack improves and
# hold keeps the margin. The launching flops are named before any swap.
set launchers {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    if {$flop ne "NULL" && [$flop findITerm CLK] ne "NULL" && [$flop getName] ni $launchers} {
        lappend launchers [$flop getName]
    }
}
if {[info exists ::env(VT_ECO_DATA_ONLY)]} { set launchers {} }
foreach flop_name $launchers {
    set net [[[$block findInst $flop_name] findITerm CLK] getNet]
    set swaps [dict create]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match useful_skew_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        if {![dict exists $swapped [$buffer getName]] &&
            [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$buffer getMaster] getName] -> base]} {
            dict set swaps [$buffer getName] [$db findMaster ${base}_ASAP7_75t_SL]
        }
        set net [[$buffer findITerm A] getNet]
    }
    if {[dict size $swaps] == 0} continue
    set before [vt_slacks]
    dict for {name master} $swaps { vt_apply $name $master }
    lassign [vt_slacks] after hold_fast hold_slow
    if {$after <= [lindex $before 0] || [vt_worse $before]} {
        dict for {name master} $swaps { vt_restore $name }
        puts [format "VT ECO: %d skew buffers of %s kept (setup %.2f -> %.2f, hold FF %.2f SS %.2f ps)" \
            [dict size $swaps] $flop_name [lindex $before 0] $after $hold_fast $hold_slow]
    } else {
        puts [format "VT ECO: %d skew buffers of %s swapped (setup %.2f -> %.2f ps)" \
            [dict size $swaps] $flop_name [lindex $before 0] $after]
    }
}

# PORT REGISTER CLOCKS
# The tree is balanced to the port registers with placement parasitics, and routing moves
# branches by 20 to 30 ps (runs/14). A port register still more than 80% of the allowed
# offset from the mean at SS or FF gets the buffers of its own branch swapped, one level a
# round from the leaf up to its clock gate: to SLVT where it is late, to RVT where it is
# early. A swap that takes setup at SS, or hold at SS or FF, below its margin is undone.
source $::env(FEC_FLOW)/port_clocks.tcl
proc vt_port_offsets {} {
    lassign [port_arrivals [port_registers]] ports means
    set offsets [dict create]
    dict for {clock corners} $ports {
        set limit [expr {0.8 * $::port_tolerance * [get_property [get_clocks $clock] period] * 1e-12}]
        dict for {corner pins} $corners {
            set mean [dict get $means $clock $corner]
            dict for {pin time} $pins {
                set offset [expr {($time - $mean) / $limit}]
                if {![dict exists $offsets $pin] || abs($offset) > abs([dict get $offsets $pin])} {
                    dict set offsets $pin $offset
                }
            }
        }
    }
    return $offsets
}

set port_swaps 0
for {set round 1} {$round <= 6} {incr round} {
    set swaps [dict create]
    dict for {pin offset} [vt_port_offsets] {
        if {abs($offset) <= 1.0} continue
        set flavor [expr {$offset > 0 ? "SL" : "R"}]
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set accept [list apply {{swaps name} {
            expr {![dict exists $::swapped $name] && ![dict exists $::refused $name] && ![dict exists $swaps $name]}
        }} $swaps]
        set chosen [vt_branch_buffer $net $flavor $accept]
        if {$chosen ne ""} { dict set swaps {*}$chosen }
    }
    if {[dict size $swaps] == 0} break
    incr port_swaps [vt_try "port clocks round $round" $swaps]
}
puts [format "VT ECO port clocks: %d clock buffers swapped, %d cells refused in all; setup SS %.2f ps, hold SS %.2f FF %.2f ps" \
    $port_swaps [dict size $refused] [sta::worst_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
# HOLD FROM INPUT PORTS
# A register that misses hold from a data or scan input, whose path has only the input
# buffer and the hold buffers on it, is clocked earlier instead: the first buffer of its
# own branch that is not SLVT yet is swapped to SLVT, one level a round. The scan enable
# and test mode are left out, since both modes hold them at a constant.
for {set round 1} {$round <= 3} {incr round} {
    set swaps [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                          -group_path_count 100 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            if {![get_property $start is_port]} continue
            if {[get_full_name $start] in {scan_en test_mode}} continue
            set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} continue
            set chosen [vt_branch_buffer [[$flop findITerm CLK] getNet] SL vt_not_refused]
            if {$chosen ne ""} { dict set swaps {*}$chosen }
        }
    }
    if {[dict size $swaps] == 0} break
    vt_try "input hold round $round" $swaps
}
vt_report "input hold"

# RESET HOLD IN SHIFT MODE
# In shift mode test_mode routes rst_n through the reset bypass to the registers'
# synchronous resets, and the sign-off times that hold from the mean clock arrival at each
# corner. The flow's SDC drops all hold from rst_n, as func mode allows, so these paths
# get no hold repair (runs/15: -15.08 ps at SS into a register behind useful-skew buffers).
# Here rst_n gets the core inputs' minimum delay and its hold is timed again, but for the
# synchronizer's clear pins. The sign-off reads one corner a session and so takes as its
# reference the register nearest that corner's mean; this session reads both and takes
# one register for both. A path therefore counts as missing below the hold margin plus,
# at each corner, how much later this session's reference is clocked (early) than the
# sign-off's would be, plus 1% of the mean arrival for the difference in extraction. On
# run 15's database this session read -14.78 ps at SS and -0.62 ps at FF on the two paths
# that the sign-off read at -15.08 and -0.57 ps. The cell that drives the register's D pin
# alone is swapped to a slower threshold (SLVT to LVT, LVT to RVT) first; where there is
# none, the first buffer of the register's clock branch goes to SLVT.
unset_path_exceptions -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/RESETN u_reset_sync.second_stage*/RESETN}]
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
        if {$chosen eq ""} {
            set chosen [vt_branch_buffer [[[$iterm getInst] findITerm CLK] getNet] SL vt_not_refused]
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
puts "VT ECO: [dict size $swapped] cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)"
orfs_write_db $results/6_1_fill.odb
