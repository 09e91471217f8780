# USEFUL SKEW
# Gated branches of the tree end 300 to 480 ps after the root, so a short-branch flop can
# capture from a long-branch one with 100 ps lost. Each flop that misses setup, while
# every path that it launches has room for the delay, gets one or two delay buffers in
# front of its clock pin. Flops on one leaf net share them. Port registers are never
# delayed, since the port budgets count from the mean arrival.
set skew_cell BUFx2_ASAP7_75t_L
# The stage that drives the flops is a BUFx4 for groups of more than four: a BUFx2 in front
# of 13 scan flops spread over 24 um gave them an 80 ps clock edge at SS (runs/21).
set skew_group_cell BUFx4_ASAP7_75t_L
set skew_group_size 4
# A BUFx2 stage measured 20 to 24 ps here at the slow corner (runs/14).
set skew_step 22.0
set skew_margin 60.0
set skew_limit 4

estimate_parasitics -placement
# A later query frees the path ends of an earlier one, so the misses are listed first.
set skew_misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend skew_misses [get_full_name $pin] [expr {-[get_property $path slack] * 1e12}]
    }
}

set skew_ports [port_registers]
set skew_loads [dict create]
foreach {pin_name deficit} $skew_misses {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $pin_name]]]/CLK]
    if {$clock_pin eq "" || [dict exists $skew_ports [get_full_name $clock_pin]]} continue
    set room 1e9
    foreach out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] {
        set room [expr {min($room, [get_property $out slack] * 1e12)}]
    }
    set stages [expr {min($skew_limit, int(ceil($deficit / $skew_step)))}]
    while {$stages > 0 && $room - $stages * $skew_step < $skew_margin} {
        incr stages -1
    }
    if {$stages == 0} continue
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_loads [list $net $stages] [get_full_name $clock_pin]
}

set skew_count 0
dict for {key pins} $skew_loads {
    lassign $key net stages
    set last_cell [expr {[llength $pins] > $skew_group_size ? $skew_group_cell : ""}]
    set skew_count [insert_clock_delay $net $pins $stages $skew_cell useful_skew $skew_count $last_cell]
    puts "useful skew: [llength $pins] flops on $net behind $stages buffers"
}
puts "useful skew: $skew_count buffers"
