source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/sram_clocks.tcl
source tools/layout_options.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

set block [ord::get_db_block]

# TIMING ON THE ROUTES
# The estimate of global routing misses the detours of some long nets, which detailed routing adds
# (a tenth of the nets over 50 fF gain over half their capacitance), so the routed design is
# extracted and repaired once more.
# A level may time the routes on sign-off's parasitics (eco_signoff_parasitics_level): the routes
# written out and extracted by sign-off's extractor (flow/signoff_parasitics.tcl), and a copy for each
# corner with the capacitance scaled as sign-off scales it. With the platform's tenth of the via
# resistance and one nominal extraction, the flow read SRAM clock pins on long tree nets up to 0.08 ns
# early at the fast corner, and a weak gate's long net 0.18 ns fast at the slow one; with the router's own
# extractor it read SRAM leads up to 0.08 ns larger than sign-off's. With both copies loaded the timer
# reads port paths and clock-gate enables up to 0.17 ns under sign-off's figure, so the sizing below also
# takes some paths that meet the margin.
source flow/parasitics.tcl
set signoff_parasitics [expr {[info exists eco_signoff_parasitics_level] && $eco_signoff_parasitics_level}]

# Extracts the routes as they stand and reads them, for each corner as sign-off scales it where the level
# asks for it
proc read_routes {name} {
    global build platform signoff_parasitics
    if {!$signoff_parasitics} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/$name.spef
        read_spef $build/$name.spef
        return
    }
    write_def $build/$name.def
    exec env BUILD=$build EXTRACT_STAGE=$name openroad -exit -no_init flow/signoff_parasitics.tcl \
        >& $build/logs/signoff_parasitics_$name.log
    dict for {corner copy} [write_corner_copies $build/parasitics/$name.spef] {
        read_spef -corner $corner $copy
    }
}

read_routes eco_routes
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM CLOCKS ON THE EXTRACTED ROUTES
# A driver that the routes left early takes a pad more, so that every SRAM keeps its lead
proc sram_targets {} {
    global block sram_lead
    set targets [dict create]
    foreach inst [$block getInsts] {
        if {[string match *_clock_driver [$inst getName]] || ([$inst findITerm GCLK] ne "NULL" && ![catch {driver_macro $inst}])} {
            dict set targets $inst [expr {[driving_mean [driver_macro $inst]] - $sram_lead}]
        }
    }
    return $targets
}

# A level may bound the skew that the SRAM pins add to the spread of the registers (eco_skew_aim_level):
# an SRAM whose pins would come further ahead of the latest register than that aim is held back to it,
# as far as its lead stays inside the band by the pad band. Arrivals are those of the clock check,
# midway between early and late at the slow corner. A held port is first trimmed by the size of its last
# pad, since a new buf_1 pad (0.066 ns) took lane 0's positive bank on the derivative past its target from
# 0.370 to 0.304 ns, and the final routes to 0.2996 ns.
proc skew_targets {targets} {
    global eco_skew_aim_level sram_lead sram_aim pad_band skew_held
    set skew_held [dict create]
    if {![info exists eco_skew_aim_level]} {
        return $targets
    }
    set latest -1e9
    foreach pin [get_pins -hier -filter is_clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set latest [expr {max($latest, [arrival_at [get_full_name $pin]])}]
    }
    set floor [expr {$latest - $eco_skew_aim_level}]
    set held 0
    dict for {driver target} $targets {
        set limit [expr {$target + $sram_lead - [lindex $sram_aim 0] - $pad_band}]
        set bounded [expr {min($floor, $limit)}]
        if {$bounded > $target} {
            dict set targets $driver $bounded
            dict set skew_held $driver $bounded
            incr held
        }
    }
    puts [format "ECO skew: latest register at %.3f ns, %d SRAM ports held to %.3f ns or their band" $latest $held $floor]
    return $targets
}

# LATE CLOCK LEAVES
# A level may speed the leaf drivers of the latest registers by size (eco_leaf_sizing_level): while the
# latest register clock pin comes more than eco_skew_aim_level after the earliest core-clock sink, its
# leaf driver takes the next size. On one jujuy_sf layout two gated leaves of lanes 0 and 1 came 0.06 to
# 0.10 ns after every other register, with clock slews up to 152 ps at typical.
proc leaf_sizes {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        return {}
    }
    set larger {}
    foreach step {2 4 8 16} {
        if {$step > $size} {
            lappend larger ${family}_$step
        }
    }
    return $larger
}

proc late_spread {} {
    set latest -1e9
    set earliest 1e9
    set late_pin ""
    foreach pin [get_pins -hier -filter is_clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set arrival [arrival_at [get_full_name $pin]]
        set earliest [expr {min($earliest, $arrival)}]
        if {![get_property $cell is_memory] && $arrival > $latest} {
            set latest $arrival
            set late_pin $pin
        }
    }
    list [expr {$latest - $earliest}] $late_pin
}

# A size that does not narrow the spread is taken back, and the search ends there
proc speed_late_leaves {aim} {
    set sized 0
    lassign [late_spread] spread late_pin
    for {set round 1} {$round <= 8 && $spread > $aim} {incr round} {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]]
        set first [get_property $leaf ref_name]
        set larger [leaf_sizes $first]
        if {![llength $larger]} {
            break
        }
        replace_cell [get_full_name $leaf] [lindex $larger 0]
        lassign [late_spread] new_spread new_pin
        if {$new_spread > $spread - 0.002} {
            replace_cell [get_full_name $leaf] $first
            break
        }
        puts [format "ECO late leaf %s: %s for %s, spread %.3f to %.3f ns" [get_full_name $leaf] [lindex $larger 0] \
            $first $spread $new_spread]
        set spread $new_spread
        set late_pin $new_pin
        incr sized
    }
    puts [format "ECO late leaves: %d leaf drivers sized, spread %.3f ns" $sized $spread]
}

set targets [skew_targets [sram_targets]]

# Master, place and orientation of every cell
proc placement_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [placement_state]
remove_fillers
global_route -start_incremental
if {[info exists eco_leaf_sizing_level] && $eco_leaf_sizing_level} {
    speed_late_leaves $eco_skew_aim_level
    set targets [skew_targets [sram_targets]]
}
size_pads $skew_held
pad_drivers $targets -extracted
size_pads $targets
dict for {driver target} $targets {
    set mean [driving_mean [driver_macro $driver]]
    puts [format "ECO %s: SRAM pins %.3f ns ahead of the mean of their registers, target %.3f ns" \
        [$driver getName] [expr {$mean - [sram_arrival $driver]}] [expr {$mean - $target}]]
}

# FAR INPUT PORTS
# A level may give each input port whose nearest cell stands farther from the pin than
# far_port_distance_level a buffer beside the pin. The hand-off timing model puts the port's whole wire on
# its pin, and over about 500 um that model reads a few picoseconds off flat timing. The clock ports keep
# the trunk that the tree stage built from them.
if {[info exists far_port_distance_level]} {
    set far_port_buffer sg13g2_buf_2
    set far_ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" \
                || [$bterm getName] in [list $core_clock_port $fabric_clock_port]} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend nearest [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }
        if {![llength $nearest] || [tcl::mathfunc::min {*}$nearest] <= $far_port_distance_level} {
            continue
        }
        set name "[string map {[ _ ] _} [$bterm getName]]_pin_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_port_buffer] $name]
        set inner [odb::dbNet_create $block "${name}_net"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        lappend far_ports [format "%s (%.0f um)" [$bterm getName] [tcl::mathfunc::min {*}$nearest]]
    }
    detailed_placement
    foreach port $far_ports {
        set_dont_touch [get_cells "[string map {[ _ ] _} [lindex $port 0]]_pin_buffer"]
    }
    puts "ECO [llength $far_ports] input ports took a buffer beside the pin: [join $far_ports {, }]"
}

# SIZING
# Limits are repaired on the extracted wires, and cells on paths under the ECO margin of the
# specification (section Setup repair margin) are sized up, without new buffers; hold is repaired
# last, at the ends that miss
set eco_setup_margin 0.46
set eco_hold_margin 0.07
set cap_margin 15
set slew_margin 10
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_setup_by_sizing $eco_setup_margin
repair_missed_hold $eco_hold_margin

# PORT REGISTERS
# Sign-off read the hold of the registers behind the hit inputs 0.06 ns under the flow's figure at the
# fast corner, so the registers that take a core-clock input port's data get 0.07 ns more hold margin
set port_inputs [get_ports {seed_valid seed_data[*] hit_valid hit_data[*] seg_ready cand_in[*]}]
set port_clock_pins [get_pins -of_objects [get_cells -of_objects [get_fanout -from $port_inputs -endpoints_only -flat]] -filter "is_clock == 1"]
set_clock_uncertainty -hold [expr {0.05 + 0.07}] $port_clock_pins
repair_missed_hold $eco_hold_margin
unset_clock_uncertainty -hold $port_clock_pins

# SRAM CLOCKS AFTER SIZING
# Sizing moved the mean clock arrival of a bank's registers by up to 0.06 ns, which left three banks under
# the 0.3 ns lead, so each driver's target is taken again and its pad mended once more
set targets [skew_targets [sram_targets]]
size_pads $skew_held
pad_drivers $targets -extracted
size_pads $targets
dict for {driver target} $targets {
    puts [format "ECO sized %s: SRAM pins %.3f ns ahead of the mean of their registers" \
        [$driver getName] [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}]]
}
# The pads mended here move SRAM clock pins after the hold repair, so with sign-off's parasitics the
# paths that miss are repaired once more
if {$signoff_parasitics} {
    repair_missed_hold $eco_hold_margin
}
detailed_placement
check_placement
global_connect

# ROUTES
# Nets on a new, resized or moved cell lose their wires and are routed again; all others keep theirs
proc route_changed {before} {
    global block build min_routing_layer max_routing_layer
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $inst] && [dict get $before $inst] eq $state} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO $changed cells new, resized or moved; [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    file mkdir $build/reports
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    check_antennas -report_file $build/reports/eco_antennas.rpt
}
route_changed $before

# ECO TIMING
read_routes eco
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
dict for {driver target} $targets {
    puts [format "ECO routed %s: SRAM pins %.3f ns ahead of the mean of their registers" \
        [$driver getName] [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}]]
}

# HOLD AFTER THE ROUTES
# A level may repair hold once more on the final routes (eco_final_hold_level) and route the nets that
# this changes. The routes of the cells that the sizing above resized or added moved one bank's address
# pin from the margin to -0.030 ns at the fast corner.
if {[info exists eco_final_hold_level] && $eco_final_hold_level} {
    set before [placement_state]
    remove_fillers
    global_route -start_incremental
    repair_missed_hold $eco_hold_margin
    detailed_placement
    check_placement
    global_connect
    route_changed $before
    read_routes eco
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# LEADS ON THE FINAL ROUTES
# A level may trim the SRAM leads once more on the final routes (eco_final_lead_level), by the sizes of
# each driver's last pad and of the driver alone. A pad that the sizing step adds is measured without its
# own wires, and those wires took hit-buffer half 1's lead from 0.346 to 0.294 ns on one layout, where
# radius table 0's rose from 0.387 to 0.402 ns with a buf_1 pad already last. A resized cell's nets are
# routed again, which can move a lead once more, so the trim is read again after its routes.
if {[info exists eco_final_lead_level] && $eco_final_lead_level} {
    for {set round 1} {$round <= 2} {incr round} {
        set targets [skew_targets [sram_targets]]
        set before [placement_state]
        remove_fillers
        global_route -start_incremental
        set trimmed [trim_leads $targets]
        puts "ECO lead trim round $round: $trimmed cells resized"
        if {$trimmed} {
            repair_missed_hold $eco_hold_margin
        }
        detailed_placement
        check_placement
        global_connect
        route_changed $before
        read_routes eco
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        dict for {driver target} $targets {
            puts [format "ECO trimmed %s: SRAM pins %.3f ns ahead of the mean of their registers" \
                [$driver getName] [expr {[driving_mean [driver_macro $driver]] - [sram_arrival $driver]}]]
        }
        if {!$trimmed} {
            break
        }
    }
}

write_db $build/eco.odb
write_def $build/eco.def
