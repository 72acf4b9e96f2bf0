#!/bin/sh
set -e

# ARGUMENTS
netlist=$1
folder=$2
top=$3
threads=$4
macros=$5
registers=$6
shift 6

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ladder=$(dirname "$netlist")/synth/stages/ladder.txt
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# NETLIST CONES
# The data input of each chosen flip-flop, with scan_en held at 0, cut at flip-flops and ports
patterns=""
for register in $registers; do
    patterns="$patterns --register $register"
done
python3 tools/equivalence_points.py cones "$netlist" "$cells" "$ladder" "$folder" $patterns --hold scan_en=0

# RTL CUT
# The RTL is read by Yosys, independently of synthesis. Its nets are split into bits and every register
# bit is turned into an input (its value) and an output (its next value).
blackboxes="read_liberty -lib $cells"
for macro in $macros; do
    blackboxes="$blackboxes; read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
yosys -q -l "$folder/rtl.log" -p "$blackboxes; read_slang $* --top $top; hierarchy -top $top; proc; flatten; opt_dff -nodffe -nosdff; memory; opt_clean; delete t:\$check; splitnets; expose -evert-dff t:\$adff t:\$dff; opt_clean; rename $top gold; write_rtlil $folder/gold.il; write_json $folder/gold.json"
python3 tools/equivalence_points.py wrap "$folder"
yosys -q -l "$folder/cut.log" -p "read_rtlil $folder/gold.il; read_verilog $folder/gold_wrap.v; hierarchy -top cut; flatten; opt_clean -purge; select -assert-none t:\$*ff* t:\$*latch*; write_verilog -noattr $folder/gold_cut.v"
cat "$folder/gate_wrap.v" "$folder/gate_cone.v" > "$folder/in/netlist.v"

# PROOF
# No registers are left on either side, so each point is compared as a function of the leaves
gatesyn ref --top cut --lib "$cells" --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$folder/gold_cut.v"
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'cut'
verilog_design2_top: 'cut'
liberty_files: ['$cells']
registers: paired
golden_x: free
coarse_cells: true
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
JOB
cd "$folder"
eqcheck --config job.yaml
