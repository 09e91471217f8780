# PORT REGISTER BALANCE
# The tree builder balances gated branches coarsely, and in runs/13 it clocked the rx port
# registers 80 ps after the mean of all registers, which the port skew check and the input
# hold repair both paid for. Port registers are moved back towards the mean at the slow
# corner: a late clock gate is taken off the delay buffers that the builder put in front of
# it, a late register is hung on an earlier net of its own gated branch, and an early
# register gets delay buffers on its clock pin. Registers that are not on port paths stay
# where the builder put them.
source $::env(FEC_FLOW)/port_clocks.tcl

set ::balance_corner slow
set balance_target 12e-12
set balance_threshold 25e-12
set balance_loads 4
set balance_cell BUFx2_ASAP7_75t_L
set balance_step 22e-12

proc balance_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    set clock [lindex [dict keys $found] 0]
    return [dict get $found $clock $::balance_corner]
}

proc balance_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    return [$net getFirstOutput]
}

proc balance_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc balance_is_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc balance_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Removes buffers that the moves left without a load, walking up the tree.
proc balance_prune {inst} {
    while {$inst ne "NULL" && [balance_is_buffer $inst]} {
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL"} {
            # The builder's dummy loads go with the buffer that drives nothing else.
            set dummies {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                if {![string match clkload* [[$iterm getInst] getName]]} return
                lappend dummies [$iterm getInst]
            }
            foreach dummy $dummies {
                puts "port balance: removed [$dummy getName]"
                odb::dbInst_destroy $dummy
            }
        }
        set input [balance_input $inst]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        puts "port balance: removed [$inst getName]"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$upstream eq "NULL"} return
        if {[llength [$upstream getITerms]] > 1} return
        set driver [$upstream getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
}

proc balance_offsets {} {
    set registers [port_registers]
    lassign [port_arrivals $registers] ports means
    set offsets [dict create]
    dict for {clock corners} $ports {
        set mean [dict get $means $clock $::balance_corner]
        dict for {pin time} [dict get $corners $::balance_corner] {
            dict set offsets $pin [expr {$time - $mean}]
        }
    }
    return $offsets
}

proc balance_count {counts name} {
    return [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
}

proc balance_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set offsets [balance_offsets]

# LATE GATES
# The gate of each late register, found through the buffers of its branch.
set gate_offsets [dict create]
dict for {pin offset} $offsets {
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set driver [balance_driver [sta::sta_to_db_pin [get_pins $pin]]]
    while {$driver ne "NULL" && [balance_is_buffer [$driver getInst]]} {
        set driver [balance_driver [balance_input [$driver getInst]]]
    }
    if {$driver ne "NULL" && [balance_is_gate [$driver getInst]]} {
        dict lappend gate_offsets [[$driver getInst] getName] $offset
    }
}
dict for {gate_name values} $gate_offsets {
    set late [balance_median $values]
    if {$late <= $balance_target} continue
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set gain 0.0
    while {1} {
        set driver [balance_driver $clock_pin]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set step [expr {[balance_arrival [$buffer getName]/Y] - [balance_arrival [$buffer getName]/A]}]
        if {abs($late - $gain - $step) >= abs($late - $gain)} break
        set upstream [[balance_input $buffer] getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        balance_prune $buffer
        set gain [expr {$gain + $step}]
    }
    puts [format "port balance: gate %s, %d port registers %+.1f ps late, %.1f ps of delay buffers bypassed" \
        $gate_name [llength $values] [expr {$late * 1e12}] [expr {$gain * 1e12}]]
}
estimate_parasitics -placement
set offsets [balance_offsets]

# LATE REGISTERS
# Each moves up its own branch, never past its clock gate, and a net takes a few extra loads
# at most. Registers within the threshold stay, so that the leaves keep their loads.
set added [dict create]
set moved 0
dict for {pin offset} $offsets {
    if {$offset <= $balance_threshold} continue
    set clock_pin [sta::sta_to_db_pin [get_pins $pin]]
    set leaf [balance_driver $clock_pin]
    if {$leaf eq "NULL"} continue
    set wire [expr {[balance_arrival $pin] - [balance_arrival [[$leaf getInst] getName]/Y]}]
    set best ""
    set best_offset $offset
    set driver $leaf
    while {$driver ne "NULL" && [balance_is_buffer [$driver getInst]]} {
        set upstream [balance_driver [balance_input [$driver getInst]]]
        if {$upstream eq "NULL" || ![balance_is_buffer [$upstream getInst]]} break
        set net [$upstream getNet]
        set predicted [expr {$offset - ([balance_arrival $pin] - [balance_arrival [[$upstream getInst] getName]/Y] - $wire)}]
        if {abs($predicted) < abs($best_offset) && [balance_count $added [$net getName]] < $balance_loads} {
            set best $net
            set best_offset $predicted
        }
        set driver $upstream
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr added [$best getName]
    balance_prune [$leaf getInst]
    incr moved
    puts [format "port balance: %s %+.1f ps late, moved to %s (predicted %+.1f ps)" \
        $pin [expr {$offset * 1e12}] [$best getName] [expr {$best_offset * 1e12}]]
}
puts "port balance: $moved late registers moved"
estimate_parasitics -placement
set offsets [balance_offsets]

# EARLY REGISTERS
set early_loads [dict create]
dict for {pin offset} $offsets {
    if {$offset >= -$balance_threshold} continue
    set stages [expr {int(round(-$offset / $balance_step))}]
    if {$stages == 0} continue
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend early_loads [list $net $stages] $pin
}
set early_count 0
dict for {key pins} $early_loads {
    lassign $key net stages
    set early_count [insert_clock_delay $net $pins $stages $balance_cell port_delay $early_count]
    puts "port balance: [llength $pins] early registers on $net behind $stages buffers"
}
puts "port balance: $early_count delay buffers"

estimate_parasitics -placement
port_clock_report
