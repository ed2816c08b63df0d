#!/usr/bin/env bash
# scripts/power.sh OUT_DIR NETLIST PARASITICS MODELS..
# PARASITICS is an extracted SPEF, or the placed DEF, from which they are estimated. A model
# that starts with + (+define+NAME) is an option of the file list.
# LEFS, LIBS (typical), SDC and PLATFORM_DIR come from the environment.
set -uo pipefail
out=$1 netlist=$2 parasitics=$3
shift 3
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/*.status "$out"/*.instances "$out"/*.flops "$out/figures.txt" "$out"/breakdown.*
simulate=${SIMULATE:-tools/simulate.sh}
: "${LEFS:?}" "${LIBS:?}" "${SDC:?}" "${SIGNOFF_REPORT:?}"

fail() {
  echo "FAIL power: $*"
  exit 1
}

figure() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" "$1" | head -1
}

# The inputs are copied, so that a flow run beside this one cannot change them halfway.
for file in "$netlist" "$parasitics" "$@" $LIBS; do
  [ "${file#+}" != "$file" ] || [ -f "$file" ] || fail "no file $file"
done
cp "$netlist" "$out/netlist.v"
case $parasitics in
  *.spef)
    cp "$parasitics" "$out/parasitics.spef"
    design=(NETLIST="$out/netlist.v" SPEF="$out/parasitics.spef")
    basis="netlist $netlist, parasitics extracted ($parasitics)" ;;
  *.def)
    cp "$parasitics" "$out/placed.def"
    design=(DEF="$out/placed.def")
    basis="netlist $netlist, parasitics estimated from the placement ($parasitics): an estimate" ;;
  *)
    fail "parasitics $parasitics are neither SPEF nor DEF" ;;
esac
printf '%s\n' "${BENCH:-tb/tof_hist_tb.sv}" scripts/power_stray.sv "$out/netlist.v" "$@" > "$out/files.f"

# whole bench runs, for their windows
runs="workload two_channel idle"
for run in $runs; do
  extra=
  [ $run = idle ] && extra=+stray_window
  $simulate "$out/files.f" "tof_hist_tb power_stray" "$out/$run.log" +test=$run $extra ${BENCH_PLUSARGS:-} \
    || fail "test=$run did not run through, see $out/$run.log"
  grep -qx 'BENCH PASS' "$out/$run.log" || fail "test=$run did not pass, see $out/$run.log"
done

# windows of equal length
windows=
cycles=
for run in $runs; do
  start=$(figure "$out/$run.log" window_start_ns)
  end=$(figure "$out/$run.log" window_end_ns)
  length=$(figure "$out/$run.log" window_cycles)
  [ -n "$start" ] && [ -n "$end" ] && [ -n "$length" ] || fail "test=$run prints no power window"
  [ -z "$cycles" ] || [ "$length" = "$cycles" ] || fail "test=$run has a window of $length cycles, not $cycles"
  cycles=$length
  windows="$windows $run:$start:$end:$length"
done
stray=$(sed -n 's/^stray window start_ns \([0-9]*\) end_ns \([0-9]*\) cycles \([0-9]*\)$/\1:\2:\3/p' "$out/idle.log")
[ -n "$stray" ] || fail "test=idle offers no stray events after its window"
windows="$windows idle_stray:$stray"

# activity in each window, from the netlist's nets onto its cell pins
libs=()
for lib in $LIBS; do
  libs+=(--liberty "$lib")
done
for window in $windows; do
  IFS=: read -r name start end length <<< "$window"
  run=${name%_stray}
  extra=
  [ $run = idle ] && extra=+stray_window
  $simulate --activity "$out/$name.net.saif" tof_hist_tb.dut "${start}000" "${end}000" \
    "$out/files.f" "tof_hist_tb power_stray" "$out/$name.window.log" +test=$run $extra ${BENCH_PLUSARGS:-} \
    || fail "no activity for the window $name, see $out/$name.window.log"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$out/$name.net.saif")
  [ -n "$duration" ] || fail "no duration in $out/$name.net.saif"
  short=$(( (end - start) * 1000 - duration ))
  [ ${short#-} -lt 10000 ] \
    || fail "the activity of $name lasts $duration ps, not $(( (end - start) * 1000 )) ps"
  python3 scripts/power_netlist.py saif --netlist "$out/netlist.v" "${libs[@]}" \
    --saif "$out/$name.net.saif" --out "$out/$name.saif" > "$out/$name.saif.log" \
    || fail "activity of $name not mapped onto pins, see $out/$name.saif.log"
done

# power of each window, in sessions of their own
for window in $windows; do
  name=${window%%:*}
  env "${design[@]}" SAIF="$out/$name.saif" WINDOW=$name INSTANCES="$out/$name.instances" FLOP_CLOCK="$out/$name.flops" \
    openroad -threads 4 -exit -no_init -no_splash scripts/power.tcl > "$out/$name.power.log" 2>&1 &
done
wait
for window in $windows; do
  name=${window%%:*}
  grep '^power ' "$out/$name.power.log" >> "$out/figures.txt" || fail "no power for $name, see $out/$name.power.log"
done

python3 scripts/power_netlist.py gated --netlist "$out/netlist.v" "${libs[@]}" >> "$out/figures.txt" \
  || fail "flops behind clock gates not counted"

# spare cells in the idle window, with the clock leaves that serve them alone
python3 scripts/power_netlist.py spares --netlist "$out/netlist.v" "${libs[@]}" > "$out/spares.txt" \
  || fail "spare cells not listed"
awk 'FNR == NR { kind[$2] = $1; next }
  ($5 in kind) && $4 ~ /^[-+.0-9eE]+$/ { total[kind[$5]] += $4; count[kind[$5]]++ }
  END { printf "spares idle %.6f %d %.6f %d\n", total["spare"] * 1e3, count["spare"], total["serving"] * 1e3, count["serving"] }' \
  "$out/spares.txt" "$out/idle.instances" >> "$out/figures.txt" || fail "no power of the spare cells"

# figures against the limits
echo "power at the typical corner, clock period ${CORE_PERIOD:-of the constraints} ns, bench ${BENCH_PLUSARGS:-at its own period}, $basis"
awk -v windows="$windows" '
  $1 == "power" { cells[$2] = $3; macro[$2] = $4; annotated[$2] = $6 / $7 }
  $1 == "gated_flops" { gated = $2; flops = $3 }
  $1 == "spares" { spares = $3; spare_cells = $4; serving = $5; serving_cells = $6 }
  END {
    count = split(windows, list, " ")
    for (i = 1; i <= count; i++) {
      split(list[i], part, ":")
      cycles[part[1]] = part[4]
    }
    failed = 0
    for (name in cycles) {
      if (!(name in cells)) { printf "FAIL power of %s not computed\n", name; failed = 1 }
      else if (annotated[name] < 0.95) {
        printf "FAIL activity of %s on %.1f%% of the pins, under 95%%\n", name, 100 * annotated[name]; failed = 1
      }
    }
    if (failed || cells["workload"] <= 0) exit 1
    full = cells["workload"]
    printf "full_load_mw       %8.3f  standard cells, %d cycles of test=workload\n", full, cycles["workload"]
    ratio = cells["two_channel"] / full
    flag = (ratio > 0.40) ? "  FAIL" : ""
    if (flag != "") failed = 1
    printf "two_channel_mw     %8.3f  %5.1f%% of full load, limit 40%%%s\n", cells["two_channel"], 100 * ratio, flag
    ratio = cells["idle"] / full
    flag = (ratio > 0.15) ? "  FAIL" : ""
    if (flag != "") failed = 1
    printf "idle_mw            %8.3f  %5.1f%% of full load, limit 15%%%s\n", cells["idle"], 100 * ratio, flag
    printf "idle_stray_mw      %8.3f  %5.1f%% of full load, %d cycles of stray events in test=idle\n", \
      cells["idle_stray"], 100 * cells["idle_stray"] / full, cycles["idle_stray"]
    if (spare_cells == 0) { print "FAIL no spare cell in the idle window"; exit 1 }
    printf "spares_idle_mw     %8.3f  %5.2f%% of idle, %d spare cells and %d buffers that serve them alone (%.3f mW)\n", \
      spares + serving, (cells["idle"] > 0 ? 100 * (spares + serving) / cells["idle"] : 0), spare_cells, serving_cells, serving
    printf "macro_mw           %8.3f  %.3f two channels, %.3f idle, %.3f idle with stray events, apart from the above\n", \
      macro["workload"], macro["two_channel"], macro["idle"], macro["idle_stray"]
    if (flops == 0) { print "FAIL no flops counted"; exit 1 }
    ratio = gated / flops
    flag = (ratio < 0.90) ? "  FAIL" : ""
    if (flag != "") failed = 1
    printf "gated_flops_pct    %8.1f  %d of %d flops behind clock gates, limit 90%%%s\n", 100 * ratio, gated, flops, flag
    exit failed
  }' "$out/figures.txt" | tee "$out/power.txt"
[ "${PIPESTATUS[0]}" = 0 ] || fail "a figure is over its limit or missing, see $out"

# stray events by group of cells
echo "idle with and without stray events, mW by group"
python3 scripts/power_netlist.py groups --netlist "$out/netlist.v" "${libs[@]}" \
  --window idle="$out/idle.instances" --window idle_stray="$out/idle_stray.instances" | tee "$out/groups.txt"
[ "${PIPESTATUS[0]}" = 0 ] || fail "no power by group"

# every window by group, beside the sign-off's own split
python3 scripts/power_netlist.py breakdown --netlist "$out/netlist.v" "${libs[@]}" --dir "$out" \
  --windows workload two_channel idle --signoff "$SIGNOFF_REPORT" \
  --title "typical corner, clock period ${CORE_PERIOD:-of the constraints} ns" \
  || fail "no breakdown by group, or one that does not add up, see $out/breakdown.txt"
echo "POWER PASS"
