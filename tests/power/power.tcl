set results $::env(POWER_RESULTS)

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Returns the masters of the block that have no function, such as taps, fillers and decaps.
proc physical_masters {} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match CORE_WELLTAP [$master getType]]
                || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_ANTENNACELL"} {
            lappend physical [$master getName]
        }
    }
    return [lsort -unique $physical]
}

# NETLIST
# Physical cells are left out, so that every cell in the netlist needs a simulation model.
if {$::env(POWER_STEP) eq "netlist"} {
    read_db $::env(POWER_DATABASE)
    write_verilog -remove_cells [physical_masters] $results/netlist.v
    exit 0
}

# LIBRARIES
# Power is taken at the typical corner (TT, 0.7 V, 25 C), for which the kit has every flavour.
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_*.lib*]] {
    read_liberty $library
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(POWER_DATABASE)

# Physical cells have no Liberty view. Any other master without one would count as zero power.
set physical [physical_masters]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical} {
        dict incr masters $name
    }
}
foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        error "no Liberty view for $master ([dict get $masters $master] instances)"
    }
}

# CONSTRAINTS AND PARASITICS
read_sdc constraints/func.sdc

# Returns the count of drivers without parasitics, whole or partial. A driver whose net has
# no load (a clock tree's dummy load cell, an unused macro output, an unread input port) has
# no wire to extract and draws no switching power, so it is not counted; a driver that the
# report names but the timer cannot find is counted.
proc unannotated_drivers {report} {
    report_parasitic_annotation -report_unannotated > $report
    set text [read_text $report]
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "report_parasitic_annotation does not parse: $text"
    }
    set listed 0
    set missing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        incr listed
        set net NULL
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        } else {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} {
                incr missing
                continue
            }
            set net [$bterm getNet]
        }
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$pin eq "" && [llength [$net getBTerms]] == 1} {
            # The driver is the input port itself.
            incr loads -1
        }
        if {$loads > 0} {
            incr missing
        }
    }
    if {$listed != $whole + $partial} {
        error "report_parasitic_annotation lists $listed drivers for [expr {$whole + $partial}] found"
    }
    return $missing
}

if {$::env(POWER_SPEF) ne ""} {
    set drivers [unannotated_drivers $results/$::env(POWER_NAME)_parasitics.rpt]
    read_spef $::env(POWER_SPEF)
    set missing [unannotated_drivers $results/$::env(POWER_NAME)_parasitics.rpt]
    puts [format "parasitics: %d of %d drivers annotated" [expr {$drivers - $missing}] $drivers]
    if {$drivers == 0 || $missing > 0.01 * $drivers} {
        error "the SPEF leaves $missing of $drivers drivers without parasitics"
    }
    set_propagated_clock [all_clocks]
} else {
    source flow/parasitics.tcl
    estimate_parasitics -placement
    puts "note: no SPEF given, wire parasitics are estimated from placement and clocks are ideal"
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $results/$::env(POWER_NAME)_annotation.rpt
set annotated -1
set unannotated -1
foreach line [split [read_text $results/$::env(POWER_NAME)_annotation.rpt] \n] {
    regexp {^\s*saif\s+(\d+)\s*$} $line -> annotated
    regexp {^\s*unannotated\s+(\d+)\s*$} $line -> unannotated
}
if {$annotated < 0 || $unannotated < 0} {
    error "report_activity_annotation gave no saif or unannotated count"
}
set pins [expr {$annotated + $unannotated}]
set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated: %s %d of %d pins (%.1f%%)" $::env(POWER_NAME) $annotated $pins $coverage]
if {$coverage < 90.0} {
    error "activity reaches only [format %.1f $coverage]% of the pins"
}

# POWER
# Returns a value as a double, or stops on a report line that does not parse.
proc power_value {value line} {
    if {![string is double -strict $value]} {
        error "power report line does not parse: $line"
    }
    return $value
}

report_power -digits 6 > $results/$::env(POWER_NAME)_power.rpt
set groups [dict create]
foreach line [split [read_text $results/$::env(POWER_NAME)_power.rpt] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        dict set groups $group [lmap value [list $internal $switching $leakage $total] {power_value $value $line}]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "power report has no $group line"
    }
}

# Macros are summed from their own instance lines.
set macros [get_cells -quiet -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
    error "no SRAM macros found"
}
report_power -digits 6 -instances $macros > $results/$::env(POWER_NAME)_macros.rpt
set macro {0.0 0.0 0.0 0.0}
set macro_lines 0
foreach line [split [read_text $results/$::env(POWER_NAME)_macros.rpt] \n] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+\S+$} $line \
            -> internal switching leakage total]} {
        set macro [lmap sum $macro value [list $internal $switching $leakage $total] {
            expr {$sum + [power_value $value $line]}
        }]
        incr macro_lines
    }
}
if {$macro_lines != [llength $macros]} {
    error "the macro report has $macro_lines lines for [llength $macros] macros"
}

# Every cell other than the SRAMs must fall outside the Macro group, or the subtraction below is wrong.
set macro_group [lindex [dict get $groups Macro] 3]
if {abs($macro_group - [lindex $macro 3]) > 1e-3 * max(abs($macro_group), 1e-9)} {
    error "the Macro group ($macro_group W) differs from the SRAM instances ([lindex $macro 3] W)"
}

set cells [lmap all [dict get $groups Total] part $macro {expr {$all - $part}}]
puts [format "%s standard cells: internal %.4f switching %.4f leakage %.4f total %.4f mW" $::env(POWER_NAME) \
    {*}[lmap value $cells {expr {$value * 1e3}}]]
puts [format "%s macros (%d): internal %.4f switching %.4f leakage %.4f total %.4f mW" $::env(POWER_NAME) \
    [llength $macros] {*}[lmap value $macro {expr {$value * 1e3}}]]
