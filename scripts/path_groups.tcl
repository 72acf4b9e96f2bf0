# Setup endpoints under a slack bound at the slow corner, grouped by start and end register bus.
# Reads the DEF of a layout stage (STAGE) from BUILD, with a SPEF where one is given and placement
# estimates otherwise, and the constraints of MODE. BOUND is the slack bound in ns.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set stage $::env(STAGE)
set mode $::env(MODE)
set bound $::env(BOUND)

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
read_sdc constraints/$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
suppress_message STA 1010

# GROUPS
# A bus index, a generate index and a repair suffix are taken off both names
proc bus_name {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {_[0-9]+_} $name {_} name
    regsub -all {\.g_[a-z]+_[0-9]+_} $name {.g_N} name
    regsub {/[A-Z0-9_]+$} $name {} name
    return $name
}

set groups [dict create]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
    set slack [get_property $path_end slack]
    set start [bus_name [get_full_name [get_property $path_end startpoint]]]
    set end [bus_name [get_full_name [get_property $path_end endpoint]]]
    set key [list $start $end]
    incr count
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] worst members
        dict set groups $key [list [expr {min($worst, $slack)}] [incr members]]
    } else {
        dict set groups $key [list $slack 1]
    }
}

# REPORT
set rows {}
dict for {key value} $groups {
    lappend rows [concat $value $key]
}
puts [format "GROUPS %s %s: %d endpoints under %+.3f ns in %d groups" $stage $mode $count $bound [dict size $groups]]
foreach row [lsort -real -index 0 $rows] {
    lassign $row worst members start end
    puts [format "%+.3f %5d  %s -> %s" $worst $members $start $end]
}
