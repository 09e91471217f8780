source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
cd $::env(FEC_ROOT)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set step $::env(VIEWS_STEP)

# Constraints of one mode, read with the tree built. With drop_drivers the driving cells are
# left out, because write_timing_model counts the clock port's driving cell into every arc.
proc views_read_mode {mode {drop_drivers 0}} {
    set ::clock_tree_built 1
    if {$drop_drivers} {
        rename ::set_driving_cell ::views_set_driving_cell
        proc ::set_driving_cell {args} {}
    }
    source constraints/$mode.sdc
    if {$drop_drivers} {
        rename ::set_driving_cell {}
        rename ::views_set_driving_cell ::set_driving_cell
    }
    set_propagated_clock [all_clocks]
}

proc views_is_buffer {inst} {
    regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

proc views_is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters, each as
# {flop|port name inversions}.
proc views_chain_sinks {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend found [list flop $inst $inversions]
                    }
                } elseif {[views_is_buffer $inst] || [views_is_inverter $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inversions + [views_is_inverter $inst]}]]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Clocked outputs of a model as {port {capacitance C loads {7 loads}}}, from its rising_edge arcs.
proc views_output_points {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set points [dict create]
    set pin ""
    set capacitance ""
    set rising 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set capacitance ""
            set rising 0
        }
        if {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value]} { set capacitance $value }
        if {[regexp {timing_type : rising_edge;} $line]} { set rising 1 }
        if {$rising && ![dict exists $points $pin] && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set loads [lmap value [split $values ,] { string trim $value }]
            if {[llength $loads] != 7 || $capacitance eq ""} {
                error "views: cannot read the clock-to-output table of $pin"
            }
            dict set points $pin [dict create capacitance $capacitance loads $loads]
        }
    }
    if {![dict size $points]} { error "views: no clocked outputs in $path" }
    return $points
}

# Writes a copy of the model as library NAME with the cell_rise and cell_fall values of each
# clocked output's rising_edge arc taken from early {port {rise {7 arrivals} fall {7 arrivals}}}.
proc views_write_early_model {path target name points early} {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set pin ""
    set rising 0
    set table ""
    set replaced 0
    set done [dict create]
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            set line "library ($name) \{"
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set rising 0 }
        if {[regexp {^\s*timing\(\) \{} $line]} { set rising 0 }
        if {[regexp {timing_type : rising_edge;} $line]} { set rising 1 }
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$rising && [dict exists $points $pin] && $table in {cell_rise cell_fall}
                && [regexp {^(\s*)values\(} $line -> indent]} {
            set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set values [lmap value [dict get $early $pin $edge] { format %.5f $value }]
            set line "${indent}values(\"[join $values ,]\");"
            dict set done $pin $edge 1
            incr replaced
        }
        lappend kept $line
    }
    dict for {pin point} $points {
        if {![dict exists $done $pin rise] || ![dict exists $done $pin fall]} {
            error "views: no clock-to-output table of $pin in $path"
        }
    }
    set stream [open $target w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    puts "views: $target with the early clock-to-output of [dict size $points] outputs ($replaced tables)"
}

if {$step eq "block"} {
    # ABSTRACT
    # Every routing layer that holds a shape is blocked whole. Above the signal layers only
    # the supply straps stand: those on the top layer are the supply pins, and those below
    # it are blocked as drawn, so that the top can route between them.
    set lef_file $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set tech [ord::get_db_tech]
    set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set dbu [$block getDbUnitsPerMicron]
    set straps [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            # The grid's via enclosures lie inside the straps, so only the wires are taken.
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= $top_signal} continue
                dict set straps [$layer getName] [format "%.3f %.3f %.3f %.3f" \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] 1
            }
        }
    }
    set source [open $lef_file]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set pin_layers {}
    set drawn {}
    set kept {}
    set section ""
    set skip 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} { set section pin }
        if {[regexp {^  OBS} $line]} { set section obs }
        if {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} { dict set pin_layers $layer 1 }
        if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set level [[$tech findLayer $layer] getRoutingLevel]
            set skip [expr {$level > $top_signal}]
        }
        if {$section eq "obs" && [regexp {^  END} $line]} {
            dict for {layer rects} $straps {
                if {[dict exists $pin_layers $layer]} continue
                lappend drawn $layer
                lappend kept "    LAYER $layer ;"
                foreach rect [dict keys $rects] { lappend kept "     RECT  $rect ;" }
            }
            set section ""
            set skip 0
        }
        if {!$skip} { lappend kept $line }
    }
    set target [open $lef_file w]
    puts $target [join $kept \n]
    close $target
    puts "views: $lef_file, pins on [join [lsort [dict keys $pin_layers]] {, }], straps blocked as drawn on [join $drawn {, }]"

    # NETLIST
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

    # SCAN CHAINS
    # Traced again through the final netlist, which has hold buffers on the chains, and
    # checked against the order that scan_stitch.tcl wrote.
    set stitched [dict create]
    set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
    foreach line [split [read $chain_file] \n] {
        if {[regexp {^chain (\d+) (\S+) } $line -> chain domain]} {
            dict set stitched $chain domain $domain
            dict set stitched $chain flops {}
        } elseif {[regexp {^\d+ (odd|even) (\S+)$} $line -> parity flop]} {
            dict with stitched $chain { lappend flops $flop }
        }
    }
    close $chain_file
    set holds {}
    set shift [open constraints/shift.sdc]
    foreach line [split [read $shift] \n] {
        if {[regexp {^set_case_analysis (\d) \[get_ports (\S+)\]} $line -> value port]} {
            lappend holds $port $value
        }
    }
    close $shift
    set out [open $views/$design.scan w]
    puts $out "# chain domain scan_in scan_out length, then position, QN inversions from scan_in (parity), flop"
    puts $out "# hold port value, for the ports that stay at one value throughout shift"
    foreach {port value} $holds { puts $out "hold $port $value" }
    set traced 0
    dict for {chain entry} $stitched {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set inversions 0
        while 1 {
            set sinks [views_chain_sinks $net]
            if {[llength $sinks] != 1} {
                error "views: chain $chain after [llength $flops] flops reaches [llength $sinks] scan inputs or ports"
            }
            lassign [lindex $sinks 0] kind sink between
            incr inversions $between
            if {$kind eq "port"} break
            incr inversions
            lappend flops [list [$sink getName] $inversions]
            set net [[$sink findITerm QN] getNet]
            if {[llength $flops] > 100000} { error "views: chain $chain does not end" }
        }
        if {$sink ne "scan_out\[$chain\]"} {
            error "views: chain $chain ends on $sink"
        }
        set names [lmap flop $flops { lindex $flop 0 }]
        if {$names ne [dict get $entry flops]} {
            error "views: chain $chain in the final netlist differs from scan_chains.txt"
        }
        puts $out "chain $chain [dict get $entry domain] scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
        set position 0
        foreach flop $flops {
            lassign $flop name count
            puts $out "$position [expr {$count % 2 ? "odd" : "even"}] $name"
            incr position
        }
        incr traced $position
        puts "views: chain $chain on [dict get $entry domain], $position flops, [expr {$inversions % 2 ? "odd" : "even"}] inversions to scan_out"
    }
    close $out
    puts "views: $traced flops in [dict size $stitched] chains traced"
} elseif {$step eq "mode"} {
    # MODE CONSTRAINTS
    # Written with the port budgets resolved to the register nearest the mean arrival.
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
    views_read_mode $::env(VIEWS_MODE)
    write_sdc -no_timestamp $views/${design}_$::env(VIEWS_MODE).sdc
} else {
    # TIMING MODEL
    # One corner a session: with both loaded, the fast model took the slow clock-to-output.
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} {
        error "views: a timing model needs exactly one corner, not '$corner'"
    }
    read_spef $::env(VIEWS_SPEF)
    views_read_mode func 1
    # The model carries the whole latency from the clock port.
    set_clock_latency -source 0 [all_clocks]
    set model $views/${design}_$::env(VIEWS_CORNER).lib
    write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design $model

    # EARLY CLOCK-TO-OUTPUT
    # write_timing_model gives each output the late arrival only, and OpenSTA keeps one arc of
    # a role between two pins. The early arrivals therefore go into a second model of the same
    # cell, which the parent reads as its min library. Each point of the late arc's table is
    # timed with the model pin's own capacitance taken off the load, since the parent adds it
    # back. Derates stay off, as in the tool's own arcs, so the chip's OCV applies to both.
    unset_timing_derate
    set points [views_output_points $model]
    set samples {}
    for {set index 0} {$index < 6} {incr index} {
        foreach step {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} { lappend samples [expr {$index + $step}] }
    }
    lappend samples 6
    set timed [dict create]
    foreach sample $samples {
        dict for {name point} $points {
            set loads [dict get $point loads]
            set index [expr {int($sample)}]
            set load [lindex $loads $index]
            if {$index < 6} {
                set load [expr {$load + ($sample - $index) * ([lindex $loads [expr {$index + 1}]] - $load)}]
            }
            set_load -pin_load [expr {max(0.0, $load - [dict get $point capacitance])}] [get_ports $name]
        }
        dict for {name point} $points {
            set pin [sta::get_port_pin [get_ports $name]]
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_min_$edge]
                if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
                    error "views: no early $edge arrival at $name"
                }
                dict set timed $name $edge $sample $arrival
            }
        }
    }

    # Below the smallest load of its table a cell's delay stays flat, so the early arrival has
    # a knee, and a straight line between two points would overshoot it. Each point is lowered
    # by the most that either neighbouring line overshoots the arrivals timed between them,
    # and by 0.5 ps more for the knee's error between two timed loads.
    set early [dict create]
    dict for {name point} $points {
        foreach edge {rise fall} {
            set arrivals [dict get $timed $name $edge]
            set overshoot {}
            for {set index 0} {$index < 6} {incr index} {
                set low [dict get $arrivals $index]
                set high [dict get $arrivals [expr {$index + 1}]]
                set worst 0.0
                foreach step {0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
                    set line [expr {$low + $step * ($high - $low)}]
                    set worst [expr {max($worst, $line - [dict get $arrivals [expr {$index + $step}]])}]
                }
                lappend overshoot $worst
            }
            set values {}
            for {set index 0} {$index < 7} {incr index} {
                set guard 0.0
                if {$index > 0} { set guard [lindex $overshoot [expr {$index - 1}]] }
                if {$index < 6} { set guard [expr {max($guard, [lindex $overshoot $index])}] }
                lappend values [expr {[dict get $arrivals $index] - $guard - 0.5}]
            }
            dict set early $name $edge $values
        }
    }
    views_write_early_model $model $views/${design}_$::env(VIEWS_CORNER)_min.lib \
        ${design}_$::env(VIEWS_CORNER)_min $points $early
}
