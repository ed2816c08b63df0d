#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

pass=0
fail=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    pass=$((pass + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    fail=$((fail + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -15 "$log/$name.log" | sed 's/^/        /'
  fi
}

# the flow runs on 8 threads beside the simulations, one build after the other
( step flow make ci-flow
  step equivalence make equiv
  step equivalence_4_0 make equiv-4-0 equiv-4-0-cases
  step early_140 signoff run signoff/tof_hist_140.toml --early build/tof_hist/placed.def --out build/ci/early_140
  step design_115 make design-115
  step early_115 signoff run signoff/tof_hist.toml --early build/tof_hist/placed.def --out build/ci/early_115
  step main_def_settings make main-def-settings-case
  step flow_1k make ci-flow LEVEL=tof_hist_1k
  step equivalence_1k make equiv LEVEL=tof_hist_1k
  step early_1k signoff run signoff/tof_hist_1k.toml --early build/tof_hist_1k/placed.def --out build/ci/early_1k
  step early_1k_125 signoff run signoff/tof_hist_1k_125.toml --early build/tof_hist_1k/placed.def \
    --out build/ci/early_1k_125
  echo "$pass $fail" > "$log/layout.count" ) > "$log/layout.out" 2>&1 &
layout=$!

step model_self_test python3 -m pytest model -q
step model_arithmetic python3 model/check_arith.py
step model_cases_current python3 model/gen_cases.py --check
step frames_wrap make frames-wrap frames-wrap-cases

step mask_mutants make mask-mutants
step change_checks make check-floorplan-used-cases spare-table-cases
step signoff_function signoff run signoff/tof_hist_140.toml --only ${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage} \
  --out build/ci/signoff_function
step signoff_function_1k signoff run signoff/tof_hist_1k.toml --only lock,design,bench --out build/ci/signoff_function_1k

wait $layout
cat "$log/layout.out"
read -r layout_pass layout_fail < "$log/layout.count" || { layout_pass=0; layout_fail=1; }
pass=$((pass + layout_pass))
fail=$((fail + layout_fail))

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
