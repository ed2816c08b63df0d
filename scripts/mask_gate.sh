#!/usr/bin/env bash
# scripts/mask_gate.sh OUT_DIR NETLIST MODELS..
# A model that starts with + (+define+NAME) is an option of the file list.
# LIBS (typical), BENCH, BENCH_PLUSARGS, MASK_RUN and MASK_CASE come from the environment.
set -uo pipefail
out=$1 netlist=$2
shift 2
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/*.status "$out/check.txt"
simulate=${SIMULATE:-tools/simulate.sh}
: "${LIBS:?}" "${BENCH:?}"
run=${MASK_RUN:-calib}
case_name=${MASK_CASE:-mask_one}

fail() {
  echo "FAIL mask gate: $*"
  exit 1
}

for file in "$netlist" "$BENCH" "$@" $LIBS; do
  [ "${file#+}" != "$file" ] || [ -f "$file" ] || fail "no file $file"
done
cp "$netlist" "$out/netlist.v"
printf '%s\n' "$BENCH" scripts/mask_window.sv "$out/netlist.v" "$@" > "$out/files.f"
plusargs=(+test=$run +mask_case=$case_name ${BENCH_PLUSARGS:-})

# The whole run gives the windows. A bench that fails is reported, and the windows are
# still judged, so that a gate that opens is named beside the bench's own errors.
bench=pass
$simulate "$out/files.f" "tof_hist_tb mask_window" "$out/run.log" "${plusargs[@]}" || bench="did not run through"
[ $bench = pass ] && ! grep -qx 'BENCH PASS' "$out/run.log" && bench="did not pass"
window=$(sed -n 's/^mask window channels \([0-9a-f]*\) events_start_ns \([0-9]*\) events_end_ns \([0-9]*\)$/\1 \2 \3/p' "$out/run.log")
frame_end=$(sed -n 's/^mask window frame_end_ns \([0-9]*\)$/\1/p' "$out/run.log" | head -1)
if [ -z "$window" ] || [ -z "$frame_end" ]; then
  [ $bench = pass ] || echo "FAIL mask gate: test=$run $bench, see $out/run.log"
  fail "test=$run shows no masked events of $case_name, see $out/run.log"
fi
read -r mask start end <<< "$window"
echo "test=$run, case $case_name: channels $mask masked, events from $start ns to $end ns, frame to $frame_end ns"

libs=()
for lib in $LIBS; do
  libs+=(--liberty "$lib")
done
for name in events:$end frame:$frame_end; do
  stop=${name#*:}
  name=${name%%:*}
  $simulate --activity "$out/$name.saif" tof_hist_tb.dut "${start}000" "${stop}000" \
    "$out/files.f" "tof_hist_tb mask_window" "$out/$name.log" "${plusargs[@]}" \
    || fail "no activity for the $name window, see $out/$name.log"
done

python3 scripts/mask_gate.py --netlist "$out/netlist.v" "${libs[@]}" --masked "$mask" \
  --events "$out/events.saif" --frame "$out/frame.saif" | tee "$out/check.txt"
checked=${PIPESTATUS[0]}
if [ $bench != pass ]; then
  echo "FAIL mask gate: test=$run $bench, see $out/run.log" | tee -a "$out/check.txt"
  exit 1
fi
[ "$checked" = 0 ] || exit 1
