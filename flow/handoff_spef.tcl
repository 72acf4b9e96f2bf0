set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)

# PARASITICS OF ONE CORNER
# The rules are the flow's nominal ones scaled for this corner. Vias keep the resistance of the
# technology LEF, so the wire resistance of a net moves less than its capacitance.
read_db $build/final.odb
extract_parasitics -ext_model_file $::env(RULES)
write_spef $handoff/jujuy_sf_$corner.spef
