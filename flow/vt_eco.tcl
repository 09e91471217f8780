# THRESHOLD ECO ON THE ROUTED DATABASE
# Swaps cells for the SLVT cell of the same function, size and footprint, which moves no
# pin and so needs no routing, only a new final report and GDS:
# - every data cell on a path that misses setup at SS by the margin,
# - the driver of every net whose pins are over the slew limit.
# Clock-tree cells are left alone but for the port registers' branches (below). Each round reads the final SPEF, once for each corner;
# the swaps change pin capacitances a little, which the next extraction in the final
# report takes in. A swap that leaves hold worse than the margin at FF is undone.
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
proc vt_swap {inst} {
    global swapped
    set twin [vt_twin $inst]
    if {$twin eq "NULL"} { return 0 }
    set name [$inst getName]
    if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
    }
    # swapMaster, since replace_cell refuses the scan flops, which DONT_USE_CELLS lists so
    # that synthesis does not pick them.
    $inst swapMaster $twin
    return 1
}

proc vt_restore {name} {
    global swapped block
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
    dict unset swapped $name
}

vt_report before
for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    set hold_before [sta::worst_slack -corner fast -min]
    set round_swaps {}
    # SETUP: every cell on each path that misses at SS
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_margin}] \
                      -group_path_count 400 -endpoint_path_count 3] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            if {[vt_swap $inst]} { incr count; lappend round_swaps [$inst getName] }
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
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            if {[vt_swap $inst]} { incr count; lappend round_swaps [$inst getName] }
        }
    }
    # HOLD: undo the round if it took hold at FF below the margin
    set hold_after [sta::worst_slack -corner fast -min]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        foreach name $round_swaps {
            vt_restore $name
        }
        puts "VT ECO round $round: $count swaps undone, hold at FF went to [format %.2f $hold_after] ps"
        break
    }
    vt_report "round $round, $count swaps"
    if {$count == 0} break
}
# USEFUL SKEW
# Where a path still misses, the delay buffers that flow/useful_skew.tcl put in front of its
# launching flop are swapped to SLVT, which takes some of their delay off. That moves the
# flop's capture edge too, so the swap stays only if the worst setup slack improves and
# hold at FF keeps the margin.
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set flop [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} continue
    set net [[$flop findITerm CLK] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match useful_skew_* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain] == 0} continue
    set before [sta::worst_slack -corner slow -max]
    set names {}
    foreach buffer $chain {
        set name [$buffer getName]
        if {[dict exists $swapped $name]} continue
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$buffer getMaster] getName] -> base]} {
            dict set swapped $name [[$buffer getMaster] getName]
            $buffer swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            lappend names $name
        }
    }
    set after [sta::worst_slack -corner slow -max]
    set hold [sta::worst_slack -corner fast -min]
    if {$after <= $before || $hold < $hold_margin} {
        foreach name $names { vt_restore $name }
        puts [format "VT ECO: %d skew buffers of %s kept (setup %.2f -> %.2f, hold FF %.2f ps)" [llength $names] [$flop getName] $before $after $hold]
    } else {
        puts [format "VT ECO: %d skew buffers of %s swapped (setup %.2f -> %.2f ps)" [llength $names] [$flop getName] $before $after]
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

# True where the last swaps took setup at SS, or hold at SS or FF, below the margin and
# below where it stood before them.
proc vt_port_worse {before} {
    global setup_margin hold_margin
    lassign $before setup hold_fast hold_slow
    set now [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
                 [sta::worst_slack -corner slow -min]]
    lassign $now setup_now fast_now slow_now
    return [expr {($setup_now < $setup_margin && $setup_now < $setup) ||
                  ($fast_now < $hold_margin && $fast_now < $hold_fast) ||
                  ($slow_now < $hold_margin && $slow_now < $hold_slow)}]
}
proc vt_port_slacks {} {
    list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]
}

# A round takes, for each port register still off, the first buffer up its branch that is
# not yet of the wanted flavor and was not refused before. The round's swaps are kept
# together if they pass; if not, they are undone and tried one by one.
set port_refused [dict create]
set port_swaps 0
for {set round 1} {$round <= 6} {incr round} {
    set before [vt_port_slacks]
    set round_swaps [dict create]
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
            if {$current ne $flavor && ![dict exists $swapped $name] && ![dict exists $port_refused $name]
                && ![dict exists $round_swaps $name] && $twin ne "NULL"} {
                dict set round_swaps $name $twin
                break
            }
            set net [[$buffer findITerm A] getNet]
        }
    }
    if {[dict size $round_swaps] == 0} break
    dict for {name twin} $round_swaps {
        set buffer [$block findInst $name]
        dict set swapped $name [[$buffer getMaster] getName]
        $buffer swapMaster $twin
    }
    if {![vt_port_worse $before]} {
        incr port_swaps [dict size $round_swaps]
        puts "VT ECO port clocks round $round: [dict size $round_swaps] clock buffers swapped together"
        continue
    }
    dict for {name twin} $round_swaps { vt_restore $name }
    set kept 0
    dict for {name twin} $round_swaps {
        set before [vt_port_slacks]
        set buffer [$block findInst $name]
        dict set swapped $name [[$buffer getMaster] getName]
        $buffer swapMaster $twin
        if {[vt_port_worse $before]} {
            vt_restore $name
            dict set port_refused $name 1
        } else {
            incr kept
        }
    }
    incr port_swaps $kept
    puts "VT ECO port clocks round $round: $kept of [dict size $round_swaps] clock buffers swapped one by one"
}
puts [format "VT ECO port clocks: %d clock buffers swapped, %d refused; setup SS %.2f ps, hold SS %.2f FF %.2f ps" \
    $port_swaps [dict size $port_refused] [sta::worst_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
port_clock_report

vt_report after
puts "VT ECO: [dict size $swapped] cells swapped (to SLVT; port registers' clock buffers to SLVT or RVT)"
orfs_write_db $results/6_1_fill.odb
