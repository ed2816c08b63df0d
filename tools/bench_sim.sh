#!/usr/bin/env bash
# tools/bench_sim.sh OUT_DIR RUN SOURCES..
# Runs one run of the testbench in the four-state simulator and passes on BENCH PASS.
set -uo pipefail
out=$1
run=$2
shift 2
mkdir -p "$out"
log=$out/$run.log
poppy sim "$@" --top tof_hist_tb --seed 1 -notimingchecks "+test=$run" +period_ns=8.7 > "$log" 2>&1
status=$?
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
echo "$run: ${last:-no verdict}, exit $status"
[ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]
