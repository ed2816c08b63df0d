#!/usr/bin/env bash
# tools/timer_compare.sh OUT_DIR DEF [ideal|propagated]
# CORNER=fast times the fast corner, LAYOUT_ESTIMATES gives laypnr another estimate file,
# COMPARE_OPTIONS=--report-only lists the differences without failing, and SRAM names the
# bank. laypnr reads the constraints as OpenROAD wrote them, so that both time against the
# same reference pin.
set -uo pipefail
out=$1
def=$2
clocks=${3:-ideal}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
banks=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
config=$root/flow/config.mk

[ -f "$def" ] || { echo "FAIL no design $def"; exit 1; }
[ "$clocks" = ideal ] || [ "$clocks" = propagated ] || { echo "FAIL clocks are ideal or propagated, not $clocks"; exit 1; }
layers=$(sed -n 's/^export MIN_ROUTING_LAYER = //p' "$config")-$(sed -n 's/^export MAX_ROUTING_LAYER = //p' "$config")
[ "$layers" != - ] || { echo "FAIL no routing layers in $config"; exit 1; }

export LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $banks/lef/${SRAM:?}.lef"
case ${CORNER:-slow} in
  slow) cells=slow_1p08V_125C bank=slow_1p08V_125C ;;
  fast) cells=fast_1p32V_m40C bank=fast_1p32V_m55C ;;
  *) echo "FAIL no corner ${CORNER}"; exit 1 ;;
esac
export LIBS="$platform/lib/sg13g2_stdcell_$cells.lib $banks/lib/${SRAM}_$bank.lib"
export DEF=$(realpath "$def") PROJECT=$root CLOCKS=$clocks ROUTING_LAYERS=$layers PLATFORM_DIR=$platform
export CORE_PERIOD=${CORE_PERIOD:-7.14}
estimates=${LAYOUT_ESTIMATES:-$root/tools/estimates.tcl}
rm -rf "$out/openroad" "$out/layout"
mkdir -p "$out/openroad" "$out/layout"
out=$(realpath "$out")

# session DIR TOOL WORDS..: one session, which must end with every report written
session() {
  local folder=$1
  shift
  (cd "$folder" && OUT=$folder timeout 900 "$@" "$root/scripts/output_path.tcl" > "$folder/session.log" 2>&1)
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$folder/min_underated.rpt" ]; then
    tail -5 "$folder/session.log"
    echo "FAIL the session in $folder ended with $status"
    exit 1
  fi
}

SDC=constraints/func.sdc WRITE_SDC=$out/openroad/constraints.sdc RC_FILE=$platform/setRC.tcl \
  session "$out/openroad" openroad -exit -no_init -no_splash -threads 4
to_max=$(sed -n 's/^end max //p' "$out/openroad/facts.txt")
to_min=$(sed -n 's/^end min //p' "$out/openroad/facts.txt")
SDC=$out/openroad/constraints.sdc RC_FILE=$estimates TO_max=$to_max TO_min=$to_min \
  session "$out/layout" laypnr -exit -threads 4

echo "$def at ${CORNER:-slow}, clocks $clocks, routing layers $layers, laypnr's estimate from $estimates"
python3 "$root/scripts/compare_paths.py" "$out/openroad" "$out/layout" --labels openroad laypnr ${COMPARE_OPTIONS:-}
