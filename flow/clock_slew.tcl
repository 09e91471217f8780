# REGISTERS ON TRUNK NETS
# The tree builder leaves a few registers on the upper nets of a tree, whose wire spans
# the branch. In runs/15 six register clock pins had 70 to 125 ps of slew at SS with
# placement parasitics, where nearly all others have under 48 ps, and five of them missed
# the sign-off's 60 ps clock slew limit at TT once routed. They are ungated registers on
# a net that otherwise drives clock gates, so there is no ungated leaf below it to move
# them to.
set ::clock_slew_limit 60.0

# Register clock pins over the limit at SS, as {pin slew}.
proc clock_slew_over {} {
    set over {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin direction] ne "input"} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $::clock_slew_limit} { lappend over [list [get_full_name $pin] $slew] }
    }
    return $over
}

# Registers over the limit on one net, in groups that lie within a few microns of their
# first member: each group gets a clock buffer of its own, placed at its centre, so that
# the net's long wire drives one pin instead of several. Clock gates are left alone: the
# sign-off's slew limit is on the registers' clock pins.
set ::clock_slew_cell BUFx12_ASAP7_75t_L
set ::clock_slew_group 15.0

proc clock_slew_move {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach entry [clock_slew_over] {
        lassign $entry pin_name slew
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set net [[$iterm getNet] getName]
        set placed 0
        if {[dict exists $groups $net]} {
            set list [dict get $groups $net]
            for {set i 0} {$i < [llength $list]} {incr i} {
                lassign [lindex $list $i] first_x first_y pins
                if {abs($x - $first_x) + abs($y - $first_y) <= $::clock_slew_group * $dbu} {
                    lset list $i [list $first_x $first_y [concat $pins [list $pin_name]]]
                    dict set groups $net $list
                    set placed 1
                    break
                }
            }
        }
        if {!$placed} { dict lappend groups $net [list $x $y [list $pin_name]] }
        puts [format "clock slew: %s at %.1f ps on %s" $pin_name $slew $net]
    }
    set count 0
    dict for {net list} $groups {
        foreach group $list {
            lassign $group first_x first_y pins
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set name clock_slew_$count
            insert_buffer -buffer_cell $::clock_slew_cell -net $net -load_pins $pins \
                -buffer_name $name -net_name ${name}_net
            # The buffer, found from its loads, since insert_buffer may add to the name.
            set buffer [[[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getFirstOutput] getInst]
            $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            incr count
            puts "clock slew: [$buffer getName] drives [llength $pins] registers of $net"
        }
    }
    puts "clock slew: $count clock buffers for registers over $::clock_slew_limit ps"
}

# The registers still over the limit; with stop set, an error if any.
proc clock_slew_report {{stop 0}} {
    set over [clock_slew_over]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        puts [format "CLOCK SLEW over %.1f ps at SS: %s %.1f ps" $::clock_slew_limit {*}$entry]
    }
    puts "CLOCK SLEW: [llength $over] clock pins over $::clock_slew_limit ps at SS"
    if {$stop && [llength $over] > 0} {
        error "clock_slew: [llength $over] clock pins over $::clock_slew_limit ps at SS"
    }
}
