# SATURATING COUNTERS ON THE ROUTED DATABASE
# Each core counter gets a force term, high when the sum of the count and the increment
# carries out of 32 bits and the counter is not being cleared, and each of its 32 flops an
# OR2 between the existing next-state logic and its D pin. No start cell is moved, resized
# or removed. The new cells are legalized with every start cell locked, the nets whose pins
# changed lose their wires, and the router connects them again.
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
    set root [eco_driver $enable]
    while {[string match BUF* [[$root getMaster] getName]]} {
        set root [eco_driver [[$root findITerm A] getNet]]
    }
    set root_inputs {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend root_inputs [$iterm getNet] }
    }
    if {![string match AND2* [[$root getMaster] getName]] || $clear_low ni $root_inputs} {
        error "counter ECO: counter $k: shared net $enable_name is not the clear enable ([$root getName])"
    }
    puts "counter ECO: counter $k, [llength $increment] increment bits, clear enable $enable_name\
        on [dict get $shared $enable_name] of 32 next-state gates"
    dict set layout $k [dict create flops $flops increment $increment enable $enable]
}

# Fill is taken out and put back after routing. The incremental global route follows every
# change from here on.
remove_fillers
global_route -start_incremental

# NEW CELLS
set new_cells {}
set touched [dict create]

proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "counter ECO: cannot create net $name" }
    return $net
}

# A cell at the mean of the pins it joins, connected as {pin net ...}.
proc eco_cell {master_name name connections} {
    global new_cells touched
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "counter ECO: no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "counter ECO: cannot create $name" }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "counter ECO: $master_name has no pin $pin" }
        foreach other [$net getITerms] {
            set location [[$other getInst] getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
            incr count
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    if {$count == 0} { error "counter ECO: $name joins no placed pin" }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

# One OR4 level over a list of nets, the last gate taking what is left (OR2 to OR4).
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
        set master [dict get {2 OR2x2 3 OR3x1 4 OR4x1} [llength $group]]_ASAP7_75t_R
        eco_cell $master ${prefix}_or$index [concat $connections Y $output]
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
        set either_low_n [eco_net ${prefix}_low_n]
        eco_cell OR2x2_ASAP7_75t_R ${prefix}_low_or [list A [lindex $count_low 0] B [lindex $increment_low 0] Y $either_low_n]
        set low_carry_n [eco_net ${prefix}_carry_n]
        eco_cell MAJx2_ASAP7_75t_R ${prefix}_carry [list A [lindex $count_low 1] B [lindex $increment_low 1] \
            C $either_low_n Y $low_carry_n]
    }

    # FORCE
    set carry [eco_net ${prefix}_carry_out]
    eco_cell NOR3x1_ASAP7_75t_R ${prefix}_carry_out [list A [lindex $level 0] B [lindex $level 1] C $low_carry_n Y $carry]
    set force [eco_net ${prefix}_force]
    eco_cell AND2x6_ASAP7_75t_R ${prefix}_force [list A $carry B $enable Y $force]

    # NEXT STATE
    # The adder's path into the upper count bits had 22 ps at SS in run 17, so the OR2 in
    # front of each D pin is SLVT.
    set bit 0
    foreach flop $flops {
        set d_pin [$flop findITerm D]
        set old [$d_pin getNet]
        set new [eco_net ${prefix}_next_$bit]
        $d_pin disconnect
        $d_pin connect $new
        dict set touched [$old getName] $old
        eco_cell OR2x2_ASAP7_75t_SL ${prefix}_bit$bit [list A $old B $force Y $new]
        incr bit
    }
}
puts "counter ECO: [llength $new_cells] cells added, [dict size $touched] nets with new or changed pins"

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
