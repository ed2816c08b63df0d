#!/usr/bin/env bash
# tools/simulate.sh [--activity SAIF SCOPE FROM_PS TO_PS] FILE_LIST TOPS LOG [PLUSARGS..]
# Runs Poppy in four states from X, without timing, on four threads. With --activity it
# writes the nets' activity of SCOPE between the two times and stops the run at the second.
# SIMULATE_TIMING and SIMULATE_THREADS take the place of -nospecify and the four threads.
set -uo pipefail

activity=()
window_end=
if [ "${1:-}" = --activity ]; then
  activity=(--activity "$2" --activity-scope "$3" --activity-from "$4" -timeout "$5")
  window_end=$5
  shift 5
fi
files=$1 log=$3
tops=()
for top in $2; do
  tops+=(--top "$top")
done
shift 3
status=$log.status
rm -f "$status"

timing=(${SIMULATE_TIMING:--nospecify})
${SIMULATION_TOOL:-poppy} sim -f "$files" "${tops[@]}" --seed 1 "${timing[@]}" --threads "${SIMULATE_THREADS:-4}" \
  --status "$status" --status-ended "${activity[@]}" "$@" > "$log" 2>&1
code=$?

# Poppy exits 1 at its time-out, which ends every activity run; any error ends it earlier.
if [ -n "$window_end" ]; then
  if grep -q -E '^(ERROR|FATAL)' "$log" || ! grep -q '^timeout ' "$status" 2> /dev/null; then
    echo "simulation of $files did not reach $window_end ps, see $log" >&2
    exit 1
  fi
  exit 0
fi
if [ $code -ne 0 ] || ! grep -q '^finish ' "$status" 2> /dev/null; then
  exit 1
fi
exit 0
