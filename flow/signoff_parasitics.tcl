set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set stage $::env(EXTRACT_STAGE)

# LAYOUT
# A routed DEF on the technology LEF's values, as sign-off reads it
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $build/$stage.def

# EXTRACTION
# The extractor that sign-off runs, on the kit's one model at nominal capacitance. The router's own
# extraction of the same routes reads 9% more capacitance on the clock nets (4% on all nets), 0.05 ns
# more skew and SRAM clock leads up to 0.08 ns larger.
source flow/parasitics.tcl
use_lef_via_resistance $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/parasitics
write_spef $build/parasitics/$stage.spef.new
file rename -force $build/parasitics/$stage.spef.new $build/parasitics/$stage.spef
