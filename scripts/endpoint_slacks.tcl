# Setup slack of every endpoint at the slow corner in mode func, one line each, written to OUT.
# With SPEF, the routed DEF of BUILD timed on that SPEF and the LIBRARIES named (platform as sign-off
# reads them, or kit as the flow does). Without SPEF, the global-route database of BUILD on the
# flow's global-route estimate, which needs the place-and-route tool that wrote the database.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)

if {![info exists ::env(SPEF)]} {
    source flow/settings.tcl
    source flow/corners.tcl
    source flow/constraints.tcl
    read_db $build/global_route.odb
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    report_checks -path_delay max -scenes slow -group_path_count 100000 -format end -digits 3 > $::env(OUT)
    exit
}

# The flow platform's copy of a view where it has one, as sign-off reads them, or the kit's own
proc liberty {kit_file} {
    global platform
    set copy $platform/lib/[file tail $kit_file]
    if {$::env(LIBRARIES) eq "platform" && [file exists $copy]} {
        return $copy
    }
    return $kit_file
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty [liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_liberty [liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
}
read_def $build/final.def
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_checks -path_delay max -group_path_count 100000 -format end -digits 3 > $::env(OUT)
