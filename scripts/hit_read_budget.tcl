# Hit-buffer read and the refit's first products as one two-cycle path, for each half: the worst
# setup slack from the half's clock pin to its capture registers, the worst from those registers to
# the refit's registers, their sum, and the capture registers' distance from the half's data pins.
# Reads the DEF of a layout stage (STAGE) from BUILD at the slow corner, with a SPEF where one is
# given and placement estimates otherwise, and the constraints of mode func.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set stage $::env(STAGE)

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
# The platform's copy of a view where it has one, as sign-off reads them
proc liberty {kit_file} {
    set copy $::platform/lib/[file tail $kit_file]
    if {[file exists $copy]} {
        return $copy
    }
    return $kit_file
}
read_liberty [liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_liberty [liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
}
read_def $build/$stage.def
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set ::clock_tree_built [expr {$stage ne "place_detail" && $stage ne "place_global"}]
}
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
suppress_message STA 1010

proc worst_slack {from to} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path_end slack]
    }
    if {$worst eq ""} {
        error "no path from [llength $from] to [llength $to] pins"
    }
    return $worst
}

# BUDGET
set block [ord::get_db_block]
# Scan flops whose full name begins with a prefix
proc registers {prefix} {
    set cells {}
    foreach cell [get_cells -filter {ref_name =~ sg13g2_sdf*} *] {
        if {[string first $prefix [get_full_name $cell]] == 0} {
            lappend cells $cell
        }
    }
    return $cells
}
set refit_data [get_pins -of_objects [registers u_core.u_refit.] -filter {name == D}]
set failed 0
foreach half {0 1} {
    set macro [get_cells u_core.u_buffer.u_half$half.u_macro]
    set captures [registers "u_core.u_buffer.half_capture\[$half\]"]
    if {[llength $captures] == 0} {
        error "no capture register of half $half"
    }
    set read [worst_slack [get_pins -of_objects $macro -filter {is_clock == 1}] [get_pins -of_objects $captures -filter {direction == input && is_clock == 0}]]
    set products [worst_slack [get_pins -of_objects $captures -filter {is_clock == 1}] $refit_data]

    # Distance from the nearest data output pin of the half, centre to centre
    set macro_inst [$block findInst u_core.u_buffer.u_half$half.u_macro]
    set pin_points {}
    foreach terminal [$macro_inst getITerms] {
        if {[string match "A_DOUT*" [[$terminal getMTerm] getName]]} {
            lassign [$terminal getAvgXY] ok x y
            if {$ok} {
                lappend pin_points [list $x $y]
            }
        }
    }
    set farthest 0
    foreach capture $captures {
        set box [[sta::sta_to_db_inst $capture] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach point $pin_points {
            lassign $point x y
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "HIT READ half %d: read %+.3f ns, products %+.3f ns, sum %+.3f ns; capture registers up to %.0f um from the data pins" \
        $half $read $products [expr {$read + $products}] [ord::dbu_to_microns [expr {round($farthest)}]]]
}
