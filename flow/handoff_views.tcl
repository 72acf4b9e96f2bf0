set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)

# TIMING VIEW OF ONE MODE AND CORNER
# Only this corner's libraries are loaded: with both, the fast view would take the slow clock-to-output
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $build/final.odb

# Constraints without the drivers of the ports, which the model would count into every arc
set source [open constraints/$mode.sdc]
set constraints [split [read $source] "\n"]
close $source
set view_sdc $handoff/logs/${mode}_${corner}_without_drivers.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $handoff/jujuy_sf_$corner.spef

write_timing_model -library_name jujuy_sf_${mode}_$corner -cell_name jujuy_sf $handoff/jujuy_sf_${mode}_$corner.lib
