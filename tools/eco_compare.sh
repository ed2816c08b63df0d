#!/usr/bin/env bash
# tools/eco_compare.sh DIR
# Compares DIR/old_cut.v with DIR/new_cut.v register by register and writes the points that
# differ to DIR/differences.txt, one "register NAME" or "output NAME" a line. Only a complete
# comparison counts: no answer, an undecided point or a cut list fails.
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

python3 - "$work/report.json" "$dir/differences.txt" "$status" <<'PY'
import json, sys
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
lines = set()
for difference in comparison["differences"]:
    point = difference["golden"]
    name, _, pin = point.rpartition(":")
    if pin == "data":
        lines.add(f"register {name}")
    elif not name:
        lines.add(f"output {point}")
    else:
        sys.exit(f"FAIL unread point {point}")
open(sys.argv[2], "w").write("".join(line + "\n" for line in sorted(lines)))
print(f"{comparison['compare_points_compared']} points compared, {len(lines)} differ")
PY
