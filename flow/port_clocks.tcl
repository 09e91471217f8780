# PORT REGISTERS
# The port budgets refer to the clock's arrival at the registers behind each interface, so
# their insertion delay and its spread are reported for rx, tx and the AHB bus. A register
# counts when the port reaches its D pin, or its output reaches the port, through at most
# four buffers, inverters or gates.
proc port_flops {block pattern direction} {
    set flops [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                if {$direction eq "in"} {
                    set cells {}
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} { lappend cells $iterm }
                    }
                } else {
                    set driver [$net getFirstOutput]
                    set cells [expr {$driver eq "NULL" ? {} : [list $driver]}]
                }
                foreach iterm $cells {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        dict set flops [$inst getName] 1
                        continue
                    }
                    if {[$inst isBlock]} continue
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $flops]
}

proc clock_arrival {flop} {
    set pin [get_pins -quiet $flop/CLK]
    if {$pin eq ""} {
        return ""
    }
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -digits 1 -group_path_count 1
    set text [sta::redirect_string_end]
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> latency]} {
        return $latency
    }
    return ""
}

set block [ord::get_db_block]
foreach {group pattern direction} {rx_in rx_* in tx_out tx_* out ahb_in ahb_* in ahb_out ahb_* out} {
    set latencies {}
    foreach flop [port_flops $block $pattern $direction] {
        set latency [clock_arrival $flop]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    if {[llength $latencies] == 0} {
        puts "PORT CLOCKS $group: no registers found"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "PORT CLOCKS %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $group [llength $latencies] $low $high $mean [expr {$high - $low}]]
}
