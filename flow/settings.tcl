# OUTLINE
# The top module; the level, which names the build folder, may differ from it. Outline, band heights,
# pin places, taps and spare places are the level's, in flow/levels/LEVEL.tcl, sourced at the end.
set top jujuy_sf
# Room outside the core for the supply ring on Metal5 and TopMetal1
set core_margin 25.0
set site CoreSite

# MACROS
# Halo on an edge whose pins face logic, and on the other edges
set pin_halo 40.0
set edge_halo 10.0
set macro_gap 20.0
# Central spine between the west and east lane columns, as a share of the core width
set spine_share 0.10
# The candidate stages lie within this distance of their die edge
set stage_reach 190.0
set stage_band 150.0

# PINS
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set bus_pin_pitch 1.44

# POWER
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_width 6.0
set strap_pitch 60.0
set strap_offset 15.0
set macro_strap_width 1.8
set macro_strap_pitch 34.0
set macro_strap_offset 8.0
set tap_length 10.0

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# PLACEMENT
set placement_density 0.60
set placement_seed 1

# SCAN
set core_chains 7
set fabric_chains 1
set core_clock_port clk
set fabric_clock_port hclk
set tree_fanout 8

# CELLS
# Clock gates come only from the RTL wrapper, and latches, three-state and scan cells only by intent
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# LEVEL
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $top}]
if {![file exists flow/levels/$level.tcl]} {
    error "level $level has no settings file flow/levels/$level.tcl"
}
source flow/levels/$level.tcl
