# CLOCK-TREE CELLS
# Every cell that the clock ports reach through the tree's buffers, inverters and clock
# gates, found from the connections, so that no naming of the tree's cells is relied on.
# Returns a dict from instance name to instance.
proc clock_tree_cells {block} {
    set cells [dict create]
    set nets {}
    foreach port {clk hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_tree_cells: no net on port $port"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cells
}
