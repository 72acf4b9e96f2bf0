set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)

# PARASITICS OF ONE CORNER
# The rules are the flow's nominal ones scaled for this corner. Vias take the resistance of the
# technology LEF, unscaled, so the wire resistance of a net moves less than its capacitance.
read_db $build/final.odb
source flow/parasitics.tcl
use_lef_via_resistance $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
extract_parasitics -ext_model_file $::env(RULES)
write_spef $handoff/jujuy_sf_$corner.spef
