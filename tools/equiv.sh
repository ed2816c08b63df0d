#!/usr/bin/env bash
# tools/equiv.sh OUT_DIR NETLIST STAGES RTL_SOURCES..
# Proves a placed or routed netlist of tof_hist equal to the RTL, with scan held off. STAGES
# is the folder of synthesis stages, which guides the search. EQUIV_THREADS caps the threads.
# SRAM names the bank macro, and VERILOG_DEFINES (-D NAME..) selects the level in the RTL.
set -euo pipefail
out=$1
netlist=$2
stages=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank=$kit/sg13g2_sram/lib/${SRAM:?}_slow_1p08V_125C.lib

# the checker refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# reference: the RTL without the scan outputs, which it ties low
gatesyn ref --top tof_hist --lib "$cells" --lib "$bank" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" ${VERILOG_DEFINES:-} "$@"

# candidate: the netlist with its scan outputs made internal
python3 scripts/drop_output.py scan_out < "$netlist" > "$out/in/net.v"

cp -r "$stages" "$out/in/stages"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tof_hist'
verilog_design2_top: 'tof_hist'
liberty_files: ['$cells', '$bank']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 1500
JOB

cd "$out"
status=0
eqcheck --config job.yaml || status=$?

# a plain verdict for the make targets, whichever way the checker ended
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2> /dev/null)
if [ $status -eq 0 ]; then
  echo "PASS the netlist equals the reference"
elif [ "$verdict" = NOT-EQUIVALENT ]; then
  echo "FAIL the netlist differs from the reference: $(python3 -c 'import json; print(json.load(open("report.json"))["why"])')"
else
  echo "FAIL no verdict on the netlist (exit $status, ${verdict:-no report})"
fi
exit $status
