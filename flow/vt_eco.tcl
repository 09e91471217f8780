# THRESHOLD ECO ON THE ROUTED DATABASE
# Swaps cells for the cell of another threshold with the same function, size and
# footprint, which moves no pin and so needs no routing, only a new final report and GDS:
# - every data cell on a path that misses setup at SS by the margin, to SLVT,
# - the driver of every net whose pins are over the slew limit, to SLVT,
# - the useful-skew buffers in front of a flop that still launches a missing path, to SLVT,
# - the clock buffers of a port register that routing moved off the mean, to SLVT or RVT,
# - the clock buffers of a register that misses hold from an input port, to SLVT.
# Other clock-tree cells are left alone. The final SPEF is read once for each corner; the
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
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            set name [$buffer getName]
            if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> base current]} break
            set twin [$db findMaster ${base}_ASAP7_75t_$flavor]
            if {$current ne $flavor && ![dict exists $swapped $name] && ![dict exists $refused $name]
                && ![dict exists $swaps $name] && $twin ne "NULL"} {
                dict set swaps $name $twin
                break
            }
            set net [[$buffer findITerm A] getNet]
        }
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
            set net [[$flop findITerm CLK] getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set buffer [$driver getInst]
                set name [$buffer getName]
                if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> base current]} break
                if {$current ne "SL" && ![dict exists $refused $name]} {
                    dict set swaps $name [$db findMaster ${base}_ASAP7_75t_SL]
                    break
                }
                set net [[$buffer findITerm A] getNet]
            }
        }
    }
    if {[dict size $swaps] == 0} break
    vt_try "input hold round $round" $swaps
}
vt_report "input hold"

port_clock_report

vt_report after
puts "VT ECO: [dict size $swapped] cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)"
orfs_write_db $results/6_1_fill.odb
