#!/usr/bin/env bash
# tools/eco_compare.sh DIR
# Compares DIR/old_cut.v with DIR/new_cut.v register by register and writes the points that
# differ to DIR/differences.txt, one "register NAME", "output NAME" or "pin INSTANCE/PIN" (an
# input pin of a macro) a line. Only a complete comparison counts: no answer, an undecided
# point, a cut list or a point of another kind fails.
set -euo pipefail
dir=$(realpath "$1")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# the checker refuses inputs in its own folder
work=$dir/compare
rm -rf "$work"
mkdir -p "$work/in"
cp "$dir/old_cut.v" "$dir/new_cut.v" "$work/in/"

cat > "$work/job.yaml" <<JOB
input_paths: ['in/old_cut.v', 'in/new_cut.v']
verilog_design1_top: 'tof_hist'
verilog_design2_top: 'tof_hist'
liberty_files: ['$cells', '$bank']
mode: strict
clock: ['clk', 'reg_clk']
control_rule: off
report_json: 'report.json'
log_file: 'compare.log'
threads: 4
max_reported_differences: 256
budget_wall_s: 1200
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ "$status" -gt 1 ]; then
  tail -20 run.log
  echo "FAIL the comparison gave no answer (exit $status)"
  exit 1
fi

python3 - "$work/report.json" "$dir/differences.txt" "$status" "$dir/old_cut.v" "$bank" <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
status = int(sys.argv[3])
comparison = report["comparison"]
diagnosis = report["diagnosis"]
problems = []
if comparison["differences_truncated"]:
    problems.append("the list of differences was cut")
if diagnosis.get("undecided"):
    problems.append(f"{diagnosis['undecided']} points undecided")
if diagnosis.get("unmatched") or diagnosis.get("open"):
    problems.append("registers without partner or open points")
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    problems.append("not every point was compared")
if status == 1 and not comparison["differences"]:
    problems.append("no difference listed for a failed comparison")
if problems:
    sys.exit("FAIL " + "; ".join(problems))

# output ports and macro instances of the netlist, data input pins of the macro's library
netlist = open(sys.argv[4]).read()
outputs = set()
for width, name in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+);", netlist, re.M):
    outputs.update([name] if not width else [f"{name}[{bit}]" for bit in range(int(width) + 1)])
library = open(sys.argv[5]).read()
macro_cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", library, re.M))
macro_inputs = set()
for pin, head in re.findall(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", library):
    if re.search(r"direction\s*:\s*input", head) and not re.search(r"clock\s*:\s*\"?true", head):
        macro_inputs.add(pin)
macros = set()
for cell, name in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.M):
    if cell in macro_cells:
        macros.add(name.lstrip("\\"))
if not macros or not macro_inputs:
    sys.exit("FAIL no macro or no macro input pin read")

lines = set()
for difference in comparison["differences"]:
    point = difference["golden"]
    name, _, pin = point.rpartition(":")
    instance, _, macro_pin = point.rpartition(".")
    if name and pin == "data":
        lines.add(f"register {name}")
    elif point in outputs:
        lines.add(f"output {point}")
    elif instance in macros and macro_pin.split("[")[0] in macro_inputs:
        lines.add(f"pin {instance}/{macro_pin}")
    else:
        sys.exit(f"FAIL unread point {point}")
open(sys.argv[2], "w").write("".join(line + "\n" for line in sorted(lines)))
print(f"{comparison['compare_points_compared']} points compared, {len(lines)} differ")
PY
