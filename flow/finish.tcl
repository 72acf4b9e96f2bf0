source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_thread_count $::env(THREADS)

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef $build/final.lef

# PARASITICS
# The router's extraction, on the kit's one model with the technology LEF's via resistance, read at
# nominal capacitance by the reports below. Sign-off scales its own extraction per corner, and the clock
# check reads one made as sign-off makes it.
source flow/parasitics.tcl
use_lef_via_resistance $platform/lef/sg13g2_tech.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# FINAL TIMING
file mkdir $build/reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 30 -fields {fanout cap slew} -digits 3 > $build/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
