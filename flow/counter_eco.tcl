# SATURATING COUNTERS ON THE ROUTED DATABASE
# Each core counter gets a force term, high when the sum of the count and the increment
# carries out of 32 bits and the counter is not being cleared, which sets all its flops:
# - the next-state AND2 of bit 31, which ends the adder's longest path, becomes the AO21 of
#   the same width and threshold in its place, with the force term as its third input,
# - every other bit gets an OR2 between its next-state gate and its D pin, placed at the
#   flop.
# No start cell is moved or removed. The new cells are legalized with every start cell
# locked, the nets whose pins changed lose their wires, and the router connects them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set counters 7

proc eco_report {label} {
    puts [format "COUNTER ECO %s: setup SS %.2f ps, hold SS %.2f ps, setup FF %.2f ps, hold FF %.2f ps" $label \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -max] [sta::worst_slack -corner fast -min]]
}
eco_report before

proc eco_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "counter ECO: no register $name" }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "counter ECO: net [$net getName] has no driving cell"
}

# The first cell up from net that is no buffer.
proc eco_root {net} {
    set root [eco_driver $net]
    while {[string match BUF* [[$root getMaster] getName]]} {
        set root [eco_driver [[$root findITerm A] getNet]]
    }
    return $root
}

# FIND THE COUNTERS
# Register k.b is count bit b of counter k, as synthesis names it. Increment bit i of
# counter k is register 3k+i; with one decoder the third bit is constant and gone.
set clear_flop [eco_flop {u_counters.counter_clear$_SDFF_PP0_}]
set clear_low [[$clear_flop findITerm QN] getNet]
set layout [dict create]
for {set k 0} {$k < $counters} {incr k} {
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend flops [eco_flop [format {u_counters.counter\[%d\].count\[%d\]$_SDFF_PP0_} $k $bit]]
    }
    set increment {}
    for {set bit 0} {$bit < 3} {incr bit} {
        set inst [$block findInst [format {u_counters.increment\[%d\]$_SDFF_PP0_} [expr {3 * $k + $bit}]]]
        if {$inst ne "NULL"} { lappend increment $inst }
    }
    if {[llength $increment] < 1 || [llength $increment] > 2} {
        error "counter ECO: counter $k has [llength $increment] increment registers, not 1 or 2"
    }

    # The next-state gates share one net that is low while the counter clears: the AND of
    # counter_clear's QN and the core reset, or a buffer of it. The most shared input net of
    # the D drivers is taken, and must lead back through buffers to that AND.
    set shared [dict create]
    foreach flop $flops {
        foreach iterm [[eco_driver [[$flop findITerm D] getNet]] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict incr shared [[$iterm getNet] getName]
            }
        }
    }
    set enable_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $shared] 0]
    set enable [$block findNet $enable_name]
    set root [eco_root $enable]
    set root_inputs {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend root_inputs [$iterm getNet] }
    }
    if {![string match AND2* [[$root getMaster] getName]] || $clear_low ni $root_inputs} {
        error "counter ECO: counter $k: shared net $enable_name is not the clear enable ([$root getName])"
    }
    # Setup slack at SS of each D pin, in ps, before any change.
    set slacks [lmap flop $flops {
        set pin [get_pins "[$flop getName]/D"]
        expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}
    }]
    puts "counter ECO: counter $k, [llength $increment] increment bits, clear enable $enable_name\
        on [dict get $shared $enable_name] of 32 next-state gates, D slack from\
        [format %.1f [::tcl::mathfunc::min {*}$slacks]] ps"
    dict set layout $k [dict create flops $flops increment $increment enable $enable root $root slacks $slacks]
}

# Fill is taken out and put back after routing. The incremental global route follows every
# change from here on.
remove_fillers
global_route -start_incremental

# NEW CELLS
set new_cells {}
set touched [dict create]
set resized {}

proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "counter ECO: cannot create net $name" }
    return $net
}

proc eco_center {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A cell put at location (legalized later), connected as {pin net ...}. A cell is never
# named like a net, since a Verilog netlist cannot hold both.
proc eco_cell {master_name name location connections} {
    global new_cells touched
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "counter ECO: no cell $master_name" }
    if {[$block findNet $name] ne "NULL"} { error "counter ECO: cell $name would share a net's name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "counter ECO: cannot create $name" }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "counter ECO: $master_name has no pin $pin" }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

# One OR4 level over a list of nets, the last gate taking what is left (OR2 to OR4). Each
# gate goes to the centre of the cells that drive its inputs.
proc eco_or_level {prefix nets} {
    set outputs {}
    set index 0
    for {set start 0} {$start < [llength $nets]} {incr start 4} {
        set group [lrange $nets $start [expr {$start + 3}]]
        if {[llength $group] < 2} { error "counter ECO: $prefix leaves one net alone" }
        set output [eco_net ${prefix}_$index]
        set connections {}
        foreach pin {A B C D} net $group {
            if {$net ne ""} { lappend connections $pin $net }
        }
        set drivers [lmap net $group { eco_driver $net }]
        set master [dict get {2 OR2x2 3 OR3x1 4 OR4x1} [llength $group]]_ASAP7_75t_R
        eco_cell $master ${prefix}_or$index [eco_center $drivers] [concat $connections Y $output]
        lappend outputs $output
        incr index
    }
    return $outputs
}

dict for {k entry} $layout {
    dict with entry {}
    set prefix counter${k}_saturate
    set count_low [lmap flop $flops { [$flop findITerm QN] getNet }]
    set increment_low [lmap flop $increment { [$flop findITerm QN] getNet }]
    set middle [eco_center $flops]

    # ALL ONES
    # The count's QN bits are ORed in two levels: the upper bits are all ones when every OR
    # output is low. With one increment bit the carry needs all 32 bits at one; with two,
    # bits 31 to 2 at one and a carry out of the two low bits.
    if {[llength $increment] == 1} {
        set upper $count_low
    } else {
        set upper [lrange $count_low 2 end]
    }
    set level [eco_or_level ${prefix}_ones $upper]
    set level [eco_or_level ${prefix}_group $level]
    if {[llength $level] != 2} { error "counter ECO: counter $k groups into [llength $level] nets" }

    # LOW BITS
    # The carry of count[1:0] + increment[1:0] is the majority of count[1], increment[1]
    # and count[0] & increment[0], so with every input inverted its inverse is
    # MAJ(count[1]_n, increment[1]_n, count[0]_n | increment[0]_n).
    if {[llength $increment] == 1} {
        set low_carry_n [lindex $increment_low 0]
    } else {
        set low_flops [list [lindex $flops 0] [lindex $flops 1] {*}$increment]
        set either_low_n [eco_net ${prefix}_low_n]
        eco_cell OR2x2_ASAP7_75t_R ${prefix}_low_or [eco_center $low_flops] \
            [list A [lindex $count_low 0] B [lindex $increment_low 0] Y $either_low_n]
        set low_carry_n [eco_net ${prefix}_carry_n]
        eco_cell MAJx2_ASAP7_75t_R ${prefix}_carry_maj [eco_center $low_flops] \
            [list A [lindex $count_low 1] B [lindex $increment_low 1] C $either_low_n Y $low_carry_n]
    }

    # FORCE
    # The increment register's QN starts the adder's carry chain, so with one increment bit
    # the NOR3 that it now feeds stands at that register: at the counter's middle, the
    # longer wire slowed the chain by 25 to 33 ps (trial on release 1.0.1's database).
    set carry [eco_net ${prefix}_carry_out]
    set place [expr {[llength $increment] == 1 ? [[lindex $increment 0] getLocation] : $middle}]
    eco_cell NOR3x1_ASAP7_75t_R ${prefix}_carry_nor $place \
        [list A [lindex $level 0] B [lindex $level 1] C $low_carry_n Y $carry]
    set force [eco_net ${prefix}_force]
    eco_cell AND2x6_ASAP7_75t_R ${prefix}_force_and $middle [list A $carry B $enable Y $force]

    # NEXT STATE OF BIT 31
    # Its AND2 of the clear enable and the sum becomes an AO21 (A1 A2 + B) in place.
    set flop [lindex $flops 31]
    set gate [eco_driver [[$flop findITerm D] getNet]]
    if {![regexp {^AND2x2_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> flavour]} {
        error "counter ECO: counter $k bit 31 is driven by [[$gate getMaster] getName], not an AND2x2"
    }
    if {[eco_root [[$gate findITerm A] getNet]] ne $root && [eco_root [[$gate findITerm B] getNet]] ne $root} {
        error "counter ECO: counter $k bit 31: [$gate getName] does not take the clear enable"
    }
    set master [$db findMaster AO21x1_ASAP7_75t_$flavour]
    if {[$master getWidth] != [[$gate getMaster] getWidth]} { error "counter ECO: AO21x1 is not AND2x2's width" }
    # The pins differ, so the cell is made again under its name, in its place.
    set nets [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet] [[$gate findITerm Y] getNet]]
    set name [$gate getName]
    set location [$gate getLocation]
    set orient [$gate getOrient]
    set status [$gate getPlacementStatus]
    odb::dbInst_destroy $gate
    set gate [odb::dbInst_create $block $master $name]
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus $status
    foreach pin {A1 A2 Y} net $nets {
        [$gate findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    [$gate findITerm B] connect $force
    lappend resized $name

    # NEXT STATE OF BITS 0 TO 30
    # An OR2 at the flop, SLVT where the bit had less than 100 ps of setup slack at SS.
    for {set bit 0} {$bit < 31} {incr bit} {
        set flop [lindex $flops $bit]
        set d_pin [$flop findITerm D]
        set old [$d_pin getNet]
        set slack [lindex $slacks $bit]
        set flavour [expr {$slack < 100.0 ? "SL" : "R"}]
        set new [eco_net ${prefix}_next_$bit]
        $d_pin disconnect
        $d_pin connect $new
        dict set touched [$old getName] $old
        eco_cell OR2x2_ASAP7_75t_$flavour ${prefix}_bit$bit [$flop getLocation] [list A $old B $force Y $new]
    }
}
puts "counter ECO: [llength $new_cells] cells added, [llength $resized] cells changed in place,\
    [dict size $touched] nets with new or changed pins"

# PLACEMENT
# Every start cell is locked, so the legalizer moves only the new cells, to free sites near
# where they were put.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "counter ECO: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# ROUTING
# The changed nets lose their wires; the incremental global route gives them guides and
# the detailed route connects them, leaving routed nets as they are where it can.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The detailed router routes every net that has a guide, so only the changed nets keep
# theirs; the others stay as routed and are obstacles to it.
set held 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    $net clearGuides
    incr held
}
puts "counter ECO: guides cleared on $held routed nets"
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
