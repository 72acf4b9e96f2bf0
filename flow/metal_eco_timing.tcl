source flow/settings.tcl
source flow/constraints.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# TIMING VIEWS
# The views that sign-off reads: the platform's copy of a view where it has one. The kit's newer cell
# views, which the layout stages read, gave the release 2.3 layout +0.315 ns of setup where sign-off and
# these views read +0.354 and +0.360 ns.
proc liberty {kit_file} {
    set copy $::platform/lib/[file tail $kit_file]
    if {[file exists $copy]} {
        return $copy
    }
    return $kit_file
}
define_corners slow fast
foreach {corner cells macros} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner [liberty $kit/sg13g2_stdcell/lib/$cells.lib]
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner [liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib]
    }
}
set layout $::env(TIMING_LAYOUT)
set mode $::env(MODE)
read_db $layout/final.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $layout/final.spef
set_thread_count $::env(THREADS)

# WORST SLACKS
foreach corner {slow fast} {
    puts [format "TIMING %s %s %s setup %+.3f tns %.3f hold %+.3f tns %.3f" $::env(TIMING_LABEL) $mode $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# SRAM BANKS
# Hold at the data and mask pins of every SRAM, with those that the edit reaches marked
set handle [open $::env(BANKS_FILE)]
set changed [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
if {![llength $banks]} {
    error "no SRAM found"
}
foreach bank $banks {
    set pins [get_pins -quiet [list $bank/*_DIN* $bank/*_BM*]]
    if {![llength $pins]} {
        error "no data or mask pins on $bank"
    }
    set state [expr {$bank in $changed ? "changed" : "kept"}]
    foreach corner {slow fast} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count [llength $pins] \
            -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            puts [format "TIMING %s %s %s bank %s %s hold untimed" $::env(TIMING_LABEL) $mode $corner $bank $state]
            continue
        }
        puts [format "TIMING %s %s %s bank %s %s hold %+.3f at %s" $::env(TIMING_LABEL) $mode $corner $bank $state \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
}
