# OPTIONS OF THE PLACE-AND-ROUTE TOOL
# Options that OpenROAD's commands lack, behind procedures that the flow's stages call

# Global placement from a given seed of the placer's random start
proc place_with_seed {seed args} {
    global_placement {*}$args -random_seed $seed
}

# Design repair that also sees the nets behind ports held by case analysis
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# Clock trees with a bound on skew and a slew aim at the register clock pins, both in ns; with
# look_at_paths 0 the builder leaves the data paths out of its choices
proc build_clock_trees {cluster_size skew slew root_cell look_at_paths} {
    set options [list -sink_clustering_size $cluster_size -max_skew $skew -max_slew $slew -root_buf $root_cell]
    if {!$look_at_paths} {
        lappend options -no_timing
    }
    clock_tree_synthesis {*}$options
}

# Ports keep their buffers through later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Setup repair by sizing alone, with every cell left where it stands
proc repair_setup_by_sizing {margin} {
    repair_timing -setup -setup_margin $margin -sequence size -skip_cell_moves
}

# Hold repair of the ends that miss the margin, with no padding of the ends that meet it
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}

# Detailed routing of a metal-only change: antenna violations are cured by metal bridges alone, since
# the cure by repeaters or diodes would add cells
proc route_metal_only {args} {
    detailed_route -bridge_antennas {*}$args
}
