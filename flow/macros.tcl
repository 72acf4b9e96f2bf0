source flow/settings.tcl
source flow/libraries.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_height [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# MACROS BY MASTER AND HIERARCHY
set tables {}
set halves {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    switch -glob [$master getName] {
        RM_IHPSG13_1P_256x16_* {
            if {![regexp {u_rt([0-9]+)} $name -> index]} {
                error "radius-time table $name has no index in its path"
            }
            dict set tables $index $inst
        }
        RM_IHPSG13_1P_256x48_* {
            if {![regexp {u_half([0-9]+)} $name -> index]} {
                error "hit-buffer half $name has no index in its path"
            }
            dict set halves $index $inst
        }
        RM_IHPSG13_2P_256x32_* {
            if {![regexp {lane[^0-9.]*([0-9]+)} $name -> index] || ![regexp {u_bank_(pos|neg)} $name -> sign]} {
                error "accumulator bank $name has no lane index or sign in its path"
            }
            dict set banks $index $sign $inst
        }
        default {
            error "macro $name of master [$master getName] has no place in the floorplan"
        }
    }
}
set lanes [dict size $banks]
if {[dict size $tables] != 2 || [dict size $halves] != 2 || $lanes < 1} {
    error "expected two radius-time tables, two hit-buffer halves and the lanes' banks"
}
puts "MACROS [dict size $tables] radius-time tables, [dict size $halves] hit-buffer halves, $lanes lanes of two banks"

# Lower-left corner on the row grid
proc place_macro {inst x y orientation} {
    global site_width row_height
    set x [expr {$site_width * floor($x / $site_width + 1e-6)}]
    set y [expr {$row_height * floor($y / $row_height + 1e-6)}]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "MACROS %-60s %-3s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

proc width_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# NORTH ROW
# Pins facing south, centre third free
set half_west [dict get $halves 0]
set half_east [dict get $halves 1]
set table_west [dict get $tables 0]
set table_east [dict get $tables 1]
set north_y [expr {$core_top - [height_of $half_west]}]
place_macro $half_west $core_left $north_y R0
place_macro $half_east [expr {$core_right - [width_of $half_east]}] $north_y R0
place_macro $table_west [expr {$core_left + [width_of $half_west] + $macro_gap}] $north_y R0
place_macro $table_east [expr {$core_right - [width_of $half_east] - $macro_gap - [width_of $table_east]}] $north_y R0

# LANES
# Positive R0 above, negative MX below
# Banks on whole rows
set bank_width [width_of [dict get $banks 0 pos]]
set bank_height [expr {$row_height * ceil([height_of [dict get $banks 0 pos]] / $row_height)}]
set west_lanes [expr {($lanes + 1) / 2}]
set spine [expr {$spine_share * $core_width}]
set lane_top [expr {$row_height * floor(($north_y - $pin_halo - $north_band) / $row_height)}]
# The south band as the level gives it: a height in um, or a share of the core height
if {[info exists south_band]} {
    set south_top [expr {$core_bottom + $south_band}]
} else {
    set south_top [expr {$core_bottom + $south_share * $core_height}]
}
set channel [expr {$row_height * floor((($lane_top - $south_top) / $west_lanes - 2 * $bank_height) / $row_height + 1e-6)}]
if {$channel < 2 * $pin_halo + 4 * $row_height} {
    error "lane channel of $channel um leaves no rows between the bank halos"
}
puts [format "MACROS lane channel %.2f um, spine %.2f um, south band %.2f um" $channel $spine [expr {$south_top - $core_bottom}]]

for {set lane 0} {$lane < $lanes} {incr lane} {
    set column [expr {$lane < $west_lanes ? 0 : 1}]
    set row [expr {$lane - $column * $west_lanes}]
    set x [expr {$core_left + $column * ($bank_width + $spine)}]
    set top [expr {$lane_top - $row * (2 * $bank_height + $channel)}]
    place_macro [dict get $banks $lane pos] $x [expr {$top - $bank_height}] R0
    place_macro [dict get $banks $lane neg] $x [expr {$top - 2 * $bank_height - $channel}] MX
}

# LEGALITY
set macros [concat [dict values $tables] [dict values $halves]]
dict for {lane signs} $banks {
    lappend macros {*}[dict values $signs]
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# HALOS
# Pin-side and edge halos
foreach inst $macros {
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set below [ord::microns_to_dbu [expr {$pins_up ? $edge_halo : $pin_halo}]]
    set above [ord::microns_to_dbu [expr {$pins_up ? $pin_halo : $edge_halo}]]
    set side [ord::microns_to_dbu $edge_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $side, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
        [expr {min([$box xMax] + $side, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]
}
cut_rows -halo_width_x $edge_halo -halo_width_y $edge_halo -row_min_width $pin_halo

# KEEP-OUTS
# Obstructions of the LEF views
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    set layers {}
    foreach shape [[[ord::get_db] findMaster $master] getObstructions] {
        lappend layers [[$shape getTechLayer] getName]
    }
    set layers [lsort -unique $layers]
    foreach needed {Metal1 Metal2 Metal3 Metal4} {
        if {$needed ni $layers} {
            error "macro $master has no obstruction on $needed"
        }
    }
    puts "MACROS $master obstructs $layers"
}

# CANDIDATE STAGES
# Fences near their pin edges
set die [$block getDieArea]
# The fence band ends at the core's bottom where the south band is lower than the fence and its gap
set band_top [expr {$south_top - $edge_halo}]
set band_bottom [expr {max($band_top - $stage_band, $core_bottom)}]
set fences [dict create \
    u_cand_stage1 [list $core_left [expr {[ord::dbu_to_microns [$die xMin]] + $stage_reach}]] \
    u_cand_stage2 [list [expr {[ord::dbu_to_microns [$die xMax]] - $stage_reach}] $core_right]]
dict for {stage span} $fences {
    lassign $span left right
    set region [odb::dbRegion_create $block $stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $band_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $band_top]
    set group [odb::dbGroup_create $region $stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$stage.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no cell of $stage found for its fence"
    }
    puts [format "MACROS fence %s: %d cells in (%.2f %.2f) to (%.2f %.2f)" $stage $members $left $band_bottom $right $band_top]
}

write_db $build/macros.odb
write_def $build/macros.def
