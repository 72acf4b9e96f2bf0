source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source flow/scan_enable.tcl
source tools/layout_options.tcl
read_db $build/scan_stitch.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# REPAIR
# scan_en is held by case analysis in functional mode, so repair sees its tree only with the case ports
estimate_parasitics -placement
repair_design_with_case_ports

# The scan stage built the scan_en tree and repair has finished it
set block [ord::get_db_block]
keep_scan_enable_tree

# TIE CELLS
# Repair gives every tied pin a tie cell of its own. Here the pins of each tie level are grouped
# again, eight at most within the span, one group a macro or a region of logic, and each group gets
# one tie cell at its middle. Later repairs would split the groups again, so their nets are kept.
# The ties of the spare clusters stay with their own cluster.
set tie_span 60.0
set tie_fanout 8

# Centre of a pin: a macro pin's own shape, else its cell
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Runs of at most size pins within span microns, in order along the longer side
proc split_ties {iterms size span} {
    set points [lmap iterm $iterms {concat [pin_centre $iterm] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set reach [ord::microns_to_dbu $span]
    set groups {}
    set group {}
    foreach point [lsort -integer -index $along $points] {
        set position [lindex $point $along]
        if {[llength $group] == $size || ([llength $group] && $position - $start > $reach)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $position
        }
        lappend group [lindex $point 2]
    }
    lappend groups $group
}

set tied [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set level [[$output getMTerm] getName]
        dict set masters $level $master
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                set owner [$iterm getInst]
                set region [expr {[[$owner getMaster] isBlock] ? [$owner getName] : "logic"}]
                dict lappend tied [list $level $region] $iterm
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
set ties 0
dict for {key iterms} $tied {
    lassign $key level region
    foreach group [split_ties $iterms $tie_fanout $tie_span] {
        set name "tie_${level}_$ties"
        set tie [odb::dbInst_create $block [dict get $masters $level] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $level] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [pin_centre $iterm] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        $net setDoNotTouch 1
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr ties
    }
    puts "TIES $region, tied $level: [llength $iterms] pins"
}
puts "TIES [tcl::mathop::+ {*}[lmap iterms [dict values $tied] {llength $iterms}]] tied pins on $ties tie cells"

detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED TIMING
estimate_parasitics -placement
file mkdir $build/reports
foreach clock {core_clk fabric_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/place_detail_$clock.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 300 -format end -digits 3 > $build/reports/place_detail_${clock}_ends.rpt
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $build/reports/place_detail_groups.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $build/reports/place_detail_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/place_detail.odb
write_def $build/place_detail.def
write_verilog $build/place_detail.v
