source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/sram_clocks.tcl
source tools/layout_options.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $layout_dont_use
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

set block [ord::get_db_block]

# TRACKS
# The platform's tracks miss the cells' grid. Metal1 to Metal5 take the site width across and the
# Metal1 pitch up; the routers move them into step with the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# LAYERS
# TopMetal2 belongs to the chip. Metal2 and Metal3 carry the pin access under the cells, so
# global routing leaves more of them free. TopMetal1 is the only upright layer over the banks and
# carries no pin access, so it keeps all the tracks that its straps leave.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment $max_routing_layer 0.0

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# SRAM CLOCKS ON THE ROUTES
# The registers' clock comes later on the routes than on the placement. The tree stage aimed the SRAM
# drivers a little early, and here pads take each to its target.
estimate_parasitics -global_routing
set targets [dict create]
foreach inst [$block getInsts] {
    if {[string match *_clock_driver [$inst getName]] || ([$inst findITerm GCLK] ne "NULL" && ![catch {driver_macro $inst}])} {
        dict set targets $inst [expr {[driving_mean [driver_macro $inst]] - $sram_lead}]
    }
}
pad_drivers $targets -global_routing
dict for {driver target} $targets {
    puts [format "GLOBAL ROUTE %s: SRAM pins %.3f ns ahead of the mean of their registers, target %.3f ns" \
        [$driver getName] [expr {$target + $sram_lead - [sram_arrival $driver]}] $sram_lead]
}

# REPAIR ON GLOBAL ROUTES
# Setup works to the global-route margin of the specification (section Setup repair margin), and power
# recovery downsizes cells only above it. Hold is repaired at both corners with the SRAM pads in place,
# the SRAM inputs binding at the slow one. Sign-off extracts at 1.12 times the nominal capacitance, so
# repairs keep a margin under the limits, and wires over 1 mm, such as the candidate bus between its
# stages, get repeaters.
# A level may repair by sizing alone (setup_sizing_only_level)
set setup_margin 0.45
set hold_margin 0.07
set cap_margin 15
set slew_margin 10
set wire_limit 1000
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $wire_limit
# Setup repair on a design that already meets the margin would only rebuild it for area
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    if {[info exists setup_sizing_only_level] && $setup_sizing_only_level} {
        repair_setup_by_sizing $setup_margin
    } else {
        repair_timing -setup -setup_margin $setup_margin
    }
}
report_worst_slack -max -digits 3
repair_timing -recover_power 100 -setup_margin $setup_margin
report_worst_slack -max -digits 3
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $wire_limit
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The repaired design is routed again whole, and detailed routing waits for a route without overflow
utl::redirectStringBegin
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -congestion_iterations 100 -verbose
set text [utl::redirectStringEnd]
puts -nonewline $text
# An edge over the adjusted capacity that still has free tracks only eats into the reserve that the
# layer adjustments keep for pin access, so it passes with a note; an edge short of tracks stops here.
if {[regexp {GRT-9010\] (\d+) gcell edges exceed[^\n]*} $text line edges]} {
    if {![string match "*all have free tracks*" $line]} {
        error "global route overflows on $edges gcell edges"
    }
    puts "GLOBAL ROUTE note: $edges gcell edges over the adjusted capacity, all with free tracks"
}

# ANTENNAS
# Diodes on the global routes, with a margin under the ratios for the detailed routes to come
set antenna_margin 10
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt
global_connect

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# SECOND REPAIR
# Routing the repaired design again can lengthen a long net's route: on one layout the hit buffer's read
# wire to its capture registers went from +0.221 ns after the repair to -0.343 ns on the new routes. Where
# setup misses on the new routes, the repair runs once more on them and only the changed nets are routed
# again; a layout that meets setup there skips it.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
    puts "GLOBAL ROUTE second repair on the new routes"
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_second.rpt
    global_connect
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_hold_$corner.rpt
    }
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_design_area
}

# Detailed routing starts only with setup nearly met, within 1% of the period
set setup_floor -0.075
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
    error "setup misses by more than [expr {-$setup_floor}] ns on the global routes"
}

write_db $build/global_route.odb
write_def $build/global_route.def
