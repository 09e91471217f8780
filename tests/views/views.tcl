set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set design fec_decoder

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# The netlist's ports as {name direction width}, from its module header.
proc netlist_ports {path} {
    set ports {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
            lappend ports [list $name $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
        }
        if {[regexp {^\s*\w+\s+\S+\s*\(\.} $line]} break
    }
    return $ports
}

proc bits {ports} {
    set found {}
    foreach port $ports {
        lassign $port name direction width
        if {$width == 0} {
            dict set found $name $direction
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { dict set found "$name\[$bit\]" $direction }
        }
    }
    return $found
}

# Func constraints as the view sessions read them, with the port budgets taken against the ideal
# clock at the port. The block's own SDC measures them from the mean arrival, which a timing
# model has no registers for. Derates are set aside, as write_timing_model does.
proc read_func_constraints {} {
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    source constraints/func.sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    unset_timing_derate
}

# Worst setup and hold slack at each compared port, or none for a port whose net has no
# cell pin (an unread bus bit).
proc write_slacks {path ports} {
    set stream [open $path w]
    dict for {name direction} $ports {
        if {![regexp {^(rx_|tx_|ahb_|irq$)} $name]} continue
        set port [get_ports $name]
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
                    || ![string is double -strict $slack] || abs($slack) >= 1e29} {
                set slack none
            }
            lappend slacks $slack
        }
        puts $stream [join [list $name $direction {*}$slacks] \t]
    }
    close $stream
}

set libraries $::env(VIEWS_LIBRARIES)
set ports [netlist_ports $views/$design.v]
set port_bits [bits $ports]

if {$step eq "flat"} {
    # FLAT BLOCK
    foreach library $libraries { read_liberty $library }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    read_func_constraints
    set_propagated_clock [all_clocks]
    report_checks -path_delay min_max -format end -group_path_count 3 > $out/flat_$corner.rpt
    write_slacks $out/flat_$corner.tsv $port_bits
} else {
    # ABSTRACT
    read_lef $::env(VIEWS_TECH_LEF)
    read_lef $views/$design.lef
    foreach library $libraries { read_liberty $library }
    # The early model serves min paths, as the chip reads it.
    read_liberty -max $views/${design}_$corner.lib
    read_liberty -min $views/${design}_${corner}_min.lib
    foreach library [list ${design}_$corner ${design}_${corner}_min] {
        if {![llength [get_libs -quiet $library]]} {
            set found [lmap library [get_libs -quiet ${design}*] { get_name $library }]
            error "views: the models hold the libraries '$found', not $library"
        }
    }

    # Liberty and LEF ports against the netlist, supplies apart
    set stream [open $out/ports_$corner.tsv w]
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        puts $stream "liberty\t[get_name $pin]\t[get_property $pin direction]"
    }
    foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        puts $stream "lef\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[string tolower [$mterm getSigType]]\t[join [lsort -unique $layers] ,]"
    }
    dict for {name direction} $port_bits { puts $stream "netlist\t$name\t$direction" }
    close $stream

    # One instance in a wrapper with the block's ports
    set wrapper $out/wrapper_$corner.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction width
        puts $stream "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $stream "  $design block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_top
    read_func_constraints
    # With ideal clocks OpenSTA takes the model's clock tree delay back out of its arcs.
    set_propagated_clock [all_clocks]
    report_checks -path_delay min_max -format end -group_path_count 3 > $out/block_$corner.rpt
    write_slacks $out/block_$corner.tsv $port_bits
}
