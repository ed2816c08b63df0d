#!/usr/bin/env bash
# scripts/glitch.sh OUT_DIR NETLIST SPEF
# LEFS, LIBS (typical), SDC, BENCH, BANK_MODEL, CASES, CELL_MODELS, PERIOD, INPUT_DELAY_NS
# and SRAM, the banks' macro, come from the environment. A cell model that starts with +
# (+define+NAME) is an option of the file list. WINDOW_NS="START END" skips the
# bench run that finds the window, RUNS limits the window runs to timed or zero, and
# BANK_ACCESS_NS="RISE FALL" replaces the access time taken from the SDF.
set -uo pipefail
out=$1 netlist=$2 spef=$3
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.saif "$out"/*.txt "$out"/*.status "$out"/*.violations "$out"/*.sdf "$out"/*.tchk
simulate=${SIMULATE_TIMED:-tools/timed_sim.sh}
runs=${RUNS:-timed zero}
: "${LEFS:?}" "${LIBS:?}" "${SDC:?}" "${BENCH:?}" "${BANK_MODEL:?}" "${CASES:?}" "${CELL_MODELS:?}" "${PERIOD:?}" \
  "${INPUT_DELAY_NS:?}" "${SRAM:?}"

fail() {
  echo "FAIL glitch: $*"
  exit 1
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$1" | head -1
}

for file in "$netlist" "$spef" "$BENCH" "$BANK_MODEL" $LIBS $CELL_MODELS; do
  [ "${file#+}" != "$file" ] || [ -f "$file" ] || fail "no file $file"
done
[ -f "$CASES/workload.hex" ] || fail "no workload case in $CASES"
cp "$netlist" "$out/netlist.v"
cp "$spef" "$out/parasitics.spef"

# typical delays of the routed netlist
LEFS="$LEFS" LIBS="$LIBS" NETLIST="$out/netlist.v" SDC="$SDC" SPEF="$out/parasitics.spef" SDF="$out/typical.sdf" \
  openroad -threads 1 -exit -no_init -no_splash scripts/glitch_sdf.tcl > "$out/sdf_write.log" 2>&1 \
  || fail "no SDF, see $out/sdf_write.log"
grep -q '^wrote ' "$out/sdf_write.log" || fail "no SDF, see $out/sdf_write.log"

python3 scripts/glitch.py prepare --netlist "$out/netlist.v" --bank "$SRAM" --sdf "$out/typical.sdf" \
  --out-netlist "$out/harness_netlist.v" --out-sdf "$out/harness.sdf" > "$out/prepare.txt" \
  || fail "netlist or SDF not prepared: $(tail -1 "$out/prepare.txt")"
read -r rise fall <<< "$(sed -n 's/^bank_access_ns \([0-9.]*\) \([0-9.]*\) .*/\1 \2/p' "$out/prepare.txt")"
[ -n "$fall" ] || fail "no bank access time in $out/prepare.txt"
[ -z "${BANK_ACCESS_NS:-}" ] || read -r rise fall <<< "$BANK_ACCESS_NS"

printf '%s\n' "$BENCH" "$BANK_MODEL" tests/glitch/glitch_harness.sv "$out/harness_netlist.v" $CELL_MODELS > "$out/files.f"
defines=(--define "INPUT_DELAY_NS=$INPUT_DELAY_NS" --define "BANK_RISE_NS=$rise" --define "BANK_FALL_NS=$fall")
plusargs=(+test=workload "+period_ns=$PERIOD" "+cases=$CASES/")

# the full-load window, from a whole zero-delay run of the bench in the harness
if [ -n "${WINDOW_NS:-}" ]; then
  read -r start end <<< "$WINDOW_NS"
else
  $simulate "${defines[@]}" "$out/files.f" tof_hist_tb "$out/bench.log" "${plusargs[@]}" \
    || fail "the bench did not run through in the harness, see $out/bench.log"
  grep -qx 'BENCH PASS' "$out/bench.log" || fail "the bench fails in the harness, see $out/bench.log"
  start=$(figure "$out/bench.log" window_start_ns)
  end=$(figure "$out/bench.log" window_end_ns)
fi
[ -n "$start" ] && [ -n "$end" ] && [ "$end" -gt "$start" ] || fail "no full-load window"
echo "$start $end" > "$out/window.txt"

# the same window with and without the SDF, side by side
for run in $runs; do
  timing=()
  [ "$run" = timed ] && timing=(--sdf tof_hist_tb.dut.u_routed "$out/harness.sdf")
  $simulate "${timing[@]}" "${defines[@]}" --activity "$out/$run.net.saif" tof_hist_tb.dut.u_routed "${start}000" "${end}000" \
    "$out/files.f" "tof_hist_tb glitch_window" "$out/$run.log" "${plusargs[@]}" \
    "+window_from_ns=$start" "+window_to_ns=$end" > "$out/$run.run.log" 2>&1 &
done
wait
for run in $runs; do
  [ -s "$out/$run.run.log" ] && fail "the $run run stopped: $(cat "$out/$run.run.log")"
  grep -q '^WINDOW \(PASS\|FAIL\)$' "$out/$run.log" || fail "the $run run gives no verdict on the window, see $out/$run.log"
done
for run in $runs; do
  grep -h '^WINDOW' "$out/$run.log" | sed "s/^/$run: /"
  grep -qx 'WINDOW PASS' "$out/$run.log" || fail "the bench's checks fail over the window in the $run run"
done
[ "$runs" = "timed zero" ] || exit 0

# annotation: every cell but the eight banks, which the harness times itself
read -r _ _ matched cells < <(grep '^annotated cells ' "$out/timed.log.sdf")
read -r _ _ full annotatable < <(grep '^annotated fully ' "$out/timed.log.sdf")
read -r _ _ errors _ < <(grep '^annotated parse_errors ' "$out/timed.log.sdf")
[ -n "$matched" ] && [ -n "$full" ] && [ -n "$errors" ] || fail "no annotation counts in $out/timed.log.sdf"
[ $((cells - matched)) -eq 8 ] && [ $((annotatable - full)) -eq 8 ] && [ "$errors" -eq 0 ] \
  || fail "SDF on $matched of $cells cells, $full of $annotatable fully, $errors parse errors"

python3 scripts/glitch.py toggles --netlist "$out/netlist.v" $(printf -- '--liberty %s ' $LIBS) \
  --timed "$out/timed.net.saif" --zero "$out/zero.net.saif" --violations "$out/timed.log.violations" \
  --from-ns "$start" --to-ns "$end" > "$out/toggles.txt" || fail "toggles not counted: $(grep '^FAIL' "$out/toggles.txt")"

# standard-cell power on each activity
for run in timed zero; do
  python3 scripts/power_netlist.py saif --netlist "$out/netlist.v" $(printf -- '--liberty %s ' $LIBS) \
    --saif "$out/$run.net.saif" --out "$out/$run.saif" > "$out/$run.saif.log" \
    || fail "activity of the $run run not mapped onto pins, see $out/$run.saif.log"
  env LEFS="$LEFS" LIBS="$LIBS" SDC="$SDC" CORE_PERIOD="$PERIOD" NETLIST="$out/netlist.v" SPEF="$out/parasitics.spef" SAIF="$out/$run.saif" \
    WINDOW=$run openroad -threads 1 -exit -no_init -no_splash scripts/power.tcl > "$out/$run.power.log" 2>&1 &
done
wait
for run in timed zero; do
  grep '^power ' "$out/$run.power.log" >> "$out/power.txt" || fail "no power for the $run run, see $out/$run.power.log"
done

echo "window $start to $end ns of test=workload, $(awk -v span=$((end - start)) -v period="$PERIOD" 'BEGIN { printf "%d", span / period + 0.5 }') cycles of $PERIOD ns"
echo "inputs $INPUT_DELAY_NS ns late, bank read data $rise ns after a rising and $fall ns after a falling clock edge"
echo "SDF on $matched of $cells cells, the rest banks"
cat "$out/toggles.txt"
awk '
  $1 == "power" { cells[$2] = $3; annotated[$2] = $6 / $7 }
  END {
    failed = 0
    for (run in cells)
      if (annotated[run] < 0.95) {
        printf "FAIL activity of the %s run on %.1f%% of the pins, under 95%%\n", run, 100 * annotated[run]; failed = 1
      }
    if (!("timed" in cells) || !("zero" in cells) || cells["zero"] <= 0) { print "FAIL no power"; exit 1 }
    printf "standard cells, zero-delay  %8.3f mW\n", cells["zero"]
    printf "standard cells, timed       %8.3f mW  %+.1f%%\n", cells["timed"], 100 * (cells["timed"] / cells["zero"] - 1)
    exit failed
  }' "$out/power.txt" || fail "power figures missing or not annotated, see $out"
echo "GLITCH DONE"
