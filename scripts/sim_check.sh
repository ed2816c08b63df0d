#!/usr/bin/env bash
# scripts/sim_check.sh LABEL TESTBENCH TOP OUT_DIR SOURCES..
# The testbench prints lines that start with LABEL or FAIL, and LABEL PASS in capitals last.
# A source that starts with + (+define+NAME) is an option of the file list.
set -uo pipefail
label=$1 testbench=$2 top=$3 out=$4
shift 4
mkdir -p "$out"
verdict="${label^^} PASS"
log="$out/${top%_tb}.log"

for source in "$testbench" "$@"; do
  if [ "${source#+}" = "$source" ] && [ ! -f "$source" ]; then
    echo "FAIL $label: no file $source"
    exit 1
  fi
done
printf '%s\n' "$testbench" "$@" > "$out/files.f"

${SIMULATE:-tools/simulate.sh} "$out/files.f" "$top" "$log"
code=$?
grep -E "^($label|FAIL|${label^^})" "$log"
if [ $code -ne 0 ] || ! grep -qx "$verdict" "$log"; then
  echo "FAIL $label, see $log"
  exit 1
fi
