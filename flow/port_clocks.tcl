# PORT REGISTERS
# The port budgets count from the mean clock arrival over all of a clock's registers, and a
# register on a port path may lie at most 5% of the period from that mean at every corner.
# Port registers are found by the timer: the registers that the data inputs reach, and
# those that reach an output. The reset, scan enable and test mode are held in func mode.
if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}
set ::port_skip_inputs {clk hclk rst_n scan_en test_mode}
set ::port_tolerance 0.05

proc port_registers {} {
    global port_skip_inputs
    set inputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input" && $name ni $port_skip_inputs} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} { dict set registers [get_full_name $clock_pin] in }
    }
    foreach pin [get_fanin -to [get_ports * -filter "direction==output"] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} { dict set registers [get_full_name $clock_pin] out }
    }
    return $registers
}

# {clock {corner {pin seconds}}} for the port registers, and {clock {corner mean}} over
# every register, both as the SDC's mean arrival takes them.
proc port_arrivals {registers} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set ports [dict create]
    set means [dict create]
    dict for {clock pins} $latencies {
        set sums [dict create]
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            dict for {corner time} $corners {
                if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
                dict set sums $corner [expr {[dict get $sums $corner] + $time}]
                if {[dict exists $registers $name]} {
                    dict set ports $clock $corner $name $time
                }
            }
        }
        dict for {corner sum} $sums {
            dict set means $clock $corner [expr {$sum / [dict size $pins]}]
        }
    }
    return [list $ports $means]
}

proc port_clock_report {{stop 0}} {
    global port_tolerance
    set registers [port_registers]
    lassign [port_arrivals $registers] ports means
    set failed 0
    dict for {clock corners} $ports {
        set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]
        set limit [expr {$port_tolerance * $period}]
        dict for {corner pins} $corners {
            set mean [dict get $means $clock $corner]
            set over 0
            set worst 0.0
            set worst_pin ""
            set low 1.0
            set high -1.0
            dict for {pin time} $pins {
                set offset [expr {$time - $mean}]
                set low [expr {min($low, $offset)}]
                set high [expr {max($high, $offset)}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin $pin
                }
                if {abs($offset) > $limit} { incr over }
            }
            puts [format "PORT CLOCKS %s %s: %d registers, mean of all registers %.1f ps, port registers %+.1f to %+.1f ps, worst %s, %d over %.1f ps" \
                $clock $corner [dict size $pins] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
                $worst_pin $over [expr {$limit * 1e12}]]
            if {$over > 0} { set failed 1 }
        }
    }
    if {[dict size $ports] == 0} {
        error "port_clocks: no port register has a propagated clock arrival"
    }
    if {$stop && $failed} {
        error "port_clocks: port registers lie more than [expr {$port_tolerance * 100}]% of the period from the mean"
    }
}

# Chains of delay buffers in front of a group of clock pins. Returns the next free index
# of the buffer names.
# Each stage goes in between the last one and the pins, so the last stage drives the
# pins: it is last_cell where one is given.
proc insert_clock_delay {net pins stages cell prefix index {last_cell ""}} {
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer ${prefix}_$index
        set stage_cell [expr {$stage == $stages - 1 && $last_cell ne "" ? $last_cell : $cell}]
        insert_buffer -buffer_cell $stage_cell -net $net -load_pins $pins -buffer_name $buffer -net_name ${buffer}_net
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        incr index
    }
    return $index
}

# Buffers between each coded input and its first register, which hold repair adds when the
# port registers are clocked late.
proc port_input_buffers {pattern} {
    set counts {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set count 0
        set net [$bterm getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
            incr count
            set net [$output getNet]
        }
        lappend counts $count
    }
    puts [format "PORT BUFFERS %s: %d inputs, %d buffers in front of their first gate or register" \
        $pattern [llength $counts] [tcl::mathop::+ 0 {*}$counts]]
}
