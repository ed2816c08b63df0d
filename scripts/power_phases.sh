#!/usr/bin/env bash
# scripts/power_phases.sh POWER_DIR OUT_DIR
# POWER_DIR is the folder of a power check run. LEFS, LIBS (typical), SDC and SIGNOFF_REPORT
# come from the environment, as for the power check.
set -uo pipefail
power=$1 out=$2
simulate=${SIMULATE:-tools/simulate.sh}
: "${LEFS:?}" "${LIBS:?}" "${SDC:?}" "${SIGNOFF_REPORT:?}"

fail() {
  echo "FAIL power phases: $*"
  exit 1
}

for file in netlist.v parasitics.spef files.f figures.txt workload.log two_channel.log \
            idle.instances idle.flops idle.power.log; do
  [ -f "$power/$file" ] || fail "no $power/$file, which the power check leaves"
done
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/*.status "$out"/*.instances "$out"/*.flops "$out"/phases.txt \
  "$out"/figures.txt "$out"/breakdown.*

# the first frame: acquisition with its tail, then the readout to the last word
for run in workload two_channel; do
  log=$power/$run.log
  period=$(sed -n 's/^test .*, clk period \([0-9.]*\) ns$/\1/p' "$log")
  read -r shots tail shot_period < <(sed -n \
    's/^case .*: .*, SHOTS \([0-9]*\), TAIL \([0-9]*\), shot period \([0-9]*\),.*$/\1 \2 \3/p' "$log")
  readout=$(sed -n 's/^frame 0: last word \([0-9]*\) cycles after the tail$/\1/p' "$log")
  start=$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)$/\1/p' "$log")
  cycles=$(sed -n 's/^FIGURE window_cycles \([0-9]*\)$/\1/p' "$log")
  [ -n "$period" ] && [ -n "$shots" ] && [ -n "$readout" ] && [ -n "$start" ] && [ -n "$cycles" ] \
    || fail "test=$run prints no period, case, readout or power window in $log"
  acquire=$(( (shots - 1) * shot_period + tail + 1 ))
  [ $(( acquire + readout )) -le "$cycles" ] \
    || fail "the readout of test=$run ends at cycle $(( acquire + readout )) of its window, which holds $cycles"
  awk -v run=$run -v start=$start -v period=$period -v acquire=$acquire -v readout=$readout -v cycles=$cycles 'BEGIN {
    name = (run == "workload") ? "full" : "two"
    split_ps = start * 1000 + acquire * period * 1000
    printf "%s_acquire %s %.0f %.0f %d %d\n", name, run, start * 1000, split_ps, acquire, cycles
    printf "%s_readout %s %.0f %.0f %d %d\n", name, run, split_ps, split_ps + readout * period * 1000, readout, cycles
  }' >> "$out/phases.txt"
done

# activity of each phase, then its power, one at a time
libs=()
for lib in $LIBS; do
  libs+=(--liberty "$lib")
done
while read -r name run from to _ <&3; do
  $simulate --activity "$out/$name.net.saif" tof_hist_tb.dut "$from" "$to" \
    "$power/files.f" "tof_hist_tb power_stray" "$out/$name.window.log" +test=$run ${BENCH_PLUSARGS:-} \
    || fail "no activity for $name, see $out/$name.window.log"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$out/$name.net.saif")
  [ -n "$duration" ] || fail "no duration in $out/$name.net.saif"
  short=$(( to - from - duration ))
  [ ${short#-} -lt 10000 ] || fail "the activity of $name lasts $duration ps, not $(( to - from )) ps"
  python3 scripts/power_netlist.py saif --netlist "$power/netlist.v" "${libs[@]}" \
    --saif "$out/$name.net.saif" --out "$out/$name.saif" > "$out/$name.saif.log" \
    || fail "activity of $name not mapped onto pins, see $out/$name.saif.log"
  NETLIST="$power/netlist.v" SPEF="$power/parasitics.spef" SAIF="$out/$name.saif" WINDOW=$name \
    INSTANCES="$out/$name.instances" FLOP_CLOCK="$out/$name.flops" \
    openroad -threads 4 -exit -no_init -no_splash scripts/power.tcl > "$out/$name.power.log" 2>&1
  grep '^power ' "$out/$name.power.log" >> "$out/figures.txt" || fail "no power for $name, see $out/$name.power.log"
done 3< "$out/phases.txt"

# idle has no phases, so the power check's own window stands
cp "$power"/idle.instances "$power"/idle.flops "$power"/idle.power.log "$out/"
grep -E '^power (idle|workload|two_channel) ' "$power/figures.txt" >> "$out/figures.txt"

python3 scripts/power_netlist.py breakdown --netlist "$power/netlist.v" "${libs[@]}" --dir "$out" \
  --windows full_acquire full_readout two_acquire two_readout idle --signoff "$SIGNOFF_REPORT" \
  --title "typical corner, clock period ${CORE_PERIOD:-of the constraints} ns, frame phases" > /dev/null \
  || fail "no breakdown by group, or one that does not add up, see $out/breakdown.txt"
python3 scripts/power_phases.py --dir "$out" ${PHASE_ESTIMATE:-} | tee "$out/phases_estimate.txt"
[ "${PIPESTATUS[0]}" = 0 ] || fail "a figure is missing, see $out"
echo "POWER PHASES PASS"
