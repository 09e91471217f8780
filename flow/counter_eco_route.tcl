# Routes the nets that kept their guides in 6_eco_grt.odb, then fills.
# The router writes back the wires of nets with a non-default rule even when it does not
# route them: in runs/19 and in a trial of this stage the clock nets came back with their
# shapes unchanged but their TAPER marks gone, and their rule's double spacing showed as
# markers against wiring that the sign-off rules pass. Held nets with a rule therefore lose
# it for the route and get it back after it, and each keeps a copy of its wires; where the
# router gave a held net the same shapes, the copy takes the place of what it wrote. Held
# nets whose shapes changed are reported.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_start.sdc
set block [ord::get_db_block]

# A net's wiring as its length and opcode count; for a net with a non-default rule, every
# opcode with its point, so that a lost rule mark shows too.
proc wire_mark {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set mark [list [$wire length] [$wire count]]
    if {[$net getNonDefaultRule] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            lappend mark $op
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_PATH} {
                lappend mark [$decoder getPoint]
            }
        }
    }
    return $mark
}

# The shapes of a wire: layers, points and vias, without rule marks.
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
            $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            lappend shapes path [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend shapes [$decoder getPoint]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend shapes [$decoder getPoint_ext]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend shapes via [[$decoder getVia] getName]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend shapes via [[$decoder getTechVia] getName]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lappend shapes rect
        }
    }
    return $shapes
}

set routed 0
set rules [dict create]
set marks [dict create]
set copies [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getGuides]] > 0} {
        incr routed
        continue
    }
    dict set marks [$net getName] [wire_mark $net]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            # The copy is made on a net of its own and taken off it, so that no router sees it.
            set holder [odb::dbNet_create $block counter_eco_hold]
            set copy [odb::dbWire_create $holder]
            $copy append $wire
            $copy detach
            odb::dbNet_destroy $holder
            dict set copies [$net getName] $copy
        }
    }
}
puts "counter ECO: $routed nets with guides to route, [dict size $marks] held,\
    [dict size $rules] of them without their non-default rule for the route"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
set restored 0
set changed {}
dict for {name mark} $marks {
    set net [$block findNet $name]
    if {[wire_mark $net] eq $mark} {
        if {[dict exists $copies $name]} { odb::dbWire_destroy [dict get $copies $name] }
        continue
    }
    if {[dict exists $copies $name]} {
        set copy [dict get $copies $name]
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
            odb::dbWire_destroy $wire
            $copy attach $net
            incr restored
            continue
        }
        odb::dbWire_destroy $copy
    }
    lappend changed $name
}
puts "counter ECO: $restored held nets with a rule given back their own wires (same shapes);\
    [llength $changed] held nets with changed wires: [lrange $changed 0 19]"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
