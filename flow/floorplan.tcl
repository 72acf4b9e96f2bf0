source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

# DESIGN
# Sign-off reads the platform's views, so the layout does too; macros without one come from the kit
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_verilog $::env(NETLIST)
link_design $top
read_constraints constraints/func.sdc

# CORE SIZE
# Area of the synthesized netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sized_area [expr {($cell_area + $macro_area) / $utilization}]
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} {
        set row_height [ord::dbu_to_microns [$found getHeight]]
        set site_width [ord::dbu_to_microns [$found getWidth]]
    }
}
set core_height $frozen_core_height
set core_width $frozen_core_width
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "frozen core $core_width x $core_height um is off the row and site grid"
}
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "FLOORPLAN standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "FLOORPLAN this netlist at %.2f would take (%.0f + %.0f) / %.2f = %.0f um2 of core" $utilization $cell_area $macro_area $utilization $sized_area]
puts [format "FLOORPLAN frozen core %.2f x %.2f um = %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "FLOORPLAN utilization %.4f, aspect %.4f" \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts [format "FLOORPLAN die %.2f x %.2f um, margins %.2f and %.2f um for the ring" $die_width $die_height $margin_x $margin_y]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
