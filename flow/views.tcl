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
    write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design \
        $views/${design}_$::env(VIEWS_CORNER).lib
}
