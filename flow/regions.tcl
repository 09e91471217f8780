# SLICE REGIONS
# Each slice's flops get an exclusive region next to the pins that they serve, sized
# for the flops at half density. The flops are placed here and fixed, so global
# placement puts the logic around them. The regions get their members only after
# global placement, which diverges on a region that has no movable cell.
# ORFS sources this file inside a procedure, so the shared settings are declared global.
global block row_height site_width core halo_x fill min_width slices occupied room
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set fill 0.5
# Repair may size a slice flop up where it stands, and a cell grows to the right of its
# origin, so every slot keeps room for the widest scan flop: without it the sized-up rx
# flops stood 54 nm past their regions and fell out of their fences (runs/22).
set room 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match SDFH* [$master getName]]} {
            set room [expr {max($room, [$master getWidth])}]
        }
    }
}
set min_width [expr {max([ord::microns_to_dbu 2.7], 2 * $room)}]

# Find the slice flops, scan flops by now, by their generate-block names.
set slices [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_rx_unit\.rx_slice\[(\d+)\]\.} $name -> k]} {
        dict lappend slices rx_$k $inst
    } elseif {[regexp {^u_bank_array\.bank_slice\[(\d+)\]\.} $name -> j]} {
        dict lappend slices bank_$j $inst
    } elseif {[regexp {^decoder_slot\[(\d)\]\.u_decoder_unit\.syndrome_slice\[(\d)\]\.} $name -> d j]} {
        dict lappend slices syndrome_${d}_$j $inst
    } elseif {[regexp {^decoder_slot\[(\d)\]\.u_decoder_unit\.u_decode_math\.chien_slice\[(\d+)\]\.} $name -> d p]} {
        dict lappend slices chien_${d}_[expr {$p / 8}] $inst
    } elseif {[regexp {^u_packer\.tx_slice\[(\d+)\]\.} $name -> k]} {
        dict lappend slices tx_$k $inst
    }
}

proc flop_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc snap {value step} {
    return [expr {int(round(double($value) / $step)) * $step}]
}

# Bands of rows that face a run of pins, from the lowest to the highest pin centre,
# widened by half a pin pitch at each end.
proc pin_band {boxes pitch} {
    global row_height core
    set low [lindex [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]] 0]
    set high [lindex [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]] end]
    set origin [$core yMin]
    return [list [expr {$origin + [snap [expr {$low - $pitch / 2 - $origin}] $row_height]}] \
                 [expr {$origin + [snap [expr {$high + $pitch / 2 - $origin}] $row_height]}]]
}

# Sites already taken in each row, by tap cells and earlier slices.
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free {y left right} {
    global occupied
    if {![dict exists $occupied $y]} {
        return 1
    }
    foreach span [dict get $occupied $y] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
            return 0
        }
    }
    return 1
}

# Flops go row by row from the side nearest the pins, every other flop width apart
# where the boxes have room for it, spread evenly over the free slots.
proc place_flops {boxes insts from_right} {
    global block occupied site_width room
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    set width [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
    set slot_width [expr {max($width, $room)}]
    set slots {}
    foreach step [list [expr {max(2 * $width, $slot_width)}] $slot_width] {
        set slots {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach row [$block getRows] {
                set origin [[$row getBBox] xMin]
                set y [[$row getBBox] yMin]
                if {$y < $y0 || [[$row getBBox] yMax] > $y1 || [[$row getBBox] xMax] <= $x0 || $origin >= $x1} continue
                set left [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
                # A slot that a tap cell blocks moves on by one site.
                set x $left
                while {$x + $slot_width <= $x1} {
                    set position [expr {$from_right ? $x1 - ($x - $left) - $slot_width : $x}]
                    set position [expr {$origin + (($position - $origin) / $site_width) * $site_width}]
                    if {[free $y $position [expr {$position + $slot_width}]]} {
                        lappend slots [list $position $y [$row getOrient]]
                        incr x $step
                    } else {
                        incr x $site_width
                    }
                }
            }
        }
        if {[llength $slots] >= [llength $insts]} break
    }
    if {[llength $slots] < [llength $insts]} {
        error "regions: [llength $insts] flops do not fit in $boxes"
    }
    set chosen {}
    for {set i 0} {$i < [llength $insts]} {incr i} {
        lappend chosen [lindex $slots [expr {$i * [llength $slots] / [llength $insts]}]]
    }
    foreach inst $insts slot $chosen {
        lassign $slot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $slot_width}]]
    }
}

proc make_region {name boxes insts {from_right 0}} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    place_flops $boxes $insts $from_right
}

proc slice_insts {key} {
    global slices
    if {![dict exists $slices $key]} {
        error "regions: no flops found for slice $key"
    }
    return [dict get $slices $key]
}

# A region of bands beside a macro's pins, one band for each run of pins.
proc macro_slice {name macro runs insts} {
    global halo_x fill min_width site_width
    set bbox [$macro getBBox]
    set bands {}
    set height 0
    foreach run $runs {
        set pins [lmap pin $run {[$macro findITerm $pin] getBBox}]
        set band [pin_band $pins [ord::microns_to_dbu 0.144]]
        lappend bands $band
        incr height [expr {[lindex $band 1] - [lindex $band 0]}]
    }
    set width [expr {max($min_width, [snap [expr {[flop_area $insts] / $fill / $height}] $site_width] + $site_width)}]
    set pin_x [[lindex $pins 0] xMin]
    set boxes {}
    foreach band $bands {
        if {$pin_x > ([$bbox xMin] + [$bbox xMax]) / 2} {
            set left [expr {[$bbox xMax] + $halo_x}]
            lappend boxes [list $left [lindex $band 0] [expr {$left + $width}] [lindex $band 1]]
        } else {
            set right [expr {[$bbox xMin] - $halo_x}]
            lappend boxes [list [expr {$right - $width}] [lindex $band 0] $right [lindex $band 1]]
        }
    }
    make_region $name $boxes $insts [expr {$pin_x < ([$bbox xMin] + [$bbox xMax]) / 2}]
}

proc byte_pins {bus byte width} {
    set pins {}
    for {set bit [expr {$width - 1 - 8 * $byte}]} {$bit > $width - 9 - 8 * $byte} {incr bit -1} {
        lappend pins "$bus\[$bit\]"
    }
    return $pins
}

set banks [dict create]
set stores [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {bank\[(\d)\]\.u_ram\.u_macro$} $name -> b]} { dict set banks $b $inst }
    if {[regexp {macro\[(\d)\]\.u_ram\.u_macro$} $name -> m]} { dict set stores $m $inst }
}

# BANK-PORT SLICES
# Slice 8b+n holds byte n (bits 63-8n to 56-8n) of bank b: its capture flops face
# the rd_out pins and its write flops the wd_in pins.
for {set j 0} {$j < 64} {incr j} {
    set byte [expr {$j % 8}]
    macro_slice bank_slice_$j [dict get $banks [expr {$j / 8}]] \
        [list [byte_pins rd_out $byte 64] [byte_pins wd_in $byte 64]] [slice_insts bank_$j]
}

# SYNDROME-BYTE SLICES
# S_j is byte j of the stored word (bits 8j+7 to 8j), read on rdata_out and written
# back on wdata_in. A single decoder reads both macros, so its slices fill the channel
# between their facing pins. Two decoders each take the pins of their own macro.
set decoders {}
foreach key [dict keys $slices] {
    if {[regexp {^syndrome_(\d)_} $key -> d]} {
        lappend decoders $d
    }
}
set decoders [lsort -unique $decoders]

proc channel_slice {name west east runs insts} {
    global halo_x
    set boxes {}
    foreach run $runs {
        set band [pin_band [lmap pin $run {[$west findITerm $pin] getBBox}] [ord::microns_to_dbu 0.144]]
        lappend boxes [list [expr {[[$west getBBox] xMax] + $halo_x}] [lindex $band 0] \
            [expr {[[$east getBBox] xMin] - $halo_x}] [lindex $band 1]]
    }
    make_region $name $boxes $insts
}

foreach d $decoders {
    for {set j 0} {$j < 4} {incr j} {
        set runs [list [byte_pins rdata_out [expr {3 - $j}] 32] [byte_pins wdata_in [expr {3 - $j}] 32]]
        if {[llength $decoders] == 1} {
            channel_slice syndrome_slice_${d}_$j [dict get $stores 0] [dict get $stores 1] $runs [slice_insts syndrome_${d}_$j]
        } else {
            macro_slice syndrome_slice_${d}_$j [dict get $stores $d] $runs [slice_insts syndrome_${d}_$j]
        }
    }
}

# CHIEN GROUPS
# Positions 8q to 8q+7 correct bank q or q XOR 4, which share bank row q mod 4. A
# decoder keeps its eight groups against the outer face of a bank column, the west one
# when it is alone, groups 0-3 in the upper half of the row and 4-7 in the lower half.
set group_width [ord::microns_to_dbu 4.32]
foreach d $decoders {
    set west [expr {[llength $decoders] == 1 || $d == 0}]
    for {set q 0} {$q < 8} {incr q} {
        set bank [expr {$q % 4 + ($west ? 0 : 4)}]
        set bbox [[dict get $banks $bank] getBBox]
        set insts [slice_insts chien_${d}_$q]
        set height [expr {max($row_height * 4, [snap [expr {[flop_area $insts] / $fill / $group_width}] $row_height] + $row_height)}]
        set middle [expr {[$bbox yMin] + [$bbox getDY] * ($q < 4 ? 3 : 1) / 4}]
        set bottom [expr {[$core yMin] + [snap [expr {$middle - $height / 2 - [$core yMin]}] $row_height]}]
        if {$west} {
            set right [expr {[$bbox xMin] - $halo_x}]
            set box [list [expr {$right - $group_width}] $bottom $right [expr {$bottom + $height}]]
        } else {
            set left [expr {[$bbox xMax] + $halo_x}]
            set box [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $height}]]
        }
        make_region chien_group_${d}_$q [list $box] $insts $west
    }
}

# RX AND TX SLICES
# Byte lane k sits at the edge beside its eight data pins.
proc edge_slice {name side pins insts} {
    global block core fill min_width site_width
    set band [pin_band [lmap pin $pins {[$block findBTerm $pin] getBBox}] [ord::microns_to_dbu 0.768]]
    set height [expr {[lindex $band 1] - [lindex $band 0]}]
    set width [expr {max($min_width, [snap [expr {[flop_area $insts] / $fill / $height}] $site_width] + $site_width)}]
    if {$side eq "west"} {
        set box [list [$core xMin] [lindex $band 0] [expr {[$core xMin] + $width}] [lindex $band 1]]
    } else {
        set box [list [expr {[$core xMax] - $width}] [lindex $band 0] [$core xMax] [lindex $band 1]]
    }
    make_region $name [list $box] $insts [expr {$side eq "east"}]
}

for {set k 0} {$k < 16} {incr k} {
    edge_slice rx_slice_$k west [byte_pins rx_data $k 128] [slice_insts rx_$k]
    edge_slice tx_slice_$k east [byte_pins tx_data $k 128] [slice_insts tx_$k]
}

puts "regions: [llength [$block getRegions]] slice regions, [llength [join [dict values $slices]]] flops placed and fixed"
