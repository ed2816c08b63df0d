#!/usr/bin/env bash
# tools/timed_sim.sh [--sdf SCOPE SDF] [--define NAME=VALUE].. [--activity SAIF SCOPE FROM_PS TO_PS] FILE_LIST TOPS LOG [PLUSARGS..]
# Runs Poppy in four states from X on one thread. With --activity it writes the activity of
# SCOPE between the two times and stops the run at the second. With --sdf the kit's cell models keep
# their specify blocks and take the SDF's typical values at SCOPE. Timing checks only
# report, and their violations go to LOG.violations as "VIOLATION TIME_PS INSTANCE CHECK".
# LOG.sdf gets the annotation counts as "annotated NAME COUNT OF".
set -uo pipefail

timing=-nospecify
sdf=
defines=()
while [ "${1:-}" = --sdf ] || [ "${1:-}" = --define ]; do
  if [ "$1" = --sdf ]; then
    sdf=$3
    timing="-sdf typ:$2=$3"
    shift 3
  else
    defines+=("-D$2")
    shift 2
  fi
done
log=$3
[ "${1:-}" = --activity ] && log=$8
violations=$log.violations
rm -f "$violations" "$log.sdf" "$log.tchk"

# the run itself is simulate.sh's, on one thread and with the SDF's timing
[ -n "$sdf" ] && timing+=" -tchk_report $log.tchk"
SIMULATE_TIMING=$timing SIMULATE_THREADS=1 "$(dirname "$0")/simulate.sh" "$@" "${defines[@]}" \
  || { echo "simulation for $log did not run through, see $log" >&2; exit 1; }
[ -n "$sdf" ] || exit 0

summary=$(grep -m 1 '^\[sdf\] ' "$log")
cells=$(sed -n 's/.* cells \([0-9]*\)\/\([0-9]*\) matched.*/\1 \2/p' <<< "$summary")
full=$(sed -n 's/.*coverage: \([0-9]*\) of \([0-9]*\) annotatable instances fully annotated.*/\1 \2/p' <<< "$summary")
errors=$(sed -n 's/.*parse errors \([0-9]*\);.*/\1/p' <<< "$summary")
if [ -z "$cells" ] || [ -z "$full" ] || [ -z "$errors" ]; then
  echo "no annotation summary for $sdf in $log" >&2
  exit 1
fi
printf 'annotated cells %s\nannotated fully %s\nannotated parse_errors %s 0\n' "$cells" "$full" "$errors" > "$log.sdf"

# the report's columns: t instance cell check t_ref t_event limit short_by
if [ ! -f "$log.tchk" ] || [ "$(head -1 "$log.tchk" | cut -f1-4)" != "$(printf 't\tinstance\tcell\tcheck')" ]; then
  echo "no timing check report for $log" >&2
  exit 1
fi
awk -F '\t' 'NR > 1 { print "VIOLATION", $1, $2, $4 }' "$log.tchk" > "$violations"
