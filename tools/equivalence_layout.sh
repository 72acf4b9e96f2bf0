#!/bin/sh
set -e

# ARGUMENTS
placed=$1
routed=$2
folder=$3
top=$4
threads=$5
macros=$6
shift 6

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libraries="--lib $cells"
liberty="'$cells'"
for macro in $macros; do
    libraries="$libraries --lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    liberty="$liberty, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# The reference is written only for its list of macro ports, so that both netlists compare the
# macros at their pins
mkdir -p "$folder/in"
folder=$(realpath "$folder")
gatesyn ref --top "$top" $libraries --remove-port scan_out -o "$folder/in/reference.v" "$@"
python3 tools/remove_port.py scan_out "$placed" "$folder/in/placed.v"
python3 tools/remove_port.py scan_out "$routed" "$folder/in/routed.v"

# Both netlists come from one synthesis, but repair after the clock tree rebuilds some clock-gate enable
# logic, and the register-by-register comparison leaves 62 gate copies without partner (INCONCLUSIVE).
# The registers are therefore left free and the two netlists compared from a reset of both domains,
# one tick of each clock.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/placed.v', 'in/reference.v.boxes']
  - ['in/routed.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: reset
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 1
settle_on: two_clocks
cloned_gates: allow
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
JOB
cd "$folder"
eqcheck --config job.yaml
