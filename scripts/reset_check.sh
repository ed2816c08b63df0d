#!/usr/bin/env bash
# scripts/reset_check.sh OUT_DIR SOURCES..
# SOURCES are the RTL or a netlist, with the cell and macro models.
set -uo pipefail
out=$1
shift
mkdir -p "$out"

for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "FAIL reset check: no file $source"
    exit 1
  fi
done
printf '%s\n' tests/reset/reset_check_tb.sv "$@" > "$out/files.f"

${SIMULATE:-tools/simulate.sh} "$out/files.f" reset_check_tb "$out/reset_check.log"
code=$?
grep -E '^(reset check|FAIL|RESET CHECK)' "$out/reset_check.log"
if [ $code -ne 0 ] || ! grep -qx 'RESET CHECK PASS' "$out/reset_check.log"; then
  echo "FAIL reset check, see $out/reset_check.log"
  exit 1
fi
