# REPAIR OPTIONS OF THE PLACE-AND-ROUTE TOOL
# Options that OpenROAD's commands lack, behind procedures that the flow's stages call

# Ports keep their buffers through later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Setup repair by sizing alone, with every cell left where it stands
proc repair_setup_by_sizing {margin} {
    repair_timing -setup -setup_margin $margin -sequence size -skip_cell_moves
}

# Setup repair on the extracted routes that may also add buffers, without moving the cells in place
proc repair_setup_on_routes {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves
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
