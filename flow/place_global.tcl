source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
read_db $build/power.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# TopMetal2 belongs to the chip
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# Timing drives the placement, but the buffers that it sizes on the rough places are not kept: they
# were about 4,700 cells, most of which the repairs after the clock tree did not need
global_placement -timing_driven -routability_driven -density $placement_density -random_seed $placement_seed \
    -keep_resize_below_overflow 0

write_db $build/place_global.odb
write_def $build/place_global.def
