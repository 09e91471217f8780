# ROUTER PATCHES THAT TOUCH THE SUPPLY GRID
# The detailed router adds small rectangles (patches) to its wires for its own rules. One in
# run 15 ended exactly on the M4 pad of a supply via stack, touching it at a corner, which
# the router did not count as a violation and the GDS joins into a short. Such a patch
# is dropped here: each routed statement of a signal net that is a patch and touches a
# shape of VDD or VSS on its layer. The net's wire is written anew from its other
# statements, which are read from the database's own DEF, and the new wire is read back
# and compared with them. Anything in a statement that this script does not know
# stops it.
# Runs on the routed, filled database ahead of the threshold ECO, and writes it in place
# (6_1_fill_pre_vt.odb, which the threshold ECO starts from); a rerun finds nothing more.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if {![file exists $results/6_1_fill_pre_vt.odb]} {
    file copy $results/6_1_fill.odb $results/6_1_fill_pre_vt.odb
}
read_db $results/6_1_fill_pre_vt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bucket 2000

# SUPPLY SHAPES, by layer and by 2 um column
set supply [dict create]
proc touch_add {layer x1 y1 x2 y2} {
    global supply bucket
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
        dict lappend supply [list $layer $column] [list $x1 $y1 $x2 $y2]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                # The via's origin, from its box here and its own bounding box.
                set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    touch_add [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
                }
            } else {
                touch_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ROUTED STATEMENTS OF EACH SIGNAL NET, from the database's DEF
set def_file $results/route_touch.def
write_def $def_file
set source [open $def_file]
set units 0
set section ""
set nets [dict create]
set name ""
set text ""
while {[gets $source line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {[regexp {^END NETS} $line]} break
    if {$section ne "nets"} continue
    if {[regexp {^\s*- (\S+)} $line -> next]} {
        set name $next
        set text ""
    }
    append text " " $line
    if {[regexp {;\s*$} $line]} {
        dict set nets $name $text
        set name ""
    }
}
close $source
file delete $def_file
if {$units != [$block getDefUnits]} {
    error "route_touch: DEF units $units differ from the database's [$block getDefUnits]"
}
if {[dict size $nets] == 0} { error "route_touch: no nets read from the DEF" }

# Routed statements of one net: each a list of layer, points and an optional via or
# patch, as the DEF gives them.
proc touch_statements {name text} {
    set index [string first "+ ROUTED " $text]
    if {$index < 0} { return {} }
    set body [string range $text [expr {$index + 9}] end]
    set body [string trimright [string trim $body] ";"]
    if {[regexp {\+ } $body]} { error "route_touch: net $name has more after its routing: $body" }
    set statements {}
    foreach chunk [split [string map [list " NEW " \x01] " $body"] \x01] {
        set chunk [string trim $chunk]
        if {$chunk eq ""} continue
        lappend statements [touch_parse $name $chunk]
    }
    return $statements
}

# {layer points end}: points as {x y} or {x y ext}, end as {} or {via NAME} or
# {rect dx1 dy1 dx2 dy2}.
proc touch_parse {name chunk} {
    global tech
    set tokens [regexp -all -inline {\S+} $chunk]
    set layer [lindex $tokens 0]
    if {[$tech findLayer $layer] eq "NULL"} { error "route_touch: net $name, unknown layer in '$chunk'" }
    set points {}
    set end {}
    set i 1
    set last_x ""
    set last_y ""
    while {$i < [llength $tokens]} {
        set token [lindex $tokens $i]
        if {$token eq "("} {
            set close [lsearch -start $i $tokens ")"]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            set i [expr {$close + 1}]
            if {$end ne ""} { error "route_touch: net $name, point after the end in '$chunk'" }
            lassign $values x y ext
            if {$x eq "*"} { set x $last_x }
            if {$y eq "*"} { set y $last_y }
            if {![string is integer -strict $x] || ![string is integer -strict $y] ||
                ($ext ne "" && ![string is integer -strict $ext]) || [llength $values] > 3} {
                error "route_touch: net $name, point '$values' in '$chunk'"
            }
            set last_x $x
            set last_y $y
            lappend points [expr {$ext eq "" ? [list $x $y] : [list $x $y $ext]}]
        } elseif {$token eq "TAPER" && $i == 1} {
            # The default rule on a net with a non-default one; such a net is not written.
            lappend points taper
            incr i
        } elseif {$token eq "RECT"} {
            if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
                error "route_touch: net $name, patch in '$chunk'"
            }
            set end [concat rect [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
            set i [expr {$i + 7}]
        } elseif {[$tech findVia $token] ne "NULL" || [[ord::get_db_block] findVia $token] ne "NULL"} {
            if {$end ne ""} { error "route_touch: net $name, two ends in '$chunk'" }
            set end [list via $token]
            incr i
        } else {
            error "route_touch: net $name, unknown '$token' in '$chunk'"
        }
    }
    if {[llength $points] == 0} { error "route_touch: net $name, no point in '$chunk'" }
    return [list $layer $points $end]
}

proc touch_is_patch {statement} {
    lassign $statement layer points end
    expr {[lindex $end 0] eq "rect" && [llength $points] == 1 && [lindex $points 0] ne "taper"}
}

proc touch_box {statement} {
    lassign $statement layer points end
    lassign [lindex $points 0] x y
    lassign [lrange $end 1 4] dx1 dy1 dx2 dy2
    list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]
}

proc touch_encode {net statements} {
    global tech block
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        lassign $statement layer points end
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach point $points { $encoder addPoint {*}$point }
        switch [lindex $end 0] {
            via {
                set via [$tech findVia [lindex $end 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [$block findVia [lindex $end 1]]
                }
            }
            rect { $encoder addRect {*}[lrange $end 1 4] }
        }
    }
    $encoder end
}

# DESIGN RULES around a net's wire, by the router's own checker: the number of markers.
set checks 0
proc touch_markers {name statements} {
    global block results checks
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach statement $statements {
        foreach point [lindex $statement 1] {
            if {$point eq "taper"} continue
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $dbu}] [expr {[tcl::mathfunc::min {*}$ys] - $dbu}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]]
    incr checks
    drt::check_drc -box $area -output_file $results/route_touch_drc.rpt -marker_name route_touch_$checks
    return [[$block findMarkerCategory route_touch_$checks] getMarkerCount]
}

# The supply box that a patch touches, or {}.
proc touch_supply_box {layer x1 y1 x2 y2} {
    global supply bucket
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
        if {![dict exists $supply [list $layer $column]]} continue
        foreach box [dict get $supply [list $layer $column]] {
            lassign $box a b c d
            if {$x1 <= $c && $a <= $x2 && $y1 <= $d && $b <= $y2} { return $box }
        }
    }
    return {}
}

# PATCHES ON THE SUPPLY
# Every patch of a line end that touches the supply is dropped. The router's rule checker
# then looks at each changed net; it reads the design once, at its first call, so all nets
# are changed first. A net with a marker around it gets its routing back and is reported.
# On run 15's one case this left a corner-spacing marker to a neighbour, as did dropping
# the touching patch alone or clipping the others back by 40 nm (two markers each), each
# tried in a session of its own.
set dropped 0
set changed {}
set unfixed {}
set kept_of [dict create]
set original_of [dict create]
dict for {name text} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_touch: net $name of the DEF is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[string first " RECT " $text] < 0} continue
    set statements [touch_statements $name $text]
    set ends [dict create]
    foreach statement $statements {
        if {![touch_is_patch $statement]} continue
        set box [touch_supply_box [lindex $statement 0] {*}[touch_box $statement]]
        if {$box eq ""} continue
        dict set ends [list [lindex $statement 0] [lindex $statement 1 0]] $box
        puts [format "route touch: net %s, patch on %s at (%.3f %.3f) to (%.3f %.3f) um touches the supply grid" \
            $name [lindex $statement 0] {*}[lmap v [touch_box $statement] {expr {$v / 1000.0}}]]
    }
    if {[dict size $ends] == 0} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "route_touch: net $name has a non-default rule, which this script does not write"
    }
    set kept {}
    foreach statement $statements {
        if {[touch_is_patch $statement] && [dict exists $ends [list [lindex $statement 0] [lindex $statement 1 0]]]} continue
        lappend kept $statement
    }
    touch_encode $net $kept
    dict set kept_of $name $kept
    dict set original_of $name $statements
    lappend changed $name
}
foreach name $changed {
    set markers [touch_markers $name [dict get $kept_of $name]]
    puts "route touch: net $name, the line end's patches dropped: $markers rule markers around it"
    if {$markers > 0} {
        touch_encode [$block findNet $name] [dict get $original_of $name]
        dict set kept_of $name [dict get $original_of $name]
        lappend unfixed $name
        puts "route touch: net $name left as routed, with its patch on the supply"
    } else {
        incr dropped [expr {[llength [dict get $original_of $name]] - [llength [dict get $kept_of $name]]}]
    }
}
set changed [lmap name $changed { expr {$name in $unfixed ? [continue] : $name} }]

# READ BACK: the new wires give the chosen statements again.
set written [concat $changed $unfixed]
if {[llength $written] > 0} {
    write_def $def_file
    set source [open $def_file]
    set again [dict create]
    set section ""
    set name ""
    while {[gets $source line] >= 0} {
        if {[regexp {^NETS } $line]} { set section nets; continue }
        if {[regexp {^END NETS} $line]} break
        if {$section ne "nets"} continue
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            set name [expr {$next in $written ? $next : ""}]
            set text ""
        }
        if {$name eq ""} continue
        append text " " $line
        if {[regexp {;\s*$} $line]} { dict set again $name $text }
    }
    close $source
    file delete $def_file
    foreach name $written {
        if {[lsort [touch_statements $name [dict get $again $name]]] ne [lsort [dict get $kept_of $name]]} {
            error "route_touch: the new wire of $name differs from the statements written"
        }
    }
    puts "route touch: [llength $written] wires written anew and read back"
}
puts "route touch: [llength $changed] nets repaired ($dropped patches dropped), [llength $unfixed] left as routed"
if {[llength $written] > 0} {
    write_db $results/6_1_fill_pre_vt.odb
}
