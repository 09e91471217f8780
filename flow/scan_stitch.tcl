# SCAN CHAINS
# Run after global placement. The flops that scan_swap.tcl made scan flops are grouped by the
# port behind their clock, then by the clock gate nearest to them, and cut into 15 chains on
# clk and one on hclk. The gate groups follow each other along a Hilbert curve through their
# centres, and the flops of a group follow it too. Flops behind one gate share a branch of
# the clock tree, so a chain crosses from one branch to another only between groups, and the
# shift paths need few hold buffers. SDFHx1 has only QN, so every stage inverts, and the chain
# file records the parity.

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

proc scan_is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} {
        return [list pin $iterm]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

# Returns the clock port and whether an odd number of inverters lies on the way.
proc scan_clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [scan_driver $net] kind object
        if {$kind eq "port"} {
            return [list [$object getName] $inverted]
        }
        if {$kind ne "pin"} break
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[scan_is_inverter $inst]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

# The clock gate nearest to a flop on its clock's way to the port, or "free" for none.
proc scan_clock_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [scan_driver $net] kind object
        if {$kind ne "pin"} break
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {![scan_is_buffer $inst] && ![scan_is_inverter $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return free
}

# The flop whose output reaches this net through buffers and inverters only.
proc scan_source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        lassign [scan_driver $net] kind object
        if {$kind ne "pin"} break
        set inst [$object getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![scan_is_buffer $inst] && ![scan_is_inverter $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Flops whose D pin this net reaches through buffers and inverters only.
proc scan_sink_flops {net} {
    set flops {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend flops $inst
                    }
                } elseif {[scan_is_buffer $inst] || [scan_is_inverter $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return $flops
}

proc scan_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_hilbert {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_ports {clk {0 15} hclk {15 1}}

# CLOCK DOMAINS
set domain [dict create]
set flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root inverted
    if {![dict exists $chain_ports $root] || $inverted} {
        lappend unclocked "[$inst getName] ($root inverted $inverted)"
        continue
    }
    dict set domain [$inst getName] $root
    lappend flops $inst
}
if {[llength $unclocked] > 0} {
    foreach entry [lrange $unclocked 0 19] {
        puts "scan_stitch: no chain clock for $entry"
    }
    error "scan_stitch: [llength $unclocked] scan flops have no rising clk or hclk edge"
}

# SYNCHRONIZERS
# A flop fed straight from a flop of the other domain is a synchronizer's first stage. It is
# kept just ahead of its second stage, so its output feeds only that flop and no chain ends on it.
# Such a flop without a single second stage (a capture register) is only kept off the chain end.
set second_of [dict create]
set first_stages [dict create]
set lone_first {}
foreach inst $flops {
    set name [$inst getName]
    set source [scan_source_flop [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} continue
    set source_root [lindex [scan_clock_root [[$source findITerm CLK] getNet]] 0]
    if {$source_root eq [dict get $domain $name]} continue
    dict set first_stages $name 1
    set output [[$inst findITerm QN] getNet]
    set seconds {}
    if {$output ne "NULL"} {
        foreach sink [scan_sink_flops $output] {
            set sink_name [$sink getName]
            if {[dict exists $domain $sink_name] && [dict get $domain $sink_name] eq [dict get $domain $name]} {
                lappend seconds $sink
            }
        }
    }
    if {[llength $seconds] == 1} {
        dict set second_of $name [lindex $seconds 0]
    } else {
        lappend lone_first $name
    }
}
puts "scan_stitch: [dict size $second_of] synchronizers, [llength $lone_first] other flops fed from the other domain"

# ORDER
set die [$block getDieArea]
set span [expr {max([$die xMax] - [$die xMin], [$die yMax] - [$die yMin])}]
set order 12
set scale [expr {((1 << $order) - 1.0) / $span}]
set paired [dict create]
dict for {first second} $second_of {
    set second_name [$second getName]
    if {[dict exists $second_of $second_name]} {
        error "scan_stitch: $second_name is both a second and a first stage"
    }
    dict set paired $second_name 1
}
# ORFS sources hooks inside a procedure, so the curve's settings are kept in the global namespace.
set ::scan_curve [list $order $scale [$die xMin] [$die yMin]]
proc scan_key {x y} {
    lassign $::scan_curve order scale x0 y0
    scan_hilbert $order [expr {int(($x - $x0) * $scale)}] [expr {int(($y - $y0) * $scale)}]
}
set groups [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name] && ![dict exists $second_of $name]} continue
    set members [list $inst]
    if {[dict exists $second_of $name]} {
        lappend members [dict get $second_of $name]
    }
    lassign [scan_center [$inst getBBox]] x y
    set group [list [dict get $domain $name] [scan_clock_gate [[$inst findITerm CLK] getNet]]]
    dict lappend groups $group [list [scan_key $x $y] $members $x $y]
}
set units [dict create clk {} hclk {}]
set group_count [dict create clk 0 hclk 0]
set group_index 0
dict for {group entries} $groups {
    incr group_index
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set count [llength $entries]
    # The group's index breaks a tie between two groups with one centre.
    set group_key [expr {[scan_key [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] * 10000 + $group_index}]
    set clock [lindex $group 0]
    dict incr group_count $clock
    foreach entry $entries {
        dict lappend units $clock [list [list $group_key [lindex $entry 0]] [lindex $entry 1]]
    }
}
dict for {clock count} $group_count {
    puts "scan_stitch: $count gate groups on $clock"
}

# CHAINS
# Units sort by their group's key, then by their own.
proc scan_compare {a b} {
    lassign [lindex $a 0] group_a key_a
    lassign [lindex $b 0] group_b key_b
    if {$group_a != $group_b} {
        return [expr {$group_a < $group_b ? -1 : 1}]
    }
    expr {$key_a < $key_b ? -1 : ($key_a > $key_b ? 1 : 0)}
}
set chains {}
dict for {clock ports} $chain_ports {
    lassign $ports first_chain count
    set sorted [lsort -command scan_compare [dict get $units $clock]]
    set total 0
    foreach unit $sorted {
        incr total [llength [lindex $unit 1]]
    }
    set chain $first_chain
    set segment {}
    set done 0
    foreach unit $sorted {
        lappend segment [lindex $unit 1]
        incr done [llength [lindex $unit 1]]
        set target [expr {round(double($total) * ($chain - $first_chain + 1) / $count)}]
        if {$done >= $target && $chain < $first_chain + $count - 1} {
            lappend chains [list $chain $clock $segment]
            incr chain
            set segment {}
        }
    }
    lappend chains [list $chain $clock $segment]
}

# STITCH
# A port buffer goes on the nearest point of the core to its pin; legalization finds its row.
set ::core_box [$block getCoreArea]
proc scan_place_at_port {buffer place} {
    global core_box
    lassign $place x y
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - $width)}]
    set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
set results $::env(RESULTS_DIR)
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain domain scan_in scan_out length, then position, QN inversions from scan_in (parity), flop"
set total_flops 0
foreach entry $chains {
    lassign $entry chain clock segment
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    if {[llength $segment] == 0} {
        error "scan_stitch: chain $chain is empty"
    }

    # Start the chain at the end nearer to its scan_in pin.
    set in_place [scan_center [$in_port getBBox]]
    set out_place [scan_center [$out_port getBBox]]
    set head [scan_center [[lindex $segment 0 0] getBBox]]
    set tail [scan_center [[lindex $segment end end] getBBox]]
    set forward [expr {[scan_distance $in_place $head] + [scan_distance $tail $out_place]}]
    set backward [expr {[scan_distance $in_place $tail] + [scan_distance $head $out_place]}]
    if {$backward < $forward} {
        set segment [lreverse $segment]
    }
    # Capture registers fed from the other domain lie together, so the last unit that
    # ends on no first stage is moved to the end, past all of them.
    for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
        if {![dict exists $first_stages [[lindex $segment $last end] getName]]} break
    }
    set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]
    set chain_flops [concat {*}$segment]
    if {[dict exists $first_stages [[lindex $chain_flops end] getName]]} {
        error "scan_stitch: chain $chain ends on the synchronizer stage [[lindex $chain_flops end] getName]"
    }

    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    set loads [$previous getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        set buffered [[[lindex $loads 0] getInst] findITerm Y]
        if {[$buffered getNet] ne "NULL"} {
            set previous [$buffered getNet]
        }
    } else {
        # The RTL leaves scan_in unread, so buffer_ports gave it no buffer before the
        # chains existed: the chain gets one beside the port (runs/12: four scan inputs met
        # a flop directly).
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
        scan_place_at_port $buffer $in_place
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $previous
    }

    puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $chain_flops]"
    set position 0
    set place $in_place
    set wire 0
    foreach flop $chain_flops {
        set next [scan_center [$flop getBBox]]
        incr wire [scan_distance $place $next]
        set place $next
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        # Keep the buffer tree that placement has built on scan_en.
        set enable [$flop findITerm SE]
        if {[scan_clock_root [$enable getNet]] ne {scan_en 0}} {
            $enable disconnect
            $enable connect $scan_enable
        }
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$flop findITerm QN] connect $previous
        }
        puts $chain_file "$position [expr {$position % 2 ? "even" : "odd"}] [$flop getName]"
        incr position
    }
    incr total_flops $position

    # The RTL ties scan_out low: hand the port's driver over to the chain's last QN.
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_stitch: scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
        }
    }
    lassign [scan_driver $out_net] kind driver
    if {$kind eq "pin" && [scan_is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
    } else {
        if {$kind eq "pin"} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set flavour [lindex [split [[[lindex $chain_flops end] getMaster] getName] _] end]
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
        set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
        # Beside the port, so that the buffer drives the port's load over a short wire
        # (runs/12: placed at the last flop, two missed the 320 ps slew limit). Repair
        # buffers the wire from the last flop.
        scan_place_at_port $buffer $out_place
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    }
    incr wire [scan_distance $place $out_place]
    set parity [expr {[llength $chain_flops] % 2 ? "odd" : "even"}]
    set microns [expr {round(double($wire) / [$block getDbUnitsPerMicron])}]
    puts "scan_stitch: chain $chain on $clock, [llength $chain_flops] flops, $parity inversions to scan_out, $microns um"
}
close $chain_file

if {$total_flops != [llength $flops]} {
    error "scan_stitch: $total_flops flops stitched of [llength $flops]"
}
puts "scan_stitch: [llength $flops] flops in [llength $chains] chains, written to $results/scan_chains.txt"
