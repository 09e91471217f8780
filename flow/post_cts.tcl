# SRAM CLOCK PINS
# FEC_SRAM_CLOCK chooses the leaf net that each pin joins:
# gate: the nearest leaf buffer named after its clock. These mostly feed the clock
#   gates, so the SRAMs are clocked about 250 ps before the flops (runs/09).
# address: the leaf net that clocks most of the flops driving the pin's address
#   port, so that the SRAM and its address registers share a branch.
set block [ord::get_db_block]
set sram_groups [dict create]
set sram_mode [expr {[info exists ::env(FEC_SRAM_CLOCK)] ? $::env(FEC_SRAM_CLOCK) : "gate"}]

proc sram_nearest_leaf {block iterm root} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        # Only leaves of the root's own tree: a pattern with a wildcard also took leaves of
        # gated nets whose names end in _clk, and clocked 8 of 12 SRAM pins through other
        # units' clock gates in runs/12 (sign-off's equivalence check found them).
        if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> leaf_root] || $leaf_root ne $root} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[$best findITerm Y] getNet]
}

# Flops are found backwards from the address pins, through at most six cells.
proc sram_address_leaf {iterm} {
    set inst [$iterm getInst]
    set prefix [dict get {clk addr_in rclk raddr_in wclk waddr_in} [[$iterm getMTerm] getName]]
    set nets {}
    foreach pin [$inst getITerms] {
        if {[string match "${prefix}*" [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    set counts [dict create]
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            if {[[$cell getMaster] isSequential]} {
                set clock [[$cell findITerm CLK] getNet]
                if {$clock ne "NULL"} {
                    dict incr counts [$clock getName]
                }
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    return $best
}

# A leaf net must reach the root through buffers and inverters alone, never a clock gate.
proc sram_check_ungated {net root} {
    set name [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        set input [[$driver getInst] findITerm A]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            error "post_cts: SRAM leaf $name reaches [[$driver getInst] getName] ([$master getName]) before $root"
        }
        set net [$input getNet]
    }
    error "post_cts: SRAM leaf $name does not reach $root"
}

foreach {iterm root} $::sram_clock_pins {
    set leaf_net NULL
    if {$sram_mode eq "address"} {
        set name [sram_address_leaf $iterm]
        if {$name ne ""} {
            set leaf_net [$block findNet $name]
        }
    }
    if {$leaf_net eq "NULL"} {
        set leaf_net [sram_nearest_leaf $block $iterm $root]
    }
    sram_check_ungated $leaf_net $root
    $iterm connect $leaf_net
    dict lappend sram_groups [list [[$iterm getInst] getName] [$leaf_net getName]] [[$iterm getMTerm] getName]
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName] ($sram_mode)"
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin loads 25 fF. Hung straight on a leaf, the 100 fF of both syndrome
# macros gave the decoder's pipeline gate on the same leaf a 218 ps edge once routed, and
# its branch came 33 ps later against the mean than placement parasitics had shown
# (runs/21). Each macro therefore gets a buffer of its own at its clock pins.
set sram_buffer 0
estimate_parasitics -placement
dict for {key pin_names} $sram_groups {
    lassign $key inst_name net_name
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach pin_name $pin_names {
        lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        lappend pins [get_pins [string map {\\ {}} $inst_name]/$pin_name]
    }
    set location [list [expr {$sum_x / [llength $pin_names] / 1000.0}] [expr {$sum_y / [llength $pin_names] / 1000.0}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [list $net_name]] -load_pins $pins \
        -location $location -buffer_name clkbuf_sram_$sram_buffer -net_name clknet_sram_$sram_buffer
    puts "clkbuf_sram_$sram_buffer on $net_name drives $inst_name ($pin_names)"
    incr sram_buffer
}

# REGISTERS ON TRUNK NETS (flow/clock_slew.tcl)
source $::env(FEC_FLOW)/clock_slew.tcl
estimate_parasitics -placement
clock_slew_move

# PORT BUDGETS
# The port delays refer to the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FEC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

source $::env(FEC_FLOW)/port_balance.tcl
source $::env(FEC_SDC_FILE)
estimate_parasitics -placement
source $::env(FEC_FLOW)/useful_skew.tcl

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
