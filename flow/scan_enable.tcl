# Marks the nets and buffers of the scan_en tree below the port, so that later repairs keep them:
# setup repair and power recovery would otherwise rebuild or shrink them for area while scan_en is held
proc keep_scan_enable_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set branches [list $port_net]
    set kept 0
    while {[llength $branches]} {
        set branches [lassign $branches net]
        if {$net ne $port_net} {
            $net setDoNotTouch 1
            [[$net getFirstOutput] getInst] setDoNotTouch 1
            incr kept
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend branches [$output getNet]
                    }
                }
            }
        }
    }
    puts "SCAN scan_en tree: $kept nets kept"
}
