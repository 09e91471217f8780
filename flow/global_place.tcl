source $::env(FEC_FLOW)/scan_stitch.tcl
source $::env(FEC_FLOW)/fences.tcl

# PORT BUFFERS AT THEIR PINS
# The placer takes each input buffer towards its loads. rx_valid's buffer stood 108 um
# from its pin, so the port's own driver charged 21 fF of wire and the path to the rx
# control gate lost 75 ps there (runs/21). Each input buffer more than 10 um from its pin
# is put back beside it, and legalization then finds it a site.
set port_block [ord::get_db_block]
set port_moved 0
foreach bterm [$port_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
    set buffer [lindex $buffers 0]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 10000} continue
    set core [$port_block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr port_moved
}
puts "port buffers: $port_moved input buffers moved to their pins"
