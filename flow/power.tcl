source flow/settings.tcl
source flow/libraries.tcl
read_db $build/scan_swap.odb

set block [ord::get_db_block]

# SUPPLY NETS
# The macros' periphery and array supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
# The straps are wide for the drop along them, but their via stacks down to the rails keep the width of a
# 3 um strap, since each stack blocks the vertical tracks of Metal2 and Metal4 beneath it
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 7
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRID
# Metal5 across the Metal4 pins
define_pdn_grid -name macro_grid -macro -cells [lmap master $macro_masters {string cat ^ $master $}] -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Three north on strap ends, two on the west ring. The strap pitch between a VDD tap and its VSS
# tap is the step from a VDD strap to the next VSS strap, half the set's pitch.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set tap [ord::microns_to_dbu $tap_length]
set rail_step [ord::microns_to_dbu [expr {$strap_pitch / 2}]]

# Upright shapes of a net
proc upright_shapes {net layer} {
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Shape nearest to x
proc nearest_shape {shapes x} {
    lindex [lsort -real -index 0 [lmap shape $shapes {
        list [expr {abs(([lindex $shape 0] + [lindex $shape 2]) / 2.0 - $x)}] $shape
    }]] 0 1
}

set taps {}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set shapes [upright_shapes $net $top_layer]
    set shift [expr {$supply eq "VDD" ? 0 : $rail_step}]
    set ring [lindex [lsort -integer -index 0 $shapes] 0]
    foreach share $tap_north_shares {
        set vdd_strap [nearest_shape [upright_shapes [$block findNet VDD] $top_layer] [ord::microns_to_dbu [expr {$share * $die_width}]]]
        set strap [nearest_shape $shapes [expr {([lindex $vdd_strap 0] + [lindex $vdd_strap 2]) / 2 + $shift}]]
        lassign $strap left bottom right top
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $left [expr {$top - $tap}] $right $top
        $pin setPlacementStatus FIRM
        lappend taps [list $supply north [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {$top - $tap / 2}]]]
    }
    foreach share $tap_west_shares {
        lassign $ring left bottom right top
        set middle [expr {[ord::microns_to_dbu [expr {$share * $die_height}]] + $shift}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $left [expr {$middle - $tap / 2}] $right [expr {$middle + $tap / 2}]
        $pin setPlacementStatus FIRM
        lappend taps [list $supply west [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns $middle]]
    }
}
foreach tap $taps {
    puts [format "POWER tap %s %s at (%.2f, %.2f) on TopMetal1" {*}$tap]
}

# CONNECTIVITY
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/power.odb
write_def $build/power.def
