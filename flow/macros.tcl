set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_middle_y [expr {$core_bottom + $core_height / 2}]
set die_middle_x [ord::dbu_to_microns [expr {[[$block getDieArea] xMax] / 2}]]

set decoders {}
foreach inst [$block getInsts] {
    if {[regexp {^decoder_slot\\?\[(\d)\\?\]\.u_decoder_unit\.} [$inst getName] -> decoder]} {
        lappend decoders $decoder
    }
}
set decoders [lsort -unique $decoders]

# BANK COLUMNS
# Banks 0-3 form the west column and banks 4-7 the east column, bank 0 and 4 in the north.
# Every fakeram pin is on the left edge of its LEF, so the west column is mirrored to
# face the channel between the columns. Two thirds of the height left over goes to
# the strip in the south, which holds the register block. With one decoder the input
# unit, the syndrome macros and the decoder all lie west of the banks, so the column
# pair stands east of the die's middle to even out the halves.
set bank_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
# The channel holds two columns of slice fences, the banks' own registers and the hold
# buffers on their read data. At 20.16 um its middle had too few free sites for the
# repair buffers (DPL-0036 after global-route repair, runs/10), so it is 25.92 um wide,
# and the east column moves east by the difference, into the lightly used east strip.
set channel 25.92
set block_offset [expr {[llength $decoders] == 1 ? 21.24 : 6.0}]
set block_middle_x [expr {$die_middle_x + $block_offset}]
# Banks in a column stand 1.08 um (four rows) apart. Abutting, the router left six M4
# spacing violations between each bank's rd_out[0] wire and the obstruction of the bank
# below (runs/12).
set bank_gap 1.08
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set block_top [expr {$core_bottom + ($core_height - $column_height) * 2 / 3 + $column_height}]
set west_x [expr {$block_middle_x - $channel / 2 - $bank_width}]
set east_x [expr {$block_middle_x + $channel / 2}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {![regexp {bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
        error "macros: no bank index in [$inst getName]"
    }
    set y [expr {$block_top - ($bank % 4 + 1) * $bank_height - ($bank % 4) * $bank_gap}]
    if {$bank < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
}

# SYNDROME MACROS
# One decoder reads both macros, which face each other across a narrow channel that
# holds its syndrome-byte slices, between the input unit and the banks. Two decoders
# get a macro each in their own half, pins facing the banks.
set store_master [[ord::get_db] findMaster fakeregfile_128x64]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set store_y [expr {$core_middle_y - $store_height / 2}]
set store_channel 10.8
set store_west_x [expr {$core_left + 19.98}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {macro\\?\[(\d)\\?\]} [$inst getName] -> macro]} {
        error "macros: no macro index in [$inst getName]"
    }
    if {[llength $decoders] == 1} {
        set x [expr {$store_west_x + $macro * ($store_width + $store_channel)}]
    } elseif {$macro == 0} {
        set x [expr {$core_left + 16}]
    } else {
        set x [expr {$core_right - 12 - $store_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $store_y] -orientation [expr {$macro == 0 ? "MY" : "R0"}]
}
